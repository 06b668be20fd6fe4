.. ==========================================================================
.. trunk-report-1.rst    Trunk report of the final layouts at SS and FF
.. ==========================================================================

============================================
trunk-report-1: trunk report at SS and FF
============================================

Both levels were built from scratch with ``make final-lane final-top
THREADS=4``, and the trunk report was run on the final layouts at commit
7069712 as the project's own checks call it::

    make trunk-report TRUNK_TOP_DB=build/vinca_gpe/final/vinca_gpe.odb TRUNK_RUN=trunk-report-1

The lane's GDS is the one signed off in signoff-4 (SHA-256 544e7335). The
report's rules moved from ``mk/clock.mk`` to ``mk/trunk.mk``, and since
``mk/clock.mk`` is an input of the clock stage's stamp, the next build
redoes both levels from the clock stage on. That rebuild was run here and
gave the same GDS and DEF of both levels. The report ended in
``trunk report: 57 met, 0 missed, PASS`` after about 9 s.

1 Method
========

Each level is timed at SS and at FF in a session of its own, four
sessions in all, on the flow's SPEF of that corner where one lies beside
the database (``vinca_gpe.slow.spef``, ``vinca_gpe.fast.spef``). A
database without one is extracted if routed and estimated if placed, as
before. The top reads the routed lane's Liberty view of the same corner.

The lane's registers come from the routed lane timed as its views and
latency table are made: its final database, its SPEF of the corner and its
SDC without the port driver. Each lane register counts as its pin's
arrival at the top plus its own latency from that pin. At SS the lane
session gives the routed lane's latency table, which the trunk is padded
to, within 0.05 ps, and the report fails beyond 0.5 ps. The views' clock
tree arcs were not used, because they hold derated minimum and maximum
latencies against the pin's slew and no mean.

Gates and lanes are found by query. The gate carrying a generated clock
is the divider, a gate whose output reaches a partition's clk_core pin is
that lane's, and the gate left over is the calibration gate. The report
fails unless it finds eight lanes, eight lane gates, one calibration gate
and one divider. The AXI registers are those that take an AXI input or
drive an AXI output through logic alone, 167 of the 169 clk_cfg
registers. The gated share keeps the method of clock-top-1, a static count
of the netlist's registers behind the gates that the RTL closes with the
gate bus idle, and the report now states it.

Each lane's free registers are compared with its gated ones and judged at
FF against the lane's window (15 ps early to 8 ps late), which its hold
repair relies on. At SS they are shown and not judged, because hold there
has margin and flat timing judges the links between the two trees.

2 Results
=========

The table below is the report's main table, at commit 7069712.

==========================================  ===============  ===============  ===============
Figure                                      Limit                         SS               FF
==========================================  ===============  ===============  ===============
Regional gate outputs matched               30 max                       3.0              2.9
Insertion delay, clk_core                   595 max                    469.6            282.7
Skew, clk_core (lanes included)             100 max                     48.0             36.8
Insertion delay, clk_cfg                    714 max                    435.3            256.9
Skew, clk_cfg                               100 max                      2.9              2.4
Enable setup slack, worst gate              0 min                     +518.5           +767.3
Enable hold slack, worst gate               0 min                     +416.1           +236.9
Insertion delay, clk_wg0 to clk_wg7, worst  595 max                     92.9             58.5
Skew, clk_wg0 to clk_wg7, worst             100 max                      5.7              5.2
Free minus gated, farthest lane             -15 to +8 at FF  +18.2 (u_lane2)  -11.2 (u_lane6)
clk_cfg_out against AXI register mean       no limit                    -4.7             -2.3
Gated share, lanes drained                  85% min                   88.04%           88.04%
Gated share, lanes holding pulses           85% min                   88.04%           88.04%
==========================================  ===============  ===============  ===============

The nine regional gates see clk_core at their CLK pins at 38.8 to 41.2 ps
(SS) and 22.8 to 25.2 ps (FF), and pass it to GCLK at 68.1 to 71.2 ps
(SS) and 37.8 to 40.7 ps (FF). clk_cfg_out leaves its pin at 429.4 ps (SS)
and 253.6 ps (FF), 4.7 and 2.3 ps before the mean of clk_cfg at the AXI
registers. The table below gives free minus gated per lane (ps).

