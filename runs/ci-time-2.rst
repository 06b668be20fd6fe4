.. ==========================================================================
.. ci-time-2.rst    CI time by item with the release 1.1 bench
.. ==========================================================================

=================================================
ci-time-2: CI from 1,475 to 1,342 s
=================================================

CI runs its 13 items side by side (``mk/ci.mk``). Since release 1.1 it
holds the ECO bench item (``eco-function``), the sign-off command's lock,
design and bench checks on the patched copy of the sources, beside the
top's function item (lock, design, bench, coverage and mutants on the
released sources). CI then took 1,476 s (ci-1.1-2, beside the release
run), over its 20-minute aim.

Two full runs of ``nice -n 10 make test THREADS=4`` were made in a
working tree, each from an empty build folder. Run ci-2-before was of
commit 3ec4149, run ci-2-after of commit 46ca62e (on 8bb37e4, which adds
the release 1.2 flow settings and changes none of CI's items). Both
passed all 13 items. Other jobs shared the machine in both, with a mean
one-minute load of 8.4 (at most 15.2) in ci-2-before and 9.2 (at most
18.8) in ci-2-after, two more testbench compiles among them in the second.

1 Where the time goes
=====================

Each bench build of the sign-off command holds one C++ file,
``Vbench_vinca_gpe_tb__0.cpp``, the testbench's main initial block, which
compiles on one core alone. The bench runs themselves take about a second.
The release 1.1 bench's two bench patches make that file's object a sixth
larger (8.25 MB against 7.07 MB), and its compile takes over a third
longer. The ECO bench item is therefore the longest in every run, as the
table below shows, in seconds.

=======================================  ===========  ===========  ===========
Step                                     ci-1.1-2     ci-2-before  ci-2-after
=======================================  ===========  ===========  ===========
ECO bench, Verilator                     37           56           30
ECO bench, the one C++ file              1,429        1,406        1,301
released bench, the one C++ file         1,007        1,064        936
released coverage bench, the C++ file    (not read)   1,129        1,010
released mutant bench, the C++ file      (not read)   1,042        935
mutant runs and proofs, after the build  258          265          272
=======================================  ===========  ===========  ===========

The same file of the ECO bench took 1,307 s alone, compiled by hand on one
core at ``nice -n 10`` from the objects of ci-2-before, while the
hand-off runs of handoff-5 shared the machine. In the release-1.1
sign-off runs it took 1,483 s, and the released bench's took 991 s and
1,044 s. So the ECO item cannot end before about 1,300 s plus its
Verilator step, whatever runs beside it. In ci-2-before it took about
100 s longer than alone, and 19 s longer in Verilator, because the lane
flow, the early checks and equivalence ask for more cores than the
machine has in CI's first minutes.

The function item's mutant runs and proofs follow its mutant build and
took four and a half minutes. Its coverage and mutant results were the same in
both runs: lines 97.76%, branches 94.43%, the same 52 mutants with 30 of
30 caught over all modules and 18 of 20 in control logic, and the
survivors 103 and 104.

2 Changes
=========

Only ``mk/ci.mk`` was changed, with its reasons written there. The ECO
bench item and the function item are now listed first, so that make starts
them first, and they keep the normal priority. Every other item runs
under ``nice -n 10``, since each has over 15 minutes in hand beside the
benches. ``CI_JOBS`` stays at 6 and ``FUNCTION_JOBS`` at 12: the
sign-off command builds the function item's three benches at once and
then runs the mutants on 12 cores while the ECO build keeps a 13th, and no
job count shortens a single compile. No item was dropped, and every bench
run and plusarg runs as before, on the released and on the patched
sources.

3 Times by item
===============

Each item's own time is given below, in seconds. The packages step of
``.ci/run`` was not part of these runs.

=====================  ===========  ===========  ===========
Item                   ci-1.1-2     ci-2-before  ci-2-after
=====================  ===========  ===========  ===========
eco-function           1,474        1,472        1,340
function               1,324        1,354        1,246
lock                   2            2            2
place-lane             23           26           21
ci-flow                3            4            3
early-lane             83           84           105
synth-top              29           30           60
early-top              75           84           66
floorplan-check        4            5            5
equiv-lane             23           27           57
xcheck                 1            1            2
scan-sim-lane          7            12           10
power-sources-check    12           8            8
whole run              1,476        1,475        1,342
=====================  ===========  ===========  ===========

The lowered items took up to 30 s longer and had all ended within three
minutes. The ECO bench's compile came within 6 s of its time alone.

4 What remains
==============

CI stays about 140 s over 20 minutes, and that rest is the ECO bench's
one compile. Only a shorter testbench function would bring it down:
spreading the main initial block of the release 1.1 bench over tasks that
Verilator keeps apart, which is a change to the locked testbench files,
and was not made here. The sign-off command's compiler and its flags are
not the project's.

5 Not checked
=============

Each state was run once, on a shared machine, so the whole run can vary
by a minute or more between runs. The lock check was not applicable,
since no locked limits stand beside a working tree. The summary of
ci-2-before was printed by the edited ``mk/ci.mk``, which lists the items
in the new order; the items themselves ran with the old file, and their
times come from their own records.
