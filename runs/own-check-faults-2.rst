.. ==========================================================================
.. own-check-faults-2.rst    Planted faults on the adopted outline
.. ==========================================================================

=========================================================
own-check-faults-2: planted inputs on the adopted outline
=========================================================

``make check-faults THREADS=2`` was run again on the layouts of
flow-route-4 (frame SRAMs above the keep-out, lanes of 78 rows), at
commit 4243a50 with the two changes below. The plants are those of
own-check-faults-1. Every case was caught, in 72 s.

The first try missed the frame case. The plant moved frame SRAM 3 10.6 um
north, and the check failed it under the rule of the new arrangement,
"u_frame.g_lane[3].u_sram.u_ram is not on the level of
u_frame.g_lane[2].u_sram.u_ram", while the target still expected the old
rule's words "not level with its lane". Before that the check's message
named the pair only by number, so the plant could not tell that the fault
was its own macro's. The check now names both SRAMs, and the target
accepts the message of either rule.

The check's output for each case is listed below.

=====================  ==================================================================
Case                   Printed
=====================  ==================================================================
lane scan link         chain 3 cut before cell 10, caught (trace and simulation, exit 2)
top scan link          chain 85 cut before cell 10, caught (trace and simulation, exit 2)
reset X                ``gate_ready is x at 32.498 ns``, caught (exit 2)
lane outline small     ``starting utilization 62.2 % is over 58.0 %``
lane outline large     ``starting utilization 54.9 % is under 58.0 % less the tolerance
                       of 2.0 points``
top outline small      ``starting utilization 57.0 % is over 53.0 %``
top outline large      ``starting utilization 47.4 % is under 53.0 % less the tolerance
                       of 2.0 points``
lane out of stack      ``lane 3 stands 26.91 um from the east edge``
frame SRAM off level   ``u_frame.g_lane[3].u_sram.u_ram is not on the level of
                       u_frame.g_lane[2].u_sram.u_ram``
=====================  ==================================================================

On the real layouts the lane and top floorplan checks pass, at 58.0% and
51.4%. The reset check's message gives 12 ns of settling after the last
reset, which counts from the end of rst_cfg_n rather than the waveform
resets (own-check-faults-1 lists this).
