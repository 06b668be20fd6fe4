.. ==========================================================================
.. plan.rst    Specification, floorplan and clocking
.. ==========================================================================

==============================
Vinca-GPE Design Specification
==============================

1. Design
=========

Vinca-GPE is the pulse back end of a quantum control processor for 128
superconducting qubits. It takes one decoded gate per clk_core cycle on a
96-bit valid/ready bus, reads the gate's calibration record, reads and
updates the phase frames of the gate's lane, and sends 112-bit pulse
commands to eight waveform generators, one per drive line. The chip carries
two engines. The block is built in ASAP7 at 900 MHz, from SystemVerilog RTL
to GDS.

What is seen at the ports and registers, with every word layout and
formula, is given in the Vinca-GPE Interface Specification. This document
gives the structure that produces it, and the floorplan and clocking.

The design has two levels. The lane is hardened once and placed eight
times, and it is tested where it stands by the top-level testbench
(instance ``dut.u_lane0``). The levels are listed below with their
synthesized cell counts from run flow-place-2.

=============  ==========  ==========================  =================
Level          Module      Instances                   Cells
=============  ==========  ==========================  =================
Top            vinca_gpe   1                           21,921
Lane           gpe_lane    u_lane0 to u_lane7          18,206 each
=============  ==========  ==========================  =================

2. Units and Memories
=====================

The top contains the units below, one module per file.

=============  ==============================================================
Unit           Contents
=============  ==============================================================
gpe_ingress    Two-entry skid buffer, registered gate_ready, field and order
               checks, highest start time
gpe_calib      Four calibration SRAMs (bank = record index[9:8]), read
               registers, calibration load port
gpe_order      Busy map, hold queue, issue stage, release time
gpe_dispatch   Lane credits, frame store read, request registers toward each
               lane, lane wake-up
gpe_frame      One frame SRAM per lane, write-back registers, frame load port
gpe_clock      Regional gates, clk_cfg divider, enable registers, reset
               synchronizers
gpe_cfg        AXI4-Lite slave, status and error registers, load staging
=============  ==============================================================

The lane contains the units below.

=============  ==============================================================
Unit           Contents
=============  ==============================================================
lane_phase     32 x 32 low-half multiplier, phase and frame update adders,
               write-back register
lane_amp       Amplitude times angle, rounded and saturated
lane_queue     QUEUE_DEPTH entries in start-time order, release check
lane_fifo      8 x 112-bit asynchronous FIFO, Gray pointers, registered output,
               read pointer counting delivered commands
lane_ctrl      Credit return, drop counting, need_clock, waveform reset
               handling
=============  ==============================================================

QUEUE_DEPTH is the parameter that moves lane size most. It was planned at
12, and values from 8 to 16 are accepted. The first lane synthesis gave
16,118 cells at 12, far under the 23,000-cell estimate, so QUEUE_DEPTH is
set to 16, the value that comes nearest the estimate. At 16 the lane
synthesizes to 18,206 cells. The memories and library cells below are used
behind wrappers.

================  ==================  =====  ===================================
Wrapper           Holds               Count  Use
================  ==================  =====  ===================================
gpe_sram_calib    fakeram_256x64      4      Calibration records, 1,024 x 64
gpe_sram_frame    fakeregfile_64x64   8      Frames, one two-port SRAM per lane
gpe_clock_gate    ICGx2_ASAP7_75t_R   10     8 lane gates, calibration, clk_cfg
gpe_sync          two flip-flops                Level and Gray pointer crossings
gpe_reset_sync    two flip-flops                One per reset and domain
================  ==================  =====  ===================================

Both SRAMs have a typical view only. Sign-off derates them by 10%, and
every figure in this document that rests on them is an estimate. The
simulation models of the SRAMs and the clock gate are written by the
project.

3. Clocks and Modes
===================

The block has the clocks below. Their names are fixed.

=================  ========  ===========  ===================================
Clock              Period    Source       Relation
=================  ========  ===========  ===================================
clk_core           1.111 ns  Port         Chip PLL at the south-west corner
clk_cfg            2.222 ns  Generated    Divided from clk_core, synchronous,
                                          timed both ways
clk_wg0..clk_wg7   2.000 ns  Ports        Asynchronous to clk_core and to
                                          each other
=================  ========  ===========  ===================================

clk_cfg is the output of a clock gate on clk_core whose enable is a toggle
flip-flop on ungated clk_core. It is created as a generated clock on the
gate's output with edges 1, 2 and 5 of clk_core in func. In shift, scan_en
drives the gate's test enable, so every clk_core edge passes and the clock
is created on the same pin with edges 1, 2 and 3. The toggle has no reset.
It is cleared for one cycle when clk_core sees rst_cfg_n fall, which fixes
the phase and can stretch one clk_cfg cycle to three clk_core cycles. It is
never held, so clk_cfg runs through every reset and the cfg reset
synchronizer sees its edges.

clk_cfg_out is clk_cfg forwarded to a north-edge pin through a clock
buffer at the end of the clk_cfg branch, beside the AXI ports, so an AXI
master runs on the block's own clk_cfg edges whatever phase the divider
has. Like every port budget, the AXI budgets count from the mean arrival of
the clock at the block's registers, here clk_cfg at the AXI registers. The
edge at clk_cfg_out is offset from that mean by the skew of the port's own
branch, which chip integration must allow for.

The block has two modes, each with one SDC per level.

=====  ============================================================  ==================
Mode   Clocks                                                        Setup uncertainty
=====  ============================================================  ==================
func   As above                                                      3% of each period
                                                                     (33.3, 66.7, 60 ps)
shift  Every clock at 10 ns, scan_en = 1 by case analysis, every     300 ps
       clock gate open
=====  ============================================================  ==================

Hold uncertainty is 8 ps in both modes. The constraints are in ps and fF.

4. Resets
=========

Each clock domain has its own active-low reset pin: rst_core_n,
rst_cfg_n and rst_wg0_n to rst_wg7_n. No ASAP7 scan flip-flop has an
asynchronous reset, so each pin passes through two plain flip-flops on its
own clock in a ``gpe_reset_sync``, and every other register is reset
synchronously from that output. Assertion and release are both clocked.
An asynchronous assertion therefore never reaches synchronous-reset D logic
in the middle of a cycle.

Regional gates are held open while the core domain is in reset, so that
the synchronous resets behind them act. The two sides of each lane's FIFO
are reset as a pair. rst_core_n reaches the waveform side through a
synchronizer on clk_wg, and the waveform reset reaches the core side
through a synchronizer on clk_core_free. Neither side leaves reset until
the other is in reset too.

The minimum length of each reset covers two synchronizer stages each way
across the FIFO pair, with margin. The lengths, what each reset clears and
keeps, and the port bounds are given in the Vinca-GPE Interface
Specification, section 9.

5. Pipeline
===========

5.1 Cycle plan of one gate
--------------------------

The top accepts one gate per clk_core cycle. The cycle plan of one gate is
listed below. Cycle 6 is the lane request cycle C.

