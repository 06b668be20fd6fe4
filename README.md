# Vinca-GPE

Vinca-GPE is the gate-to-pulse translation engine of a quantum control
processor for 128 superconducting qubits. It takes decoded gates (qubit,
gate type, angle, 48-bit start time) at up to one per clk_core cycle, reads
each gate's calibration record from four 256x64 SRAMs, tracks the phase of
512 frames in eight 64x64 frame stores, orders gates against frame writes in
flight, and sends 112-bit pulse commands in start-time order to eight
waveform generators through asynchronous FIFOs. It is built in ASAP7 at
900 MHz as a top level (`vinca_gpe`, 351.0 x 175.5 um) with eight hardened
lane partitions (`gpe_lane`, `u_lane0` to `u_lane7`, 250.398 x 21.6 um).

![Routed release 1.4 top level](runs/images/vinca_gpe-1.4.png)

The release 1.4 top is pictured above (r14-layout-2). Earlier tops are
pictured in `runs/images/vinca_gpe_rev2_eco-1.png` (release 1.3),
`runs/images/vinca_gpe_rev2-1.png` (1.2), `runs/images/vinca_gpe_eco-1.png`
(1.1) and `runs/images/vinca_gpe_flow-route-4.png` (1.0).

## Status

**Release 1.4** (below) mends three RTL defects of every earlier release
and lays the lane and the top out again. **Both levels are at SIGNOFF
PASS** at commit 3307e24 (r14-signoff-2): the lane with the release bars
(`--release`, 28 passed) on a clean clone, and the top in a `--record`
run in the working build (29 passed), which wrote the top's release 1.4
figures to `runs/signoff.csv` (commit bda8eab); its levels check read
the lane's PASS of r14-signoff-1 on the same GDS and RTL, whose bench
lacked `eco/90-bench-passed.patch`. **The top has no
`--release` run yet**: the sign-off command does not take `--release`
with `--record`, so the top's figures had to be recorded first, and that
run took 3 h 41 min; a release run of the top, which compares them, is
still to be made. The clean clone rebuilt both levels' GDS byte-identical
to the working build. Every own check passes on the layout at 3307e24
(r14-own-2: flat timing +54.3 / +7.5 ps, trunk report 58 met), `make
check-faults` catches all twelve planted faults (r14-own-1), and the
top's abstract LEF is byte-identical to every earlier release's
(handoff-8). CI passed at 922cc3a in 4,583 s (ci-1.4-2), and `.ci/run` on
a clean clone of e6f1d4c with an empty HOME passed its 12 items in
5,023 s (ci-1.4-3). Figures of
release 1.4 come from r14-layout-2, r14-signoff-2, r14-own-2, handoff-8,
ci-1.4-2 and ci-1.4-3, at the commits that `runs/runs.csv` gives.

Releases 1.0 to 1.3 are signed off (below, Earlier releases).

Only the sign-off command's SIGNOFF PASS counts as signed off. Open items,
each with its figure and cause, stand in `signoff/pending`, which holds
only the view check's miss, under a key of the project's own that the
sign-off command does not judge. `runs/signoff.csv` holds the main figures
of each level, against which the record check compares every later run:
the lane's were written by r14-signoff-1 (and compared in r14-signoff-2),
the top's by r14-signoff-2.

## Release 1.4

Release 1.4 mends three defects of the RTL of every earlier release and
lays the lane and the top out again from their sources:

- A frame or calibration load no longer overtakes a gate accepted before
  its LOAD_CMD handshake when a later gate with a nonzero reserved field is
  discarded. The count of gates ahead of the load falls for a discard only
  while the counted gates still reach into the skid buffer.
- The release time moves past a step of exactly half the range, in steps
  of at most 2^46, and a queued pulse that the release time has reached
  stays releasable however far it then moves: each queue entry carries a
  passed bit, set from the octant of the release time.
- A lane idle in a held waveform reset lets its regional clock gate close.
  need_clock asks for the gated clock only for a release, a drop or an
  octant change of the release time.

The rules and their text changed together (interface specification,
sections 4.6, 5.2 and 5.3, and the lane's port table; design
specification, sections 5.2, 5.3, 6 and 12). The interface specification
was also corrected where it misstated the design or left a reader to
guess (sections 5.1, 5.2, 6.1, 6.4, 7.2, 7.3, 7.4, 8, 9.2 and 9.3).

The sources of release 1.4 are `rtl/`, `tb/`, `model/` and `tests/` as
released in 1.0, with every release patch applied in name order by `make
sources` to a copy in `build/sources`, from which both levels, their
sign-off configurations and the own checks are built:

| Patch | Change |
|---|---|
| `eco/10-rtl-slverr.patch` | release 1.1: SLVERR for an unmapped offset |
| `eco/20-bench-responses.patch`, `eco/40-bench-lane.patch` | release 1.1 bench: response checks, stronger lane stimulus |
| `eco/50-rtl-error-seen.patch` | release 1.3: STATUS[2] (error seen) |
| `eco/60-bench-error-seen.patch` | release 1.3 bench: STATUS[2] checks |
| `eco/70-rtl-fixes.patch` | release 1.4: the three RTL defects above |
| `eco/80-bench-fixes.patch` | release 1.4 bench: directed cases for each defect in `test=loads`, `test=ordering` and `test=gating`, and the gating probe `tests/probes/gating_probe.sv` |
| `eco/90-bench-passed.patch` | release 1.4 bench: a `test=ordering` case where passed and unpassed pulses meet in the lane queue |

Each directed case fails on the release 1.3 RTL and passes on release 1.4
(r14-bench-1): 24 of 37 load cases and 13 ordering failures, and the
gating probe reads 77.15% of the clk_core registers behind a closed gate
with lane 0's waveform reset held, against 88.04% on release 1.4. The
bench cannot see a clock gate, so the gated share is judged by the probe
(`make gating-probe`, planted fault `make faults-gating-probe`) and by the
trunk report's idle case with one lane in waveform reset, both outside the
sign-off command.

The layout uses the release 1.2 flow (clock groups, scan order behind the
tree, 8 ps hold margin, spare cells, lane clock pairs trimmed on the
routed top; design specification, section 10). The lane's outline follows
its area and is 0.216 um wider than before; the top keeps its outline,
pins, pin order, macro places, power grid and bumps, and its final DEF's
pin section is identical to release 1.2's (r14-layout-2). The ECO levels
of releases 1.1 and 1.3 and the earlier top layouts are no longer built
(below).

The goals stand in `signoff/vinca_gpe.toml` as set for release 1.2. The
top's figures below are those of its sign-off run r14-signoff-2, the own
checks' of r14-own-2 and the trunk report's of handoff-8.