=======  ========  ========
Lane     SS        FF
=======  ========  ========
u_lane0  +5.0      -4.2
u_lane1  -4.1      -9.4
u_lane2  +18.2     +3.3
u_lane3  +8.1      -2.7
u_lane4  +3.4      -5.1
u_lane5  -1.1      -6.3
u_lane6  -8.3      -11.2
u_lane7  +10.5     -0.5
=======  ========  ========

Lanes 2, 3 and 7 lie outside the window at SS. Flat timing of the same
layouts (flow-route-3) put these lanes at +14.9, +5.1 and +6.3 ps, so the
report reads the free registers 1 to 6 ps later than flat timing does, at
both corners. The lane's latencies count from an ideal edge at its pins,
while at the top a BUFx12 with its own slew drives them.

3 Against the previous report
=============================

The previous report timed the lane with its functional SDC, whose BUFx4
port driver put 28.0 ps into the lane's mean clk_core latency (217.2 ps
against 189.2 ps in the latency table), 5.8 ps into clk_core_free and
25.7 ps into clk_wg. At the top the pin's arrival already holds the
trunk's own driver, so that delay was counted twice. The table below compares the two on the same layouts at SS.

===============================  ==========  ===================  ==============
Figure                           Limit       Previous (signoff)   trunk-report-1
===============================  ==========  ===================  ==============
Insertion delay, clk_core        595 ps      492.8 ps             469.6 ps
Skew, clk_core (lanes included)  100 ps      71.2 ps              48.0 ps
Insertion delay, clk_cfg         714 ps      435.3 ps             435.3 ps
Insertion delay, clk_wg          595 ps      118.6 ps             92.9 ps
Skew, clk_wg                     100 ps      5.8 ps               5.7 ps
Lane gate outputs matched        30 ps       3.0 ps               3.0 ps
Gated share, both cases          85%         88.04%               88.04%
Targets                                      23 met               57 met
===============================  ==========  ===================  ==============

The previous report re-extracted the top and the lane rather than
reading the flow's SPEF. On these layouts both gave the same arrivals at
every gate output, partition pin and port at SS, to 0.001 ps.

4 Bad input
===========

``make trunk-fault`` copies the final top with its SPEF, removes from the
copy the first BUFx2 pad ahead of a lane pin (``TRUNK_FAULT_PIN``, by
default ``u_lane6/clk_core_free``) with an odb script, and runs the report
on the plain copy and on the faulty one. It passes only if the plain copy
passes and the faulty copy misses that lane's pairing. Removing the pad
leaves its load unjoined in the SPEF's network of the input net (warning
STA-3192), and extraction refuses the open net, so the copy is timed on
the original SPEF. The target printed::

    trunk_fault: removed clk_pad_lane6_free_3880, one of 2 pads ahead of u_lane6/clk_core_free
    trunk report: 57 met, 0 missed, PASS
    FF      Free minus gated, u_lane6               -15 to +8                    -22.0  MISSED
    trunk report: 56 met, 1 missed, FAIL
    trunk fault: the report failed on the pad removed ahead of u_lane6/clk_core_free

Lane 6's free pin arrived 19.5 ps earlier at SS and 10.8 ps at FF, which
moved the lane from -11.2 to -22.0 ps at FF. With
``TRUNK_FAULT_PIN=u_lane2/clk_core`` a pad of the gated branch went
(clk_pad_lane2_pin_3765, one of 6) and lane 2 missed at +14.0 ps.

The report's input checks were also run on edited sink tables. Each ended
in exit code 2 with one line:

=================================  ==================================================
Edit                               Report
=================================  ==================================================
AXI register rows removed          no clk_cfg register on an AXI port path
An enable slack set to INF         no timed figure: port:clk_core enable ... INF
clk_cfg_out row removed            clk_cfg_out is not reached once from clk_cfg
A top table missing                cannot read ...: No such file or directory
Only SS given                      corners SS given, SS and FF needed
=================================  ==================================================

A latency table with the clk_core mean raised by 10 ps gave ``Lane session
against the latency table, 10.05, MISSED`` and exit code 1.

5 Not checked
=============

The gated share is a static count with the closing conditions read from
the RTL. No simulation measures it, and the gating run of the bench checks
wake-up, not that the gates close. With gates waiting above full lanes
(bus stalled, not idle) the calibration gate can stay open, which the
figure leaves out.

The pairing at SS is shown and not judged. The report does not check that
the SPEF matches the database, which only the fault copy breaks. The
offset of clk_cfg_out has no limit. Only the report's own step of ``make
own-checks`` was run, not its other checks.
