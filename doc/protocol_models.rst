.. ==========================================================================
.. protocol_models.rst    Murphi models of the ordering protocol
.. ==========================================================================

===============================
Vinca-GPE Protocol Model Checks
===============================

1. Design
=========

The ordering unit reads frame state at issue and the lane pipeline writes it
back several cycles later, while the release time lets each lane send its
pulses ahead of gates that are still to come. Two Murphi models check these
rules at the smallest size at which requests collide. Both are explicit
state models, checked exhaustively by Rumur, and ``make model`` builds and
runs them outside CI. The rules checked are those of the Vinca-GPE Design
Specification, sections 5.2 and 5.3, and the outcomes of the Vinca-GPE
Interface Specification, sections 5 and 8.

The two models share the size below.

=========================  ===========  ==================
Item                       Design       Models
=========================  ===========  ==================
Lanes                      8            2
Frames per lane            64           2
Hold queue entries         8            2
Queue credits per lane     16           2
Start times                48 bits      3 values, shifted
Gate kinds                 any          7 (below)
=========================  ===========  ==================

The gate kinds offered are listed below. Frames are named (lane, frame).

====  ==========  ===============  ==========================================
Kind  Action      Frames           Collision it provides
====  ==========  ===============  ==========================================
0     PULSE       (0,0)            Reads a frame that kinds 3 and 5 write
1     PULSE       (0,1)            Reads frame A of kind 6, frame B of kind 5
2     PULSE       (1,0)            A pulse in the other lane
3     VIRTUAL_Z   (0,0)            A write that holds later gates
4     VIRTUAL_Z   (1,0)            A write in the other lane
5     TWO_QUBIT   (0,0) + (0,1)    Both frames in one lane, two reads
6     TWO_QUBIT   (0,1) + (1,0)    Frames in two lanes
====  ==========  ===============  ==========================================

Start times enter in order, each equal to the last or one later. Only
differences between start times matter, so after every step all of them
are shifted down until the lowest is 0. In the same way each frame's
contents are represented by a count of the writes it has received, and
after every step the count held in the frame store is subtracted from every
count of that frame. A gate takes the expected count of each of its frames
when it enters the ordering unit, and its read must find exactly that
count in the frame store. Fields of idle stages and empty queue entries are
undefined, so they do not multiply the states.

2. Models
=========

2.1 Messages between the ordering unit and two lanes
----------------------------------------------------

``model/murphi/order_messages.m`` treats the ordering unit and each lane as
an agent that takes one step at a time, in any interleaving. Each step
below is one rule.

===========================  =================================================
Step                         Effect
===========================  =================================================
Gate enters                  Takes a credit if it carries a pulse, then issues
                             (frame store read, request sent) or is held
Held gate issues             The oldest eligible held gate issues
Release time advances        A new value is formed and sent to both lanes
                             behind the requests already sent to them
Lane takes a message         A request is queued or computed, or a new release
                             time is taken
Write-back lands             The frame store is written, busy bits cleared
Pulse leaves the lane        The earliest queued pulse at or before the lane's
                             release time leaves, and a credit is sent back
Credit returns               The ordering unit counts the credit
Input ends                   No more gates arrive, so the rest must drain
===========================  =================================================

Each lane has one request slot, so a request and a release-time message
share one channel and keep their order. A TWO_QUBIT gate with both frames in
one lane is sent as one request that names both frames. A message that its
receiver does not expect stops the check. These messages are a write-back
for a frame with no write in flight, a pulse request to a full queue, a
credit returned to a full count, a release time lower than the lane's last,
and a write-back channel that overflows.

2.2 Frame loop, cycle by cycle
------------------------------

``model/murphi/frame_loop.m`` advances the whole loop by one clk_core cycle
per rule, with the gate, the load request and the waveform generators'
readiness of that cycle as the rule's inputs. Its stages are listed below.

==============  ==============================================================
Stage           Contents
==============  ==============================================================
calib           Gate past the gate bus with its record read
issue           New-gate register, the entry of the ordering unit
hold            Hold queue in arrival order
read            Frame store read, one per lane and cycle
lane            Lane pipeline, one stage standing for the lane's cycles
writeback       Write-back register beside the frame store, write at the end
                of the cycle
queue           Lane queue in start order
==============  ==============================================================

A cycle is evaluated in the order below.

1. Reads are checked against the frame store and against this cycle's
   writes.
2. Frames whose write lands this cycle are taken as free by the issue
   stage of the same cycle. A TWO_QUBIT gate frees both frames with its
   later write.
3. Each lane releases its earliest pulse if the FIFOs take pulses and its
   start is not later than the presented release time. The credit reaches
   the ordering unit a cycle later.
4. The loop advances, and pulses leaving the lane stage enter the queue.
5. The release candidate is formed from this cycle's state, leaving out
   the held entry that issues in this cycle.
