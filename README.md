# Vinca-GPE

Vinca-GPE is the gate-to-pulse translation engine of a quantum control
processor for 128 superconducting qubits. It takes decoded gates (qubit,
gate type, angle, 48-bit start time) at up to one per clk_core cycle, reads
each gate's calibration record from four 256x64 SRAMs, tracks the phase of
512 frames in eight 64x64 frame stores, orders gates against frame writes in
flight, and sends 112-bit pulse commands in start-time order to eight
waveform generators through asynchronous FIFOs. It is built in ASAP7 at
900 MHz as a top level (`vinca_gpe`, 351.0 x 175.5 um) with eight hardened
lane partitions (`gpe_lane`, `u_lane0` to `u_lane7`, 249.804 x 21.6 um).

![Routed release 1.6 top level](runs/images/vinca_gpe-1.6.png)

The release 1.6 top is pictured above (r16-layout-2). Earlier tops are
pictured in `runs/images/vinca_gpe-1.5.png` (release 1.5),
`runs/images/vinca_gpe-1.4.png` (1.4),
`runs/images/vinca_gpe_rev2_eco-1.png` (1.3),
`runs/images/vinca_gpe_rev2-1.png` (1.2), `runs/images/vinca_gpe_eco-1.png`
(1.1) and `runs/images/vinca_gpe_flow-route-4.png` (1.0).

## Status

**Release 1.6** (below) mends two defects of the record-stage wait that
release 1.5 added to the ordering unit: a TWO_QUBIT gate that names one
frame twice now counts once in ERR_SAME_FRAME however long it waits, and
gate_ready no longer falls behind a single held gate once it has issued.
It lays the top out again; the lane's release 1.5 layout stands byte for
byte. **Both levels are at SIGNOFF PASS** with the release bars: `make
signoff SIGNOFF_FLAGS=--release` on a clean clone of cc15fb8 beside the
checkout, with an empty HOME, rebuilt both GDS byte-identical to the
working build, passed the lane (28 passed) and then the top (30 passed),
each passing its record check (40 of 40 items) against r16-signoff-1, and
ran every own check, all passing, in 45 minutes (r16-signoff-2). The own
checks pass (flat timing +57.7 / +12.0 ps, trunk report 58 met), `make
check-faults` catches all twelve planted faults (r16-own-2), the view
check passes at 13.7 ps, and the top's abstract LEF is byte-identical to
every earlier release's (handoff-10). `.ci/run` on a clean clone of
bd5411f with an empty HOME passed its 12 items in 458 s (ci-1.6). Figures of release 1.6 come
from r16-bench-1, r16-layout-2, r16-signoff-1, r16-signoff-2, r16-own-1,
r16-own-2, r16-model-1, handoff-10 and ci-1.6, at the commits that
`runs/runs.csv` gives.

Release 1.6 does not restore two rules that release 1.4 met and release
1.5 eased while a gate is held and starts rise by up to 2^47 a gate:
gates on other frames passing a waiting gate, and the 32-cycle answer of a
calibration load. Both are listed with their figures under Known
weaknesses, and the interface specification states the rules that hold.

Releases 1.0 to 1.5 are signed off (below, Earlier releases; the release
1.4 top had a `--record` run only).

Only the sign-off command's SIGNOFF PASS counts as signed off. Open items,
each with its figure and cause, stand in `signoff/pending`, which holds
none. `runs/signoff.csv` holds the main figures of each level, written by
r16-signoff-1, against which the record check compares every later run.

## Release 1.6

Release 1.5 holds a gate in the record stage while its start lies four or
five octants (2^47 each) past the release time. Two faults followed from
that wait, both in `gpe_order` (design specification, section 14):

