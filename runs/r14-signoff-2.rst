.. ==========================================================================
.. r14-signoff-2.rst    Release 1.4: lane release run, top record run
.. ==========================================================================

=============================================================
r14-signoff-2: release 1.4 lane release run, top record run
=============================================================

Both levels of release 1.4 (layout r14-layout-2, sources with every
patch up to ``eco/90-bench-passed.patch``) were judged again at commit
3307e24: the lane with the release bars in a clean clone, the top with
``--record`` in the working build, side by side. Both ended with SIGNOFF
PASS. This record gives the runs in order, the failed attempt included,
and the project's own checks that followed.

1 Runs
======

=========================  ===========================  ====================================
Run                        Where, command               Result
=========================  ===========================  ====================================
Release and record in one  clean clone in a folder      ``SIGNOFF ERROR: CI and releases
                           under ``/var/cache``,         compare figures with the record;
                           ``make signoff THREADS=15     write it in a run of your own`` at
                           SIGNOFF_FLAGS="--release      both levels, after the 677 s build;
                           --record"``                   no check ran
Lane, release, first       the same clone, ``signoff     stopped after about a minute: from
                           run signoff/gpe_lane.toml     that folder the lock check had no
                           -j 8 --release``              locked limits to compare (N/A)
Lane, release              clean clone beside the        **SIGNOFF PASS**, 28 passed, in
                           project's checkout, empty     12,364 s (19:15 to 22:41 UTC)
                           HOME, ``make final-lane
                           final-top THREADS=8`` then
                           ``signoff run
                           signoff/gpe_lane.toml -j 8
                           --release``
Top, record                working build, ``signoff     **SIGNOFF PASS**, 29 passed, in
                           run signoff/vinca_gpe.toml    13,248 s (19:06 to 22:47 UTC)
                           -j 7 --record``
=========================  ===========================  ====================================

The sign-off command does not take ``--release`` with ``--record``, so the
top's release 1.4 figures had to be recorded in a run of their own before
a release run of the top could compare them. The top's record run took
3 h 41 min beside the lane's release run, so no release run of the top
fitted in this session: **the top has no ``--release`` run**.

The clean clone rebuilt both levels in 508 s, and its final GDS files are
byte-identical to the working build's (MD5 be4fe666d964 lane, f9804608f3d8
top), as in the clone of 30d34f7 (r14-signoff-1).

2 Lane (release bars, clean clone)
==================================

::

    SIGNOFF PASS gpe_lane: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

The record check compared the main figures with those that r14-signoff-1
wrote, and passed its 16 items; the figures are the
same as that run's (setup +60.3 ps at SS, hold +11.0 ps at FF, 3,341.5 um2
of cells, 2.103 mW at the workload, 18,022 synthesized cells). The lock
check compared the locked limits (3 of 3 items).

=========================  ===========================
Figure                     Lane, r14-signoff-2
=========================  ===========================
Setup, SS / TT / FF        +60.3 / +217.2 / +277.4 ps
Hold, SS / TT / FF         +33.0 / +18.5 / +11.0 ps
Static IR drop, VDD / VSS  0.160% / 0.123%
Lines / branches           96.89% / 90.76%
Mutants, all / control     30 of 30 / 16 of 20
DRC                        0 violations (36 of 78
                           windows drawn)
=========================  ===========================

The bench, tested through the top as its eight lanes, took 11,695 s to
end. The control survivors are 96, 98 and 105 (as in r14-signoff-1 and
``tests/mutants/lane_survivors.rst``) and 109, in the lane queue's
``passed_now`` (an entry one to three octants ahead of the release time
taken as passed): the bench with ``eco/90-bench-passed.patch`` does not
catch it either.

3 Top (record, working build)
=============================

::

    SIGNOFF PASS vinca_gpe: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The record check is not applicable because the run wrote the top's 14
main figures to ``runs/signoff.csv`` (commit bda8eab), in place of those of
the release 1.0 top (signoff-5). The levels check read the working build's
lane run of r14-signoff-1 (commit 72fe40e, SIGNOFF PASS) on the same GDS
and RTL; that run read the bench without ``eco/90-bench-passed.patch``.