| Target | Limit | Release 1.3 | Release 1.4 |
|---|---|---|---|
| Setup, worst, SS (goal) | +40 ps | +118.3 ps | +83.0 ps |
| Hold, worst, FF (goal) | +5 ps | +12.0 ps | +12.1 ps |
| Flat timing, top with eight routed lanes, setup SS / hold FF | >= 0 | +67.2 / +10.0 ps | +54.3 / +7.5 ps |
| Cell area, spare cells in (goal) | 4,550 um2 | 4,292.0 um2 | 4,299.4 um2 |
| Power at the workload (goal) | 64.5 mW | 64.430 mW | 64.355 mW |
| Hold cells (`make hold-report`) | 3,800 | 1,911 | 2,752 |
| Clock pairing, all lanes, SS / FF (`make clock-pairing`) | 8 ps | +6.2 / -5.7 ps | +6.2 / -3.0 ps |
| Gated share, idle, one lane in waveform reset (trunk report, gating probe) | 85% | 77.2% (the defect) | 88.18% / 88.04% |
| Top abstract LEF | unchanged | byte-identical to 1.0 | byte-identical to 1.0 (handoff-8) |
| Coverage, lines / branches (top's sign-off run) | 90% | 97.79% / 95.42% | 97.83% / 95.49% |
| Mutants caught, all / control logic (top's sign-off run) | 26 of 30 / 14 of 20 | 30 of 30 / 18 of 20 | 29 of 30 / 17 of 20 |

## Targets against measured results

The figures are those of the sign-off runs r14-signoff-2 (lane with the
release bars, top with `--record`), the own checks of r14-own-2 and the
trunk report of handoff-8, all on the layout r14-layout-2.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Setup / hold at every mode and corner, top with lane views | >= 0 | +83.0 ps (SS) / +12.1 ps (FF) | r14-signoff-2 |
| Setup / hold, lane alone | >= 0 | +60.3 ps at SS / +11.0 ps at FF | r14-signoff-2 |
| Flat timing, top with eight routed lanes | >= 0 | setup +54.3 ps at SS, hold +7.5 ps at FF | r14-own-2 (own check) |
| Insertion delay, clk_core / clk_cfg / clk_wg | 595 / 714 / 595 ps | 448.7 / 416.9 / 108.7 ps | handoff-8, trunk report |
| Skew clk_core (lanes included) / clk_cfg / clk_wg | 100 ps | 30.6 / 4.4 / 4.6 ps at the registers | handoff-8, trunk report |
| Regional gate outputs matched | 30 ps | 3.9 ps | handoff-8, trunk report |
| Idle gated clk_core flops: drained, holding pulses, one lane in waveform reset | 85% | 88.18% each | handoff-8, trunk report |
| Static IR drop, top / lane | 2.5% / 0.5% | 2.16% (VSS) / 0.16% | r14-signoff-2 |
| Power at the workload, top / one lane | | 64.355 / 2.103 mW | r14-signoff-2 |
| Gate rate at the throughput condition | 900 Mgates/s | 900.1 Mgates/s | r14-signoff-2 |
| SLVT share, lane / top (placed) | 28% | 4.4% / 1.7% | r14-own-2 |
| Starting utilization, lane / top | 58% / 53% (2 points either way) | 58.0% / 52.1% | r14-own-1 |
| Die area, lane / top | 5,420 / 64,900 um2 | 5,408.6 / 61,600.5 um2 | r14-layout-2 |
| DRC and LVS, lane / top | clean | pass / pass | r14-signoff-2 |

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
| gpe_lane | 250.398 um | 21.600 um | 5,408.6 |

The keep-out is 52.65 x 44.01 um at the south-west corner.

## Known weaknesses

- A lane can deliver pulses out of start order when a pulse reaches its
  queue 2^47 or more ahead of the release time that the lane sees, which
  trails the top's by about ten cycles: it takes such a pulse for one
  behind the release time and releases it at once. Three back-to-back
  gates that raise the start by 2^47 + 8 delivered their lane's four
  pulses in the order 3, 4, 1, 2, all of them delivered (r14-rtl-1). The
  interface specification, section 5.3, states the condition. Mending it
  needs the order check's result at the lane or a gate held back while its
  start runs that far ahead, both new behaviour, so neither was done.
- That no pulse is lost is not proven once the highest start runs 2^48 or
  more ahead of the release time, and an order error placed among passed
  pulses that the release time left 2^48 or more behind can take the wrong
  place among them; no simulated case lost a pulse (r14-rtl-1). While the
  oldest held start lies two quarters or more ahead of the release time,
  the release time waits for that gate to issue, and following a rise of
  half the range takes up to four moves; both only delay releases.
- The gated share is a static count of the registers behind the gates
  that the RTL closes (trunk report), and the gating probe sees the gates
  close in simulation, outside the sign-off command. The probe weighs each
  gate with the release 1.3 netlist's register counts (4,255 a lane, 382
  for calibration, 39,100 in all), fixed in the probe, where the release
  1.4 netlist counts 34,550 of 39,179 registers behind the nine gates.
- The released bench's frame load check allows 128 clk_core cycles,
  tighter than the 142 of the interface specification, section 7.3; a
  chain of TWO_QUBIT gates with both frames in one lane would fail the
  bench while meeting the specification. The bench file is locked, and no
  bench patch widens it. The 142-cycle bound and the 10-cycle STATUS[15:8]
  figure of section 9.2 were derived from the release 1.3 RTL and seen in
  simulation, not proven; the 32-cycle release figure of section 5.2 was
  derived on release 1.3 (22.4 cycles), and release 1.4's quarter steps
  add up to 4 cycles after a rise of more than 2^46, by derivation only.
- The protocol models of `make model` hold start times as small integers
  that do not wrap, so they do not cover the octant marking.
- `make long-tests`, `make long-tests-mutants` and the reset window probe
  still build the release 1.0 RTL and bench, and were not run for
  release 1.4. The written arguments for the lane's surviving mutants
  (`tests/mutants/lane_survivors.rst`) were made on the release 1.0 lane
  and were not read again against the release 1.4 `lane_ctrl`.
- The top's global routing has little margin: on the way to the adopted
  floorplan most changes left one track of overflow on one to five gcell
  edges (floorplan-1). The flow keeps fewer tracks back on M3, M5 and M6,
  and its global route stage routes every net again where the incremental
  route after repair left a track over in the lanes' west halo
  (rev2-layout-1).
- The stages extract with the router's extractor, so that the layouts
  rebuild byte-identically. On release 1.2, sign-off's extractor read hold
  up to 6.5 ps worse than the router's at the calibration SRAM pins and
  lane 6's clock pair 8.3 ps early at FF (extraction-1); the release 1.4
  layout was not timed with sign-off's extractor outside the sign-off run.
- The new lane queue logic leaves mutants alive in the release 1.4 bench:
  in the top's draw of r14-signoff-2, 28 and 102, the `TAKE_ABOVE` match
  of the queue's passed-bit update stuck at 1 in lanes 5 and 6 (an entry
  taking the passed bit of the entry above in an idle clocked cycle), and
  in the lane's draw 109, an entry one to three octants ahead of the
  release time taken as passed. `eco/90-bench-passed.patch` adds a case to
  `test=ordering` that catches the same match's mutants 22 and 109 of the
  top's draw, and caught that mutant at entries 1 to 14 when applied by
  hand (r14-bench-2); why 28 and 102 survive it was not looked into. The
  last entry needs a sixteenth pulse below a passed one with an earlier
  pulse still held, which the lane's 16 credits do not allow, so no
  start-order check can see it there. The earlier survivors stand: 103 and
  104 in the top's draw, and 96, 98 and 105 in the lanes'
  (lane_survivors).
