.. ==========================================================================
.. design_review.rst    Review findings of the plan
.. ==========================================================================

=======================
Vinca-GPE Design Review
=======================

1. Findings
===========

The plan was reviewed before design work by working concrete cases through
it: area and pin counts against the floorplan, timing budgets across
boundaries and corners, the clock and power plans, and the design's own
hazards. The plan was corrected for every finding below. Rows DR1 to DR12
come from the first round and rows R1 to R4 from the second. Each names the
testbench run or check that covers it. The outcomes and bounds that these
fixes set are given in the Vinca-GPE Interface Specification and the
Vinca-GPE Design Specification.

.. list-table::
   :header-rows: 1
   :widths: 16 34 8 28 14

   * - Finding
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - DR1 Release time goes backward
     - A pulse held behind a virtual Z (start 1000) set the release time back
       to 1000, so a lane 1 pulse at 1020 waited for a gate that never came
       and the ingress deadlocked.
     - Critical
     - Release time is the lower of the oldest held start and the highest
       start that has entered the ordering unit, never decreases, compared
       modulo 2^48.
     - Bench run test=ordering, both Murphi models
   * - DR2 clk_cfg stops or doubles during its own reset
     - With the divider reset by rst_cfg_n, clk_cfg had no edges during the
       reset and the cfg synchronizer never released.
     - Critical
     - The divider gate is never held. Its toggle is cleared for one cycle at
       the assertion and then runs freely.
     - Bench run test=reset_cfg
   * - DR3 A one-sided reset breaks the asynchronous FIFO
     - rst_wg alone on an idle lane reset the read pointer while the frozen
       write pointer read 5, and five stale commands went out.
     - Critical
     - The FIFO sides are reset as a pair through synchronizers, and
       clk_core_free clocks the lane control and write pointer.
     - Bench run test=reset_wg
   * - DR4 Loads bypass the ordering unit
     - A frame write over AXI in cycle 6 was overwritten by the write-back of
       a virtual Z that had read the frame in cycle 3.
     - Major
     - Loads are whole 64-bit words. A frame load goes through the ordering
       unit, and a calibration load takes a cycle in which its bank is not
       read.
     - Bench run test=loads
   * - DR5 Throughput claim fails without a frame wait
     - Two-qubit gates with both frames in one lane run at 450 M/s, and a
       pulse burst to one lane drains at 500 M/s.
     - Major
     - The throughput condition counts the second read as a frame wait and
       sends no lane pulses faster than one per clk_wg cycle.
     - Bench runs test=workload and test=backpressure
   * - DR6 Gated share counted only for drained lanes
     - Two lanes holding pulses behind stalled waveform generators kept their
       gates open and put the idle share under 78%.
     - Major
     - The regional gate closes in every cycle without work, and only
       clk_core_free watches for FIFO room.
     - Bench run test=gating, trunk report (planned)
   * - DR7 A two-qubit gate on one frame twice loses an update
     - Both reads return phase a before the first write lands, so the frame
       ends at a + d instead of a + p + d.
     - Major
     - Such a gate is not executed and is counted in ERR_SAME_FRAME.
     - Bench run test=ordering
   * - DR8 Two-qubit amplitude scaled by a frame address
     - Scaling by the angle field, which carries frame B and its increment,
       played the pulse at 39% of its amplitude.
     - Minor
     - The angle scales the PULSE action only. A two-qubit pulse plays at the
       record's amplitude.
     - Bench run test=ordering
   * - DR9 Top band too small for its contents
     - At 77 um the calibration block and frame columns left 10.8 um for
       channels and logic, and 4,600 hold buffers were not counted.
     - Major
     - The band is sized from measured areas. In run flow-place-2 it is
       104.7 um wide in a die of 354.24 x 177.12 um.
     - Run flow-place-2, floorplan check
   * - DR10 IR split favoured the lane
     - Point-fed bumps gave 2.7% at the top against a 2.4% share, while a
       lane's own drop measured near 0.2%.
     - Major
     - The split is 2.5% top and 0.5% lane, with bumps modelled as pad
       footprints over the frame columns.
     - Sign-off ir check, both levels
   * - DR11 Cell ceilings twice the estimates
     - The locked ceilings are 46,000 and 33,000 cells against estimates of
       23,000 and 16,500.
     - Minor
     - None. The ceiling allows for synthesis settings, and the size is held
       by the first-synthesis counts, QUEUE_DEPTH and the outline.
     - Sign-off size check, run flow-place-2
   * - DR12 clk_cfg in shift defined at 20 ns
     - Edges 1, 2 and 5 of a 10 ns clk_core give 20 ns, while the gate
       passes every edge in shift.
     - Minor
     - In shift clk_cfg is created on the same pin with edges 1, 2 and 3.
     - Sign-off sdc check in shift
   * - R1 AXI master blind to the clk_cfg phase
     - No port carried clk_cfg, so a master on the other phase lost writes and
       output timing was left with 111 ps.
     - Critical
     - Output clk_cfg_out carries clk_cfg to the master. The AXI budgets
       count from clk_cfg at the registers, and integration allows for the
       port's skew. A cfg reset may stretch one clk_cfg cycle to three
       clk_core cycles and never shortens one, without a glitch.
     - Bench run test=reset_cfg, sign-off sdc, clocks and slack checks
   * - R2 Asynchronous reset assertion
     - An asynchronous assertion fed synchronous-reset D logic directly and
       could corrupt a running domain.
     - Major
     - Each reset passes through two plain clocked flip-flops, so assertion
       and release are both clocked.
     - Bench run test=reset_random
   * - R3 Calibration load starved by full-rate traffic
     - Legal full-rate traffic on one bank left a calibration load without a
       free cycle for ever.
     - Major
     - After 16 cycles of waiting the load takes one gate cycle, so it lands
       within 18 clk_core cycles once the gates ahead of it can move.
     - Bench run test=loads
   * - R4 Release time stuck after a core reset
     - With start times in the upper half of their range, the release time
       stayed at its reset value 0 and pulses left out of order.
     - Critical
     - The first accepted gate after a core reset sets the highest start and
       the release time without a comparison and is no order error.
     - Bench run test=ordering

2. Outline Change
=================

The top first started at 40.0% against its 53%, so the outline was
changed after RTL freeze. Each arrangement was reviewed before it was laid
out, by working its areas, channel tracks, clock trunk, bumps and frame
loop through concrete cases. Rows A1-1 to A1-6 concern arrangement 1
(frame SRAMs above the keep-out, 78-row lanes), which was adopted, and
rows A2-1 to A2-6 arrangement 2 (frame SRAMs level with their lanes, no
ordering strip), which was laid out to global routing and not kept. Run
floorplan-1 records both.

