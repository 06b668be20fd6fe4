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
(instance ``dut.u_lane0``).

=============  ==========  ==========================  =================
Level          Module      Instances                   Planned cells
=============  ==========  ==========================  =================
Top            vinca_gpe   1                           16,500
Lane           gpe_lane    u_lane0 to u_lane7          23,000 each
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
lane_fifo      8 x 112-bit asynchronous FIFO, Gray pointers, registered output
lane_ctrl      Credit return, drop counting, need_clock, waveform reset
               handling
=============  ==============================================================

QUEUE_DEPTH is the parameter that moves lane size most. It was planned at
12, and values from 8 to 16 are accepted. The first lane synthesis gave
16,118 cells at 12, far under the 23,000-cell estimate, so QUEUE_DEPTH is
set to 16, the value that comes nearest the estimate. The memories and library cells
below are used behind wrappers.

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
buffer at the end of the clk_cfg branch, beside the AXI ports. The AXI
budgets are taken against it, so an AXI master runs on the block's own
clk_cfg edges whatever phase the divider has.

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
listed below. Cycle 4 is the lane request cycle C.

=====  ============  ================================================================
Cycle  Where         Step
=====  ============  ================================================================
0      top           Skid register, field and order checks
1      top           Calibration SRAM read
2      top           Busy map check, hold or issue, credit taken
3      top           Frame SRAM read address, request registers toward the lane
4      top to lane   Request and frame word captured in the lane input register (C)
5-7    lane          Multiply, phase and amplitude (C + 1 to C + 3)
8      lane          Add, new frame word into the write-back register (C + 4)
9      lane to top   wb_valid, captured beside the frame SRAM (C + 5)
10     top           Frame SRAM write, busy bit cleared (C + 6)
=====  ============  ================================================================

The frame loop runs from the calibration read to the frame write. It
crosses the partition boundary twice and takes 10 cycles, which is the
limit. The busy bit holds a later gate on the frame until the write has
landed, so a frame read never meets a write of that frame in one cycle.

A pulse enters its lane queue at a fixed latency after C. The lane gives
it as the localparam QUEUE_LATENCY (cycles from C to the first cycle in
which the entry can be released), which must be at most 6. The top delays
the release time by the issue-to-queue latency of 2 + 6 = 8 cycles, so a
gate issued before a value of the release time was formed is in its queue
when the lane sees that value.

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

A frame load enters the ordering unit like a writing gate, with priority
over the new gate of that cycle, and travels the lane pipeline as op LOAD.
A calibration load is written in a cycle in which its bank is not read.
After it has waited 16 clk_core cycles, the calibration read stage takes no
new gate for one cycle, so the load lands within 18 cycles of reaching the
core side even under full-rate traffic on its bank.

5.3 Release time
----------------

The release time keeps each lane's pulses in start order. In each cycle the
candidate is the lower, modulo 2^48, of the oldest held gate's start time
and the highest start time accepted. The release time becomes the later of
its previous value and the candidate, so it never decreases, and it is sent
to the lanes through the 8-cycle delay of section 5.1. A lane releases the
earliest pulse of its queue when its FIFO has room and the pulse's start is
not later than the release time.

After a core reset the release time is undefined and no lane releases. The
first gate that passes the order check sets the highest start time and the
release time without a comparison. This avoids a comparison against the
reset value 0, which for start times in the upper half of the 48-bit range
would leave the release time stuck and let pulses leave out of order.

Two Murphi models, run by ``make model``, check these rules. One covers the
messages between the ordering unit and two lanes. The other runs the frame
loop cycle by cycle with the busy map and the hold queue.

5.4 Throughput
--------------

The engine issues one gate per cycle, 900 million gates per second, under
the condition given in the Vinca-GPE Interface Specification, section 6.4.
The condition follows from three limits of the plan. A gate waits while its
frame is busy, which lasts up to the 10-cycle frame loop. A TWO_QUBIT gate
with both frames in one lane needs two reads of one read port, which alone
would limit such traffic to 450 million gates per second. A lane drains one
pulse per clk_wg cycle, 500 million per second, so a burst to one lane
fills its 16 credits and then throttles the gate bus. The workload run of
the testbench keeps to the condition and reports ``FIGURE gate_rate_mgps``.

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
waveform reset synchronizer and the release check, some tens of flip-flops.
A lane's regional gate closes in every cycle in which the lane has no
work: no request in its pipeline, no release possible, no load and no
waveform reset being handled. A lane that holds pulses behind a waveform
generator that takes none keeps its gate closed, and only clk_core_free
watches for FIFO room.

The regional gates sit near the root, so their clock pins arrive early,
while a register at leaf latency would present its enable late. Each
enable therefore leaves a flip-flop placed beside its gate and reaches the
gate with no logic between them, in one clk_core cycle. The enable is set
one cycle ahead of the first edge that needs the clock. For a lane this is
the issue decision in cycle 2, which opens the gate for the request
registers at the end of cycle 3, and the gate stays open through the frame
write in cycle 10 and while need_clock is 1.

Each waveform clock enters on the east edge beside its lane and clocks only
the FIFO read side and the output registers of that lane.

