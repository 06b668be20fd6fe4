.. ==========================================================================
.. clock-top-1.rst    First clock trunk of the top and lane trees
.. ==========================================================================

==================================================
clock-top-1: clock trunk and lane trees at adb949e
==================================================

The clock stages ``make cts-lane`` and ``make cts-top`` were run at commit
adb949e on the placed lane and top, and ``make trunk-report`` measured them.
All figures are at SS with 5% OCV on placement estimates of the wires, with
the clock wires priced on M5. The SRAMs have a typical view only, so every
figure that passes through them is an estimate.

1 What was built
================

The lane stage builds the gated clk_core tree, the clk_core_free tree and
the clk_wg tree with the tree builder, on BUFx16f to BUFx4 cells. The
builder balances each tree alone, so the free tree (88 registers) came out
at 110 to 114 ps against 225 to 237 ps for the gated one. Seven BUFx2 pads
at its root bring it to the gated tree's latency, since paths join
registers on the two trees. The stage writes the lane's slow and fast
views from the tree and a table of pin-to-register latency, which the top
balances to.

The top stage places the root buffer just north of the clk_core pin and the
ten gates east of it in two tiers, each gate with its enable register and
the inverter behind its QN on the row above. Branches of BUFx12 cells, at
most 80 um apart, run from the gates as follows.

==============  ==========================================================
Branch          Path
==============  ==========================================================
Lane *i*        East under the frame column, north in the channel between
                the frame SRAMs and the lane strips, to lane *i*'s clk_core
                pin and a leaf buffer for the top's registers of that gate
Free spine      From the root along the same channel, with a buffer of its
                own for each lane's clk_core_free pin
Ungated         One buffer at the root, then the tree builder's tree over
                3,973 registers
Calibration     North beside the keep-out, then west over the eastern SRAM
                column into the calibration channel
clk_cfg         North beside the keep-out to the configuration logic, with
                a branch to the forwarded clk_cfg_out port
==============  ==========================================================

The tree builder then builds only the eleven leaf nets. Each SRAM gets a
BUFx16f of its own on its gate's tree root, beside its clock pins. Every
group is then padded with BUFx2 cells to the latest group's mean latency,
479.2 ps, where a lane's registers count as its pin's arrival plus the
lane's own mean latency (241.4 ps gated, 251.9 ps free). The trunk, the
gates, the SRAM buffers and the 170 pads are set dont_touch, and the trunk
cells and enable registers are fixed in place.

2 Trunk figures
===============

The table below compares the finished trunk with the tree builder's own
tree on the same placed top (clk_core and the ten gated nets, gates where
placement left them), both measured by the trunk report.

=======================================  ==========  ============  ==============
Target                                   Limit       Stock tree    clock-top-1
=======================================  ==========  ============  ==============
Insertion delay, clk_core                595 ps      652.1 ps      494.3 ps
Skew, clk_core, lanes included           100 ps      435.8 ps      29.4 ps
Insertion delay, clk_cfg                 714 ps      438.6 ps      491.6 ps
Skew, clk_cfg                            100 ps      1.0 ps        1.9 ps
Insertion delay, clk_wg0 to clk_wg7      595 ps      172.3 ps      172.3 ps
Skew, clk_wg0 to clk_wg7                 100 ps      8.0 ps        8.0 ps
Lane gate outputs matched                30 ps       3.3 ps        4.7 ps
Gated share, lanes drained               85%         88.04%        88.04%
Gated share, lanes holding pulses        85%         88.04%        88.04%
Trunk report                                         2 missed      23 met
=======================================  ==========  ============  ==============

In the stock tree the lane gates sat where placement had left them, so a
lane's registers took their gate's latency (about 255 ps) on top of the
lane's own, and the top's ungated registers arrived at 216 ps. The report
exits non-zero on it, and also on a database that does not exist.

The gate outputs of clock-top-1 arrive at 68.6 to 73.4 ps (late). The
earliest clk_core register is in lane 5 at 464.9 ps, the latest in lane 2
at 494.3 ps. Spanning earliest early to latest late arrival, without credit
for the common path, clk_core covers 95.3 ps. The SRAM clock pins arrive
within -6.1 and +11.9 ps of the registers' mean, and clk_cfg_out 1.5 ps
after the clk_cfg registers' mean. Measured at FF with the lane's fast
view, the same trunk gives clk_core an insertion delay of 304.1 ps and a
skew of 31.0 ps, so the pads hold the balance across corners.