=========================  ===========================  ==========
Figure                     Top, r14-signoff-2           Goal
=========================  ===========================  ==========
Setup, func SS / TT / FF   +83.0 / +255.3 / +339.6 ps   +40 ps
Hold, func SS / TT / FF    +33.2 / +18.7 / +12.1 ps     +5 ps
Setup, shift SS / TT / FF  +419.4 / +571.2 / +657.6 ps
Cell area                  4,299.4 um2                  4,550 um2
Power at the workload      64.355 mW (SS)               64.5 mW
Static IR drop, VDD / VSS  1.64% / 2.16% (limit 2.5%)
Gate rate                  900.1 Mgates/s               900
Die                        61,600.5 um2                 64,900 um2
Synthesized cells          21,845
Wire length                295,829 um
Lines / branches           97.83% / 95.49%
Mutants, all / control     29 of 30 / 17 of 20
DRC                        0 violations (130 of 648
                           windows drawn)
=========================  ===========================  ==========

Power and IR drop rest on the SRAMs' typical-only views and are
estimates. The power goal is met with 0.145 mW to spare. Bench 23 of 23
runs and gate simulation 24 of 24 items passed.

The top's draw has four survivors: 28 and 102 in the lane queue's
``passed`` update (bit 25 of lane 5's flattened select ``take`` stuck at
1 in the ``TAKE_ABOVE`` match, and that match stuck at 1 in lane 6),
and the earlier 103 and 104 (mutants-2). The survivors 22 and 109 of the
CI draw at 30d34f7 (ci-1.4), the same match stuck at 1 in lanes 1 and 0,
are caught here by ``test=ordering``, the case that
``eco/90-bench-passed.patch`` adds. That case caught the match's mutant
at entries 1 to 14 when applied by hand in the four-state simulator
(r14-bench-2); why 28 and 102 survive it was not looked into.

4 Own checks
============

``make -k own-checks THREADS=15`` in the working build after both runs
passed every check at commit 3307e24: equivalence of lane and top (synth,
place, final), the four-state reset check, scan shift (10 chains of 4,252
cells in the lane, 96 chains of 40,224 in the top), floorplan and SLVT
(4.4% of the lane's and 1.7% of the top's placed cells), flat timing,
supply points, spare cells (30 groups), hold cells (2,752 of at most
3,800), clock pairing (all lanes within 8 ps) and the trunk report (58
met, gated share 88.18% in each idle case). Flat timing, read from the
top's run above and the lane's run of r14-signoff-1::

    mode   corner  setup ps     TNS ps   hold ps     TNS ps  verdict
    func   SS          54.3        0.0      33.1        0.0  PASS
    func   TT         237.2        0.0      18.5        0.0  PASS
    func   FF         320.6        0.0       7.5        0.0  PASS
    shift  SS         401.4        0.0      33.1        0.0  PASS
    shift  TT         553.5        0.0      18.5        0.0  PASS
    shift  FF         638.7        0.0       7.5        0.0  PASS

In the clean clone, ``make -k own-checks THREADS=8`` passed every check
but flat timing, which failed for want of the top's sign-off outputs
(``build/signoff/vinca_gpe``), since no top run was made there; the trunk
report, which follows the others, did not run there.

5 Not run
=========

No ``--release`` run of the top was made. The lane's release run and the
top's record run were made side by side, each at part of the machine.
CI was not run at 3307e24; the CI service's run at 922cc3a (ci-1.4-2)
passed in 4,583 s, and 3307e24 differs from 922cc3a only in a comment of
``signoff/vinca_gpe.toml``.

6 CI (ci-1.4-3)
===============

``.ci/run`` on a clean clone of e6f1d4c beside the project's checkout,
with an empty HOME, after the runs above, passed its 12 items in 5,023 s;
its function item took 5,018 s (bench 23 of 23, mutants and coverage
passing).
