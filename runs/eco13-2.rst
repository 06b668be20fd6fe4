.. ==========================================================================
.. eco13-2.rst    Release 1.3 change as built
.. ==========================================================================

==================================================
eco13-2: STATUS[2] from spare group 28, as built
==================================================

The release 1.3 top (level ``vinca_gpe_rev2_eco``) is the release 1.2
final database with the change of the design specification, section 11:
the STATUS[2] logic of section 11.1 from spare group 28, routed on M2 to
M4, and lane 6's free pad net rerouted for its clock pair (section 11.7).
It was built with ``make eco13-final`` at commit e010ffd in the main build
folder, from the release 1.2 top's final database as make rebuilds it.
The first version of the change is run eco13-1.

1 Netlist change
================

Eight cells of group 28 were connected by 29 pin moves: two NAND2, two
NOR2, one inverter, the AO22 as scan multiplexer with the keep term, the
OA22 in the read path and one flop. One pin of ``u_ingress.err_order[29]``
(SI) and one of the read mux's OR4 ``_25846_`` (B) moved to new nets. No
cell was added, removed, moved or resized.

2 Routed nets
=============

The route stage held every other net and routed 19 nets in 17 s, with no
router violation and no rule violation in the whole-chip check after it.
The wire comparison found 19 nets changed, all of them touched, and no
other.

===================================  ======  =======  ==========
Net                                  Pins    Pieces   Layers
===================================  ======  =======  ==========
``clknet_leaf_37_clk_core_leaf``     32      178      M2 to M4
``net1321`` (scan_en)                31      132      M2 to M4
``_09629_`` (STATUS select)          16      89       M2 to M4
``_11828_`` (~keep)                  12      85       M2 to M4
``_05610_``, ``_05621_``             9, 7    53, 55   M2 to M4
``_10864_`` (same-frame event)       7       40       M2 to M4
``_00413_`` (scan input)             5       35       M2 to M4
``_10247_`` (OR4 input)              3       25       M2 to M4
``clk_pad_lane6_free_net_3845``      2       19       M2 to M4
Group 28's tie net                   5       15       M2, M3
Eight new nets                       2 to 4  3 to 26  M2 to M4
===================================  ======  =======  ==========

The GDS differs from release 1.2 on M2, V1, V2, M3, V3 and M4 only
(``checks/gds_layers.py``; polygon counts in the integration notes,
section 12.2). Before the pad net's detour, lane 6 read +0.6 ps at SS and
-8.3 ps at FF in the clock pairing check; with it, +5.4 and -5.7 ps, and
every other lane stayed as it was (+2.8 to +6.2 ps at SS, -3.5 to -5.7 ps
at FF).

3 New paths
===========

The new endpoints' least slack before the route (placement wires, ``make
eco13-estimate``) and after it (final SPEF, ``make eco13-new-paths``), in
ps:

==========================================  ==========  ==========
Endpoint, mode, check                       Estimate    Routed
==========================================  ==========  ==========
spare_g28_flop1 D, func, setup SS           +587.5      +593.9
spare_g28_flop1 D, func, hold SS            +85.0       +85.7
spare_g28_flop1 D, func, hold FF            +37.5       +38.0
spare_g28_flop1 D, shift, hold FF           +38.3       +37.7
err_order[29] SI, shift, hold FF            +21.5       +21.3
u_cfg.axi_rdata[2] D, all paths, setup SS   +485.6      +489.9
u_cfg.axi_rdata[2] D, all paths, hold FF    +50.3       +47.9
==========================================  ==========  ==========

The final stage, on sign-off's extraction, read clk_core hold +12.0 ps at
FF and setup +101.2 ps at SS, the same as the release 1.2 layout read on
that extraction (extraction-1).

4 Sign-off
==========

