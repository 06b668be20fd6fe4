.. ==========================================================================
.. integration.rst    Notes for chip integration
.. ==========================================================================

=============================
Vinca-GPE Integration Notes
=============================

1. Block
========

Vinca-GPE is a hard macro of 351.000 x 175.500 um in ASAP7 at 900 MHz, and
the chip carries two. Each receives decoded gates on its west edge, is
configured over AXI4-Lite on its north edge, takes its core clock, resets
and scan on its south edge and drives eight waveform generators from its
east edge. The port list, word layouts and register map are given in the
Vinca-GPE Interface Specification, sections 2.1 and 7.

The figures of this document come from the released layouts, which run
signoff-5 built from a clean clone at commit ccbe49d. Outline, pins, bumps
and scan chains are read from that build's floorplan, power grid and
placement stages. Timing, power and drop figures come from the sign-off
reports of signoff-5 and from its trunk report, as each table says. Older
runs are named where they are cited.

Release 1.2 is the same block laid out again from placement with the
release 1.1 function. Its outline, ports, pin shapes and pin order are
those of the released top, which its sign-off holds by a frozen check, so
its LEF, pin map and bump plan serve unchanged. What differs for
integration is the order of the top's scan chains and the place of chain
95's flip-flops (section 7), the spare cells (section 11), and its own
timing views and layout, which ``make handoff`` writes to
``build/handoff/vinca_gpe_rev2``.

Release 1.4 lays the lane and the top out again with the release 1.2
flow, from sources that hold the release 1.1 and 1.3 functions and three
RTL corrections (Vinca-GPE Design Specification, section 12). The top's
outline, ports, pin shapes, pin order, macro places, power grid and bumps
are those of the earlier releases, and its abstract LEF is byte-identical
to theirs (handoff-8), so the LEF, pin map and bump plan serve unchanged.
The lane is 250.398 um wide, 0.216 um more than in section 2.1. The scan
chains are ordered and the spare cells placed by the same rules as in
release 1.2, on the new layout, and ``make handoff`` writes the top's
views and files to ``build/handoff/vinca_gpe``.

Release 1.5 lays both levels out again with the same flow, from sources
in which every start carries two lap bits and the lane's req_start and
release_time ports are 50 bits wide, while its req_load port is gone
(Vinca-GPE Design Specification, section 13). The top's outline, ports,
pin shapes, pin order, macro places, power grid and bumps stay as they
were. The lane is 249.804 um wide and its west edge holds 362 pins, not
the 422 of section 3.2. Each lane holds 4,246 scan flip-flops in chains 10i to
10i + 8 of 458 and chain 10i + 9 of 124, and the top's chains 80 to 93
hold 407, chain 94 408 and chain 95 169, 40,242 in all; test patterns must
be made from the tree stage's ``scan_edits.tsv`` of this layout.

Release 1.6 lays the top out again with the same flow, from sources in
which only the ordering unit changes (Vinca-GPE Design Specification,
section 14). The lane's release 1.5 layout, views and abstract are used
as they stand. The top's outline, ports, pin shapes, pin order, macro
places, power grid and bumps stay as they were. The top's chains keep
their lengths, and the scan shift check of r16-own-1 counts 40,243 scan
flip-flops in the 96 chains, but the order within each chain is that of
the new layout, so test patterns must be made from its tree stage's
``scan_edits.tsv``.

The sign-off figures of releases 1.4 (runs r14-signoff-2 and r14-own-2),
1.5 (r15-signoff-1 and r15-own-2) and 1.6 (r16-signoff-1 and r16-own-1)
that differ from those of the later sections are listed below.

=================================  ======================  ======================  ======================
Figure                             Release 1.4             Release 1.5             Release 1.6
=================================  ======================  ======================  ======================
Lane setup, func SS / hold, FF     +60.3 ps / +11.0 ps     +75.8 ps / +10.7 ps     +75.8 ps / +10.7 ps
Top setup, func SS / hold, FF      +83.0 ps / +12.1 ps     +70.2 ps / +11.9 ps     +88.5 ps / +12.0 ps
Flat timing, setup SS / hold FF    +54.3 ps / +7.5 ps      +69.3 ps / +4.7 ps      +57.7 ps / +12.0 ps
Static drop, VSS, lane + top       0.12% + 2.16% = 2.28%   0.14% + 2.27% = 2.41%   0.14% + 2.45% = 2.59%
Static drop, VDD, lane + top       0.16% + 1.64% = 1.80%   0.15% + 1.64% = 1.79%   0.15% + 1.65% = 1.80%
Power at the workload, top / lane  64.355 mW / 2.103 mW    64.481 mW / 2.111 mW    64.475 mW / 2.111 mW
=================================  ======================  ======================  ======================

