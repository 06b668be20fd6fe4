.. ==========================================================================
.. ci-time-1.rst    CI time by item, serial and side by side
.. ==========================================================================

=====================================
ci-time-1: CI from 50 to 17 minutes
=====================================

The CI command ``bash .ci/run``, which runs ``make test THREADS=4``, was
run on fresh clones with an empty HOME and ``CI=true``. The first run was
of commit d083e6b, where the items run one after another. The second and
third were of commit c5de0e4, where they run side by side. All three
passed. Other jobs were on the machine during every run (load average 5
to 18 on 15 cores, with two more builds of the same testbench during the
first), so the times are longer than on a quiet machine. The README gives 45 minutes for the serial set at
commit 9ec8882.

1 Where the time went
=====================

The sign-off command's function run took 2,770 s of the serial run's
2,994 s. Its bench, coverage and mutant checks each build the testbench
in Verilator, and one generated C++ file of that build
(``Vbench_vinca_gpe_tb__0.cpp``, 13 MB) takes about 13 minutes on one
core. Nearly all of that file is one coroutine of 182,000 lines, which
holds the testbench's main initial block with its tasks inlined. With
``-j 4`` the sign-off command gave each build all four cores, so the
coverage build ran first, the bench build after it, and the mutant build
last. With ``-j 12`` it runs the three builds at once.

Everything else in the set took 221 s in the serial run. Of that, the two
early checks took 153 s.

2 Changes
=========

The changes are in the files below.

====================  ==================================================
File                  Change
====================  ==================================================
``mk/ci.mk``          new: the order of the items, ``make -k -j 6``, one
                      timed wrapper an item, and a summary table with a
                      closing ``ci: N passed, N failed`` line
``Makefile``          ``test`` runs the items through ``mk/ci.mk``,
                      ``function`` takes ``-j $(FUNCTION_JOBS)`` (12),
                      and ``early`` is split into ``early-lane`` and
                      ``early-top``
``.ci/run``           prints the whole run's time
====================  ==================================================

The lane is placed once, before the items that read it, because each of
those items calls make again on the lane's stages and two calls running a
stage at once would write the same folder. The lane's views and the top's
synthesis follow the lane placement, and the top's early check follows
them. The other items start as soon as the lane is placed, and the
function run, the lock and the reset X check start at once.

No item was dropped, and the bench, the mutant draw and every check are
unchanged. The flow's thread counts stay pinned in the level settings
(synthesis and layout at 4 threads), and equivalence, the simulator and
the early checks keep ``THREADS=4``. Only the sign-off command's function
run gets more cores.

3 Times by item
===============

The table below gives each item's time in seconds. In the serial run an
item's time runs from its start to the next item's start, taken from
make's trace. In the side-by-side runs each item prints its own time.

========================================  ==========  ==========  ==========
Item                                      d083e6b     c5de0e4     c5de0e4
                                                      first       second
========================================  ==========  ==========  ==========
packages (apt-get)                        2           3           2
lock                                      1           1           1
function (sign-off checks)                2,770       1,049       1,040
lane synthesis to placement               25          38          29
lane flow check (ci-flow)                 1           4           3
lane views and top synthesis              22          43          27
early check, lane                         74          105         76
early check, top                          79          94          76
floorplan check                           3           7           4
equivalence, lane (synthesized, placed)   11          35          23
reset X check (xcheck)                    1           0           1
scan shift, lane                          3           10          8
whole run                                 2,994       1,052       1,042
========================================  ==========  ==========  ==========

The items beside the function run took longer than in the serial run,
because they shared the cores with its builds and with each other. All of
them had ended 178 s into the first run and 134 s into the second, so the
function run alone sets the whole run's time.

The sign-off command's own times of the function checks, from its
``report.json``, are given in the next table. The checks of one run
overlap, so each time is counted from the run's start.

==========  ==========  ==========  ==========  ===============================
Check       ``-j 4``    ``-j 12``   ``-j 12``   Result (every run)
                        first       second
==========  ==========  ==========  ==========  ===============================
design      5           6           6           14 of 14
bench       1,584       781         749         22 of 22
coverage    1,586       853         862         lines 97.76%, branches 94.43%
mutants     2,770       1,048       1,038       30 of 30 all, 18 of 20 control
==========  ==========  ==========  ==========  ===============================

All three runs drew the same 52 mutants, with the same verdicts and the same
two survivors (103 and 104, as in ``function-2``). Only the run that was
first seen to catch a mutant differs, since the runs of one mutant end in
a different order when more of them run at once. The early checks passed
at both levels in every run, with the same items.

A function run alone with ``-j 12``, on a separate clone while the serial run
was still in its mutant build, took 1,074 s with the same results.

4 Summary seen to fail
======================

The summary was run once on a bad input. In a scratch clone, the reset X
check's testbench was made to end in ``$error`` instead of ``BENCH PASS``,
and only the lock and that check were run::

    ERROR: tb/xcheck_tb.sv:339: deliberate test fault
    ci xcheck: exit 2 in 1 s
    lock                    1  pass
    function                -  not run
    ...
    xcheck                  1  fail (exit 2)
    ci: 1 passed, 10 failed

The summary's make call failed with exit 2. An item that was not run
counts as failed.

5 Open items
============

The function run is still at least 14 minutes, because the testbench's
main initial block becomes one C++ function of 182,000 lines. Spreading
that block over smaller tasks that Verilator keeps apart would shorten
all three builds, but it is a change to the testbench and was not made
here.

The lock check was not applicable in these runs, because no locked
limits stand beside a clone under the build folder. CI has them.

The serial set was timed once, and all runs were on a busy machine, so
the times can vary by minutes between runs. The README's CI figure was
not changed.
