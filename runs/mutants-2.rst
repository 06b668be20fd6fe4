.. ==========================================================================
.. mutants-2.rst    Long runs for the two surviving control mutants
.. ==========================================================================

====================================================
mutants-2: control mutants 103 and 104 of function-2
====================================================

Two control mutants of the top bench survived ``function-2``. Mutant 103
(``rtl/gpe_dispatch.sv``) clears bit 22 of lane 5's drop counter in every
cycle without a drop, and mutant 104 (``rtl/lane_ctrl.sv``) sets lane 4's
drop flag ``wg_case`` in every cycle outside RUN and RESUME, as
``wg_reset_seen`` stuck at 1 in its update would do. Each is applied here
as a patch (``tests/mutants/``) to a copy of ``rtl/`` in the build folder.
The RTL is unchanged.

Mutant 103 is caught by a new long run. Mutant 104 is not caught by any
run, and section 2 shows that no behaviour at the ports can show it under
the specified reset lengths. Both new runs are outside the sign-off set,
so the sign-off command's draw still lists both as survivors.

1 Mutant 103
============

``test=drop_count`` holds ``rst_wg5_n`` low while 2^22 + 4321 PULSE gates
of lane 5 enter at one a cycle. Every pulse is dropped, and the run then
reads DROP_COUNT0 to DROP_COUNT7, which must read the gates taken on lane 5
and 0 on the others, and reads DROP_COUNT5 again after 2,000 idle cycles.
The stream bypasses the scoreboard, which would otherwise keep every
dropped pulse. ``make long-tests`` runs it in the two-state simulator that
the sign-off command uses, ``make long-tests-mutants`` runs it with the
mutant, and ``make long-tests-fourstate`` runs both in the four-state
simulator.

The results are listed below. Every run took 4,669 us of simulated time,
with 4,198,625 gates taken in 4,664.7 us (one a clk_core cycle).

============  ==========  ==========================  ===========  ============
Simulator     RTL         Verdict                     DROP_COUNT5  Time
============  ==========  ==========================  ===========  ============
two-state     rtl/        BENCH PASS                  0x004010E1   84 s
two-state     mutant 103  BENCH FAIL, 2 failures      0x000010E1   81 s
four-state    rtl/        BENCH PASS                  0x004010E1   13 s
four-state    mutant 103  BENCH FAIL, 2 failures      0x000010E1   9 s
============  ==========  ==========================  ===========  ============

The two-state builds of ``rtl/`` and of the mutant took 2,922 s and
2,847 s with ``THREADS=4``, side by side and beside other work on the
machine. Almost all of it went into one C++ file of 15 MB that holds the
bench, which is compiled on one thread. The two-state run of the mutant
printed::

    DROP_COUNT5 0x000010e1
    CHECK drop_count_long failed at 4666911000 ps: DROP_COUNT5 read 0x10e1, expected 0x4010e1
    CHECK drop_count_long failed at 4669207000 ps: DROP_COUNT5 after 2,000 idle cycles read 0x10e1, expected 0x4010e1
    BENCH FAIL test=drop_count: 2 failures

The other lanes' counters carry the same logic, but only lane 5's was run
to 2^22, because one lane at a time fills the gate bus. The two-state
build also passed the eleven runs of the sign-off set (0.1 to 0.6 s each).
The first ``make long-tests`` failed after both runs had printed BENCH
PASS, because the target took the log's last line as the verdict and the
two-state simulator prints its own report after it. The targets now read
the verdict line, as the bench target of ``tools/sim.mk`` does, and both
long targets were run again on the same builds. Commands and their closing
lines::

    make long-tests THREADS=4                  rtl  drop_count  BENCH PASS  84 s
    make long-tests-mutants THREADS=4          mutant 103_drop_count_bit22: caught
    make long-tests-fourstate                  mutant 103_drop_count_bit22: caught
    make long-tests-fourstate LONG_MUTANTS=104_wg_case_set
                                               mutant 104_wg_case_set: survived

2 Mutant 104
============

