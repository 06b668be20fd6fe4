.. ==========================================================================
.. floorplan-1.rst    Top outline attempts for the starting utilization
.. ==========================================================================

=======================================
floorplan-1: the top's outline at 53%
=======================================

The top started at 40.0% of its free core area against 53% (floorplan
check on the layout of flow-route-3). Its 360.18 x 180.09 um outline was
set by a band of 104.66 um west of the lanes: the calibration block, a
12 um ordering strip, two frame columns round a 15 um channel and the
11.5 um lane-pin channel, with frames 0 and 1 beside the keep-out. The
band's area exceeded what the top's 3,890 um2 of cells need at 53%.

1 Outline arithmetic
====================

At 2:1 the keep-out and the SRAM blocks are fixed shares of the die, so
the utilization follows the die's height, and the height cannot fall
below the lane stack. The figures below were computed with the floorplan
script's and the check's own measures and were not laid out.

===========  ============  =================  =======================
Lane rows    Lane stack    Smallest outline   Starting utilization
===========  ============  =================  =======================
79           176.43 um     354.24 x 177.12    about 45%
78           174.82 um     351.00 x 175.50    about 53%
77           171.86 um     345.06 x 172.53    about 70%
===========  ============  =================  =======================

So 53% needs lanes of 78 rows, with the lane re-hardened (250.182 x 21.600
um, 5,404 um2 against its goal of 5,420), and a band of 92.8 um that still
holds both SRAM blocks and the channels. Both arrangements below were
reviewed before layout (design review, section 2), built from a clean
build folder with the full flow, and judged at repair and global routing.

2 Arrangement 1: frame SRAMs above the keep-out (adopted)
=========================================================

The eight frame SRAMs stand in two facing columns above the keep-out at
four levels, lanes 2k and 2k+1 on level k, and the ordering strip is
dropped. Each row below is one full flow run on branch commits between
d083e6b and 85ef1e0, with the change that the previous row's report led
to.

====  ===========================================  ========  ===========  =======================
Run   Change                                       Repair    Global       Detailed route
                                                   setup     route
====  ===========================================  ========  ===========  =======================
a1-1  First layout, frame channel 12.5 um          +35.3 ps  3 edges      not run
a1-2  Frame channel 12.9 um                        \-        1 edge       not run
a1-3  M5 and M7 adjustment 0.15 to 0.10            \-        0 edges      18 violations
a1-4  Lane edge on the track alignment of          \-        4 edges      not run
      flow-route-3
a1-5  Scan chains kept within one clock branch     \-        2 edges      not run
a1-6  M6 adjustment 0.10 to 0.05                   \-        4 edges      not run
a1-7  West frame column back to back with the      \-        5 edges      not run
      calibration block, lane channel 13.67 um
a1-8  Finer clock pin pairing merged               \-        3 edges      not run
a1-9  Lane pins 0.6 um from the lane edges         +27.7 ps  0 edges      0 violations
====  ===========================================  ========  ===========  =======================

Every overflow was one track on a few gcell edges, and each change moved
it. The edges lay in three places:

- in front of the lane pins at the gaps between lanes, where one gcell
  takes the pins near one lane's top and the next lane's bottom (horizontal);
- at the pin face of the east frame column, where M6 is the only
  horizontal layer over the SRAMs and both columns stand at the same
  levels (horizontal);
- along the lane-pin channel beside lanes 1 to 3, where the ordering
  logic beside the keep-out feeds the request registers of the upper
  lanes (vertical).

Run a1-3 routed globally but left shorts, cut spacing and end-of-line
errors between the vias of neighbouring lane pins 0.1 um west of the lane
edge, which then stood 18 nm past an M5 track. With the edge 6 nm past an
M5 track and 2 nm past an M7 track, as in flow-route-3, the router reached
every pin (a1-4 on).

Scan chains had been cut from one path through all clk_core flops, so 766
of 6,238 links joined registers on different clock branches (the free
tree, eight lane gates, the calibration gate), each needing hold buffers
for the branches' difference. Chains now take the branches one after
another, leaving 9 such links. Repair's hold buffers fell from 5,251
(a1-1) to 4,084 (a1-5), a change that also includes a1-2 to a1-4.

Run a1-9 is the adopted layout (record flow-route-4): no overflow, no
router violation, setup +53.0 ps at SS and hold +15.2 ps at FF at the
final stage. Two further trials on it were not kept: aiming the free
clock pins 4 ps late instead of 6 (global routing 1 edge over), and a
lane window of 11 ps late (4 edges over).

3 Arrangement 2: frame SRAMs level with their lanes (not kept)
==============================================================

The band as in flow-route-3 without the ordering strip, on the same
outline, with the review's fixes: height from the lane stack, bumps on
the calibration channel, and a 10.7 um frame channel so that the lane-pin
channel keeps 13.7 um. Frames 0 and 1 stand beside the keep-out. The
trial ran the flow of 85ef1e0 with three edits, not kept: the floorplan
script took the height from the lane stack and anchored the bump columns
on the calibration channel in level mode too, and the top's settings were
FRAME_PLACE = level, FRAME_CHANNEL = 10.7 and LANE_CHANNEL = 13.7.

==============================  ==============  ==============
Figure                          Arrangement 1   Arrangement 2
                                (a1-9)          (a2-1)
==============================  ==============  ==============
Starting utilization (script)   51.9%           51.9%
Hold buffers in repair          3,600           3,678
Repair setup, SS                +27.7 ps        +72.9 ps
Global route overflow           0 edges         1 edge
==============================  ==============  ==============

Its one overflowing edge lay in the lane-pin channel beside lane 1
(x 90.1, y 27.9 um), as in a1-2. It was not carried further, because
arrangement 1 had by then routed clean and closed.

4 Result
========

The floorplan check on the adopted layout reads a free core area of
7,511.3 um2, a starting utilization of 51.4% and 55.5% after placement
(limit 53% with 2 points either way). Against flow-route-3 the die falls
from 64,865 to 61,600 um2.

===========================  ==============  ==============
Figure                       flow-route-3    flow-route-4
===========================  ==============  ==============
Die                          360.18 x 180.09 351.00 x 175.50
Starting utilization, top    40.0%           51.4%
Lane                         247.05 x 21.87  250.182 x 21.600
Top setup / hold, final      +58.3 / +15.3   +53.0 / +15.2
Lane setup / hold, final     +61.6 / +10.7   +61.5 / +10.6
===========================  ==============  ==============

Not checked here: the global routing of each trial was judged by the
flow's own overflow count and the router's violation count only. The
sign-off figures of the adopted layout are in signoff-5.