.. list-table::
   :header-rows: 1
   :widths: 16 34 8 28 14

   * - Finding
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - A1-1 Frames fail the level rule
     - The floorplan check failed frames 0, 1, 2 and 4, which no longer
       stand level with their lanes (frame 0 at y 46.0 to 74.0, lane 0 at
       0.4 to 22.0).
     - Major
     - The check's rule follows the arrangement: above the keep-out, lanes
       2k and 2k+1 on level k, levels ordered south to north.
     - Floorplan check, run own-check-faults-1
   * - A1-2 Band fuller than its starting figure
     - Without the port strip the band starts at 58.7%, and the placement
       east of the calibration block held 3,767 um2 of cells against
       3,773 um2 of free area there.
     - Major
     - Laid out first at placement and global route. Global routing then
       overflowed by one track on 1 to 5 gcell edges. The west frame column
       moved back to back with the calibration block, widening the
       lane-pin channel to 13.67 um, lane pins keep 0.6 um from the lane
       edges, and scan chains keep to one clock branch (766 to 9 links
       between branches).
     - Run flow-route-4, no overflow and no router violation
   * - A1-3 Outline no longer sized by cell area
     - The script sized the outline by the lane stack alone and printed a
       band measure of 56.9% while the check read 53.1%.
     - Minor
     - The script computes the check's measure and stops outside 51 to 55%.
     - Floorplan stage, run flow-route-4
   * - A1-4 Frame halos overlap
     - The 32.0 um level pitch is off the 0.048 um grid, so levels 2 and 3
       stood 3.968 um apart.
     - Minor
     - The level pitch is 32.016 um.
     - Floorplan check
   * - A1-5 Calibration SRAMs lose their bumps
     - Bump columns anchored on the frame channel fell over banks 0 and 2,
       and the nearest VSS bump of banks 1 and 3 moved from 11 to 24 um.
     - Minor
     - The column is anchored on the calibration channel.
     - Sign-off ir check, run signoff-5
   * - A1-6 Lane slack at 78 rows
     - The lane's placed clk_core slack fell from +65.7 to +52.9 ps, and
       its die leaves 16 um2 under its 5,420 um2 goal.
     - Minor
     - None needed. The lane is hardened and signed off again.
     - Lane sign-off, run signoff-5
   * - A2-1 Level mode misses the outline
     - The level mode still sized the height by the band's area, which gave
       352.62 x 176.31 um at 50.7%, under the 51% floor.
     - Major
     - In the trial the height came from the lane stack, as arrangement 1.
     - Run floorplan-1
   * - A2-2 Lane-pin channel too narrow
     - Level with their lanes the frames leave an 11.46 um channel, against
       the 134 to 152 um2 of request and write-back cells per lane that
       arrangement 1 placed there.
     - Major
     - Trial with a 10.7 um frame channel and a 13.7 um lane channel.
       Global routing still overflowed by one track in front of lane 1.
     - Run floorplan-1
   * - A2-3 Bumps follow the frame channel
     - As A1-5.
     - Minor
     - Trial anchored the bumps on the calibration channel.
     - Run floorplan-1
   * - A2-4 Placement density misread
     - The 87% of detailed placement counts the lanes and SRAMs. The band's
       own fill after repair is 58.7%.
     - Minor
     - The records quote the floorplan check's measure.
     - Run floorplan-1
   * - A2-5 Frame 7 above the core
     - The clamp below the core's top edge was undone by the grid snap, so
       frame 7's halo ended 0.018 um above it.
     - Minor
     - None. The arrangement was not kept.
     - None
   * - A2-6 Plan out of date
     - Section 7.1 placed the ordering unit in a strip that no longer
       exists.
     - Minor
     - Section 7 of the Vinca-GPE Design Specification was rewritten for
       the adopted arrangement.
     - None

3. Release 1.1 Review
=====================

Release 1.1 answers SLVERR to an AXI access at an unmapped offset
(Vinca-GPE Interface Specification, sections 7.2 and 7.4). The RTL patch of
the ECO adds an offset decode to gpe_cfg and two clk_cfg flip-flops,
write_error and read_error. write_error is loaded when a write executes and
read_error when a read address is taken, and they drive bit 1 of axi_bresp
and axi_rresp. The patch was reviewed before layout against sections 2.1
and 7.1 to 7.4 of that specification, by working the cases below through
the patched RTL cycle by cycle.

Every case was simulated at the top level (vinca_gpe with the bench's SRAM
and clock gate models, driven on clk_cfg_out) with a scratch testbench that
is not kept in the repository. Its 250 checks passed, and a monitor found
no response that changed while its valid waited. The decode, the write_fire
condition and the scan cases were also read in the RTL. The released
bench's test=errors run was repeated on the patched sources. No case showed
a wrong response, a lost write or a changed handshake. The findings concern
the bench, scan and one reset rule of the specification, and each names
the bench case that should cover it.

.. list-table::
   :header-rows: 1
   :widths: 16 34 8 28 14

   * - Finding
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - RB1 Released bench rejects SLVERR
     - test=errors writes and reads seven unmapped offsets (0x000C, 0x0040,
       0x00FC, 0x0110, 0x0200, 0x8000 and 0xFFFC), and the bench's AXI
       master fails every response other than OKAY. On the patched sources
       the run ends with "BENCH FAIL test=errors: 14 failures", all of them
       axi_response.
     - Major
     - A bench patch in the ECO expects SLVERR and read data 0 at these
       offsets and OKAY at every mapped one, and keeps the check that the
       unmapped writes change nothing.
     - Bench run test=errors, cases slverr_decode_edges and
       slverr_decode_low_bits
   * - RB2 ECO flip-flops off the scan chains
     - write_error and read_error are added to the routed top as plain
       flip-flops. The offset decode in front of them cannot be tested by
       scan, and axi_bresp[1] and axi_rresp[1] keep what shift left in
       them. The floorplan check compares only scan flip-flops with the
       chains, so it will not report the two, although section 9.1 of the
       Vinca-GPE Design Specification puts every flip-flop other than a
       synchronizer on a chain.
     - Minor
     - Place both as scan flip-flops and stitch them into chain 95
       (clk_cfg, 167 of 500 flip-flops in run flow-place-2) beside the
       gpe_cfg flip-flops, then repeat the chain trace and the scan shift
       simulation of the top. If the ECO cannot take the two links, section 9.1 states the
       exception and the test program masks axi_bresp[1] and axi_rresp[1].
     - Floorplan check chains and scan shift simulation of the top, on
       the ECO layout
   * - RB3 Half-done write kept across a configuration reset
     - The address of a write to 0x0044 is taken, rst_cfg_n is pulsed with
       the core running, and the master, which was not reset, then sends
       the data alone (0xCAFE0003). The slave takes and holds it, gives no
       response, and pairs it with the next address (0x0104), so the data
       of a write begun at an unmapped offset is written to LOAD_DATA_HI
       with OKAY. This is the released behaviour, and the response follows
       the address that the slave holds.
     - Minor
     - No RTL change. Section 9.3 of the Vinca-GPE Interface Specification
       should state that a configuration reset drops every open access, so
       the master must be reset with rst_cfg_n or restart the write with
       both handshakes.
     - Case slverr_cfg_reset_half_write
   * - RB4 Response bits hold between responses
     - After the response of an unmapped write is taken, axi_bresp stays 2
       with axi_bvalid 0 until the next write executes, and axi_rresp
       likewise until the next read address is taken.
     - Minor
     - None needed. A response is defined only with its valid, and the
       reset value required by section 7.4 holds. Bench checks must sample
       the response at its handshake.
     - Cases slverr_write_held, slverr_read_held and
       slverr_cfg_reset_pending_b

The cases below were worked without a finding. Offsets are byte
addresses, and a B or R latency of one cycle means the response came in
the clk_cfg cycle after the later handshake.

