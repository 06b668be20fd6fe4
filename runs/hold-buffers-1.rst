.. ==========================================================================
.. hold-buffers-1.rst    Top hold buffers by class, shared delay trial
.. ==========================================================================

==========================================
hold-buffers-1: hold buffers of the top
==========================================

The top was rebuilt from synthesis to GDS in an empty build folder with
the flow of commit d083e6b, which gives the layouts of flow-route-3 (the
same setup and hold slack, the same 35,575 cells). The new report
``make hold-report`` counted the hold buffers of the final layout. A
step that takes a shared hold delay ahead of a net's fanout, before hold
repair, was then tried on a full top flow (commit 3569444). It gained
nothing and was taken out again (commit d211dbb). All figures below are
the flow's own, and no sign-off run was made of these layouts.

1 Report
========

Timing repair names every hold buffer that it inserts ``hold<N>``. The
DEF marks these ``SOURCE TIMING``, as it marks the setup repair's
buffers, so the name is what tells them apart. Three stages of the top
repair hold: the repair stage on placement estimates, the global route
stage on routed wires and the ECO stage on extracted wires.
``checks/hold_buffers.py`` reads the final DEF and the DEF of each of
these stages. Each buffer counts in the first stage whose layout holds it,
and it is followed forward through combinational cells to the register,
block and port pins that it reaches. The classes of these pins are listed
below.

==================================  =========================================
Class                               Pins reached
==================================  =========================================
Calibration SRAM inputs             any input of ``fakeram_256x64``
Frame SRAM data and mask            ``wdata_in``, ``wmask_in``
Frame SRAM address and enables      ``raddr_in``, ``waddr_in``, ``ren_in``,
                                    ``wen_in``
Lane partition pins                 inputs of ``gpe_lane`` but ``scan_in``
                                    and clocks
Scan paths                          ``SI`` of a register, ``scan_in`` of a
                                    lane, ``scan_out`` ports
Other                               ``D`` and ``ENA`` of registers, other
                                    output ports
==================================  =========================================

A buffer whose pins fall into several classes counts in the first of them
in the table's order, and the column "several" gives how many did. The
utilization figures use the free core area of the floorplan check (the
rows less the macro halos and the keep-out, 9,726.2 um2), with fill left
out. The report fails where a hold buffer reaches a pin of no class (a
clock pin, for one), reaches nothing, is not a buffer or lies in none of
the stage layouts, and where a layout or a master cannot be read. It was
seen to fail on each of the bad inputs below.

==========================================  ==================================
Bad input                                   Message
==========================================  ==================================
Lane LEF left out                           net _06261_ reaches u_lane0,
                                            which has no master in the LEF
                                            files
One hold buffer's load moved from ``SI``    no class for a hold buffer ending
to ``CLK`` in a copy of the final DEF       at
                                            u_calib.address_angle[2]$_DFFE_PP_/CLK
Final DEF cut off at 2 MB                   has no components, nets or rows
Final DEF missing                           No such file or directory
==========================================  ==================================

2 Hold buffers of the top
=========================

The table below gives the hold buffers of the final layout of commit
d083e6b, by class and by the stage that inserted them, with their cell
area and the points of placed utilization that they take.

==============================  ======  ======  =====  =====  =======  =====  ====
Class                           Repair  Global  ECO    Total  Several  um2    Pts
                                        route
==============================  ======  ======  =====  =====  =======  =====  ====
Calibration SRAM inputs         341     84      49     474    136      39.2   0.40
Frame SRAM data and mask        1,026   85      376    1,487  109      131.8  1.35
Frame SRAM address and enables  402     109     50     561    32       46.3   0.48
Lane partition pins             0       0       1      1      0        0.1    0.00
Scan paths                      2,546   784     1,906  5,236  137      410.1  4.22
Other                           715     1,101   320    2,136  0        175.4  1.80
All                             5,030   2,163   2,702  9,895  414      802.8  8.25
==============================  ======  ======  =====  =====  =======  =====  ====

The top's placed utilization is 52.16 %, of which the hold buffers take
8.25 points. Scan links take more than half of the buffers and 4.22
points. The frame SRAMs take 2,048 buffers for their 8 x 142 inputs, and
the lane pins a single one. The global route stage's hold repair, which
flow-route-2 did not list, inserts 2,163 buffers. The repair and ECO
stages together insert 7,732, against the 7,639 of flow-route-2.

