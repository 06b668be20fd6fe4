.. ==========================================================================
.. interface.rst    Ports, registers and boundary behaviour
.. ==========================================================================

==================================
Vinca-GPE Interface Specification
==================================

1. Design
=========

Vinca-GPE turns decoded quantum gates into timed pulse commands for eight
drive lines. Each gate names a qubit, a gate type, an angle and a 48-bit
start time. The engine reads the gate's calibration record, reads and
updates the phase frames that the record names, and sends a 112-bit pulse
command to the waveform generator of the qubit's lane. Calibration records
and frames are loaded over AXI4-Lite.

The top level is ``vinca_gpe``. It contains eight instances of the lane
partition ``gpe_lane`` (``u_lane0`` to ``u_lane7``), one per drive line.
Each lane serves 16 qubits (lane = qubit[6:4]) and owns 64 frames.

The engine is reset per clock domain and has three clock families: clk_core
(900 MHz), clk_cfg (450 MHz, divided from clk_core on the block) and
clk_wg0 to clk_wg7 (500 MHz, asynchronous). Every figure on this page is
exact unless it is given as a bound.

2. Ports
========

2.1 Top level
-------------

The ports of ``vinca_gpe`` are listed below. All signals are active high
unless the name ends in ``_n``. The edge is the side of the die that
carries the pin.

=======================  =====  =====  ============  =====  =====================================
Port                     Dir    Width  Clock         Edge   Function
=======================  =====  =====  ============  =====  =====================================
clk_core                 in     1                    South  Core clock, 1.111 ns
clk_wg0 .. clk_wg7       in     1 ea.                East   Waveform clocks, 2.000 ns
clk_cfg_out              out    1                    North  clk_cfg, forwarded (section 6.3)
rst_core_n               in     1      async         South  Core reset
rst_cfg_n                in     1      async         South  Configuration reset
rst_wg0_n .. rst_wg7_n   in     1 ea.  async         East   Waveform-side reset of lane *i*
gate_valid               in     1      clk_core      West   Gate offered
gate_data                in     96     clk_core      West   Gate word (section 3.1)
gate_ready               out    1      clk_core      West   Gate can be accepted (registered)
axi_awvalid              in     1      clk_cfg       North  Write address valid
axi_awready              out    1      clk_cfg       North  Write address ready
axi_awaddr               in     16     clk_cfg       North  Write byte address
axi_wvalid               in     1      clk_cfg       North  Write data valid
axi_wready               out    1      clk_cfg       North  Write data ready
axi_wdata                in     32     clk_cfg       North  Write data
axi_wstrb                in     4      clk_cfg       North  Write byte enables
axi_bvalid               out    1      clk_cfg       North  Write response valid
axi_bready               in     1      clk_cfg       North  Write response ready
axi_bresp                out    2      clk_cfg       North  OKAY (0), SLVERR (2) unmapped
axi_arvalid              in     1      clk_cfg       North  Read address valid
axi_arready              out    1      clk_cfg       North  Read address ready
axi_araddr               in     16     clk_cfg       North  Read byte address
axi_rvalid               out    1      clk_cfg       North  Read data valid
axi_rready               in     1      clk_cfg       North  Read data ready
axi_rdata                out    32     clk_cfg       North  Read data
axi_rresp                out    2      clk_cfg       North  OKAY (0), SLVERR (2) unmapped
pulse<i>_valid           out    1      clk_wg<i>     East   Pulse command valid, lane *i*
pulse<i>_data            out    112    clk_wg<i>     East   Pulse command (section 3.4)
pulse<i>_ready           in     1      clk_wg<i>     East   Waveform generator takes the command
scan_en                  in     1                    South  Scan shift enable
scan_in                  in     96                   South  Scan chain inputs
scan_out                 out    96                   South  Scan chain outputs
=======================  =====  =====  ============  =====  =====================================

The AXI outputs, gate_ready and the pulse outputs come from registers.
Chains 10i to 10i + 9 belong to lane i, and chains 80 to 95 belong to the
top. The chains are stitched in layout, so in the RTL every scan_out
bit is 0 and scan_en only opens the clock gates and selects the shift
clocking of clk_cfg.

The port budgets below count from the mean arrival of each port's clock at
the block's registers. For the AXI ports this is clk_cfg at the AXI
registers, not clk_cfg_out at its pin (section 6.3). Every port is driven
by a ``BUFx4_ASAP7_75t_R`` and loaded with 5 fF.