.. list-table::
   :header-rows: 1
   :widths: 22 50 14

   * - Case
     - Outcome
     - How worked
   * - Write order, address first
     - Data 2 and 7 cycles after the address. 0x0100 answered OKAY and was
       written, 0x0040 and 0x00FC answered SLVERR and wrote nothing. B one
       cycle after the data handshake.
     - Simulated
   * - Write order, data first
     - Address 2 and 7 cycles after the data. 0x0104 and 0x0100 OKAY,
       0x000C SLVERR, each following its own address. B one cycle after the
       address handshake.
     - Simulated
   * - Write order, together
     - 0x0108 OKAY, 0x0110 SLVERR, B in the next cycle. Writes to 0x0040,
       0x0100 and 0x0044 back to back gave SLVERR, OKAY and SLVERR.
     - Simulated
   * - Unmapped write during a load
     - A write to 0x0040 offered during a calibration load, held busy by
       rst_core_n, saw axi_awready and axi_wready at 0 until the load
       landed. The LOAD_CMD write answered OKAY, then the held write
       SLVERR.
     - Simulated
   * - Unmapped write around a load's response
     - The data of a write to 0x0110 was taken while axi_awready was still
       0 after the LOAD_CMD response (load_done high), its address one
       cycle later, and it answered SLVERR. An address to 0x0048 offered
       between the LOAD_CMD address and data waited through a frame load
       and answered SLVERR. No other write's data can be taken before a
       LOAD_CMD write executes, because one write is open at a time.
     - Simulated and read
   * - First access after each reset
     - After rst_cfg_n, axi_bresp and axi_rresp read 0, and a read of
       0x000C then a write of 0x0100 answered SLVERR and OKAY. After
       rst_core_n alone, 0x0040 and 0x0110 answered SLVERR and STATUS
       OKAY.
     - Simulated
   * - Configuration reset alone, core running
     - A waiting SLVERR write or read response was cleared, with its resp
       at 0, by the third clk_cfg edge after the pin fell. A write with only
       its address or only its data taken was dropped, and the whole write
       restarted after the reset answered for its own address. A busy load
       cut by the reset gave no response. A write completed before the
       synchronized reset asserted kept its SLVERR.
     - Simulated
   * - DROP_COUNT range edges
     - 0x001C, 0x0020 and 0x003C OKAY, 0x0040 SLVERR with read data 0. The
       decode compares byte address bits [15:5] with 1 for the range.
     - Simulated and read
   * - Other offsets
     - 0x000C, 0x0110, 0x00FC, 0xFFFC, 0x8020 and 0x0120 SLVERR with read
       data 0, 0x010C OKAY, for reads and writes.
     - Simulated
   * - Address bits [1:0] nonzero
     - 0x0003, 0x003F, 0x0101 and 0x0102 OKAY (0x0102 wrote LOAD_DATA_LO),
       0x0041, 0x000E, 0x000D and 0x0112 SLVERR.
     - Simulated
   * - Writes that take no effect
     - CTRL 1 with axi_wstrb 1110, LOAD_CMD 3, LOAD_CMD 0, LOAD_CMD 1 with
       axi_wstrb 1110 and LOAD_CMD 0x101 with axi_wstrb 0010 answered OKAY
       in the next cycle, with no clear and no load.
     - Simulated
   * - Mapped read-only and write-only registers
     - Writes to ID, STATUS, GATE_COUNT and DROP_COUNT0 and DROP_COUNT7,
       and reads of CTRL and LOAD_CMD, answered OKAY.
     - Simulated
   * - Reads back to back
     - With axi_rready held 1 and axi_arvalid held, 0x0040, 0x0000 and
       0x000C answered SLVERR with data 0, OKAY with 0x56475031, and
       SLVERR.
     - Simulated
   * - Responses held by the master
     - A read of 0x000C held 9 cycles by axi_rready 0 while axi_araddr
       moved kept SLVERR and data 0. A write response of 0x00FC held 6
       cycles by axi_bready 0, with a new address and data waiting, kept
       SLVERR, and no handshake was taken until it was accepted.
     - Simulated
   * - write_fire and load_done
     - write_error changes only when a write executes. No write executes
       while a response waits or load_done is high, and the LOAD_CMD write
       that starts a load clears the flag, so its delayed response is OKAY.
     - Read and simulated

4. Release 1.2 Review
=====================

Release 1.2 lays the top out again from placement, with the release 1.1
function, outline, pins, macro places, power grid and bumps, to cut its
hold buffers and to add spare cells. The layout plan of the Vinca-GPE
Design Specification, section 10, its settings (``vinca_gpe_rev2``) and
the flow scripts that they drive were reviewed against sections 6, 8 and
9 of that specification, the Vinca-GPE Interface Specification and the
causes of run hold-causes-1, by working the cases below through a routed
layout made with these settings.

The layout is the experiment build's ``vinca_gpe_rev2`` top, a complete
set of stages from the floorplan to the final one, each built from the one
before it (final stamp ``fcb1938f``), copied before use. It carries 2,149
hold cells, all of them HB1 to HB4 (888 from repair, 1,261 from global
route, none from the ECO stage). Each case was timed in the flow's own
tool, one corner and one mode a session, on the final stage's SPEF of
that corner, with the SDC read again behind the SPEF as the sign-off
reads it. The scan links are those
of the tree stage's stitch record (6,256 links, of which 6,231 stay within
a branch, 9 follow a branch change and 16 leave a scan_in port). The clock
pairing check was run on this layout. The scratch scripts that took the
figures are not kept in the repository. No sign-off run was made of the
release 1.2 top, so no figure here is the sign-off's, and the IR drop, the
trunk report and the spare cell check were not run.

The cases below showed no fault.

* Scan links within a branch, shift mode. At FF the least hold is 8.42 ps
  (``u_order.new_request[89]`` from ``u_order.slot_request[741]``), none
  is under 8 ps and 432 are under 13 ps. At SS the least hold is
  28.11 ps. Setup in shift is over 9,350 ps at both corners.
* The nine links after a branch change (one each in chains 80, 81 and
  94, two each in chains 91, 92 and 93) keep 35.0 to 68.5 ps of
  hold at FF and 82.6 to 139.5 ps at SS, and over 9,380 ps of setup.
* Port references. The two corners that the flow's stages time together
  pick ``u_order.slot_request[44]`` for clk_core, while a session of FF
  alone picks ``u_ingress.tail_entry[76]`` and one of SS alone
  ``u_frame.g_lane[7].write_data[28]``. On this tree the flow's pick
  differs from the single corner's by 0.18 ps in early arrival at FF and
  0.45 ps in late arrival at SS, so the choice moves port paths by under
  1 ps. The gate bus keeps at least 40.1 ps
  of hold at FF and 73.1 ps of setup at SS (``gate_valid`` into
  ``u_ingress.tail_entry[39]``), and the AXI inputs 12.6 ps of hold at FF
  (``axi_arvalid`` into ``u_cfg.axi_rvalid``) and 320.9 ps of setup at SS.
* SRAM paths. At FF the least hold into a frame SRAM is 21.4 ps
  (``wdata_in[56]`` of lane 7) and into a calibration SRAM 26.7 ps
  (``wd_in[41]`` of bank 3). At SS the least setup into an SRAM is
  609.0 ps. The read paths keep at least 170.2 ps of hold at FF and
  595.2 ps of setup at SS. ``wmask_in`` is tied high and is not timed.
