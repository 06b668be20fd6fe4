# Vinca-GPE

Vinca-GPE is the gate-to-pulse translation engine of a quantum control
processor for 128 superconducting qubits. It takes decoded gates (qubit,
gate type, angle, 48-bit start time) at up to one per clk_core cycle, reads
each gate's calibration record from four 256x64 SRAMs, tracks the phase of
512 frames in eight 64x64 frame stores, orders gates against frame writes in
flight, and sends 112-bit pulse commands in start-time order to eight
waveform generators through asynchronous FIFOs. It is built in ASAP7 at
900 MHz as a top level (`vinca_gpe`, 351.0 x 175.5 um) with eight hardened
lane partitions (`gpe_lane`, `u_lane0` to `u_lane7`, 250.182 x 21.6 um).

![Routed release 1.3 top level](runs/images/vinca_gpe_rev2_eco-1.png)

The release 1.3 top is pictured above (eco13-2). Its base layers and
nearly all of its wiring are those of release 1.2, and the shapes that
differ are drawn in red over the region of the change in
`runs/images/vinca_gpe_rev2_eco_change-1.png`. The release 1.2, 1.0 and
1.1 tops are pictured in `runs/images/vinca_gpe_rev2-1.png`,
`runs/images/vinca_gpe_flow-route-4.png` and `runs/images/vinca_gpe_eco-1.png`.

## Status

**Release 1.3** (below) adds STATUS[2] (error seen) to the release 1.2
top as a metal-only ECO made of spare cells (level `vinca_gpe_rev2_eco`).
Its base layers are those of release 1.2, and six masks change (M2 to M4
and V1 to V3). It reached SIGNOFF PASS with the release 1.2 goals, its
frozen check (base layers and clock tree included) and its own targets in
the `--record` run eco13-signoff-3 (30 passed, commit 09b556f), and every
own check passed on its layout (eco13-2). Release 1.3 is **signed off**:
one `make signoff THREADS=15 SIGNOFF_FLAGS=--release` on a clean clone of
commit ead99ec beside the locked limits, with an empty HOME, rebuilt all
five levels (the lane and the three earlier tops byte-identical to
handoff-6, the release 1.3 top's GDS, database and netlist to the working
build's) and ended with exit 0 in 13,469 s: SIGNOFF PASS for the lane (28
passed), the released top (30), the release 1.1 ECO top (31), the release
1.2 top (31) and the release 1.3 top (31: goals, own targets, frozen base
layers and record included), with every own check passing on every top
(record release-1.3). A first release run at 6a9f487 was stopped
unfinished, and its release 1.3 top had its size and equivalence checks
in error because `make signoff` did not build the resynthesized netlist
that they read (release-1.3-1); ead99ec builds it. The release commit
1c2d10c, which adds the record, is tagged v1.3. Figures of release 1.3 below come
from release-1.3, eco13-signoff-3 and eco13-2.

**Release 1.2** (below) lays the top out again from placement with the
release 1.1 function, to cut its hold buffers and to add spare cells.
It reached SIGNOFF PASS with its goals in the `--record` run
rev2-signoff-3 (30 passed, commit b19b828), and every own check passed on
that layout. Release 1.2 is **signed off**: one `make signoff
THREADS=15 SIGNOFF_FLAGS=--release` on a clean clone of commit 9b2ce34
beside the locked limits, with an empty HOME, rebuilt all four levels
(byte-identical to the working build, and the lane, the released top and
the ECO top to release 1.1) and ended with exit 0 in 9,911 s: SIGNOFF PASS
for the lane (28 passed), the released top (30), the ECO top (31) and the
release 1.2 top (31, goals, frozen abstract and record included), with
every own check passing on every top (record release-1.2). The release
commit 3472d25 adds that record and is tagged v1.2. Figures of release 1.2 below
come from rev2-signoff-3 and release-1.2.

**Release 1.0** is signed off: both levels reached SIGNOFF PASS in one
`make signoff` on a clean clone of ccbe49d (signoff-5) and in the
`--release` runs (lane 28 passed at 15d02c7, top 30 passed at 51193c4,
record release-1.0, tag v1.0 on 9ec33b3). Make rebuilt its layouts
byte-identical after the supply points change (cfdf692), in the release
1.1 clone at ca1b7bc and in the working build at e6ded25 with the release
1.2 flow scripts; other commits were not rebuilt one by one.