2. Outline
==========

2.1 Die and regions
-------------------

The die is a 2:1 rectangle with its origin at the south-west corner. The
keep-out at that corner holds the chip's PLL. It is blocked for placement
and for routing on M1 to M7, so it carries no cells, pins or signal wires
of the block. The block's M8 and M9 supply straps do cross it (section 8).
The main sizes of signoff-5 are listed below.

==============================  ==========================================
Item                            Size or place (um)
==============================  ==========================================
Die                             351.000 x 175.500 (61,600.5 um2)
Core                            1.080, 0.270 to 349.920, 175.230
Keep-out, south-west corner     52.650 x 44.010
Lane partition (78 rows)        250.182 x 21.600
Lane i, lower-left corner       x = 93.906, y = 0.384 + 21.888 i
Port strip east of the lanes    6.00 wide
Band west of the lanes          92.83 wide
Calibration channel             12.0 wide, centred at x = 25.856
Frame channel                   12.9 wide, centred at x = 65.416
Lane-pin channel                13.67 wide, x = 80.234 to 93.906
==============================  ==========================================

The eight lanes stand along the east edge with lane 0 southmost, so lane
*i* spans y = 0.384 + 21.888 i to 21.984 + 21.888 i. The top band west of
them holds the ingress under the west pins, the configuration logic under
the north pins and the clock root beside the keep-out.

2.2 Macros
----------

Every macro has a 2 um halo. The calibration block (four 16.72 x 42.0 um
SRAMs) stands above the keep-out at the west edge, two by two, with its
pins facing the calibration channel. The eight frame SRAMs (8.36 x 28.0 um)
form two columns round the frame channel, also above the keep-out. The
west column, back to back with the calibration block, holds the odd lanes'
SRAMs mirrored, and the east column the even lanes'. Lanes 2k and 2k + 1
share level k. The placements of signoff-5 are listed below.

===============================  =========  ===================  ===========
Macro                            x (um)     y (um)               Orientation
===============================  =========  ===================  ===========
Calibration banks 0 and 2        3.132      46.176, 92.208       MY
Calibration banks 1 and 3        31.860     46.176, 92.208       R0
Frame SRAMs of lanes 1, 3, 5, 7  50.598     46.032 + 32.016 k    MY
Frame SRAMs of lanes 0, 2, 4, 6  71.874     46.032 + 32.016 k    R0
Lanes 0 to 7                     93.906     0.384 + 21.888 i     R0
===============================  =========  ===================  ===========

The top starts at 51.4% of its free core area and reaches 55.5% after
placement, against a target of 53% with 2 points of tolerance (floorplan
check of signoff-5).

3. Pins
=======

3.1 Top level
-------------

Pins on the west and east edges use M4 and M6, and pins on the north and
south edges M5 and M7. The east pins are all on M4. The spans below are
pin centres along the edge, from the pin scripts of signoff-5, listed
south to north on the west and east edges and west to east on the north
and south edges.

======  ========================  =====  ======================  ========
Edge    Pins                      Count  Span (um)               Layers
======  ========================  =====  ======================  ========
West    gate_valid                1      y = 46.672              M6
        gate_data[0] to [95]      96     y = 47.964 to 173.244   M4, M6
        gate_ready                1      y = 174.544             M6
North   axi_aw*, axi_w*, axi_b*,  114    x = 0.684 to 90.732     M5, M7
        axi_ar*, axi_r*
        clk_cfg_out               1      x = 91.500              M5
South   clk_core                  1      x = 53.712              M7
        rst_core_n                1      x = 53.964              M5
        rst_cfg_n                 1      x = 54.096              M7
        scan_en                   1      x = 54.348              M5
        scan_in[0] to [95]        96     x = 54.540 to 73.068    M5, M7
        scan_out[0] to [95]       96     x = 73.260 to 91.856    M5, M7
