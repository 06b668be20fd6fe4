.. ==========================================================================
.. spares-1.rst    Spare cell groups on the top, own check
.. ==========================================================================

====================================
spares-1: spare cell groups, check
====================================

The spare groups of the release 1.2 top were tried on the release 1.0
top. ``flow/spares.tcl`` was sourced from the scan stage's hook in a
scratch hook folder, and ``flow/spares_unchain.tcl`` from the first
placement's hook. The top was then built from the scan stage to the final
layout in the worktree's build folder, with the lane and the stages up to
the power grid copied from the main build. All figures below are the
flow's own, from commit 7bd197a, and no sign-off run was made.

1 Groups
========

The script found the lane-pin channel at x = 80.234 to 93.906 um, y =
44.032 to 172.080 um, chose 27 groups from 9,067 candidate places in 3 s,
and read the farthest point of the rows as 29.48 um from a group's
centre (Manhattan). Each group holds 2 SDFHx1 (LVT), 2 NAND2x1, 2 NOR2x1,
2 INVx1, a BUFx2, an AO22x1, an OA22x2 (all RVT) and a TIELO.

::

    spares: lane-pin channel 80.234 44.032 93.906 172.080 um
    spares: 9067 candidate places, 12492 samples
    spares: 27 groups, 324 cells, 42.122 um2, farthest point 29.48 um away at 349.92 74.11
    spares: 54 spare flops taken off the scan table

A first form with 15 cells a group (a third NAND2 and two more
inverters, 405 cells, 1.2% of the final cells) kept the same 27 groups,
but the global route stage then overflowed by one gcell edge at the
lanes' west edge (93.5, 131.1 um), 26 um from the nearest group. The
12-cell form routed clean and was kept.

The table below compares the final layout with the released top's.

===================================  ==============  ==============
Figure                               Released top    spares-1
===================================  ==============  ==============
Spare groups / cells                 0 / 0           27 / 324
Spare cell area                      0               42.1 um2
Final cells without fill and taps    33,583          33,876
Spare share of these                 0               0.96%
Hold buffers                         7,652           7,442
Clock tree sinks (clk_core ungated,  3,973 / 382 /   3,973 / 382 /
calibration, clk_cfg)                169             169
Setup WNS at SS, flow                +53.0 ps        +100.9 ps
Hold WNS at FF, flow                 +15.2 ps        +15.8 ps
Global-route overflow                0               0
Router violations                    0               0
===================================  ==============  ==============

Placement on the scan stage's database was legal. A session from that
database ran ``flow/global_place.tcl``, which left every spare cell's
master, place, orientation and status as they were, and a second session
on the result passed ``detailed_placement`` and ``check_placement
-verbose``. The clock tree stage counted the same sinks in every group of
its balance table as the released top, so no spare flop loads a tree, and
no ODB-0370 or other error arose with the flops' CLK tied and dont_touch
set. The repair reported the 27 tie nets as constant outputs left alone
(RSZ-9918). The spare check passed on the final DEF with the scan stage's
DEF as reference, so no spare cell was moved, resized, removed or
buffered.

2 Check
=======

``make spare-check SPARE_DEF=... [SPARE_REFERENCE=...]`` reads the DEF
with the kit's and the macros' LEFs. It fails where a group lacks a cell
of the content above, an input is on a net other than its group's TIELO
net, the tie net reaches a cell outside the group, an output is on a net,
a spare cell is not FIXED, or a point of the rows less the macros with
their 2 um halos and the keep-out lies over 30 um (Manhattan) from every
group's centre. The distance along a row is exact and is taken to the row
edge further from the group, which overstates it by less than a row
height. With a reference DEF it also fails on any spare cell moved,
resized, added or removed. A missing DEF, a section or statement that it
does not read, a count that disagrees with its section header and a file
without END DESIGN fail as well.

It passed on the final DEF and was seen to fail on each bad input below,
each a copy of that DEF.

==========================================  ==================================
Bad input                                   Message
==========================================  ==================================
``spare_g05_inv1`` removed, with its pin    group g05 holds 1 inv, needs 2
on the tie net
``spare_g10_nand1/A`` moved from the tie    input spare_g10_nand1/A is on
net to the functional net ``_00001_``       _00001_, not on the group's tie
                                            net
``spare_g12_inv2/Y`` added to the           output spare_g12_inv2/Y drives
functional net ``_00002_``                  net _00002_
Group g14 (port strip, y = 101.5 um)        point 349.920 97.605 lies 52.70 um
removed with its tie net                    from the nearest group, over 30 um
``spare_g03_nand1`` made NAND2x2, with the  spare_g03_nand1 changed from
scan DEF as reference                       ('NAND2x1_ASAP7_75t_R', ...) to
                                            ('NAND2x2_ASAP7_75t_R', ...)
File cut off at half its length             statement without its ';' at the
                                            end of the file
An unknown section ``FENCES`` added         'FENCES' is not a section the
                                            check reads
DEF missing                                 No such file or directory
==========================================  ==================================

3 Commands
==========

The hook folder held ``scan.tcl``, which set ``SPARE_TABLE`` beside the
stage's database and sourced ``flow/spares.tcl`` for vinca_gpe only, and
``global_place.tcl``, which sourced ``flow/spares_unchain.tcl``.

::

    rm build/vinca_gpe/scan/stamp
    make final-top THREADS=4 PNR_HOOK_DIR=<hook folder>
    make spare-check SPARE_DEF=build/vinca_gpe/final/vinca_gpe.def \
        SPARE_REFERENCE=build/vinca_gpe/scan/vinca_gpe.def
    make floorplan-check-top

4 Open and unchecked
====================

The floorplan check fails on this layout with "54 scan flops are on no
chain, such as spare_g00_flop1", and the scan shift check counts scan
cells on no chain in the same way, so both need the spare flops left out
before the release 1.2 top can pass them. The scan shift check, the trunk
report and the hold report were not run on this layout. The release 1.2
level's own hooks are not written, and no sign-off run was made. No
metal-only change was tried on the spares. The spare share is 0.96% of
the final cells without taps and 0.84% with them, at the low end of the
1 to 2% aimed at.