* Skew with the SRAM clock pins counted. At SS the late arrivals of
  clk_core run from 356.7 ps (earliest SRAM clock pin) to 432.3 ps (lane
  6 pin at 229.9 ps plus the lane's 202.4 ps latest register), a spread of
  75.6 ps against the specification's 100 ps.
* Spare flops. Each flop's CLK and D are on its group's tie net
  (``spare_g00_tie`` holds both flops' CLK and D), so the trunk report's
  walk from the clock ports never reaches them and they do not enter the
  gated share. Moved in a session from its tie to the leaf net of the
  nearest register (``clknet_leaf_116_clk_core_leaf``, BUFx8, 25 sinks),
  ``spare_g07_flop1`` delayed that leaf's registers by 0.35 to 0.42 ps at
  SS and 0.19 to 0.27 ps at FF on placement estimates, and arrived 0.3 ps
  after their mean.
* Spare cells and IR drop. The 324 spare cells leak 1.44 uW at SS and
  never switch, 0.002% of the top's 68.3 mW in the flow's own power
  report, so they cannot move the static drop measurably. The release 1.1
  top read 2.31% against the specification's 2.5%. The release 1.2 top's
  drop was not measured.

The findings follow.

.. list-table::
   :header-rows: 1
   :widths: 16 34 8 28 14

   * - Finding
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - RC1 Lane clock pairs miss the bound
     - The clock pairing check fails the layout, with lane 2 at -8.1 ps at
       FF against the 8 ps bound and lane 4 at -7.7 ps. The ECO stage's
       trim read every lane but lane 7 within 0.4 ps of the 2.3 ps aim at
       SS (lane 2 at +0.2 ps off it), but it measures before the stage's
       repair, legalization and reroute, and the final layout reads the
       free pins -2.4 to +2.0 ps after the gated ones at SS (lane 2
       -0.5 ps). Lane 7 is left off its aim at the tree stage (-6.2 ps at
       legal places) and is not trimmed at the ECO stage (0 swaps, 3.8 ps
       off its aim). Its free pin sets the balance target, so neither of its
       pins carries a pad, and no size of its one driver improves the
       error. The register offsets come out at -5.2 to +3.7 ps at SS and
       -8.1 to -4.2 ps at FF, not the 5 ps late and 5 ps early of section
       10.1. An earlier run of this configuration passed with lane 3 at
       -7.4 ps at FF, so the result moves by about 3 ps from run to run.
     - Major
     - In ``flow/eco.tcl``, measure the pairs again after the last
       extraction and, while any pin is outside PAIR_PIN_TOLERANCE,
       trim it, legalize the trimmed cells and route their nets again, at
       most twice, then fail the stage if a pair stays outside. Give lane
       7's free pin one pad at the tree stage (raise the target by one
       pad, about 17 ps at SS, or trim the lane 7 pin driver instead), so
       that its pair can be trimmed. Correct the offsets quoted in section
       10.1 from the check.
     - make clock-pairing-rev2, and the ECO stage failing on a pair left
       outside its tolerance
   * - RC2 Hold cells on the gate bus setup paths
     - All 97 worst setup paths from the gate bus ports at SS carry hold
       cells, 330 of the top's 2,149. The top's worst setup path
       (``gate_valid`` into ``u_ingress.tail_entry[39]``, 73.1 ps) passes
       hold5138 behind the input buffer and hold4889 and hold5141 behind
       the AO32 where gate_valid joins, 117.3 ps of HB1 at SS. At FF the
       least hold through hold5138 is 52.4 ps (its own delay 17.1 ps) and
       through hold4889 and hold5141 65.2 ps (24.7 ps together), so by
       their own delays all three could go and leave at least 23 ps on
       every path through them. Run hold-causes-1 found the same cells
       after the join in release 1.1, and section 10 does not take up its
       remedy.
     - Minor
     - After the ECO stage's repair, remove a hold cell (remove_buffers
       on that instance) where the least hold at FF through it, less its
       own delay, stays at or above HOLD_MARGIN, the cells on the paths
       with least setup slack first, timing again after each, and route
       the touched nets.
     - Worst setup path at SS and hold at FF of the gate bus ports, in
       the ECO stage's report
   * - RC3 Scan order bound holds only on the estimate
     - Section 10.2 says a link never captures later than it launches by
       more than a step (4 ps). On the routed layout 7 links within a
       branch capture more than 4 ps later at SS, up to 6.44 ps
       (``u_dispatch.drop_count[152]`` from ``u_dispatch.drop_count[183]``,
       hold 10.3 ps at FF), and 3 at FF, up to 4.47 ps. Hold holds (8.42 ps
       least at FF). The tree stage reads 21,013 um of chain wire, not
       21,061 um.
     - Minor
     - None in the flow, because the 8 ps margin covers the routed
       difference. Section 10.2 states the bound on the tree stage's
       estimate and gives the routed 6.4 ps (SS) and 4.5 ps (FF), with the
       stage's own wire figure.
     - Shift mode hold at FF of the scan links
   * - RC4 SRAM lead larger than aimed
     - Section 10.1 aims the SRAM clock pins 50 ps ahead of the registers
       at SS, about 28 ps at FF, within 2 ps. On the routed layout they
       lead the clk_core register mean by 50.0 to 62.7 ps at SS and 33.4
       to 44.3 ps at FF. The SRAM paths keep their margins (21.4 ps hold at
       FF, 609.0 ps setup at SS, see above).
     - Minor
     - None in the flow. Section 10.1 gives the routed spread of the lead
       at both corners, and the skew of 75.6 ps with the SRAM pins
       counted.
     - Trunk report, SRAM pins against their domain's mean
   * - RC5 Lane-pin channel cut short
     - ``flow/spares.tcl`` takes the channel's height from the frame SRAM
       column, 44.03 to 172.08 um, while the lanes' west pins run from
       1.0 to 174.6 um. Group g26 (centre 90.29, 172.80 um, cells from x
       88.83 um) reaches lane 7's halo in front of its pins wb_data[24] to
       wb_data[35], and g04 (80.51, 43.74 um) lies in the channel's x span
       at the join of lanes 1 and 2. The Vinca-GPE Integration Notes,
       section 11.1, say no group stands in the channel. Lanes 0 and 1 have
       no channel at all. This layout's global route left one edge over
       after its incremental route and cleared it only by routing every net
       again. An earlier run of this configuration, from before the stage
       routed every net again, stopped on one edge at 93.48 to 94.05,
       30.21 to 30.78 um, on lane 1's west edge.
     - Minor
     - Take the channel's y span from the lane stack (lowest lane's yMin
       less the halo to highest lane's yMax plus the halo), place the
       groups again and repeat the spare cell check's reach. The groups
       do not cause that overflow, which lies over 20 um from the nearest
       group, but the channel is meant to keep such edges free.
     - Spare cell check with the channel taken from the lanes, and a
       planted group in front of lane 0
   * - RC6 Margin comment understates the measured gap
     - The settings say hold-causes-1 measured up to 5.9 ps between flow
       and sign-off. That is the least of the frame access class. The run
       gives -7.55 ps least (other ends, through the port steps) and up to
       -7.95 ps at single endpoints from extraction, as section 10.3
       quotes. The 3 ps allowance then rests on the run's finding that,
       with the sign-off's extraction and port reference, register
       endpoints agree within 0.2 ps, which was measured on the release
       1.1 top with the sign-off's settings in the flow's tool and not on
       a flow run of the new settings.
     - Minor
     - Correct the comment to the run's figures. Keep the 8 ps margin
       until the release 1.2 top's sign-off run and a hold correlation
       on it show the flow within 3 ps of the sign-off at every repaired
       endpoint.
     - Hold correlation on the release 1.2 top's sign-off run

The findings were taken up as follows before the release 1.2 layout of
commit 3a79e19 (run rev2-layout-1).

* RC1: the ECO stage now times the trimmed layout flat with the lanes,
  with the clock pairing script, and trims each pair twice more to the aim
  that centres its registers' offsets, resizing the free pin's driver
  where its pads cannot reach. The clock pairing check then read +0.3 to
  +4.4 ps at SS and -1.3 to -4.7 ps at FF on all eight lanes. The stage
  does not fail on a pair left outside its tolerance; the check, which
  make signoff runs, does.
* RC2: not taken up. The release 1.2 top meets its setup goal with these
  cells in place, and removing them needs a repair step of its own. It
  stays a known weakness.
* RC3 and RC4: section 10 gives the routed figures.
* RC5: the spare groups now keep out of the channel over the whole lane
  stack's height (30 groups, 360 cells), and the spare cell check passes
  on that layout. No planted group in front of lane 0 was tried.
* RC6: the comment gives the run's figures, and the margin stays 8 ps.
  The release 1.2 sign-off run's hold figures are set against the flow's
  in its run record.

5. Release 1.3 Review
=====================

Release 1.3 adds STATUS[2] (error seen) to the release 1.2 top as a
metal-only change built from spare group 28. Section 11 of the Vinca-GPE
Design Specification and its edit list
(``flow/vinca_gpe_rev2_eco.edits.tsv``) were reviewed against sections
7.1, 7.2 and 9.1 of the Vinca-GPE Interface Specification, the release 1.2
RTL (ingress and same-frame counters, read mux, clocks and resets) and the
release 1.2 top's final netlist and layout. Every pin that the edits join
was traced gate by gate on the final netlist with a scratch netlist
reader, back to registers and ports.

Timing was taken on the routed ECO database that the shared build came to
hold during the review (``vinca_gpe_rev2_eco`` final stage, stamp
``111b0098``), in the flow's own tool, one mode a session with both
corners, on the final stage's SPEF with the SDC read again behind it. That
SPEF comes from the open extractor and the release 1.2 one from the
router's, so the ECO database was also extracted with the router's
extractor as release 1.2 was, and before-and-after figures use that pair.
The placement estimate of section 11.5 was not made again. A scratch
four-state simulation of the traced cone (reset synchronizer, event and
clear registers, keep term and the nine spare cells, with the kit's cell
models and buffers left out) ran the reset, event and clear cases. The
scan shift check's trace and the spare cell check were run on the routed
ECO netlist and layout. The scratch scripts are not kept. No release 1.3
RTL exists yet, so equivalence and the bench's test=errors were not run.
Neither were the scan shift simulation, the trunk report, the four-state
reset simulation of the whole top nor any sign-off run of the ECO top.

