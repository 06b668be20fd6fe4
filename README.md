# Vinca-GPE

Vinca-GPE is the gate-to-pulse translation engine of a quantum control
processor for 128 superconducting qubits. It takes decoded gates (qubit,
gate type, angle, 48-bit start time) at up to one per clk_core cycle, reads
each gate's calibration record from four 256x64 SRAMs, tracks the phase of
512 frames in eight 64x64 frame stores, orders gates against frame writes in
flight, and sends 112-bit pulse commands in start-time order to eight
waveform generators through asynchronous FIFOs. It is built in ASAP7 at
900 MHz as a top level (`vinca_gpe`) with eight hardened lane partitions
(`gpe_lane`, `u_lane0` to `u_lane7`).

![Routed top level](runs/images/vinca_gpe_route.png)

## Status

Both levels are **signed off**. On a clean clone of commit 3840a1f the
lane's whole sign-off run ended in SIGNOFF PASS, and the top's whole run on
the same layouts, after the lane's PASS and with the records of commit
979836d, ended in SIGNOFF PASS (29 passed). Figures come from record
signoff-4 (layouts of flow-route-3, flow of commit b075887, RTL of commit
fbf366a) unless a row names another run.

| Item | State |
|---|---|
| RTL | frozen at commit fbf366a (see below) |
| Lane: whole sign-off run | SIGNOFF PASS, 26 passed, 8 not applicable (signoff-4) |
| Top: whole sign-off run | SIGNOFF PASS, 29 passed, 5 not applicable (signoff-4, section 3) |
| Bench on RTL, 11 runs | pass, 22 of 22 items (signoff-4; CI at commit 9ec8882) |
| Gate simulation, synthesized and final netlists, four starts | pass, 22 of 22 at each level (signoff-4) |
| Coverage | pass, lines 97.76%, branches 94.43% (signoff-4) |
| Mutants | pass, 30 of 30 over all modules, 18 of 20 in control logic (signoff-4) |
| Flat timing across the levels (own check) | pass, worst setup +38.1 ps, hold +10.5 ps (signoff-4) |
| Trunk report (own check) | pass, 23 of 23 targets (signoff-4) |
| Equivalence, scan shift, floorplan, SLVT, four-state reset (own checks) | pass (signoff-4) |
| CI (`.ci/run` on a clean clone, empty HOME) | pass in 45 minutes at commit 9ec8882 |

Only the sign-off command's SIGNOFF PASS counts as signed off. Open items,
each with its figure and cause, stand in `signoff/pending`, which is empty
at commit 8e893d9. `runs/signoff.csv` holds the main figures of each
level, written by the sign-off command's `--record` runs, against which its
record check compares every later run.

## Targets against measured results

| Target | Limit | Measured | Run |
|---|---|---|---|
| Setup at every mode and corner, top with lane views | >= 0 | +57.0 ps worst | signoff-4 |
| Hold at every mode and corner, top with lane views | >= 0 | +15.1 ps worst | signoff-4 |
| Setup / hold, lane alone | >= 0 | +72.0 ps at SS / +10.5 ps at FF | signoff-4 |
| Flat timing, top with eight routed lanes | >= 0 | setup +38.1 ps at SS, hold +10.5 ps at FF | signoff-4 |
| Insertion delay, clk_core | 595 ps | 492.8 ps | flow-route-3 |
| Insertion delay, clk_cfg | 714 ps | 435.3 ps | flow-route-3 |
| Insertion delay, clk_wg0 to clk_wg7 | 595 ps | 118.6 ps | flow-route-3 |
| Skew clk_core (lanes included) / clk_cfg / clk_wg | 100 ps | 71.2 / 2.9 / 5.8 ps | flow-route-3 |
| Regional gate outputs matched | 30 ps | 3.0 ps | flow-route-3 |
| Idle gated clk_core flops, drained / holding pulses | 85% | 88.04% / 88.04% | flow-route-3 |
| Static IR drop, top (SRAMs at 3 and 2 mW, estimate) | 2.5% | 1.74% | signoff-4 |
| Static IR drop, lane | 0.5% | 0.16% | signoff-4 |
| Power at the workload, top with its eight lanes (SRAMs estimated) / one lane | | 64.82 mW / 2.10 mW | signoff-4 |
| Gate rate at the throughput condition | 900 Mgates/s | 900.1 Mgates/s | bench run test=workload |
| Coverage, lines / branches (top bench) | 90% | 97.75% / 94.40% | function-2 |
| Mutants caught, all modules / control logic | 26 of 30 / 14 of 20 | 30 of 30 / 18 of 20 | function-2 |
| SLVT share, lane / top | 28% | 3.9% / 1.0% | signoff-4 (placed) |
| Starting utilization, lane / top | 58% / 53% | 58.0% / 40.0% | signoff-4 |
| Lane cells at first synthesis | 23,000 estimate | 18,208 (QUEUE_DEPTH 16) | signoff-4 |
| Top cells at first synthesis | 16,500 estimate | 21,708 | signoff-4 |
| DRC and LVS, top and lane | clean | pass | signoff-4 |

