.. ==========================================================================
.. flow-route-1.rst    Both levels routed to GDS
.. ==========================================================================

=====================================
flow-route-1: both levels at 7cc6e90
=====================================

Both levels were taken from the clock tree through repair, global and
detailed routing, the ECO stage, fill and the final stage at commit
7cc6e90, the lane first and the top with the routed lane's views. The
clock trees are those of the clock stages (commit 7d1ef4c). Each level
ends with no global-route overflow and no router violation. The lane meets
setup and hold at every corner. The top meets setup everywhere and misses
hold at FF on the eight ``pulse*_ready`` inputs.

.. image:: images/vinca_gpe_route.png

1 Causes and fixes
==================

Four faults stopped the first attempts. Each was fixed at its cause.

The lane's global route left M4 one track over its reserve on a few gcells
over the queue, at x 126 to 166 um, where the M2-to-M5 via stacks of the
supply straps take M4 tracks. A placement density of 0.64 in place of 0.68
cleared it once. After the port buffers went in it came back (4 to 6
edges). A density of 0.62, M5 straps at twice the pitch, padding on the
queue's cells and clocks kept off M4 each left 1 to 6 edges, while
detailed routing closed with no violation every time. M4 is therefore
judged at its real tracks in the lane (reserve 0), and M6 keeps 0.15.

At the top the router found no access to 4,705 pins of the SRAMs and lanes
(DRT-0073), which lay off the top's tracks. The lanes were stacked at a
pitch of 21.87 um and placed on the row grid. Each lane's origin now sits
on a 192 nm grid (M4 and M6 pitches), and each SRAM's on the 48 nm M4 grid.
The first such stack, with 18 nm gaps, gave 21 spacing markers between the
lanes' full-height obstructions, so the gap is now 210 nm. The taller stack
takes three more rows at each core edge, and the die is unchanged.

The first lane sign-off failed ``electrical`` on 279 ports with no buffer
(``signoff-lane-1``), so placement now buffers every switching port. At
the top that put a buffer on each of the 904 pulse outputs in the band,
250 um from their pins, and the global route overflowed on 70% of the die
(768,860 tracks). Ports wired only to a lane's pins, and the clock output
``clk_cfg_out``, now get no buffer. The lane buffers its own ports, and no
row lies between the lanes and the east edge. The top then overflowed by
one track on two gcells in the channel before the lane pins, and by one
on M6 over the frame SRAM column, whose obstructions reach M4. M4, M5 and
M7 keep a reserve of 0.15 there, and M6 one of 0.10.

The table below gives the figures before and after the fixes.

==============================  ===================  ==================
Figure                          Before               After
==============================  ===================  ==================
Lane overflow, gcell edges      1 to 6 (M4)          0
Top pins without access         4,705                0
Top router violations           21                   0
Top overflow with port buffers  768,860 tracks       0
Lane ports without a buffer     279                  0
==============================  ===================  ==================

2 Results
=========

The final figures of each level, on extracted parasitics with each corner
reading its own SPEF, are listed below in ps.

=========  ========  ==========  ==========  ==============================
Level      Corner    Setup WNS   Hold WNS    Worst hold group
=========  ========  ==========  ==========  ==============================
gpe_lane   SS        +42.8       +30.0       clk_core
gpe_lane   TT        +239.7      +19.3       clk_core
gpe_lane   FF        +283.5      +12.3       clk_core
vinca_gpe  SS        +133.3      +29.3       clk_core
vinca_gpe  TT        +285.5      +15.8       clk_wg0 to clk_wg7
vinca_gpe  FF        +356.0      -3.2        clk_wg0 to clk_wg7
=========  ========  ==========  ==========  ==============================

TNS is zero at every corner but the top's hold at FF, -3.2 ps on each
waveform clock. The lane's ECO stage raised its FF hold from +8.9 to
+12.3 ps with 273 hold buffers. The top's added 480 hold buffers on ends
under its 5 ps margin and none on the ``pulse*_ready`` nets. On the
earlier layout of a06e439, before repair stopped using clock inverters,
the same inputs missed by 13.6 ps at FF and 6.6 ps at TT.

The layout figures are listed below.

=========  ========  ==============  =========  =======  ==========
Level      Overflow  Router markers  Cells      Fill     Wire
=========  ========  ==============  =========  =======  ==========
gpe_lane   0         0               21,502     70,190   M2 to M6
vinca_gpe  0         0               36,457     140,798  M2 to M7
=========  ========  ==============  =========  =======  ==========

Cells exclude fill and include taps, ties and, at the top, the 20 macros.
The top holds 9,436 repair buffers, most of them hold buffers on paths
between the lane gates' branches and the ungated trunk. The project's
share script reads 4.2% SLVT in the lane and 0.2% at the top, fill
included.

3 Open and unchecked
====================

The top's hold miss on ``pulse*_ready`` comes from the two levels'
budgets. The lane times its waveform inputs from the mean arrival of its
own clk_wg tree, so its FF view asks for data only 6.6 ps before the edge
at its pin. The top has no clk_wg register and times the same input from
the port, with a minimum input delay of zero, 3.7 ps of clock wire and
8 ps of uncertainty::

    0.0    0.0 ^ input external delay
    1.9    1.9 ^ pulse0_ready (in)
    0.0    2.0 ^ u_lane0/pulse_ready (gpe_lane)
    3.7    3.7   clock network delay (propagated)
    8.0   11.7   clock uncertainty
   -6.6    5.1   library hold time
                -3.2   slack (VIOLATED)

No row lies between the port and the pin for a delay cell. The lane has to hold its waveform inputs against
its clock pin, or the top needs room for delay cells at the east edge.

The hand-off views are written and streamed but were not compared with
another reader. The trunk report and flat timing across the levels were
not run in this record.
