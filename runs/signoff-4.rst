.. ==========================================================================
.. signoff-4.rst    Sign-off from clean checkouts of both levels
.. ==========================================================================

========================================================
signoff-4: make signoff on clean clones, b075887, 3840a1f
========================================================

``make signoff THREADS=4`` was run twice on a clean clone, each building
both levels from RTL to GDS and views (191 s of stage time, layouts of
``flow-route-3``), running the sign-off command on each level and then the
project's own checks. The second run, at commit 3840a1f, is the one that
the README cites. In both clones the lock check was not applicable, because
no locked limits stood beside them. ``signoff lock`` in the working
repository compared the limits and passed.

1 First run, commit b075887
===========================

``make signoff THREADS=4`` ran on a clean clone of commit b075887. It built
both levels from RTL to GDS and views in 191 s of stage time, ran the two
sign-off runs side by side, then the project's own checks, in 103 minutes
in all. The table below lists the verdicts.

==========  ========  =============  ==================================================
Level       Time (s)  Verdict        Failing items
==========  ========  =============  ==================================================
gpe_lane    4,676     FAIL           record (no row in ``runs/signoff.csv``); the
                                     other 25 checks passed
vinca_gpe   6,221     FAIL           gatesim (0 of 22), levels, record; mutants open
                                     (25 of 30, under its open row)
==========  ========  =============  ==================================================

Every gate simulation run of the top failed at 0 or 1 ns from the random
starts of seeds 2 and 3, on an assertion inside the lane queue::

    [0] %Error: lane_queue.sv:161: Assertion failed in vinca_gpe_tb.dut.u_u_lane3.u_queue: 'assert' failed.

The top is simulated as its netlist with the lanes as RTL, so the lane's
core reset comes from a synchronizer that starts in a random state, and
the queue's credit assertions judged registers that no reset had set.
Commit fbf366a holds the assertions until a first reset. Synthesis drops
assertions, and both levels' netlists came out byte-identical. A gate
simulation run alone on the same netlists then passed 22 of 22.

The ``record`` check is new in this version of the sign-off command: it
compares a run's main figures with ``runs/signoff.csv``, which held no
row. Runs with ``--record`` of the checks that make those figures wrote
the rows for both levels at commit fbf366a. The top's ``levels`` check
failed only because the lane's run did not say PASS. The mutant score is
that of the bench before ef923a5; the function run on the bench of
ef923a5 caught 30 of 30.

The project's own checks all passed: equivalence of both levels, the
four-state reset check, scan shift of both levels, floorplan and SLVT
checks of both levels, flat timing and the trunk report (23 of 23).

2 Second run, commit 3840a1f
============================

The second run took 101 minutes, with the two levels side by side. The
table below lists the verdicts.

==========  ========  =============  ==================================================
Level       Time (s)  Verdict        Failing items
==========  ========  =============  ==================================================
gpe_lane    4,594     SIGNOFF PASS   none; 26 passed, 8 not applicable
vinca_gpe   5,733     FAIL           levels only; 28 passed
==========  ========  =============  ==================================================

The top's levels check failed with this line::

    fail gpe_lane: no run of its own has judged this GDS; see 'signoff help levels'

The lane's run passed on the same GDS (the SHA-256 of
``build/gpe_lane/final/gpe_lane.gds`` in both reports is 544e7335). The
top's check was judged while the lane's run was still going and its
folder held no verdict. A run of the top with ``--only levels`` after the
lane's PASS passed it (1 of 1). ``make signoff`` now runs the lane first
and the top after it (commit 8e893d9), as the sign-off command's help for
levels asks. No whole top run has followed the lane's PASS in this record,
so the top is not signed off.

The table below gives the main figures of both levels from this run.

==================================  =====================  =====================
Figure                              gpe_lane               vinca_gpe
==================================  =====================  =====================
Worst setup slack                   +72.0 ps               +57.0 ps
Worst hold slack                    +10.5 ps               +15.1 ps
Static IR drop (worst rail)         0.16%                  1.74%
Power at the workload               2.10 mW                48.03 mW (40.43 SRAMs)
Worst clock slew at a register      27.3 ps                27.0 ps
Lines / branches covered            96.73% / 90.43%        97.76% / 94.43%
Mutants, all / control              86.7% / 70.0%          100% / 90%
Gate simulation                     22 of 22               22 of 22
DRC, LVS, router violations         pass, pass, 0          pass, pass, 0
==================================  =====================  =====================

The project's own checks all passed: equivalence of both levels, the
four-state reset check, scan shift of both levels (10 and 96 chains),
floorplan and SLVT checks, the trunk report (23 of 23) and flat timing::

    mode   corner  setup ps     TNS ps   hold ps     TNS ps unannot. dangling  time s  verdict
    func   SS          38.1        0.0      31.9        0.0        0      175      44  PASS
    func   FF         314.0        0.0      10.5        0.0        0      175      43  PASS
    shift  FF         642.7        0.0      10.5        0.0        0      175      33  PASS

3 Top after the lane's PASS
===========================

The top was run whole once more on the same clone, after the lane's PASS,
with ``signoff run signoff/vinca_gpe.toml -j 12`` (38 minutes). Levels
passed, and with it the top now counts each lane copy with its own run's
power. Every check passed but record, which failed on that figure alone::

    FAIL  record       15 of 16 items passed, 0 s
            fail power_mw: 64.82, recorded as 48.035 (within 0.961)

The recorded 48.035 mW came from a ``--record`` run in which no lane
verdict was present, so it left out the eight lanes (8 x 2.098 mW, which
makes the difference exactly). The top's power figure was recorded again
with ``--record --only power,levels`` (commit cc36399). A last whole run
of the top on the same clone, pulled to commit 979836d, which changes no
flow input, ended in SIGNOFF PASS::

    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS vinca_gpe: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults

4 Not checked
=============

The lane's own mutant draw and coverage come from the top's bench, which
tests the lanes where they stand. The IR drop and power rest on the SRAMs'
typical-only views. Flat timing is the project's own check, since the
sign-off command times the top with the lane's Liberty views only.
