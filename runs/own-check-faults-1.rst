.. ==========================================================================
.. own-check-faults-1.rst    Planted faults for the project's own checks
.. ==========================================================================

==============================================
own-check-faults-1: planted inputs at 9bb5b57
==============================================

The scan shift check, the four-state reset check and the floorplan check
had no record of a failing input. ``make check-faults THREADS=4`` plants
one bad input for each of their rules under ``build/faults`` and runs the
check on it, on layouts built from scratch with ``make final-lane
final-top THREADS=4`` (flow inputs of commit d083e6b). The planting is done
by ``tests/faults/plant.py``. A case passes only when the check exits
non-zero and prints its own message for the planted fault. The whole
target took 46 s and every case was caught.

1 Planted inputs
================

The plants are listed below. Each is made on a copy, never on the
committed files or the flow's outputs.

===================  ==================================================================
Case                 Plant
===================  ==================================================================
lane scan link       copy of ``build/gpe_lane/place/gpe_lane.v``, the scan input of
                     cell 10 of chain 3 (``u_fifo.storage[6][103]``) tied to 0
top scan link        copy of ``build/vinca_gpe/place/vinca_gpe.v``, the scan input of
                     cell 10 of chain 85 (``u_order.release_pipe_valid[0]``) tied to 0
reset X              copy of ``rtl/``, ``skid_count <= '0`` in ``gpe_ingress.sv``
                     replaced by ``skid_count <= skid_count``, so ``gate_ready`` is
                     decoded from a register that no reset sets
outline too small    copy of the starting layout with die and rows scaled down until
                     the check's own utilization exceeds the bound by one point
outline too large    the same, scaled up until it is one point under the bound (at
                     the top, one point under the present 40.0%)
lane out of stack    copy of the top's placed layout with ``u_lane3`` 20 um west
frame SRAM off       copy of the top's placed layout with ``u_frame.g_lane[3]``
its level            placed wholly above lane 3
===================  ==================================================================

The cells of a cut chain are taken from the stitch record. The macros are
found by master and index, as the check finds them, and each move is
accepted only if the check's own macro rules then report a new fault for
that macro. The outline scale is chosen with the check's own utilization
function and bound, so neither depends on present coordinates.

2 Results
=========

The table below gives each check's verdict on the planted and on the real
input. The real inputs were checked with the ordinary targets on the same
layouts.

===================  ==========================  ==================  =============================
Case                 Command                     Planted             Real input
===================  ==========================  ==================  =============================
lane scan link       ``make faults-scan-lane``   FAIL, 2,651 faults  PASS, 10 chains, 4,236 cells
                                                                     (``make scan-sim-lane``, 5 s)
top scan link        ``make faults-scan-top``    FAIL, 1,748 faults  PASS, 96 chains, 40,142 cells
                                                                     (``make scan-sim-top``, 15 s)
reset X              ``make faults-xcheck``      FAIL, 647 unknown   PASS (``make xcheck``, 1 s)
                                                 values
lane outline small   ``make                      FAIL, 62.1%         PASS, 58.0%
                     faults-floorplan-lane``                         (``make floorplan-check``)
lane outline large   same                        FAIL, 54.9%         PASS, 58.0%
top outline small    ``make                      FAIL, 56.4%         FAIL, 40.0% (listed miss)
                     faults-floorplan-top``                          (``make floorplan-check-top``)
top outline large    same                        FAIL, 39.0%         FAIL, 40.0% (listed miss)
lane out of stack    same                        FAIL                PASS on this rule
frame SRAM off its   same                        FAIL                PASS on this rule
level
===================  ==========================  ==================  =============================

The scan check failed in its trace and in its simulation, each on its
own. The lane case printed::

    fault: chain 3: ends after 10 cells without reaching scan_out
    fault: chain 3: 10 cells in the netlist, 457 in the stitch record
    BENCH FAIL: 2651 faults
    gpe_lane scan-sim: trace exit 1, simulation exit 1 in 2 s

and the top case::

    fault: chain 85: ends after 10 cells without reaching scan_out
    fault: chain 85: 10 cells in the netlist, 406 in the stitch record
    BENCH FAIL: 1748 faults
    vinca_gpe scan-sim: trace exit 1, simulation exit 1 in 12 s

The reset check printed::

    ERROR: tb/xcheck_tb.sv:209: gate_ready is x at 32.498 ns, 12.000 ns after the last reset ended
    BENCH FAIL: 647 unknown values

The floorplan check printed these lines for its five cases::

    floorplan check: FAIL starting utilization 62.1 % is over 58.0 %
    floorplan check: FAIL starting utilization 54.9 % is under 58.0 % less the tolerance of 2.0 points
    floorplan check: FAIL starting utilization 56.4 % is over 53.0 %
    floorplan check: FAIL starting utilization 39.0 % is under 53.0 % less the tolerance of 2.0 points
    floorplan check: FAIL lane 3 stands 27.13 um from the east edge
    floorplan check: FAIL u_frame.g_lane[3].u_sram.u_ram is not level with its lane

The top's floorplan check fails on its real input with one fault, its
starting utilization of 40.0% against 53% less 2 points, which is the
open item ``top_starting_utilization`` in ``signoff/pending``. Its two
outline cases are therefore told apart from the real input by their
figures (56.4% over the bound, 39.0% under it). The lane that was moved
also drew faults of frame SRAMs and north pins that the check places
against the westmost lane (98 faults in all). The frame SRAM case drew
only its own fault beside the listed miss.

3 The fault target itself
=========================

``make check-faults`` fails when a check passes a plant. Run on the real
reset check with the same rule, it printed::

    xcheck_real_input: MISSED, exit 0, log in build/faults/xcheck_real_input.log

and make stopped with an error.

4 Notes
=======

The floorplan check's command line is repeated in ``mk/faults.mk``,
because an edit to ``mk/flow.mk`` counts as a settings change of every
flow stage and would redo them all. The two must be changed together.

The reset check reports the last reset as ended at 20.498 ns, which is
the end of ``rst_cfg_n``. Its ``wait fork`` does not wait for the
waveform resets, which are forked one level down and end near 32 ns, so
the stated 12 ns of settling is in fact about 0.5 ns for the pulse
outputs. Every output is still checked for 600 clk_core cycles after, so
the check is not weakened, but the figure in its message is wrong. The
bench was not changed here.

The frame rule and the lane stacking rule were planted against the
present floorplan. The planting reads each macro's expected place from
the check's own rules, so a floorplan that moves the frames keeps it
working, but it was not run on one.
