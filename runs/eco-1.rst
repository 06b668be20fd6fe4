.. ==========================================================================
.. eco-1.rst    Release 1.1 ECO on the released top
.. ==========================================================================

====================================================
eco-1: SLVERR for unmapped offsets, ECO on the top
====================================================

Release 1.1 answers SLVERR to an AXI access at an unmapped offset
(Vinca-GPE Interface Specification, section 7.4). The change is the patch
``eco/10-rtl-slverr.patch`` to the configuration unit: two new registers,
``write_error`` and ``read_error``, set when a write executes or a read
address is taken, and driving bit 1 of ``axi_bresp`` and ``axi_rresp``,
which the released top ties low. The ECO was built with ``make eco-final``
at commit 8238ba3 from the released top's final database as make rebuilds
it (the rebuild after the supply points change gave byte-identical DEF,
GDS and netlist files), and rebuilt identically at e62ab50. The lane is
untouched: the ECO top is timed with the released lane's views and
streamed with its GDS.

1 Cone
======

``flow/eco_cone.py`` traces the fan-in of the two new registers and the
two changed output bits in the netlist of the patched RTL, synthesized with
the released settings (21,842 cells against 21,756), back to released
registers, macros and ports. Every other register of the patched netlist
stands in the released one under its name. The cone holds the cells below.

=========================================  =====
Cells of the cone                          Count
=========================================  =====
Registers (DFFHQNx1)                       2
Inverters                                  29
AND, NAND, NOR, OR gates                   20
AO, OA gates                               20
Total                                      71
=========================================  =====

The cone has 71 new nets and joins 53 released nets: the 28 address bits
of ``axi_awaddr[15:2]`` and ``axi_araddr[15:2]`` (behind their input
buffers), ``axi_awvalid``, ``axi_wvalid`` and ``axi_arvalid``, the 14 bits of ``held_word_addr``, the flags
``aw_full``, ``w_full``, ``axi_awready``, ``axi_wready`` and ``axi_arready``,
the two load-done registers of the calibration and ordering units and the
configuration reset synchronizer. It reads ``axi_bresp[1]`` and
``axi_rresp[1]`` back as the registers' hold terms. The new registers are
plain flip-flops on the clk_cfg leaf of the other configuration registers
and stand on no scan chain (design specification, section 9.1).

2 Targets
=========

The ECO's own targets were set from the cone alone and stand as goals in
``signoff/vinca_gpe_eco.toml``. The layout was first built while its
scripts were written, and the targets were not changed after that build.

