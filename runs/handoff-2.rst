.. ==========================================================================
.. handoff-2.rst    Hand-off views of the released layouts
.. ==========================================================================

=============================================
handoff-2: hand-off views of the release build
=============================================

``make handoff THREADS=4`` ran in the clone of the release runs, at commit
12fc816, on the layouts of signoff-5 (the clone's final GDS and DEF files
were byte-identical to those of signoff-5). It took 140 s with the flow up
to date and wrote 55 files, 534 MB, into ``build/handoff``. Its manifest,
with the size and SHA-256 of every file, is committed as
``runs/handoff-2-manifest.tsv``, a copy of the generated
``build/handoff/MANIFEST.tsv`` (written by ``flow/manifest.py``). Handoff-1
found every file byte-identical from build to build except the trunk
session logs, which carry run times; that was not repeated here.

The target exited 2, because the view check failed on one group.

1 View check
============

The top's own Liberty views, read in a wrapper with the top's port
budgets, are set against flat timing of the routed top with its lanes.
The check allows a view 3 ps better or 15 ps worse than flat. The
groups that were judged are listed below, in ps, view minus flat.

===============  ======  =====  =====  =======
Group            Check   SS     TT     FF
===============  ======  =====  =====  =======
gate inputs      setup   -0.4   -0.4   -0.5
gate_ready       setup   -7.5   -4.9   -3.5
pulse_ready      setup   +1.1   +1.0   +1.1
pulse outputs    setup   -17.0  -12.6  -10.2
pulse outputs    hold    -7.0   -4.3   -2.7
scan_in          setup   -0.0   -0.0   -0.1
scan_out         hold    -13.0  -4.8   -3.5
===============  ======  =====  =====  =======

At SS the pulse outputs read 17.0 ps worse through the view than flat,
2.0 ps beyond the bound, so the check failed::

    slow     pulse outputs    setup     626.2    609.2   -17.0  FAIL
    view check: FAIL, 1 over the bound or missing: slow pulse outputs setup

The view is pessimistic there, as in handoff-1 (9.8 ps on the old
outline), because flat timing gives back the clock reconvergence
pessimism of the clk_wg paths through the lane and the view cannot. The
pulse outputs keep 609 ps of their 900 ps budget through the view, so a
chip timed with it is safe, but the view no longer agrees with flat
timing within the check's bound. The miss is listed in
``signoff/pending``. The AXI groups, the clk_cfg scan chain and the reset
bound are not in the view, as handoff-1 found.

2 Trunk report
==============

The trunk report in ``build/handoff/trunk`` passed, 57 met, with the
figures of signoff-5.
