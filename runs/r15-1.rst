.. ==========================================================================
.. r15-1.rst    Release 1.5 RTL, bench, layout and own-check runs
.. ==========================================================================

==============================================================
r15-1: release 1.5 RTL, bench and layout of the lane and top
==============================================================

Release 1.5 carries every start in the core on a 2^50 time line, so that
starts in flight, queued pulses and the release time compare exactly also
when starts rise by 2^47 a gate or while a gate is held. The RTL is
``eco/92-rtl-timeline.patch``, the bench cases ``eco/94-bench-timeline.patch``
and the bench's compile-time change ``eco/96-bench-compile.patch``. This
record covers the runs that decided something before the first sign-off
run, r15-record-1.

1 RTL and bench (r15-rtl-1, r15-bench-1)
========================================

The bench patch adds three directed cases to ``test=ordering``, each on
every lane, written from the interface specification's sections 4.6, 5.2,
5.3 and 6.4. In the four-state simulator:

==============================================  ======================  ================
Case                                            Release 1.4             Release 1.5
==============================================  ======================  ================
Four gates at s, s + 2^46 + 4, s + 2^47 + 8,    16 of 16 fail, order    16 pass
s + 2^47 + 9, also behind a held VIRTUAL_Z      4 1 2 3 or 3 4 1 2
Pulse E 2^47 - 16 after a held start, then      8 of 8 fail, E never    8 pass
starts past 2^48 and an idle bus                delivered
Streams of 6 to 17 gates rising by 2^46, one    12 of 12 fail           12 pass
lane
Streams rising by 2^46, 2^47 and 2^47 - 1,      pass                    pass, every gate
eight lanes, one acceptance a cycle                                     accepted back to
                                                                        back
==============================================  ======================  ================

The eight-lane streams do not fail on release 1.4. They hold the mended
design to the start order on the time line and to the rate of section
6.4. The bench's scoreboard compared starts modulo 2^48 and gave 163 false
pulse_order failures on these cases with the release 1.5 RTL; it now
places each start on the time line and checks each lane's order there,
which on release 1.4 finds 82 misorders in the same cases and on a planted
reversed queue compare the same 536, 44 and 144 failures in
``test=workload``, ``test=random`` and ``test=errors`` as the old check.

The design review of the change (Vinca-GPE Design Review, section 6) found
one RTL fault: an order-error pulse could take a place ahead of a passed
pulse that had waited behind a full FIFO while the release time moved
2^50 on. The queue now marks such entries far. It also found three bench
faults: ``test=loads`` sent gates with an undefined start, which the
release 1.5 record stage turned into a stop in four-state simulation
(``gate_bus_stuck``, then ``axi_timeout`` and the watchdog), the
scoreboard's modulo-2^48 order, and the passed-boundary case of
``eco/90-bench-passed.patch`` at the release 1.4 octant, which no longer
crossed an octant boundary, so that a mutant with the queue's octant clock
tied off passed the whole bench. With the case at the 2^47 octant that
mutant fails all 112 of its runs.

All twelve runs pass on the release 1.5 sources in the four-state
simulator. Against the same sources without ``eco/96-bench-compile.patch``
every line of every run's log is the same. With the sign-off's own
command lines the bench's build took 190 s for a trial of the release 1.5
sources, where the release 1.4 bench took about 75 minutes; the sign-off
run of the lane built and ran the whole bench in 542 s (r15-record-1).

2 Layout
========

Every layout below was built with ``make final-lane final-top THREADS=8``
in the working build.

r15-layout-1
  The first RTL kept req_load. At the lane's 58% the outline came to
  252.612 x 21.600 um (5,456 um2), over the die-area goal of 5,420 um2, and
  the top's outline grew to 351.540 x 175.770 um. The run was stopped at
  the top's ECO stage.

r15-layout-2
  With the lane at 58.5% (250.236 um) the top kept its outline and routed.
  Its final timing read setup +25.0 ps at SS on a lane 7 scan output and
  +26.3 ps from ``u_order.release_start`` through the record-stage wait to
  ``u_ingress.tail_entry``, under the goal of +40 ps. The wait now reads
  the release time's octant from a register loaded a cycle ahead.

