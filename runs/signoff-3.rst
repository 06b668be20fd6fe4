.. ==========================================================================
.. signoff-3.rst    Sign-off of the layouts of flow-route-2
.. ==========================================================================

==============================================
signoff-3: gpe_lane whole, vinca_gpe by groups
==============================================

The layouts of ``flow-route-2`` (flow of d2d189d, RTL of b3fc773) were
run through the sign-off command, each run with ``-j 4``: the lane whole
into ``build/signoff/gpe_lane``, and the top by groups (timing, layout,
decks, logic), each into ``build/signoff/vinca_gpe.GROUP``. The function
group of the top was not run. Flat timing, the trunk report and the
project's other own checks were run on the same layouts.

1 Verdicts
==========

The table below lists each run and what failed in it.

==============  ========  =========  ==========================================
Run             Time (s)  Verdict    Failing items
==============  ========  =========  ==========================================
top timing      460       FAIL       electrical ``pending/port_buffers`` only
top layout      800       FAIL       ir ``pending/drop/VDD``, ``pending/drop/VSS``
                                     only
top decks       1034      PARTIAL    none, drc and lvs pass
top logic       66        PARTIAL    none, 5 checks passed
lane whole      2,350     stopped    none among the 8 checks that reported
==============  ========  =========  ==========================================

The only failures of the timing and layout runs were the pending rows of
``signoff-top-2``, under which nothing failed any more::

    FAIL  electrical   13 of 14 items passed, 169 s
            fail pending/port_buffers: nothing fails under the pending row
            vinca_gpe:electrical:port_buffers: remove the row
    FAIL  ir           2 of 4 items passed, 800 s
            fail pending/drop/VDD: nothing fails under the pending row ...
            fail pending/drop/VSS: nothing fails under the pending row ...

The three rows were removed from ``signoff/pending``. The timing run
passed slack (36 of 36), clocks, sdc, constrained, exceptions, corners and
parasitics. The layout run passed placement, grid, routing, macros and
power (48.03 mW). The decks run passed drc on the flow's KLayout deck
(141 of the die's 703 windows) and lvs on the kit's net trace.

2 Figures before and after
==========================

The table below compares the figures with ``signoff-top-2``.

================================  ====================  ====================
Figure                            signoff-top-2         signoff-3
================================  ====================  ====================
Ports without a buffer            978                   0
IR drop, VDD                      2.53% (16.0 mV),      1.69% (10.7 mV),
                                  frame SRAM 7          frame SRAM 7
IR drop, VSS                      3.28% (20.6 mV),      1.61% (10.1 mV),
                                  calibration SRAM 0    frame SRAM 1
Worst setup slack                 +138.5 ps             +92.2 ps
Worst hold slack                  +14.8 ps              +15.2 ps
Power                             48.0 mW               48.03 mW
Die area                          62,743 um2            64,865 um2
================================  ====================  ====================

The drop is still worst at SRAMs, both limit 2.5% per rail at the top.
The SRAMs are taken at 3 and 2 mW, so the drop figures are estimates.

3 Flat timing
=============

``make flat-timing`` timed the top flat with the routed lane linked under
each lane instance, from the netlists and parasitics of the top's timing
run and the lane's whole run. The table below gives the worst slack in ps
against ``flat-timing-1``.

======  ======  ==============  ==============  ==============  ==============
Mode    Corner  Setup before    Setup after     Hold before     Hold after
======  ======  ==============  ==============  ==============  ==============
func    SS      51.6            72.4            3.3             16.7
func    TT      273.6           265.9           -3.8            3.6
func    FF      361.7           344.4           -4.9            -7.9
shift   SS      359.0           424.4           3.3             16.7
shift   TT      547.8           575.7           -3.8            3.6
shift   FF      648.9           659.0           -4.9            -7.9
======  ======  ==============  ==============  ==============  ==============

The links from the gated tree into the free tree of ``flat-timing-1``
(``carry_start[2][11]`` to ``u_ctrl.release_time_q[21]``) no longer lead
any corner. The check still fails at FF, in both modes, on three links
in lane 7 that run the other way, from the free tree into the gated one::

      232.2  232.2   clock network delay (propagated)
       49.5  281.7 v u_lane7/u_ctrl.release_time_q[39]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
        0.4  282.0 v u_lane7/u_queue.start[12][43]$_SDFFE_PP0P_/SI (SDFHx1_ASAP7_75t_L)
      281.8  281.8   clock network delay (propagated)
        8.0  289.8   clock uncertainty
       -3.4  286.4   clock reconvergence pessimism
                     -7.9   slack (VIOLATED)

The trunk now feeds lane 7's clk_core_free pin 44.3 ps ahead of its
clk_core pin (212.5 against 256.8 ps in the trunk report), where the
lane's table asks for 30.4 ps, so lane 7's free registers launch ahead of
its gated ones. The lane's extra hold uncertainty sits on the free
registers' clock pins and covers only links into the free tree. The next
fix is to hold the links into the gated tree from the free one as well,
on the gated registers that the free registers reach, and to pad lane 7's
free pin to its target. The miss stands in ``signoff/pending`` under
``flat_timing``.

4 Lane run
==========

The lane's whole run was stopped after 39 minutes, so that no run was
left going, and it gave no verdict. The eight checks that had reported
all passed: lock, size, structure, design, lvs (7 of 7), placement (4 of
4, at 608 s), equiv (5 of 5) and grid (7 of 7). Crossings, routing, the
bench, slack, clocks, electrical, power, ir, drc, mutants, coverage and
the gate simulation had not reported. Its layout and parasitics had been
written by then, and flat timing read them. The lane's own flow reports
setup +63.3 ps at SS and hold +10.8 ps at FF on its extracted wires.
The lane's whole verdict is therefore unchecked on this layout, and the
bench's reset runs, whose rows were dropped after the FIFO storage fix,
were not rerun by this record.

5 Own checks
============

The project's own checks on the same layouts are listed below.

==========================  =========  ======================================
Check                       Verdict    Figures
==========================  =========  ======================================
make flat-timing            FAIL       hold -7.9 ps at FF, section 3
make trunk-report           PASS       23 met, 0 missed (``flow-route-2``)
make floorplan-check        PASS       lane SLVT 3.9%
make floorplan-check-top    PASS       starting utilization 40.0%
make scan-sim-lane          PASS       10 chains, 4,236 scan cells
make scan-sim-top           PASS       96 chains, 40,142 scan cells
make equiv-lane             PASS       synthesized and placed netlists
make equiv-top              PASS       synthesized and placed netlists
==========================  =========  ======================================

The scan simulation and equivalence read the placed netlists, not the
routed ones, as their targets are written.
