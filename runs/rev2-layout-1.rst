.. ==========================================================================
.. rev2-layout-1.rst    Release 1.2 top laid out again, flow runs
.. ==========================================================================

================================================================
rev2-layout-1: the release 1.2 top from placement to GDS
================================================================

The release 1.2 top (level ``vinca_gpe_rev2``) is the released top laid out
again from the release 1.1 sources, with the clock tree, scan order, hold
margin and spare cells of the design specification, section 10. This
record follows the flow runs that set those settings, from the first run
of the level to the layout of commit e6ded25. Each run was a full ``make
final-rev2 THREADS=4`` (about three minutes to GDS), in the main build
folder or in a scratch worktree's own one, and every figure is the flow's
own unless it names a sign-off run. Hold cells are counted by ``make
hold-report-rev2`` from the stages' hold repair records, which list every
cell that hold repair inserts.

1 Runs
======

The table gives the runs that decided something, with the hold cells that
the stages inserted, the global route's overflow and, for routed runs, the
flow's final setup and hold.

======  =========================================  ========  ========  ==================
Run     Change                                     Hold      Global    Result
                                                   cells     route
======  =========================================  ========  ========  ==================
r1      groups trimmed to 2 ps of the target,      8,041     0         routed; the
        per-lane free aims, margin 15 ps           inserted            released count
r2      + scan order behind the tree, SRAM         4,044 to  6 edges   stopped at global
        clocks 50 ps ahead, delay cells for        global              route
        hold
r3      + via resistance in extraction, margin     1,690 to  4 edges   stopped
        8 ps                                       global
r4      lane rebuilt without the level's           -         4 edges   stopped
        settings, SDC read again after the
        parasitics
r5      M3 0.15 and M6 0 in global route           2,803     0         setup +76.5 ps,
        (commit c8da0c1)                                               hold +4.8 ps,
                                                                       pairing fails
                                                                       lanes 0, 2, 5
r6      SRAM buffers on the lane branch end,       1,772     0         setup +108 ps,
        free pins trimmed in the balance, pins'                        pairing passes
        drivers kept, pairs trimmed on routed
        wires, locked legalization
r7      spare groups out of the whole lane-pin     1,417     0 (after  setup +63.8 ps,
        channel, full reroute where the            all nets  pairing fails
        incremental one leaves overflow            again)    lane 6 (+10.7 ps)
r8      pairs timed flat with the lanes and        1,417     0         setup +63.8 ps,
        trimmed twice to centre their offsets,                         hold +8.4 ps,
        free driver where pads cannot reach                            pairing passes
        (commit 3a79e19)
======  =========================================  ========  ========  ==================

Causes and fixes, in run order:

* Global route in r2 to r4 left one track over on 1 to 6 gcell edges, all
  in the 2 um halo west of the lane stack, at x 91.2 to 94.1 um: on M6
  where wires turn into lane pins at the joins between lanes (capacity 6
  to 7, usage one over), and vertically where the broadcast nets
  (``release_time``, ``frame_rdata``) run past the pins (capacity 22 to
  30). M3 and M6 keep fewer tracks back (0.15 and 0, M5 0.05 from r6) than
  in the released top. In r7 the incremental route after the global route
  stage's repair still left one edge at lane 1's west edge, and the stage
  now routes every net again once in that case, which cleared it. A
  layout whose incremental route is clean is not changed by this.
* In r3 the lane, rebuilt from the release 1.2 targets, came out
  different from the released lane (its GDS hash changed): the settings
  that only the release 1.2 level exports reached the lane's make through
  the environment, and the lane's hold repair took the delay cells and the
  via resistance. The lane's make now runs without them (``LEVEL_ONLY``),
  and the lane rebuilt from the release 1.2 targets is byte-identical to
  the released one again (GDS MD5 22ff26e4..., slow Liberty 4dd0c7bd...).
* In r5 the tree stage's pairing on estimated wires left lanes 0, 2 and 5
  outside 8 ps once routed (-8.3 ps at FF, +9.1 and +10.2 ps at SS), and
  the pairing pass had padded lane 6's gated pin, which delayed its top
  registers and frame SRAM 20 ps. r6 brings each free pin to its pair's
  aim in the balance trim, so the pairing needs no whole pad on the gated
  side, keeps both pins' drivers at their size so the pin slews stay, and
  trims the free pins' pads again on extracted wires with everything else
  locked (7 to 22 nets routed again instead of 30,794). Pin arrivals alone
  still moved from run to run by up to 3 ps against the registers behind
  them (r7), so r8 times each routed layout flat with the lanes (the
  clock pairing script) and trims each pair twice to the aim that centres
  its registers' offsets.
* r6 also hangs each frame SRAM's clock buffer on its lane branch's end:
  on the top registers' leaf net it could come no earlier than their pads
  and leaf buffer, 16 to 32 ps ahead of the target instead of 50.

