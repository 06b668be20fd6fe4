.. ==========================================================================
.. release-1.0.rst    Release 1.0 of Vinca-GPE
.. ==========================================================================

==============================
release-1.0: Vinca-GPE 1.0
==============================

Release 1.0 is cut on the layouts of signoff-5 (outline of floorplan-1,
flow of commit ccbe49d, RTL of commit fbf366a). After ``make signoff`` had
passed on a clean clone (signoff-5), a second clean clone, placed beside
the project's checkout so that the locked limits were judged, rebuilt
both levels with ``make final-lane final-top THREADS=4``. Its final GDS and
DEF files of both levels were byte-identical to those of signoff-5. The
sign-off command then ran on each level with ``--release``, which allows
nothing open, the lane first (``-j 6``, 4,464 s) and then the top
(``-j 10``, 3,039 s).

1 Verdicts
==========

The verdict lines of the two release runs are given below.

::

    SIGNOFF PASS gpe_lane: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS vinca_gpe: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Both reports give the verdict PASS with the release bars set. In each, the
lock check passed on the locked limits, the goals check on the die areas,
and the record check compared every main figure with ``runs/signoff.csv``
as signoff-5 wrote it (16 of 16 items at each level). The top's levels
check passed on the lane's release verdict over the same GDS.

The lane's release run was made at commit 15d02c7, which holds the lane's
new record, and the top's at commit 51193c4, which holds the top's too.
Between the two, and from there to the release commit, only records,
documents and the hand-off target changed; no flow, constraint, check or
design file did. After the runs, ``make handoff`` in the same clone built
the hand-off folder (handoff-2), and its manifest is
``runs/handoff-2-manifest.tsv``.

2 What is signed off
====================

Both levels, ``gpe_lane`` and ``vinca_gpe`` with its eight lanes, at
900 MHz in ASAP7, in the func and shift modes at SS, TT and FF, with the
figures of signoff-5. The project's own checks passed in signoff-5:
equivalence, the four-state reset check, scan shift at both levels, the
floorplan check (top 51.4%, lane 58.0%), the SLVT share, flat timing
(setup +37.3 ps, hold +10.0 ps) and the trunk report (57 met).

3 Open or estimated
===================

- The view check of ``make handoff`` reads the top's SS pulse outputs
  17.0 ps worse than flat timing, 2.0 ps over its bound (handoff-2). It is
  listed in ``signoff/pending`` under the project's own key, which the
  sign-off command does not judge.
- Lanes 6 and 7 pair their free and gated clock pins 10.2 and 9.7 ps apart
  at SS, over the 8 ps of ``make clock-pairing`` (flow-route-4).
- Mutants 103 and 104 still count as survivors of the sign-off draw
  (mutants-2).
- IR drop and power rest on the SRAMs' typical-only views and are
  estimates.