6. The issue stage issues the oldest eligible held entry, or else the new
   gate. A new gate that does not issue is held, and it stays in the
   new-gate register while the hold queue is full. The cycle after a
   TWO_QUBIT gate with both frames in one lane issues, nothing issues and
   that lane's frame store reads frame B.
7. The release register takes the higher of its value and the candidate.
   A delay stage takes the release register, and the presented value
   takes the delay stage.
8. A frame load enters the new-gate register when it is free and no gate
   that was past the gate bus when the load arrived is still in calib.
   Otherwise the gate in calib enters. A gate that carries a pulse takes a
   credit of its lane as it enters, and waits in calib while there is none.
9. A new gate from the bus enters calib if calib is free.

The stalls modelled are those of the Vinca-GPE Design Specification,
section 5.2: a full hold queue, a missing credit, the load's cycle of
priority and the second read of a one-lane TWO_QUBIT gate. The only bypass
is the frame freed in the cycle its write lands. The model runs in two
configurations, because all kinds and loads together did not finish in
five minutes. Configuration 1 (run frame_loop_gates) offers kinds 0, 2, 3,
5 and 6 without loads. Configuration 2 (run frame_loop_loads) offers kinds
0, 2 and 3 and frame loads to frame (0,0).

3. Checks
=========

Each model stops on the first failing check. The checks are listed below.

=================  ==============================================  ==========
Property           Check                                           Models
=================  ==============================================  ==========
Ownership          A write issues only to a frame with no write    Both
                   in flight, and a frame with a write in flight
                   is busy
Data               Every read finds the write count that its gate  Both
                   expected at entry
Read and write     No frame store read shares a cycle with a       frame_loop
                   write of its frame
Frame order        Implied by the data check, since the counts     Both
                   follow entry order
Lane order         No pulse leaves while an earlier pulse of its   Both
                   lane is held or on its way to the queue
Release time       The candidate never falls below the release     Both
                   time, and the presented value never passes a
                   pulse still to reach its queue
Credits            Credits plus pulses owed equal the queue depth  Both
Frame loads        A load never overtakes a gate on its frame      frame_loop
                   that was past the gate bus when it arrived
Deadlock           Once input ends, every state drains, checked    Both
                   by Rumur's stuttering detection
=================  ==============================================  ==========

A drained state after the end of input toggles a flag, so that it is not
taken for a deadlock.

4. Decisions
============

The models had to settle the points below, and each model checks the rule
in the form given here.

* The highest start time that bounds the release time is taken when a gate
  enters the ordering unit, not at the gate bus. Taken at the gate bus, it
  lets the release time pass a gate that is about to be held.
* The release time a lane compares against must follow every request issued
  before that value was formed. In the message model it travels in the
  request channel. In the frame loop, as in the design, the candidate
  leaves out the held entry that issues in the cycle in which it is formed.
  The presented value is formed from the state three cycles earlier, and a
  pulse reaches its queue three cycles after it issues, so the delay equals
  the issue-to-queue latency, which is the least that works. With one
  delay stage less, the lanes can pass the pulse that issued as the value
  was formed (run frame_loop_leave_out_issued). The design meets the same
  rule with two cycles to spare (Vinca-GPE Design Specification, sections
  5.1 and 5.3).
* A busy bit clears in the cycle its write lands, and the issue stage of that
  cycle may use the frame, because the new read comes a cycle later.
* A pulse takes its credit when it enters the ordering unit. Taken at issue,
  later pulses can fill the queue while a held pulse waits for a credit that
  only its own release would return.
* A frame load carries no start time. It takes no part in the release time
  and enters the ordering unit like a writing gate, once the gates that were
  past the gate bus when it arrived have entered.
* A TWO_QUBIT gate keeps both of its frames busy until its later write
  lands. The models check that this is safe. They do not show it necessary.
* The modulo-2^48 comparison is not modelled, because shifted start times
  span three values. The reference model's unit checks cover it.

5. Omissions
============

The models leave out the items below, which are left to the testbench.

* Order errors
* Field errors and TWO_QUBIT gates naming one frame twice, which are dropped
  before they take a credit
* Calibration loads and the calibration read stage
* Resets of any domain, and the waveform side and its FIFO
* Each waveform generator's own readiness, since one input stalls both FIFOs
* The lane's five pipeline cycles, shortened to one stage with the delay of
  the release time shortened to match
* The three register stages that form the release time, which can lag the
  candidate by a cycle and so only delay releases
* Gates with frames beyond the two per lane, and more than two held entries
  or credits

6. Results
==========

The results below come from ``make model`` on the patched sources (run
r16-model-1), with Rumur 2025.02.02, verifiers compiled by gcc with ``-O2
-mcx16``, four threads for the design runs and one thread for the
known-bad rules. Each run has a limit of 300 seconds. ``make model`` fails when Rumur (Debian
package rumur) or gcc is missing, when a design run finds an error or
passes the limit, and when a known-bad rule is not caught.

