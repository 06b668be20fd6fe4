.. ==========================================================================
.. handoff-1.rst    Hand-off views of both levels
.. ==========================================================================

=====================================================
handoff-1: hand-off views of both levels at 37ab68d
=====================================================

``make handoff`` was run on commit 37ab68d after ``make final-lane
final-top THREADS=4`` had built both levels from an empty build folder.
It writes ``build/handoff`` with a folder for each level, the view check
of the top and the trunk report, and lists every file in
``MANIFEST.tsv``. The lane's abstract and Liberty are those of its routed
views stage. The top's are new: ``flow/views.tcl`` is run on the routed
top once a corner, each session on that corner's SPEF and on the lane's
view of the same corner, from the func SDC without ``set_driving_cell``.
The three sessions took 19 s together.

With the flow up to date, ``make handoff`` took 2 min 19 s to 2 min 21
s. From an empty build folder, flow included, it took 6 min 38 s.

1 Files
=======

Each level's folder holds the files below, named ``gpe_lane.*`` in the
lane's folder and ``vinca_gpe.*`` in the top's. The sizes are from the
manifest of the clean rebuild.

========================  ===================  ==============  ==============
File                      Content              gpe_lane (B)    vinca_gpe (B)
========================  ===================  ==============  ==============
``.odb``                  final database       57,282,922      114,142,407
``.gds``                  layout, cells merged 33,002,362      90,737,196
``.lef``                  abstract             82,867          216,561
``_slow.lib``             Liberty, SS          1,436,932       3,770,131
``_typical.lib``          Liberty, TT          1,479,559       3,879,519
``_fast.lib``             Liberty, FF          1,477,019       3,915,821
``.v``                    final netlist        5,376,589       10,891,107
``.slow.spef``            parasitics           25,403,566      46,424,183
``.typical.spef``         parasitics           25,403,566      46,424,183
``.fast.spef``            parasitics           25,403,566      46,424,183
``.func.sdc``             func mode            6,208           6,929
``.shift.sdc``            shift mode           5,106           6,779
========================  ===================  ==============  ==============

The three SPEF files of a level are the same bytes, because ASAP7 has one
set of extraction rules. The SDCs are the ones in ``constraints/`` and
source the sign-off clock arrival helper, as sign-off reads them.

The other folders hold the files below.

