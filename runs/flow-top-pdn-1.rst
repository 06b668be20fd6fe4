.. ==========================================================================
.. flow-top-pdn-1.rst    First top power grid and its two faults
.. ==========================================================================

================================
flow-top-pdn-1: top power grid
================================

The first top grid had M5 and M6 straps in the band, M8 and M9 over the
whole die, and stacked vias from M8 to M5 and from M9 to M6, since M8 runs
parallel to M6. The grid generator stopped because it could not fill the
channels that it found without M6 straps, which covered the whole band.
Its connectivity check showed the eight lanes' VSS pins joined to one
another and to the M9 port but cut off from the band, and three end cells
on the first row above the keep-out with no VSS. The log lines stand in
``tools/logs/pdn_top_first.txt``.

The stacks did not form, so neither the band nor the lanes' M6 pins reached
the mesh. The row on the keep-out's north edge has its rail on the blocked
edge, where the routing blockage removes it.

Two changes followed. Sparse M7 straps (0.288 um at 10.8 um) now join the
band's M6 straps and the lanes' M6 pins to M8, so every connection is
between crossing layers, with a cut pitch of 0.078 um on V6 and 0.114 um
on V8. The rows are cut back one row further above the keep-out and one
row height east of it.

The table below compares the two runs.

==============================  ==============  ==============
Figure                          Before          After
==============================  ==============  ==============
Grid built                      no              yes
Lane supply pins on the mesh    no              yes
check_power_grid VDD and VSS    not reached     pass
==============================  ==============  ==============

The M7 straps take about 7% of the M7 tracks over the lanes, which the top
uses to cross them. Static IR drop was not analysed in this stage.
