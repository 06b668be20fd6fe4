.. ==========================================================================
.. integration.rst    Notes for chip integration
.. ==========================================================================

=============================
Vinca-GPE Integration Notes
=============================

1. Block
========

Vinca-GPE is a hard macro of 360.18 x 180.09 um in ASAP7 at 900 MHz, the
outline fixed at RTL freeze (run flow-route-2). The chip carries two. Each receives decoded
gates on its west edge, is configured over AXI4-Lite on its north edge,
and drives eight waveform generators from its east edge. The port list,
word layouts and register map are given in the Vinca-GPE Interface
Specification, and the outline is fixed at RTL freeze.

2. Pins by Edge
===============

The pins are grouped by edge as listed below. The south-west corner holds a
keep-out of 54.054 x 45.090 um for the PLL, with no pins, cells or signal
routing of the block.

=====  ===================================================  ===============
Edge   Pins                                                 Clock
=====  ===================================================  ===============
West   gate_valid, gate_data[95:0], gate_ready, above the   clk_core
       keep-out
North  axi_* (16-bit address, 32-bit data), clk_cfg_out     clk_cfg
South  clk_core just east of the keep-out, rst_core_n,      async, shift
       rst_cfg_n, scan_en, scan_in[95:0], scan_out[95:0]
East   clk_wg<i>, rst_wg<i>_n, pulse<i>_valid,              clk_wg<i>
       pulse<i>_data[111:0], pulse<i>_ready, lane 0
       southmost
=====  ===================================================  ===============

Every port is timed with a ``BUFx4_ASAP7_75t_R`` driver and a 5 fF load.
The chip's drivers and loads at the pins must be no weaker and no heavier.

3. Clocks
=========

clk_core (1.111 ns) comes from the chip PLL beside the keep-out. Each
clk_wg<i> (2.000 ns) comes from its converter tile and is asynchronous to
clk_core and to the other lanes. In shift mode every clock runs at 10 ns.

clk_cfg (2.222 ns) is divided from clk_core inside the block and leaves on
clk_cfg_out through a clock buffer at the end of the clk_cfg branch. The
AXI master must be clocked from clk_cfg_out, launching and sampling on its
rising edges. clk_cfg_out is high for half a clk_core period in each cycle,
so the master must not use its falling edge. One cycle can last three
clk_core periods (3.333 ns) when rst_cfg_n is asserted, and no cycle is
ever shorter than 2.222 ns.

The AXI ports have 1,000 ps of input and output delay, counted from the
mean arrival of clk_cfg at the block's AXI registers, as for every port of
the block. The edge at clk_cfg_out is offset from that mean by the skew of
the port's own branch, early or late. Chip timing must take this offset
out of the master's side of both budgets. It is known once the block's
clock tree is built, and it has not been measured yet.

4. Resets
=========

All reset pins are active low and asynchronous at the pin, and each is
synchronized inside the block. Every clock must run while any reset is
asserted. The minimum lengths are below, and what each reset does is given
in the Vinca-GPE Interface Specification, section 9.

============  ======================
Reset         Minimum length
============  ======================
rst_core_n    16 clk_core cycles
rst_cfg_n     16 clk_core cycles
rst_wg<i>_n   16 clk_wg<i> cycles
============  ======================

At power-up rst_cfg_n must be high for at least 3 clk_core cycles before its
first assertion, since the clk_cfg divider takes its phase from that edge.
SRAM contents are undefined after power-up and must be loaded over AXI
before gates use them.

5. Power
========

The block has one supply pair, VDD and VSS. The top grid has M8 and M9
straps over the whole block, and the chip feeds it from a bump array of
50 um pitch for each rail, with a bump column over the frame SRAM columns
beside the lanes. The block's routing stops at M7, so M8 and M9 above it
carry only the block's own grid.

The static drop limit of 3% per rail is shared as 2.5% in the top level and
0.5% in each lane. The drop was computed with each 256x64 SRAM at 3 mW and
each 64x64 SRAM at 2 mW (28 mW in all). Both SRAM views are typical-only,
so every power and timing figure that rests on them is an estimate, and
timing derates them by 10%.

6. Hand-off Views
=================

The hand-off views of each level are listed below.

==========  ========================================================
View        Contents
==========  ========================================================
GDS         Merged layout with the standard cells and SRAM macros
LEF         Abstract with pins, obstructions and the M8 and M9 grid
Liberty     Timing model at the slow and fast corners
Netlist     Final Verilog netlist
SPEF        Parasitics extracted from the final layout
SDC         Constraints for func and shift
==========  ========================================================

The block is signed off at each level with the limits of the Vinca-GPE
Design Specification. Until a sign-off run passes at every level, the
README says that the block is not signed off and lists what is open.