=====================================  =============  =========================
File                                   Size (B)       Content
=====================================  =============  =========================
``view_check/report.txt``              4,170          the table of section 3
``view_check/clocks_{corner}.tsv``     1,040-1,046    reference registers
``view_check/flat_{corner}.tsv``       57,519-58,276  port slack, flat
``view_check/view_{corner}.tsv``       57,504-58,359  port slack, views
``view_check/view_{corner}.sdc``       9,337-9,340    wrapper constraints
``view_check/wrapper.v``               4,360          wrapper netlist
``view_check/*.log``                   3,477-56,422   six session logs
``trunk/trunk_report.txt``             10,392         23 met, 0 missed
``trunk/lane_sinks.tsv``, ``.spef``    339,152,       trunk report's own
                                       25,403,519
``trunk/top_sinks.tsv``, ``.spef``     582,884,       trunk report's own
                                       46,424,088
``trunk/*.log``                        2,396, 3,093   trunk report's own
=====================================  =============  =========================

The manifest lists 51 files, 616,528,665 bytes in all.

2 Determinism
=============

The hand-off folder was built three times on commit 37ab68d: once, again
after deleting the folder, and again after ``make clean``, which rebuilt
both levels from synthesis on. The manifests were compared line by line.
Every file is byte-identical in all three builds, databases, GDS and SPEF
included, except the two trunk session logs. A fourth build, on commit
2a0c248, which only renames the view check's library variables, gave the
same manifest but for the same two logs.

========================  ==============================================
File                      Reason
========================  ==============================================
``trunk/lane_sinks.log``  The layout tool prints wall time, CPU time and
                          peak memory after each longer command, and
                          only when the command took long enough, so the
                          lines and the size change from run to run.
``trunk/top_sinks.log``   The same lines, sizes equal but times not.
========================  ==============================================

No writer puts a date in a hand-off file: the SPEF's ``*DATE`` is empty,
the Liberty and SDC headers carry the tool version only, and the GDS is
written without time stamps. The trunk logs are written by the trunk
report's target, which this run did not change.

3 View check
============

Each corner's ports were timed twice with the func budgets, in the layout
tool's timer: flat, with the routed top and its eight lanes on the flow's
final SPEF and ``vinca_gpe.flat.sdc``, and as a wrapper around the top's
Liberty view. The func SDC measures each budget from a register near the
clock's mean arrival. The flat session lists that register and its early
and late arrival, and the wrapper puts the same budgets on a virtual clock
whose source latency is that arrival.

================  =============  ==============  ==============
Clock             SS (ps)        TT (ps)         FF (ps)
================  =============  ==============  ==============
``clk_core``      383.2 / 448.1  286.0 / 332.8   230.3 / 266.9
``clk_cfg``       373.6 / 434.1  277.7 / 321.0   222.2 / 255.9
``clk_wg0``       85.5 / 100.2   62.3 / 72.4     50.3 / 58.1
================  =============  ==============  ==============

The table above gives the early and late arrival of three of the
reference registers. The check ``checks/view_check.py`` fails where a
group's worst slack through the view reads more than 3 ps better or more
than 15 ps worse than flat. The table below gives the worst slack of each
judged group and the difference, view minus flat.

================  =====  ===========  ===========  ===========
Group             Check  SS (ps)      TT (ps)      FF (ps)
================  =====  ===========  ===========  ===========
gate inputs       setup  42.8, -0.2   224.2, +1.1  320.2, +0.5
gate inputs       hold   125.8, +0.1  81.5, +0.2   55.3, +0.2
gate_ready        setup  339.5, -7.8  420.4, -5.1  466.5, -3.7
gate_ready        hold   67.9, -7.5   38.9, -4.8   20.3, -3.5
pulse_ready       setup  387.5, +0.7  598.4, +0.8  714.4, +0.8
pulse_ready       hold   228.2, -1.1  145.0, -1.1  100.3, -1.2
pulse outputs     setup  697.8, -9.8  810.2, -7.0  873.7, -5.5
pulse outputs     hold   110.9, -6.9  73.3, -4.3   51.0, -2.9
scan_in           setup  184.0, +0.7  363.8, +0.5  466.6, +0.5
scan_in           hold   108.3, -0.1  72.8, -0.0   50.8, -0.4
scan_out          setup  92.7, -10.0  301.6, -6.3  409.9, -4.8
scan_out          hold   63.4, -7.0   37.4, -4.3   22.4, -3.1
================  =====  ===========  ===========  ===========

The check passed. Inputs agree within 1.2 ps. Outputs read 3 to 10 ps
worse through the view, because flat timing removes the reconvergence
pessimism between the launching register and the reference register
(7.2 ps on ``gate_ready`` at SS) and the view cannot.

The first wrapper left out the SDC's derates, on the view that the arcs
held them. Outputs then read up to 39 ps better than flat at SS, in
setup and hold alike. The view's late clock-to-output on ``gate_ready``
was 586.9 ps where flat timing gave 615.7, the ratio of the late derate.
The arcs are written underated, so the wrapper keeps the SDC's derates. Only the SRAMs' own
derate is dropped, since it names cells inside the view.

The groups below are listed by the check and not judged, with their
reason.

================  ===================================================
Group             Reason
================  ===================================================
axi inputs,       The view has no pin for ``clk_cfg``, which is
axi outputs       generated inside the top. It holds no check at the
                  AXI inputs and launches the AXI outputs from
                  ``clk_core``, so setup reads about 1,100 ps short.
scan on clk_cfg   The last chain, for the same reason.
resets            The 1 ns bound ignores clock latency, which the
                  view's check arcs hold inside. The view reads 348 to
                  605 ps better than flat, so it must never be used
                  for the reset bound.
================  ===================================================

These must be timed on the top's netlist and SPEF. Only the func mode was
compared. The shift mode's budgets were not timed through the views.

4 Failure on a bad input
========================

A copy of the top's SS view, with the ``gate_ready`` delay tables lowered
by 20 ps, was timed in the wrapper, and the check printed::

    slow     gate_ready       setup     347.3    360.5    13.2  FAIL
    slow     gate_ready       hold       75.4     48.9   -26.5  FAIL
    view check: FAIL, 2 over the bound or missing: slow gate_ready setup, slow gate_ready hold

A compare on a folder without the tables printed ``view check: FAIL,
missing input: .../flat_slow.tsv`` and exited 1.

A top view written at SS from the func SDC with ``set_driving_cell`` kept
was also made. It is byte-identical to the hand-off view, so the layout
tool of this run did not count the port driver into the top's arcs, and
that input could not serve as the failing case. The hand-off views are
still written without the driver.

5 Commands
==========

The commands below were run in this order.

::

    make final-lane final-top THREADS=4
    make handoff THREADS=4
    rm -rf build/handoff && make handoff THREADS=4
    make clean && make handoff THREADS=4
    make view-check THREADS=4            (on 2a0c248's make file)
    make handoff THREADS=4               (on 2a0c248)

Sign-off was not run on this commit. The comparison is against the
flow's own flat timing of the routed top, not against sign-off's report,
and no sign-off run has read the top's views.
