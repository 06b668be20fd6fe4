.. ==========================================================================
.. lane-mutants-1.rst    Lane mutant draw before and after the bench patch
.. ==========================================================================

===============================================
lane-mutants-1: gpe_lane mutant draw, 14bc384
===============================================

The lane's own mutant draw was run on the released bench and again with
the ECO's lane bench patch, which changes the stimulus of
``test=backpressure`` and ``test=reset_wg`` and keeps the eleven runs. The
survivors, their reasons and the arguments for those left are listed in
the document *Lane mutant draw survivors* beside the mutant patches.

1 Runs
======

Each run used ``--only lock,design,bench,mutants`` (the top also
``coverage``), and its own folder under the build folder, as listed below.

===================  ===========================================  ========================  ======
Folder               Configuration and sources                    Commit                    Jobs
===================  ===========================================  ========================  ======
lane_mutants_0       ``signoff/gpe_lane.toml``, released sources  5b2245d                   5
lane_mutants_1       copy of ``signoff/gpe_lane.toml`` naming a   14bc384                   3
                     copy of the released sources with the lane
                     bench patch alone (``eco/apply.py``)
lane_mutants_2       copy of ``signoff/gpe_lane.toml`` naming     14bc384                   3
                     ``build/eco/gpe_lane.json`` (``make
                     eco-src``: the RTL patch and the lane bench
                     patch), stopped in its bench build
top_eco_mutants_1    ``signoff/vinca_gpe_eco.toml`` on the same   14bc384                   2
                     ``make eco-src`` copy
===================  ===========================================  ========================  ======

The copies of the configuration stayed in the build folder. Without the
response patch of the ECO bench, which was not yet on main, the released
``test=errors`` fails on the RTL patch, because it expects OKAY from
unmapped offsets. ``lane_mutants_1`` therefore measures the bench change
on the released RTL, which differs from the ECO's only in ``gpe_cfg``,
outside the lane.

2 Lane draw
===========

Both lane draws drew the same 30 and 20 mutants (numbers 0 to 30 and 90
to 110, without 11 and 108, which were proved equivalent). The table below
compares them.

==========================  ===============  ===============  ========
Item                        lane_mutants_0   lane_mutants_1   Bar
==========================  ===============  ===============  ========
Bench runs, no mutant       PASS, 16 of 16   PASS, 16 of 16
Mutants, all modules        28 of 30         29 of 30         26 of 30
Mutants, control logic      15 of 20         16 of 20         14 of 20
Check time                  1,130 s          2,335 s
==========================  ===============  ===============  ========

The check times include the bench's build, which shared the machine with
other work. The eleven runs took 1.9 s together in ``lane_mutants_1``
(walltime from the simulator's reports). ``test=reset_wg`` grew from
7.6 us to 23.0 us of simulated time.

Mutant 15 is now caught by ``test=backpressure`` and mutant 92 by
``test=reset_wg``. The report of ``lane_mutants_1`` still names five
(paths shortened to the project's and line ends cut)::

    survivor 23 (all): bit 51 of a constant inverted in 'memwr_v2', in the logic of u_queue.body
    survivor 94 (control): rtl/lane_ctrl.sv:110: the case match for 'if (!rst_n) begin' inverted
    survivor 96 (control): rtl/lane_fifo.sv:138: u_fifo.halted stuck at 1 in '!halted'
    survivor 103 (control): rtl/gpe_lane.sv:173: datapath_rst_n stuck at 1 in 'carry_duration[i] <= '0'
    survivor 110 (control): rtl/lane_ctrl.sv:96: 'state == HOLD' stuck at 0

Mutants 23 and 103 are equivalent, 94 changes only which pulses a
waveform reset drops, 96 needs a waveform reset shorter than its minimum,
and 110 shows only from a power-up state that the bench cannot set. The
survivor document gives the argument for each.

3 Cause and fix
===============

Mutant 15 clears bit 46 of a start time written into queue entry 11. The
released runs that fill a queue that deep all use start times below 2^46,
so ``test=backpressure`` now moves its start times up by 2^46 before its
deep one-lane bursts.

Mutant 92 lets the lane control leave RESUME before the FIFO's cleared
level has fallen. A waveform reset seen in those cycles is then answered
with the halted level of the last handshake, and the FIFO count can be
captured before the read pointer of the last delivered pulse has crossed,
so that pulse is both delivered and dropped. No released run started a
waveform reset so soon after another with pulses due at that moment.
``test=reset_wg`` now passes a stream of order-error gates, whose pulses
are due at once, through two back-to-back waveform resets of lane 0 at 48
timings, and checks the counters after each.

4 Top draw
==========

The top draw on the ECO copy ended in SIGNOFF FAIL. Its bench passed ten
of its eleven runs and every clock and reset item (21 of 22), and failed
``test=errors`` alone::

    FAIL  bench        21 of 22 items passed, 4307 s
            fail run/test=errors: BENCH FAIL test=errors: 14 failures
    ERROR coverage     1 of 2 items passed, 4307 s
    ERROR mutants      0 of 1 items passed, 4309 s
            error run: with no mutant on, run test=errors of vinca_gpe_tb does not pass

All 14 failures are ``axi_response``: the released AXI model expects OKAY
from the seven unmapped offsets that the RTL patch now answers with
SLVERR. Coverage and mutants need every run to pass with no mutant, so
the top's coverage and mutant figures were not measured. Both changed
runs passed, ``test=backpressure`` in 16.2 us and ``test=reset_wg`` in
23.0 us of simulated time, and the eleven runs took 2.2 s together. The
last top figures stay those of signoff-5 (30 of 30 and 18 of 20 mutants,
lines 97.76%, branches 94.43%), on the released bench.

5 Not checked
=============

The lane draw on the full ECO copy (``lane_mutants_2``) was stopped in
its bench build after about 30 minutes, to leave the cores to the top
draw. Like the top draw it cannot pass ``test=errors`` until the response
patch is applied before this one. On the four-state simulator the same
copy passed ten runs with no mutant and failed ``test=errors`` with the
same 14 ``axi_response`` failures. No top draw was run on the released RTL
with the lane bench patch, so the top's coverage and mutant figures with
this patch are not known. The arguments of the survivor document are not
formal proofs.

The response patch reached main (d192565) after these runs. The three
patches (RTL, responses, lane bench) apply in name order with
``eco/apply.py``, and on the four-state simulator, with the mutated lane
of ``lane_mutants_0``, the eleven runs and ``test=responses`` passed with
no mutant, mutant 15 failed ``test=backpressure`` and mutant 92 failed
``test=reset_wg``. The sign-off command's draws were not run on that copy.