**Release 1.1** (below) is **signed off**. One `make signoff THREADS=14
SIGNOFF_FLAGS=--release` on a clean clone of commit ca1b7bc beside the
locked limits, with an empty HOME, rebuilt the lane, the released top and
the ECO top (byte-identical to the working build, and for the lane and
the released top to release 1.0), and ended with exit 0 in 8,192 s: SIGNOFF
PASS for the lane (28 passed), the released top (30 passed) and the ECO
top (31 passed, frozen layout and its own targets included), all with the
release bars and the record compared, and every own check passing on both
tops (record release-1.1). The release commit is 5cd1a1c, which adds that
record, tagged v1.1. Figures in the table come from release-1.1 unless a
row names another run.

| Item | State |
|---|---|
| RTL | release 1.0 frozen at commit fbf366a; release 1.1 is the patch `eco/10-rtl-slverr.patch` |
| Lane / top, whole sign-off run | SIGNOFF PASS, 27 / 29 passed, lock judged (signoff-5) |
| Release 1.0 runs (`--release`), lane / top | SIGNOFF PASS, 28 / 30 passed (release-1.0) |
| Release 1.1 runs (`--release`), lane / top / ECO top | SIGNOFF PASS, 28 / 30 / 31 passed, one commit (release-1.1) |
| Release 1.2 runs (`--release`), lane / top / ECO top / release 1.2 top | SIGNOFF PASS, 28 / 30 / 31 / 31 passed, one commit, 9,911 s (release-1.2) |
| Release 1.3 top, `--record` run | SIGNOFF PASS, 30 passed, frozen base layers and own targets included (eco13-signoff-3) |
| Release 1.3 runs (`--release`), lane / top / ECO top / release 1.2 top / release 1.3 top | SIGNOFF PASS, 28 / 30 / 31 / 31 / 31 passed, one commit (ead99ec), 13,469 s, every own check passing (release-1.3); the first release run at 6a9f487 was stopped, with the release 1.3 top's size and equivalence checks in error (release-1.3-1) |
| Own checks on the release 1.3 top | pass, flat timing +67.2 / +10.0 ps (eco13-2, release-1.3); seven planted faults caught (`make faults-rev2eco`) |
| Hand-off, release 1.3 | 178 files of the lane and the four tops at commit 6a9f487 (handoff-7, manifest `runs/handoff-7-manifest.tsv`); the lane's and the three earlier tops' files byte-identical to handoff-6, the release 1.3 top's LEF to the release 1.2 top's; view check 17.0 ps, the known miss |
| ECO top, frozen layout and own targets | pass: 73 cells added (target 86), 2 removed (2), 0 resized (0), 0 moved (0), 138 nets rerouted (314); ports, pins, pin order, outline, placement and clock tree unchanged but for the four excepted cells |
| ECO top, timing | setup +54.1 ps at SS, hold +15.0 ps at FF, within 0.2 ps of release 1.0 |
| Coverage and mutants, release 1.1 bench on the patched RTL | lines 97.78%, branches 95.39%; 30 of 30 over all modules, 18 of 20 in control logic |
| Own checks on the ECO top | flat timing (+37.2 / +10.0 ps), trunk report (57 met), scan shift, four-state reset, floorplan, SLVT and equivalence pass |
| ECO hand-off | 67 files of the lane, the released top and the ECO top, manifest in `runs/handoff-4-manifest.tsv` |
| Bench on RTL, gate simulation, release 1.0 | pass at both levels (signoff-5) |
| Flat timing across the levels, release 1.0 (own check) | pass in every mode and corner, setup +37.3 ps, hold +10.0 ps |
| Trunk report (own check) | pass, 57 of 57, released and ECO top |
| Hand-off views (`make handoff`) | built for the lane and the three tops (handoff-6, 134 files, 1,228 MB, manifest `runs/handoff-6-manifest.tsv`); the lane's, the released top's and the ECO top's files are byte-identical to handoff-4, and the release 1.2 top's LEF to the released top's; open: the view check reads the SS pulse outputs 17.0 ps (16.9 ps on the release 1.2 top) worse than flat timing on every top, about 2 ps over its bound (handoff-2, handoff-4, handoff-5, handoff-6, listed in `signoff/pending`) |
| Clock pin pairing within 8 ps (`make clock-pairing`, not a sign-off check) | pass on the release 1.2 top, +2.0 to +4.8 ps at SS and -2.9 to -5.1 ps at FF (rev2-layout-1); open on the released and ECO tops, where lanes 6 and 7 are 10.2 and 9.7 ps late at SS (flow-route-4) |
| Own checks seen failing on planted inputs | every one (own-check-faults-2, trunk-report-1, handoff-1, clock-pairing-1, hold-buffers-1, power-sources-1, spares-1, handoff-5, rev2-layout-1); the patch application failed on a planted patch (eco-1) |
| CI (`.ci/run`, clean clone, empty HOME) | pass, 14 items, 2,489 s at commit 88478d6 (ci-1.3, eco13-2), set by the release 1.3 bench item, and 2,261 s at ead99ec under `nice` beside the release 1.3 run (ci-1.3-2); 13 items, 1,463 s at commit 9b2ce34 beside the release 1.2 run (ci-1.2); 1,476 s at b18cde7 beside the release 1.1 run (ci-1.1-2), and 1,524 s at 93a71d5 (ci-1.1); `make test` from an empty build folder, 1,475 s at 3ec4149 and 1,342 s at 46ca62e with the other items below the two bench items' priority (ci-time-2); the ECO bench item is the longest, set by one C++ compile of its testbench |

