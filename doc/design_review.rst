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
