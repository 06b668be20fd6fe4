.. ==========================================================================
.. signoff-top-2.rst    Sign-off of the routed top by groups
.. ==========================================================================

===================================================
signoff-top-2: vinca_gpe by groups, 24d49da/64d19a9
===================================================

The routed top was signed off by groups, each into its own folder, because
a whole run of a design this size (about 190,000 cells with the eight
lanes) was not expected to fit in 48 GB beside the lane's run. Timing and
layout ran on the layout of commit 24d49da, and decks on the same layout
streamed again by commit 64d19a9, which changed only the GDS merge. Each
group ran with ``-j 4``. The function group (bench, coverage, mutants,
gate simulation) was not run on the top. Its bench is the testbench that
fails on RTL in ``signoff-lane-2``.

1 Verdicts
==========

The table below lists each group's run.

========  =========  =========  =============================================
Group     Time (s)   Verdict    Failing items
========  =========  =========  =============================================
timing    472        FAIL       electrical ``port_buffers``
layout    818        FAIL       ir ``drop/VDD``, ``drop/VSS``
decks     978        PARTIAL    none; drc and lvs pass
logic     66         PARTIAL    none; structure, equiv, rtl, crossings pass
========  =========  =========  =============================================

The timing run passed ``slack`` at every mode and corner, with a worst
setup slack of +138.5 ps and a worst hold slack of +14.8 ps, and passed
``parasitics``, ``clocks``, ``sdc``, ``constrained`` and ``exceptions``.
The layout run passed placement, grid, macros (the routed lane's LEF
matches the one the top was built with), routing and power (48.0 mW).
The decks run passed drc (3 of 3 items, in 976 s) and lvs (7 of 7), on
the flow's KLayout deck and the kit's net trace.

The failing lines were these::

    FAIL  electrical   12 of 13 items passed, 174 s
            fail port_buffers: 978 ports meet logic with no buffer or pad
            between: pulse0_data[0], pulse0_data[100], ... and 973 more
    FAIL  ir           0 of 2 items passed, 816 s
            fail drop/VDD: 2.5337 % (at most 2.5), 16 mV at
            u_frame.g_lane[7].u_sram.u_ram (68.278, 160.8)
            fail drop/VSS: 3.277 % (at most 2.5), 20.6 mV at
            u_calib.g_bank[0].u_sram.u_ram (11.492, 67.248)

2 Causes
========

The 978 ports without a buffer are wired straight to the lanes' pins. The
912 pulse ports face the lanes' east edges, which stand flush with the
core, and no row lies between them and the die edge. A strip of rows east
of the lanes, clear of their halo, would hold a buffer for each port.

The worst VDD and VSS drops both lie at SRAMs, whose M4 supply pins reach
the grid only through the M5 straps. The VSS figure is worst at the
south-west calibration SRAM, about 45 um from the nearest VSS bump of the
plan, since the VSS array stands half a pitch east of the VDD one. A VSS
bump column at the west edge, or denser M5 straps over the SRAM blocks,
would answer it. The SRAMs are taken at 3 and 2 mW, so the figures are
estimates.

Both items stand in ``signoff/pending``.

3 Earlier fault
===============

The first decks run, on the GDS of 24d49da, failed lvs because the lane
in the top's GDS differed from the lane's own GDS::

    FAIL  lvs          1 of 3 items passed, 48 s
            fail gds/cells: 1 cells differ between the GDS and the
            database: gpe_lane is not drawn as in its library

The top's DEF and the lane's GDS held via cells of the same names, and the
merge had joined their shapes. The merge now renames a block's own cells
with the block's name, and lvs passed.