=====  ============  ================================================================
Cycle  Where         Step
=====  ============  ================================================================
0      top           Skid head, field discard and order check
1      top           Calibration address register, SRAM read at the end of the cycle
2      top           Record captured in the read register beside the SRAMs
3      top           Record stage: busy map lookup, credit, same-frame check, entry
                     into the ordering unit
4      top           Issue, frame read address and dispatch registers loaded
5      top           Frame SRAM read, request registers toward the lane loaded
6      top to lane   Request and frame word captured in the lane input register (C)
7-9    lane          Multiply, phase and amplitude (C + 1 to C + 3)
10     lane          Add, new frame word into the write-back register (C + 4)
11     lane to top   wb_valid, captured beside the frame SRAM (C + 5)
12     top           Frame SRAM write, busy bit clear in this cycle (C + 6)
=====  ============  ================================================================

The frame loop runs from the frame read in cycle 5 to the frame write in
cycle 12. It crosses the partition boundary twice and takes 8 cycles,
within the limit of 10. The busy bit holds a later gate on the frame until
the write has landed, so dependent gates on one frame issue 8 cycles apart
and a frame read never meets a write of that frame in one cycle. From the
calibration read to the frame write is 12 cycles, but no later gate waits
on the calibration read.

A request reaches its lane 2 cycles after issue (ISSUE_TO_REQUEST). The
lane writes a pulse into its queue at the end of C + 4, so the entry can be
released from C + 5 on. The lane states this as its localparam
LANE_QUEUE_LATENCY (5), and issue to queue takes 2 + 5 = 7 cycles. The top
allows the lane up to QUEUE_LATENCY (6) cycles and delays the release time
by RELEASE_DELAY = 2 + 6 = 8 cycles, so a gate issued before a value of the
release time was formed is in its queue when the lane sees that value, with
one cycle to spare.

5.2 Ordering unit
-----------------

The ordering unit keeps a busy map with one bit per frame (8 lanes x 64).
A writing operation (VIRTUAL_Z, FREQ_SET, TWO_QUBIT or a frame load) sets
its frame bits when it issues. A bit clears in the cycle in which the frame
SRAM write lands. A TWO_QUBIT gate clears both bits when the later of its
two writes lands.

A gate or frame load whose frame, or either frame, is busy waits in the
hold queue of 8 entries, kept in arrival order. In each cycle the issue
stage issues one entry, the oldest eligible one, taking held entries in age
order before the new gate. An entry is eligible when none of its frames is
busy and no older held entry uses any of them. A new gate that does not
issue enters the hold queue. When the queue is full and the new gate
cannot issue, the pipeline stalls and gate_ready falls through the skid
buffer. Later gates on other frames pass a held gate, and later gates on
its frames wait behind it.

A TWO_QUBIT gate whose frames lie in different lanes sends one request to
each lane in the same cycle (TQ_PULSE to frame A, TQ_ADD to frame B). When
both frames lie in one lane it takes two issue cycles, because the lane's
frame SRAM has one read port.

A pulse-bearing gate takes a queue credit of its pulse lane when it enters
the ordering unit, so a held gate always has its queue entry. Each lane has
QUEUE_DEPTH credits, and the lane returns them one per cycle. A gate
without a credit waits ahead of the ordering unit.

A load first waits until the gates that were past the gate bus when it
reached the core side have moved on, so that they see the old word. It
counts them when it starts and counts down as they leave. A gate discarded
at the skid head for a nonzero reserved field counts only while the
counted gates still reach into the skid buffer, because a gate accepted
after the load started is not among them. A calibration load waits for at
most three gates to be read (skid buffer and address stage). A frame load waits for at most six gates to enter the
ordering unit (skid buffer to record stage), then enters it like a writing
gate, with priority over the new gate of that cycle, and travels the lane
pipeline as op LOAD. A calibration load is written in a cycle in which its
bank is not read. After it has waited 16 clk_core cycles, the calibration
read stage takes no new gate for one cycle, so full-rate traffic on its
bank cannot starve it. The gates ahead of a load move only while the
pipeline moves, so a gate that waits for a credit holds the load too. The
bounds that follow are given in the Vinca-GPE Interface Specification,
section 7.3.

5.3 Release time
----------------

The release time keeps each lane's pulses in start order. Inside the core
every start carries two lap bits above its 48 bits, so that starts lie on
the time line of the Vinca-GPE Interface Specification, section 4.6, taken
modulo 2^50. The order check at the skid head forms them: a later start
below the highest start's 48 bits has wrapped into the next lap, and an
earlier start above them lies in the lap before. Every start between the
gate bus and the lane queues lies less than 2^49 ahead of the release time
or less than 2^47 behind it, so compares modulo 2^50 are exact. A queued
pulse that the release time has passed can wait behind a full FIFO while
the release time runs on any distance, and the lane marks it (below).

In each cycle the candidate is the start time of the oldest held gate that
does not issue in that cycle, while there is one with a start time, and
otherwise the highest start time of the gates that have entered the
ordering unit (a TWO_QUBIT gate that names one frame twice counts as it is
dropped there). A gate issued in cycle C can be released from C + 7, and
the lanes first compare with a value formed from the slots of cycle C at
C + 9, so the gate that issues need not bound it. A held gate's start is
never later than the highest start, since the highest start already
includes it when it takes its slot, so the candidate is the lower of the
two without comparing them. The highest start is taken at that entry, not
at the gate bus, because a gate between the gate bus and the ordering unit
can wait there for a credit for any length of time, and the release delay
covers only issue to queue.

The top three bits of the candidate's distance ahead of the release time,
modulo 2^50, decide each move. Less than an octant (2^47) ahead, the
release time takes the candidate. One to three octants ahead, it moves by
exactly one octant. Behind, it keeps its value. It therefore never
decreases and never moves by more than 2^47 in a cycle, which keeps pace
with starts that rise by up to 2^47 a gate. While the candidate and the
highest start both lie in the release time's own block of 2^43, it moves
at most every second cycle, as in earlier releases, which halves the
toggling of the release time and of the lanes' compares at the small steps
of ordinary traffic and adds less than 2^43 to its lag. It is formed in
three register stages and sent to the lanes through the 8-cycle delay of
section 5.1.

Without a held gate, the release time that a lane sees when a pulse
reaches its queue is the highest start of the gates that entered the
ordering unit three cycles or more before the pulse's gate, or a value
less than 2^43 below the latest highest start where it holds, so the pulse
lies at most 3 x 2^47 ahead of it. A held gate keeps the release time at
its start while later starts rise. After a hold the gates that follow
back to back each pass through the hold queue for a cycle, which adds
nothing to the lag, since the gate that issues is left out of the
candidate. Where gates have waited on their frames at the same time,
several of the gates that follow can wait there for their turn until the
gate bus pauses, and each beyond the first adds a gate to the lag. A gate
therefore waits in the record stage while its start lies four or five
octants past the octant of the release time as it stands in the next
cycle, the earliest value that its lane can see with its pulse. This keeps every start less than 2^49 ahead. The check
takes octant numbers without a borrow, so it also waits at some distances
between three and four octants, which no gate reaches unless gates have
been held. The Interface Specification, sections 6.1 and 6.4, states what
this can cost after gates that waited on their frames at the same time.