The cases below showed no fault.

* Logic. On the netlist the next state is keep AND (field OR order OR
  same-frame OR error_seen), as section 11.1 gives. ``_05610_``,
  ``_05621_`` and ``_05618_`` are the QN pins of u_ingress.field_seen,
  u_ingress.order_seen and u_order.same_frame_seen, whose D is the event
  AND the synchronized core reset, so each register holds its event.
  ``_11828_`` is the inverse of (QN of u_ingress.clear_seen AND the
  synchronized core reset), which is NOT keep. u_order.clear_seen shares
  that register's D net and leaf.
* Event and clear in one clk_core cycle. With clear_seen and field_seen
  both 1 at an edge, NOT keep is 1, ``spare_g28_nor2`` gives 0 and the
  flop takes 0. The three counters clear at the same edge, since the clear
  wins over the event in the RTL, so the event is not counted and
  STATUS[2] stays 0, as section 7.2 of the interface specification
  requires. This was simulated, together with a set by each of the three
  events, a hold while set and a CTRL[0] clear alone.
* Clock. From clkbuf_leaf_37_clk_core_leaf to the clk_core pin the tree
  passes clkbuf_3_1__f, clkbuf_1_0_0 and clkbuf_0 of clk_core_leaf,
  clk_core_tap, eight BUFx2 pads of the ungated branch and
  clk_core_root_buf, all of them buffers. The whole clk_core_leaf tree
  holds 147 buffers and no clock gate, and all ten ICGs hang from
  clk_core_root beside it. The event registers sit on leaves 30, 39 and 3,
  both clear_seen registers on 37, and the core reset reaches the keep term
  from the synchronizer's second stage on leaf 132 (first stage on 87),
  all on that tree.
* Resets. The core reset reaches the flop's logic directly only through
  ``_11828_``, and clears the event registers as well. From an unknown
  state with the pin held low, the synchronizer is known at the second
  clk_core edge, NOT keep is then 1 and ``spare_g28_nor2`` forces 0
  whatever the event registers hold. The OA22 passes it with scan_en at 0
  whatever err_order[28] holds, so STATUS[2] reads a known 0 from the third
  edge after the pin falls, inside the 16-cycle minimum. A configuration
  reset reaches the cone only through u_cfg.clear_errors, which it holds at
  0, so it can neither clear nor set the register. In the simulation 16
  cycles without a clear left STATUS[2] at 1.
* Read select. ``_09629_`` (AND3 ``_25219_``) was evaluated on the netlist
  for all 16,384 values of axi_araddr[15:2] and is 1 at exactly 1. With B1
  and B2 both on ``_10247_`` the AO22 gives (select AND error_seen) OR
  ``_10247_``, so every other offset keeps its bit 2. ``_10247_`` carries
  ERR_FIELD[2] and ERR_SAME_FRAME[2] at 0x10 and 0x14 and is 0 at STATUS.
* New paths. The STATUS path launches at the clk_core edge of 1,111 ps and
  is captured at the clk_cfg edge of 2,222 ps, one clk_core period later.
  The AO22 adds 50 to 57 ps at SS to the address-port paths through
  ``_10247_``, which keep 483.7 ps on the router's extractor. The endpoint's worst path (481.1 ps)
  runs through another OR4 input, against 481.8 ps in release 1.2. In
  func mode no path runs from err_order[28] into the new flop, and in
  shift mode none from the event nets.
* Released paths. On the router's extractor the 30 registers of leaf 37
  arrive 0.9 to 2.1 ps later at SS (late) and 0.3 to 1.4 ps later at FF
  (early) than in release 1.2. Over these registers and every other load
  of the ten touched existing nets, the least hold at FF falls from 15.2
  to 14.7 ps (u_ingress.err_order[28] SI) and the least setup at SS from
  319.3 to 292.9 ps (``_26675_`` behind order_seen). The final stage's own
  reports read 12.0 ps of clk_core hold at FF and 101.2 ps of setup at SS.
* Gated share and trunk. The trunk report's walk counts every DFF, SDF or
  ASYNC master that it reaches from a clock port through buffers, so it
  counts the new flop behind port:clk_core, among the ungated registers.
  The share becomes 34,422 of 39,100, 88.04% as before (88.038% to
  88.036%), against the 85% goal. On the final SPEF the leaf's registers
  arrive at 420.0 to 421.3 ps at SS, inside the 411.9 to 427.6 ps of the
  ungated registers in the release 1.2 trunk run, and the lanes set the
  clk_core insertion delay (438.5 ps).
* Rerouted nets. The route stage's wire report finds 19 nets changed and
  19 touched, the ten existing nets and the nine new ones of section 11.6,
  and no other. Of the existing nets only ``_05618_`` used M6 in release
  1.2 (RD3). The leaf clock net went from M2 and M3 to M2 to M4.

The new endpoints' least slack is compared below with the estimate of
section 11.5, in ps. Both routed columns are from the same database.

=========================================  ========  =============  ================
Endpoint, mode, check                      Estimate  Routed, final  Routed, router's
                                                     SPEF           extractor
=========================================  ========  =============  ================
spare_g28_flop1 D, func, setup SS          +583.1    +587.7         +581.6
spare_g28_flop1 D, func, hold SS           +122.9    +124.0         +127.0
spare_g28_flop1 D, func, setup FF          +824.7    +828.0         +825.9
spare_g28_flop1 D, func, hold FF           +56.3     +56.9          +58.3
spare_g28_flop1 D, shift, hold SS          +94.8     +93.4          +95.3
spare_g28_flop1 D, shift, hold FF          +43.1     +42.2          +43.2
err_order[29] SI, shift, hold SS           +51.2     +51.3          +52.9
err_order[29] SI, shift, hold FF           +21.6     +21.8          +22.6
u_cfg.axi_rdata[2] D, worst, setup SS      +482.7    +490.8         +481.1
u_cfg.axi_rdata[2] D, worst, setup FF      +824.4    +827.2         +823.0
STATUS path from the flop, setup SS        --        +692.4         +685.6
STATUS path from the flop, hold FF         --        +56.4          +61.0
=========================================  ========  =============  ================

The least hold into the flop is its own loop through four cells, and the
event registers keep at least 62.7 ps of hold at FF (order_seen) on the
router's extractor. Every figure above meets the 5 ps hold goal.

The findings follow.