=================================  ========  ===========  =======
Run                                Result    States       Seconds
=================================  ========  ===========  =======
order_messages                     pass        5,146,004     50.7
frame_loop_gates                   pass        3,161,140    162.6
frame_loop_loads                   pass        3,413,734    175.9
=================================  ========  ===========  =======

No design run found an error, a deadlock or an unexpected message. The two
frame loop runs take more than half of the time limit each, so a larger
size, such as more start values or a third frame per lane, would need a
further split.

7. Counterexamples
==================

Every known-bad rule below was seen to fail in the same ``make model`` run.
Each first counterexample is given as its gates in bus order (kind of
section 1, then start time), and each is replayed in the ordering vectors
(``tests/cases/ordering``, run test=ordering) under the case name given.
The runs of the bad rules are listed below.

==============================  =========  =======  ===========================
Run                                States  Seconds  Testbench case
==============================  =========  =======  ===========================
order_messages_release_wire       869,318     20.8  pulse_passes_two_qubit_hold
order_messages_credit_at_issue  4,895,114    110.2  credits_behind_held_pulse
order_messages_last_issued        199,502      3.9  pulse_passes_two_qubit_hold
frame_loop_bus_highest            126,701      6.3  two_qubit_passes_held_pulse
frame_loop_no_delay                   794      0.0  two_qubit_passes_held_pulse
frame_loop_early_clear             21,640      0.6  writes_two_cycles_apart
frame_loop_load_first               3,456      0.1  load_behind_stalled_gate
frame_loop_last_issued            493,212     37.1  release_behind_held_pulse
frame_loop_leave_out_issued       394,722     41.8  two_qubit_passes_held_pulse
==============================  =========  =======  ===========================

The traces are described below.

order_messages_release_wire
   Lanes read the release time on a wire of their own. Kind 2 at 0 issues,
   kind 6 at 0 is held because lane 1 has not yet taken the request of
   kind 2, and kind 0 at 1 issues. When kind 6 issues, the release time reaches 1 and lane 0 reads
   it before the request of kind 6 arrives, so the pulse at 1 leaves first.

order_messages_credit_at_issue
   A pulse takes its credit at issue. Kind 3 at 0, kind 0 at 0 (held), then
   kind 1 at 1 twice, and input ends. The two later pulses take both
   credits of lane 0 and wait for a release time above 0, which the held
   pulse keeps at 0 while it waits for a credit. The check reports a
   deadlock.

order_messages_last_issued
   The release time is the start of the last gate issued. With the gates of
   the first trace, kind 0 at 1 sets it to 1 while kind 6 at 0 is still
   held, and the pulse at 1 leaves first.

frame_loop_bus_highest
   The highest start is taken at the gate bus. Kind 3 at 0, kind 0 at 0 and
   kind 0 at 1 on consecutive cycles raise the bound to 1 while the pulse at
   0 is in the new-gate register, and the release time reaches 1 as that
   pulse is held behind the virtual Z. The presented value reaches 1 in the
   cycle in which the held pulse issues. Under this rule the release
   register keeps its value when the candidate falls, as the design's does,
   so that the run ends on the passed pulse and not on the fall. With this
   check removed, kind 3 at 0, kind 0 at 0 and kind 6 at 1 give the visible
   failure: the two-qubit pulse at 1 leaves lane 0 before the pulse at 0
   held behind the virtual Z.

frame_loop_no_delay
   Lanes compare against the release register without the delay stages.
   Kind 0 at 0 and kind 0 at 1 on consecutive cycles raise the presented
   release time to 1 in the cycle after the pulse at 0 issues, while it is
   still on its way to the queue. With this check removed, the gates of the
   visible failure above fail in the same way.

frame_loop_early_clear
   A busy bit clears when the write-back leaves the lane. Kind 3 at 0,
   kind 2 at 0 and kind 3 at 0 on consecutive cycles issue the second
   virtual Z while the first one's write is still in flight.

frame_loop_load_first
   A frame load enters without waiting for the gates past the gate bus.
   Kind 0 at 0 on three cycles, with the load request in the fourth, lets
   the load enter ahead of the pulse then in calib, which must see the old
   word.

frame_loop_last_issued
   The release time is the start of the last gate issued. Kind 3 at 0,
   kind 0 at 0 (held) and kind 2 at 1 set it to 1, and it falls back to 0
   when the held pulse issues. This is the failing case of design review
   finding DR1.

frame_loop_leave_out_issued
   The candidate leaves out the held entry that issues, and a single delay
   stage follows the release register. Kind 3 at 0, kind 0 at 0 and kind 0
   at 1 on consecutive cycles hold both pulses behind the virtual Z. The
   pulse at 0 issues in the cycle in which the write lands, and the
   candidate of that cycle leaves it out and takes 1 from the pulse still
   held. The lanes see 1 two cycles later, while the pulse at 0 is still in
   the lane stage. With this check removed, the gates of the visible failure
   of frame_loop_bus_highest fail in the same way.
