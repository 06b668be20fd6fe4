.. ==========================================================================
.. function-2.rst    Function checks of the top with directed cases
.. ==========================================================================

====================================
function-2: vinca_gpe bench ef923a5
====================================

The sign-off command's function checks of the top were run with
``signoff run signoff/vinca_gpe.toml --only lock,design,bench,coverage,mutants
-j 4``, on the bench of commit ef923a5 and the RTL before fbf366a (which
changes only the lane queue's assertions). The bench gained three directed
cases for the survivors of ``mutants-1``, and each was first seen to fail
against the mutated model of that run.

1 Directed cases
================

The cases below were added, each checking behaviour at the ports that the
interface specification defines.

===========================  ============================================  ==========
Run                          Case                                          Mutants
===========================  ============================================  ==========
every run (AXI model)        ``axi_awready`` and ``axi_wready`` stay low   8
                             while a write waits for its response
test=loads                   a calibration load is held behind gates       99
                             that wait for lane credits, and those gates
                             see the old record
test=backpressure            bursts of a virtual Z and three pulses per    3, 21, 26,
                             lane against a generator stalled 40 to 70%    29, 96
                             of the time, so that a held pulse is placed
                             ahead of later ones in a deep queue
===========================  ============================================  ==========

The backpressure run now takes 16.2 us of simulated time (3.9 us before).

2 Result
========

The table below compares the result with ``mutants-1``.

=================  ==================  ==================  ========
Item               mutants-1           function-2          Bar
=================  ==================  ==================  ========
Bench              22 of 22            22 of 22
Lines              not recorded        97.75%              90%
Branches           not recorded        94.40%              90%
Mutants, all       25 of 30            30 of 30            26 of 30
Mutants, control   passed              18 of 20            14 of 20
=================  ==================  ==================  ========

The run's verdict was FAIL only because the open row for the mutant score
in ``signoff/pending`` had nothing left under it. The row was removed.

3 Survivors
===========

Two control mutants survive::

    103,control,survived,,"rtl/gpe_dispatch.sv:282: u_cfg.drop_count[182] stuck at 0 ..."
    104,control,survived,,rtl/lane_ctrl.sv:50: u_lane4.u_ctrl.wg_reset_seen stuck at 1

Mutant 103 needs 2^22 drops in lane 5, about 4.7 ms of simulated time,
beyond any short run. Mutant 104 changes only the drop flag after a core
reset that ends while the lane's FIFO reset handshake is still open, and
under the specified minimum reset lengths that window closes before the
first gate after the reset reaches the queue. A sweep of 24 core resets
right after a waveform reset on every lane did not catch it, and was not
kept. Coverage agrees: ``lane_ctrl``'s restart state and the branch after
it are never reached. No port-level test was found for 104.