The gated share counts 34,422 of 39,099 clk_core registers behind a lane
or calibration gate. Each lane gate holds 217 registers at the top and the
lane's 4,038, the calibration gate 382. The ungated 4,677 are the top's
3,973 and 88 in each lane on clk_core_free. With lanes holding pulses
behind stalled generators the same gates are closed, because a full FIFO
leaves no release possible. The count rests on the netlist and on the
closing rule of the Vinca-GPE Design Specification, section 6, not on
simulation.

3 Timing behind the tree
========================

The stage reports timing before any repair. The table below lists the
worst slack of clk_core, and of the whole lane.

======================  ==================  ===================
Figure                  SS                  FF
======================  ==================  ===================
Top setup               -270.6 ps (3 ends)  +330.2 ps
Top hold                -81.6 ps (677)      -48.8 ps (1,363)
Top clk_cfg hold        -52.3 ps (66)       -36.7 ps (130)
Lane setup              +42.3 ps            +300.8 ps
Lane hold               -50.5 ps (207)      -34.2 ps (229)
======================  ==================  ===================

The setup miss is the calibration gate's enable register, which now sits
at the root, 135 um from the logic that computes its input::

    Startpoint: u_order.new_valid$_SDFF_PP0_
    Endpoint: u_clock.calib_gate_open$_SDFF_PP1_
         1   33.0  519.5  216.9 1629.3 ^ _38722_/Y (OR5x1_ASAP7_75t_R)
                   584.1   99.8 1729.0 ^ u_clock.calib_gate_open$_SDFF_PP1_/D
                                -270.2   slack (VIOLATED)

Its output reaches the gate with +468 ps to spare, because the gate's
clock arrives 400 ps before the register's. The other two misses, on
``u_order.new_ready`` (-41 ps) and ``u_order.new_busy_a``, are the
ordering unit's known long paths with the tree's skew and OCV added.
Delaying the enable register's clock was considered and left out, because
the flow's repair closes the path without it. A trial of the repair stage
on this database, both corners at once and with the lane's tree views in
place of the routed ones, ended at +35.2 ps setup at SS and +304.2 ps at
FF, and at +16.4 ps (SS) and +5.7 ps (FF) hold on clk_core, with 4,128
hold buffers. The trunk figures were unchanged by it.

Before repair the hold misses are port inputs with a zero minimum delay,
scan inputs of neighbouring flops and SRAM address and data pins, whose
Liberty hold is 50 ps. Only 33 register-to-register D pins miss at SS
(worst -8.1 ps) and 88 at FF (worst -18.0 ps). No path from the top into a
lane misses hold, and two from a lane into the top miss by 1.3 ps at SS.

4 Causes and fixes during the run
=================================

A first trunk with buffers every 40 um and a free spine buffered at every
lane put the latest group, lane 7's free pin, at 627 ps, over the
insertion limit before any pad. Buffers 80 um apart and a spine with three
buffers brought the latest group to 479 ps.

SRAM clock pins hung on the nearest leaf net made the frame SRAMs 30 to
59 ps late, since each has two clock pins of 25 fF, and slowed the
registers on that leaf, so clk_core skew was 60.5 ps. A buffer of its own
beside that leaf, on the same net, left the leaf as built (skew 29.4 ps)
but the frame SRAMs still 24 to 48 ps late. On the tree root and padded
like a register group, they came within 7 ps of the mean, but a BUFx12 at
the leaf left 52 to 100 ps of slew at their pins. A BUFx16f beside the
pins gives at most 43 ps.

5 Cells
=======

The clock stage adds 518 cells to the top, 240 of them in the trunk,
SRAM buffers and pads.

=====================  ===========  ===========
Figure                 Placed       After trunk
=====================  ===========  ===========
Top cells              29,261       29,779
Top cell area          4,133.4 um2  4,224.4 um2
Top utilization        47.3%        48.4%
Lane cells             20,238       20,406
=====================  ===========  ===========

6 Not checked
=============

Every figure rests on placement estimates. The routed databases must be
measured again with ``make trunk-report`` and the routed lane's view. In a
trial with the lane's detail-routed database of the same build folder,
extracted, in place of its tree, the lane's registers arrived about 20 ps
earlier and clk_core skew rose to 47.8 ps. The report adds the lane's
latency as measured with its own port driver, while at the top a BUFx12
drives each lane pin, so the lane share of a register's latency may be off
by a few ps. Skew is judged on late arrivals, and the early-to-late span of
95.3 ps is shown beside it.

The waveform ports' hold into the lanes (``pulse<i>_ready``, -16.4 ps at
FF after the repair trial) is a port budget taken from the clock edge,
since the top has no clk_wg register, and lies outside the trunk. Clock
power of the 170 pads, the shift mode and sign-off's clocks check were not
run.
