.. ==========================================================================
.. hold-causes-1.rst    Causes of the top's hold buffers, correlation, power
.. ==========================================================================

==============================================================
hold-causes-1: hold buffers of the ECO top, causes and margin
==============================================================

The release 1.1 ECO top carries 7,654 hold buffers (606.3 um2), of which
7,652 come from the released top and 2 from the ECO's own repair. The next
top is to be laid out anew from placement with at most 3,800. This record
finds what sets each buffer's need, how far the flow's hold slack lies
from the sign-off's, and where the top's power at the workload goes.
Every figure comes from sessions of this branch on copies of the main
build folder's released clock stage, the ECO top's final stage and the
ECO top's last sign-off run (``build/signoff/vinca_gpe_eco``). No layout
was rebuilt and no sign-off run was made. It is a draft: the conclusions
in section 5 are recommendations, and none of them was tried in a flow.

1 Method
========

``checks/hold_causes.tcl`` times a layout in one session and writes, for
every hold endpoint, its worst path split into parts: the launching and
capturing clock branch (the clock gate or port that the clock pin reaches
back through buffers), the launch clock arrival (early), the capture
clock arrival (late), the clock-to-output delay, the data delay, the
library hold time, the uncertainty, the pessimism credit and the slack.
For an input port the launch is the port's reference arrival, since each
port budget counts from a register near the mean clock arrival
(``at_mean_arrival`` in the SDC). ``make hold-causes`` times the released
clock stage's layout (``build/vinca_gpe/cts``, before any hold buffer) at
FF as the clock report does, and ``checks/hold_causes.py`` follows each
hold buffer of the final layout forward to the endpoints that it reaches
(the walk of ``checks/hold_buffers.py``), counts it for the neediest of
them, and names that endpoint's cause. The need is the margin less the
slack at the tree stage. The causes, in order of precedence, are listed
below.

=====================  ====================================================
Cause                  Endpoint at the tree stage
=====================  ====================================================
Margin alone           slack between 0 and the 15 ps margin
Port at mean arrival   slack below 0, launched by an input port
SRAM hold time         slack below 0, at an SRAM pin
Scan link across       slack below 0, scan input, launch and capture on
                       different branches
Functional across      slack below 0, other endpoint, different branches
No need at the tree    no endpoint that the buffer reaches is under the
                       margin at the tree stage
=====================  ====================================================

``make hold-correlation`` times the ECO top's final layout in one
session a step, from the final stage's own set-up to the sign-off's, and
``checks/hold_correlation.py`` compares every endpoint that a hold buffer
reaches, step by step and against the sign-off run's ``sta.tsv``, in both
modes. ``make power-groups`` times the final layout at SS with the
sign-off bench's activity and reports the flow's ``report_power`` with
each cell's power summed by group (``checks/power_groups.tcl``).

2 Hold buffers by class and cause
=================================

At the tree stage 2,715 hold endpoints lie under the 15 ps margin and 624
under 0 ps (worst -42.8 ps). The table below counts the buffers of the
final layout by class (as ``make hold-report`` classes them) and cause.

==============  =====  ======  ====  ====  =====  ======  =====  =====
Class           Total  Margin  Port  SRAM  Scan   Funct.  No     Share
                               mean  hold  across across  need   of
                                                                 margin
==============  =====  ======  ====  ====  =====  ======  =====  =====
Calibration     447    56      0     380   0      0       11     61 %
Frame data      1,015  421     0     521   0      0       73     75 %
Frame access    400    64      0     321   0      0       15     48 %
Scan paths      3,532  1,469   23    0     14     0       2,026  96 %
Other           2,260  464     511   0     0      285     1,000  60 %
All             7,654  2,474   534   1,222 14     285     3,125
==============  =====  ======  ====  ====  =====  ======  =====  =====

The last column is the share of the summed need of the class's endpoints
that is the margin itself. The next table gives each class's endpoints
under the margin at the tree stage with median parts (ps, FF).

==============  =====  =====  ======  ======  ======  =====  ====  =====
Class           Ends   Worst  Median  Launch  Capture Clk-Q  Hold  Credit
                       need   need
