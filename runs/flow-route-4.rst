.. ==========================================================================
.. flow-route-4.rst    Both levels routed on the 351 x 175.5 um outline
.. ==========================================================================

=================================================
flow-route-4: both levels on the adopted outline
=================================================

Both levels were built from an empty build folder with ``make final-lane
final-top THREADS=4`` at commit ccbe49d, on the outline of floorplan-1
(frame SRAMs above the keep-out, lanes of 78 rows). Every stage is
deterministic at this thread count: two builds gave byte-identical DEF and
GDS files. The rows flow-lane-route-6 and flow-top-route-6 of the run
table hold its figures.

.. image:: images/vinca_gpe_flow-route-4.png

The pictures of the routed top and lane (``make image-top image-lane``,
supply mesh left out) are ``images/vinca_gpe_flow-route-4.png`` and
``images/gpe_lane_flow-route-4.png``, and the placed top is
``images/vinca_gpe_place_flow-route-4.png``.

1 Flow figures
==============

The figures below are the flow's own reports at the final stage, on its
extracted parasitics.

=================================  ================  ================
Figure                             gpe_lane          vinca_gpe
=================================  ================  ================
Die                                250.182 x 21.600  351.000 x 175.500
Setup, clk_core at SS              +61.5 ps          +53.0 ps
Hold, clk_core at FF               +10.6 ps          +15.2 ps
Global route overflow              0                 0
Router violations                  0                 0
Starting / placed utilization      58.0% / 60.8%     51.4% / 55.5%
Instances (no fill, decap, tap)    21,269            33,583
=================================  ================  ================

2 Hold buffers
==============

``make hold-report`` counts the buffers that hold repair inserted in the
top, by the class of the pins they reach and the stage that inserted
them. The same report on the layout of flow-route-3 is in hold-buffers-1.

====================================  ======  ======  =====  ======  ========
Class                                 Repair  Global  ECO    Total   flow-
                                              route                  route-3
====================================  ======  ======  =====  ======  ========
Calibration SRAM inputs               379     3       65     447     474
Frame SRAM data and mask              761     82      172    1,015   1,487
Frame SRAM address and enables        289     58      53     400     561
Lane partition pins                   0       0       0      0       1
Scan paths                            1,490   322     1,720  3,532   5,236
Other                                 681     1,294   283    2,258   2,136
All                                   3,600   1,759   2,293  7,652   9,895
====================================  ======  ======  =====  ======  ========

The 7,652 buffers take 606.2 um2 (802.8 um2 before), 8.1 points of the
top's placed utilization of 64.9% at the final stage. Most of the fall is
in scan paths, where chains now keep to one clock branch (floorplan-1,
section 2). A shared delay ahead of fanouts, tried in hold-buffers-1,
gained nothing, because repair already buffers a driver's loads together
and only the 64 calibration write-data nets feed several SRAMs.

3 Clock pin pairing
===================

``make clock-pairing`` times the routed top flat with its lanes, at SS and
FF each in a session of its own, and compares each lane's free registers
with its gated ones. The bound is 8 ps.

=======  ==========  ==========
Lane     SS (ps)     FF (ps)
=======  ==========  ==========
0        +4.6        -3.9
1        +5.1        -4.7
2        +8.0        -4.3
3        +7.9        -5.6
4        +6.5        -4.6
5        +7.2        -1.4
6        +10.2       -2.4
7        +9.7        -0.6
=======  ==========  ==========

Lanes 6 and 7 miss the bound at SS by 2.2 and 1.7 ps, so the check fails.
The pairing pass aims every lane 6 ps late on the placement estimate at
SS, and the routed free spines of the two far lanes on the new outline add
2 to 4 ps that the estimate does not see. FF, where hold binds, stays
within -5.6 to -0.6 ps, inside the lane's window of 10 ps early and 8 ps
late. At SS the late side of the window is passed by 2.2 ps, which only
setup paths between the lane's two trees see, and flat timing, which
times the real arrivals, judges those. Aiming 4 ps late instead, and a
lane window of 11 ps late, each left global routing one to four edges
over (floorplan-1), so neither was kept.

4 Not run here
==============

Sign-off, flat timing and the trunk report on these layouts are in
signoff-5.
