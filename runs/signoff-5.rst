.. ==========================================================================
.. signoff-5.rst    One make signoff run on the adopted outline
.. ==========================================================================

===============================================
signoff-5: both levels in one make signoff run
===============================================

``make signoff THREADS=10 SIGNOFF_FLAGS=--record`` ran once on a clean
clone of commit ccbe49d, placed beside the project's checkout so that the
locked limits were found and the lock check was judged. It built both
levels from RTL to GDS on the outline of floorplan-1 (layouts of
flow-route-4, byte-identical to that build), ran the sign-off command on
the lane and then on the top, and then the project's own checks. The
whole target exited 0 after 6,806 s.

The ``--record`` flag wrote each level's main figures into
``runs/signoff.csv``, since the new outline moved them; the record check is
therefore not applicable in this run, and the files were committed from
the clone (15d02c7 for the lane, c47cdd5 for the top).

1 Verdicts
==========

The verdict lines of the two runs are given below.

::

    SIGNOFF PASS gpe_lane: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS vinca_gpe: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The lock check passed at both levels (2 of 2 items), the goals check
passed the die areas against the locked bounds (lane 5,403.9 um2 against
5,420, top 61,600.5 against 64,900), and the top's levels check passed on
the lane's verdict over the same GDS. The lane's run took about 2,800 s
and the top's about 3,700 s, the top's mutant check being the last to end.

2 Main figures
==============

The figures below come from each level's report.

==================================  ================  ================
Figure                              gpe_lane          vinca_gpe
==================================  ================  ================
Setup, worst mode and corner        +67.6 ps (SS)     +54.3 ps (SS)
Hold, worst mode and corner         +10.0 ps (FF)     +15.0 ps (FF)
Static IR drop                      0.145%            2.311%
Power at the workload               2.10 mW           64.85 mW (lanes
                                                      counted)
Cell area                           3,302.3 um2       4,735.4 um2
Placed cells                        21,269            33,583
Clock latency / skew, clk_core      200.3 / 16.2 ps   387.6 / 46.6 ps
Worst clock slew                    26.9 ps           27.6 ps
DRC violations                      0                 0
Coverage, lines / branches          96.76% / 90.60%   97.76% / 94.43%
Mutants, all / control              93.3% / 75%       100% / 90%
Gate rate at the throughput case    900.1 Mgates/s    900.1 Mgates/s
==================================  ================  ================

The top's IR drop rose from 1.74% (signoff-4) to 2.31% of its 2.5%
share. The bump columns moved with the outline, and the four 3 mW
calibration SRAMs, which lead the drop, now have one column over their
channel instead of two beside them. With the lane's 0.15% the sum is
2.46% against the 3% target. The SRAMs' power rests on typical-only
views and is an estimate.

3 Own checks
============

The own checks ran after both verdicts, each on the same layouts.

=========================================  ==========================================
Check                                      Result
=========================================  ==========================================
Equivalence, lane and top, synthesized     equivalent at both stages, both levels
and placed netlists against RTL
Four-state reset check                     BENCH PASS
Scan shift, lane and top                   BENCH PASS, every chain
Floorplan check, lane                      PASS, 58.0% at the start, 60.8% placed
Floorplan check, top                       PASS, 51.4% at the start, 55.5% placed
SLVT share                                 3.9% lane, 2.4% top (placed), limit 28%
Flat timing, 8 lanes in the top            PASS in every mode and corner, setup
                                           +37.3 ps (func SS), hold +10.0 ps (FF)
Trunk report                               57 met, 0 missed
=========================================  ==========================================

The trunk report's main figures follow.

=========================================  ===============  =======  =======
Figure                                     Limit            SS       FF
=========================================  ===============  =======  =======
Regional gate outputs matched              30 ps            3.6      3.8
Insertion delay, clk_core                  595 ps           447.5    264.6
Skew, clk_core (lanes included)            100 ps           53.6     27.3
Insertion delay, clk_cfg                   714 ps           395.5    241.5
Insertion delay, clk_wg, worst             595 ps           95.6     59.3
Skew, clk_cfg / clk_wg worst               100 ps           2.1/4.8  2.1/3.7
Enable setup / hold slack, worst gate      >= 0             +478.8/  +751.2/
                                                            +410.1   +228.5
Free minus gated, farthest lane            -10 to +8 at FF  +10.6    -5.6
clk_cfg_out against the AXI register mean  none             -9.1     -6.1
Gated share, drained / holding pulses      85%              88.04% / 88.04%
=========================================  ===============  =======  =======

The pairing of each lane's free and gated clock pins is judged at FF,
where it holds. At SS lanes 6 and 7 lie 10.6 and about 10 ps late, over
the 8 ps that ``make clock-pairing`` sets, which is not one of the own
checks of make signoff (flow-route-4, section 3). Flat timing times those
arrivals and passes.

4 Not covered
=============

The clock pairing check, the hold buffer report and the hand-off views
are separate targets and are not part of this run. The sign-off command
compared no figure with an earlier record here, since the run wrote them.
