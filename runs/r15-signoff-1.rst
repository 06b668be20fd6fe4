.. ==========================================================================
.. r15-signoff-1.rst    Release 1.5 sign-off runs, own checks and hand-off
.. ==========================================================================

=====================================================================
r15-signoff-1: release 1.5 record and release runs of both levels
=====================================================================

Both levels of release 1.5 (layouts r15-layout-5 and r15-layout-6,
sources with every patch up to ``eco/98-bench-far.patch``) were judged by
``make signoff``: first with ``--record`` in the working build, which
wrote the figures that later runs compare, and then with ``--release`` on
a clean clone beside the checkout (r15-signoff-2). This record gives the
runs in order and the project's own checks that followed.

1 Runs
======

=========================  ===========================  ====================================
Run                        Where, command               Result
=========================  ===========================  ====================================
r15-signoff-1              working build at a49fe6a,    **SIGNOFF PASS** at both levels
                           ``make signoff               (27 and 29 passed), own checks all
                           SIGNOFF_FLAGS=--record       pass; 05:12 to 05:59 UTC
                           THREADS=12``
r15-signoff-2              clean clone of 101db91       **SIGNOFF PASS** at both levels
                           beside the checkout, empty   (28 and 30 passed, record compared
                           HOME, ``make signoff         16 of 16 at each), own checks all
                           SIGNOFF_FLAGS=--release      pass; 05:59 to 06:51 UTC
                           THREADS=12``
=========================  ===========================  ====================================

2 Lane
======

::

    SIGNOFF PASS gpe_lane: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record

=========================  ===========================
Figure                     Lane, r15-signoff-1
=========================  ===========================
Setup, SS / TT / FF        +75.8 / +256.2 / +289.6 ps
Hold, SS / TT / FF         +34.0 / +20.0 / +10.7 ps
Static IR drop, VDD / VSS  0.150% / 0.143%
Power at the workload      2.111 mW (2.103 in release
                           1.4)
Cell area, synthesized     3,282.4 um2, 17,710 cells
cells
Lines / branches           96.94% / 90.60%
Mutants, all / control     28 of 30 / 16 of 20
DRC                        0 violations (36 of 75
                           windows drawn)
=========================  ===========================

The bench took 504 s to build and pass, against 11,695 s in
r14-signoff-2. The surviving mutants are 12 and 26 in the first draw and
100 and 105 in the second, which change the queue's far mark (its octant
condition, a write address, its reset), and 98 (the lane control's reset
handshake) and 101 (the FIFO's halted flag). The bench's far case fails on
each far-mark mutant as reproduced in the RTL; why these netlist
mutations survive was not looked into.

3 Top
=====

::

    SIGNOFF PASS vinca_gpe: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

=========================  ===========================
Figure                     Top, r15-signoff-1
=========================  ===========================
Setup, SS, worst           +70.2 ps (u_order.oldest_valid
                           to u_order.wait_octant[0])
Hold, FF, worst            +11.9 ps
Static IR drop, VDD / VSS  1.644% / 2.266%
Power at the workload      64.481 mW (goal 64.5)
Cell area                  4,371.9 um2 (goal 4,550)
Lines / branches           97.90% / 95.70%
Mutants, all / control     30 of 30 / 16 of 20
Bench, gate simulation     23 of 23, 24 of 24
=========================  ===========================

The levels check read the lane's PASS of the same run on the same GDS and
RTL. The control survivors are 104 (the queue's TAKE_ABOVE match held at 1
in lane 6), 105 (a high bit of the drop counter), 106 (lane 4's waveform
reset seen held at 1) and 108 (the head-due octant match held at 1 in lane
7). The top's power is 0.126 mW over release 1.4's and 0.019 mW under its
goal.

4 Own checks (r15-own-2), planted faults (r15-own-3) and hand-off (handoff-9)
=============================================================================

The own checks ran at the end of the run, in the working build:

===============================  ============================================
Check                            Result
===============================  ============================================
Equivalence                      lane synthesized and placed, top
                                 synthesized, placed and final: equivalent
Four-state reset                 pass
Scan shift, lane and top         pass, 10 chains of 4,246 cells in the lane,
                                 96 chains of 40,242 in the top
Floorplan and SLVT               pass; starting utilization 58.0% (lane)
                                 and 52.3% (top); SLVT 6.6% and 2.6%,
                                 placed
Flat timing                      setup +69.3 ps at SS, hold +4.7 ps at FF
Supply points, spare cells       pass, 30 spare groups
Hold cells                       2,610 of at most 3,800
Clock pairing                    every lane within 8 ps: SS offsets -1.8 to
                                 +1.4 ps, FF -0.8 to +1.5 ps
Trunk report                     58 met; clk_core insertion 449.5 ps and
                                 skew 27.7 ps, gate outputs within 3.8 ps,
                                 gated share 88.04% (34,508 of 39,198) in
                                 each idle case
Gating probe                     pass, 88.04% in every idle stretch
===============================  ============================================

``make check-faults`` (r15-own-3) caught all twelve planted faults. Its
gating fault had not built at first, because the release 1.5 RTL patch
applies only on top of the release 1.4 one that the plant leaves out;
both are now left out (commit 5285e5f), and the release 1.3 RTL under the
gating probe fails at 77.15%.

``make handoff`` wrote 57 files (handoff-9, ``runs/handoff-9-manifest.tsv``).
The top's abstract LEF is byte-identical to that of every earlier release
(SHA-256 ac790e1f...), so chip integration keeps its abstract; the lane's
LEF changes with its width and ports. The view check passes for the first
time: the views read the pulse outputs at most 13.5 ps pessimistic
(typical, hold) and 12.9 ps at SS setup, within 15 ps, so its row left
``signoff/pending``.

5 Release run (r15-signoff-2)
=============================

``make signoff SIGNOFF_FLAGS=--release THREADS=12`` ran on a clean clone
of 101db91 in ``/work``, beside the project's checkout, with its build
folder linked to an empty folder and an empty HOME. It rebuilt both levels
in about ten minutes, with final GDS files byte-identical to the working
build's (MD5 68c2399c lane, 854e0e26 top), and then:

::

    SIGNOFF PASS gpe_lane: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS vinca_gpe: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Each level's lock check compared the locked limits (3 of 3) and its
record check the figures of r15-signoff-1 (16 of 16); the figures are
the same as that run's. The top's levels check read the lane's PASS of
the same run. The own checks that followed all passed with the figures of
section 4, and the make target ended with exit 0 at 06:51 UTC, 52 minutes
after it started. The lane's run took 19 minutes and the top's 20.

6 CI
====

``.ci/run`` on a clean clone of 64e3a0c, with its build folder linked to
an empty folder and an empty HOME, passed its 12 items in 495 s (ci-1.5,
06:48 to 06:57 UTC). The release 1.4 sources took 5,023 s in ci-1.4-3; the
item that builds and runs the top's bench, coverage and mutants took 490
s, where the bench's build alone had taken about an hour.

7 Not run
=========

The protocol models were not changed or run; they model start times as
small integers that do not wrap. ``make long-tests`` and the reset window
probe still run the release 1.0 RTL and bench and were not run. The
release 1.5 layout was not timed with sign-off's extractor outside the
sign-off runs.
