.. ==========================================================================
.. r16-1.rst    Release 1.6 RTL, bench, layout and sign-off runs
.. ==========================================================================

==============================================================
r16-1: release 1.6 RTL, bench, top layout and sign-off
==============================================================

Release 1.6 changes the ordering unit only (``eco/99-rtl-held-gates.patch``):
ERR_SAME_FRAME counts a same-frame TWO_QUBIT gate as it leaves the record
stage, and the release time's oldest held start leaves out the slot that
issues in the cycle. The bench cases are ``eco/99-bench-held-gates.patch``
and the protocol model's port ``eco/99-model-held-gates.patch``. This
record gives the runs in order.

1 Runs
======

=========================  ===========================  ====================================
Run                        Where, command               Result
=========================  ===========================  ====================================
r16-bench-1                the simulator, all twelve    1.6 sources: every run passes.
                           bench runs, at 72236b2 and   Release 1.5 RTL with the new bench:
                           on the same sources          ordering 16 and errors 10 failures
                           without the RTL patch
r16-layout-1               ``make final-lane            lane up to date (release 1.5 GDS),
                           final-top THREADS=8`` at     top final: setup +74.9 ps SS, hold
                           5e71a8e                      +12.4 ps FF, 0 overflow, 0 DRC
r16-probe-1                ``signoff run ... --only     PASS, 64.475 mW
                           power`` on r16-layout-1
r16-layout-2               the same at 0750a26          the same figures (comment change)
                           (comment only)
r16-record-1               ``make signoff               FAIL: both bench items stopped on
                           SIGNOFF_FLAGS=--record       a FIGURE line (below); the top also
                           THREADS=12`` at 0750a26,     failed levels on the lane's FAIL;
                           stopped before its own       every other item passed
                           checks
r16-model-1                ``make model`` on a clone    12 of 12 runs as expected
                           with the model patch
                           (content of 6e943f9)
r16-signoff-1              ``make signoff               **SIGNOFF PASS** at both levels
                           SIGNOFF_FLAGS=--record       (27 and 29 passed), own checks all
                           THREADS=12`` at 4295410      pass (r16-own-1); 09:05 to 09:49 UTC
handoff-10, r16-own-2      ``make handoff`` and ``make  see section 5
                           check-faults`` at cc15fb8
r16-signoff-2              clean clone of cc15fb8,      see section 6
                           empty HOME, ``make signoff
                           SIGNOFF_FLAGS=--release
                           THREADS=12``
=========================  ===========================  ====================================

2 Bench (r16-bench-1)
=====================

In the development simulator, with ``eco/99-bench-held-gates.patch`` on
the release 1.5 RTL, test=errors fails in same_frame_held with
``counter 0x14 read 0x8, expected 0x1`` in each of its five runs with the
TWO_QUBIT gate four octants past the held start, and test=ordering fails
all six full_rate_after_hold runs (``gate 161 of 408 taken 2 cycles after
the one before``) and ten full_rate_after_holds bounds, each one cycle
over. With the RTL patch all twelve runs pass. The FIGURE lines of both
trees are given below; the bounds are those of the release 1.6 column or,
for ready_low_chain and chain_loads, those figures rounded up to tens.

===================================================  ==============  ==============
Figure (cycles)                                      Release 1.5     Release 1.6
===================================================  ==============  ==============
full_rate_after_2_holds, rises 2^47 / 3 x 2^45       2 / 1           1 / 0
full_rate_after_3_holds, rises 2^47 / 3 x 2^45       3 / 2           2 / 1
ready_low_chain z_1_6, z_1_7, z_1_8, two_qubit_1_4   42, 49, 56, 32  41, 48, 55, 31
(rises of 2^47)
ready_low_chain, rises of 1                          0, 1, 5, 2      0, 1, 5, 2
chain_loads, calibration / frame, large rises        60 / 72         60 / 72
chain_loads, calibration / frame, rises of 0 or 1    30 / 64         30 / 64
===================================================  ==============  ==============

The review of the change (Vinca-GPE Design Review, section 7) counted the
margin of a gate issued from a slot at two cycles, and copies with the
release delay cut by one or two cycles pass the bench, while a cut of
three fails the passed-boundary case.

3 Layout (r16-layout-1, r16-layout-2)
=====================================

The lane's sources are unchanged, so every lane stage stayed up to date
and its GDS is that of release 1.5 (MD5 68c2399c). The top was built
again from synthesis. In synthesis it came to 21,812 cells and 33,404.9
um2 with its macros (release 1.5: 21,880 and 33,409.1), and the estimated
worst path, from oldest_valid to the octant register, to +13.0 ps (-63.2).
The routed top met +74.9 ps of setup at SS and +12.4 ps of hold at FF in
the flow's final report, with no overflow and no router violations. The
comment-only change of 0750a26 rebuilt the top from synthesis with the
same figures. An early power run of sign-off's power check read 64.475 mW
(r16-probe-1), under the goal of 64.5 mW.

4 Sign-off runs (r16-record-1, r16-signoff-1)
=============================================

r16-record-1 stopped both bench items on test=ordering:

::

    ERROR bench        15 of 16 items passed, 658 s
            error run/test=ordering: the line 'FIGURE ready_low_z_1_6_   one_cycles 0' is not 'FIGURE name number'