Only the sign-off command's SIGNOFF PASS counts as signed off. Open items,
each with its figure and cause, stand in `signoff/pending`, which holds
only the view check's miss, under a key of the project's own that the
sign-off command does not judge. `runs/signoff.csv` holds the main figures
of each level, written by the `--record` runs of signoff-5 and
eco-signoff-2, against which the record check compares every later run.

## Release 1.3

Release 1.3 adds one function to the release 1.2 top: STATUS[2] (error
seen) reads 1 once ERR_FIELD, ERR_SAME_FRAME or ERR_ORDER has counted an
event since the last CTRL[0] clear or core reset, and a configuration
reset leaves it (interface specification, sections 7.1, 7.2 and 9.1).
Release 1.2 and earlier read it as 0. The change is made in metal alone,
as the level `vinca_gpe_rev2_eco` (`flow/vinca_gpe_rev2_eco.mk`,
`mk/rev2eco.mk`, `build/vinca_gpe_rev2_eco`), on the release 1.2 final
database:

- Every cell of the release 1.2 top keeps its master, place and
  orientation, fill and taps included, so its base layers are those of
  release 1.2. Eight cells of spare group 28 make the register, its next
  state, its scan multiplexer (it joins scan chain 85) and the read path
  (design specification, section 11; integration notes, section 12).
- The 19 touched nets are routed alone on M2 to M4 while every other net
  is held as it stands. The masks that change are M2, V1, V2, M3, V3 and
  M4, from a layer-by-layer comparison of the two GDS files (`make
  eco13-masks`). The abstract LEF is byte-identical to release 1.2's.
- The final stage extracts with sign-off's own extractor, which places a
  long wire's coupling at its far end and read hold at the calibration
  SRAMs up to 6.5 ps worse than the router's extractor (extraction-1).
  With it, lane 6's clock pair read -8.3 ps at FF, over the 8 ps of the
  clock pairing check, and a 10.5 um detour of one pad net brought it to
  -5.7 ps (design specification, section 11.7).

The sources of release 1.3 are the release 1.1 patches followed by two
more, applied by `make eco13-src` to a copy of their own in `build/eco13`,
so that `build/eco/src` and every level built from it stay as released:

| Patch | Change |
|---|---|
| `eco/50-rtl-error-seen.patch` | the error_seen register in the ingress unit, STATUS[2] in the read mux, and the model |
| `eco/60-bench-error-seen.patch` | STATUS[2] checked against the reference and the counters in every run, and directed cases in `test=errors`; 510 failures in six runs on the release 1.2 sources (eco-bench-2) |

The plan was reviewed before the first ECO run and again after its
revision (design review, sections 5 and 5.1), and the ECO runs are
recorded in eco13-1 (first version, which changed M6) and eco13-2 (as
built).

The own targets and goals stand in `signoff/vinca_gpe_rev2_eco.toml` as
set from the plan before the first ECO run. The figures are those of
eco13-signoff-3 and the own checks of eco13-2; the release run
release-1.3 read the same figures.