- ERR_SAME_FRAME counted a same-frame TWO_QUBIT gate once for every cycle
  in which it waited there (8 for one gate in the bench's case). It now
  counts the gate as it leaves the record stage.
- Each gate that follows a held gate back to back stands a cycle in the
  hold queue, and the release time followed the oldest held start
  including the gate that issued in that cycle, so it trailed such gates
  by four gates instead of three, and starts rising by more than 3 x 2^45
  a gate made gate_ready fall long after the held gate had issued. The
  gate that issues in a cycle is now left out. Its pulse can be released
  two cycles before its lane sees a value formed without it.

The interface specification states in sections 6.1 and 6.4 the wait that
remains after several gates have been held at once, and the design review
of the change is section 7 of the Vinca-GPE Design Review. The protocol
models now run from the patched sources, and the frame loop carries the
new rule.

The bench patch adds the cases below, each written from the interface
specification. The first three fail on the release 1.5 RTL and pass on
release 1.6 (r16-bench-1).

| Case | Test | Release 1.5 | Release 1.6 |
|---|---|---|---|
| same_frame_held: a same-frame gate four octants past a held start | errors | ERR_SAME_FRAME 8, 5 of 8 runs fail | 1, pass |
| full_rate_after_hold: 406 gates behind one held gate, rises of 2^47, 2^47 - 1, 7 x 2^44 | ordering | gate_ready low a cycle at gate 161 or 162, 6 of 6 fail | one gate a cycle, pass |
| full_rate_after_holds: the same behind two and three held pairs (cycles low, at rises of 2^47) | ordering | 2 and 3 | 1 and 2 (the bound) |
| held_pulse_passed: a held pulse passed by 1 to 4 pulses of its lane, fast gates behind it (112 runs) | ordering | pass | pass |
| ready_low_chain: 40 free gates behind a chain of 7, 8, 9 VIRTUAL_Z or 5 TWO_QUBIT gates on one frame, rises of 2^47 (cycles low) | ordering | 42, 49, 56, 32 | 41, 48, 55, 31 |
| chain_loads: loads beside such chains, worst B response, rises up to 2^47 / of 0 or 1 (cycles) | loads | calibration 60 / 30, frame 72 / 64 | the same |

The top is laid out again with the release 1.2 flow (clock groups, scan
order behind the tree, 8 ps hold margin, spare cells, lane clock pairs
trimmed on the routed top; design specification, section 10). It keeps
its outline, pins, pin order, macro places, power grid and bumps, and the
lane's GDS is that of release 1.5 (MD5 68c2399c).

The goals stand in `signoff/vinca_gpe.toml` as set for release 1.2. The
figures below are those of the sign-off runs r15-signoff-1 and
r16-signoff-1, their own checks and trunk reports (r15-own-2, r16-own-1),
the hand-off runs handoff-9 and handoff-10 and the CI runs ci-1.5 and
ci-1.6.

| Target | Limit | Release 1.5 | Release 1.6 |
|---|---|---|---|
| Setup, worst, SS (goal) | +40 ps | +70.2 ps | +88.5 ps |
| Hold, worst, FF (goal) | +5 ps | +11.9 ps | +12.0 ps |
| Flat timing, top with eight routed lanes, setup SS / hold FF | >= 0 | +69.3 / +4.7 ps | +57.7 / +12.0 ps |
| View check, worst view minus flat timing (`make handoff`) | 15 ps | 13.5 ps | 13.7 ps |
| Cell area, spare cells in (goal) | 4,550 um2 | 4,371.9 um2 | 4,351.2 um2 |
| Power at the workload (goal) | 64.5 mW | 64.481 mW | 64.475 mW |
| Lane power at the workload | | 2.111 mW | 2.111 mW |
| Static IR drop, top, VSS / VDD | 2.5% | 2.27% / 1.64% | 2.45% / 1.65% |
| Hold cells (`make hold-report`) | 3,800 | 2,610 | 2,687 |
| Clock pairing, all lanes, SS / FF (`make clock-pairing`) | 8 ps | -1.8 to +1.4 / -0.8 to +1.5 ps | -0.6 to +1.3 / -0.3 to +1.9 ps |
| Gated share, idle, each case (trunk report, gating probe) | 85% | 88.04% / 88.04% | 88.04% / 88.04% |
| Top abstract LEF | unchanged | byte-identical to 1.0 (handoff-9) | byte-identical to 1.0 (handoff-10) |
| Coverage, lines / branches, top's run | 90% | 97.90% / 95.70% | 97.90% / 95.70% |
| Coverage, lines / branches, lane's run | 90% | 96.94% / 90.60% | 96.94% / 90.60% |
| Mutants caught, all / control logic, top's run | 26 of 30 / 14 of 20 | 30 of 30 / 16 of 20 | 30 of 30 / 16 of 20 |
| Mutants caught, all / control logic, lane's run | 26 of 30 / 14 of 20 | 28 of 30 / 16 of 20 | 28 of 30 / 16 of 20 |
| CI, `.ci/run` on a clean clone (aim) | 20 min | 495 s (ci-1.5) | 458 s (ci-1.6) |

## Release 1.5

Every earlier release compared starts in flight, queued pulses and the
release time modulo 2^48, which holds only while every start lies within
2^47 of the release time that the lanes see. Starts that rise by 2^47 a
gate, or by less while a gate is held, made a lane deliver out of start
order, and a pulse queued 2^47 after a held start could stay undelivered on
an idle bus once later starts passed 2^48. Release 1.5 changes the core as
follows (design specification, sections 5.3 and 13):

- Every start in the core carries two lap bits from the order check, so
  that starts lie on the time line modulo 2^50, and the lane's req_start
  and release_time ports widen to 50 bits.
- The release time moves in every cycle, by at most 2^47, and keeps pace
  with starts that rise by up to 2^47 a gate; at the small steps of usual
  traffic it moves at most every second cycle. The first gate after a core
  reset sets it as it enters the ordering unit.
- A gate waits in the record stage while its start lies four or five
  octants (2^47 each) past the release time, which keeps every start in
  flight less than 2^49 ahead of it. Release 1.6 mends two faults of this
  wait (above).
- Each lane queue compares on the 50-bit line and marks passed pulses
  that a full FIFO keeps far behind the release time, so that a later
  order error takes its place behind them.
- The lane's req_load port, which repeated req_angle and req_start[31:0],
  goes with its 64 input flip-flops, which leaves 60 fewer pins on the
  lane's west edge.

The interface specification took up the rules in sections 2.2, 4.6, 5.2,
5.3, 6.1 and 7.3, and section 5.3 lost its condition on 2^47. The change
was reviewed before sign-off (Vinca-GPE Design Review, section 6), and its
findings were taken up. Both levels were laid out again with the release
1.2 flow, the lane 0.594 um narrower than in release 1.4.

The time-line cases fail on the release 1.4 RTL (52 failures: the four
gates delivered as 4 1 2 3 or 3 4 1 2, the queued pulse never delivered)
and pass on release 1.5 (r15-bench-1). The far case fails on each mutant
of the far mark reproduced in the RTL and passes on release 1.5.

## Sources

The sources are `rtl/`, `tb/`, `model/` and `tests/` as released in 1.0,
with every release patch applied in name order by `make sources` to a copy
in `build/sources`, from which both levels, their sign-off configurations,
the own checks and the protocol models are built:

| Patch | Change |
|---|---|
| `eco/10-rtl-slverr.patch` | release 1.1: SLVERR for an unmapped offset |
| `eco/20-bench-responses.patch`, `eco/40-bench-lane.patch` | release 1.1 bench: response checks, stronger lane stimulus |
| `eco/50-rtl-error-seen.patch` | release 1.3: STATUS[2] (error seen) |
| `eco/60-bench-error-seen.patch` | release 1.3 bench: STATUS[2] checks |
| `eco/70-rtl-fixes.patch` | release 1.4: loads behind discarded gates, the release time at a half-range step, the regional gate in a held waveform reset |
| `eco/80-bench-fixes.patch`, `eco/90-bench-passed.patch` | release 1.4 bench: directed cases for those defects, the gating probe `tests/probes/gating_probe.sv`, and passed and unpassed pulses meeting in the lane queue |
| `eco/92-rtl-timeline.patch` | release 1.5: the time line of the core, above |
| `eco/94-bench-timeline.patch` | release 1.5 bench: time-line cases in `test=ordering`, the scoreboard's order on the time line, defined starts in `test=loads`, the passed-boundary case at the 2^47 octant |
| `eco/96-bench-compile.patch` | release 1.5 bench: one initial block a run and the failure log in a class, which cut the bench's build for the sign-off's simulator from 82 minutes to about 3 |
| `eco/98-bench-far.patch` | release 1.5 bench: passed pulses nine octants behind the release time, met by order errors |
| `eco/99-bench-held-gates.patch` | release 1.6 bench: the cases of the Release 1.6 table |
| `eco/99-model-held-gates.patch` | release 1.6 protocol model: the frame loop's candidate leaves out the issuing entry, with one more delay stage |
| `eco/99-rtl-held-gates.patch` | release 1.6: the same-frame count and the issuing slot, above |


## Targets against measured results

The figures are those of the sign-off run r16-signoff-1 (both levels,
`--record`) and of its own checks and trunk report (r16-own-1), on the
layouts r15-layout-5 (lane) and r16-layout-2 (top). The release run
r16-signoff-2 gave the same figures.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Setup / hold at every mode and corner, top with lane views | >= 0 | +88.5 ps (SS) / +12.0 ps (FF) | r16-signoff-1 |
| Setup / hold, lane alone | >= 0 | +75.8 ps at SS / +10.7 ps at FF | r16-signoff-1 |
| Flat timing, top with eight routed lanes | >= 0 | setup +57.7 ps at SS, hold +12.0 ps at FF | r16-own-1 (own check) |
| Insertion delay, clk_core / clk_cfg / clk_wg | 595 / 714 / 595 ps | 445.5 / 417.3 / 125.4 ps | r16-own-1, trunk report |
| Skew clk_core (lanes included) / clk_cfg / clk_wg | 100 ps | 20.6 / 1.6 / 6.0 ps at the registers | r16-own-1, trunk report |
| Regional gate outputs matched | 30 ps | 4.7 ps | r16-own-1, trunk report |
| Idle gated clk_core flops: drained, holding pulses, one lane in waveform reset | 85% | 88.04% each | r16-own-1, trunk report |
| Static IR drop, top / lane | 2.5% / 0.5% | 2.45% (VSS) / 0.15% (VDD) | r16-signoff-1 |
| Power at the workload, top / one lane | | 64.475 / 2.111 mW | r16-signoff-1 |
| Gate rate at the throughput condition | 900 Mgates/s | 900.1 Mgates/s | r16-signoff-1 |
| SLVT share, lane / top (placed) | 28% | 6.6% / 1.4% | r16-own-1 |
| Starting utilization, lane / top | 58% / 53% (2 points either way) | 58.0% / 52.2% | r16-own-1 |
| Die area, lane / top | 5,420 / 64,900 um2 | 5,395.8 / 61,600.5 um2 | r16-signoff-1 |
| DRC and LVS, lane / top | clean | pass / pass | r16-signoff-1 |

Figures that rest on the SRAMs' typical-only views (IR drop, power,
SRAM timing) are estimates.

