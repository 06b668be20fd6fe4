.. ==========================================================================
.. handoff-5.rst    View check of the released and the ECO top
.. ==========================================================================

==================================================
handoff-5: view check of the released and ECO tops
==================================================

``make handoff THREADS=4`` now runs the view check on every top named in
``VIEW_CHECK_TOPS`` in ``mk/handoff.mk``, the released top and the
release 1.1 ECO top, and writes ``view_check/summary.txt`` with each top's
verdict and worst differences. Each top's check stands in
``view_check/TOP/``. A top's miss fails the target, while the other tops'
checks, the trunk report and the manifest still run. A level of the flow
is added with one line (``VIEW_CHECK_TOPS += NAME``), and its views are
brought up to date from its final stage before the check.

Run handoff-5 was made in a working tree at commit 24c9e50 (on 8bb37e4),
on copies of the main build's lane, released top, ECO top and patched
sources. ``make final-lane final-top eco-final`` rebuilt the lane, the
released top and the ECO top there, with final DEF, GDS, netlist and SPEF
byte-identical to the copies. ``make handoff`` then took 181 s, wrote 90
files and exited 2 on the two view check misses below. The trunk report
passed (57 met).

1 Figures
=========

The view check's bounds are unchanged: a view may read 3 ps better or
15 ps worse than flat timing. The judged groups of both tops are set side
by side below, as view minus flat, in ps, the released top's first.

===============  ======  =======  =======  =======  =====  =====  =====
Group            Check   SS       TT       FF       SS     TT     FF
                         release  release  release  ECO    ECO    ECO
===============  ======  =======  =======  =======  =====  =====  =====
gate inputs      setup   -0.4     -0.4     -0.5     -0.4   -0.4   -0.5
gate inputs      hold    +0.2     +0.3     +0.2     +0.2   +0.2   +0.2
gate_ready       setup   -7.5     -4.9     -3.5     -7.5   -4.9   -3.5
gate_ready       hold    -7.4     -4.6     -3.4     -7.4   -4.6   -3.5
pulse_ready      setup   +1.1     +1.0     +1.1     +1.1   +1.0   +1.1
pulse_ready      hold    -1.4     -1.3     -1.5     -1.4   -1.3   -1.5
pulse outputs    setup   -17.0    -12.6    -10.2    -17.0  -12.6  -10.2
pulse outputs    hold    -7.0     -4.3     -2.7     -7.0   -4.3   -2.7
scan_in          setup   -0.0     -0.0     -0.1     -0.0   -0.0   -0.1
scan_in          hold    -0.2     -0.1     -0.1     -0.2   -0.1   -0.1
scan_out         setup   -8.9     -5.8     -10.2    -8.9   -5.8   -10.2
scan_out         hold    -13.0    -4.8     -3.5     -7.5   -4.8   -3.5
===============  ======  =======  =======  =======  =====  =====  =====

The ECO top misses as the released top does, at SS on the pulse outputs'
setup, 2.0 ps beyond the bound::

    slow     pulse outputs    setup     626.2    609.2   -17.0  FAIL
    view check vinca_gpe_eco: FAIL, 1 over the bound or missing: slow pulse outputs setup

The ECO changed the configuration unit alone, whose AXI ports are not in
the view, so the pulse paths through the lanes are the released ones. The
scan_out hold at SS reads 5.5 ps closer to flat on the ECO top. That was
not traced. The summary of the run::

    top              verdict  judged failed  worst under                        worst over
    vinca_gpe        FAIL         36      1  -17.0 slow pulse outputs setup     +1.1 slow pulse_ready setup
    vinca_gpe_eco    FAIL         36      1  -17.0 slow pulse outputs setup     +1.1 slow pulse_ready setup
    view check summary: FAIL, 2 of 2 tops: vinca_gpe, vinca_gpe_eco

2 How the views are written
===========================

The sign-off command's notes for ASAP7 ask for a block's views to be
written in one session a corner, since a session with several corners
gives the fast view the slow clock-to-output, and from an SDC without
``set_driving_cell``. The lane's routed views, the released top's and the
ECO top's follow both. Each corner is its own session of
``flow/views.tcl`` on that corner's SPEF and libraries, with no
``CORNERS`` set, and each reads ``view.sdc``, the func SDC less its
``set_driving_cell`` line (none left in any of the three). In the views
of this run the fast clock-to-output is the fast one, as the first table
entries below show, in ps.

==================  ===========  =====  =====  =====
Pin                 View         SS     TT     FF
==================  ===========  =====  =====  =====
``pulse0_valid``    ECO top      252.5  176.5  133.8
``gate_ready``      ECO top      532.6  386.2  301.8
``credit_return``   lane         429.7  303.1  231.0
==================  ===========  =====  =====  =====

3 Seen to fail
==============

``make view-check`` was run with ``VIEW_CHECK_TOPS="vinca_gpe_eco
vinca_gpe_rev2 vinca_gpe_gone"``, the last a top that does not exist. The
ECO top's check ran to its report, the missing top failed, and the summary
listed all three and failed::

    vinca_gpe_gone   FAIL          0      0  -                                  -
        missing input: build/handoff/view_check/vinca_gpe_gone/report.txt
    view check summary: FAIL, 3 of 3 tops: vinca_gpe_eco, vinca_gpe_rev2, vinca_gpe_gone

The summary was also run on planted folders. A copy of the ECO top's
check with the miss turned to ok passed (``PASS, 1 tops``, exit 0). A
copy whose ``groups.tsv`` lost a column in one row failed with
``cannot parse`` and exit 1, even with its report ending in PASS.

4 The release 1.2 top
=====================

In the run of section 3, the release 1.2 top (``vinca_gpe_rev2``) failed
before its check. Bringing its final stage up to date ran the lane's
stages from the rev2 level, and ``SPARE_TABLE``, which
``flow/vinca_gpe_rev2.mk`` exported, reached the lane's scan stage, which
then stopped::

    The error arose in flow/spares.tcl, line 99.
    Error: scan_swap.tcl, 52 not enough arguments to math function "max"

Commit 124a5b4 on main keeps the rev2 level's own settings out of the
lane's make. With main merged (commit 15d1aef), ``make view-check
VIEW_CHECK_TOPS=vinca_gpe_rev2`` rebuilt the lane and the rev2 top, whose
final DEF, netlist and SPEF were byte-identical to the main build's, wrote
its views and ran its check in 299 s. It fails as the other two tops do::

    vinca_gpe_rev2   FAIL         36      1  -17.0 slow pulse outputs setup     +1.1 slow pulse_ready setup

Its other judged groups at SS lie between -8.5 ps (scan_out setup) and
+1.1 ps. An earlier try, with make's ``-o`` on a copy of an older rev2
layout, read scan_out hold at -20.8 ps; that layout has since been
replaced and the figure no longer stands.

5 Not checked
=============

The shift budgets were not compared through the views, as before. The
ECO top's views were checked against flat timing of the ECO top's own
netlist and SPEF with the released lane, which is the lane the ECO top
is streamed with.
