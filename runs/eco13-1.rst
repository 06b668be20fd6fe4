.. ==========================================================================
.. eco13-1.rst    First route of the release 1.3 change
.. ==========================================================================

=======================================================
eco13-1: first route of STATUS[2] from spare group 28
=======================================================

The first version of the release 1.3 change (design specification,
section 11, as committed in 84126ac) was built with ``make -f
mk/rev2eco.mk ECO13_LEVEL=vinca_gpe_rev2_eco connect route final
new-paths`` at commit 9f4e5b1, in the main build folder, on the release
1.2 top's final database. It took the same-frame event from the event
register's own output net ``_05618_``, made the keep term with a NAND2 and
a NOR2 and inverted scan_en with the group's first inverter, and routed on
M2 to M5. This run decided to change the logic, because the route deleted
an M6 wire.

1 Netlist change
================

Nine cells of group 28 were connected (two NAND2, two NOR2, two INV, the
OA22 as scan multiplexer, the AO22 in the read path and one flop), by 31
pin moves. No cell was added, removed, moved or resized, and the cell
count of the database stayed the same.

2 Routed nets
=============

The route stage held 30,536 nets and routed 19 in 19 s, with no router
violation and no wiring fault. The wire comparison found 19 nets changed,
all of them touched (10 existing, 9 new), and no other.

==================================  ========  =============  ==========
Net                                 Pins      Pieces         Layers
==================================  ========  =============  ==========
``_05618_`` (same-frame event)      10        87             M2 to M5
``_05610_``, ``_05621_``            9, 7      53, 43         M2 to M5
``_11828_``, ``_10247_``            12, 3     85, 24         M2 to M5
``clknet_leaf_37_clk_core_leaf``    32        174            M2 to M4
``net1321``, ``_09629_``,           31, 16,   139, 97, 45    M2 to M4
``_00413_``                         5
Group 28's tie net                  4         13             M2, M3
Nine new nets                       2 to 4    3 to 29        M2 to M5
==================================  ========  =============  ==========

The layer-by-layer comparison of the GDS with release 1.2
(``checks/gds_layers.py``) found ten layers changed: M2 to M6 and V1 to
V5. In release 1.2 ``_05618_`` ran 6.9 um on M6 with six VIA56 cuts
between (20.1, 135.0) and (26.9, 151.0) um, on its way to the scan input
of ``u_order.new_request[89]``. The route rebuilds a touched net whole,
so that segment was deleted, and M6 and V5 changed where section 11.6
allowed M1 to M5 (finding RD3 of the design review, section 5).

3 New paths
===========

The new endpoints' least slack before the route (placement wires) and
after it (final SPEF), in ps:

==========================================  ==========  ==========
Endpoint, mode, check                       Estimate    Routed
==========================================  ==========  ==========
spare_g28_flop1 D, func, setup SS           +583.1      +587.7
spare_g28_flop1 D, func, hold FF            +56.3       +56.9
spare_g28_flop1 D, shift, hold FF           +43.1       +42.2
err_order[29] SI, shift, hold FF            +21.6       +21.8
u_cfg.axi_rdata[2] D, worst, setup SS       +482.7      +498.0
==========================================  ==========  ==========

The final stage read clk_core hold +12.0 ps at FF and setup +101.2 ps at
SS, on the extraction of section 11 (extraction-1).

4 Decision
==========

The same-frame event exists in true form behind the inverter ``_26454_``
(net ``_10864_``), whose wire runs on M2 to M4 only. The second version
takes it, folds the keep term into the scan multiplexer (AO22), moves the
read path to the OA22 and routes on M2 to M4 (run eco13-2). No sign-off
run was made of this version. Its frozen check (``signoff run --only
frozen``) passed with 0 cells added, removed, resized or moved and 19
nets rerouted.