| Target | Limit | Release 1.2 | Release 1.3 |
|---|---|---|---|
| Cells added, removed, resized, moved (own targets) | 0 each | - | 0, 0, 0, 0 |
| Nets rerouted (own target) | 19 | - | 19 |
| Frozen ports, pins, pin order, outline, base layers, clock tree | unchanged | - | pass, one new clock sink (spare_g28_flop1) excepted |
| Power at the workload (goal) | 64.5 mW | 64.435 mW | 64.430 mW |
| Setup, worst, SS (goal) | +40 ps | +118.3 ps | +118.3 ps |
| Hold, worst, FF (goal) | +5 ps | +12.0 ps | +12.0 ps |
| Hold cells added (`make hold-report-rev2eco`) | none | - | none (1,911 in all, as release 1.2) |
| Clock pairing, all lanes, SS / FF (`make clock-pairing-rev2eco`) | 8 ps | +4.8 / -5.1 ps (router's extraction) | +6.2 / -5.7 ps (sign-off's extraction) |
| Masks changed (`make eco13-masks`) | - | - | M2, V1, V2, M3, V3, M4 |
| Abstract LEF | unchanged | - | byte-identical to release 1.2's |
| Spare cells (`make spare-check-rev2eco`) | - | 360 in 30 groups | 8 used, 352 left |
| Static IR drop | 2.5% | 2.24% | 2.24% |
| Coverage, lines / branches | 90% | 97.78% / 95.39% | 97.79% / 95.42% |
| Mutants caught, all / control logic | 26 of 30 / 14 of 20 | 30 of 30 / 18 of 20 | 30 of 30 / 18 of 20 |

`make` still rebuilds the lane, the release 1.0 top, the release 1.1 ECO
top and the release 1.2 top from the same sources and flow (`make
final-lane final-top eco-final final-rev2`); the release 1.3 top is
`make eco13-final`, and `make eco13-synth` gives the resynthesized
netlist against which its equivalence is proved. Their files are compared with
`runs/handoff-6-manifest.tsv` in the release run's record.

## Release 1.2

Release 1.2 is the release 1.1 function, outline, pins, macro places,
power grid and bumps, laid out again from placement as the level
`vinca_gpe_rev2` (`flow/vinca_gpe_rev2.mk`, `build/vinca_gpe_rev2`). The
lane stays as released. Chip integration keeps the released abstract: the
sign-off configuration `signoff/vinca_gpe_rev2.toml` holds ports, pins,
pin order and outline to the release 1.0 final DEF. What changed, with
its reasons, is in section 10 of the design specification:

- The clock groups are trimmed to within 2 ps of one target, the SRAM
  clock pins lead the registers by about 50 ps at SS, and the register
  clusters are driven by BUFx5.
- The lane clock pairs are trimmed again on the routed layout, against
  their offsets timed flat with the lanes.
- The scan chains are ordered again behind the tree by clock arrival
  within each branch, and the two release 1.1 response flags stand on
  chain 95.
- Extraction takes the platform's via resistance and the stages read the
  SDC again after their parasitics, as sign-off does, and the hold margin
  falls from 15 to 8 ps on that basis (hold-causes-1); hold repair may use
  the kit's delay cells.
- 30 spare cell groups (360 cells) stand within 30 um of every point of
  the standard-cell area (integration notes, section 11).

The causes of the release 1.1 top's hold buffers, the correlation of the
flow's hold with sign-off's and the top's power by group are in
hold-causes-1, the layout runs in rev2-layout-1, and the review of the
plan in the design review, section 4.

The goals stand in the configuration as set before the first layout, and
the own targets in `make own-checks-rev2`. The figures below are those of
rev2-signoff-3, rev2-layout-1 and the trunk report of that layout.

| Target | Limit | Release 1.1 | Release 1.2 |
|---|---|---|---|
| Cell area, spare cells in (goal) | 4,550 um2 | 4,741.7 um2 | 4,292.0 um2 |
| Power at the workload (goal) | 64.5 mW | 64.85 mW | 64.435 mW |
| Setup, worst, SS (goal) | +40 ps | +54.1 ps | +118.3 ps |
| Hold, worst, FF (goal) | +5 ps | +15.0 ps | +12.0 ps |
| Hold cells (`make hold-report-rev2`) | 3,800 | 7,652 | 1,911 (119.9 um2) |
| Clock pairing, all lanes, SS / FF (`make clock-pairing-rev2`) | 8 ps | +10.2 / -5.6 ps, lanes 6 and 7 miss | +4.8 / -5.1 ps |
| Spare cells within 30 um of every point (`make spare-check-rev2`) | groups of 12 cells | none | 30 groups, 360 cells, farthest 29.48 um |
| Static IR drop | 2.5% | 2.31% | 2.24% |
| Frozen ports, pins, pin order, outline | unchanged | - | pass |