2 Power
=======

The first sign-off run of the level (rev2-signoff-1, on the layout of r5)
read 64.562 mW against the 64.5 mW goal. Every other figure of that run
passed (cell area 4,330.2 um2, setup +84.1 ps at SS, hold +12.1 ps at FF,
IR drop 2.16%). ``make power-groups`` times a layout at SS with the
activity of that run's bench, so layouts can be compared on the same
workload before sign-off. It read the top's own cells 0.174 mW above
the sign-off's instance sum on the r5 layout, and the runs below are
compared on its totals. In r8 the leaf buffers of the register trees
(BUFx8, 158 cells) drew 1.26 mW, the SRAM clock buffers (BUFx16f) 57 uW
and the pads about 0.1 mW.

======  ==========================================  ========  ========
Run     Change from r8                              Own       Clock
                                                    total mW  mW
======  ==========================================  ========  ========
r5      (the signed-off r5 layout)                  19.903    2.130
r8      none                                        19.962    2.160
r9      BUFx4 drives each register cluster,         19.846    1.901
        BUFx8 each SRAM
r10     BUFx6f at the clusters                      19.865    2.021
r11     BUFx5 at the clusters                       19.824    1.931
r12     BUFx5, clusters of 40 sinks                 19.844    1.956
r13     BUFx5, clusters of 20 sinks                 19.930    2.104
r14     BUFx5, SRAM clocks 65 ps ahead              19.824    1.944
r15     BUFx5, upper levels at BUFx12 and below     19.829    1.922
        (commit e6ded25)
======  ==========================================  ========  ========

Smaller cluster drivers take power off the clock network, but the
registers' clock pins draw more as the slew at them rises (4.74 mW at
BUFx8, 4.78 at BUFx5, 4.84 at BUFx4), and smaller clusters add drivers.
BUFx5 gave the least. r15 was kept over r11 for its setup slack in the
flow (+109.6 ps against +40.9 ps at SS), since the two read the same
power. By the offset of r5, r15 should read about 64.48 mW at sign-off;
run rev2-signoff-3 judges it. Moving the flops to RVT was not tried:
the kit's RVT scan flop leaks a sixth as much but its clock pin takes
about 39% more internal energy at SS, and the registers' clock pins draw
most of the top's own power. A power recovery step in the repair stage
(repair_timing -recover_power 100) changed no cell.

3 Layout of commit e6ded25
==========================

The layout of commit e6ded25 (r15) is the one that the release 1.2
sign-off runs judge. The table compares it with the release 1.1 ECO top,
whose hold buffers hold-causes-1 classed (7,654 with the ECO's own two).

=============================  ============  =============
Figure                         Release 1.1   e6ded25
=============================  ============  =============
Hold cells, all                7,654         1,911
Calibration SRAM inputs        447           150
Frame SRAM data and mask       1,015         363
Frame SRAM address, enables    400           90
Scan paths                     3,532         617
Other                          2,260         691
Hold cell area                 606.3 um2     119.9 um2
Spare groups, cells            0             30, 360
Setup, flow, SS                +53.0 ps      +109.6 ps
Hold, flow, FF                 +15.2 ps      +12.4 ps
Global route overflow          0             0
Router violations              0             0
Clock pairing, worst lane,     +10.2 (6)     +4.8 (7)
SS offset (lane)
Clock pairing, worst lane,     -5.6 (3)      -5.1 (4)
FF offset (lane)
=============================  ============  =============

The own checks of the level passed on this layout (``make -k`` of every
``own-checks-rev2`` target but flat timing, which needs the sign-off
run): equivalence of the synthesized, placed and final netlists, the
four-state reset check, scan shift through 96 chains (40,144 scan cells,
the two response flags on chain 95), floorplan and SLVT (1.6%), trunk
report (57 met), supply points, spare cells (30 groups, farthest point
29.48 um), hold cells (1,911 of at most 3,800) and clock pairing (+2.0 to
+4.8 ps at SS, -2.9 to -5.1 ps at FF).

The view check of the hand-off views (``make view-check-vinca_gpe_rev2``)
read this layout's SS view of the pulse outputs' setup 16.9 ps worse than
flat timing (626.1 against 609.2 ps), over its 15 ps bound, as on the
released and ECO tops; every other group was within its bounds.

The hold report's record mode was seen to fail on a limit below the
count (1,911 over 1,000), on a missing record (the first ECO pass's) and
on a record line that is not NAME and MASTER. ``flow/pair_aims.py``
failed on an offsets table without its FF rows.

4 Not run here
==============

The flow's power report has no workload activity, so no power figure of
these runs is given. The global route usage of the lane-pin channel was
read from the router's overflow report and its tightest area only; no
per-layer usage of the channel was measured.