==============  =====  =====  ======  ======  ======  =====  ====  =====
Calibration     211    57.8   16.7    218.7   259.2   31.8   50.0  -3.1
Frame data      441    29.1   12.0    215.0   246.6   35.2   50.0  -25.9
Frame access    98     56.0   24.6    215.2   246.6   35.0   50.0  -3.1
Scan paths      1,443  44.8   1.6     217.9   252.8   30.0   6.3   -30.1
Other           523    47.1   13.4    220.9   259.1   0.0    5.5   0.0
==============  =====  =====  ======  ======  ======  =====  ====  =====

Launch times are early and capture times late, so 5 % derates on both
clock paths part them by about 25 ps, which the pessimism credit returns
where the two share the tree. The uncertainty is 8 ps everywhere.

SRAM pins. Both SRAM views have a 50 ps hold time, against 32 to 35 ps of
clock-to-output from the launching flops and a few ps of wire. The worst
(calibration bank 3 ``ce_in``) is launched on the free tree at 251.2 ps
and captured at 259.0 ps behind the calibration gate, with 19.9 ps of
data delay. Of the 747 SRAM endpoints under the margin, 369 are under 0.
If the SRAM clock pins were 20 ps earlier at FF than now, 307 would
remain under the margin (59 under 0), and at 30 ps earlier 80 (39). Setup
leaves room for that: at SS the sign-off reads at least 376 ps of setup
slack into any SRAM input and 622 ps out of any frame SRAM.

Scan links. At the tree stage 1,437 of the 6,254 links are under the
margin but only 8 under 0. The median need is 1.6 ps, and 96 % of the
summed need is the margin. 1,097 of these links stay on the free tree.
Only 25 links cross branches, and 4 of those miss 0 ps. Re-ordered after
the tree by clock arrival, latest first within each branch and branches
by mean arrival, the 6,238 links within the 16 chains would leave 0 links
under 0 ps and 134 under 15 ps (worst need 0.7 ps), with each launching
flop's own output delay kept and no pessimism credit taken. The first link
after each of the nine branch changes then has 18 to 38 ps of slack, 3 to
23 ps over the margin, so it needs no buffer.

Buffers with no need at the tree stage. 2,026 scan buffers and 1,000
others reach endpoints that had 15 ps or more at the tree stage. Of the
scan ones 1,629 were added by the ECO stage, on extracted wires, for
links that had 15 to 20 ps at the tree. Of the others 740 were added at
global route for endpoints with 15 ps or more at the tree. In all 2,308
of the 3,125 reach endpoints with 15 to 20 ps at the tree stage. The
placement estimate reads these links up to about 5 ps better than the
routed wires do, and the later repair then buys back the whole margin on
them, so they belong to the margin as much as those of the first
column.

Input ports. The SDC counts each port's budget from the register nearest
the mean clock arrival (``u_order.new_request[17]`` for clk_core at the
tree stage, 218.3 ps at FF). The ingress registers sit on the free tree
at 257 to 259 ps (late), about 29 ps after the mean on the tree and 12 ps
more through the late derate, and the port path has no common clock path
to earn a credit. ``u_ingress.tail_entry[52]/D`` from ``gate_data[52]``
reads 221.0 ps at the port (the reference and the port's driver), 30.2 ps of data, 256.9 ps of capture, 6.0 ps
of hold and 8 ps of uncertainty, so -19.6 ps of slack and 34.6 ps of need
with the margin. Repair put four buffers (``hold5679`` to ``hold5681`` and
``hold9130``) behind the AO32 cell where ``gate_valid``'s path joins that
of ``gate_data[52]``, so the four delay the setup path as well: 128.9 ps
at SS on the ECO top's worst setup path (+54.1 ps). Placed ahead of the
AO32's ``gate_data`` input, they would not. In all 155 port endpoints
miss 0 ps (median need 36.5 ps), 145 of them into ``u_cfg`` from the AXI
inputs and 127 into ``u_ingress``, and they take 534 buffers.

3 Correlation with the sign-off
===============================

The steps run from the flow's final session to the sign-off's. Each
changes one thing.

==========  ===============================================================
Step        Session
==========  ===============================================================
flow        final stage as run: three corners, SDC read before the SPEF,
            the flow's SPEF, the report taken at fast
corner      the fast corner alone
rechosen    the SDC read again behind the SPEF, and the SPEF again, as the
            sign-off does, so the port reference is chosen on timed wires
extracted   the sign-off's own SPEF (via resistance set on every cut
            layer) instead of the flow's
