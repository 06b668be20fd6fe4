.. ==========================================================================
.. flow-checks-1.rst    Each floorplan check seen to fail
.. ==========================================================================

==========================================
flow-checks-1: checks against bad inputs
==========================================

Each of the flow's checks was run once on an input made wrong on purpose,
in a scratch folder of the build, and failed as it should. The good inputs
were the placed lane and top of the runs between commits b40bd57 and
be716bd, on which the same checks pass.

The table below lists the bad inputs and what each check printed.

=======================  ==========================================  ==========================================
Check                    Bad input                                   Result
=======================  ==========================================  ==========================================
``checks/vt_share.py``   lane netlist with every RVT cell renamed    ``FAIL ... SLVT 72.5 % of 16818 cells``
                         to SLVT
``floorplan_check.py``   top DEF with frame SRAM 1 turned from       ``FAIL u_frame.g_lane[1].u_sram.u_ram (N)
                         FN to N                                     has its pins on side W, away from the
                                                                     channel``
``floorplan_check.py``   lane placed with 530 flops a chain          ``FAIL chain 0 holds 522 flops``, and
                                                                     one line for each clk_core chain
``floorplan_check.py``   top DEF without the keep-out's M5           ``FAIL keep-out is open to routing on
                         blockage                                    M5``
``floorplan_check.py``   lane DEF with ``clk_wg`` moved to the       ``FAIL pin clk_wg is on edge W, not E``
                         west edge
``floorplan_check.py``   lane settings with ROUTING_LAYERS M2-M7     ``FAIL ROUTING_LAYERS ends at M7, the
                                                                     limit is M6``
``ci_check.tcl``         lane constraints with ``wb_*`` renamed      ``constraint matches nothing: get_ports
                         to ``wb_nothing*``                          wb_nothing*``, 71 outputs without
                                                                     delay, 73 unconstrained endpoints
``ci_check.tcl``         lane constraints with ``clk_gone`` beside    ``constraint matches nothing: get_ports
                         the two clock ports of one query            clk_gone`` (after commit 8cfad55)
``ci_check.tcl``         lane database with one cell's VDD pin       ``supply pin _18796_/VDD is
                         disconnected                                unconnected``
``ci_check.tcl``         top database with u_lane3 moved onto        ``macro u_lane3 overlaps u_lane1``,
                         lanes 1 and 2                               ``... overlaps u_lane2``, ``... lies
                                                                     outside the core``, and both supply
                                                                     nets cut
``ci_check.tcl``         lane constraints of d85bd1d, where          ``There is 1 input port missing
                         ``rst_wg_n`` had a bound and no delay       set_input_delay``, ``There are 2
                                                                     unconstrained endpoints``
=======================  ==========================================  ==========================================

The chain tracer first lost chains where repair had buffered a link or had
driven a scan output from the flop's own inverter and a second inverter.
It now follows the buffers and inverters on a link to the one scan input
or scan output behind them.

Not run against a bad input: the lane stacking and frame level parts of
the macro check, and the utilization bounds.