Recovery against release 1.1: 5,741 fewer hold cells (486 um2), 450 um2
less cell area, 0.42 mW less power (0.29 mW in the clock network, 0.21 mW
in combinational cells, 0.07 mW more at the registers' clock pins), and
64 ps more setup slack. Hold at sign-off fell from 15.0 to 12.0 ps with
the margin cut from 15 to 8 ps.

`rtl/`, `tb/` and the release 1.1 patches stay as they were, so `make`
still rebuilds the release 1.0 top (`make final-top`) and the release 1.1
ECO top (`make eco-final`), byte-identical to the hand-off of release 1.1
(`runs/handoff-4-manifest.tsv`). The release 1.2 top is `make final-rev2`.


## Release 1.1

Release 1.1 changes one behaviour of release 1.0: an AXI access to an
unmapped offset answers SLVERR (2) on `axi_bresp` or `axi_rresp`, with read
data 0, no write effect and the handshake timing of a mapped access
(interface specification, section 7.4). Release 1.0 answers OKAY to every
access. The lane, the ports and every other behaviour are those of release
1.0.

The change is made as an ECO on the released top. `rtl/`, `tb/`, `model/`
and `tests/` stay as released, so `make final-top` still rebuilds the
release 1.0 database, and the change stands as patches in `eco/` that
`make eco-src` applies in name order to a copy in `build/eco/src`:

| Patch | Change |
|---|---|
| `eco/10-rtl-slverr.patch` | the configuration unit's two response flags and the offset decode |
| `eco/20-bench-responses.patch` | a response check on every access and the new run `test=responses`, which fails on the released RTL (351 failures, eco-bench-1) |
| `eco/40-bench-lane.patch` | stronger stimulus in `test=backpressure` and `test=reset_wg`, which catches two lane mutants |

`make eco-final` resynthesizes the patched copy, copies the fan-in cones of
the two new registers (71 cells) into the released top's final database,
removes the two tie cells that held the response bits, places only the new
cells with every released cell locked, routes the touched nets, repairs
hold on the new nets alone, and fills and extracts (eco-1).
`signoff/vinca_gpe_eco.toml` judges the result with the top's limits, a
frozen table that keeps ports, pins, pin order, outline, placement and
clock tree of the release 1.0 final layout, and the ECO's own targets.

Between ca1b7bc, where the release run was made, and the release commit
only records, documents and the README changed. ECO figures against its
own targets are in the status table (release-1.1, eco-1). The
ECO top's hand-off files and views are collected by `make handoff` into
`build/handoff/vinca_gpe_eco`.

## Targets against measured results

The top's figures are those of the release 1.2 top (rev2-signoff-3, its
flat timing, and the trunk report of rev2-layout-1); the lane's and the
release 1.0 top's are those of signoff-5. The release 1.3 top reads the
same setup, hold, IR drop, area and gate rate in sign-off and 64.430 mW
(eco13-signoff-3). Its trunk report, on sign-off's extraction, met all 57
targets with clk_core at 441.1 ps insertion and 29.8 ps skew, clk_cfg at
410.9 and 1.8 ps, and the gated share at 88.04% (eco13-2).

| Target | Limit | Measured | Run |
|---|---|---|---|
| Setup at every mode and corner, top with lane views | >= 0 | +118.3 ps worst (SS); release 1.0 +54.3 ps | rev2-signoff-3; signoff-5 |
| Hold at every mode and corner, top with lane views | >= 0 | +12.0 ps worst (FF); release 1.0 +15.0 ps | rev2-signoff-3; signoff-5 |
| Setup / hold, lane alone | >= 0 | +67.6 ps at SS / +10.0 ps at FF | signoff-5 |
| Flat timing, top with eight routed lanes | >= 0 | setup +67.2 ps at SS, hold +10.0 ps at FF | rev2-signoff-3 |
| Insertion delay, clk_core | 595 ps | 438.5 ps | rev2-layout-1, trunk report |
| Insertion delay, clk_cfg | 714 ps | 405.9 ps | rev2-layout-1, trunk report |
| Insertion delay, clk_wg0 to clk_wg7 | 595 ps | 95.6 ps | rev2-layout-1, trunk report |
| Skew clk_core (lanes included) / clk_cfg / clk_wg | 100 ps | 33.0 / 2.0 / 4.8 ps at the registers; 78.0 ps for clk_core with the SRAM clock pins, which lead by design | rev2-layout-1, trunk report |
| Regional gate outputs matched | 30 ps | 3.5 ps | rev2-layout-1, trunk report |
| Idle gated clk_core flops, drained / holding pulses | 85% | 88.04% / 88.04% | rev2-layout-1, trunk report |
| Static IR drop, top (SRAMs at 3 and 2 mW, estimate) | 2.5% | 2.24% | rev2-signoff-3 |
| Static IR drop, lane | 0.5% | 0.15% | signoff-5 |
| Power at the workload, top with its eight lanes (SRAMs estimated) / one lane | | 64.435 mW / 2.10 mW | rev2-signoff-3; signoff-5 |
| Gate rate at the throughput condition | 900 Mgates/s | 900.1 Mgates/s | rev2-signoff-3 |
| SLVT share, lane / top | 28% | 3.9% / 1.6% (placed) | signoff-5; rev2-layout-1 |
| Starting utilization, lane / top | 58% / 53% (2 points either way) | 58.0% / 51.4% | signoff-5 |
| Die area, lane / top | 5,420 / 64,900 um2 | 5,403.9 / 61,600.5 um2 | signoff-5 |
| DRC and LVS, top and lane | clean | pass | rev2-signoff-3; signoff-5 |