r15-layout-3
  The top's detailed route left one short on M6 at (93.64, 120.00 um), in
  front of lane 5's west pins, between lane 5's ``req_start[31]`` net,
  which also fed ``req_load[31]``, and lane 6's ``req_op[0]``. Every M4
  track and every second M6 track of the lane's west edge held a pin.
  req_load repeated req_angle and req_start[31:0] at the top, so the lane
  takes the frame word from those and the port and its 64 input flip-flops
  went, freeing 64 pins on each lane's west edge.

r15-layout-5
  At 58% again (r15-layout-4 was stopped at 58.5%) the lane came to
  249.804 x 21.600 um (5,395.8 um2, 17,710 cells, 2,712.6 um2 of standard
  cells). The top kept its outline, pins and lane places and routed with
  no violation. The flow's final timing read setup +66.4 ps and hold
  +12.5 ps for the lane, and setup +48.2 ps (``gate_valid`` into the skid
  buffer) and hold +12.5 ps for the top.

3 Own checks (r15-own-1)
========================

``make -k own-checks THREADS=8`` on r15-layout-5, before any sign-off run
of release 1.5:

===============================  ============================================
Check                            Result
===============================  ============================================
Equivalence                      lane synthesized and placed, top
                                 synthesized, placed and final: equivalent
Four-state reset                 pass
Scan shift, lane and top         pass, 10 chains of 4,246 cells in the lane,
                                 96 chains of 40,242 in the top
Floorplan and SLVT               pass, SLVT 6.6% (lane) and 2.8% (top),
                                 placed
Flat timing                      passed with the release 1.4 figures, read
                                 from the release 1.4 sign-off runs (below)
Supply points, spare cells       pass
Hold cells                       2,485 of at most 3,800
Clock pairing                    every lane within 8 ps
Trunk report                     58 met, gated share 88.04% (34,508 of
                                 39,197) in each idle case
Gating probe                     pass, 88.04% in every idle stretch
===============================  ============================================

Flat timing times the netlists and SPEFs of the latest sign-off runs, and
those were still release 1.4's, so it passed with their figures. It now
fails unless the runs judged the DEF and GDS that the build holds
(commit 1be4765); on this build it failed with ``build/signoff/vinca_gpe/
report.json judged another build/gpe_lane/final/gpe_lane.gds``.

4 First sign-off run (r15-record-1)
===================================

``make signoff SIGNOFF_FLAGS=--record THREADS=12`` in the working build at
7a4c64a (``eco/92`` of acdd4ae with ``eco/94`` and ``eco/96``), 04:00 to
04:50 UTC, failed at both levels:

::

    SIGNOFF FAIL gpe_lane (not signed off): 25 passed; failed: mutants, gatesim
    SIGNOFF FAIL vinca_gpe (not signed off): 27 passed; failed: levels, goals

* Gate simulation of the lane, from random start states: ``%Error:
  gpe_order.sv:861: Assertion failed`` at time 0 in every run from seeds 2
  and 3. The order unit's new assertions ran before any reset, with the
  reset synchronizer's output and release_formed at random values. They
  now wait for a first reset, as the queue's checks do.
* Mutants of the lane: ``control: 65 % (at least 70), 13 of 20``. Nine
  survivors changed the queue's far mark, which no bench case exercised.
  ``eco/98-bench-far.patch`` adds one.
* The top's power goal: ``power_mw: 64.53 (at most 64.5)``, with each lane
  at 2.115 mW. A power-only run of each level on the next RTL, in which
  the release time holds a cycle at small steps, read 2.1107 mW for the
  lane and 64.514 mW for the top with the old lane figure, so 64.48 mW
  with the new one.
* The top's levels check failed on the lane's FAIL.

The top's setup came to +48.2 ps at SS and its cell area to 4,332.8 um2.
The own checks that followed all passed, flat timing among them (+32.5 /
+11.8 ps, now on runs of the layout that the build holds).