## Outline

The outline changed after RTL freeze, because the first one (360.18 x
180.09 um) started the top at 40.0% against 53%. At 2:1 the utilization
follows the die's height, which cannot fall below the lane stack, and a
stack of 78-row lanes is the only one that starts near 53% (run
floorplan-1). The frame SRAMs stand above the keep-out in two facing
columns, back to back with the calibration block, leaving a channel in
front of the lane pins. The derivation is in section 7 of the design
specification (`doc/plan.rst`).

| Level | Width | Height | die_area_um2 |
|---|---|---|---|
| vinca_gpe | 351.000 um | 175.500 um | 61,600.5 |
| gpe_lane | 249.804 um | 21.600 um | 5,395.8 |

The keep-out is 52.65 x 44.01 um at the south-west corner.

## Known weaknesses

- Start order and delivery on the time line rest on the bounds of the
  design specification, section 5.3: every start in flight less than 2^49
  ahead of the release time or 2^47 behind it, and the queue seeing the
  release time move by at most two octants between two of its edges. They
  were derived by hand and worked through in the design review (Vinca-GPE
  Design Review, section 6). In every simulation the order unit asserts
  that each gate entering in order lies less than four octants ahead, and
  the queue that no pulse arrives before its lane has a release time, but
  the bounds are not proven, and the protocol models of `make model` hold
  start times as small integers that do not wrap. The two cycles by which
  a gate issued from the hold queue reaches its queue before its lane sees
  a release time formed without it were counted by hand and seen in
  simulation under a monitor of the design review (section 7), and the
  frame-loop model checks the rule at the least delay that works; the
  bench's cases pass with that delay cut by two cycles, so they do not
  notice a loss of the margin short of a fault.