.. list-table::
   :header-rows: 1
   :widths: 16 34 8 28 14

   * - Finding
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - RD1 Scan shift check stops at the multiplexed flop
     - The check's trace follows a chain only through buffers, inverters
       and the SI pin of a cell whose model has SI and SE. The OA22 is
       logic to it and DFFHQNx1 has no SI, so it would not count the flop
       as a scan cell even once reached. On the routed ECO netlist with the
       release 1.2 stitch record it reports "chain 85: ends after 46 cells
       without reaching scan_out" and 360 of 40,144 scan cells on no chain,
       where the release 1.2 netlist traces all 96 chains. Section 11.4
       says that the check follows the multiplexer, and the new level has
       no stitch record of its own yet.
     - Major
     - Give the level its own stitch record, with a row for
       spare_g28_flop1 that names the multiplexer and its scan pin
       (spare_g28_oa1 B2, source err_order[28]) and err_order[29] SI with
       source spare_g28_flop1. In ``checks/scan_shift.py``, read such rows,
       step from the source net through the named pin to the flop's D,
       take the flop's polarity from its output (QN inverts) and probe it
       like a scan cell. The simulation then proves the multiplexer with
       scan_en at 1.
     - make scan-sim on the new level, and once on a copy with the OA22's
       A1 and B1 swapped, which must fail
   * - RD2 Chain 85 is 406 cells long, not 418
     - Section 11.4 gives 418 growing to 419. Chain 85 holds 406 cells in
       the release 1.2 final netlist and the tree stage's stitch record,
       with err_order[28] and err_order[29] at positions 45 and 46 from
       scan_in[85]. The new flop takes position 46, the chain holds 407
       and becomes the longest top chain, and every later cell and
       scan_out[85] read inverted against release 1.2.
     - Minor
     - Give 406 to 407 cells and the position in section 11.4, and state
       that the tester's patterns of chain 85 change from position 46 on.
     - The scan shift check's chain table (chain 85, 407 cells, output
       polarity inverted)
   * - RD3 The M6 and V5 masks change
     - In release 1.2 ``_05618_`` (QN of u_order.same_frame_seen) ran
       6.9 um on M6 with six VIA56 cuts. The ECO destroys the wires of
       each touched net and routes it again on M2 to M5, so that net's M6
       wire and V5 cuts are deleted. The M6 and V5 masks then change,
       against section 11.6 (M1 to M5 and V1 to V4 at most) and its rule
       that the change moves no M6 wire. The net now runs about 58 um on
       M2 to M5, about 50 um before, and its loads keep at least
       429.9 ps of setup at SS (438.4 ps before) on the router's
       extractor.
     - Major
     - Keep the released wires of the ten existing nets and route only
       the new branches, joined at the nearest released piece on M2 to
       M5, which also keeps the released timing of their other loads. If
       the whole net must be routed again, let ``_05618_`` keep its M6
       path, or list M6 and V5 among the changed masks. Have the route
       stage's wire report fail when a released piece of a touched net on
       a layer outside ECO_LAYERS is gone.
     - The route stage's wire report, by layer for every existing touched
       net, before and after
   * - RD4 Spare cell check fails the ECO top
     - Section 10.4 holds every group to its ties and open outputs, and
       section 11 does not say how the check treats cells that a change
       uses. On the routed ECO layout, with the release 1.2 scan stage as
       reference, it fails with 29 faults, all on the inputs and outputs
       of the nine group 28 cells that the edits connect. No cell moved,
       was resized or was removed.
     - Minor
     - Pass the level's edit list to the check. Cells that it names are
       exempt from the tie and open-output rules and must be off their
       tie. The reach is then taken from the cells still free.
     - Spare cell check of the ECO top, and once with one edited cell left
       on its tie, which must fail
   * - RD5 Figures and targets in section 11
     - Section 11.2 says that every connected cell lies within 15 um of
       the group except the same-frame register, but its own table gives
       17.5 um (field_seen), 21.4 um (order_seen) and 15.9 um
       (``_27418_``), and same_frame_seen stands 51.7 um away at (25.4,
       120.2) um. Section 11.3 lists leaves 30, 39, 3 and 37 and leaves out
       leaf 132 of the reset synchronizer. The +482.7 ps of section 11.5
       for u_cfg.axi_rdata[2] is the endpoint's worst path from the
       address ports, while the STATUS path keeps 692.4 ps. Section 11.5
       names ``make eco13-estimate`` and the configuration names
       ``build/eco13/design.json``, but no rule in the tree makes either.
     - Minor
     - Correct the text, and add the estimate target and the rule that
       writes the level's design description with the release 1.3
       sources.
     - Reading section 11 against the netlist and the make rules

5.1 Revision
------------

After RD3 the change was built again with the logic of section 11.1 as it
now stands: the same-frame event taken from ``_10864_``, the inverted copy
behind ``_26454_``, and the keep term folded into the AO22 that also serves
as the scan multiplexer. The revised edit list
(``flow/vinca_gpe_rev2_eco.edits.tsv``) and sections 11.1, 11.5 and 11.6 of
the Vinca-GPE Design Specification were reviewed against the routed
database of this revision in the shared build (``vinca_gpe_rev2_eco``,
connect stage ``3254b26b``, route stage ``8cd0630c``, final stage
``20f703c3``) and the release 1.2 final stage (``db4b6c85``). The shared
build rewrote that final stage while the review ran. Its netlist was
unchanged, and every ECO timing session was repeated on the rewritten files
with the same results to the hundredth of a ps.

Every pin that the edits join was traced gate by gate on the final
netlist with a scratch netlist reader, back to registers and ports. The
cells' functions were taken from the kit's Liberty files. The D and
STATUS logic was then evaluated exhaustively, and the reset and clear
cases were stepped in a scratch three-valued (0, 1, X) evaluator of the
same netlist cone. That evaluator is not the simulator with the kit's
cell models, and it holds every register outside the cone at X. Timing
was taken in the flow's own tool with the flow's load script, both corners
in one session, one mode a session. The final stage's SPEF was read per
corner and the SDC read again behind it. The final SPEF comes from the
open extractor and the release 1.2 one from the router's, so each session
also extracted the ECO database with the router's extractor, as the
release 1.2 final stage does, and timed it again. Before-and-after
figures use that pair. The scratch scripts are not kept in the
repository. The reviewed commit holds no release 1.3 RTL, so equivalence
and the bench were not run. Neither were the scan shift simulation or
check, the spare cell check, the trunk report, a four-state simulation of
the whole top nor any sign-off run of the ECO top. RD1, RD2, RD4 and RD5
were not checked again.

The cases below showed no fault.

* Logic. ``_05610_``, ``_05621_`` and ``_05618_`` are the QN pins of
  u_ingress.field_seen, u_ingress.order_seen and u_order.same_frame_seen
  (SDFH cells, QN the complement of the captured value). ``_10864_`` is
  ``_26454_`` (INVx1) on ``_05618_``, so it is same_frame_seen in true
  polarity. ``_11828_`` is the inverse of (QN of u_ingress.clear_seen AND
  the core reset synchronizer's second stage through ``_25220_`` and
  rebuffer2961), which is NOT keep. ``net1321`` reaches the scan_en port
  through buffers only, and ``_00413_`` is the QN of
  u_ingress.err_order[28], which fed err_order[29] SI in release 1.2. Over
  all 256 values of the eight register and port variables, the AO22
  output equals (scan_en AND ``_00413_``) OR (NOT scan_en AND keep AND
  (field OR order OR same-frame OR error_seen)), and over all 8 values the
  OA22 output equals ``_10247_`` OR (``_09629_`` AND error_seen).
* Event and clear in one clk_core cycle. Both clear_seen registers take
  the same D net (``_20475_``) on leaf 37. With clear_seen and any event
  register at 1, the flop's next state is 0 whether it held 0 or 1. A
  field, order or same-frame event alone sets it, it holds 1 with the
  event registers at X, and a clear alone clears it.
* Core reset alone. From X everywhere, with rst_core_n and scan_en held
  at 0, the synchronizer's first stage is known at the first clk_core
  edge and its second at the second. ``spare_g28_nor2`` then gives 0, the
  AO22 gives 0 whatever err_order[28] holds, and the flop and
  ``eco13_error_seen`` are a known 0 after the third edge, well inside the
  16-cycle minimum. From a set flop the reset clears it at the same edge.
  The read register u_cfg.axi_rdata[2] was not stepped.
* Configuration reset alone. The flop's fan-in reaches rst_cfg_n only
  through u_cfg.clear_errors, whose D takes the configuration reset
  synchronizer and is a known 0 from the third edge with rst_cfg_n low.
  With clear_errors held at 0 and the core out of reset, a set flop held
  1 over 17 edges with the event registers at X. The evaluator holds the
  AXI registers at X, so it cannot show clear_errors over the first two
  edges of the reset. That rests on the RTL, where clear_errors follows
  a CTRL write alone.
* Shift mode. With scan_en at 1 and every other input at X, the AO22
  gives ``_00413_``. In shift mode with the shift SDC's case analysis, no
  timing path reaches the flop's D from the nand1, nor1, nand2 or nor2
  pins, and only the A2 pin passes. In func mode A1 and A2 pass none.
* New paths (table below). The STATUS path launches at the clk_core edge
  of 1,111 ps and is captured at the clk_cfg edge of 2,222 ps, through
  inv1, the OA22 (48.0 ps at SS) and the OR4 ``_25846_``. The figures of
  section 11.5 repeat on the final SPEF to within 0.05 ps. Shift mode setup
  is over 9,540 ps on both links.