The clock targets are listed in section 8, and the project's trunk report
measures them. Skew is taken within each domain with the top-to-lane paths
included. The gated share is measured with every lane drained and again with lanes
holding pulses behind waveform generators that take none. clk_cfg
flip-flops are not counted. The planning estimate in section 7.5 gives
about 88%.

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
release, clock, reset and scan pins, and its east edge carries clk_wg and
the pulse ports.

The top band fills the west part of the die. The calibration SRAMs form a
2 x 2 block above the keep-out, with their pins facing a shared channel
that holds their read registers. The frame SRAMs form two columns beside
the lane strips. Each SRAM sits level with its own lane, and its pins face
the frame channel between the columns. The ordering unit and dispatch lie
between the calibration block and the frame channel. The ingress lies on
the west edge above the keep-out, and the configuration logic under the
north edge. Every macro has a 2 um halo.

7.2 Area derivation
-------------------

The figures below are a planning estimate. First synthesis and a first
placement replace them with measured areas, and the outline is fixed at
RTL freeze.

==================  ===============================================================
Item                Estimate
==================  ===============================================================
Lane cells          23,000 x 0.13 um2 = 3,000 um2, at 58%: 5,170 um2
Top cells           16,500 x 0.12 um2 = 1,980 um2, plus about 4,600 hold buffers on
                    SRAM inputs (335 um2), 2,315 um2, at 53%: 4,370 um2
Calibration SRAMs   4 x 16.72 x 42.0 um = 2,809 um2
Frame SRAMs         8 x 8.36 x 28.0 um = 1,873 um2
SRAM halos          2 um on each side: 2,300 um2
Keep-out            0.15 x 0.25 of the die = 3.75%, 51.3 x 42.8 um = 2,190 um2
Die                 342 x 171 um = 58,500 um2
Lane strip          242 x 21.33 um (79 rows of 0.27 um) = 5,160 um2
Top band            100 x 171 um = 17,100 um2
==================  ===============================================================

The lane strips set the height (8 x 21.33 = 170.7 um). The top band's
width is set by what must sit side by side in it, not by its cell area.
The calibration block with halos takes 41.4 um, the two frame columns
24.7 um, and the channel for ingress, ordering and dispatch about 34 um.
At 77 um the band left only 10.8 um for that channel.

Utilization is standard-cell area (taps, tree and repair buffers
included) over the free core area, which is the core less macros, lane
partitions, halos and the keep-out. The project's own script measures it,
because sign-off counts the bounding box. In the lane the estimate gives
3,000 / 5,160 = 58%. In the top band the free area is 17,100 - 2,190 -
4,682 - 2,300 = 7,930 um2, and the estimated cell area of 2,315 um2 fills
29% of it. At this outline the top will therefore measure well below its
starting utilization of 53%. The first top placement measures the figure,
and the outline is settled against it at RTL freeze.

7.3 Pins
--------

Pins are placed by edge as listed below. Pins on the east and west edges
use the horizontal layers M4 (48 nm pitch) and M6 (64 nm), and pins on the
north and south edges the vertical layers M5 (48 nm) and M7 (64 nm).

=====================  ==============================================  ====  ============
Edge                   Pins                                            Pins  Edge length
=====================  ==============================================  ====  ============
Top west               gate_valid, gate_data, gate_ready, above the    98    128 um
                       keep-out
Top north              axi_*, clk_cfg_out, over the top band           115   100 um
Top south              clk_core, resets, scan_en, scan_in, scan_out,   172   48.7 um
                       between the keep-out and lane 0
Top east               clk_wg<i> and pulse<i>_* in lane order          920   171 um
Lane west              Request, frame word, write-back, release,       419   21.33 um
                       credits, clocks, resets, scan
Lane east              clk_wg, pulse_valid, pulse_data, pulse_ready    115   21.33 um
=====================  ==============================================  ====  ============

The lane's west edge is the densest. Its 21.33 um offer 444 M4 and 333 M6
tracks, and its 419 pins take 54% of them. The first lane placement
checks that the pins can be reached, and the pin script spreads them over
both layers.

7.4 Routing and power
---------------------

Signals route up to M7 at the top and up to M6 in the lanes. The top may
cross a lane on M7. M8 and M9 carry power.

The lane grid has M1 and M2 rails and M5 and M6 straps, and its M6 straps
are its supply pins. The top grid has M8 and M9 straps over the whole die,
stacked down to the lane pins and to M5 and M6 straps in the top band. It
is fed from a bump array of 50 um pitch for each rail, which gives about
seven columns by three rows per rail on this die. Each bump is modelled as
the M9 strap area under a 16 um pad. A bump column lies over the frame SRAM
columns, which carry 16 mW of SRAM power in a narrow strip.

The static drop limit of 3% per rail is shared between the levels, because
their drops add. The top takes 2.5% and the lane 0.5%. Each 256x64 SRAM is
taken at 3 mW and each 64x64 SRAM at 2 mW. At about 1.6 W/mm2 the die draws
about 94 mW, of which the SRAMs take 28 mW.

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
about 88% with the gate bus idle.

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
SLVT cells, each level                       28% max             Project script
Starting utilization, top / lane             53% / 58%           Utilization script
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
nine clk_core chains, which hold QUEUE_DEPTH 16 with room to spare. The lane declares its own scan ports in its
RTL.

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
                      calibration load under full-rate traffic on one bank
test=backpressure     One-lane burst, gate_ready backpressure, stalled waveform generators,
                      credits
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