3 Shared delay ahead of the fanouts
===================================

The clock tree stage's layout has few nets on which one signal reaches
several SRAM or lane pins. Each of the 64 calibration write-data bits
reaches the same pin of all four banks, and every other calibration pin
has a net of its own, as has every frame SRAM pin. The 49 nets into all
eight lanes and the 512 into two pins of one lane end with a single hold
buffer between them. Hold repair also buffers the loads of a driver
that need hold together. Write-data bit 61 reaches its four banks behind
three hold buffers in common, and bit 15 reaches banks 1 to 3 behind one
(``hold4161``).

The step (``flow/hold_share.tcl`` at commit 3569444) ran between setup
and hold repair in the repair stage. From every SRAM or lane pin under the
hold margin it walked back through buffers and inverters to the nets that
fan out, and from the farthest of these on it chained BUFx2 cells ahead
of the loads that needed hold. A cell was kept while its delay fitted
under the least need among its loads at FF and under their setup slack at
SS, and loads whose need was met dropped out of the chain. Hold repair
then added the rest. The step found 252 nets with two or more loads short
of hold, and 77 of them took 111 cells. On these loads at least 667 ps of
setup slack over the margin was left. The table below compares the full
flow to the final layout without and with the step (rows hold-top-1 and
hold-top-2 of the run table).

==============================  ==============  ==============
Figure                          d083e6b         3569444
==============================  ==============  ==============
Calibration SRAM inputs         474             512
Frame SRAM data and mask        1,487           1,481
Frame SRAM address and enables  561             562
Lane partition pins             1               2
Scan paths                      5,236           5,235
Other                           2,136           2,116
Hold buffers, all               9,895           9,908
Of these from the step          0               111
Hold buffer area                802.8 um2       802.9 um2
Placed utilization              52.16 %         52.15 %
Cells without fill and taps     35,575          35,587
Cell area without fill, taps    4,910.8 um2     4,909.8 um2
Setup WNS at SS                 +58.3 ps        +72.2 ps
Hold WNS at FF                  +15.3 ps        +15.0 ps
Global-route overflow           0               0
Router violations               0               0
==============================  ==============  ==============

Setup and hold closed with the flow's margins and routing was clean, but
the step saved no buffers. The repair stage inserted 124 fewer hold
buffers behind the step's 111 cells, and the later stages inserted 26
more. The rise in setup slack is not the step's doing, since its cells lie
only on paths with 667 ps of setup slack or more. Two earlier forms of the
script, not committed, did no better. One that buffered only the first net
to fan out, for ends of every class, took 103 cells and ended with 9,919
hold buffers. One that walked back as far as the step did, for ends of
every class, took 173 cells and ended with 10,116 (setup +81.4 ps, hold
+15.2 ps, routing clean). The step was therefore taken out. A rebuild at
commit d211dbb gave a final DEF identical to that of commit d083e6b.

4 Commands
==========

The runs used the commands below, in the worktree's own build folder.
Each trial of the step was made by removing ``build/vinca_gpe/repair/stamp``
where only the script had changed, since the stage's inputs do not list a
script that ``repair.tcl`` sources.

::

    make final-lane final-top THREADS=4
    make hold-report
    make final-top hold-report THREADS=4     # at 3569444, and at d211dbb

The bad inputs of section 1 were given to ``python3 checks/hold_buffers.py``
with the arguments of the make target.

5 Open and unchecked
====================

Scan paths hold the largest share of the buffers, and their cause was
looked at only once. A session run by hand on the clock tree stage's
layout, with the repair stage's setup repair, found 1,890 of the 3,132
ends under the hold margin at scan inputs. The worst of them, into
``u_dispatch.g_request[6].lane_fields[129]``, comes from a register on
the ungated clk_core tree, clocked at 379.0 ps at SS, to one behind lane
6's gate, clocked at 472.6 ps. The order of the scan chains across clock
branches, rather than any fanout, may set most of these needs, and was not
checked further. The two forms of the step that were not committed are
described, not reproducible from the repository. The top's exported
settings reach the lane's flow when the lane is built from the top's
targets, so the lane's repair stage also ran the step, found no net and
left the lane unchanged. No sign-off run was made of either layout.