East    lane *i* group            116    y = 1.068 to 21.324,    M4
                                         plus 21.888 i
======  ========================  =====  ======================  ========

All 98 west pins lie above the keep-out, and all 196 south pins between
the keep-out and the lane stack. The AXI pins stand in the order of the
Interface Specification's port table, from axi_awvalid at the west end to
axi_rresp, with clk_cfg_out east of them.

Each lane's 116 east pins lie exactly beside the lane's own east pins. The
offsets within a group, from the lane's lower edge, are listed below.

===========================  =====  ===============
Pins                         Count  Offset (um)
===========================  =====  ===============
pulse<i>_data[0] to [111]    112    0.684 to 20.220
pulse<i>_valid               1      20.412
pulse<i>_ready               1      20.556
clk_wg<i>                    1      20.748
rst_wg<i>_n                  1      20.940
===========================  =====  ===============

3.2 Lane partition
------------------

The lane's abstract has 422 pins on its west edge (M4 and M6) and 116 on
its east edge (M4). Its west pins keep 0.6 um from the lane's upper and
lower edges, because the top's global routing overflowed by a track where
the pins near one lane's upper edge and the next lane's lower edge shared
the routing cells in front of the stack. The spans of the lane's abstract in
signoff-5 are listed below, from the lane's lower edge.

======  ================================================  =====  ================
Edge    Pins, south to north                              Count  Span (um)
======  ================================================  =====  ================
West    scan_en, scan_in, scan_out, rst_core_n,           422    0.636 to 20.988
        clk_core, clk_core_free, req_*, frame_rdata,
        release_*, wb_*, credit_return, pulse_dropped,
        need_clock, wg_in_reset
East    pulse_data, pulse_valid, pulse_ready, clk_wg,     116    0.684 to 20.940
        rst_wg_n
======  ================================================  =====  ================

The lane's supply pins are its M6 straps. It routes signals up to M6, and
the top may cross it on M7.

4. Clocks
=========

4.1 Clock entry
---------------

The block's clocks are listed below. In shift mode every clock runs at
10 ns.

============  ========  ======================  =============================
Clock         Period    Pin                     Source
============  ========  ======================  =============================
clk_core      1.111 ns  South, x = 53.712, M7   Chip PLL in the keep-out
clk_cfg       2.222 ns  (internal)              Divided from clk_core
clk_cfg_out   2.222 ns  North, x = 91.500, M5   clk_cfg, forwarded
clk_wg<i>     2.000 ns  East, beside lane *i*   Converter tile of lane *i*
============  ========  ======================  =============================

clk_core enters 1.06 um east of the keep-out's east edge, so the PLL's
output reaches the pin without crossing the block. The clock root and the
ten clock gates (eight lanes, the calibration region and the clk_cfg
divider) sit just inside the pin. Each clk_wg<i> is asynchronous to
clk_core and to the other lanes, and clocks only the FIFO read side and
output registers of its lane.

The clock tree figures of the trunk report of signoff-5 are listed below,
with lane registers included for clk_core.

=====================================  ======  ========  ========
Figure                                 Limit   SS        FF
=====================================  ======  ========  ========
Insertion delay, clk_core              595 ps  447.5 ps  264.6 ps
Skew, clk_core                         100 ps  53.6 ps   27.3 ps
Insertion delay, clk_cfg               714 ps  395.5 ps  241.5 ps
Skew, clk_cfg                          100 ps  2.1 ps    2.1 ps
Insertion delay, clk_wg<i>, worst      595 ps  95.6 ps   59.3 ps
Skew, clk_wg<i>, worst                 100 ps  4.8 ps    3.7 ps
Regional gate outputs matched          30 ps   3.6 ps    3.8 ps
=====================================  ======  ========  ========

4.2 clk_cfg_out and the AXI master
----------------------------------