Figures that rest on the SRAMs' typical-only views (IR drop, power,
SRAM timing) are estimates. The SDC sets no limit on clock slew, so the
project has no clock-pin slew check of its own; the sign-off command's
worst clock slew at a register is 27.3 ps in the lane and 27.0 ps at the
top (signoff-4).

The lane comes to 79% of its cell estimate at the largest accepted
QUEUE_DEPTH, because the estimate allowed for more logic per queue entry
than the design needs. Nothing was added to reach it. The top is 32% over
its estimate, mostly inverters: every register keeps its stored polarity
and each ASAP7 scan flop has only QN. The top starts at 40.0% rather than
53% because the SRAM blocks, their channels and the keep-out set the band's
width, and the 2:1 outline and the lane stack fix the rest.

## Known weaknesses

- The trunk pairs each lane's free and gated clock pins only to a pad's
  delay (15 to 20 ps). On the signed-off layout lane 2's free registers
  are 14.9 ps late at SS and lane 6's 13.6 ps early at FF; the lane's
  repair window (15 ps early, 8 ps late) and flat timing cover them
  (flow-route-3).
- Two control-logic mutants survive the bench: a high bit of a lane's
  drop counter (2^22 drops, about 4.7 ms of simulated time, too long for
  a run) and `wg_reset_seen` stuck at 1 in lane 4, whose only effect lies
  in a window that the specified minimum reset lengths close before a
  gate can reach the queue. No port-level test was found for the second.
- Coverage reports `lane_ctrl`'s restart state and one branch after it
  as never reached, for the same reason.

## RTL freeze and outline

The RTL is frozen at commit fbf366a. Its only change after b3fc773 holds
the lane queue's assertions until a first reset, which the gate simulation
from random starts called for; synthesis gives byte-identical netlists of
both levels. The outline that follows from the
measured areas (derived in `flow/floorplan.py`, recorded in
`runs/flow-place-2.rst` and `runs/flow-route-2.rst`) is:

| Level | Width | Height | die_area_um2 |
|---|---|---|---|
| vinca_gpe | 360.180 um | 180.090 um | 64,865 |
| gpe_lane | 247.050 um | 21.870 um | 5,403 |

The top's width is the lane strip, a 6 um port strip east of the lanes and
the band that the SRAMs need (104.66 um). Its height is set by that band
at the 2:1 ratio. The keep-out is 54.054 x 45.090 um at the south-west
corner.

## Building and testing

The project needs the sign-off command `signoff` of this machine, the ASAP7
platform of OpenROAD-flow-scripts (`$FLOW_HOME`), and the tools listed in
`tools/README.rst`, which also says which tool runs each step.

| Command | What it does |
|---|---|
| `make test` | the CI set: lock, design, bench, coverage and mutants of the top, the lane flow through global placement, the early checks of both levels, the floorplan check, equivalence of the lane, the four-state reset check and the lane's scan shift check |
| `make final-lane views-lane final-top` | both levels from RTL to GDS and hand-off views (about 4 minutes) |
| `make signoff` | every level from a clean checkout to GDS, the sign-off command on the lane and then on the top, then the project's own checks (about three hours with `THREADS=4`: the lane's run took 77 minutes and the top's 96 in signoff-4) |
| `make model` | the protocol models (outside CI) |
| `make cases` | regenerates the test vectors from the reference model |

build/ is a scratch folder and is never committed.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/`, `tests/cases/` | testbench, SRAM and clock gate models, test vectors |
| `model/` | reference model, vector generator, protocol models |
| `constraints/` | SDC by level and mode |
| `flow/`, `mk/` | layout stages and their make rules |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools |
| `checks/` | the project's own checks |
| `signoff/` | sign-off configurations, limits and open items |
| `doc/` | specification, interface, review table, protocol models, integration notes |
| `runs/` | run table and records |