checks      the sign-off's liberty copies, on-chip variation and its added
            checks, compared with the sign-off run's own ``sta.tsv``
==========  ===============================================================

A last step in the sign-off's own timer (openroad) on its database was
tried and crashed (segmentation fault in ``Path::pin``, while the path
points were read), so the flow's tool with the sign-off's settings stands
in for it.

Hold repair reached 6,338 endpoints. The table gives, for each class,
the sign-off's slack less the flow's (ps, FF, func), as median, 5th
percentile and least. The shift mode gives the same figures to 0.01 ps.

==============  =====  ======  =====  =====  ===========  ==============
Class           Ends   Median  5 %    Least  Step that     Extraction
                                             moves it      step, median
==============  =====  ======  =====  =====  ===========  ==============
Calibration     296    -1.92   -3.33  -4.23  extracted    -1.87
Frame data      509    -2.22   -3.55  -4.29  extracted    -2.24
Frame access    108    -1.83   -4.61  -5.90  extracted    -1.83
Scan paths      3,456  -0.36   -0.97  -4.49  extracted    -0.35
Other           1,969  -0.25   -3.10  -7.55  extracted,   -0.71
                                             port steps
==============  =====  ======  =====  =====  ===========  ==============

The extraction is the difference that matters. The sign-off extracts with
a resistance on every cut layer (V1 to V3 17.2, V4 and V5 11.8, V6 and V7
8.2, V8 and V9 6.3 ohm, as its parasitics script sets them), and
``flow/final.tcl`` and ``flow/eco.tcl`` extract with none but the M8 and M9
layer values. The vias slow the clock leaves and the SRAM clock pins more
than the short data paths, so hold reads 1.8 to 2.2 ps worse at the SRAMs
(median) and up to 7.95 ps worse at single endpoints. The SPEF and the
layout are otherwise the same.

The mean-arrival reference moves only port paths. Read before the SPEF,
and with three corners at once, the SDC picks another reference register
than the sign-off's (``u_calib.buffer_start[46]`` for clk_core), which
moves port endpoints by -7.0 to +19.0 ps (steps corner and rechosen).
The liberty copies and the analysis settings give no difference (0.00 ps
at every endpoint). With the sign-off's settings in the flow's tool, every
reached register endpoint agrees with the sign-off within 0.2 ps. Of all
endpoints, 1,604 register endpoints with 28 ps or more of slack read 2 to
10 ps more at the sign-off, which no repair touches, and the output ports
``scan_out[*]`` read about 30 ps less in the flow's tool, which is on the
safe side for the flow. These two were not followed further.

4 Power at the workload
=======================

The figures below are the project's own (``make power-groups``): the
ECO top's final layout on its slow SPEF, at SS, with the activity that the
sign-off run's bench wrote (129,605 of 129,605 pins annotated), through
``report_power``. The lanes' views carry no power and the SRAMs' stated
power has no Liberty, so those two rows are taken as the sign-off counts
them (8 x 2.104 mW from the lane's own run, and the specification's 3.0
and 2.0 mW for each calibration and frame SRAM).

=====================  =====  ========  =========  =======  ========
Group                  Cells  Internal  Switching  Leakage  Total mW
=====================  =====  ========  =========  =======  ========
Clock network          476    0.862     1.327      0.017    2.207
Registers              6,262  4.458     0.103      0.141    4.701
Combinational          19,262 0.131     0.452      0.035    0.618
Hold buffers           7,654  0.142     0.051      0.013    0.206
SRAM macros, Liberty   12     10.844    0.047      1.547    12.438
Lane pins              8      0.000     0.023      0.000    0.023
Own total                                                   20.193
SRAMs, stated                                               28.000
Lanes, own runs                                             16.833
Total                                                       65.026
=====================  =====  ========  =========  =======  ========

The sign-off reads 64.85 mW, of which its own cells give 20.02 mW (clock
2.12, registers 4.65, combinational with hold buffers 0.81, SRAMs 12.44).
The project's figure lies 0.17 mW (0.3 %) above it, mostly in the clock
network (+0.09 mW) and registers (+0.05 mW). Only the top's own standard
cells, 7.7 mW, can move with a new layout, and 64.5 mW asks for 0.35 mW
less than the sign-off figure.