Each lane's queue compares starts as distances from the floor of the
release time's octant. An entry is marked passed once the release time
lies one to three octants above it, and stays releasable however far the
release time then moves. It is also marked far once two to four octants
lie between them. A new pulse lies less than four octants ahead of the
release time or less than one behind it, so it is marked passed at
insertion when it lies in the octant below. The head is due when it is
marked or lies in the release time's octant at or below it. Passed entries
stand ahead of the others and far entries ahead of all passed ones, and a
new pulse is placed by distance among the other entries of its own kind.
The lane opens its gated clock whenever the release time enters a new
octant. The edge comes two cycles later and may see the next value, so the
queue sees the release time move by at most two octants from one edge to
the next, and no entry misses either mark. The first gate after a core
reset sets the release time as it enters the ordering unit, and its pulse
reaches the queue in the cycle in which the lane first sees that value, so
no pulse arrives before the lane has a release time. This rests on the
release delay of 8 cycles and the lane's queue latency of 5, and the queue
asserts it in simulation.

After a core reset the release time is undefined and no lane releases. The
first gate that passes the order check sets the highest start time and the
release time without a comparison, in the cycle in which it enters the
ordering unit, so that its lane sees a release time when its pulse
arrives. This avoids a comparison against the reset value 0, which for
start times in the upper half of the 48-bit range would leave the release
time stuck and let pulses leave out of order.

Two Murphi models, run by ``make model``, check the ordering rules. One
covers the messages between the ordering unit and two lanes, with start
times as small integers that do not wrap, so the octant marking is outside
it. The other runs the frame loop cycle by cycle with the busy map and the
hold queue.

5.4 Throughput
--------------

The engine issues one gate per cycle, 900 million gates per second, under
the condition given in the Vinca-GPE Interface Specification, section 6.4.
The condition follows from three limits of the plan. A gate waits while its
frame is busy, so dependent gates on one frame issue at most once in 8
cycles. A TWO_QUBIT gate with both frames in one lane needs two reads of
one read port, which alone would limit such traffic to 450 million gates
per second. A lane drains one pulse per clk_wg cycle, 500 million per
second, so a burst to one lane fills its 16 credits and then throttles the
gate bus. The workload run of the testbench keeps to the condition and
reports ``FIGURE gate_rate_mgps``.

5.5 Lane port budgets
---------------------

Every clk_core signal between the top and a lane crosses the boundary in
one cycle of the plan in section 5.1, from a register on one side to a
register on the other. The top keeps its registers beside the SRAMs, so the
part outside the lane is a register or SRAM output and the channel from the
top band to the lane's west pins. The pulse ports pass the top without a
register. The lane's constraints give the outside part the budgets below,
counted from the mean arrival of the port's clock at the lane's registers.
The lane keeps the rest of the cycle less the setup uncertainty.

===============================  ======  ======  ============================================
Ports                            Dir     Budget  Outside the lane
===============================  ======  ======  ============================================
req_*, release_*, rst_core_n     in      550 ps  Request, release or reset register in the
                                                 band and the channel to the west pins
frame_rdata                      in      700 ps  Frame SRAM read in cycle 5 (218 ps clock to
                                                 output, 240 ps derated) and the route of up
                                                 to 60 um from the SRAM's level to the lane
wb_*                             out     500 ps  Route to the write-back register beside the
                                                 frame SRAM, and its setup
credit_return, pulse_dropped,    out     550 ps  Channel to the dispatch and status registers
wg_in_reset
need_clock                       out     600 ps  Route to the lane's enable register beside
                                                 its gate at the clock root
pulse_valid, pulse_data,         out,    950 ps  The top's 900 ps at its pulse ports and
pulse_ready                      in              50 ps from the strip's east edge to them
===============================  ======  ======  ============================================

6. Clock Structure
==================

clk_core enters on the south edge just east of the keep-out. The root and a
cluster of ten clock gates sit there: one per lane, one for the
calibration region and the clk_cfg divider. The clocks they drive are
listed below.

===================  ==========================================================
Gate                 Clocks
===================  ==========================================================
Lane (8)             The lane's clk_core pin, its frame SRAM and write-back
                     register, and the request registers toward the lane
Calibration          The four calibration SRAMs and their read registers
clk_cfg divider      Every clk_cfg register, and clk_cfg_out
Ungated trunk        Ingress, ordering unit, dispatch control and credits,
                     enable registers, counters, every lane's clk_core_free pin
===================  ==========================================================

The eight lane gates sit together at the root, so their outputs match
within 30 ps. From each lane gate a branch runs north along the east side
of the top band to its lane's clk_core pin. The branches are length-matched,
the southern ones padded, so that every lane's clk_core pin sees the same
latency. The calibration branch runs north along the east side of the
keep-out and then west over the calibration SRAMs, so it never crosses the
keep-out. The clk_cfg branch runs north through the top band to the
configuration logic under the north edge and ends at clk_cfg_out.

Each lane also has a clk_core_free pin on the ungated trunk. It clocks only
lane_ctrl, the FIFO write pointer and read-pointer synchronizer, the
waveform reset synchronizer and the release time register, some tens of
flip-flops. A lane's regional gate closes in every cycle in which the lane
has no work: no request in its pipeline, no release possible, no load and
no queued pulse to drop. The lane's need_clock asks for the gated clock
while the queue head can be released, while a queued pulse is to be
dropped in a waveform reset, while FIFO drops are owed and when the
release time enters a new octant, so that the queue marks its passed
entries. The waveform reset handshake runs on clk_core_free, so a lane
idle in a held waveform reset keeps its gate closed. A lane that holds
pulses behind a waveform generator that takes none keeps its gate closed,
and only clk_core_free watches for FIFO room.

The regional gates sit near the root, so their clock pins arrive early,
while a register at leaf latency would present its enable late. Each
enable therefore leaves a flip-flop placed beside its gate and reaches the
gate with no logic between them, in one clk_core cycle. The enable is set
one cycle ahead of the first edge that needs the clock. For a lane this is
the issue decision in cycle 4, which opens the gate for the frame read and
the request registers at the end of cycle 5, and the gate stays open
through the frame write in cycle 12 and while need_clock is 1.

Each waveform clock enters on the east edge beside its lane and clocks only
the FIFO read side and the output registers of that lane.

The clock targets are listed in section 8, and the project's trunk report
measures them. Skew is taken within each domain with the top-to-lane paths
included. The gated share is measured with every lane drained, with lanes
holding pulses behind waveform generators that take none, and with one lane
held in waveform reset. clk_cfg flip-flops are not counted. The planning
estimate in section 7.5 gives about 88%.

7. Floorplan
============

7.1 Outline and regions
-----------------------

The outline is a 2:1 rectangle with the long side east-west, fixed at RTL
freeze. The keep-out at the south-west corner is 15% of the width by 25% of
the height. It holds the PLL and carries no cells, pins or signal routing.

