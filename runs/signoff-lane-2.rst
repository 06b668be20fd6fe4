.. ==========================================================================
.. signoff-lane-2.rst    Whole sign-off run of the routed lane
.. ==========================================================================

=====================================
signoff-lane-2: gpe_lane at 24d49da
=====================================

The routed lane of commit 24d49da was run through ``signoff run
signoff/gpe_lane.toml -j 4 --out build/signoff/gpe_lane``, a whole run,
beside the top's group runs. The layout checks pass, the port buffers of
``signoff-lane-1`` included. What fails is the bench, on RTL.

1 Verdicts
==========

The checks that reported are listed below with their times from the start.

=============  =======  =========  ==========================================
Check          Verdict  Time (s)   Items
=============  =======  =========  ==========================================
lvs            PASS     65         7 of 7
placement      PASS     608        4 of 4
crossings      PASS     1250       6 of 6
equiv          PASS     1281       5 of 5
routing        PASS     1302       6 of 6
bench          FAIL     1882       14 of 16
grid           PASS     1887       7 of 7
coverage       ERROR    1888       1 of 2
electrical     PASS     1937       13 of 13
parasitics     PASS     1937       3 of 3
slack          PASS     1938       30 of 30
corners        PASS     1938       11 of 11
power          PASS     2602       5 of 5
clocks         PASS     2612       16 of 16
constrained    PASS     2612       19 of 19
exceptions     PASS     2612       3 of 3
sdc            PASS     2613       24 of 24
=============  =======  =========  ==========================================

After 55 minutes drc, ir, mutants and the gate simulation had not yet
reported. Drc runs the flow's deck window by window, at 10 to 30 minutes
a window on the loaded machine. The run was left going, and its verdict is
not part of this record.

The failing lines were these::

    FAIL  bench        14 of 16 items passed, 1882 s
            fail run/test=reset_core: BENCH FAIL test=reset_core: 7 failures,
            after: CHECK pulse_value failed at 2302000 ps: lane 7 delivered
            an unexpected pulse: start 0x000000000000 phase 0x000000 ...
            fail run/test=reset_random,seed=2: BENCH FAIL test=reset_random:
            2 failures, after: CHECK pulse_value failed at 5985000 ps: lane 4
            delivered an unexpected pulse ...
    ERROR coverage     1 of 2 items passed, 1888 s
            error run: run test=reset_core of vinca_gpe_tb does not pass

2 Causes
========

Both bench failures are runs of the RTL testbench after a reset, in which
a lane delivers a pulse with every field zero. They do not involve the
layout and are left to the RTL and the testbench. The coverage error
follows from the same test. The three items stand in ``signoff/pending``.
