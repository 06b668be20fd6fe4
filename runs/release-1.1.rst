.. ==========================================================================
.. release-1.1.rst    Release 1.1 of Vinca-GPE
.. ==========================================================================

==============================
release-1.1: Vinca-GPE 1.1
==============================

Release 1.1 answers SLVERR to AXI accesses at unmapped offsets, made as an
ECO on the release 1.0 top (eco-1). A clean clone of commit ca1b7bc,
placed beside the project's checkout so that the locked limits were
judged, ran ``make signoff THREADS=14 SIGNOFF_FLAGS=--release`` with an
empty HOME. The one target built the lane, the released top and the ECO
top from the committed sources, ran the sign-off command with the release
bars on the lane, then on the released top and the ECO top side by side,
and then the project's own checks on both tops. It ended with exit 0 in
8,192 s. The release runs are therefore the runs of that ``make
signoff``, all at one commit; no second set of runs was made.

The final GDS and DEF files of the lane, the released top and the ECO top
were byte-identical to those of the working build, and the lane's and the
released top's to those of release 1.0.

1 Verdicts
==========

The verdict lines of the three runs are given below.

::

    SIGNOFF PASS gpe_lane: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS vinca_gpe: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF PASS vinca_gpe_eco: 31 passed; not applicable: antenna, rebuilt, faults

In each run the lock check passed on the locked limits and the record
check compared the 14 main figures with ``runs/signoff.csv`` (all equal to
the recorded values). Both tops' levels checks passed on the lane's
release verdict over the same GDS.

2 ECO top
=========

The ECO top's frozen check and its own targets read as follows.

==================  ======  ======  ======
Figure              Target  Result  Check
==================  ======  ======  ======
cells_added         86      73      pass
cells_removed       2       2       pass
cells_resized       0       0       pass
cells_moved         0       0       pass
nets_rerouted       314     138     pass
die_area_um2        64,900  61,600  pass
==================  ======  ======  ======

Ports, pins, pin order, outline, placement and clock tree passed the
frozen check, with the two removed tie cells and the two added flags as
its only excepted changes. Setup is +54.1 ps (SS) and hold +15.0 ps (FF),
as in eco-1. The release 1.1 bench passed on the patched RTL and in gate
simulation of both netlists, with lines 97.78%, branches 95.39%, and 30
of 30 mutants over all modules and 18 of 20 in control logic.

3 Own checks
============

The project's own checks all passed on both tops, as listed below.

==========================  ========================  ========================
Check                       Released top              ECO top
==========================  ========================  ========================
Flat timing, setup / hold   +37.3 / +10.0 ps          +37.2 / +10.0 ps
Trunk report                57 of 57 met              57 of 57 met
Scan shift                  pass                      pass, 96 chains
Four-state reset            pass                      pass (patched RTL)
Floorplan, SLVT share       pass                      pass, SLVT 0.1%
Equivalence                 pass                      pass, synthesized and
                                                      final netlists
Supply points               pass                      (same bump plan)
==========================  ========================  ========================

The lane's own checks (equivalence, scan shift, floorplan) passed too.

4 Hand-off
==========

``make handoff THREADS=8`` in the same clone took 156 s and wrote 67 files,
849 MB, into ``build/handoff``. The manifest is committed as
``runs/handoff-4-manifest.tsv``, a copy of the generated
``build/handoff/MANIFEST.tsv`` (written by ``flow/manifest.py``). The ECO
top's files stand under ``vinca_gpe_eco/``. The target exited 2 on the
released top's view check, which again read the SS pulse outputs 17.0 ps
worse than flat timing, over its 15 ps bound (listed in
``signoff/pending``). The ECO top's views were not run through the view
check.

5 Not checked
=============

The lane's own mutant draw still counts seven survivors, since the lane's
sign-off keeps the released bench. The two response flags are not on a
scan chain. The release run took two top runs side by side after the
lane, not three runs one after another.
