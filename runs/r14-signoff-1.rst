.. ==========================================================================
.. r14-signoff-1.rst    Release 1.4 sign-off runs of the lane and the top
.. ==========================================================================

=====================================================
r14-signoff-1: release 1.4 sign-off runs and CI
=====================================================

The release 1.4 lane and top (layout r14-layout-2) were judged with
``signoff run signoff/NAME.toml --record`` in the working build, the lane
first, at commit 72fe40e (sources of 21e46aa, patches 10 to 80). This
record gives the runs in order, failed and stopped ones included, and the
CI run of the same sources.

1 Runs
======

======================  ==========  ============================================
Run                     Commit      Result
======================  ==========  ============================================
Lane, first             21e46aa     stopped after 40 minutes: it read a version
                                    of the bench patch whose half-range case
                                    spanned half the range on one lane, which
                                    fails on the mended RTL too
Lane, second            30d34f7     every check that ended passed but coverage:
                                    ``ERROR coverage ... make had not finished
                                    after 60 minutes (patience = 3 triples
                                    every time-out)``, beside the two runs
                                    below; stopped
Clean clone, make       30d34f7     both levels rebuilt byte-identical to the
signoff                             working build (GDS MD5 be4fe666 lane,
                                    f9804608 top); stopped after 40 minutes
                                    of the lane's sign-off, which ran at
                                    patience 3 under the same load as the
                                    second lane run
Lane, third             72fe40e     SIGNOFF PASS, 27 passed
Top                     72fe40e     stopped before it ended, to land the
                                    session between runs: 20 checks passed,
                                    none failed, 10 not ended
======================  ==========  ============================================

Commit 72fe40e sets patience 6 for both levels, which gives the builds of
the release 1.4 bench two hours. The lane, tested by the top's bench,
took 3,858 s for its bench build and 3,881 s for coverage on a machine
shared with the top's run.

2 Lane
======

The third lane run ended with SIGNOFF PASS at commit 72fe40e::

    SIGNOFF PASS gpe_lane: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record

It wrote the lane's 14 record figures to ``runs/signoff.csv``.

===========================  ==============  ==============
Figure                       Release 1.0     Release 1.4
                             lane            lane
===========================  ==============  ==============
Setup, worst (SS)            +67.6 ps        +60.3 ps
Hold, worst (FF)             +10.0 ps        +11.0 ps
Cell area                    3,302.3 um2     3,341.5 um2
Die                          5,403.9 um2     5,408.6 um2
Power at the workload        2.104 mW        2.103 mW
Static IR drop               0.15%           0.16%
Synthesized cells            18,208          18,022
Lines / branches covered     -               96.89% / 90.76%
Mutants, all / control       -               100% / 80%
DRC violations               0               0
===========================  ==============  ==============

The bench build took 3,858 s, coverage 3,881 s and the mutant draw 4,000
s; the lane's control survivors are 96, 98 and 105 (which match three of
the written arguments of ``tests/mutants/lane_survivors.rst``, made on the
release 1.0 lane) and 109 in the queue's ``passed_now``, an entry one to
three octants ahead of the release time taken as passed, which no bench
case catches yet.

3 Top
=====

The top's run had passed 20 checks and failed none after 95 minutes,
when it was stopped so that this session's work lands between runs:
lock, placement, size, structure, grid, crossings, design, equiv,
parasitics, electrical, corners, slack, rtl, routing, macros, lvs,
exceptions, constrained, clocks and sdc. Bench, coverage, mutants,
gatesim, power, ir, drc, levels, goals and record had not ended; their
bench, coverage and gate simulation builds had compiled for about 90
minutes. The top is therefore not signed off.

Its timing, read from the run's own reports (``timing/func/*/sta.tsv``)::

    func SS   worst max +0.082988 ns   worst min +0.033209 ns
    func TT   worst max +0.255320 ns   worst min +0.018685 ns
    func FF   worst max +0.339622 ns   worst min +0.012081 ns

that is setup +83.0 ps at SS and hold +12.1 ps at FF against the goals of
+40 and +5 ps (release 1.3: +118.3 and +12.0 ps). Power, IR drop, cell
area and DRC, which the unfinished checks read, are not known for this
layout.

Flat timing across the levels (``make flat-timing``, the project's own
check) read the two runs' layouts and passed in every mode and corner::

    mode   corner  setup ps     TNS ps   hold ps     TNS ps  verdict
    func   SS          54.3        0.0      33.1        0.0  PASS
    func   TT         237.2        0.0      18.5        0.0  PASS
    func   FF         320.6        0.0       7.5        0.0  PASS
    shift  SS         401.4        0.0      33.1        0.0  PASS
    shift  TT         553.5        0.0      18.5        0.0  PASS
    shift  FF         638.7        0.0       7.5        0.0  PASS

The worst setup path lies inside the lanes (``in_amplitude`` to the
amplitude multiplier's first slice), and the worst hold path runs from the
ordering unit's slot registers to ``scan_out[91]`` at FF.

4 CI (ci-1.4)
=============

``.ci/run`` on a clean clone of 30d34f7 with an empty HOME, under
``nice`` beside the sign-off runs, passed its 12 items in 3,852 s. The
function item took 3,848 s: bench 23 of 23 items, coverage 97.83% of
lines and 95.49% of branches, mutants 28 of 30 over all modules and 16 of
20 in control logic, gate rate 900.1 Mgates/s. Its new survivors (22, 28,
102 and 109) lie in the lane queue's passed bits, which the later bench
patch ``eco/90-bench-passed.patch`` tests (r14-bench-2).

5 Not run
=========

No ``--release`` run was made, and the sign-off runs were made in the
working build, not in a clean clone. Commit fc753c9 adds
``eco/90-bench-passed.patch`` after these runs; its bench ran every run of
the run list in the four-state simulator on the patched sources, all
passing (r14-bench-2), and was not run in Verilator, in CI or through
sign-off.
