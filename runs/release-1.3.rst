.. ==========================================================================
.. release-1.3.rst    Release 1.3 run of every level
.. ==========================================================================

==========================================
release-1.3: release run of every level
==========================================

Release 1.3 adds the STATUS[2] ECO top (level ``vinca_gpe_rev2_eco``) to
the lane, the released top, the release 1.1 ECO top and the release 1.2
top. The release run was one ``make signoff THREADS=15
SIGNOFF_FLAGS=--release`` on a clean clone of commit ead99ec in a folder
beside the project's checkout, with an empty HOME and build/ linked to an
empty folder. It rebuilt every level from the sources, ran the sign-off
command on the lane, then on the three released tops side by side at five
cores each, then on the release 1.3 top at fifteen, then every own check
of every top. The first release run, at 6a9f487, was stopped unfinished
and had the release 1.3 top's size and equivalence checks in error for
want of the resynthesized netlist (release-1.3-1); ead99ec builds the
ECO's synthesis in ``make signoff`` and sets the schedule above.

1 Verdicts
==========

The run started at 20:37 UTC and ended with exit 0 in 13,469 s (224
minutes: about 8 to build, 35 for the lane, 101 for the three released
tops side by side, 73 for the release 1.3 top and 8 for the own checks).
The verdict lines, each with the release bars and the record compared::

    SIGNOFF PASS gpe_lane: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS vinca_gpe: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF PASS vinca_gpe_eco: 31 passed; not applicable: antenna, rebuilt, faults
    SIGNOFF PASS vinca_gpe_rev2: 31 passed; not applicable: antenna, rebuilt, faults
    SIGNOFF PASS vinca_gpe_rev2_eco: 31 passed; not applicable: antenna, rebuilt, faults

The release 1.3 top's figures equal those of eco13-signoff-3: cells
added, removed, resized and moved 0, 0, 0, 0 and 19 nets rerouted (its
own targets), power 64.430 mW at the workload, 4,292.0 um2 of cells,
setup +118.3 ps at SS, hold +12.0 ps at FF, static IR drop 2.24%, no DRC
violation, lines 97.79% and branches 95.42% covered, mutants 30 of 30 and
18 of 20 in control logic. Its frozen check (ports, pins, pin order,
outline, base layers, clock tree with the one excepted new sink), its
goals, its levels check and its record comparison passed; it has one
check more than eco13-signoff-3, whose --record run does not compare the
record.

The make target's own checks ran after the five runs and all passed, on
each top as in release 1.2 and on the release 1.3 top: equivalence of
the final netlist with the release 1.3 synthesis under the register map,
the four-state reset check, scan shift through 96 chains of 40,145 cells,
floorplan and SLVT (0.4% of 140,355 cells), flat timing (func SS setup
+67.2 ps, FF hold +10.0 ps), trunk report (57 met), supply points, spare
cells, hold cells (1,911, as in release 1.2) and clock pairing (all
eight lanes within 8 ps at SS and FF).

2 Rebuild
=========

The clone rebuilt every level. Its final GDS, database, netlist and SPEF
files were compared by SHA-256 with ``runs/handoff-6-manifest.tsv`` for
the lane, the released top, the ECO top and the release 1.2 top, and with
``runs/handoff-7-manifest.tsv`` for the release 1.3 top: 27 of the 30
files are identical. The three that differ are the release 1.3 top's
SPEF files, and only in their ``*DATE`` line, which sign-off's extractor
writes (a listed weakness).

==========================  ============
File                        GDS MD5
==========================  ============
gpe_lane                    22ff26e4565c
vinca_gpe (release 1.0)     5cfbe7390d52
vinca_gpe_eco (1.1)         0b2ae6b63761
vinca_gpe_rev2 (1.2)        d82a30b4b985
vinca_gpe_rev2_eco (1.3)    ac4df0096841
==========================  ============

3 Hand-off and CI
=================

``make handoff`` in the working build at commit 6a9f487 wrote 178 files
(handoff-7, ``runs/handoff-7-manifest.tsv``). The files of the lane, the
released top, the ECO top and the release 1.2 top are byte-identical to
handoff-6, and the release 1.3 top's LEF is byte-identical to the release
1.2 top's. The view check missed its bound on every top at SS on the pulse
outputs' setup, 17.0 ps on the release 1.3 top, which stays in
``signoff/pending``. The commits from 6a9f487 to ead99ec change the
``signoff`` target, documents and records; the hand-off was not made
again at ead99ec.

CI (``.ci/run`` on a clean clone of ead99ec with an empty HOME, under
``nice`` beside this release run) passed its 14 items in 2,261 s
(ci-1.3-2). That time was taken on a machine shared with the release
run, so it is not a measure of CI alone; the CI time listed against the
20-minute aim stays ci-1.3's 2,489 s at 88478d6.

4 Not run
=========

The release run's own checks were not repeated by hand, and the hand-off
was made in the working build, not in the release clone. No
``--release`` run was made at a later commit; the commits after ead99ec
change records, documents and the README.
