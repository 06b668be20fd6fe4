.. ==========================================================================
.. r14-1.rst    Release 1.4 RTL fixes, bench cases and layout runs
.. ==========================================================================

==============================================================
r14-1: release 1.4 RTL, bench and layout of the lane and top
==============================================================

Release 1.4 mends three defects of the RTL of every earlier release: a
load overtook gates accepted before it when a later gate with a nonzero
reserved field was discarded at the skid head, the release time stopped
for good after a step of exactly 2^47 and a lane never released a queued
pulse that the release time had passed by 2^47, and a held waveform reset
kept its lane's regional gate open. The RTL changes are
``eco/70-rtl-fixes.patch`` and the bench cases ``eco/80-bench-fixes.patch``;
both levels were then laid out again from the patched sources. This record
covers the runs that decided something, up to the sign-off run
r14-signoff-1.

1 RTL (r14-rtl-1)
=================

Each defect's input from its report was run as a directed simulation in
the four-state simulator, outside the repository, on the release 1.3
sources and on the patched ones.

====================================================  ==============  ================
Case                                                  Release 1.3     Release 1.4
====================================================  ==============  ================
Frame load behind a credit hold (12 variants)         6 fail          12 pass
Frame load behind a full hold queue (36 variants)     4 fail          36 pass
Calibration load behind a credit hold (3 variants)    1 fails         3 pass
Release time after a step of exactly 2^47 (16)        16 fail         16 pass
Twelve lane 0 pulses passed by 2^47 in the queue      8 of 12 out     12 of 12 out
Four lane 1 steps of up to 2^47 - 1                   1 of 4 out      4 of 4 out, in
                                                                      the order 3, 4,
                                                                      1, 2
rst_wg0_n held 20,000 cycles on an idle lane          gate open in    gate open in 0
                                                      19,902 of       of 9,900 idle
                                                      19,902 cycles   cycles
Steps up to 2^43 to 2^44, 5 seeds, 17,800 pulses      1 to 3 out of   none lost or out
each                                                  order in 4      of order
Half-range flood, 240 pulses                          36 out of       17 out of order,
                                                      order, 11 lost  none lost
====================================================  ==============  ================

The lane 1 order in the sixth row is the listed weakness of the README:
three back-to-back gates raise the start by 2^47 + 8 within the ten
cycles by which the lane's release time trails, and a pulse that reaches
the queue 2^47 or more ahead of that release time is taken for one behind
it. The interface specification, section 5.3, now gives that condition.

Synthesis at SS, against the release 1.3 sources:

==============================  ==============  ==============
Level                           Release 1.3     Release 1.4
==============================  ==============  ==============
Lane cells / area               18,208 /        18,022 /
                                2,717.9 um2     2,718.9 um2
Lane registers                  4,262           4,278
Top cells / area (lane as a     21,692 /        21,845 /
macro)                          3,269.9 um2     3,263.0 um2
==============================  ==============  ==============

Every run of the bench's run list and ``test=responses`` passed on the
patched sources in the four-state simulator, the reset-X check passed,
and the model's 13 tests passed with the model unchanged; the test
vectors regenerated from it are identical.

2 Bench (r14-bench-1)
=====================

The bench patch adds its cases to existing runs, since the run list is
full (12 runs). On the release 1.3 sources, in the four-state simulator:

* ``test=loads`` fails 24 of its 37 new cases: 6 of 6 behind a credit
  hold, 15 of 16 behind a full hold queue and 3 of 15 calibration cases,
  for example ``CHECK frame_load_behind_credits ... virtual Z accepted
  172.2 ns before the LOAD_CMD handshake applied after the load``.
* ``test=ordering`` fails 13 times, for example ``release_half_range_lane0:
  lane 0 never delivered start 0x123456789b20`` and ``queue_half_range: 4
  pulses missing``.
* ``test=gating`` passes, because the bench cannot see a clock gate. Under
  the gating probe it fails: ``PROBE 1937 idle cycles ... rst_wg_n 0xfe:
  gated share 77.15%``.

