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

The design is **not signed off**. Both levels are routed to GDS with no
router violation, and every sign-off check that has been run on them passes
except the items below. Figures come from the layouts of run flow-route-2
(flow of commit d2d189d, RTL of commit b3fc773) and the sign-off runs of
record signoff-3, unless a row names another run.

| Item | State |
|---|---|
| RTL | frozen at commit b3fc773 (see below) |
| Bench on RTL, 11 runs | pass, 22 of 22 items (CI run on a clean clone of commit 3233354) |
| Coverage | pass, 3 of 3 items (CI run at commit 3233354) |
| Mutants | **open**: 25 of 30 caught (83.3%, bar 85%), control draw passed; in CI with its open item (run at commit 8ba0b77) |
| Top: timing, layout, decks, logic groups | pass (signoff-3, run by groups) |
| Top: function group (bench, coverage, mutants, gate simulation on the netlists) and a whole run | not run at the top; a whole run of about 190,000 flat cells was not tried in 48 GB beside other runs |
| Lane: whole sign-off run on the layout of flow-route-2 | design, lock, size, structure, lvs, placement, grid, routing, crossings, parasitics, electrical, slack, corners, equiv, constrained, clocks, exceptions and sdc passed; the run was stopped at the session's end before ir, drc, gatesim and the rest reported, so the lane has no verdict |
| Flat timing across the levels (own check) | **fails**: hold -7.9 ps at FF in lane 7 (listed in `signoff/pending`) |
| Trunk report (own check) | pass, 23 of 23 targets (flow-route-2) |
| Equivalence, scan shift, floorplan, SLVT, four-state reset (own checks) | pass (signoff-3, section 5) |

Only the sign-off command's SIGNOFF PASS counts as signed off. The open
items, each with its figure and cause, stand in `signoff/pending`.

## Targets against measured results

| Target | Limit | Measured | Run |
|---|---|---|---|
| Setup at every mode and corner, top with lane views | >= 0 | +92.2 ps worst | signoff-3 |
| Hold at every mode and corner, top with lane views | >= 0 | +15.2 ps worst | signoff-3 |
| Setup / hold, lane alone (flow's final timing) | >= 0 | +63.3 ps at SS / +10.8 ps at FF | flow-route-2 |
| Flat timing, top with eight routed lanes | >= 0 | setup +72.4 ps, hold **-7.9 ps** at FF | signoff-3 |
| Insertion delay, clk_core | 595 ps | 484.9 ps | flow-route-2 |
| Insertion delay, clk_cfg | 714 ps | 435.8 ps | flow-route-2 |
| Insertion delay, clk_wg0 to clk_wg7 | 595 ps | 118.3 ps | flow-route-2 |
| Skew clk_core (lanes included) / clk_cfg / clk_wg | 100 ps | 61.5 / 2.7 / 5.7 ps | flow-route-2 |
| Regional gate outputs matched | 30 ps | 3.0 ps | flow-route-2 |
| Idle gated clk_core flops, drained / holding pulses | 85% | 88.04% / 88.04% | flow-route-2 |
| Static IR drop, top, VDD / VSS (SRAMs at 3 and 2 mW, estimate) | 2.5% | 1.69% / 1.61% | signoff-3 |
| Static IR drop, lane | 0.5% | not measured on the final layout | |
| Gate rate at the throughput condition | 900 Mgates/s | 900.1 Mgates/s | bench run test=workload |
| SLVT share, lane / top | 28% | 3.9% / 2.9% | flow-route-2, flow-place-2 |
| Starting utilization, lane / top | 58% / 53% | 58.0% / 40.0% | flow-route-2 |
| Lane cells at first synthesis | 23,000 estimate | 18,206 (QUEUE_DEPTH 16) | flow-place-2 |
| Top cells at first synthesis | 16,500 estimate | 21,921 | flow-place-2 |
| DRC and LVS, top | clean | pass | signoff-3 |

Figures that rest on the SRAMs' typical-only views (IR drop, power,
SRAM timing) are estimates.

The lane comes to 79% of its cell estimate at the largest accepted
QUEUE_DEPTH, because the estimate allowed for more logic per queue entry
than the design needs. Nothing was added to reach it. The top is 33% over
its estimate, mostly inverters: every register keeps its stored polarity
and each ASAP7 scan flop has only QN. The top starts at 40.0% rather than
53% because the SRAM blocks, their channels and the keep-out set the band's
width, and the 2:1 outline and the lane stack fix the rest.

## RTL freeze and outline

The RTL is frozen at commit b3fc773. The outline that follows from the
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
| `make signoff` | every level from a clean checkout to GDS, the sign-off command on each, then the project's own checks |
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
