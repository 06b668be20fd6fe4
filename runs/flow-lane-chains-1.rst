.. ==========================================================================
.. flow-lane-chains-1.rst    Lane scan chains over their capacity
.. ==========================================================================

=======================================
flow-lane-chains-1: lane chain capacity
=======================================

The lane flow stopped at the scan stitch of its placement stage on three
successive versions of the lane RTL at QUEUE_DEPTH 12, before commit
8becf54. The chain planner refused to cut the clk_core flip-flops into
seven chains, because the specification limits a chain to 500 flip-flops
and the lane then had seven clk_core chains (3,500 places).

::

    scan_chains: 3552 flops on clk_core need more than 7 chains of 500
    scan_chains: 3627 flops on clk_core need more than 7 chains of 500

The flip-flops were counted by the timer after the first global placement
(``all_registers -clock``), with the 26 synchronizer flip-flops left out.
With the limit raised to 530 for a trial, the placed lane met its clock
(clk_core +56.3 ps) and the floorplan check failed every clk_core chain at
522 or 523 flip-flops, so the check holds the limit as it should.

Registers are kept by name in synthesis while the outline is open, which
adds about 5% of registers, and each queue entry adds about 113. The plan
was changed to nine clk_core chains and one clk_wg chain per lane
(commit 8becf54), together with QUEUE_DEPTH 16.

The table below gives the figures before and after the change.

=====================  ====================  ====================
Figure                 Before (depth 12)     After (depth 16)
=====================  ====================  ====================
clk_core flip-flops    3,660                 4,112
clk_core chains        7 (3,500 places)      9 (4,500 places)
Longest chain          refused               457
clk_wg chain           124                   124
=====================  ====================  ====================

Not checked: a shift simulation through the chains, which is a later
stage's script.