=======================  =========  ===========  ============
Ports                    Clock      Input delay  Output delay
=======================  =========  ===========  ============
gate_valid, gate_data    clk_core   450 ps
gate_ready               clk_core                500 ps
axi_*                    clk_cfg    1,000 ps     1,000 ps
pulse<i>_*               clk_wg<i>  900 ps       900 ps
All ports in shift mode  10 ns      30%          30%
=======================  =========  ===========  ============

2.2 Lane partition
------------------

The ports of ``gpe_lane`` are listed below. The lane has one parameter,
QUEUE_DEPTH, set to 16. At lane level clk_core and clk_core_free are one
clock.

===============  ===  =====  =============  ==================================================
Port             Dir  Width  Clock          Function
===============  ===  =====  =============  ==================================================
clk_core         in   1                     Gated clk_core from the lane's regional gate
clk_core_free    in   1                     Ungated clk_core
clk_wg           in   1                     Waveform clock of this lane
rst_core_n       in   1      clk_core       Core reset, already synchronized by the top
rst_wg_n         in   1      async          Waveform reset pin, raw
req_valid        in   1      clk_core       Request this cycle
req_op           in   3      clk_core       Operation (table below)
req_frame        in   6      clk_core       Frame number in this lane
req_start        in   50     clk_core       Start time on the time line of section 4.6, as two lap bits above the gate's 48 bits
req_angle        in   32     clk_core       Angle, new frequency or frame B increment
req_amplitude    in   16     clk_core       Record amplitude (signed)
req_envelope     in   8      clk_core       Record envelope
req_duration     in   16     clk_core       Record duration
req_offset       in   16     clk_core       Record phase offset
frame_rdata      in   64     clk_core       Frame word of req_frame, same cycle as req_valid
wb_valid         out  1      clk_core       Write-back valid (registered)
wb_frame         out  6      clk_core       Frame written back
wb_data          out  64     clk_core       New frame word
release_time     in   50     clk_core_free  Release time from the top on the same time line (ungated register)
release_valid    in   1      clk_core_free  Release time is defined
credit_return    out  1      clk_core_free  One queue entry freed this cycle
pulse_dropped    out  1      clk_core_free  One pulse dropped this cycle
need_clock       out  1      clk_core_free  A release or a drop is possible, or the release time enters a new octant (2^47) of its 2^50 range
wg_in_reset      out  1      clk_core_free  Waveform side in reset
pulse_valid      out  1      clk_wg         Pulse command valid (registered)
pulse_data       out  112    clk_wg         Pulse command (registered)
pulse_ready      in   1      clk_wg         Waveform generator takes the command
scan_en          in   1                     Scan shift enable
scan_in          in   10                    Chains 0 to 8 on clk_core, chain 9 on clk_wg
scan_out         out  10                    Tied to 0 in the RTL
===============  ===  =====  =============  ==================================================

The request operations are listed below. For each operation the lane reads
only the fields listed.

====  =========  ====================================================  ===========
Code  Name       Fields read                                           Write-back
====  =========  ====================================================  ===========
0     PULSE      frame, start, angle, amplitude, envelope,             no
                 duration, offset
1     VIRTUAL_Z  frame, angle                                          yes
2     FREQ_SET   frame, start, angle                                   yes
3     TQ_PULSE   frame (frame A), start, amplitude, envelope,          yes
                 duration, offset
4     TQ_ADD     frame (frame B), angle (shifted increment B)          yes
5     LOAD       frame, start[31:0], angle (the frame word)            yes
====  =========  ====================================================  ===========

A request presented in cycle C is captured at the end of C together with
frame_rdata. For an operation with a write-back, wb_valid is 1 in cycle
C + 5, exactly once, and wb_data holds the frame word of section 4 after
the operation. credit_return is 1 in each cycle in which a queue entry
leaves the queue, towards the FIFO or dropped. pulse_dropped is 1 once for
each dropped pulse. For a pulse dropped from the queue it comes with
credit_return, and for a pulse dropped from the FIFO it comes alone,
because that entry's credit was returned when it entered the FIFO. The lane
releases nothing while release_valid is 0.

3. Words
========

3.1 Gate word
-------------

The gate word is carried on gate_data as shown below.

=======  ===========  ========================================
Bits     Field        Use
=======  ===========  ========================================
[95:90]  reserved     Must be 0 (section 4.6)
[89:87]  gate type    Low bits of the record index
[86:80]  qubit        High bits of the record index, lane = qubit[6:4]
[79:48]  angle        Operand of the action (section 4)
[47:0]   start        Start time in waveform sample periods
=======  ===========  ========================================

