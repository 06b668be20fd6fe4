.. ==========================================================================
.. release-1.2.rst    Release 1.2 run of every level
.. ==========================================================================

==========================================
release-1.2: release run of every level
==========================================

Release 1.2 adds the top laid out again from placement (level
``vinca_gpe_rev2``) to the lane, the released top and the release 1.1 ECO
top. The release run was one ``make signoff THREADS=15
SIGNOFF_FLAGS=--release`` on a clean clone of commit 9b2ce34 in a folder
beside the project's checkout, with an empty HOME, and build/ linked to
an empty folder. It rebuilt every level from the sources, ran the
sign-off command on the lane, then on the three tops side by side at five
cores each, then every own check of every top.

1 Verdicts
==========

The run ended with exit 0 in 9,911 s (165 minutes: about 8 to build, 37
for the lane, 112 for the three tops side by side, and 8 for the own
checks). The verdict lines, each with the release bars and the record
compared::

    SIGNOFF PASS gpe_lane: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS vinca_gpe: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF PASS vinca_gpe_eco: 31 passed; not applicable: antenna, rebuilt, faults
    SIGNOFF PASS vinca_gpe_rev2: 31 passed; not applicable: antenna, rebuilt, faults

The release 1.2 top's figures equal those of rev2-signoff-3: 64.435 mW,
4,292 um2 of cells, setup +118.3 ps at SS, hold +12.0 ps at FF, with its
goals, frozen check (ports, pins, pin order, outline) and record passing.

Every own check passed on every top. On the release 1.2 top: equivalence
of the synthesized, placed and final netlists, the four-state reset
check, scan shift through 96 chains, floorplan and SLVT, flat timing
(setup +67.2 ps at SS, hold +10.0 ps at FF, shift +410.0 ps setup), trunk
report (57 met), supply points, spare cells (30 groups), hold cells
(1,911 of at most 3,800) and clock pairing (all eight lanes within 8 ps
at SS and FF). On the released and ECO tops the own checks of release
1.1 passed as before.

2 Rebuild
=========

The clone rebuilt every level from RTL. The final GDS and DEF of the lane,
the released top, the ECO top and the release 1.2 top were compared by
MD5 with the working build's, which ``make handoff`` had found
byte-identical to the release 1.1 hand-off (handoff-4) for the first
three levels. All eight files were identical.

==========================  ============  ============
File                        GDS MD5       DEF MD5
==========================  ============  ============
gpe_lane                    22ff26e4565c  059faa7bf307
vinca_gpe (release 1.0)     5cfbe7390d52  cd38fef16f27
vinca_gpe_eco (1.1)         0b2ae6b63761  120fc944061b
vinca_gpe_rev2 (1.2)        d82a30b4b985  a91ffc2223c9
==========================  ============  ============

3 Hand-off and CI
=================

``make handoff`` in the working build at commit f2bd023 wrote 134 files
(1,228 MB, ``runs/handoff-6-manifest.tsv``). The 44 hand-off files of the
lane, the released top and the ECO top that handoff-4 also holds are
byte-identical to it; the files that differ are the trunk report's text
and logs, which name the commit, and the view check's files, which now
stand in a folder for each top. The release 1.2 top's LEF is byte-identical
to the released top's. The view check missed its bound on every top, at SS
on the pulse outputs' setup: 17.0 ps on the released and ECO tops and 16.9
ps on the release 1.2 top, against 15 ps. This stays in ``signoff/pending``.

CI (``.ci/run`` on a clean clone of 9b2ce34 with an empty HOME, under
``nice`` beside the release run) passed its 13 items in 1,463 s (ci-1.2).

4 Not run
=========

The release run's own checks were not repeated by hand, and the hand-off
was made in the working build, not in the release clone. No
``--release`` run was made at a later commit; the commits after 9b2ce34
change records, documents, the README and the wording of the view check's
row in ``signoff/pending``, a key of the project's own that the sign-off
command does not judge.