- Behind gates that waited on their frames at the same time, gates that
  follow back to back can still wait in the record stage after the last
  of those waits has ended, at most one cycle for each gate beyond the
  first that then waits in the hold queue for its turn (interface
  specification, sections 6.1 and 6.4). In the bench's
  full_rate_after_holds case gate_ready is low for 1 and 2 cycles behind
  two and three held pairs at rises above 3 x 2^45 a gate. The
  requirement of 900 million gates per second while no gate waits on a
  frame is missed there by those cycles. The case builds up three waiting
  gates only because each pair enters one cycle before the first held
  gate issues; a change of that timing would lower its figures rather
  than fail it, and it would then no longer cover the build-up.
- Release 1.6 does not restore two rules that release 1.4 met and release
  1.5 eased with the record-stage wait. With starts rising by 2^47 a gate
  while a gate is held, gates on other frames no longer pass a waiting
  gate freely: behind chains of 7, 8 and 9 VIRTUAL_Z gates and of 5
  TWO_QUBIT gates on one frame, 40 free gates see gate_ready low for 41,
  48, 55 and 31 cycles (ready_low_chain), where rises of 1 give 0, 1, 5
  and 2. A calibration load beside such a chain answers up to 60 clk_core
  cycles after its handshake (chain_loads; up to 64 over seeds 1 to 30),
  against the 32 of interface section 7.3 as release 1.4 counted them,
  and frame loads up to 72 (84 over those seeds), within the 142. Both
  follow from the 50-bit time line, on which no start in flight may lie
  2^49 or more past the release time that a held gate keeps back. Section
  6.1 lists the wait among the causes of gate_ready falling, section 7.3
  counts it among the holds of the pipeline, and the bench holds each
  case to a bound beside it.