2.1 Where the mutant differs
----------------------------

The flag ``wg_case`` makes the lane drop its queue head, and is read
nowhere else. In the RTL it is cleared by the core reset and in any cycle
whose next state is RUN or RESUME, and set when ``wg_reset_seen`` is 1. The
mutant sets it in every other cycle. The two differ only at an edge at
which the control sees ``rst_n`` high, the next state is neither RUN nor
RESUME, ``wg_reset_seen`` is 0 and the flag is still 0.

With ``rst_n`` high, RUN and RESUME lead only to RUN, RESUME, or HALT on a
waveform reset, which sets the flag in both. HALT and SETTLE are entered
only from RUN on a waveform reset, so the flag is already 1 there, and
CLEAR entered from SETTLE keeps it. From HOLD with ``wg_reset_seen`` at 0
the next state is RESUME. So the mutant differs only when a core reset
ends at the control (``rst_n`` sampled high at an edge R) while the state
is still CLEAR or RESTART and no waveform reset is seen, and it can change
a port only if the queue holds a pulse before the state leaves HOLD.

2.2 Handshake length
--------------------

The handshake moves through the pair reset synchronizer (two clk_wg
flops), the ``cleared`` register on clk_wg and the ``read_cleared``
synchronizer (two clk_core flops). A change of ``write_reset`` after
clk_core edge E is therefore acted on at edge E + 8 at the latest: the
first clk_wg edge comes within 2.0 ns, ``cleared`` follows two clk_wg
edges later (within 6.0 ns of E), the first clk_core edge after that is
at most E + 6 (6.67 ns), the second flop at E + 7, and the state machine
acts at E + 8.

C1 is the first edge at which the control sees ``rst_n`` low. The table
below gives, for each state at C1, the latest edge by which the state is
HOLD.
``read_cleared`` is 0 in RUN, HALT and SETTLE, because it rises only while
``write_reset`` is 1.

=============  =====================================================  ==========
State at C1    Path                                                   HOLD by
=============  =====================================================  ==========
RUN            CLEAR at C1, one round trip                            C1 + 8
HALT, SETTLE   RESTART at C1, CLEAR at C1 + 1, one round trip         C1 + 9
CLEAR          round trip already started at or before C1             C1 + 8
HOLD           stays                                                  C1
RESUME         RESTART until the release of the last handshake        C1 + 15
               reaches ``read_cleared``, then CLEAR and a round trip
=============  =====================================================  ==========

RESUME is the longest case. Counted from the edge C0 at which HOLD left
for RESUME (C1 is C0 + 1 at the earliest), the cycles are as follows.

========  =========================================================  ==========
Step      Event                                                      Edge
========  =========================================================  ==========
1         HOLD to RESUME, ``write_reset`` falls                      C0
2         ``rst_n`` low at the control, RESUME to RESTART            C1 >= C0 + 1
3         ``pair_rst_n`` high after two clk_wg edges, ``cleared``    C0 + 6.0 ns
          low after the third
4         ``read_cleared`` low after two clk_core flops              C0 + 7
5         RESTART to CLEAR, ``write_reset`` rises                    C0 + 8
6         ``pair_rst_n`` low, ``cleared`` high                       C0 + 8 + 6.0 ns
7         ``read_cleared`` high                                      C0 + 15
8         CLEAR to HOLD                                              C0 + 16
========  =========================================================  ==========

A core reset of the minimum 16 clk_core cycles is sampled low at 16 edges
or more by the top's synchronizer, so the control sees ``rst_n`` low from
C1 to at least C1 + 15 and R is C1 + 16 or later. The state is HOLD by
C1 + 15 in every case, so at R the next state is RESUME, and the flag
stays 0 in the RTL and in the mutant alike. Back-to-back core resets
change nothing, because the second one starts from one of the states
above. A waveform reset in any overlap does not delay the handshake,
since ``cleared`` depends on the pair reset alone. While it is seen at R,
both set the flag.