The eight lanes are strips stacked north to south along the east edge,
lane 0 southmost, each a whole number of rows tall. Data crosses each strip
from west to east. A strip's west edge carries the request, write-back,
release, clock, core reset and scan pins, and its east edge carries clk_wg,
rst_wg_n and the pulse ports.

The top band fills the west part of the die. The calibration SRAMs form a
2 x 2 block above the keep-out at the west edge, with their pins facing a
shared channel that holds their read registers. The frame SRAMs form two
columns east of it, all eight above the keep-out at four levels, and lanes
2k and 2k+1 share level k. The even lanes' SRAMs stand in the east column
and the odd lanes' in the west column, mirrored, so that both face the
frame channel between the columns. The west column stands back to back
with the calibration block, one halo away, since neither side has pins
there. A channel in front of the lane pins separates the east column from
the lanes. The ordering unit and dispatch have no region of their own and
are placed in the channels, beside the keep-out and above the calibration
block. The ingress lies on the west edge above the keep-out, and the
configuration logic under the north edge. Every macro has a 2 um halo.

7.2 Area derivation
-------------------

The outline is derived from the synthesized netlists and checked against
the first placement, both from run flow-route-4. Each level's
standard-cell area, with the area that the scan swap adds before
placement, is set against its starting utilization. The figures are listed
below.

==============================  =====================  =====================
Item                            Lane                   Top
==============================  =====================  =====================
Synthesized cells               18,208                 21,776
Standard-cell area              2,717.9 um2            3,272.4 um2
Scan swap                       4,236 flops,           6,254 flops,
                                308.8 um2              455.9 um2
Tap and end cells               15.9 um2
SRAMs                                                  4 x 16.72 x 42.0 um and
                                                       8 x 8.36 x 28.0 um,
                                                       4,681.6 um2
Free core area                  5,246.1 um2            7,511.3 um2
Starting utilization            58.0%                  51.4%
Placed cells                    20,524                 30,208
Placed utilization              60.8%                  55.5%
==============================  =====================  =====================

The lane strip is 78 rows of 0.27 um (21.06 um) tall. At 58% its cells
need a core 249.102 um long, and with its margins the strip is
250.182 x 21.600 um (5,404 um2).

The top's height is set by the lane stack. The lanes stand on a 0.192 um
grid, on which their pins meet the top's M4 and M6 tracks, with at least
0.1 um between them, so the pitch is 21.888 um and the stack 174.816 um.
With one row of margin at the north and south edges the die is 175.500 um
tall, and the 2:1 outline is 351.000 x 175.500 um (61,600 um2) with a
keep-out of 52.650 x 44.010 um. Its width is the lane strip, a 6 um strip
of rows east of the lanes for the buffers of the east-edge ports, and a
band of 92.83 um west of the lanes. The band holds the calibration block
(49.4 um with its channel and halos), the two frame columns round their
12.9 um channel, and a 13.67 um channel in front of the lane pins. The
frame columns stand above the keep-out, so that the west column can stand
back to back with the calibration block over the keep-out's east edge.
With each frame SRAM level with its lane, frames 0 and 1 stand beside the
keep-out, the west column must clear it, and the lane-pin channel is
2.2 um narrower. Global routing then overflowed by a track in front of
lane 1 (run floorplan-1, arrangement 2). The lanes' west edge lies 6 nm east of
an M5 track and 2 nm east of an M7 track, where the router reaches every
lane pin. With the lane stack 79 rows tall, the smallest 2:1 outline
started at about 45% (run floorplan-1), and with 77 rows at about 70%, so
78 rows is the only strip height that gives 53% within its tolerance.

Utilization is standard-cell area (taps, tree and repair buffers
included) over the free core area, which is the core less macros, lane
partitions, halos and the keep-out. The floorplan check measures it,
because sign-off counts the bounding box, and holds each level within 2
points of its starting figure. The top starts at 51.4%, 1.6 points under
53%, because the back-to-back halos of the calibration block and the west
frame column overlap. Run floorplan-1 records the arrangements that were
laid out on the way, and the design review records their findings.

The planning estimate before synthesis was 23,000 cells for the lane and
16,500 for the top, with a die of about 342 x 171 um. The lane came to 79%
of its estimate and the top to 132%. The top carries about 6,300
inverters, because every register keeps its stored polarity and each scan
flip-flop has only a QN output.

7.3 Pins
--------

Pins are placed by edge as listed below. Pins on the east and west edges
use the horizontal layers M4 (48 nm pitch) and M6 (64 nm), and pins on the
north and south edges the vertical layers M5 (48 nm) and M7 (64 nm).

=====================  ==============================================  ====  ============
Edge                   Pins                                            Pins  Span
=====================  ==============================================  ====  ============
Top west               gate_valid, gate_data, gate_ready, above the    98    127.9 um
                       keep-out
Top north              axi_*, clk_cfg_out, over the top band           115   90.8 um
Top south              clk_core, rst_core_n, rst_cfg_n, scan_en,       196   38.2 um
                       scan_in, scan_out, between the keep-out and
                       the lanes
Top east               clk_wg<i>, rst_wg<i>_n and pulse<i>_* in lane   928   173.5 um
                       order, each beside its lane
Lane west              Request, frame word, write-back, release,       422   20.35 um
                       credits, clocks, core reset, scan
Lane east              clk_wg, rst_wg_n, pulse_valid, pulse_data,      116   20.26 um
                       pulse_ready
=====================  ==============================================  ====  ============

The lane's west edge is the densest. Its pins keep 0.6 um from the lane's
top and bottom edges, because the gcells in front of a gap between two
lanes take the pins of both and overflowed by a track (run floorplan-1).
The 20.4 um between offer about 425 M4 and 319 M6 tracks, and the 422 pins
take 57% of them. The pin script spreads them over both layers.

7.4 Routing and power
---------------------

Signals route up to M7 at the top and up to M6 in the lanes. The top may
cross a lane on M7. M8 and M9 carry power.

The lane grid has M1 and M2 rails and M5 and M6 straps, and its M6 straps
are its supply pins. The top grid has M8 and M9 straps over the whole die,
stacked down to the lane pins and to M5 and M6 straps in the top band. It
is fed from a bump array of 50 um pitch for each rail, which gives about
seven columns by three rows per rail on this die. Each bump is modelled as
the M9 strap area under a 16 um pad. A bump column lies over the
calibration channel, between the four 3 mW SRAMs, and the next one lies
over the east frame column.

The static drop limit of 3% per rail is shared between the levels, because
their drops add. The top takes 2.5% and the lane 0.5%. Each 256x64 SRAM is
taken at 3 mW and each 64x64 SRAM at 2 mW. At about 1.6 W/mm2 the die draws
about 100 mW, of which the SRAMs take 28 mW.

7.5 Flip-flop and gating estimate
---------------------------------

The flip-flop counts below are a planning estimate made from the word
widths of the Vinca-GPE Interface Specification. They size the scan chains
and the gated share, and synthesis replaces them.