* Layers. Between the two final DEFs, everything outside the NETS section
  is the same byte for byte, and exactly the 18 nets of
  ``eco_wires.txt`` differ in NETS. Their route statements (614 in
  release 1.2, 812 in the ECO) hold no piece on M5 or above and no via
  above VIA34, before or after, so no wire or via on M5 and above
  changed. Their M1 pieces are VIA12 landings only, with no M1 wire. The
  route stage's own report reads PASS with 18 nets differing and 18
  touched.

The new endpoints' least slack is listed below in ps, with the figures
of section 11.5 beside those of these sessions.

============================================  ============  ======  =============
Endpoint, mode, check                         Section 11.5  Final   Router's
                                                            SPEF    extractor
============================================  ============  ======  =============
spare_g28_flop1 D, func, setup SS             +592.7        +592.7  +586.3
spare_g28_flop1 D, func, hold SS              +84.7         +84.7   +87.5
spare_g28_flop1 D, func, setup FF             +829.9        +829.9  +827.6
spare_g28_flop1 D, func, hold FF              +37.6         +37.6   +38.6
spare_g28_flop1 D, shift, hold SS             +85.7         +85.7   +87.9
spare_g28_flop1 D, shift, hold FF             +37.3         +37.3   +38.1
err_order[29] SI, shift, hold SS              +50.8         +50.8   +52.2
err_order[29] SI, shift, hold FF              +21.6         +21.6   +22.3
Through the OA22 into axi_rdata[2], setup SS  +500.1        +500.1  +486.4
STATUS path from the flop, setup SS           --            +694.1  +688.3
STATUS path from the flop, hold FF            --            +52.2   +56.3
u_cfg.axi_rdata[2] D, any path, setup SS      --            +490.8  +481.2
u_cfg.axi_rdata[2] D, any path, hold FF       --            +47.9   +51.6
============================================  ============  ======  =============

Every load of the ten existing touched nets in release 1.2 was timed
through that pin (a leaf 37 clock pin from and to its register), hold at
FF and setup at SS, in both modes. The least slack over each net's loads
is listed below in ps. Release 1.2 is its final SPEF, which comes from the
router's extractor. ``net1321`` drives only SE pins, which both modes hold
constant, and group 28's tie net only spare inputs, so neither has a
timed path.

================================  ========  ========  ========  ========  ========  ========
Net                               Hold FF   Hold FF   Hold FF   Setup SS  Setup SS  Setup SS
                                  rel. 1.2  router's  final     rel. 1.2  router's  final
================================  ========  ========  ========  ========  ========  ========
``_05610_`` (field event)         25.1      33.9      32.8      607.0     583.2     588.8
``_05621_`` (order event)         17.4      24.8      24.1      319.3     291.7     298.5
``_10864_`` (same-frame event)    66.5      76.8      74.0      763.5     736.1     743.5
``_11828_`` (NOT keep)            92.4      97.8      96.2      388.3     373.2     380.8
``_00413_`` (err_order[28] QN)    23.4      22.3      21.6      670.3     665.8     670.0
clknet_leaf_37_clk_core_leaf      15.1      14.7      13.9      355.8     354.1     363.6
``_09629_`` (STATUS select)       65.8      70.0      67.3      530.4     520.3     531.2
``_10247_`` (OR4 input)           59.7      56.3      52.2      558.9     486.4     500.1
================================  ========  ========  ========  ========  ========  ========

The least hold moves from 15.1 ps (u_order.err_same_frame[25] SI) to
14.7 ps (u_ingress.err_order[28] SI from u_dispatch.drop_count[119]) on
the router's extractor, 13.9 ps on the final SPEF. The least setup at SS
moves from 319.3 to 291.7 ps, on the order_seen path through ``_26675_``
into u_ingress.err_order[15]. The ``_00413_`` hold figure after the change
is the new link into err_order[29] SI. Through ``_10247_`` the read path
loses 72.5 ps at SS, the OA22 in series and its load. Every hold figure
meets the 5 ps goal, and every setup figure is positive.

The finding follows.

.. list-table::
   :header-rows: 1
   :widths: 16 34 8 28 14

   * - Finding
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - RD6 Read path row of section 11.5 mixes paths
     - The row "u_cfg.axi_rdata[2] D, func, worst path" gives +500.1,
       +141.5, +828.7 and +52.2 ps. These are the estimate's paths through
       the spare cells: the setup figures run from the address ports
       through ``_10247_`` and the OA22, and the hold figures are the
       STATUS path from the new flop. The endpoint's worst paths read
       +490.8 ps setup at SS (from axi_araddr[2] through another OR4
       input), +118.2 ps hold at SS and +47.9 ps hold at FF. The text also
       gives about 50 ps at SS for the OA22 on the paths through
       ``_10247_``, where they lose 72.5 ps against release 1.2 on the
       router's extractor (558.9 to 486.4 ps).
     - Minor
     - Name the row for the paths through the change, add rows for the
       STATUS path (+694.1 ps setup at SS, +52.2 ps hold at FF) and the
       endpoint's worst paths, and give the measured 72.5 ps. Have the
       new-path report also time the endpoint with -to.
     - ``make eco13-new-paths``, with the endpoint's own worst paths in
       its log

Not checked in this revision: whether each VIA12 landing lies within its
pin's M1 shape, so that the M1 mask stays the same, as section 11.6
assumes in listing V1 but not M1 among the changed masks.

5.2 Disposition
---------------

Each finding of sections 5 and 5.1 was taken up as below. The figures are
those of runs eco13-2 and eco13-signoff-3.

=======  ===============================================================
Finding  Disposition
=======  ===============================================================
RD1      The scan shift check follows a multiplexed flop named in the
         level's table (``flow/vinca_gpe_rev2_eco.scan_muxes.tsv``), and
         the level's chain record links it in. Chain 85 traces 407 cells
         and the shift simulation passes; an OA22 in place of the AO22 and
         a table naming the functional pin both fail (``make
         faults-rev2eco``).
RD2      Section 11.4 gives 406 to 407 cells, the 47th place and the
         changed patterns of chain 85.
RD3      The logic takes the same-frame event from ``_10864_`` and the
         route keeps to M2 to M4. The GDS comparison finds M2, V1, V2, M3,
         V3 and M4 changed and fails on any other layer (``make
         eco13-masks``).
RD4      The spare cell check reads the edit table, lists the used cells
         with their nets and fails on a used pin off its listed net; a
         wrong net in the table fails.
RD5      Section 11 corrected: 22 um, leaves 87 and 132, the read path's
         figures; ``make eco13-estimate`` and ``make eco13-src`` exist.
RD6      Section 11.5 names the rows by the paths they hold and gives the
         endpoint's own worst paths, which ``make eco13-new-paths`` times.
=======  ===============================================================

The open point of section 5.1 is settled by the GDS comparison, which
finds M1 identical to release 1.2's, so every VIA12 landing lies within
metal that release 1.2 already had.

6. Release 1.5 Review
=====================

Release 1.5 carries every start in the core on a time line of 2^50,
moves the release time every cycle by at most 2^47, holds a gate in the
record stage while its start lies four or five octants past the release
time, and marks far passed entries in each lane queue. Sections 5.1 to 5.3
and 6 of the Vinca-GPE Design Specification and sections 2.2, 4.6, 5.2,
5.3, 6.1 and 6.4 of the Vinca-GPE Interface Specification, as first
written for the change, were reviewed against the statement of work and
the release 1.5 RTL as it then stood (before the far mark). Each case was
worked by hand and then simulated in the four-state simulator on a copy of
the sources, with a scratch test and monitors that check, in every cycle,
that each start in the ordering unit and each unmarked queue entry lies
less than 2^49 ahead of or 2^47 behind the release time that it is
compared with, that no pulse enters a queue before its lane has a release
time, and that the pulses of each lane other than order errors leave in
start order on the unbounded time line. The scratch test and monitors are
not kept. Timing, power, the layout, netlist simulation and the protocol
models were not reviewed.

