.. ==========================================================================
.. clock-pairing-1.rst    Finer pairing of each lane's two clock pins
.. ==========================================================================

=========================================================
clock-pairing-1: lane clock pin pairs trimmed, 71e0101
=========================================================

Each lane has a gated clock pin (``clk_core``, behind the lane's regional
gate at the top) and a free one (``clk_core_free``). The top's clock stage
pads the earlier of the two so that both trees reach their registers
together, and the lane's repair holds links between the trees against a
source latency window on the free port. In run ``flow-route-3`` the pairs
ended up to +14.9 ps late at SS (lane 2) and -13.6 ps early at FF
(lane 6), because the pass padded with whole BUFx2 pads of 15 to 20 ps.

Both levels were built from scratch with ``make final-lane final-top
THREADS=4`` at commit d083e6b (before) and again at commit 71e0101
(after). The figures below are from the flow's own final layouts and
extracted parasitics. Sign-off was not run on them.

1 Pairing
=========

After the whole pads, the pass now resizes the free pin's pads and its
driver among eleven buffer sizes (BUFx2 to BUFx16f), trying each size in
place and keeping the swap that brings the pair nearest its aim, until it
is within 1 ps on the clock stage's estimate. The pass runs three times,
and the second and third times start from legalized places, because the
pads go in stacked on their driver and legalizing them moved a pair by up
to 2 ps. The free registers are aimed 6 ps late (``CLOCK_FREE_BIAS``, 4
before), which the measurements below put at the middle of the SS and FF
offsets. Only the free side is resized, because a pad on the gated side
also delays the lane's registers at the top.

The kit's HB delay cells were not used. They are on the don't-use list,
and the trunk's walks and trunk report pass only buffers and inverters.
Neither wire length nor the pad's place was changed, so the pass finds
all its objects by query and keeps no coordinates.

2 Check
=======

``make clock-pairing`` times the routed top flat with its eight lanes, one
session at SS and one at FF, each with the SPEF of both levels. Per lane
it prints the free registers' mean clock arrival minus the gated
registers' (offset), and the same difference at the lane's port loads
(pin), and fails if an offset is beyond 8 ps, if a clock tree ends in
anything but registers, or on a missing input or timer fault. On the
layouts of d083e6b it failed::

    FAIL u_lane1 FF: offset -9.8 ps beyond 8.0 ps
    FAIL u_lane2 SS: offset +15.9 ps beyond 8.0 ps
    FAIL u_lane6 SS: offset -10.5 ps beyond 8.0 ps
    FAIL u_lane6 FF: offset -11.7 ps beyond 8.0 ps
    FAIL u_lane7 SS: offset +8.5 ps beyond 8.0 ps
    clock pairing: FAIL, bound 8.0 ps, 2 corners in 39 s

Pointed at the clock stage's folder, which holds no SPEF, it failed with
``missing input``. On the layouts of 71e0101 it passed (``clock pairing:
PASS, bound 8.0 ps, 2 corners in 40 s``).

The table below gives the offset per lane in ps, before and after.

======  ==========  ==========  ==========  ==========
Lane    Before, SS  Before, FF  After, SS   After, FF
======  ==========  ==========  ==========  ==========
0       +2.9        -4.6        +1.7        -5.7
1       -6.2        -9.8        +3.2        -5.3
2       +15.9       +2.8        +6.9        -2.7
3       +6.0        -3.0        +1.0        -7.2
4       +1.2        -5.5        +4.0        -4.0
5       -3.3        -6.8        +4.3        -1.8
6       -10.5       -11.7       +1.7        -3.5
7       +8.5        -0.9        +5.0        -3.0
======  ==========  ==========  ==========  ==========

The before figures agree with those of ``flow-route-3`` on sign-off's
parasitics to about 1 ps in lanes 2 and 6. After the change, FF reads
5 to 10 ps earlier than SS in every lane, so the SS offsets sit above zero
and the FF ones below it.

The spread that is left comes from the router. A timing session on the
top with the lane's Liberty view put every pair at +5.0 to +6.1 ps on the
clock stage's estimate at legal places, and at +3.5 to +8.8 ps on the
routed top's SPEF. Flat timing then reads every lane 1.8 to 2.8 ps
earlier than the lane's latency table gives. Lane 3 at FF keeps 0.8 ps to the bound.

3 Lane window
=============

With every pair within 8 ps, the early side of the lane's free-port
window (``FREE_TREE_EARLY``) went from 15 to 10 ps, the bound plus 2 ps,
because the pairs fall early at FF where hold binds. The late side
(``FREE_TREE_LATE``) stays at 8 ps, the bound itself, since the largest
late offset is +6.9 ps and only at SS. The table below compares the lane
before and after.

==============================  ==========  ==========
Lane figure                     Before      After
==============================  ==========  ==========
Hold buffers inserted           971         962
Hold buffers in the layout      962         962
Area (um2)                      3303        3302
Setup, SS (ps)                  +61.6       +62.9
Hold, FF (ps)                   +10.7       +10.8
==============================  ==========  ==========

The gain is within what a rebuild moves. The lane's worst hold paths are
scan links inside its ``in_load`` register, not links between the two
trees, so the window held few of its hold buffers.

Flat timing (``make flat-timing``) read the flow's final netlists and
SPEF, copied into folders laid out as sign-off's, once with the new
pairing and the old window (commit 869b647) and once at 71e0101. Both
passed. The before run also has the top of the earlier pass, so its
setup figures differ by the top's rebuild as well. The table below gives
the worst slack in ps.

======  ======  ============  ============  ============  ============
Mode    Corner  Setup before  Setup after   Hold before   Hold after
======  ======  ============  ============  ============  ============
func    SS      51.8          58.9          32.7          32.9
func    TT      230.9         234.8         18.8          18.8
func    FF      323.6         327.9         10.7          10.8
shift   SS      381.6         391.4         32.7          32.9
shift   TT      556.7         561.0         18.8          18.8
shift   FF      653.6         654.9         10.7          10.8
======  ======  ============  ============  ============  ============

The top at 71e0101 ends at setup +76.4 ps (SS) and hold +15.3 ps (FF),
with no global route overflow and no router violation. Its trunk report
(``make trunk-report``) met all 23 targets.

4 Open points
=============

A pairing tolerance of 0.5 ps was tried once. It left one router
violation on the top (metal spacing on M6 beside ``u_lane5``), so the
tolerance stays at 1 ps. The pass aims on the placement estimate, so a
floorplan change can move the routed pairs by a few ps. The check, not
the pass, holds the 8 ps bound, and it must be run after each top
rebuild. Sign-off and the project's own checks were not run on these
layouts.

5 Commands
==========

The commands below were run in this order.

::

    make final-lane final-top THREADS=4            # at d083e6b
    make clock-pairing PAIR_DIR=build/checks/clock_pairing_before
    make final-lane final-top THREADS=4            # at 869b647 and 71e0101
    make clock-pairing PAIR_DIR=build/checks/clock_pairing_legal
    make clock-pairing PAIR_TOP_RUN=build/vinca_gpe/cts
    make flat-timing THREADS=4 FLAT_TOP_RUN=... FLAT_LANE_RUN=...
    make trunk-report THREADS=4