========================  ========  ============================================
Group                     Now (mW)  What a new layout can take
========================  ========  ============================================
Hold buffers              0.206     27 nW a buffer: 7,654 to 3,800 saves 0.10
Clock network             2.207     leaf buffers (222 BUFx8/x12, 1.61 mW) drive
                                    the flops' clock pins; tighter leaf clusters
                                    and shorter leaf wire, perhaps 0.1 to 0.2
Registers                 4.701     clock pin power of 6,262 flops; fixed by the
                                    flop count and the LVT flavour that the tree
                                    balance needs
Combinational, leakage    0.035     RVT for 18,323 of the 18,751 cells whose
                                    flavour was read; a Vt swap gains under 0.01
========================  ========  ============================================

The hold buffers and the clock network together give at most about
0.3 mW, so 64.5 mW is within reach only if both are cut, and it was not
shown here.

5 Recommendations for the new flow
==================================

Extraction. Set the sign-off's via resistances before every extraction
of the flow (``flow/eco.tcl`` and ``flow/final.tcl``, with the M8 and M9
lines that ``final.tcl`` has), for example::

    foreach {layer ohms} {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3 V9 6.3} {
        [[ord::get_db_tech] findLayer $layer] setResistance $ohms
    }

This removes the median 0.4 to 2.2 ps and the tail to -7.95 ps between
the flow's and the sign-off's hold slack at register and SRAM endpoints.

Port reference. Read the SDC again behind the parasitics in
``flow/final.tcl`` and ``flow/eco.tcl``, and in every repair stage time
one corner when the port references are chosen, so that the flow picks
the sign-off's reference register. This moves port endpoints by up to
19 ps.

Margin. With both changes, register endpoints agree with the sign-off
within 0.2 ps. The margin then has to cover only the gap between the
repair stages' estimates and the extracted layout, which the ECO stage
repairs anyway. A margin of 5 ps at registers and SRAM pins, and 10 ps at
input ports until the reference is chosen as the sign-off chooses it,
covers the least difference measured here (-4.5 ps at scan, -5.9 ps at
SRAMs, -7.55 ps at ports) once extraction matches. Without the
extraction change the margin must stay at 10 ps at least for SRAM pins and
ports. OpenROAD's ``repair_timing -hold -hold_margin`` takes one value, so the
larger margin at ports can be given in the repair sessions alone as a
larger hold uncertainty on the clocks' input paths, leaving the SDC as it
is.

Causes. The SRAM clock pins should arrive about 25 ps (FF) earlier than
the launching flops, which the clock stage can give through the
``clk_sram_*`` buffers' balance target, and which setup allows (376 ps at
SS); this would remove about two thirds of the 1,222 SRAM buffers. The
scan chains should be re-ordered after the tree by clock arrival within
each branch, which leaves no link under 0 ps. Hold delay on a port path
should sit on the branch that needs it, ahead of the cell where a setup
critical input joins. Together with a 5 ps margin these act on about
2,500 margin buffers, 1,222 SRAM buffers and 534 port buffers, which is
more than the 3,854 that the target asks for, but the count that remains
was not measured by a flow run.

6 Not run and unchecked
=======================

No flow was run with any of these changes, and no sign-off run was made.
The buffer counts by cause lay each buffer to one endpoint, so a buffer
shared by endpoints of two causes counts once. The re-ordered chains are
estimated from the tree stage's arrivals and each flop's present output
delay, with no placement, wire or setup effect. The SRAM skew figures
shift every SRAM clock pin alike. The port and output-port differences
between the two timers were not followed further. The power of the lanes
and of the SRAMs' stated share was taken from the sign-off run and the
specification, not measured.

The scripts were seen to fail on planted inputs: a tree-stage table cut
off at 2 MB (``hold_causes.py``: unreadable row), a missing scan edits
file (no such file), a step table with 1,644 endpoints removed
(``hold_correlation.py``: no hold slack in corner, FAIL), and an empty
activity file (``power_groups.tcl``: no activity).

7 Commands
==========

The main build folder's ``vinca_gpe/cts``, ``vinca_gpe/place``,
``vinca_gpe_eco/final``, ``gpe_lane/final`` and the sign-off run's
``timing``, ``parasitics``, ``layout``, ``liberty``, ``power`` and
``activity`` files were copied into this branch's build folder first.

::

    make hold-causes
    make -f mk/causes.mk LEVEL=vinca_gpe PNR_THREADS=1 -j4 hold-correlation
    make power-groups