- The top's power at the workload, 64.475 mW, lies 0.025 mW under its
  goal of 64.5 mW, its static drop on VSS, 2.45%, 0.05 points under the
  2.5% (at the clk_core root buffer near the frame SRAMs, against 2.27%
  in release 1.5), and the lane's branch coverage, 90.60%, 0.6 points
  over its 90%.
- Mutants survive the release 1.6 bench, the same as in release 1.5. In
  the lane's draw of r16-signoff-1, 12, 26, 100 and 105 change the queue's far mark (its
  octant condition, one write address, its reset), although the bench's
  far case fails on each of them as reproduced in the RTL; why these
  netlist mutations survive was not looked into. 98 (the
  lane control's reset handshake) and 101 (the FIFO's halted flag) are
  older. In the top's draw, 104 and 108 hold the queue's TAKE_ABOVE match
  and its head-due octant match at 1 in lanes 6 and 7, 106 holds lane 4's
  waveform reset seen at 1, and 105 holds a high bit of the drop counter,
  which needs 2^22 drops and only the long run `test=drop_count` reaches,
  outside the sign-off set. The written arguments for the lane's older
  survivors (`tests/mutants/lane_survivors.rst`) were made on the release
  1.0 lane and were not read again.
- The gated share is a static count of the registers behind the gates
  that the RTL closes (trunk report), and the gating probe sees the gates
  close in simulation, outside the sign-off command. The probe weighs each
  gate with the release 1.3 netlist's register counts (4,255 a lane, 382
  for calibration, 39,100 in all), fixed in the probe, where the release
  1.6 netlist counts 34,508 of 39,198 registers behind the nine gates.
