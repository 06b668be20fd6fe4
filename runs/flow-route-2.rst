.. ==========================================================================
.. flow-route-2.rst    Port strip, SRAM grid, bumps and lane hold margin
.. ==========================================================================

======================================================
flow-route-2: both levels with the port strip and grid
======================================================

Both levels were rebuilt from synthesis to GDS by ``make final-lane
views-lane final-top``, with the flow of commit d2d189d and the RTL of
commit b3fc773, whose lane FIFO storage has no core reset. The run
answers four misses of ``signoff-top-2`` and ``flat-timing-1``: the top's
IR drop at two SRAMs, 978 ports without a buffer, hold on the lanes'
links between their two clk_core trees, and a trunk balanced to the
lane's clock-stage estimate. Both levels end with no global-route
overflow and no router violation.

.. image:: images/vinca_gpe_route.png

1 Causes and fixes
==================

Port buffers. The lanes stood flush with the core's east edge, so the 912
pulse ports had no row for a buffer. The floorplan script now adds a
strip of 6 um east of the lanes to the band's width, and the 2:1 outline
follows from it (360.18 x 180.09 um, against 354.24 x 177.12 um). Behind
the lanes' 2 um halo each lane faces 81 rows of 4.05 um. Every switching
port now gets a buffer. A first build left 117 dispatch registers, and
then 150 more cells, legalized into the strip, since the placer had left
them over the lanes, and global routing overflowed on 947 gcell edges
with nets that crossed the lanes through the 210 nm gaps. The strip is
now blocked while the other cells are placed, and the port buffers are
held at their pins and legalized beside them. The waveform resets, which
came from the south edge and had to cross the lane stack to the lanes'
east pins, left a short in such a gap, so each ``rst_wg<i>_n`` port now
stands on the east edge beside its lane's pin. The band was left without
the 1.5 um of slack of the old outline, and the channel in front of the
lane pins overflowed by one track, so that channel is 11.5 um wide, and
M3 keeps a reserve of 0.20 in place of 0.25, for one M3 gcell of the
lanes' west halo that overflowed by a track.

IR drop. The SRAMs' M4 supply pins reached the grid only through the
core's M5 straps, one or two of each rail over a block, and the VSS bump
nearest to the calibration block was about 45 um away. A macro grid now
crosses the pins with M5 straps at 1.08 um and joins them to the M6
straps, which doubles the M4-to-M5 and M5-to-M6 vias over the SRAMs. The
bumps stand in seven columns 50 um apart, one over the frame channel and
one over the calibration channel, with the two rails alternating 25 um
apart along each column, so each rail keeps its 50 um pitch. Every SRAM
block then has a bump of each rail within about 25 um. The plan has 21
VDD and 28 VSS bumps, and ``signoff/vinca_gpe.toml`` takes them as its
sources.

Lane hold. The links from the lane's gated clk_core tree into its
clk_core_free tree lost up to 27 ps of hold at the top, where the two
trees part at the clock root. The lane's repair and ECO stages now hold
the 88 free-tree registers against a clock uncertainty of 33 ps (the
SDC's 8 ps and 25 ps more). The routed lane's free tree also came out
30 ps later than its gated tree, which the clock stage could not see.

Trunk balance. The top padded its trunk to the lane's clock-stage
latency. The routed lane's views now carry a latency table taken on its
extracted wires, which the top's clock stage pads to. The table reads
clk_core at 189.1 ps and clk_core_free at 219.5 ps behind the pins,
against 240.8 and 246.1 ps at the clock stage, so the top now feeds the
free pin about 30 ps ahead of the gated one.

2 Results
=========

The table below compares the figures of the flow's own final reports.
Slack is in ps, on extracted wires, each corner with its own SPEF.

=================================  ==================  ==================
Figure                             flow-route-1/2*     flow-route-2
=================================  ==================  ==================
Top die                            354.24 x 177.12 um  360.18 x 180.09 um
Top cells without fill             40,057              40,785
Top ports without a buffer         978                 0
Top setup WNS at SS                +122.9              +82.5
Top hold WNS at FF                 +15.0               +15.4
Top waveform-clock hold at FF      +14.8               +53.8
Lane cells without fill            21,710              21,750
Lane setup WNS at SS               +31.8               +63.3
Lane hold WNS at FF                +12.3               +10.8
Global-route overflow, top         0                   0
Router violations, top             0                   0
=================================  ==================  ==================

\* The figures of the last routed layouts, recorded in ``runs.csv``
(flow-lane-route-2, flow-top-route-2).

The top's repair added 4,785 hold buffers and its ECO stage 2,854 more;
the lane's repair 680 and its ECO 272.

3 Trunk report
==============

``make trunk-report TRUNK_TOP_DB=build/vinca_gpe/final/vinca_gpe.odb``
measured the routed top with the routed lane at SS on extracted wires.
Its figures are listed below against clock-top-1, which was measured on
placement estimates.

=======================================  =======  ============  ============
Target                                   Limit    clock-top-1   flow-route-2
=======================================  =======  ============  ============
Insertion delay, clk_core                595 ps   494.3 ps      484.9 ps
Skew, clk_core, lanes included           100 ps   29.4 ps       61.5 ps
Insertion delay, clk_cfg                 714 ps   491.6 ps      435.8 ps
Skew, clk_cfg                            100 ps   1.9 ps        2.7 ps
Insertion delay, clk_wg0 to clk_wg7      595 ps   172.3 ps      118.3 ps
Skew, clk_wg0 to clk_wg7                 100 ps   8.0 ps        5.7 ps
Lane gate outputs matched                30 ps    4.7 ps        3.0 ps
Gated share, lanes drained               85%      88.04%        88.04%
Gated share, lanes holding pulses        85%      88.04%        88.04%
=======================================  =======  ============  ============

Every target is met (23 met, 0 missed). The gate outputs arrive at 68.0
to 71.0 ps (late). The earliest clk_core register is
``u_order.new_op[2]`` at 423.4 ps and the latest is in lane 5 at
484.9 ps, and the span from earliest early to latest late is 121.8 ps.
The calibration SRAMs' clock pins arrive 33 ps and the frame SRAMs' 7 to
28 ps before the clk_core mean. The skew has grown because the report
times the lane from its pins with the port driver of the lane's SDC,
which puts the lane's registers 27 ps behind the table that the trunk
was padded to (216.6 against 189.1 ps on clk_core), while at the top a
BUFx12 drives each lane pin. The stage's own target mean was 446.4 ps and
the report's mean is 464.9 ps.

4 Own checks
============

The project's own checks on these layouts gave the results below.

=========================  =========  ========================================
Check                      Verdict    Figures
=========================  =========  ========================================
make floorplan-check       PASS       lane SLVT 3.9% of placed cells
make floorplan-check-top   PASS       starting utilization 40.0%, placed
                                      42.9%, 16 chains of at most 406 flops
make scan-sim-top          PASS       96 chains, 40,142 scan cells
make trunk-report          PASS       23 met, 0 missed
=========================  =========  ========================================

The top's floorplan check first failed with a starting utilization of
126.9%, because it added the overlapping halos of the stacked lanes once
for each lane. It now takes the union of the halos and the keep-out.
The scan simulation and the equivalence checks read the placed netlists,
as their targets are written, not the routed ones.

5 Open and unchecked
====================

The plan's pin table (section 7.3 of the floorplan) still places the
waveform resets on the south edge, and its area derivation (section 7.2)
gives the old outline. The IR drop and
the sign-off verdicts of these layouts are recorded in ``signoff-3``.
