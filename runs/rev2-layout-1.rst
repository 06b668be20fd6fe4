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
of the level to the layout of commit 3a79e19. Each run was a full ``make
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

2 Layout of r8
==============

The layout of commit 3a79e19 is the one that the release 1.2 sign-off run
rev2-signoff-2 judges. The table compares it with the release 1.1 ECO top,
whose hold buffers hold-causes-1 classed (7,654 with the ECO's own two).

=============================  ============  =============
Figure                         Release 1.1   r8
=============================  ============  =============
Hold cells, all                7,654         1,417
Calibration SRAM inputs        447           139
Frame SRAM data and mask       1,015         422
Frame SRAM address, enables    400           100
Scan paths                     3,532         111
Other                          2,260         645
Hold cell area                 606.3 um2     92.5 um2
Spare groups, cells            0             30, 360
Setup, flow, SS                +53.0 ps      +63.8 ps
Hold, flow, FF                 +15.2 ps      +8.4 ps
Global route overflow          0             0
Router violations              0             0
Clock pairing, worst lane,     +10.2 (6)     +4.4 (2)
SS offset (lane)
Clock pairing, worst lane,     -5.6 (3)      -4.7 (2)
FF offset (lane)
=============================  ============  =============

Power, cell area, IR drop and the sign-off's setup and hold are in the
sign-off records.

3 Not run here
==============

The flow's power report has no workload activity, so no power figure of
these runs is given. The global route usage of the lane-pin channel was
read from the router's overflow report and its tightest area only; no
per-layer usage of the channel was measured.