- The released bench's frame load check allows 128 clk_core cycles,
  tighter than the 142 of the interface specification, section 7.3; a
  chain of TWO_QUBIT gates with both frames in one lane would fail the
  bench while meeting the specification. The bench file is locked, and no
  bench patch widens it. The 142-cycle bound and the 10-cycle STATUS[15:8]
  figure of section 9.2 were derived from the release 1.3 RTL and seen in
  simulation, not proven; the 32-cycle release figure of section 5.2 was
  derived on release 1.3, and after a hold of 55 cycles release 1.5 offered
  the pulse 18 to 20 cycles after the last acceptance in simulation.
- `make long-tests`, `make long-tests-mutants` and the reset window probe
  still build the release 1.0 RTL and bench, and were not run for
  releases 1.4 to 1.6.
- The top's global routing has little margin. On the way to the adopted
  floorplan most changes left one track of overflow on one to five gcell
  edges (floorplan-1), and the first release 1.5 layout, with four more
  pins on each lane's west edge, left one short in front of lane 5 after
  detailed routing (r15-layout-3); removing req_load took 64 pins off that
  edge. The flow keeps fewer tracks back on M3, M5 and M6, and its global
  route stage routes every net again where the incremental route after
  repair left a track over in the lanes' west halo (rev2-layout-1).
- The stages extract with the router's extractor, so that the layouts
  rebuild byte-identically. On release 1.2, sign-off's extractor read hold
  up to 6.5 ps worse than the router's at the calibration SRAM pins and
  lane 6's clock pair 8.3 ps early at FF (extraction-1); the release 1.6
  top was not timed with sign-off's extractor outside the sign-off run.
- The lane's scan chains are cut from one path out along the lane and
  back, so the middle chains end up to 220 um from their scan_out pins on
  the west edge. The slowest scan output takes 574 ps from the lane's
  clock at SS (r15-layout-5) and 686 ps in r15-layout-2, where it set the
  top's worst path (+25.0 ps).
- The top's views cannot time the AXI ports, the last scan chain or the
  reset bound (handoff-1); those must be timed on the netlist and SPEF.
  Where they can, they read the pulse outputs up to 13.7 ps pessimistic
  (handoff-10), inside the view check's 15 ps but close to it, because a
  view cannot give back the clock reconvergence pessimism of the clk_wg
  paths through the lane (handoff-2).
- The spare flops stand on no scan chain until a change puts them to use.

## Building and testing

The project needs the sign-off command `signoff` of this machine, the ASAP7
platform of OpenROAD-flow-scripts (`$FLOW_HOME`), and the tools listed in
`tools/README.rst`, which also says which tool runs each step.

