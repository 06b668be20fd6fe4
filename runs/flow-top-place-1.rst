.. ==========================================================================
.. flow-top-place-1.rst    Top placement missing on the ordering unit
.. ==========================================================================

==========================================
flow-top-place-1: top placement at 661e71b
==========================================

The first top placement with the lane at QUEUE_DEPTH 16 missed clk_core by
10% of the period on three endpoints of the ordering unit. Synthesis had
called the clock met with 7 ps to spare. The worst path is the modulo 2^48
compare behind the release time, built as a chain of 28 cells::

    Startpoint: u_order.release_start[0]$_DFFE_PP_
    Endpoint: u_order.move_to_highest$_DFF_P_
      ... _37055_/Y (OA332x2) _37067_/Y (MAJx2) _37068_/Y (MAJx2) _37070_/Y (XNOR2x1)
                            1165.8   data arrival time
                            1054.5   data required time
                            -111.3   slack (VIOLATED)

The next two are ``u_order.oldest_first`` (-94.1 ps) and
``u_order.move_to_oldest`` (-81.1 ps), on the same compares. The clock's
worst figure in the run table, -899.6 ps, and most of its TNS come from
scan ports: the constraints then still numbered 80 chains (8 a lane), so
lane scan pins were timed against the wrong clock. Those paths are not the
design's and are left to the constraints.

Synthesis estimates wires from fan-out before placement, and its estimate
was short on these long compares. Synthesis now builds every path 5% longer
than the constraints' own derate, and runs at high effort (commits 84a13d9
and be716bd). On the same RTL the three endpoints then met, and the cell
count fell slightly.

The table below compares the runs on the RTL of 661e71b. The worst logic
path after the change is ``u_order.slot_count`` to ``u_order.new_ready``.

==================================  ==============  ==============
Figure                              Before          After
==================================  ==============  ==============
u_order.move_to_highest slack       -111.3 ps       +136.9 ps
u_order.oldest_first slack          -94.1 ps        +133.2 ps
u_order.move_to_oldest slack        -81.1 ps        +108.8 ps
Worst logic path of clk_core        -111.3 ps       +47.2 ps
Top cells after synthesis           21,929          21,709
Lane cells after synthesis          18,231          18,206
Lane clk_core WNS                   +64.7 ps        +78.6 ps
==================================  ==============  ==============

The compares still take over 1 ns of logic at SS before wires, so they are
the top's first candidates for a pipeline stage if the clock tree costs
more than the margin left. Hold was not analysed in this stage.
