.. ==========================================================================
.. signoff-lane-1.rst    First sign-off run of the routed lane
.. ==========================================================================

=====================================
signoff-lane-1: gpe_lane at 39f1e8b
=====================================

The first routed lane (commit 39f1e8b, placement density 0.64, no port
buffers) was run through ``signoff run signoff/gpe_lane.toml -j 4``. The
run was stopped after 54 minutes, while the bench was being compiled for
the gate-level checks, because its one layout fault needed a new layout.
Drc, power, IR drop and the bench checks had not reported by then.

1 Findings
==========

The checks that reported are listed below with their times from the start.

=============  =======  =========  ==========================================
Check          Verdict  Time (s)   Items
=============  =======  =========  ==========================================
lvs            PASS     69         7 of 7
placement      PASS     630        4 of 4
grid           PASS     710        7 of 7
routing        PASS     758        6 of 6
electrical     FAIL     904        12 of 13, ``port_buffers``
slack          PASS     904        30 of 30
corners        PASS     904        11 of 11
equiv          PASS     1545       5 of 5
coverage       ERROR    1545       1 of 2, workload run
clocks         PASS     2400       16 of 16
sdc            PASS     2400       24 of 24
=============  =======  =========  ==========================================

The failing lines of the report were these::

    FAIL  electrical   12 of 13 items passed, 904 s
            fail port_buffers: 279 ports meet logic with no buffer or pad
            between: frame_rdata[0], frame_rdata[10], ... and 274 more
    ERROR coverage     1 of 2 items passed, 1545 s
            error run: run test=workload of vinca_gpe_tb does not pass:
            %Error: tb/vinca_gpe_tb.sv:1804: Null pointer dereferenced

2 Causes and fixes
==================

Placement buffered no port, so every switching port met logic directly.
Placement now puts a buffer on each switching port (commit 4e97adf), which
took the lane's clk_core WNS at placement from +70.2 to +34.9 ps. The
coverage error comes from the testbench as it stood in the working tree,
not from the layout, and is left to the testbench.