clk_cfg is made inside the block by a clock gate that passes every second
clk_core pulse, and it leaves on clk_cfg_out through a clock buffer at the
end of the clk_cfg branch. The AXI master must be clocked from
clk_cfg_out and must launch and sample on its rising edges. The clock is
high for half a clk_core period only, so the master must not use its
falling edge. One cycle can last three clk_core periods (3.333 ns) when
rst_cfg_n is asserted, and no cycle is shorter than 2.222 ns (Vinca-GPE
Interface Specification, section 6.3).

The AXI budgets of section 6.1 count from the mean arrival of clk_cfg at the
block's AXI registers, not from clk_cfg_out. The edge at the pin is offset
from that mean by the skew of the port's own branch. Chip timing must
carry this offset into both budgets. With the pin edge early by the
offset, inputs to the block gain that much setup time and lose as much
hold margin, and the master's captures of AXI outputs lose that much
setup time and gain as much hold margin. The offset has no limit of its
own.

On the released layouts the pin edge leaves 9.1 ps (SS) and 6.1 ps (FF)
before the mean of 167 AXI registers (trunk report of signoff-5).

5. Resets
=========

All reset pins are active low and asynchronous at the pin. Each passes
through two flip-flops on its own clock inside the block, so both edges are
clocked. Every clock must run while any reset is asserted, and a reset
shorter than its minimum length is not allowed. The resets and what each
does when asserted alone are listed below, and the full lists of what is
cleared and kept are given in the Vinca-GPE Interface Specification,
section 9.1.

============  ===============  ===================  =====================================
Reset         Pin              Minimum length       Effect when asserted alone
============  ===============  ===================  =====================================
rst_core_n    South,           16 clk_core cycles   Ends every gate in flight, clears
              x = 53.964                            ingress, ordering, release time,
                                                    credits, counters and every lane's
                                                    queue and FIFO, and resets each
                                                    lane's waveform side with it. SRAM
                                                    contents, configuration registers
                                                    and AXI traffic are kept.
rst_cfg_n     South,           16 clk_core cycles   Clears the AXI slave, open accesses,
              x = 54.096       (8 clk_cfg)          staging registers and CTRL, and
                                                    restarts the clk_cfg divider. Core
                                                    state, traffic, counters and SRAM
                                                    contents are kept.
rst_wg<i>_n   East, beside     16 clk_wg<i> cycles  Resets lane *i*'s waveform side and
              lane *i*                              drops every pulse of lane *i* held
                                                    or arriving while it is handled,
                                                    each counted in DROP_COUNT<i>. Other
                                                    lanes, frames and the gate bus go on.
============  ===============  ===================  =====================================

The port behaviour during and after each reset is given in the Vinca-GPE
Interface Specification, section 9.2. After a core reset, frames written
by gates in flight must be reloaded before they are known. A configuration
reset during a busy load ends the access without a response, and the load
lands whole or not at all.

At power-up every reset must be asserted for at least its minimum length
with every clock running. rst_cfg_n must also be high for at least 3
clk_core cycles before its first assertion, because the clk_cfg divider
takes its phase from that edge. The SRAMs power up with undefined contents,
so every record and frame that a gate uses must be loaded over AXI first
(Vinca-GPE Interface Specification, section 9.4).

The chip has no timing budget on the reset pins. The block bounds each
path from a reset pin to its synchronizer to 1 ns and drops its hold
check.

6. Port Budgets and Timing
==========================

6.1 Budgets
-----------

The budgets below are the external part of each path, counted from the
mean arrival of the port's clock at the block's registers. An input must
arrive within its input delay after that edge, and the chip may take the
output delay from the pin to its capturing register. The minimum delay is
0 ps for every port below in both modes. The budgets are set in the
block's constraints and repeated in its sign-off limits.

===================================  ==========  ===========  ============
Ports, func mode                     Clock       Input delay  Output delay
===================================  ==========  ===========  ============
gate_valid, gate_data                clk_core    450 ps
gate_ready                           clk_core                 500 ps
axi_* (section 4.2)                  clk_cfg     1,000 ps     1,000 ps
pulse<i>_ready, pulse<i>_valid,      clk_wg<i>   900 ps       900 ps
pulse<i>_data
scan_in, scan_out on clk_core        clk_core    333 ps       333 ps
scan_in, scan_out of chain 10i + 9   clk_wg<i>   600 ps       600 ps
scan_in[95], scan_out[95]            clk_cfg     667 ps       667 ps
===================================  ==========  ===========  ============

