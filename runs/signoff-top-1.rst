.. ==========================================================================
.. signoff-top-1.rst    First timing sign-off runs of the routed top
.. ==========================================================================

=============================================
signoff-top-1: vinca_gpe timing, two layouts
=============================================

The routed top was run through ``signoff run signoff/vinca_gpe.toml
--only timing -j 4``, each time into its own folder, first on the layout
of commit 7cc6e90 and then on that of 0ecae7c. The second run took 470 s.
Both ended in SIGNOFF FAIL on the same four items, listed below with the
second run's lines::

    FAIL  parasitics   0 of 3 items passed, 179 s
            fail SS: 47 of 38610 loaded nets have no or partial parasitics
            (unrouted or open?): clk_calib_0, clk_calib_1, clk_calib_2, ...
    FAIL  electrical   10 of 13 items passed, 179 s
            fail slew/func/SS: 94 pins over; worst load_slew8396/A 0.3534 ns
            (at most 0.32), u_order.new_request[66]$_DFF_P_/SE 0.3519 ns
            fail port_buffers: 978 ports meet logic with no buffer or pad
            between: pulse0_data[0], pulse0_data[100], ... and 973 more
    FAIL  slack        34 of 36 items passed, 179 s
            fail hold/func/FF: -0.004753 ns (at least 0),
            u_frame.g_lane[7].write_data[33]$_DFF_P_/QN to
            u_order.busy_map[134]$_SDFFE_PP0P_/SI; 2 of 16121 endpoints miss

1 Causes and fixes
==================

Each of the 47 nets without parasitics is a net of the clock trunk that
bears the name of the buffer driving it (``clk_calib_0`` drives
``clk_calib_0``). The extracted SPEF holds their resistor networks whole,
but nets and instances share its name map, and the nets were lost when it
was read back. The repair stage now renames such nets with the suffix
``_net`` (commit 24d49da).

The slew misses are all on the scan enable tree at SS. Repair passes over
nets that case analysis holds constant, and ``scan_en`` is held at 0 in
func and 1 in shift, so the tree was never repaired. Repair behind the
tree lifts that case analysis while it mends slew and load (commit
0ecae7c), which took the count from 130 to 94, and global route and the
ECO stage now do the same (commit 24d49da).

The hold misses are scan links from the frame write registers behind lane
7's gate to the ordering unit on the ungated trunk. Their launch branch is
one of the nets that had no parasitics, so sign-off saw that clock early.
The flow read them as met with 5 ps in hand. The top now keeps 15 ps of
hold (commit 0ecae7c), which took the misses from 13 endpoints to 2, and
the renamed nets remove the cause.

The port buffers are left out on purpose on 978 ports wired only to a
lane's pins: the 912 pulse ports on the east edge, where no row lies
between the lanes and the die edge, and the lanes' scan ports. The lanes
buffer their own ports.

The table below compares the two runs.

===============================  ==============  ==============
Item                             7cc6e90         0ecae7c
===============================  ==============  ==============
Nets without parasitics          47              47
Scan enable pins over 320 ps     130             94
Hold endpoints missing at FF     13              2
Worst hold at FF                 -4.9 ps         -4.8 ps
Worst setup at SS                (passed)        +90.8 ps
Ports without a buffer           978             978
===============================  ==============  ==============

2 Not run
=========

Only the timing group ran. Layout, decks, function and logic were left to
the next run of the top.
