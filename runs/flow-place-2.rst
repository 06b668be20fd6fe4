.. ==========================================================================
.. flow-place-2.rst    Both levels placed at 900 MHz
.. ==========================================================================

=====================================
flow-place-2: both levels at be716bd
=====================================

Both levels were synthesized, floorplanned, power-gridded, scan-swapped,
stitched and placed at commit be716bd (QUEUE_DEPTH 16), lane first, the
top with the placed lane's abstract and SS timing view. Timing is at SS
with ideal clocks, scan flops, clock gates, 5% OCV and the constraints'
uncertainty. Both levels meet every clock, so no RTL path is reported as
long. Two clean runs in different build folders gave the same DEF.

.. image:: images/vinca_gpe_place.png

1 Cells
=======

The synthesized cell counts are given below against the planning
estimates and the locked ``cells``, of which the netlist may hold 1.5
times.

===========  =========  =========  ===========  ============  =========
Level        Cells      Estimate   logic_cells  Locked cells  Registers
===========  =========  =========  ===========  ============  =========
gpe_lane     18,206     23,000     18,195       46,000        4,262
vinca_gpe    21,921     16,500     21,900       33,000        6,260
===========  =========  =========  ===========  ============  =========

The lane comes to 79% of its estimate and the top to 133% of its own. The
top carries about 6,300 inverters, since every register keeps its stored
polarity and each scan flop has only QN. SLVT is 3.3% of the lane's cells
and 0.9% of the top's after synthesis, 2.7% and 2.9% after placement.

2 Outlines
==========

The lane strip is 79 rows tall, and its length follows from the
synthesized area at the starting utilization, counting the area that the
scan swap adds before placement.

==================================  ====================
Lane item                           Value
==================================  ====================
Standard-cell area                  2,721.5 um2
Scan swap of 4,236 flops            308.8 um2
Tap and end cells                   16.1 um2
Total at 58%                        3,046.4 um2
Core                                246.294 x 21.330 um
Die (margins 0.54 and 0.27 um)      247.374 x 21.870 um
==================================  ====================

The top's height is set by the stack of eight lanes with its margins
(177.12 um), which is more than the band needs (176.35 um), so the die is
354.240 x 177.120 um. The band west of the lanes is 104.7 um wide. The
keep-out is 53.136 x 44.280 um, 15% by 25% of the die.

==================================  ====================
Top item                            Value
==================================  ====================
Standard-cell area                  3,280.6 um2
Scan swap of 6,254 flops            455.9 um2
Band width needed by the SRAMs      103.16 um
Free core area (less keep-out,      8,735.3 um2
lanes and SRAMs with halos)
Starting utilization                44.2%
==================================  ====================

The top starts below its 53% because the 2:1 outline and the lane stack
fix the band, and the top's cells need less than the SRAM blocks and
channels leave them. The extra room sits in the channel to the lane pins,
which carries about 3,300 signals.

3 Placement
===========

The placed figures and setup slack by clock are listed below.

===========  ========  ===========  =============  ========  ========  ==========
Level        Cells     Cell area    Utilization    Clock     WNS       TNS
===========  ========  ===========  =============  ========  ========  ==========
gpe_lane     20,286    3,181.5 um2  60.6%          clk_core  +68.6 ps  0
                                                   clk_wg    +431.4    0
vinca_gpe    29,243    4,129.1 um2  47.3%          clk_core  +46.4 ps  0
                                                   clk_cfg   +451.6    0
                                                   clk_wg*   +477.1    0
===========  ========  ===========  =============  ========  ========  ==========

Cell counts include taps, scan enable buffers (202 in the lane, 285 at the
top) and repair buffers. Final global placement overflow was 0.0998 in the
lane and 0.0995 at the top. The worst top path runs from
``u_order.slot_count`` to ``u_order.new_ready``, the lane's through the
phase multiplier.

The chains are listed below.

=========  ================  ============  ==============
Level      Chains            Clock         Flops a chain
=========  ================  ============  ==============
gpe_lane   0 to 8            clk_core      456 to 457
gpe_lane   9                 clk_wg        124
vinca_gpe  80 to 94          clk_core      405 to 406
vinca_gpe  95                clk_cfg       167
=========  ================  ============  ==============

The top's bump plan puts 21 VDD and 18 VSS bumps at 50 um on the M9
straps, with a column over the frame channel.

4 Run times
===========

A full run from a clean build folder took 57 s on four threads (eight for
the top placement): lane synthesis 11 s, lane layout stages 13 s, top
synthesis 15 s and top layout stages 11 s.

5 Not checked
=============

Hold, clock trees, routing, IR drop and DRC belong to later stages. The
top's forwarded clock port ``clk_cfg_out`` has no output delay, and its
check of the constraints reports it as unconstrained.