In shift mode every clock runs at 10 ns and every port has 3,000 ps (30%
of the period) of input and output delay. The scan ports keep 30% of their
chain's clock period in func mode too.

6.2 Timing assumptions
----------------------

Every port is timed with a ``BUFx4_ASAP7_75t_R`` driver and a 5 fF load,
and the chip's drivers and loads must be no weaker and no heavier. The
block's timing also assumes the figures below, which chip timing across
the boundary must share.

===========================  ===============================================
Item                         Value
===========================  ===============================================
Setup uncertainty, func      33.3 ps clk_core, 66.7 ps clk_cfg and
                             clk_cfg_out, 60 ps clk_wg<i>
Setup uncertainty, shift     300 ps
Hold uncertainty             8 ps in both modes
Derate, cells and nets       0.95 early, 1.05 late
Derate, SRAMs                0.90 early, 1.10 late
===========================  ===============================================

6.3 Slack at sign-off
---------------------

The worst slack of each level in signoff-5 is listed below, setup at SS
and hold at FF. The top is timed with the routed lane's views.

=====================  ============  ============  ============  ============
Level                  Setup, func   Hold, func    Setup, shift  Hold, shift
=====================  ============  ============  ============  ============
gpe_lane               +67.6 ps      +10.0 ps      +722.7 ps     +10.0 ps
vinca_gpe              +54.3 ps      +15.0 ps      +394.8 ps     +15.0 ps
=====================  ============  ============  ============  ============

Flat timing of the top with its eight routed lanes, on each lane's own
SPEF, passes in every mode and corner, with setup +37.3 ps (func, SS) and
hold +10.0 ps (FF) at worst (signoff-5).

7. Scan
=======

The block has 96 scan chains, each in one clock domain with at most 500
flip-flops. Chains 10i to 10i + 9 belong to lane *i*, and chains 80 to 95
to the top. Reset and FIFO synchronizers stay off the chains. The chains
are stitched by location after the first placement, so the RTL ties every
scan_out to 0 (Vinca-GPE Design Specification, section 9.1). The chains of
signoff-5 are listed below.

===============  ======  ==========  =====================
Chains           Count   Clock       Flip-flops per chain
===============  ======  ==========  =====================
10i to 10i + 8   72      clk_core    456 or 457
10i + 9          8       clk_wg<i>   124
80 to 94         15      clk_core    405 or 406
95               1       clk_cfg     167
===============  ======  ==========  =====================

Each lane holds 4,236 scan flip-flops and the top 6,254, 40,142 in all.

In the release 1.2 top the chains keep these flip-flops and lengths, but
each top chain is ordered again by clock arrival behind the tree, so the
order within chains 80 to 95 differs from the released top's, and chain
95 also holds the two release 1.1 response flags, 169 flip-flops in all
(40,144). The stitch record of that order is the tree stage's
``scan_edits.tsv``, and test patterns must be made from it.

Shifting is done with scan_en at 1 and every clock at 10 ns. scan_en drives
the test enable of every clock gate, so the lane gates and the calibration
gate stay open and the clk_cfg gate passes every clk_core pulse. Chain 95
therefore shifts on clk_core's pulses. Chain 10i + 9 shifts on clk_wg<i>,
so the tester must pulse clk_wg0 to clk_wg7 as well as clk_core. In func
mode scan_en must be held at 0.

8. Power
========

8.1 Supply and bumps
--------------------

The block has one supply pair, VDD and VSS. The top grid has M8 and M9
straps over the whole die, the keep-out included, and its supply pins are
the M9 straps. The block's signals stop at M7, so M8 and M9 carry only the
block's grid.

The drop figures assume the bump plan of signoff-5's power grid stage,
listed below, with 16 um pads at 50 um pitch for each rail. The columns
stand 50 um apart, one of them over the calibration channel, whose SRAMs
draw the most. Each bump sits on the M9 strap of its rail nearest the
column, and along each column the two rails alternate 25 um apart.

======  =====  ====================================  ======================
Rail    Bumps  x (um)                                y (um)
======  =====  ====================================  ======================
VDD     21     19.780 + 50 k, k = 0 to 6             37.750, 87.750, 137.750
VSS     28     29.080 + 50 k, k = 0 to 6             12.750, 62.750, 112.750,
                                                     162.750
