.. ==========================================================================
.. rev2-signoff-3.rst    Sign-off runs of the release 1.2 top
.. ==========================================================================

=====================================================
rev2-signoff-3: the release 1.2 top at SIGNOFF PASS
=====================================================

The release 1.2 top was judged three times by the sign-off command with
``signoff/vinca_gpe_rev2.toml``, in the main build folder or a scratch
worktree's, each on a layout of run rev2-layout-1.

===============  ========  =================  ===============================
Run              Commit    Layout             Outcome
===============  ========  =================  ===============================
rev2-signoff-1   c8da0c1   r5, -j 6           FAIL: goals (power 64.562 mW
                                              against 64.5) and record (no
                                              row yet); 29 passed
rev2-signoff-2   3a79e19   r8, -j 6, --record stopped after 19 checks, when
                                              the flow's own power pointed
                                              to 64.62 mW on that layout
rev2-signoff-3   b19b828   r15 (e6ded25),     PASS, 30 passed, figures
                           -j 14, --record    written to runs/signoff.csv
===============  ========  =================  ===============================

The verdict of rev2-signoff-3 (2,819 s)::

    PASS  goals        6 of 6 items passed
    N/A   record       14 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS vinca_gpe_rev2: 30 passed; not applicable: antenna, rebuilt, faults, record

1 Against release 1.1
=====================

The table sets the sign-off's figures of rev2-signoff-3 against those of
the release 1.1 ECO top (eco-signoff-2) and the release 1.2 goals.

=============================  ===========  ===========  ===========
Figure                         Release 1.1  Release 1.2  Goal
=============================  ===========  ===========  ===========
Cell area (spare cells in)     4,741.7 um2  4,292.0 um2  4,550 max
Placed cells                   33,654       28,192
Power at the workload          64.851 mW    64.435 mW    64.5 max
Clock network power            2.120 mW     1.834 mW
Sequential power               4.653 mW     4.727 mW
Combinational power            0.808 mW     0.602 mW
Macro power (SRAMs, lanes)     57.269 mW    57.272 mW
Setup, worst, SS               +54.1 ps     +118.3 ps    +40 min
Hold, worst, FF                +15.0 ps     +12.0 ps     +5 min
Static IR drop                 2.31%        2.24%        2.5 max
Wire length                    326,422 um   295,504 um
Vias                           347,905      316,872
=============================  ===========  ===========  ===========

Power falls by 0.42 mW. The clock network gives 0.29 mW of it (BUFx5 at
the register clusters, smaller upper levels and SRAM buffers), the
combinational cells 0.21 mW (1,911 hold cells against 7,654), and the
registers take 0.07 mW more, since their clock pins draw more at the
slower slew. Cell area falls by 450 um2 with 42.4 um2 of spare cells in
it. The flow's own figures by group (``make power-groups`` on the same
workload) are in rev2-layout-1, section 2; the flow read 64.48 mW for
this layout by the offset of rev2-signoff-1, and sign-off read 64.435 mW.

2 Hold against the flow
=======================

``make hold-correlation`` was run on this layout against rev2-signoff-3
(``FINAL_OUT=build/vinca_gpe_rev2/final``,
``SIGNOFF_RUN=build/signoff/vinca_gpe_rev2``), on the 2,236 endpoints
that hold repair reached. The table gives the sign-off's hold less the
flow final stage's, at FF, in ps. Func and shift read the same.

==============  =========  ======  =====  =====  =====
Class           Endpoints  Median  5 %    Least  Most
==============  =========  ======  =====  =====  =====
Calibration     226        -4.04   -5.47  -6.48  -1.93
Frame data      363        -2.53   -3.86  -5.20  -0.77
Frame access    90         -1.68   -4.69  -5.26  +1.64
Scan paths      600        -0.31   -1.11  -2.23  +6.70
Other           957        +0.33   -4.14  -6.35  +10.75
==============  =========  ======  =====  =====  =====

The port reference no longer moves anything (step "rechosen", least
-0.38 ps). Nearly all of the difference still comes from the step that
swaps the flow's SPEF for the sign-off's own, although both now set the
same via resistances on the cut layers (the final database's V1 reads
17.2 ohm): the sign-off's SPEF is 1.98 million lines against the flow's
1.68 million, and reads the calibration SRAM paths 4 ps faster on the
median. The cause was not found. The least difference, -6.5 ps, is more
than the 3 ps that the 8 ps hold margin allows for (design
specification, section 10.3), so the margin rests on the 12.0 ps that
sign-off read rather than on its derivation; the endpoints with the
largest difference were not the ones with the least slack.

3 Own checks
============

On this layout every own check of ``own-checks-rev2`` but flat timing
passed before the run (rev2-layout-1, section 3). Flat timing, which
reads the sign-off run's netlist and parasitics, was run after it (``make
flat-timing-rev2``) and passed in every mode and corner: setup +67.2 ps
at SS and hold +10.0 ps at FF in func, the same hold and +410.0 ps of
setup in shift. The release run repeats every own check (release-1.2).