===================================  ========  ==============================
Group                                Flops     Clock
===================================  ========  ==============================
Lane queue, 16 x 113                 1,810     lane clk_core (gated)
Lane FIFO array, 8 x 112             900       lane clk_core (gated)
Lane input, pipeline, write-back     950       lane clk_core (gated)
Lane control and pointers            60        clk_core_free
Lane read side and output register   130       clk_wg
Top request and write-back regs      2,250     lane gates
Top calibration read registers       130       calibration gate
Top ingress, ordering, release       2,900     ungated clk_core
Top counters and control             500       ungated clk_core
Top configuration                    300       clk_cfg
===================================  ========  ==============================

Per lane this is about 3,210 gated flip-flops. Over the block about
28,100 clk_core flip-flops are gated and 3,880 are not, a gated share of
about 88% with the gate bus idle. Synthesis in run flow-place-2 gives 4,262
registers in the lane and 6,260 at the top, of which all but the
synchronizers (26 and 6) are swapped to scan flip-flops.

8. Targets
==========

The targets below hold at SS, 0.63 V, 100 C with OCV, hold also at FF.
Each names the check or script that measures it.

===========================================  ==================  ======================
Target                                       Limit               Measured by
===========================================  ==================  ======================
Insertion delay, clk_core and clk_wg         595 ps max          Trunk report
Insertion delay, clk_cfg                     714 ps max          Trunk report
Skew within each domain                      100 ps max          Trunk report, sign-off
Regional gate outputs matched                30 ps               Trunk report
Gated clk_core flops, gate bus idle          85% min             Trunk report
Static IR drop, top                          2.5% max            Sign-off ir check
Static IR drop, lane                         0.5% max            Sign-off ir check
SLVT cells, each level                       28% max             VT share check
Starting utilization, top / lane             53% / 58%           Floorplan check
Gate rate at the throughput condition        900 Mgates/s min    Workload run
Setup uncertainty                            3% of each period   Constraints
Hold uncertainty                             8 ps                Constraints
===========================================  ==================  ======================

9. Test and Sign-off
====================

9.1 Scan
--------

Flip-flops are swapped to scan flip-flops after the floorplan and stitched
by location after a first placement. Each chain stays in one clock domain
and holds at most 500 flip-flops. Reset synchronizers and FIFO
synchronizers stay off the chains. The chains are listed below.

========  =================  ======  =======================  ==========
Level     Chains             Count   Domain                   Capacity
========  =================  ======  =======================  ==========
Lane      scan_in[8:0]       9       clk_core (gated, free)   4,500
Lane      scan_in[9]         1       clk_wg                   500
Top       scan_in[94:80]     15      clk_core                 7,500
Top       scan_in[95]        1       clk_cfg                  500
========  =================  ======  =======================  ==========

At the top level, chains 10i to 10i + 9 of scan_in[95:0] and scan_out[95:0]
are lane i's. The first lane synthesis had about 3,660 clk_core flip-flops
at QUEUE_DEPTH 12, and each queue entry adds about 113, so the lane has
nine clk_core chains. At QUEUE_DEPTH 16 they hold 456 or 457 flip-flops
each and the clk_wg chain 124, and the top's chains hold 405 or 406
(clk_core) and 167 (clk_cfg), in run flow-place-2. The lane declares its
own scan ports in its RTL.

Release 1.1 adds two registers to the top's configuration unit by an ECO
on the routed top: the response flags write_error and read_error. In the
ECO top they are plain flip-flops and stand on no chain, so that the
released chains, their stitch record and the scan shift check stay as
released, and a tester must mask axi_bresp[1] and axi_rresp[1] after
shift. The release 1.2 top, laid out again, swaps them like every other
register and puts them on chain 95 (section 10.2), which then holds 169
flip-flops. Every flip-flop of that top but the synchronizers and the
spare cells (section 10.4) stands on a chain.

9.2 Verification
----------------

The specification and the reference model come before the RTL. The
self-checking top-level testbench is written from the Vinca-GPE Interface
Specification. Its runs are listed below.

====================  ======================================================================
Run                   Covers
====================  ======================================================================
test=workload         Sustained workload at the throughput condition, FIGURE gate_rate_mgps,
                      activity for power
test=random           Mixed random traffic with loads and error cases against the
                      reference model
test=ordering         Release time, holds and passing, two-qubit gates in one and two lanes,
                      one frame named twice, two-qubit amplitude, upper-half start times
                      after a core reset
test=loads            Frame load racing a virtual Z, calibration load racing reads,
                      calibration load under full-rate traffic on one bank, calibration
                      load held behind gates that wait for lane credits
test=backpressure     One-lane burst, gate_ready backpressure, stalled waveform generators,
                      credits, deep lane queues in which a held pulse is placed ahead of
                      later ones
test=reset_core       rst_core_n alone in mid-traffic, access in the first cycle after,
                      minimum length
test=reset_cfg        rst_cfg_n alone in mid-traffic with a clk_cfg period check, AXI access
                      in the first cycle after
test=reset_wg         rst_wg alone on a busy and an idle lane, no pulse delivered twice,
                      delivered + dropped = accepted
test=reset_random     All resets at minimum length, alone and together, from a random state
                      and in each cycle of a transfer between clocks
test=gating           Regional gates close when idle, drained and with pulses held
test=errors           Field, order and same-frame errors, counters and their clear, register
                      map
====================  ======================================================================

9.3 Sign-off
------------

Sign-off runs the lane's configuration first and then the top's, with the
limits of each level. The project's own scripts cover the rest: flat
timing across the hierarchy, the trunk report, utilization, SLVT share,
the scan shift simulation through every chain, a four-state reset
simulation in which no control output is unknown after reset, and the
floorplan check of utilization, keep-out, pin sides, macro orientation,
chains and routing layers.

10. Release 1.2 Layout
======================

Release 1.2 lays the top out again from placement, with the release 1.1
function, outline, pins, macro places, power grid and bumps. The lane
stays as released. The release 1.1 top carried 7,652 hold buffers (606.2
um2, 12.8% of its cell area), and run hold-causes-1 traced them to the
SRAMs' 50 ps hold time, to the flow's 15 ps hold margin and to input ports
timed against the mean clock arrival. This section gives the clock tree,
scan order, hold margin and spare cells of the new top. Its configuration
is ``vinca_gpe_rev2``.

10.1 Clock tree
---------------

The trunk is that of section 6: a BUFx16f root buffer at the clk_core pin,
the ten gates beside it, a BUFx12 trunk to each region, and a tree below
each region's leaf buffer. The branches and leaves are listed below with
their sinks and mean arrival at SS on the tree stage's estimate.

===================  ========================================  =====  ==========
Branch               Leaf nets and sinks                       Sinks  Aim at SS
===================  ========================================  =====  ==========
Ungated              clk_core_leaf: top registers on the free  3,973  target
                     tree, enable registers
Lane i (8)           clk_lane<i>_leaf: the lane's request and  217    target
                     write-back registers at the top
Lane i pin (8)       the lane's clk_core pin                   1      target
Lane i free (8)      the lane's clk_core_free pin, off the     1      target + aim
                     free spine