======  =====  ====================================  ======================

The bumps at (29.080, 12.750) and (19.780, 37.750) lie over the keep-out,
above the PLL. A chip bump plan that differs from this one needs its own
drop analysis.

8.2 Drop budget
---------------

The static drop limit of 3% per rail is shared between the levels, because
their drops add. The top takes 2.5% and each lane 0.5% (Vinca-GPE Design
Specification, section 7.4). The drop is computed with each 256x64 SRAM at
3 mW and each 64x64 SRAM at 2 mW, 28 mW in all.

The lane's static drop in signoff-5 is 0.15% (0.91 mV) on its worst rail,
counted from its M6 supply pins, against its 0.5%. Its power at the
workload is 2.10 mW. The top's drop is 2.31% (14.6 mV) against its
2.5%, so the two levels add to 2.46% of the 3% target. The top's power at
the workload, with its eight lanes counted, is 64.85 mW (signoff-5).

9. Estimates
============

Both SRAMs have a typical view only, which serves every corner. Every
figure that rests on these views is an estimate. These figures are listed
below.

=============================  ===============================================
Figure                         Why it is an estimate
=============================  ===============================================
SRAM timing                    Every path into or out of an SRAM is timed on
                               the typical view, derated by 10% at every corner
Power                          The SRAMs' share of the block's power comes from
                               the typical view
Static IR drop of the top      SRAM power is taken at 3 and 2 mW
=============================  ===============================================

10. Hand-off Views
==================

10.1 Building
-------------

``make handoff`` builds both levels as far as needed and writes
``build/handoff`` afresh. It holds a folder for each level, the view check
of each top in ``view_check/TOP`` with a summary of all tops in
``view_check/summary.txt``, the trunk report in ``trunk`` and a list of
every file in ``MANIFEST.tsv``. Run handoff-1 built it on the earlier
outline (commit 37ab68d) and found every file byte-identical from build
to build except the two trunk session logs. Run handoff-2 built it on the
released layouts in 140 s (55 files, 534 MB), and its manifest is kept as
``runs/handoff-2-manifest.tsv``. Its view check failed on one group: at SS
the top's view reads the pulse outputs' setup 17.0 ps worse than flat
timing, 2.0 ps over the check's bound, so the view is pessimistic there.

Each level's folder holds the files below, named ``gpe_lane.*`` or
``vinca_gpe.*``.

====================  ========================================================
File                  Contents
====================  ========================================================
``.odb``              Final layout database
``.gds``              Layout with the standard cells and SRAMs merged
``.lef``              Abstract
``_slow.lib``,        Timing views at SS, TT and FF
``_typical.lib``,
``_fast.lib``
``.v``                Final netlist
``.slow.spef``,       Parasitics, the same bytes for all three, because the
``.typical.spef``,    kit has one set of extraction rules
``.fast.spef``
``.func.sdc``,        Constraints of each mode, as sign-off reads them
``.shift.sdc``
====================  ========================================================

The lane's abstract and timing views are those that the top was built
against. The top's are written from the routed top on each corner's SPEF
and the lane's view of the same corner, with the func SDC less its port
driver. The SDCs take each budget's reference from the sign-off command's
clock arrival helper, which the chip's timing must provide or replace with
the same mean arrivals.

10.2 Using the top's views
--------------------------

The timing arcs of the views are written underated. Chip timing must
apply the block's cell and net derates (section 6.2) to them, as the view
check does. Without the derates the outputs read up to 39 ps better than
flat timing at SS (handoff-1). The SRAMs' own derate names cells inside
the view and cannot be applied through it.

The view check runs on every top listed in ``VIEW_CHECK_TOPS`` in
``mk/handoff.mk``, the released top and the release 1.1 ECO top, and a
miss at one top does not keep the others from running. It times the func
budgets flat and through the top's view at each corner, and fails where a group reads more than 3 ps better or more
than 15 ps worse through the view. In handoff-1 the inputs agreed within
1.2 ps and the outputs read 3 to 10 ps worse through the view, because
the view cannot remove the reconvergence pessimism that flat timing
removes. The groups below cannot be timed through the top's views and must
be timed on the top's netlist and SPEF.