``signoff run signoff/vinca_gpe_rev2_eco.toml --record -j 10`` (run
eco13-signoff-3) was made on this layout with the release 1.3 sources of
commit 09b556f; it started 20 s before that commit, with the same patch
files. It ended with SIGNOFF PASS, 30 passed, in 5,556 s, most of it in
the C++ builds of the bench, its coverage and mutant copies and the gate
simulation::

    PASS  frozen       7 of 7 items passed, 82 s
    PASS  equiv        6 of 6 items passed, 2603 s
    PASS  coverage     3 of 3 items passed, 5063 s
    PASS  bench        23 of 23 items passed, 5064 s
    PASS  gatesim      24 of 24 items passed, 5160 s
    PASS  drc          3 of 3 items passed, 5399 s
    PASS  mutants      2 of 2 items passed, 5556 s
    PASS  goals        10 of 10 items passed, 0 s
    SIGNOFF PASS vinca_gpe_rev2_eco: 30 passed; not applicable: antenna, rebuilt, faults, record

It wrote the level's 14 figures to ``runs/signoff.csv``. Its figures
against release 1.2 (rev2-signoff-3) are below.

===============================  ==========  ==========  ==========
Figure                           Limit       Release     Release
                                             1.2         1.3
===============================  ==========  ==========  ==========
Power at the workload            64.5 mW     64.435 mW   64.430 mW
Cell area                        --          4,292.0     4,292.0
                                             um2         um2
Setup, worst, SS                 +40 ps      +118.3 ps   +118.3 ps
Hold, worst, FF                  +5 ps       +12.0 ps    +12.0 ps
Static IR drop                   2.5%        2.24%       2.24%
Cells added, removed, resized,   0 each      --          0, 0, 0, 0
moved
Nets rerouted                    19          --          19
Lines / branches covered         90%         --          97.79% /
                                                         95.42%
Mutants caught, all / control    26 of 30,   --          30 of 30,
                                 14 of 20                18 of 20
===============================  ==========  ==========  ==========

The frozen check kept ports, pins, pin order, outline, base layers and
clock tree, with one change allowed and made: spare_g28_flop1 as a new
sink of the clock tree. The equivalence check proved the final netlist
against the resynthesized release 1.3 sources without a register map of
its own, in 2,603 s.

The gate simulation check ran every bench run, the STATUS[2] checks
included, on the resynthesized netlist and on the ECO's final netlist
(24 items, all passed), so the new checks pass at RTL and on the final
netlist.

The coverage check's list of what was not reached (``coverage/
uncovered.txt`` of the run) holds no line or branch of the change in
``gpe_ingress``, ``gpe_order``, ``gpe_cfg`` or ``vinca_gpe``.

5 Own checks
============

On this layout every own check of ``make own-checks-rev2eco`` passed:
flat timing with the eight routed lanes on eco13-signoff-3's parasitics
(setup +67.2 ps at SS, hold +10.0 ps at FF, shift +410.0 ps),
equivalence with the register map (5 s), four-state reset, scan shift (96 chains, 40,145 cells, chain 85
of 407 with the multiplexed flop 47th), floorplan and SLVT, trunk report
(57 met), supply points, spare cells (8 used, 29 pin moves, no fault),
hold cells (1,911, as in release 1.2) and clock pairing (all lanes within
8 ps). ``make faults-rev2eco`` caught all seven planted faults.

``make handoff`` at commit 6a9f487 (run handoff-7, in the main build after
every stage was rebuilt) collected 178 files, manifest in
``runs/handoff-7-manifest.tsv``. Every file of the lane, the released
top, the release 1.1 ECO top and the release 1.2 top is byte-identical to
handoff-6; only the trunk reports' logs and the view check summary
differ. The release 1.3 top's LEF is byte-identical to the release 1.2
top's. The view check read the pulse outputs' setup 17.0 ps worse than
flat timing at SS through the release 1.3 top's views, the known miss of
every top (16.9 to 17.0 ps, ``signoff/pending``).

6 CI
====

``.ci/run`` on a clean clone of 88478d6 with an empty HOME passed its 14
items in 2,489 s (ci-1.3). The release 1.3 bench item took 2,486 s, set by
one C++ file of the bench, its main initial block, which the directed
cases of ``test=errors`` make larger; the release 1.1 and released bench
items took 1,419 and 1,302 s. CI is over its 20-minute aim.
