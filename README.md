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

![Placed top level](runs/images/vinca_gpe_place.png)

## Status

Both levels are synthesized, floorplanned, power-gridded, scan-stitched and
placed at 900 MHz. Clock trees, routing, GDS and the full sign-off are not
run yet, so nothing is signed off.

| Item | State |
|---|---|
| Specification, interface, review table | `doc/` |
| Reference model and test vectors | `model/`, `tests/cases/` |
| Protocol models | open (see `doc/protocol_models.rst` when present) |
| RTL, both levels | complete, lint-clean |
| Testbench | in progress; open runs are listed in `tb/pending` |
| Constraints, func and shift | `constraints/` |
| Placement, both levels | met at SS (run flow-place-2) |
| Clock trees, routing, GDS, sign-off | not run |

## Targets against measured results

Figures are from run flow-place-2 at commit be716bd unless a row says
otherwise. "Not run" means the stage that measures the figure has not run.

| Target | Limit | Measured | Run |
|---|---|---|---|
| clk_core setup at SS, placed, lane | WNS >= -56 ps | +68.6 ps | flow-place-2 |
| clk_core setup at SS, placed, top | WNS >= -56 ps | +46.4 ps | flow-place-2 |
| Lane cells (first synthesis) | 23,000 estimate | 18,206 | flow-place-2 |
| Top cells (first synthesis) | 16,500 estimate | 21,921 | flow-place-2 |
| Lane utilization (start) | 58% | 60.6% placed | flow-place-2 |
| Top utilization (start) | 53% | 47.3% placed | flow-place-2 |
| SLVT share | at most 28% | 2.7% lane, 2.9% top | flow-place-2 |
| Gate rate | at least 900 Mgates/s | not run | |
| Insertion delay clk_core, clk_wg / clk_cfg | 595 / 714 ps | not run | |
| Skew in each domain | 100 ps | not run | |
| Regional gate outputs matched | 30 ps | not run | |
| Idle gated clk_core flops | at least 85% | not run | |
| Static IR drop, top / lane | 2.5% / 0.5% | not run | |

## Building and testing

The project needs the sign-off command `signoff` of this machine, the
ASAP7 platform of OpenROAD-flow-scripts (`$FLOW_HOME`), and the tools listed
in `tools/README.rst`, which also says which tool runs each step.

| Command | What it does |
|---|---|
| `make test` | the CI set: lock, design and bench, the lane flow through global placement, the early checks of both levels, the floorplan check and equivalence of the lane |
| `make place-lane`, `make place-top` | the flow of one level through placement |
| `make model` | the protocol models (outside CI) |
| `make signoff` | every level from a clean checkout to GDS, then the sign-off |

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
| `doc/` | specification, interface, review table, integration notes |
| `runs/` | run table and records |