3.2 Calibration record
----------------------

A calibration record is a 64-bit word with the fields below. The record of
a gate has index {qubit, gate type} (10 bits, 1,024 records). It is held in
bank index[9:8] (qubit[6:5]) at row index[7:0].

=======  ============  ==============================================
Bits     Field         Use
=======  ============  ==============================================
[63:62]  action        0 PULSE, 1 VIRTUAL_Z, 2 FREQ_SET, 3 TWO_QUBIT
[61:54]  envelope      Copied to the pulse command
[53:38]  amplitude     Signed, 16 bits
[37:22]  duration      Copied to the pulse command
[21:16]  frame         Frame number in the qubit's lane
[15:0]   offset        Phase offset
=======  ============  ==============================================

3.3 Frame word
--------------

Each lane holds 64 frames. A frame is addressed as {lane, frame} and holds
the word below.

=======  ==================  =====================
Bits     Field               Format
=======  ==================  =====================
[63:32]  frequency           Unsigned, modulo 2^32
[31:0]   accumulated phase   Unsigned, modulo 2^32
=======  ==================  =====================

3.4 Pulse command
-----------------

The pulse command is carried on pulse<i>_data as shown below.

=========  ===========  ===========================================
Bits       Field        Value
=========  ===========  ===========================================
[111:64]   start        Gate start time
[63:40]    phase        phase32[31:8] of section 4
[39:24]    amplitude    Signed, 16 bits
[23:16]    envelope     Record envelope
[15:0]     duration     Record duration
=========  ===========  ===========================================

4. Actions
==========

4.1 Arithmetic
--------------

Every phase and frequency sum and product is taken modulo 2^32 on unsigned
values, and a product keeps its low 32 bits. In the formulas below, t32 is
start[31:0], freq and acc are the frequency and accumulated phase of a
frame before the gate, and offset is the record's phase offset. The lane of
a gate is L = qubit[6:4], and its frame is F = (L, record frame).

4.2 PULSE
---------

A PULSE action sends one pulse to lane L and leaves the frame unchanged.