With the reserved field 0, and with steps just under 2^47, the same cases
pass on release 1.3, so they fail on the defects and not on their set-up.
On the release 1.4 sources every run passes in the four-state simulator
and in Verilator (design 14 of 14 items, bench 23 of 23, a build of 3,182
s), and the probe reads 88.04% in all five idle stretches. A first version
of the half-range case put all four steps on one lane, where the pulses
span half the range and no delivery order meets the start order; it
failed on the mended RTL too and was moved to four lanes.

r14-bench-2 is the later bench patch ``eco/90-bench-passed.patch``, which
adds a ``test=ordering`` case for the mutants that survived in the
queue's passed bits (r14-signoff-1): passed and unpassed pulses meet in
the queue at depths 1 to 14 on every lane while the release time moves an
octant and an earlier PULSE gate is held. With that mutant applied by hand
at entry 1 to 14 the case fails, for example ``lane 0 delivered start
0x400001234561 ahead of start 0x400001234560``; at entry 15, which needs a
seventeenth credit, it passes. Every run of the run list passed on the
release 1.4 sources with the patch in the four-state simulator, also when
run again at fc753c9 (``test=ordering`` 37.9 us of simulated time). It
was not built in Verilator or run through sign-off.

3 Layout
========

Both levels were built with ``make final-lane final-top THREADS=8`` in
the working build, from the sources of commit 21e46aa (r14-layout-1
before the flow fix of 97ac1e8).

r14-layout-1
  The lane routed clean at 250.398 x 21.600 um (18,022 cells, 58.0%
  starting utilization). The top's ECO stage stopped in its second
  pairing pass: it had removed the pad that the first pass added to lane
  7's free pin, and then looked the pad up among the cells it had held
  before (``invalid command name "NULL"``). Commit 97ac1e8 skips removed
  cells there and routes the removed pad's input net again.

r14-layout-2
  The top routed with no DRC violation. The flow's final timing read
  setup +60.8 ps at SS (a lane 7 scan output, +64.8 ps on the top's own
  worst path, from the calibration record to ``u_order.new_ready``) and
  hold +12.2 ps at FF. The top's outline, pins (the DEF pin section's
  MD5) and lane places are those of release 1.2; the strip east of the
  lanes narrows from 3.832 to 3.616 um.

4 Own checks (r14-own-1) and hand-off (handoff-8)
=================================================

On the layout of r14-layout-2, in the working build:

===============================  ============================================
Check                            Result
===============================  ============================================
Equivalence                      lane synthesized and placed, top
                                 synthesized, placed and final: equivalent
Four-state reset                 pass
Scan shift, lane and top         pass
Floorplan and SLVT               pass, SLVT 4.4% (lane) and 1.7% (top),
                                 placed
Supply points                    pass
Spare cells                      pass, 30 groups
Hold cells                       2,752 of at most 3,800 (1,911 in release
                                 1.2)
Clock pairing                    every lane within 8 ps: SS offsets +1.8 to
                                 +6.2 ps, FF -0.5 to -3.0 ps
Trunk report                     58 met, gated share 88.18% in each idle
                                 case (34,550 of 39,179), one lane in
                                 waveform reset included
Gating probe                     pass, 88.04% in every idle stretch; the
                                 release 1.3 RTL planted under it fails at
                                 77.15%
===============================  ============================================

``make check-faults`` caught all twelve planted faults, the gating probe's
(``gating_share_release_1_3``, exit 2) among them.

``make handoff`` wrote 57 files (handoff-8, ``runs/handoff-8-manifest.tsv``).
The top's abstract LEF is byte-identical to that of every earlier release
(SHA-256 ac790e1f...), so chip integration keeps its abstract; the
lane's LEF changes with its width. The view check misses its bound by the
known cause: the SS view reads the pulse outputs' setup 18.8 ps worse
than flat timing, against 15 ps, which stays in ``signoff/pending``.

5 Not run
=========

The protocol models were not changed or run for the octant marking; they
model start times as small integers that do not wrap. ``make
long-tests`` and the reset window probe still run the release 1.0 RTL
and bench and were not run. A first lane sign-off run in the working
build was stopped, because it read a version of the bench patch whose
half-range case spanned half the range on one lane. The sign-off runs
are in r14-signoff-1.