Figures that rest on the SRAMs' typical-only views (IR drop, power,
SRAM timing) are estimates. The SDC sets no limit on clock slew; the
sign-off command's worst clock slew at a register is 26.9 ps in the lane
(signoff-5) and 39.3 ps at the release 1.2 top, whose register clusters
are driven by BUFx5 (rev2-signoff-3; 27.6 ps at the release 1.0 top).

## Outline

The outline changed after RTL freeze, because the first one (360.18 x
180.09 um) started the top at 40.0% against 53%. At 2:1 the utilization
follows the die's height, which cannot fall below the lane stack, and a
stack of 78-row lanes is the only one that starts near 53% (run
floorplan-1). The frame SRAMs then stand above the keep-out in two facing
columns, back to back with the calibration block, leaving a 13.67 um
channel in front of the lane pins. Two arrangements were reviewed before
layout (design review, section 2) and laid out: the adopted one routed
clean after nine runs, and the other, with the frame SRAMs level with
their lanes, still overflowed by one track at global routing. The
derivation is in section 7 of the design specification (`doc/plan.rst`).

| Level | Width | Height | die_area_um2 |
|---|---|---|---|
| vinca_gpe | 351.000 um | 175.500 um | 61,600.5 |
| gpe_lane | 250.182 um | 21.600 um | 5,403.9 |

The keep-out is 52.65 x 44.01 um at the south-west corner.

## Known weaknesses

- The top's global routing has little margin: on the way to the adopted
  layout most changes left one track of overflow on one to five gcell
  edges (floorplan-1). The build is deterministic, but a change to the top
  or to the lane's timing views may need another round. The release 1.2
  top keeps fewer tracks back on M3, M5 and M6, and its global route stage
  routes every net again where the incremental route after repair left a
  track over in the lanes' west halo (rev2-layout-1).
- The top's IR drop is 2.31% of its 2.5% share (1.74% on the old outline),
  led by the calibration SRAMs, whose power is an estimate.
- On the released and ECO tops the clock pairing pass aims on the
  placement estimate at SS, and the routed free spines of lanes 6 and 7
  arrive 10.2 and 9.7 ps late at SS, over the 8 ps of `make
  clock-pairing`. The release 1.2 top trims the pairs on the routed
  layout against flat timing and passes (+2.0 to +4.8 ps at SS, -2.9 to
  -5.1 ps at FF, rev2-layout-1). It does so with the project's own pairing
  script inside its ECO stage, so the stage and the check share their
  measurement.
- On the release 1.2 top, hold cells stand on the gate bus's worst setup
  paths (three HB1 cells, 117 ps at SS, on the worst), where by their own
  delays they could go (design review, finding RC2). The setup goal is met
  with them in place, and they were not removed.
- The release 1.2 top's power goal rests on a small margin: 64.435 mW
  against 64.5 mW (rev2-signoff-3). The first layout read 64.56 mW, and
  the register clusters' drivers were cut to reach it (rev2-layout-1,
  section 2).
- The release 1.2 top's 8 ps hold margin assumed that sign-off reads at
  most 3 ps below the flow once extraction and port references match.
  Sign-off read up to 6.5 ps below the flow at the calibration SRAM pins
  (rev2-signoff-3). The cause is the extractor: sign-off's keeps a long
  wire as one resistor with its coupling at the far end, where the
  router's spreads it along the wire (extraction-1). Only the release 1.3
  top's final stage runs sign-off's extractor; the released levels keep
  the router's, so that they rebuild byte-identically, and their stages
  before the final one still read those paths up to 6.5 ps optimistic.