Calibration          clk_calib_leaf: calibration registers     382    target
clk_cfg              clk_cfg_leaf: every clk_cfg register      171    target
Frame SRAM (8)       clk_sram_<lane>, one BUFx8 for both       2      target - 50 ps
                     clock pins, hung on the lane branch end
Calibration SRAM     clk_sram_<bank>, one BUFx8, hung on       1      target - 50 ps
(4)                  clk_calib_leaf
===================  ========================================  =====  ==========

Every group is brought to one target, the latest natural mean (the far
lanes' free pins, about 424 ps at SS). The delay pads are BUFx2 cells
ahead of each group's own driver, so each branch carries its own and none
stands at the root, where a pad would delay every branch alike and raise
the target by as much. Whole pads leave a group up to half a pad (about
10 ps) off the target, and in release 1.1 the groups' means lay between
415 and 451 ps. The new top then resizes each group's pads and driver
among eleven buffer sizes until its mean is within 2 ps of its aim, lane
pins first, since their pads also delay the lane's top registers.

The SRAM clock pins are aimed 50 ps ahead of the registers at SS. On the
release 1.2 layout they lead the clk_core registers' mean by 53.9 to 65.2
ps at SS and 40.8 to 50.4 ps at FF, and clk_core spans 78.0 ps at SS from
the earliest SRAM clock pin to the latest register, inside the 100 ps
skew limit (trunk report of rev2-layout-1; the design review, section 4,
read 50.0 to 62.7 ps and 75.6 ps on an earlier layout).

Each cluster of registers is driven by a BUFx5, the levels above it by
BUFx12 and smaller, and each SRAM by a BUFx8. The tree builder's own
choice, BUFx8 at the clusters and BUFx16f above, drew about 0.13 mW
more at the workload (rev2-layout-1, section 2). Each SRAM input needs the SRAM's 50 ps hold time against 32 to
35 ps of clock-to-output from its launching register, while sign-off reads
at least 376 ps of setup slack into any SRAM input and the read paths out
of the frame SRAMs keep over 200 ps of hold at FF (hold-causes-1). A frame
SRAM hung on its lane's top leaf net could come no earlier than the top
registers' pads and leaf buffer allowed, so its buffer hangs on the lane
branch's end.

The pairs of free and gated lane clock pins are set in two steps. The tree
stage pads and resizes the free side to a per-lane aim on estimated wires,
and the ECO stage resizes the free pins' pads and driver again on
extracted wires, until the free pin arrives 2.3 ps after the gated one at
SS. Over the lane's own latencies this puts the lane's free registers
about 5 ps late at SS and 5 ps early at FF, inside the 8 ps of the
clock pairing check at both corners. In release 1.1 lanes 6 and 7 missed
at SS (+10.2 and +9.7 ps), because the tree stage's estimate does not see
2 to 4 ps of the far lanes' routed free spines.

10.2 Scan order
---------------

The chains are stitched by place after the first placement as in section
9.1, and the tree stage orders them again once the tree is built. Each
chain keeps its flops and its runs of one clock branch, and within a run
the flops go latest clock first, in steps of 4 ps of SS arrival, in their
placed order inside a step. On the tree stage's estimate a link then
never captures later than it launches by more than a step. On the routed
layout 7 links within a branch captured more than 4 ps after launch at SS,
up to 6.4 ps (4.5 ps at FF), and every link within a branch kept at least
8.4 ps of hold at FF in shift, while the nine first links after a branch
change kept 35.0 to 68.5 ps (design review, section 4). The order costs
chain wire: the tree stage reads about 21,000 um of links against 18,532
um by place. The release 1.1 response flags are scan
flops on chain 95 in this top. The scan shift check reads the tree stage's
stitch record.

10.3 Hold margin
----------------

The margin is what the layout aims at beyond the SDC's hold checks. Run
hold-causes-1 compared the flow's hold slack at FF with sign-off's at every
endpoint that hold repair reached, class by class, on the release 1.1 ECO
top. The flow read between 0.25 ps (median, other ends) and 7.55 ps (least,
other ends) more than sign-off. Nearly all of it came from extraction, since
sign-off gives the cut layers the platform's via resistance and the flow
gave them none, and the rest from the port budgets' reference register,
which the flow chose before its parasitics were in. The new top's stages
extract with the same via resistance and read the SDC again once their
parasitics are in. The margin is then the release's goal of 5 ps hold
slack at sign-off plus 3 ps for what stays between the flow and sign-off
once both are mended, 8 ps for every class. Before the fixes the least
differences were -4.2 to -5.9 ps at the SRAMs, -4.5 ps on scan links and
-7.55 ps at other ends (-7.95 ps at single endpoints), almost all of it
from the vias, whose median share matched the whole median difference in
every class. The 3 ps allowance rested on that finding. On the release
1.2 top itself (rev2-signoff-3) the port references agreed, but sign-off
still read hold up to 6.5 ps below the flow at the calibration SRAM pins
(4.0 ps on the median), from its own extraction, whose cause was not
found then. Sign-off read 12.0 ps of hold there, so the goal holds, but
the allowance is not borne out, and a margin derived from that run would
be 5 + 6.5 = 11.5 ps. The cause was found later: sign-off's extractor
keeps a long wire as one resistor with its coupling at the far end
(extraction-1), and the release 1.3 top's final stage extracts as
sign-off does. Hold repair
may take the kit's delay cells HB1 to HB4 (RVT), which give 35 to 42 ps at
FF against 17 ps for BUFx2. The other repairs keep to buffers and
inverters.

10.4 Spare cells
----------------

Spare cell groups are placed and fixed in the scan stage, before the first
placement, and marked dont_touch, so that placement, repair, resizing and
the hold count leave them alone. Each group holds two flops (DFFHQNx1,
LVT, off the scan chains), two NAND2, two NOR2, two inverters, a buffer,
an AO22 and an OA22 (RVT), and a TIELO of its own that holds every input,
the flops' CLK included. Outputs are open. The groups are spread so that
every point of the standard-cell area lies within 30 um of a group's
centre (Manhattan), clear of the keep-out, the SRAM halos and the lane-pin
channel. The integration notes give their places and how a metal-only
change connects one. The project's spare cell check holds each group to
its content, its ties and its open outputs, and every point of the rows to
the 30 um reach.

11. Release 1.3 ECO
===================

Release 1.3 adds STATUS[2] (error seen, Vinca-GPE Interface Specification,
sections 7.1, 7.2 and 9.1) to the release 1.2 top as a metal-only change.
Every cell of the release 1.2 top keeps its master, place and orientation,
fill and taps included, and only wires and vias change. The new register
and its logic are made of the cells of one spare group, and the change is
routed on the release 1.2 final database. The configuration is
``vinca_gpe_rev2_eco``. The RTL holds the register as
``u_ingress.error_seen``, cleared by the counters' clear term and set by
any of the three counters' event registers.

11.1 Logic
----------

The spare flops are plain DFFHQNx1 cells with an inverted output, so the
new register holds error_seen and drives its complement, and its scan
input is made by a multiplexer from the group's AO22. Every input is an
existing net of the release 1.2 top. The field and order event registers
drive only their complements (QN), the same-frame event exists in true
form behind the inverter ``_26454_`` (net ``_10864_``), and the counters'
keep term (core out of reset and no clear) exists inverted as net
``_11828_``.

==================  ========  =========================================================  =========================
Cell                Type      Inputs                                                     Output
==================  ========  =========================================================  =========================
spare_g28_nand1     NAND2     ~field_seen (``_05610_``), ~order_seen (``_05621_``)       field or order event
spare_g28_nor1      NOR2      nand1, same_frame_seen (``_10864_``)                       no event
spare_g28_nand2     NAND2     nor1, ~error_seen                                          any event, or set
spare_g28_nor2      NOR2      scan_en (``net1321``), ~keep (``_11828_``)                 keep and not shifting
spare_g28_ao1       AO22      scan_en and scan input (``_00413_``); nor2 and nand2       D
spare_g28_flop1     DFFHQNx1  D, clknet_leaf_37_clk_core_leaf                            ~error_seen
spare_g28_inv1      INV       ~error_seen                                                error_seen
spare_g28_oa1       OA22      ``_10247_`` and STATUS select (``_09629_``); ``_10247_``   read data bit 2 term
                              and error_seen
==================  ========  =========================================================  =========================

The AO22 gives (scan_en AND scan input) OR (NOT scan_en AND keep AND
(field OR order OR same-frame OR error_seen)). With scan_en at 0 this is
the RTL's next state, and with scan_en at 1 the scan input, so the keep
term shares the NOR2 that inverts scan_en. In the read path, ``_10247_``
is one input of the OR4 (``_25846_``) that gathers bit 2 of the read mux
ahead of ``u_cfg.axi_rdata[2]``. The OA22 takes that input's place and
gives (``_10247_`` OR select) AND (``_10247_`` OR error_seen), which is
``_10247_`` OR (select AND error_seen). The STATUS select is axi_araddr[15:2]
equal to 1, traced to the address ports, so every other offset reads bit 2
as before. The group keeps one flop, one inverter, the buffer and its
TIELO, whose net still holds their inputs.

The first route of the change (run eco13-1) took the same-frame event from
the register's own output net ``_05618_``, with a NAND2 and a NOR2 for the
keep term and an inverter for scan_en. Rerouted whole, that net left its
old M6 segment, so M6 and V5 changed. Its inverted copy ``_10864_`` runs
on M2 to M4 only, and the logic above takes it instead.

11.2 Group
----------

Group 28 stands at (21.7, 168.2) um, at the west edge of the core's top
band, beside the ingress and ordering counters and the configuration
read mux. Every cell that the change connects lies within 22 um of it
(Manhattan), as listed below. The next groups are 24 (45.5, 147.7)
and 19 (22.0, 127.7), 40 um away. One group holds the whole change, so
its new nets stay inside a box of about 15 x 15 um.

==========================================  ================  ============
Connected point                             Place (um)        From group
==========================================  ================  ============
u_ingress.field_seen                        (17.4, 155.0)     17.5
u_ingress.order_seen                        (13.0, 155.5)     21.4
same-frame inverter ``_26454_``             (20.1, 159.8)     8.7
~keep inverter ``_27418_``                  (17.1, 156.9)     15.9
STATUS select and ``_10247_`` (OR4 input)   (21.2, 160.7)     8.0
u_ingress.err_order[28], [29] (scan)        (18.4, 166.1)     5.5
leaf buffer clkbuf_leaf_37_clk_core_leaf    (17.8, 163.6)     8.5
==========================================  ================  ============

11.3 Clock
----------

The new flop joins clknet_leaf_37_clk_core_leaf, a BUFx5 leaf at (17.8,
163.6) um with 30 sinks, among them both clear_seen registers and the ERR_ORDER
counter bits. The leaf is on clk_core_leaf, the ungated branch of section
10.1, which the tree takes from the clk_core pin without a clock gate.
It therefore runs whenever clk_core runs, and clk_core must run during
every reset (interface specification, section 9.1). An event register,
the clear and a core reset all reach the new flop from registers that are
themselves on ungated leaves (30, 39 and 3 for the events, 37 for both
clear_seen registers, 87 and 132 for the core reset synchronizer), so no
input can change while its clock stands. The idle gated share gains one ungated register,
and the trunk report a sink on a leaf that it already counts.

11.4 Scan
---------

Every functional register of the top is on a chain, and the new one joins chain 85
between u_ingress.err_order[28] and u_ingress.err_order[29], both on the
same leaf and 5.5 um from the group. The AO22 takes err_order[28]'s output
as its scan input, and the new flop's output drives err_order[29]'s scan
input. The new flop takes the 47th place from scan_in[85], and the
chain grows from 406 to 407 cells, the longest of the top, and gains one
inversion, so the tester's patterns of chain 85 change from that place
on. The chain record of the new level adds that link, and the scan shift
check follows the multiplexer into the flop.

11.5 Timing
-----------

Before routing, the new paths were timed on the release 1.2 final
database with the edits applied and wires estimated from placement
(``make eco13-estimate``), and after it on the final stage's SPEF
(``make eco13-new-paths``). The least slack of each new endpoint, in ps,
is listed below for the change as built (run eco13-2).

==============================================  ========  ========  ========  ========
Endpoint and paths, mode                        Setup SS  Hold SS   Setup FF  Hold FF
==============================================  ========  ========  ========  ========
spare_g28_flop1 D, func                         +593.9    +85.7     +830.4    +38.0
spare_g28_flop1 D, shift (scan link)            --        +86.2     --        +37.7
err_order[29] SI, shift                         --        +51.1     --        +21.3
u_cfg.axi_rdata[2] D, paths through the OA22    +498.0    +142.4    +827.9    +52.3
u_cfg.axi_rdata[2] D, all paths                 +489.9    +118.2    +826.7    +47.9
==============================================  ========  ========  ========  ========

The least hold is the new flop's own loop, and the scan links keep at
least 21 ps at FF, far above the 5 ps goal, so no delay cell is needed.
The group's buffer stays free for a hold repair. The STATUS read path runs
from a clk_core register into a clk_cfg register, which captures one
clk_core period after launch at the earliest, and keeps about 694 ps of
setup at SS and 52 ps of hold at FF (design review, section 5.1). The paths through the OA22 that start at
the address ports lose 72.5 ps at SS against release 1.2, and the worst
path into u_cfg.axi_rdata[2] (+489.9 ps) runs through another input of the
OR4.

11.6 Routing and targets
------------------------

The ECO routes its touched nets alone, in a session where every other
net of the top is held as it stands. The router rebuilds each touched net
whole, so a net's old wire goes wherever it ran. The ten existing nets run
on M2 to M4 in release 1.2, and the route keeps to M2 to M4, so that M5 and
above, which carry the clock trunks, the power straps and the long
inter-region wires, keep their masks. Every new net is shorter than 25 um.
The masks that change are then M2 to M4 and V1 to V3 at most. Antenna
rules are met by jumping layers, without diodes. The nets touched are the
ten existing nets that gain or lose a pin (the two event nets ``_05610_``
and ``_05621_``, ``_10864_``, ``_11828_``, ``net1321``, ``_00413_``, the
leaf clock net, ``_09629_``, ``_10247_`` and group 28's tie net) and the
eight new nets, 18 in all, and one more for lane 6's clock pair (section
11.7). The level's own targets were set from the first version of the
change, with nine new nets, and stand in its configuration:

=================  =====  ======================================================
Figure             Max    Reason
=================  =====  ======================================================
cells_added        0      spare cells only
cells_removed      0      spare cells keep their instance names
cells_resized      0      no resizing in a metal-only change
cells_moved        0      base layers as in release 1.2
nets_rerouted      19     the touched nets of the first version, and no other
=================  =====  ======================================================

The goals are those of release 1.2. Equivalence of the final netlist with
the release 1.3 sources maps ``u_ingress.error_seen`` to
``spare_g28_flop1``.

11.7 Lane 6 clock pair
----------------------

With sign-off's extraction (extraction-1) in the final stage, lane 6's
free registers read 8.3 ps early against its gated ones at FF, over the 8
ps of the clock pairing check, and +0.6 ps at SS. The release 1.2 layout
reads the same with that extraction, while its own stages' extraction put
lane 6 at -4.3 ps. Pads cannot be resized in a metal-only change, so the
change delays the free pin by wire. The net ``clk_pad_lane6_free_net_3845``
between the last two pads of lane 6's free branch (a BUFx4 driving the
BUFx12 of the pin) is rerouted around a wall on M2 to M4 that stands for
the route only, from (83.1, 133.628) to (95.0, 133.672) um on the boundary
of the two rows of the pads. The net grows from 1.3 to 11.8 um, on M2 to
M4, and lane 6 reads +5.4 ps at SS and -5.7 ps at FF. A wire on the
BUFx4's output adds about 0.46 ps/um at SS and 0.25 ps/um at FF, so the
length that balances the two margins is about 10 um. With this net the
change reroutes 19 nets, the plan's limit.