The sign-off's simulator takes a conditional between two string literals
of unequal length as a bit vector and pads the shorter with spaces. The
names now come from string arrays (225cb0c), and a build of the bench
with the sign-off's command line printed every FIGURE line clean. Every
other item of both levels passed; the run was stopped before its own
checks.

r16-signoff-1 passed both levels:

::

    SIGNOFF PASS gpe_lane: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS vinca_gpe: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

=========================  ===========================  ===========================
Figure                     Lane                         Top
=========================  ===========================  ===========================
Setup, SS / TT / FF        +75.8 / +256.2 / +289.6 ps   +88.5 / +246.9 / +333.6 ps
Hold, SS / TT / FF         +34.0 / +20.0 / +10.7 ps     +33.9 / +18.9 / +12.0 ps
Worst setup path           as release 1.5               gate_valid to
                                                        u_ingress.head_entry[73]
Static IR drop, VDD / VSS  0.150% / 0.143%              1.651% / 2.449%
Power at the workload      2.111 mW                     64.475 mW
Cell area                  3,282.4 um2                  4,351.2 um2
Lines / branches           96.94% / 90.60%              97.90% / 95.70%
Mutants, all / control     28 of 30 / 16 of 20          30 of 30 / 16 of 20
DRC                        0 violations                 0 violations
=========================  ===========================  ===========================

The lane's figures are those of release 1.5, on the same GDS; its
surviving mutants are 12, 26, 98, 100, 101 and 105 as before, and the
top's 104, 105, 106 and 108. The top's VSS drop peaks at the clk_core
root buffer at (62.1, 95.85 um), beside the frame SRAMs, 0.05 points
under the limit of 2.5%. The record check wrote 38 figures to
``runs/signoff.csv``, the bench's FIGURE lines among them.

The own checks that followed (r16-own-1) all passed:

===============================  ============================================
Check                            Result
===============================  ============================================
Equivalence                      lane synthesized and placed, top
                                 synthesized, placed and final: equivalent
Four-state reset                 pass
Scan shift, lane and top         pass, 10 chains of 4,246 cells in the lane,
                                 96 chains of 40,243 in the top
Floorplan and SLVT               pass; starting utilization 58.0% (lane)
                                 and 52.2% (top); SLVT 6.6% and 1.4%,
                                 placed
Flat timing                      setup +57.7 ps at SS, hold +12.0 ps at FF
Supply points, spare cells       pass, 30 spare groups
Hold cells                       2,687 of at most 3,800
Clock pairing                    every lane within 8 ps: SS offsets -0.6 to
                                 +1.3 ps, FF -0.3 to +1.9 ps
Trunk report                     58 met; clk_core insertion 445.5 ps and
                                 skew 20.6 ps, gate outputs within 4.7 ps,
                                 gated share 88.04% (34,508 of 39,198) in
                                 each idle case
===============================  ============================================

``make gating-probe`` on the same build passed with 88.04% in each of its
five idle stretches.

5 Hand-off and planted faults (handoff-10, r16-own-2)
=====================================================

``make handoff THREADS=2`` in the working build at cc15fb8 wrote 57
files (handoff-10, ``runs/handoff-10-manifest.tsv``). Every file of the
lane, the top's abstract LEF (SHA-256 ac790e1f...) and its SDC files are
byte-identical to those of handoff-9, so chip integration keeps both
abstracts; the top's netlist, GDS, SPEF and timing views change with its
layout. The view check passes, with the views at most 13.7 ps pessimistic
(typical, pulse outputs, hold) against its 15 ps:

::

    vinca_gpe        PASS         36      0  -13.7 typical pulse outputs hold   +0.6 typical scan_in setup

``make check-faults THREADS=2`` (r16-own-2) caught all twelve planted
faults, the gating fault with the release 1.3 RTL at 77.15% gated, now
leaving out the release 1.6 RTL patch as well.

6 Release run (r16-signoff-2)
=============================

``make signoff SIGNOFF_FLAGS=--release THREADS=12`` ran on a clean clone
of cc15fb8 in ``/work``, beside the project's checkout, with its build
folder linked to an empty folder and an empty HOME, from 09:49 to 10:34
UTC. It rebuilt both levels with final GDS files byte-identical to the
working build's (MD5 68c2399c lane, afa8225b top), and then:

::

    SIGNOFF PASS gpe_lane: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS vinca_gpe: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Each level's lock check compared the locked limits, and its record check
passed 40 of 40 items against the 38 figures that r16-signoff-1 wrote for
it. The top's levels check read
the lane's PASS of the same run. The own checks that followed all passed
with the figures of section 4 (flat timing +57.7 / +12.0 ps, 2,687 hold
cells, trunk report 58 met), and the make target ended with exit 0.

7 CI
====

``.ci/run`` on a clean clone of bd5411f, with its build folder linked to
an empty folder and an empty HOME, passed its 12 items in 458 s (ci-1.6,
10:36 to 10:44 UTC). The item that builds and runs the top's bench,
coverage and mutants took 454 s, against 490 s in ci-1.5.

8 Not run
=========

``make long-tests`` and the reset window probe still run the release 1.0
RTL and bench and were not run. The release 1.6 top was not timed with
sign-off's extractor outside the sign-off runs.