At power-up every reset is asserted from the start. If ``rst_wg4_n`` is
still low when the core reset ends, both set the flag. If it rose first,
the core reset lasted at least 16 clk_wg cycles (32 ns, 28 clk_core
edges), which covers the filling of the top's synchronizer and the longest
path above from any state.

2.3 Gate path after a reset
---------------------------

The lane's queue is cleared by the core reset and refilled only by gates
taken after it. ``gate_ready`` rises after R, so the first gate is taken at
R + 1, and its pulse passes the ingress, the calibration read, the
ordering unit, dispatch, the lane's input register, phase pipeline and
queue before ``head_valid`` can be 1. The probe below measured that head
at R + 13 at the earliest, with every gate offered in the first cycle
allowed. So even a window that stayed open for 12 edges after R would not
show at a port.

2.4 Probe runs
--------------

``make reset-window-probe`` runs ``test=reset_window`` under a top
(``tests/probes/reset_window_probe.sv``) that watches lane 4's control.
The run gives 480 core resets of minimum length, each at an offset stepped
by a quarter clk_core cycle, with a random part, after a waveform reset of
lane 4, and sends a PULSE gate to lane 4 as the reset ends, which must be
delivered. Of the 481 core resets (power-up included) of seed 1, 246
started in RUN, 226 in RESUME and 8 in HOLD. The probe was also run with
core resets shorter than the specification allows (``PROBE_ARGS=
+core_reset_cycles=N``), on ``rtl/`` and with mutant 104 applied to every
lane. The results are listed below.

=======  ==============  ===========  ===========  ============  ============
Reset    Resets ending   HOLD left    First head   Bench, rtl/   Bench,
edges    outside HOLD    by R + n     at R + n                   mutant 104
=======  ==============  ===========  ===========  ============  ============
16       0               0            13           PASS          PASS
14       11              1            13           PASS          PASS
12       73              3            13           PASS          PASS
10       132             5            13           PASS          PASS
8        261             7            13           PASS          PASS
6        470             9            13           PASS          PASS
4        472             11           13           PASS          PASS
3        472             12           13           PASS          PASS
=======  ==============  ===========  ===========  ============  ============

At 16 edges the latest HOLD entry was at C1 + 14, one edge inside the
bound of section 2.2, and the runs of seeds 1 to 5 gave the same figures.
The window opens only under resets shorter than the minimum, and even
then closes before the first pulse can reach the queue. The two-state
run of ``test=reset_window`` on ``rtl/`` (section 1's build) also passed.

2.5 Verdict
-----------

No port-level test can catch mutant 104: under the specified reset
lengths the window in which it differs is never open, and the measured
gate path would close it from outside as well. The argument rests on the
RTL's timing, with each synchronizer taking exactly two edges of its clock
and the clocks at their specified periods. In silicon a synchronizer can
take one edge more. Over the two clk_wg and two clk_core crossings of the
handshake, and one edge fewer of reset at the control, that could leave
HOLD as late as R + 7, still short of the 13 edges of the gate path. The
mutant is accepted as a survivor, and the control-logic draw stays at 18
of 20 in the sign-off command's count.

3 Survivor list
===============

The table below lists the control survivors of ``function-2`` after this
record.

=======  ========================================  ==================================
Mutant   Place                                     State
=======  ========================================  ==================================
103      ``rtl/gpe_dispatch.sv``, drop counter     caught by ``test=drop_count``
         bit 22 of lane 5                          (``make long-tests-mutants``),
                                                   outside the sign-off runs
104      ``rtl/lane_ctrl.sv``, ``wg_reset_seen``   survives, no port behaviour
         in lane 4's drop flag update              (section 2)
=======  ========================================  ==================================

4 Not checked
=============

The sign-off command's mutant check was not run again: its bench runs are
unchanged, so its draw is that of ``function-2``. The patches stand in for
the sign-off command's mutants and were written from its description of
each. The patch of 104 changes every lane where the mutant changes lane 4,
which can only make it easier to catch. The section 2 argument is a
reading of the RTL backed by simulation, not a formal proof.