12. Release 1.4
===============

Release 1.4 mends three defects of the RTL of every earlier release and
lays the lane and the top out again from their sources, with the release
1.1 and 1.3 functions in RTL. Nothing else in the function changes, and
the ports of both levels stay as they were.

12.1 Logic
----------

===================  ==========================================================
Unit                 Change
===================  ==========================================================
gpe_order,           A gate discarded at the skid head lowers the count of
gpe_calib            gates ahead of a waiting load only while the counted
                     gates reach into the skid buffer (section 5.2)
gpe_order            The candidate is the oldest held start while a timed
                     gate is held, and the release time moves by at most a
                     quarter of the range (section 5.3)
lane_queue           A passed bit per entry, and starts compared as
                     distances from the release time's octant (section 5.3)
lane_ctrl            need_clock asks for the gated clock only for a release,
                     a drop or an octant change of the release time
                     (section 6)
===================  ==========================================================

In synthesis the lane grows by 0.03% of its standard-cell area and the
top's own cells shrink by 0.2%, since one compare replaces three in the
release time.

12.2 Layout
-----------

Both levels are built with the flow of release 1.2 (section 10), spare
cells included, from one patched copy of the sources. The lane's outline
follows its area and comes to 250.398 x 21.600 um, 0.216 um wider than
before, so the strip between the lanes and the east edge narrows from
3.832 to 3.616 um. The top keeps its outline, pins, pin order, macro
places, power grid and bumps. The ECO levels of releases 1.1 and 1.3 are
no longer built, since the layout holds their functions.