- Timed with sign-off's extraction, the release 1.2 layout reads lane 6's
  free registers 8.3 ps early at FF against its gated ones, over the 8 ps
  of the clock pairing check, which it passed on the router's extraction
  (-4.3 ps). The release 1.3 top mends it by a longer pad net (-5.7 ps);
  the released tops are unchanged. Flat timing, which both pass, times
  the paths between the two trees.
- The release 1.3 route rebuilds each touched net whole, so the leaf clock
  net of 31 registers and the scan enable net of 30 were routed again for
  one new pin each, and the release 1.2 paths through the touched nets
  moved (least hold at FF 15.1 to 14.7 ps on the router's extraction,
  design review, section 5.1). The change uses all 19 rerouted nets that
  its target allows.
- The release 1.3 top's SPEF files are written by sign-off's extractor,
  which puts the time of the run in their header (`*DATE`), so two
  rebuilds of that top give SPEF files that differ in that line alone; its
  GDS, DEF, database and netlist rebuild byte-identically.
- A start exactly 2^47 ahead of the highest start does not move the
  release time in the RTL of every release, and a later gate behind it is
  then held, where the interface specification, section 5.2, has the
  release time follow the highest start on an idle bus. It was seen while
  the release 1.3 bench was written (eco-bench-2) and was not taken
  further; the bench keeps clear of it.
- Mutant 103, a high bit of lane 5's drop counter, needs 2^22 drops
  (4.7 ms of simulated time). Only the long run `test=drop_count` catches
  it, outside the sign-off set (`make long-tests-mutants`, mutants-2), so
  the sign-off command still counts it as a survivor.
- Mutant 104, `wg_reset_seen` stuck at 1 in lane 4, changes the RTL only
  when a core reset ends before the lane's FIFO reset handshake reaches
  HOLD. Under the specified minimum reset lengths the handshake is always
  there first, so no port-level behaviour can show it (mutants-2). The
  coverage holes in `lane_ctrl`'s restart state follow from it.
- The lane's own mutant draw (the top bench with the mutants in
  `gpe_lane`) leaves seven survivors on the released bench, 28 of 30 over
  all modules and 15 of 20 in control logic. The release 1.1 bench
  (`eco/40-bench-lane.patch`) catches two of them, a start-time bit 46 in a
  deep queue entry and a waveform reset handshake that resumes too early,
  which gives 29 of 30 and 16 of 20 (lane-mutants-1, `make lane-draw-eco`).
  Five survive with a written argument each in
  `tests/mutants/lane_survivors.rst`: an empty queue entry's body bit 51,
  the HALT match in `lane_ctrl`, the `seen` flag under a reset shorter than
  the minimum, the reset of `carry_duration` and the HOLD term of
  `write_clear`. The arguments are readings of the RTL backed by
  simulation, not proofs. The lane's sign-off keeps the released bench.
- The release 1.1 response flags `write_error` and `read_error` were added
  by ECO as plain flip-flops on no scan chain, so on the ECO top scan does
  not test the offset decode ahead of them and a tester must mask
  `axi_bresp[1]` and `axi_rresp[1]` after shift (design specification,
  section 9.1). The release 1.2 top puts them on chain 95. Its spare flops
  stand on no chain until a change puts them to use.
- CI takes about 41 minutes (2,489 s in ci-1.3), over its 20-minute
  aim, because one C++ file of the release 1.3 testbench, its main
  initial block, compiles for most of 2,486 s on one core in the release
  1.3 bench item; the release 1.1 bench item took 1,419 s (ci-1.3,
  ci-time-2). The first release run of release 1.3 ran the four top
  sign-off runs side by side after the lane, at four cores each; the
  release 1.3 top's run then took one long check at a time and did not
  end within its session (release-1.3-1). `make signoff` now runs the
  three released tops side by side at a third of the cores each, and
  then the release 1.3 top on all of them: 13,469 s for every level at
  fifteen cores (release-1.3), during which the load average stayed at
  about five to nine while the three released tops ran.
- The gated share is a static count of the registers behind the gates
  that the RTL closes. The bench checks that gates open again, not that
  they close.
- The top's views cannot time the AXI ports, the last scan chain or the
  reset bound (handoff-1); those must be timed on the netlist and SPEF.
  Where they can, the SS view reads the pulse outputs 17.0 ps pessimistic,
  over the view check's 15 ps, on the released top (handoff-2), the ECO
  top and the release 1.2 top (handoff-5).

## Building and testing

The project needs the sign-off command `signoff` of this machine, the ASAP7
platform of OpenROAD-flow-scripts (`$FLOW_HOME`), and the tools listed in
`tools/README.rst`, which also says which tool runs each step.