.. code-block:: text

   phase32   = freq_F * t32 + acc_F + {offset, 16'b0}
   phase     = phase32[31:8]
   product   = amplitude * angle                       (16 x 32 bits, signed)
   amplitude = saturate16((product + 2^29) >>> 30)

The angle is a signed Q2.30 number (2^30 is 1.0), and ``>>>`` is an
arithmetic shift. saturate16 clamps to the range -32768 to 32767. Envelope
and duration are copied from the record.

4.3 VIRTUAL_Z
-------------

A VIRTUAL_Z action adds the angle to the frame's phase and sends no pulse.

.. code-block:: text

   acc_F = acc_F + angle

4.4 FREQ_SET
------------

A FREQ_SET action changes the frequency and keeps the phase continuous at
the gate's start time. It sends no pulse.

.. code-block:: text

   acc_F  = acc_F + (freq_F - angle) * t32
   freq_F = angle

4.5 TWO_QUBIT
-------------

A TWO_QUBIT action sends one pulse to lane L and updates two frames. Frame A
is F. Frame B and its increment are carried in the angle.

.. code-block:: text

   A         = (L, record frame)
   B         = (angle[31:29], angle[28:23])
   phase32   = freq_A * t32 + acc_A                     (acc_A before the gate)
   phase     = phase32[31:8]
   amplitude = record amplitude, unscaled
   acc_A     = acc_A + {offset, 16'b0}
   acc_B     = acc_B + {angle[22:0], 9'b0}

Envelope and duration are copied from the record. When A and B are the
same frame (same lane and frame number), the gate is not executed. It sends
no pulse, writes no frame and is counted in ERR_SAME_FRAME.

4.6 Checks at the gate bus
--------------------------

Every gate accepted at the gate bus is counted in GATE_COUNT. The checks
below follow.

* A gate with a nonzero reserved field is accepted and discarded. It is
  counted in ERR_FIELD and takes no part in the order check.
* Every other gate is compared with the highest start time accepted so far.
  Start a is earlier than b when (b - a) mod 2^48 lies in [1, 2^47). A gate
  whose start is earlier is executed normally and counted in ERR_ORDER, and
  the highest start time keeps its value. Otherwise its start becomes the
  highest start time.
* The first such gate after a core reset sets the highest start time
  without a comparison and is never an order error.

Each new highest start lies at most 2^47 after the one before, so the
highest starts follow one time line that continues past 2^48, and every
start lies on it at the highest start or less than 2^47 before it. The
release time and the start order of sections 5.2 and 5.3 are taken on
this time line.

A TWO_QUBIT gate that names one frame twice is order-checked like any
other gate, so it can count in ERR_ORDER as well as in ERR_SAME_FRAME.

5. Ordering and Release
=======================

5.1 Frame order
---------------

Frames behave as if every gate and every frame load were applied one at a
time in the order in which they were accepted. A gate reads its frames
after every earlier accepted gate on those frames has written them, and
before any later gate on them. Gates on other frames may pass a gate that
waits for its frame, but this changes only timing. For a TWO_QUBIT gate
both frames follow this rule, and later gates on either frame see both of
its updates. The place of a frame load in this order is given in section
8.

In the cycle after a TWO_QUBIT gate with both frames in one lane issues, no
gate issues, so such gates that wait on each other fill the hold queue
faster than other gates. Five of them back to back on one pair of frames,
followed by gates that can issue, already take gate_ready low twice
(section 6.1).

5.2 Release of pulses
---------------------

Each lane keeps up to QUEUE_DEPTH (16) pulses in start-time order and
passes them through an 8-entry FIFO to its pulse port. The command shown
on pulse<i>_data takes one of the 8 entries until it is delivered. The top
keeps a release time and a lane releases the earliest pulse of its queue
when the FIFO has room and the release time has reached the pulse's start.
A pulse that the release time has reached stays releasable however far the
release time then moves.

The release time is formed from two values, the highest start time of the
gates that have entered the ordering unit and the start time of the oldest
gate held there. A gate that has been accepted but waits ahead of the
ordering unit, for example for a queue credit, does not raise it. While a
gate is held the release time follows the start of the oldest held gate,
which is never later than the highest start, and otherwise the highest
start. It never decreases and moves by at most 2^47 in a cycle, so it
keeps pace with the highest start and follows a larger rise, as after a
held gate, in steps of 2^47. The lanes see it delayed by the latency from
issue to queue. It is undefined from a core reset until the first gate
that passes the order check, which sets it to that gate's start, and no
lane releases while it is undefined. With the gate bus idle
and no gate held, the release time reaches the highest start time, so
every queued pulse is delivered as its waveform generator takes it. A lane with queued pulses
offers the first on pulse<i>_valid within 32 clk_core cycles of the last
acceptance when no gate is held.

5.3 Pulse order on each lane
----------------------------

The rules below hold for each lane on its own, between two core resets.
Accepted pulses are those of executed PULSE and TWO_QUBIT gates whose
qubit belongs to the lane. Delivered pulses are transfers on
pulse<i>_valid and pulse<i>_ready.

* When the gate bus delivers start times in nondecreasing order, the lane
  delivers its pulses in nondecreasing start order. Pulses with equal start
  times leave in a free order. Start order is the order on the time line of
  section 4.6, also for pulses 2^47 or more apart.
* A gate whose start is earlier than the highest (an order error) is
  executed. Its pulse enters the queue in start order and leaves as soon as
  the FIFO has room, since its start is never later than the release time.
  It can therefore leave after pulses of its lane with later starts that
  had been released before it arrived. The other pulses keep the order of
  the first rule.
* Every accepted pulse is delivered once or dropped once, never both. When
  the lane has drained, delivered + dropped = accepted, where dropped is
  the lane's DROP_COUNT.

6. Transfers and Throughput
===========================

6.1 Gate bus
------------

A gate is accepted at each rising edge of clk_core at which gate_valid and
gate_ready are both 1. gate_data is sampled only then, and a gate that has
not been accepted may be changed or withdrawn. gate_ready comes from a
register and a two-entry skid buffer, so it never depends on gate_valid in
the same cycle.

gate_ready falls when the pipeline cannot take more gates. This happens when
the hold queue (8 entries) holds 8 gates, or 7 and the gate that entered the
ordering unit in the cycle before, whether or not that gate can issue, when
the pulse lane of the next gate has no queue credit, while the start of
the next gate lies four or five octants (2^47 each) past the octant of the
release time on the time line of section 4.6, for one cycle when a frame
load enters the ordering unit, for one cycle when a waiting calibration
load takes its bank, and while the core is in reset. A frame load in the
ordering unit counts as a gate here.

While no gate is held, the release time trails the next gate's start by
at most the rises of three gates, or by less than 2^47 + 2^43 in a cycle
in which it holds at small steps, so it is never that far behind. This
also holds behind a gate that has been held and has issued, while the
gates that follow it back to back pass through the hold queue for a cycle
each. Where gates have waited on their frames at the same time, n gates
that follow can wait in the hold queue for their turn to issue until the
gate bus pauses. The release time then trails by the rises of n + 2
gates, and a gate can wait once they exceed 3 x 2^47. Each cycle of waiting
lets one of the n gates go, so the wait lasts at most n - 1 cycles in all
(one cycle for n = 2 at rises above 3 x 2^45). Larger rises can also make
a gate wait while a gate is held (section 5.2).

6.2 Pulse ports
---------------

A pulse command is delivered at each rising edge of clk_wg<i> at which
pulse<i>_valid and pulse<i>_ready are both 1. Once
pulse<i>_valid is 1, it and pulse<i>_data hold until the command
is delivered or the lane's waveform side enters reset.

6.3 clk_cfg_out
---------------

clk_cfg_out carries clk_cfg, the clock of every AXI port. An AXI master
must launch and sample on its rising edges. clk_cfg is made by a clock gate
that passes every second clk_core pulse, so it is high for half a clk_core
period and low for one and a half, with a period of 2.222 ns. In shift mode
it passes every clk_core pulse. It runs through every reset. When
rst_cfg_n is asserted, the divider restarts and one clk_cfg cycle can last
three clk_core periods (3.333 ns) instead of two. No clk_cfg cycle is
shorter than two clk_core periods (2.222 ns), and no high pulse differs
from a clk_core high phase, so the output never glitches.

clk_cfg_out leaves through a clock buffer at the end of the clk_cfg branch.
Its edge at the pin is therefore offset from the mean arrival of clk_cfg at
the AXI registers, from which the AXI budgets count, by the skew of the
port's own branch.

6.4 Throughput
--------------

The engine accepts one gate per clk_core cycle, 900 million gates per
second, for as long as every condition below holds.

* No gate waits on a frame. A gate waits when one of its frames has a write
  in flight, that is, when a gate or frame load accepted fewer than 8
  clk_core cycles earlier writes it. The second frame read of a TWO_QUBIT
  gate whose frames lie in one lane counts as a wait of one cycle.
* No lane is sent pulses faster than its waveform generator takes them.
  Over any interval the gates with a pulse for lane *i* exceed the rising
  edges of clk_wg<i> in it by at most one, and pulse<i>_ready stays 1.
* No load commits and no reset is asserted.

Gates that follow several gates that waited on their frames at the same
time can still wait for the release time after the last of those waits
has ended, for at most one cycle for each gate beyond the first that then
waits in the hold queue for its turn, and only while starts rise by more
than 3 x 2^47 over n + 2 gates, where n counts those gates (section 6.1).

7. Configuration Registers
==========================

7.1 Register map
----------------

The registers are 32 bits wide at byte offsets on the AXI4-Lite port, and
address bits [1:0] are ignored. The counters live in the clk_core domain
and are 32 bits wide and wrap.

=============  ===============  ===========  ============================================
Offset         Name             Access       Contents
=============  ===============  ===========  ============================================
0x0000         ID               RO           0x56475031
0x0004         STATUS           RO           [0] core in reset, [1] load busy,
                                             [2] error seen, [15:8] waveform side of
                                             lane *i* in reset
0x0008         CTRL             WO, reads 0  [0] write 1 to clear the three error counters
                                             and STATUS[2]
0x0010         ERR_FIELD        RO           Gates with a nonzero reserved field
0x0014         ERR_SAME_FRAME   RO           TWO_QUBIT gates that name one frame twice
0x0018         ERR_ORDER        RO           Gates whose start was earlier than the highest
0x001C         GATE_COUNT       RO           Gates accepted at the gate bus
0x0020 + 4i    DROP_COUNT<i>    RO           Pulses of lane *i* dropped by a waveform reset
0x0100         LOAD_DATA_LO     RW           Staged word [31:0]
0x0104         LOAD_DATA_HI     RW           Staged word [63:32]
0x0108         LOAD_ADDR        RW           [9:0] record index, or {lane, frame} in [8:0]
0x010C         LOAD_CMD         WO, reads    Write 1 to commit a calibration load,
                                busy in [0]  2 to commit a frame load
=============  ===============  ===========  ============================================

Unlisted bits read 0. Every counter clears on a core reset. CTRL[0] clears
ERR_FIELD, ERR_SAME_FRAME and ERR_ORDER only. GATE_COUNT and DROP_COUNT
clear only on a core reset.

STATUS[2] (error seen) reads 1 once ERR_FIELD, ERR_SAME_FRAME or ERR_ORDER
has counted an event since the last clear, and 0 otherwise. It is a
clk_core register, set in the clk_core cycle in which a counter counts and
cleared in the cycle in which the three counters clear. It therefore reads
1 exactly when one of them has counted an event since the last CTRL[0]
clear or core reset, also after that counter has wrapped to 0. A CTRL[0]
write of 1 and a core reset clear it, and a configuration reset alone
leaves it, as it leaves the counters. Releases 1.2 and earlier read
STATUS[2] as 0.

7.2 Access rules
----------------

* Write address and write data may arrive in either order or together. A
  write executes at the later of its two handshakes, and its B response is
  given in the next clk_cfg cycle. A LOAD_CMD write that commits a load is
  the exception (section 7.3).
* The data of a read is given in the clk_cfg cycle after its address
  handshake. A read returns the value that the register holds before the
  clk_cfg edge of its address handshake, so it does not see a write that
  executes, or a load that lands, at that edge.
* One write and one read are open at a time. axi_arready is 1 while no
  read data waits to be taken. axi_awready and axi_wready are 1 until their
  own handshake and again within 2 clk_cfg cycles after the B response is
  taken, and both are 0 while a load is busy.
* An access to a mapped offset answers OKAY. This includes a read of a
  write-only register and a write to a read-only register, which is
  ignored. An access to an unmapped offset answers SLVERR (section 7.4).
* axi_wstrb is honoured on LOAD_DATA_LO, LOAD_DATA_HI and LOAD_ADDR. A
  write to CTRL or LOAD_CMD takes effect only when axi_wstrb[0] is 1.
* A LOAD_CMD write commits a load only when its value, with the bytes whose
  strobe is 0 read as 0, is exactly 1 or 2. Any other LOAD_CMD write is
  ignored.
* A read of a counter or of STATUS[2] returns its value at one clk_core
  cycle between the read's address handshake and its data. An event counted
  before the clk_cfg cycle of the handshake is always seen, and one counted
  in that cycle may or may not be.
* A counter counts a gate at the clk_core edge after the one at which the
  gate is accepted (GATE_COUNT), leaves the skid buffer (ERR_FIELD,
  ERR_ORDER) or is dropped at the entry of the ordering unit
  (ERR_SAME_FRAME). While a gate waits for a queue credit, no gate behind
  it reaches the ordering unit and at most two leave the skid buffer, apart
  from gates with a nonzero reserved field, which leave it as they reach
  its head. The others are counted in the error counters only when that
  wait ends.
* Events in the clk_cfg cycle in which a clear is applied may or may not be
  counted, and such an event sets STATUS[2] exactly when it is counted. A
  read whose address handshake follows the B response of the CTRL write
  returns no event from before the clear, and STATUS[2] then reads 0 unless
  a later event has been counted.

7.3 Loads
---------

A load writes one whole 64-bit word. Software writes LOAD_DATA_LO,
LOAD_DATA_HI and LOAD_ADDR, then LOAD_CMD. A calibration load writes
{LOAD_DATA_HI, LOAD_DATA_LO} as record LOAD_ADDR[9:0]. A frame load writes
it as the frame word of lane LOAD_ADDR[8:6], frame LOAD_ADDR[5:0].

The load is busy from the LOAD_CMD write until it has landed in its SRAM.
Then the B response of the LOAD_CMD write is given. While a load is busy,
STATUS[1] and LOAD_CMD[0] read 1, and they read 0 from the cycle in which
the B response is given. Every write is held (axi_awready and axi_wready
stay 0) until the load lands, and reads stay available. The staging
registers keep their values after a load, so a word can be loaded to
several addresses by rewriting LOAD_ADDR alone.

A load waits until the gates that were past the gate bus when it reached
the core side have moved on, so that they see the old word. Those gates
move only while the pipeline moves. The pipeline is held while a gate ahead
of the load waits for a queue credit or for the release time (section 6.1),
or while the core is in reset. A full hold
queue slows it but does not hold it. Each bound below counts from the later
of the point that it names and the cycle from which the pipeline ahead of
the load moves again.

* A calibration load is written in a cycle in which its bank is not read.
  Once it has waited 16 clk_core cycles and the gates ahead of it have been
  read, the calibration read stage takes no gate for one cycle, so traffic
  on its bank cannot starve it. Its B response is given within 32 clk_core
  cycles of the handshake at which the LOAD_CMD write executes, because at
  most 3 gates ahead of it are unread and each can wait 9 cycles for a
  place in a full hold queue.
* A frame load enters the ordering unit with priority over the new gate of
  that cycle and waits, like a gate, for earlier writes of its frame. Its B
  response is given within 142 clk_core cycles of the handshake. The bound
  allows for 13 gates on its frame ahead of it (5 between the gate bus and
  the ordering unit, 8 in it) that issue 9 cycles apart, as TWO_QUBIT gates
  with both frames in one lane do, and for later such gates on other frames
  delaying the last 6 of them and the load by a cycle each.

Without backpressure, a calibration load landed 5 clk_core cycles and a
frame load 13 cycles after reaching the core side in a smoke simulation of
the RTL. These are not sign-off figures.

7.4 Responses
-------------

Address bits [15:2] of axi_awaddr and axi_araddr are decoded, and bits
[1:0] are ignored. The mapped offsets are those of the register map, as
listed below. Every other offset is unmapped.

=================  ===============================================
Offsets            Registers
=================  ===============================================
0x0000 to 0x0008   ID, STATUS, CTRL
0x0010 to 0x001C   ERR_FIELD, ERR_SAME_FRAME, ERR_ORDER, GATE_COUNT
0x0020 to 0x003C   DROP_COUNT0 to DROP_COUNT7, both ends included
0x0100 to 0x010C   LOAD_DATA_LO, LOAD_DATA_HI, LOAD_ADDR, LOAD_CMD
=================  ===============================================

Offset 0x000C, offsets 0x0040 to 0x00FC and offsets from 0x0110 up are
unmapped. An access to one of them answers SLVERR (2) on axi_bresp or
axi_rresp. Its read data is 0, its write changes nothing, and its handshake
timing is that of a mapped access. The response of a read follows its own
address, so an unmapped read followed at once by a mapped one answers
SLVERR and then OKAY. The response of a write follows the address of that
write, whichever of its two handshakes came first. Every write is held
during a load (section 7.3), an unmapped one too, and answers once the load
has landed. axi_bresp and axi_rresp are 0 after a configuration reset.

Release 1.0 of the engine answers OKAY to every access, unmapped offsets
included, and reads unmapped offsets as 0. SLVERR is given from release 1.1
on.

8. Requests on One Resource
===========================

The table below gives the outcome wherever two requests can meet on one
address or resource. Every outcome that is not listed as free is exact.

==============================  ====================================================
Case                            Outcome
==============================  ====================================================
Gate and frame load on one      Gates accepted before the LOAD_CMD write's address
frame                           handshake see the old word. Gates accepted after its
                                B response see the loaded word. For a gate accepted
                                in between the order is free, but the load takes one
                                place in the frame order of section 5.1, and each
                                gate sees a whole word.
Calibration load and a read     The same rule with the record in place of the frame.
of its record                   A gate never sees half a record.
Two writes to one frame         Applied in acceptance order (section 5.1). A gate
                                that reads the frame sees every earlier write.
TWO_QUBIT naming one frame      Not executed. No pulse, no frame write,
twice                           ERR_SAME_FRAME + 1.
TWO_QUBIT with both frames in   Executed in two issue cycles. Both frames are
one lane                        released together once both writes have landed.
Equal start times in one lane   Delivery order free.
Gate earlier than the highest   Executed, ERR_ORDER + 1, pulse may leave after later
start                           pulses of its lane (section 5.3).
Two loads                       The second LOAD_CMD write is held until the first
                                load lands.
Read and a write or load on     The read returns the value from before the edge of
one register                    its address handshake (section 7.2).
Load while the core is in       Waits until the core leaves reset, then lands.
reset
==============================  ====================================================

9. Resets
=========

9.1 Effect of each reset
------------------------

Each clock domain has its own active-low reset pin. Each pin passes through
two plain flip-flops on its own clock, so both its assertion and its release
are clocked, and every other register is reset synchronously. Every clock
must run while any reset is asserted. A reset shorter than its minimum
length is not allowed. The minimum lengths, and what each reset clears and
keeps, are listed below.

================  ==============  ==========================================  ==========================================
Reset             Minimum length  Clears                                      Keeps
================  ==============  ==========================================  ==========================================
rst_core_n        16 clk_core     Ingress, busy map, hold queue, highest      Calibration and frame SRAMs, the cfg
                  cycles          start, release time, credits, every lane's  registers and staging, AXI traffic
                                  queue and FIFO, all counters, STATUS[2],
                                  and each lane's waveform side with it
rst_cfg_n         16 clk_core     AXI slave, open accesses, staging           All core state and traffic, counters,
                  cycles (8       registers, CTRL                             STATUS[2], SRAM contents, clk_cfg (it
                  clk_cfg)                                                    keeps running)
rst_wg<i>_n       16 clk_wg<i>    Waveform side of lane *i*, and every pulse  Frames and their updates, other lanes,
                  cycles          of lane *i* in its queue and FIFO or        the gate bus, counters other than
                                  arriving in its queue while the reset is    DROP_COUNT<i>
                                  handled. Each is counted in
                                  DROP_COUNT<i> and its credit returned
================  ==============  ==========================================  ==========================================

The two sides of a lane's FIFO are reset as a pair. The core reset reaches
the waveform side through a synchronizer on clk_wg<i>, and the waveform
reset reaches the core side through a synchronizer on clk_core. Neither
side leaves reset until the other side is in reset too. The minimum lengths
cover this round trip, so a reset of minimum length ends at its own clock's
pace.

9.2 Ports during and after reset
--------------------------------

No port accepts a transfer while the logic behind it is in reset. The
bounds below are counted in rising edges of the named clock after the reset
pin changes.

==============  ================================  ===============================================
Reset           During the reset                  After the reset ends
==============  ================================  ===============================================
rst_core_n      gate_ready is 0 from at most 3    gate_ready is 1 by the 4th rising edge of
                clk_core cycles after the pin     clk_core after the pin rises, unless a cause
                falls. Every pulse<i>_valid       of section 6.1 holds. Every pulse<i>_valid is
                is 0 from at most 6 clk_wg<i>     0 until the lane has a pulse released after
                cycles after it falls. STATUS[0]  the reset.
                reads 1. STATUS[15:8] reads 1
                from at most 10 clk_core cycles
                after the pin falls.
rst_cfg_n       axi_awready, axi_wready and       Each ready responds normally within 4 clk_cfg
                axi_arready are 0 from at most 3  cycles, and bvalid and rvalid are 0 until an
                clk_cfg cycles after the pin      access completes.
                falls. bvalid and rvalid are 0.
rst_wg<i>_n     pulse<i>_valid is 0 from at       Every pulse of a gate accepted after the pin
                most 3 clk_wg<i> cycles after     rises is delivered, unless a later reset drops
                the pin falls. STATUS[8 + i]      it. STATUS[8 + i] returns to 0.
                reads 1. gate_ready is not
                affected.
==============  ================================  ===============================================

9.3 Resets in mid-traffic and together
--------------------------------------

A core reset in mid-traffic ends every gate in flight. Pulses of gates
accepted before it may be delivered until the waveform side enters reset,
and none is delivered after the reset ends. A frame written by a gate in
flight holds either its word before that gate or its word after it, so
frames must be reloaded to be known. Gates presented in the cycles before
gate_ready falls may be accepted and are then lost. A load that is busy
when the core reset occurs lands after the reset ends and then gives its B
response.

A configuration reset during a busy load ends the access without a
response. The load lands whole or not at all. The core side goes on.
STATUS[1], LOAD_CMD[0] and the write readies then behave as with no load
busy, whether or not the load lands. A load of the same kind committed
after the reset lands after it, and the bound of section 7.3 for a frame
load then counts from that landing.

A configuration reset drops a write of which only one handshake was taken,
and every response that waits. A master that still offers the other
handshake of the dropped write after the reset starts a new write with it,
which then pairs with a handshake of the next write. The master must
therefore be reset with rst_cfg_n, or offer both handshakes of a write
again after the reset ends.

A waveform reset of lane *i* drops pulses of that lane only. Which of the
pulses accepted before the pin rose are delivered and which are dropped is
free, but each is one or the other, and the drops are counted.

Resets may be asserted together and in any overlap. Each then has its own
effect of section 9.1. Drops during a core reset are not counted, because
the counters are held clear.

9.4 Power-up
------------

At power-up every clock must run and every reset must be asserted for at
least its minimum length. The clk_cfg divider takes its phase from a fall
of rst_cfg_n that clk_core samples, so rst_cfg_n must be high for at least
3 clk_core cycles before its first assertion. The SRAMs power up with undefined contents, so every record and
frame that a gate uses must be loaded first.