13. Release 1.5
===============

Release 1.5 mends the comparison of start times, queued pulses and the
release time, which in every earlier release took distances modulo 2^48
and so could put a lane's pulses out of start order, or leave a queued
pulse undelivered, once starts rose by 2^47 or more within the latency
from issue to queue (section 5.3). It lays the lane and the top out
again. The top's ports stay as they were, and the lane gains two bits on
req_start and release_time and loses req_load.

13.1 Logic
----------

The changes by unit are listed below.

===================  ==========================================================
Unit                 Change
===================  ==========================================================
gpe_ingress          Two lap bits on each start at the order check, so that
                     starts lie on the time line modulo 2^50 (section 5.3)
gpe_calib,           Carry the 50-bit start
gpe_dispatch
gpe_order            The release time moves in every cycle, by at most an
                     octant of 2^47, and the first gate after a core reset
                     sets it as it enters; it moves at most every second
                     cycle while the candidate and the highest start lie
                     within its block of 2^43; a gate waits in the record
                     stage while its start lies four or five octants past
                     the release time of the next cycle, read from an octant
                     register loaded a cycle ahead (section 5.3)
lane_queue           Compares on the 50-bit line, marks far passed entries
                     and places a new passed pulse behind them, and marks a
                     new pulse passed by its octant alone; the rule for
                     pulses before the first release time is gone
                     (section 5.3)
gpe_lane             req_start and release_time widen to 50 bits; req_load,
                     which only repeated req_angle and req_start[31:0], and
                     its 64 input flip-flops are gone
lane_ctrl            50-bit release time register
===================  ==========================================================

In synthesis the lane's standard-cell area falls from 2,718.9 to 2,712.6
um2 and its scan flip-flops from 4,294 to 4,246, since the removed input
register outweighs the new bits. The top's own cells grow from 3,263.0 to
3,304.2 um2, with the two lap bits through the calibration pipeline and
the hold queue, the wider release time and its pipe to the lanes, and the
octant register's two compares.

13.2 Layout
-----------

Both levels are built with the flow of release 1.2 (section 10), spare
cells included, from one patched copy of the sources. The lane's outline
follows its area and comes to 249.804 x 21.600 um, 0.594 um narrower than
in release 1.4, so the strip between the lanes and the east edge widens
from 3.616 to 4.210 um. With four new pins and 64 fewer, the lane's west
edge holds 362 pins instead of 422. The top keeps its outline, pins, pin
order, macro places, power grid and bumps.

14. Release 1.6
===============

Release 1.6 mends two defects of the record-stage wait of release 1.5 in
gpe_order and lays the top out again. The lane, the top's ports and every
other unit stay as they were.

14.1 Logic
----------

The changes are listed below.

===================  ==========================================================
Signal               Change
===================  ==========================================================
same_frame_seen      Taken when a TWO_QUBIT gate that names one frame twice
                     leaves the record stage (rec_pop), so that a gate that
                     waits there counts once in ERR_SAME_FRAME
slot_timed           Leaves out the slot that issues in the cycle, so that
                     the gates that follow a held gate back to back trail
                     the release time no further than gates that issue at
                     once (section 5.3)
===================  ==========================================================

In synthesis the top comes to 21,812 cells and 33,404.9 um2 with its
macros, against 21,880 and 33,409.1 for release 1.5, and its estimated
worst path, from oldest_valid to the octant register, gains 76 ps.

14.2 Layout
-----------

The top is built again with the flow of release 1.2 (section 10) from the
patched sources. Its outline, pins, pin order, macro places, power grid and
bumps stay as they were. The lane's sources are unchanged, so its layout of
release 1.5 is used as it stands, byte for byte.