- The top has no `--release` run of release 1.4: its figures had to be
  recorded in a run of their own first (r14-signoff-2), and a level's
  sign-off run takes three hours or more on this machine.
- CI took 3,852 s at 30d34f7 (ci-1.4) and 4,583 s at 922cc3a (ci-1.4-2),
  far over its 20-minute aim, because the release 1.4 bench's main initial
  block compiles for about an hour on one core; the sign-off runs' bench,
  coverage, gate simulation, activity and mutant builds of the same bench
  take about as long each, and some wait for others, so a level's
  sign-off run took 3 h 26 min (lane) and 3 h 41 min (top) side by side in
  r14-signoff-2.
- The top's views cannot time the AXI ports, the last scan chain or the
  reset bound (handoff-1); those must be timed on the netlist and SPEF.
  Where they can, the SS view reads the pulse outputs 18.8 ps pessimistic,
  over the view check's 15 ps (handoff-8; 17.0 ps on the earlier tops).
- The spare flops stand on no scan chain until a change puts them to use.
- Mutant 103, a high bit of lane 5's drop counter, needs 2^22 drops, and
  only the long run `test=drop_count` catches it, outside the sign-off set
  (mutants-2); mutant 104 cannot show at the ports under the specified
  reset lengths (mutants-2).

## Building and testing

The project needs the sign-off command `signoff` of this machine, the ASAP7
platform of OpenROAD-flow-scripts (`$FLOW_HOME`), and the tools listed in
`tools/README.rst`, which also says which tool runs each step.

| Command | What it does |
|---|---|
| `make test` | the CI set, side by side: lock, design, bench, coverage and mutants of the top on the patched sources (failing where a patch does not apply), the lane flow through global placement, the early checks of both levels, the floorplan check, equivalence of the lane, the four-state reset check, the lane's scan shift check and the top's supply points check |
| `make sources` | the patched copy of the sources in `build/sources`, written again only when a source or patch changes |
| `make final-lane final-top` | both levels from the patched sources to GDS (about 10 minutes) |
| `make signoff` | both levels from a clean checkout to GDS, the sign-off command on the lane and then on the top, then the project's own checks; `SIGNOFF_FLAGS=--record` or `--release` is passed to both runs |
| `make own-checks` | the project's own checks: equivalence of the lane (synthesized and placed) and of the top (synthesized, placed and final), four-state reset, scan shift, floorplan and SLVT, flat timing, supply points, spare cells, hold cells at most 3,800, clock pairing within 8 ps and the trunk report |
| `make gating-probe`, `make faults-gating-probe` | `test=gating` under a top that counts each regional gate's edges and fails below 85% gated in an idle cycle, and the release 1.3 RTL planted under it |
| `make handoff` | the hand-off files and views of the lane and the top, the view check of the top's views against flat timing and the trunk report, in `build/handoff`, with a manifest of sizes and SHA-256 |
| `make trunk-report`, `make clock-pairing`, `make hold-report`, `make spare-check` | the trunk report, the clock pin pairing check, the top's hold cells by class and the spare cell check, on the final layouts |
| `make power-sources`, `make power-sources-check` | copies the supply points that the top's pdn stage writes to `signoff/vinca_gpe.power.toml`, and fails while the two differ or either differs from the stage's bump plan |
| `make check-faults` | plants a bad input for each own check and expects it to fail |
| `make long-tests`, `make long-tests-mutants`, `make reset-window-probe` | the long drop-counter run and the reset window probe, on the release 1.0 RTL and bench (outside CI) |
| `make model` | the protocol models (outside CI) |
| `make cases` | regenerates the test vectors from the reference model |

build/ is a scratch folder and is never committed.

## Earlier releases

Releases 1.0 to 1.3 were signed off with `--release` runs of every level
on clean clones, recorded in runs/release-1.0.rst to runs/release-1.3.rst,
and are tagged v1.0 (9ec33b3), v1.1 (5cd1a1c), v1.2 (3472d25) and v1.3
(1c2d10c). Release 1.0 laid out the lane and the top from `rtl/`; release
1.1 added SLVERR as an ECO on the released top (`vinca_gpe_eco`); release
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
| `eco/` | the changes of releases 1.1 to 1.4 as patches to the released RTL, model, testbench and design description, and the script that applies them to a copy |
| `tb/`, `tests/` | testbench, SRAM and clock gate models, test vectors, mutant patches, fault plants, probes |
| `model/` | reference model, vector generator, protocol models |
| `constraints/` | SDC by level and mode |
| `flow/`, `mk/` | layout stages and their make rules |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools |
| `checks/` | the project's own checks |
| `signoff/` | sign-off configurations, limits and open items |
| `doc/` | specification, interface, review table, protocol models, integration notes |
| `runs/` | run table and records |
