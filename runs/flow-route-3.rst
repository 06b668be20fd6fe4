.. ==========================================================================
.. flow-route-3.rst    Clock window of the lane's free port, paired pins
.. ==========================================================================

==================================================
flow-route-3: lane free-port window, paired pins
==================================================

Both levels were rebuilt from synthesis to GDS with the flow of commit
b075887 and the RTL of commit b3fc773, to answer the flat hold miss of
``signoff-3`` (-7.9 ps at FF in lane 7, from the lane's ``clk_core_free``
tree into its gated ``clk_core`` tree). Both levels end with no global
route overflow and no router violation. A rebuild of the same commit in a
clean clone gave byte-identical DEF files of both levels.

1 Cause
=======

Each lane has two clock pins. ``clk_core`` comes from the lane's regional
gate and ``clk_core_free`` straight from the trunk, and the top feeds the
free pin ahead by the free tree's extra latency, so that both trees reach
their registers together. The two part at the top's clock root. Alone,
the lane sees both pins at one instant, so its free registers look later
than the gated ones, and links from the free tree into the gated tree
keep hold that the top takes away. The hold uncertainty of 33 ps that the
lane put on its free registers covered only links the other way.

A flat timing session on the sign-off layouts of ``signoff-3`` measured
the mean clock arrival at each lane's 88 free registers against its 4,038
gated ones. The free registers were early in every lane at FF, and in
lane 7 by 19.1 ps at SS as well. Lane 7's free branch had set the
trunk's common target and got no pad, and fell 10 ps short of its pin
partner once the other pads loaded the trunk.

2 Fixes
=======

Lane. The repair, global route and ECO stages measure the free tree's
lead over the gated tree (5 to 8 ps late at SS on the lane's own wires)
and give the ``clk_core_free`` port a source latency window of that lead,
15 ps earlier and 8 ps later (``flow/free_tree_hold.tcl``). Hold repair
then holds both directions of every link between the trees against the
top's balance error. The window replaces the hold uncertainty on the free
registers. The lane ends at setup +61.6 ps (SS) and hold +10.7 ps (FF) on
its extracted wires.

Top. After the common balance, a last pass pads the earlier of each
lane's two pins to the later, to half a pad's delay, with the free
registers aimed 4 ps late because the gated branch keeps more of its
delay at FF (``CLOCK_PAIR_STEP`` and ``CLOCK_FREE_BIAS`` in
``mk/clock.mk``). The trunk report still meets its 23 targets.

3 Results
=========

The table below gives the free registers' mean clock arrival minus the
gated registers', per lane, before (layouts of ``signoff-3``) and after
(layouts of ``signoff-4``), both on sign-off's parasitics.

======  ============  ============  ============  ============
Lane    Before, SS    Before, FF    After, SS     After, FF
======  ============  ============  ============  ============
0       +1.9          -6.2          +1.6          -6.0
1       -7.4          -11.4         -5.8          -10.3
2       -3.3          -8.3          +14.9         +1.7
3       +0.9          -7.4          +5.1          -4.3
4       -4.4          -11.1         +0.1          -6.9
5       -6.6          -10.3         -6.9          -10.6
6       -1.9          -9.4          -12.1         -13.6
7       -19.1         -17.5         +6.3          -3.4
======  ============  ============  ============  ============

Lane 7 moved from -17.5 to -3.4 ps at FF. The pairing pass is coarse,
since a BUFx2 pad adds 15 to 20 ps: lane 2 overshot to +14.9 ps at SS and
lane 6 fell to -13.6 ps at FF. Both lie within the lane's window at the
corner where hold binds (FF), and lane 2's late free registers only cost
hold at SS, where 31.9 ps remains. A finer delay element would tighten
the pairing. The table below gives flat timing (``make flat-timing``) of
``signoff-3`` against ``signoff-4``, worst slack in ps.

======  ======  ==============  ==============  ==============  ==============
Mode    Corner  Setup before    Setup after     Hold before     Hold after
======  ======  ==============  ==============  ==============  ==============
func    SS      72.4            38.1            16.7            31.9
func    TT      265.9           217.7           3.6             18.1
func    FF      344.4           314.0           -7.9            10.5
shift   SS      424.4           362.1           16.7            31.9
shift   TT      575.7           541.5           3.6             18.1
shift   FF      659.0           642.7           -7.9            10.5
======  ======  ==============  ==============  ==============  ==============

The worst hold paths are now scan links inside each lane's ``in_load``
register, equal in all eight lanes, and no link between the two trees
leads any corner. Setup at SS fell by 34 ps on the top's input path from
``gate_valid`` to ``u_ingress.head_entry[74]``, which the top's own
sign-off also reports (+57.0 ps against its port budget), so the fall is
the top's rebuild and not the lanes.