=====================  ========================================================
Group                  Reason
=====================  ========================================================
AXI inputs and         The view has no pin for clk_cfg, which is generated
outputs                inside the block. It holds no check at the AXI inputs
                       and launches the AXI outputs from clk_core.
scan_in[95],           Chain 95 is on clk_cfg, for the same reason.
scan_out[95]
Resets                 The view holds the clock latency inside its check arcs,
                       which the 1 ns bound ignores. It read 348 to 605 ps
                       better than flat in handoff-1.
=====================  ========================================================

The shift budgets were not compared through the views.

11. Spare Cells
===============

11.1 Groups
-----------

The release 1.2 top carries spare cells for changes made in metal alone.
They stand in groups that the layout flow places after the scan swap,
before any other cell is placed, and every point of the top's standard
cell rows (the rows less the macros with their 2 um halos and the
keep-out) lies within 30 um of a group's centre. The distance is
Manhattan, the length a wire needs on layers of alternate direction. Such
a wire can cross the SRAMs on M5 to M7 and the lanes on M7, and the
keep-out never stands across a shortest path. No group stands in the
keep-out, in a halo or in the lane-pin channel, whose cells are reached
from the frame channel. The lane-pin channel is taken over the whole
lane stack's height. The group centres of the release 1.2 layout (run
rev2-layout-1, commit e6ded25) are listed below by region.

=============================  ======  ===============  ===============
Region                         Groups  x (um)           y (um)
=============================  ======  ===============  ===============
Port strip east of the lanes   4       347.7            0.5 to 148.0
Frame channel, east side       15      67.9 to 68.3     54.5 to 166.3
South of the frame SRAMs       4       54.5 to 76.4     5.4 to 43.7
Calibration channel            3       23.4 to 27.8     44.8 to 128.0
Above the calibration block    3       2.6 to 47.0      136.6 to 168.5
Top rows, west of the channel  1       78.6             172.8
=============================  ======  ===============  ===============

The frame channel holds most groups because it alone reaches the
lane-pin channel within 30 um. The layout flow lists each group's name,
centre and cells in a table.

11.2 Contents
-------------

Every group takes two abutting rows, about 2.9 x 0.54 um, and holds the
cells below, each named ``spare_<group>_<kind><n>`` (``spare_g07_nand2``,
for one). The flops are plain flops of the LVT flavour, off the scan
chains, and the gates are RVT for their leakage.

======  ======================  =====  ===================================
Kind    Cell                    Count  Pins
======  ======================  =====  ===================================
flop    DFFHQNx1_ASAP7_75t_L    2      D, CLK in, QN out
nand    NAND2x1_ASAP7_75t_R     2      A, B in, Y out
nor     NOR2x1_ASAP7_75t_R      2      A, B in, Y out
inv     INVx1_ASAP7_75t_R       2      A in, Y out
buf     BUFx2_ASAP7_75t_R       1      A in, Y out
ao      AO22x1_ASAP7_75t_R      1      A1, A2, B1, B2 in, Y out
oa      OA22x2_ASAP7_75t_R      1      A1, A2, B1, B2 in, Y out
tie     TIELOx1_ASAP7_75t_L     1      L out, the group's tie net
======  ======================  =====  ===================================

The release 1.2 layout holds 30 groups, 360 cells of 42.4 um2 (run
rev2-layout-1). Run spares-1 placed 27 groups (324 cells) on an earlier
form of the channel.

11.3 Connecting a spare cell
----------------------------

Every input of a group, the flops' CLK included, is held low
by the group's own TIELO on the net ``spare_<group>_tie``, and every
output is open. The cells are fixed and marked dont_touch, so repair,
resizing and legalization leave them where the flow put them. A spare
cell is put to use as follows.

* Each input that the change needs is taken off the tie net at its pin
  and joined to its new net. Inputs that the change does not need stay
  tied.
* The output is joined to the net that it drives. A cell whose output
  stays open keeps all its inputs tied.