| Command | What it does |
|---|---|
| `make test` | the CI set, side by side: lock, design, bench, coverage and mutants of the top, lock, design and bench of the release 1.1 ECO top and of the release 1.3 top on their patched copies (failing where a patch does not apply), the lane flow through global placement, the early checks of both levels, the floorplan check, equivalence of the lane, the four-state reset check, the lane's scan shift check and the top's supply points check |
| `make final-lane final-top` | both levels from RTL to GDS (about 4 minutes) |
| `make final-rev2` | the release 1.2 top from the release 1.1 sources to GDS in `build/vinca_gpe_rev2` (about 4 minutes once the lane is built) |
| `make signoff` | every level from a clean checkout to GDS, the release 1.1 ECO top and the release 1.2 and 1.3 tops included, the sign-off command on the lane, then on the three released tops side by side at a third of `THREADS` each, then on the release 1.3 top at `THREADS`, then the project's own checks on every top; `SIGNOFF_FLAGS=--record` or `--release` is passed to every run |
| `make eco-src`, `make eco-final` | the patched copy of the sources in `build/eco/src`, and the ECO top from the released top's final database in `build/vinca_gpe_eco` (about a minute once the released top is built) |
| `make own-checks-eco`, `make lane-draw-eco` | the project's own checks on the ECO top, and the lane's mutant draw on the release 1.1 bench |
| `make own-checks-rev2` | the project's own checks on the release 1.2 top: equivalence, four-state reset, scan shift, floorplan and SLVT, flat timing, trunk report, supply points, spare cells (`make spare-check-rev2`), hold cells at most 3,800 (`make hold-report-rev2`) and clock pairing within 8 ps (`make clock-pairing-rev2`) |
| `make eco13-src`, `make eco13-final` | the release 1.3 sources in `build/eco13/src`, and the release 1.3 top from the release 1.2 top's final database in `build/vinca_gpe_rev2_eco`: spare connections, route of the touched nets alone with the wire comparison, extraction, timing and GDS (about two minutes once the release 1.2 top is built) |
| `make eco13-estimate`, `make eco13-new-paths`, `make eco13-masks` | the new paths timed on placement wires before the route and on the final SPEF after it, and the GDS compared with release 1.2's layer by layer, failing on any layer outside M2 to M4 and V1 to V3, with a picture of the differing shapes |
| `make own-checks-rev2eco`, `make faults-rev2eco` | the project's own checks on the release 1.3 ECO top, as on the release 1.2 top, with the spare cells that the ECO used checked against its edit table, the multiplexed spare flop on scan chain 85, no hold cell added and the new register matched to its spare flop for equivalence, and the planted faults that these checks must catch |
| `make hold-causes`, `make hold-correlation`, `make power-groups` | the hold needs of a tree stage by class and cause, the flow's hold against a sign-off run's, and the top's power at a sign-off run's workload by group (hold-causes-1) |
| `make handoff` | the hand-off files and views of the lane and the four tops, the view check of every top's views against flat timing with a summary, and the trunk reports of the released and the release 1.2 top, in `build/handoff`, with a manifest of sizes and SHA-256 |
| `make trunk-report`, `make clock-pairing`, `make hold-report` | the trunk report, the clock pin pairing check and the top's hold buffers by class, on the final layouts |
| `make power-sources`, `make power-sources-check` | copies the supply points that the top's pdn stage writes to `signoff/vinca_gpe.power.toml`, and fails while the two differ or either differs from the stage's bump plan |
| `make check-faults` | plants a bad input for each own check and expects it to fail |
| `make long-tests`, `make long-tests-mutants` | the long drop-counter run, on the RTL and on mutant 103 (outside CI) |
| `make model` | the protocol models (outside CI) |
| `make cases` | regenerates the test vectors from the reference model |

build/ is a scratch folder and is never committed.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file, as released in 1.0 |
| `eco/` | the release 1.1 and 1.3 changes as patches to the released RTL, model, testbench and design description, and the script that applies them to a copy |
| `tb/`, `tests/` | testbench, SRAM and clock gate models, test vectors, mutant patches, fault plants |
| `model/` | reference model, vector generator, protocol models |
| `constraints/` | SDC by level and mode |
| `flow/`, `mk/` | layout stages and their make rules |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools |
| `checks/` | the project's own checks |
| `signoff/` | sign-off configurations, limits and open items |
| `doc/` | specification, interface, review table, protocol models, integration notes |
| `runs/` | run table and records |
