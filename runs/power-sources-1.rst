.. ==========================================================================
.. power-sources-1.rst    Generated supply points and their check
.. ==========================================================================

==================================================
power-sources-1: supply points from the bump plan
==================================================

The top's sign-off configurations (release and ECO) include
``signoff/vinca_gpe.power.toml``, which holds the M9 supply points of the
bump plan. The pdn stage of the top writes the same points with
``flow/bumps.py``, but the committed file was a hand copy of them, and
nothing compared the two. The generator now writes the whole include
(banner, a note naming the generator and the refresh command, the plan's
pitch and pad, and the ``[power]`` table), and ``make power-sources``
copies it over the committed file. ``make power-sources-check`` compares
them.

1 Check
=======

``checks/power_sources.py`` recomputes the nine M9 points of every bump
in the stage's ``bumps.tsv`` and compares them, rail by rail, with the
points of the stage's ``power_sources.toml`` and of the committed file.
Every point that a file holds and the plan lacks, or the plan holds and
the file lacks, is printed. Where the points agree, the committed text
must equal the generated text line for line. A missing or unreadable
file fails the check. The target builds the top's pdn stage first, and
it is part of ``make own-checks`` (and so of ``make signoff``) and of the
CI set.

2 Runs
======

An empty build folder was filled with ``make pdn-top`` at 2 threads
(synthesis, layout and placement thread counts set to 2 on the command
line), which built the lane through its placed views and the top through
its pdn stage. With the new generator the stage's DEF has the same
SHA-256 as before (14fd65fa), and ``bumps.tsv`` is identical to that of
the main build folder. The committed file was then refreshed with
``make power-sources``. Only its comment lines changed. All 441 points
(21 VDD bumps, 28 VSS bumps, nine points each) are the same.

Before the refresh the check failed on the hand copy of commit 5b2245d,
whose points agree but whose comment does not::

    power sources: FAIL signoff/vinca_gpe.power.toml: line 5 differs from build/vinca_gpe/pdn/power_sources.toml
    power sources: FAIL signoff/vinca_gpe.power.toml against the bump plan build/vinca_gpe/pdn/bumps.tsv (21 VDD bumps with 189 points, 28 VSS bumps with 252 points)

After it, at commit 6ce6a27, it passed::

    power sources: PASS signoff/vinca_gpe.power.toml against the bump plan build/vinca_gpe/pdn/bumps.tsv (21 VDD bumps with 189 points, 28 VSS bumps with 252 points)

3 Bad inputs
============

``make check-faults`` now plants two cases for this check, and the whole
target caught all eleven of its cases at 2 threads. A third case, a
planted ``bumps.tsv``, was run by hand. The table below gives each bad
input and the check's message.

========================================  ==============================================
Bad input                                 Message
========================================  ==============================================
Committed copy, first VDD point moved     ``point_moved.toml: VDD point M9 (21.780,
2 um east (``check-faults``)              29.750) is not in the plan`` and ``VDD point
                                          M9 (19.780, 29.750) of the plan is missing``
pdn folder that does not exist            ``no_pdn_stage/power_sources.toml is missing``
(``check-faults``)
``bumps.tsv`` with the VSS bump at        ``VSS point M9 (29.080, 4.750) is not in the
(29.080, 12.750) moved 2 um north         plan`` and ``(29.080, 22.750) of the plan is
(by hand)                                 missing``, for both the generated and the
                                          committed file
Committed file cut at 3,000 bytes         ``unreadable points: Invalid value``
(by hand)
========================================  ==============================================

Every case exited 1. The plant of the moved point is a short Python line
in ``mk/faults.mk``, not a command of ``tests/faults/plant.py``, because
``tests/`` keeps its released content.

4 CI
====

The top's pdn stage was not in the CI set, which built the lane through
placement and views and the top through synthesis. The new item runs
``make power-sources-check`` after the top's synthesis item and adds the
top's floorplan and pdn stages. Run alone with the top's floorplan and
pdn folders removed, it took 6 s (``ci power-sources-check: exit 0 in 6 s``), beside a
function run of about 1,040 s (ci-time-1), so it should not lengthen the
whole run.

5 Open and unchecked
====================

The whole CI set, ``make signoff`` and ``make own-checks`` were not run
with the new item. No sign-off run was made. Only the comments of the
included file changed, and ``signoff validate`` read both top
configurations without error. The script alone reads the pdn folder as
it stands, and only the make target brings the stage up to date first.
