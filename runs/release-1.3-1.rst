.. ==========================================================================
.. release-1.3-1.rst    Stopped release run of every level
.. ==========================================================================

===============================================
release-1.3-1: release run, stopped unfinished
===============================================

The release run of release 1.3 was one ``make signoff THREADS=15
SIGNOFF_FLAGS=--release`` on a clean clone of commit 6a9f487 beside the
project's checkout, with an empty HOME and build/ linked to an empty
folder. It started at 15:45 UTC, rebuilt every level, ran the sign-off
command on the lane and then on the four tops side by side at four cores
each, the release 1.3 top 14 minutes after the others. It was stopped at
19:52 UTC, before the release 1.3 top's run and the own checks had ended,
so that the session closed between runs. Release 1.3 is not signed off
and not tagged.

1 Verdicts
==========

Four levels ended, each with the release bars and the record compared::

    SIGNOFF PASS gpe_lane: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS vinca_gpe: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF PASS vinca_gpe_eco: 31 passed; not applicable: antenna, rebuilt, faults
    SIGNOFF PASS vinca_gpe_rev2: 31 passed; not applicable: antenna, rebuilt, faults

When stopped, the release 1.3 top's run had passed 17 checks (lock,
placement, grid, structure, design, frozen, lvs, crossings, rtl, routing,
macros, bench, coverage, parasitics, electrical, slack, corners), and two
had ended in error at its start::

    ERROR size         0 of 1 items passed, 0 s
            error run: files.synth: there is no file build/vinca_gpe_rev2_eco/synth/vinca_gpe.v
    ERROR equiv        0 of 1 items passed, 42 s
            error run: files.synth: there is no file build/vinca_gpe_rev2_eco/synth/vinca_gpe.v

The release 1.3 top's ``[files] synth`` is the resynthesized netlist of
the release 1.3 sources, which the ECO's layout stages do not read, and
``make signoff`` built only those stages, so the clean clone had no such
file; the working build had it from an earlier synthesis run. This was
first read from the run's log in the session after the run, and the
first version of this record said wrongly that none had failed. The
``signoff`` target now has the ECO's synthesis among its prerequisites.
Mutants, gate simulation, DRC, IR, power, the SDC checks, goals and
record had not ended. At four cores its checks ran one long job at a
time.

2 Rebuild
=========

The clone's final GDS, database, netlist and SPEF files were compared by
SHA-256 with handoff-6 for the lane, the released top, the ECO top and
the release 1.2 top, and with handoff-7 for the release 1.3 top. The 24
files of the first four levels are identical (GDS MD5 22ff26e4565c,
5cfbe7390d52, 0b2ae6b63761, d82a30b4b985). The release 1.3 top's GDS
(ac4df0096841), database and netlist are identical, and its three SPEF
files differ only in the ``*DATE`` line that sign-off's extractor writes.

3 Next
======

A release run must give the release 1.3 top more than four cores, or
start it once the other tops have ended, and must begin early enough to
end inside a session: the four earlier levels took about 200 minutes to
their verdicts from the run's start, and the release 1.3 top's run took 93 minutes alone at
ten cores (eco13-signoff-3).