6.1 Findings
------------

The findings below were shown by the cases that they give.

======  ==============================================================  ========
Id      Failing case                                                    Severity
======  ==============================================================  ========
R15-1   A lane's FIFO is full and a passed pulse P waits in its queue   Medium
        while eight gates on other lanes raise the starts by 2^47
        each. An order-error pulse E that lies 2^50 - 1000 after P on
        the time line then enters the queue ahead of P and leaves
        first, since passed entries were ordered by distance modulo
        2^50. Interface section 5.3 puts E behind P.
R15-2   test=loads fails in four-state simulation: its VIRTUAL_Z gates  High
        carry an undefined start, because the bench sets the traffic
        start only later, and the record-stage wait turns the unknown
        into an unknown pop, so the record stage stops. The load
        liveness cases after that point never run.
R15-3   A stream of 400 gates rising by 2^47 - 1 over eight lanes is    Medium
        delivered in time-line order, but the bench's scoreboard
        compares starts modulo 2^48 and reports 396 pulse_order
        failures.
R15-4   The bench's passed-boundary case still uses the release 1.4     Medium
        octant of 2^45, so only 28 of its 112 runs cross a 2^47
        boundary, and a mutant that never clocks the queue on an
        octant change passes the whole bench.
R15-5   A calibration load behind a gate that waits in the record       Low
        stage answers 52 cycles after its handshake, beyond the 32 of
        interface section 7.3, which counted only credit waits and
        resets as holding the pipeline.
R15-6   After one cycle of hold for a TWO_QUBIT gate with both frames   Low
        in one lane, every later back-to-back gate passes through the
        hold queue and the release time trails by four gates, so gates
        rising by 0.78 x 2^47 wait. Interface section 6.1 said that
        only a held gate with rises over 2^47 could cause a wait.
R15-7   With a release delay of 8 and a lane queue latency of 5 the     Low
        first pulse arrives in the cycle in which its lane first sees
        the release time, so the queue's rule for pulses before the
        first release time could never act.
R15-8   Interface section 4.6 said that a new highest start lies less   Low
        than 2^47 after the one before; a start exactly 2^47 after is
        not an order error.
======  ==============================================================  ========

The cases below showed no fault: streams of 400 gates rising by 2^47 and
by 2^47 - 1 over eight lanes, with no wait and an empty hold queue, and
the release time three gates behind from the first gate after a core
reset; VIRTUAL_Z chains, held order errors and full hold queues under the
bound monitor (about 420,000 checks); frame and calibration loads, stopped
lanes, waveform resets and a core reset while a gate waits in the record
stage, all of which drained; octant marking with a stopped lane and octant
changes in most cycles; lap bits for the first gate, order errors on
either side of the highest start's low bits and a start exactly 2^47
after it; and 18 to 20 cycles from the last acceptance to pulse<i>_valid
after a 55-cycle hold.

6.2 Disposition
---------------

Each finding was taken up as below.

=======  ===============================================================
Finding  Disposition
=======  ===============================================================
R15-1    The queue marks a passed entry far once two to four octants
         lie between it and the release time, and places a new passed
         pulse, which lies less than an octant behind, after every far
         entry (design specification, section 5.3). The review's case
         now delivers P before E, and its stress runs show no time-line
         misorder but one where the later order error had left the
         queue in the cycle in which the earlier one arrived, as
         section 5.3 of the interface specification allows. The far
         case of test=ordering (``eco/98-bench-far.patch``) covers it.
R15-2    The bench sets the traffic start before the load cases, and
         test=loads passes in four-state simulation.
R15-3    The scoreboard orders each lane's pulses on the time line; the
         time-line cases of test=ordering cover it.
R15-4    The passed-boundary case uses the 2^47 octant and fails with
         the queue's octant clock tied off.
R15-5    Interface section 7.3 counts the record-stage wait among the
         holds of the pipeline.
R15-6    Interface section 6.1 gives the four-gate lag after a hold and
         the rise of 3 x 2^45 a gate from which a gate can wait.
R15-7    The rule and its logic are gone; the queue asserts in
         simulation that no pulse arrives before the release time, and
         the design specification states what this rests on.
R15-8    Section 4.6 says at most 2^47.
=======  ===============================================================

7. Release 1.6 Review
=====================

Release 1.6 counts a same-frame TWO_QUBIT gate once, as it leaves the
record stage, and leaves the slot that issues in a cycle out of the
release time's oldest held start (Vinca-GPE Design Specification, section
14). The change to gpe_order was reviewed against the RTL of gpe_dispatch,
gpe_lane, lane_ctrl, lane_queue and gpe_calib and against sections 4.6,
5.1 to 5.3, 6.1, 6.4, 7.1 and 7.2 of the Vinca-GPE Interface
Specification. The twelve bench runs were simulated on the patched
sources, the random and reset_random runs also with seeds 2 to 11, all
under a scratch monitor that unwraps every release value onto an
unbounded time line and checks that no value that a lane compares with
passes a pulse still on its way to that lane's queue, and copies with the
release delay cut by 2, 3 and 4 cycles were run. The frame-loop protocol
model was run with the change ported to it. The scratch monitor and the
copies are not kept. Top-level timing, the layout and the order_messages
model were not reviewed.

7.1 Findings
------------

The findings below were shown by the evidence that they give.

======  ==============================================================  ========
Id      Finding                                                         Severity
======  ==============================================================  ========
R16-1   The change's first account said that a gate issued from a      Low
        slot reaches its queue in the cycle in which the lanes first
        see a value formed without it. Counted stage by stage, it can
        be released from issue + 7 and the lanes first compare with
        such a value at issue + 9, so the margin is 2 cycles, against
        3 before the change and 3 for a gate issued from the new-gate
        register. With the release delay cut by 2 cycles every run
        passes, and with 3 the passed-boundary case fails.
R16-2   The ERR_SAME_FRAME count had no bench case behind a held gate.  Low
        A directed case counts 8 on release 1.5 and 1 with the change.
R16-3   The frame-loop model still formed the candidate with the        Medium
        issuing entry. Ported literally, it fails its invariant that
        the release time never passes a pulse still to come, because
        its release delay is the least that works for the old rule.
        With one more delay stage it passes (3,161,140 and 3,413,734
        states).
R16-4   Interface section 6.1 and design specification sections 5.1     Low
        and 5.3 described the lag of release 1.5 after a hold.
R16-5   The oldest held start now follows slot_pick. In synthesis of    Low
        gpe_order alone at SS its path lost 236 ps of its 420 ps of
        slack; the top was not timed in the review.
======  ==============================================================  ========

No fault was found in the points below: the release time passing an
in-order gate or pulse still to come (no monitor violation in any run),
TWO_QUBIT gates with both frames in one lane (their pulse leaves dispatch
on port A in the cycle after issue, like any other), frame loads and
order errors in the hold queue, the first gate after a core reset, the
simulation assertions of gpe_order and lane_queue, and any other count or
action taken more than once for a gate that waits in the record stage
(credits, the highest start, the loads' counts of gates ahead, the
counters at the skid head).

7.2 Disposition
---------------

Each finding was taken up as below.

=======  ===============================================================
Finding  Disposition
=======  ===============================================================
R16-1    The comment beside the oldest held start says that the issued
         gate is in its queue before the lanes see such a value, and
         design specification section 5.3 gives issue + 7 and + 9.
R16-2    test=errors holds the case (same_frame_held, in
         ``eco/99-bench-held-gates.patch``), which fails on release
         1.5.
R16-3    ``eco/99-model-held-gates.patch`` ports the rule to the frame
         loop with one more delay stage, and adds the rule without it as
         a known-bad run (frame_loop_leave_out_issued), which fails on
         its invariant. ``make model`` now runs the models from the
         patched copy and passes (run r16-model-1; Vinca-GPE Protocol
         Models, section 6).
R16-4    Rewritten for release 1.6.
R16-5    Top synthesis estimates the worst path at +13.0 ps (release
         1.5: -63.2 ps), and the sign-off figures stand in the README.
=======  ===============================================================