* A spare flop's CLK is taken off the tie net and joined to the nearest
  leaf net of the clock branch that the new register belongs to, behind
  the same clock gate as the registers it exchanges data with. The leaf
  gains one load, so the clock tree's arrivals and the hold of the
  flop's paths must be timed again on the changed layout. The flop has
  no scan pins, so a register made from it stays off the scan chains.

The change may use V1 and M2 to M7 with their vias. Layers below V1 and
the cells' own M1 are not changed, and M8 and M9 carry only the supply
grid. A clock connection keeps to M4 to M7, as the block's clock nets
do.

12. Release 1.3 Change
======================

Release 1.3 adds STATUS[2] (error seen, Vinca-GPE Interface
Specification, section 7.1) to the release 1.2 top as a metal-only change.
Every cell, fill and tap of the release 1.2 top keeps its master, place and
orientation, and only wires and vias change. The change takes eight cells
of spare group 28 (design specification, section 11).

12.1 Views
----------

The top's ports, pins, pin order and outline are those of release 1.2,
and its abstract LEF is byte-identical to the release 1.2 top's. The
Liberty views are written again from the changed layout, one corner a
session. The SDC files are unchanged. The longer pad net delays lane 6's
free clock pin by about 4.8 ps at SS and 2.6 ps at FF (design
specification, section 11.7), inside the top.

12.2 Masks
----------

The GDS was compared with the release 1.2 GDS layer by layer
(``checks/gds_layers.py``, run eco13-2). The layers below differ, in two
places: a box of 15.2 x 16.6 um at the west end of the core's top band,
from (13.1, 156.2) to (28.3, 172.9) um, which holds the STATUS[2] logic,
and a strip of 6.3 x 0.5 um from (83.0, 133.3) to (89.3, 133.8) um, where
the pad net of lane 6's free clock takes a longer path (design
specification, section 11.7). Every other layer, M1, M5 to M9 and the base
layers included, is identical, so the change needs these six masks.

=========  ==================  ==========
Layer      GDS layer/datatype  Polygons
=========  ==================  ==========
M2         20/0                375
V1         21/0                78
V2         25/0                182
M3         30/0                398
V3         35/0                94
M4         40/0                133
=========  ==================  ==========

12.3 Scan
---------

The new register is scanned through a multiplexer made of the group's
AO22 and joins chain 85 between u_ingress.err_order[28] and
u_ingress.err_order[29], 47th from scan_in[85]. The chain grows from 406
to 407 cells and gains one inversion, so the tester's patterns of chain
85 change from that place on, scan_out[85] included. The other 95 chains
are unchanged.

12.4 Spare cells left
---------------------

Group 28 keeps one flop (spare_g28_flop2), one inverter (spare_g28_inv2),
the buffer (spare_g28_buf1) and its TIELO, whose net still holds their
inputs. The other 29 groups are untouched, so the top holds 29 whole
groups and these four cells, 352 spare cells in all. Section 11.3 holds
for them, except that a spare flop can join a chain through a multiplexer
made of an AO22 and the scan enable, as the release 1.3 register does.

13. Known Weaknesses
====================

The weaknesses below concern integration.

* The top's static drop is 2.31% of its 2.5% share, led by the
  calibration SRAMs, whose power is an estimate.
* On the released layouts the view check misses its bound once: the top's
  SS view reads the pulse outputs' setup 17.0 ps worse than flat timing
  (handoff-2). The ECO top misses by the same 17.0 ps (handoff-5). Timing
  with the view is pessimistic there, not optimistic.
* The clk_cfg_out offset has no limit, and the block does not check it.
  Chip timing must take the measured figure from the trunk report.
* The trunk report judges each lane's free and gated clock pins against the
  lane's window (10 ps early to 8 ps late) at FF only. At SS the pairing
  is shown and not judged, and flat timing covers the links between the
  two trees.
* Scan capture has no constraints of its own. The block is timed in func
  and shift modes only.
* A waveform reset shorter than its minimum length is outside what was
  verified. Mutant 104 of mutants-2 (``wg_reset_seen`` stuck at 1 in lane
  4) has an effect only in a window that the minimum lengths close, and no
  run catches it.
* The high bits of the drop counters are checked only by a long run
  outside the sign-off set (mutants-2, lane 5).
* The top starts at 51.4% utilization against its 53% target, within the
  floorplan check's 2-point tolerance.