| Command | What it does |
|---|---|
| `make test` | the CI set, side by side: lock, design, bench, coverage and mutants of the top on the patched sources (failing where a patch does not apply), the lane flow through global placement, the early checks of both levels, the floorplan check, equivalence of the lane, the four-state reset check, the lane's scan shift check and the top's supply points check |
| `make sources` | the patched copy of the sources in `build/sources`, written again only when a source or patch changes |
| `make final-lane final-top` | both levels from the patched sources to GDS (about 10 minutes) |
| `make signoff` | both levels from a clean checkout to GDS, the sign-off command on the lane and then on the top, then the project's own checks; `SIGNOFF_FLAGS=--record` or `--release` is passed to both runs (44 minutes in all, r16-signoff-1) |
| `make own-checks` | the project's own checks: equivalence of the lane (synthesized and placed) and of the top (synthesized, placed and final), four-state reset, scan shift, floorplan and SLVT, flat timing, supply points, spare cells, hold cells at most 3,800, clock pairing within 8 ps and the trunk report |
| `make gating-probe`, `make faults-gating-probe` | `test=gating` under a top that counts each regional gate's edges and fails below 85% gated in an idle cycle, and the release 1.3 RTL planted under it |
| `make handoff` | the hand-off files and views of the lane and the top, the view check of the top's views against flat timing and the trunk report, in `build/handoff`, with a manifest of sizes and SHA-256 |
| `make trunk-report`, `make clock-pairing`, `make hold-report`, `make spare-check` | the trunk report, the clock pin pairing check, the top's hold cells by class and the spare cell check, on the final layouts |
| `make power-sources`, `make power-sources-check` | copies the supply points that the top's pdn stage writes to `signoff/vinca_gpe.power.toml`, and fails while the two differ or either differs from the stage's bump plan |
| `make check-faults` | plants a bad input for each own check and expects it to fail |
| `make long-tests`, `make long-tests-mutants`, `make reset-window-probe` | the long drop-counter run and the reset window probe, on the release 1.0 RTL and bench (outside CI) |
| `make model` | the protocol models, from the patched sources (outside CI; needs Rumur) |
| `make cases` | regenerates the test vectors from the reference model |

build/ is a scratch folder and is never committed.

## Earlier releases

Releases 1.0 to 1.3 were signed off with `--release` runs of every level
on clean clones, recorded in runs/release-1.0.rst to runs/release-1.3.rst,
and are tagged v1.0 (9ec33b3), v1.1 (5cd1a1c), v1.2 (3472d25) and v1.3
(1c2d10c). Release 1.4 (commit d20a9f0) mended three RTL defects and laid
both levels out again; its lane passed with the release bars and its top
with `--record` only (runs/r14-signoff-2.rst), and its figures stand in
the release 1.5 record (runs/r15-signoff-1.rst). Release 1.5 (commit
a75d649) laid both levels out again with the same flow and was signed off
with the release bars on a clean clone (r15-signoff-2); its figures stand
beside release 1.6's in the table above. Releases 1.5 and 1.6 lay out
with the same flow, so no script of release 1.4 or 1.5 went out of use.
Release 1.0 laid out the lane and the top from `rtl/`; release 1.1 added SLVERR as an ECO on the released top (`vinca_gpe_eco`); release
1.2 laid the top out again with the release 1.1 function
(`vinca_gpe_rev2`); release 1.3 added STATUS[2] as a metal-only ECO of
spare cells on the release 1.2 top (`vinca_gpe_rev2_eco`). Release 1.4
replaces these layouts. Their make files (`mk/eco.mk`, `mk/rev2.mk`,
`mk/rev2eco.mk`, `mk/rev2eco_checks.mk`, `mk/causes.mk`), flow settings
and scripts (`flow/vinca_gpe_rev2.mk`, `flow/vinca_gpe_rev2_eco.*`,
`flow/eco*.tcl`, `flow/eco*.py`, `flow/extract.tcl`, `flow/diff_image.py`)
and sign-off configurations (`signoff/vinca_gpe_eco.toml`,
`signoff/vinca_gpe_rev2.toml`, `signoff/vinca_gpe_rev2_eco.toml`) stay in
the tree, outside the build and CI, and run at commit 1c2d10c (tag v1.3),
where `make signoff` rebuilds all five of those levels.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file, as released in 1.0 |
| `eco/` | the changes of releases 1.1 to 1.6 as patches to the released RTL, model, testbench and design description, and the script that applies them to a copy |
| `tb/`, `tests/` | testbench, SRAM and clock gate models, test vectors, mutant patches, fault plants, probes |
| `model/` | reference model, vector generator, protocol models |
| `constraints/` | SDC by level and mode |
| `flow/`, `mk/` | layout stages and their make rules |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools |
| `checks/` | the project's own checks |
| `signoff/` | sign-off configurations, limits and open items |
| `doc/` | specification, interface, review table, protocol models, integration notes |
| `runs/` | run table and records |