=================  =====  ===========================================
Figure             Max    Derivation
=================  =====  ===========================================
cells_added        86     71 cone cells, and 15 hold buffers (20% of
                          the cone, the flow's hold buffer share)
cells_removed      2      the tie cells of ``axi_bresp[1]`` and
                          ``axi_rresp[1]``
cells_resized      0      released cells keep their size
cells_moved        0      released cells keep their place
nets_rerouted      314    71 new nets, 53 released nets, 2 port nets
                          and the clock leaf (127), 2 nets for each
                          allowed hold buffer (30), doubled for the
                          neighbours that the router rips up
=================  =====  ===========================================

3 Layout
========

``flow/eco_patch.tcl`` removes the fill, copies the cones into the
database, deletes the two tie cells, starts each new cell at the mean of
the pins on its nets and legalizes with every released cell locked. The
new cells moved at most 3.48 um (one cell, ``eco__27537_``, 3.5 um over 12
rows, since no nearer place was free). It then routes the 125 touched
nets incrementally, with no router violation left. ``flow/eco_repair.tcl``
holds every released cell and net with a do-not-touch flag while it
repairs, so that repair can only add cells on the cone's nets::

    eco: before, setup 53.0 ps, hold 2.2 ps, 0 slew violations
    eco: 38260 cells and 36281 nets held
    [INFO RSZ-0046] Found 1 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 2 hold buffers.
    eco: repair added 2 cells and changed 0
    eco: after, setup 53.0 ps, hold 15.2 ps

The path that needed them runs from ``axi_arvalid`` to ``read_error``, with
no clock latency at the port against about 400 ps at the register. A first
version of the repair, without the do-not-touch flags, added 261 buffers
and resized 14 released cells for released endpoints that the layout
session reads under its 15 ps margin, and stopped on its own check of
changed cells. The released fill and final stages follow. The whole ECO
takes about a minute from the patched RTL.

4 Sign-off figures
==================

The frozen check compares the ECO's final DEF with the released top's
(run eco-signoff-1 below)::

    pass ports: 0 changes
    pass pins: 0 changes
    pass pin_order: 0 changes
    pass outline: 0 changes
    placement: 2 changes: _38584_ (removed), _38586_ (removed)
    clock_tree: 2 changes: u_cfg.read_error$_DFFE_PP_ (added), u_cfg.write_error$_DFFE_PP_ (added)
    figures: cells_added=73 cells_removed=2 cells_resized=0 cells_moved=0 nets_rerouted=138

The four changes are the frozen table's excepted cells. Fill is not
counted as cells by the check.

The table below sets the released top's worst slack (release-1.0) against
the ECO top's, per mode and corner, in ps.

=====  ======  ======  ==============  =============
Mode   Corner  Check   Release 1.0     ECO top
=====  ======  ======  ==============  =============
func   SS      setup   +54.3           +54.1
func   SS      hold    +40.3           +40.3
func   TT      setup   +232.0          +231.9
func   TT      hold    +23.3           +23.3
func   FF      setup   +327.3          +327.8
func   FF      hold    +15.0           +15.0
shift  SS      setup   +394.8          +394.7
shift  SS      hold    +40.3           +40.3
shift  TT      setup   +565.9          +565.9
shift  TT      hold    +23.3           +23.3
shift  FF      setup   +659.3          +659.8
shift  FF      hold    +15.0           +15.0
=====  ======  ======  ==============  =============

The worst setup path at SS is still the one from ``gate_valid`` into the
ingress skid buffer's tail entry (+54.1 ps). The 0.2 ps between the two
runs were not traced. The new paths kept 590 ps of setup in the layout
session.

5 Runs
======

Both runs below ran in the working build, beside the locked limits, with
the released lane's verdict of release-1.0 (byte-identical lane GDS) for
the levels check. eco-signoff-1 is a whole sign-off run of the ECO configuration at commit
e62ab50, with the released bench on the patched RTL (the bench patch had
not landed). It passed 26 checks, frozen, structure, equivalence, rtl,
slack, drc, lvs, power, ir, levels and goals among them. The bench failed
in ``test=errors``, whose released checks expect OKAY at seven unmapped
offsets (14 failures), and coverage, mutants and gatesim failed for that
run. The record check failed, because ``runs/signoff.csv`` had no row for
the ECO top yet. Its figures::

    bench_gate_rate_mgps=900.1 synth_cells=21842 die_area_um2=61600 core_area_um2=61033
    cell_area_um2=4741.7 wire_length_um=3.2642e+05 power_mw=64.851 period_ns=1.111
    setup_slack_ns=0.054143 hold_slack_ns=0.014972 timed_endpoints=34348 exceptions=6
    excepted_endpoints=44 max_delays_ns=1

eco-signoff-2 is a whole sign-off run with ``--record`` at commit 0ffdec5,
with the response bench patch (``eco/20-bench-responses.patch``) on the
patched RTL. It passed 29 checks, bench (23 of 23 items), coverage and
mutants among them, and wrote the ECO top's 14 main figures to
``runs/signoff.csv``, which the later runs compare with. It failed gatesim
in one run::

    fail synth/test=responses: fails from seed1, seed2, seed3, ones: BENCH FAIL
      test=responses: 13 failures, after: CHECK axi_one_read failed at 3983000 ps:
      read of 0x0000 taken while another is open

On the synthesized netlist, whose clk_cfg registers hang directly on the
clock gate's output, the two-state simulator let the slave see rready fall
at the very edge that took the read data, so that the slave kept the data
while the bench had counted it taken. The final netlist, with its clock
tree, and the RTL passed. The bench now moves bready and rready 50 ps
after the edge, as it already did for addresses and data (commit 7a984d7).
A bench and gatesim run of the ECO configuration with that fix
(eco-fixcheck, in a second working tree at 7a984d7's patches) passed the
bench (23 of 23 items) and gatesim (24 of 24 items, both netlists, every
run from three random starts and from all ones).

A function run of the three patches at 93b5e5d (lock, design, bench,
coverage and mutants, before that bench fix) passed: lines 97.78%,
branches 95.39%, mutants 30 of 30 over all modules and 18 of 20 in control
logic, with the two survivors of release 1.0 (103 and 104).

6 Own checks
============

The project's own checks ran on the ECO top at e62ab50 in the working
build: floorplan and SLVT share (pass, SLVT 0.1% of the final layout's
cells), the four-state reset simulation on the patched RTL (pass),
scan shift through all 96 chains of the final netlist (pass, 40,142
cells), equivalence of the ECO's synthesized and final netlists with the
patched RTL (both equivalent) and the trunk report (57 met). Flat timing
needs a sign-off run's extracted netlist and ran in the release run.

The final layout is pictured in ``runs/images/vinca_gpe_eco-1.png``
(``make eco-image``). At this scale it cannot be told from the released
top, since the cone's 71 cells lie among the configuration logic at the
north edge (x 7 to 79 um, y 158 to 175 um).

``make eco-src`` was seen to fail on a planted copy of the RTL patch whose
first hunk's context no longer matched the released file (``Hunk #1
FAILED at 68``, exit 1), so that a patch that does not apply stops CI.

CI (``.ci/run`` on a clean clone of 93a71d5 with an empty HOME, run
ci-1.1) passed all 13 items in 1,524 s, among them the new item
``eco-function`` (1,521 s), while two sign-off runs shared the machine.
A second CI run on a clean clone of b18cde7 (ci-1.1-2), with the mended
bench, passed all 13 items in 1,476 s beside the release run.
``make handoff`` in a second working tree at 7a51b3e (run
handoff-3) collected 67 files for the lane, the released top and the ECO
top, and failed only on the released top's known view check miss.

7 Not done
==========

The two new registers are not scannable. The ECO's hand-off views were
not compared with flat timing (the view check runs on the released top
only).
