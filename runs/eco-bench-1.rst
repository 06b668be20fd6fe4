.. ==========================================================================
.. eco-bench-1.rst    Bench patch for the release 1.1 AXI responses
.. ==========================================================================

=============================================
eco-bench-1: AXI responses in the top's bench
=============================================

Release 1.1 answers SLVERR to an AXI access at an unmapped offset
(interface specification, sections 7.2 and 7.4). The bench change stands
as one patch, ``eco/20-bench-responses.patch`` (commit d192565), applied by
``make eco-src`` after the RTL patch to copies of ``tb/`` and
``design.json``. The model, the vectors and the RTL are unchanged. The
tests were written from the specification before the RTL patch was read.

1 Bench change
==============

The AXI master gains a monitor that checks every write and read response
of every run against the register map. It takes the offset of each
access at its own address handshake and expects OKAY (0) for a mapped
offset and SLVERR (2) with read data 0 otherwise. The map is one function
in the testbench package, ``mapped_offset``, written from the table of
section 7.4. The monitor also checks that a waiting response holds its
value, that only one write and one read are open at a time, and that
``axi_bresp`` and ``axi_rresp`` read 0 from a configuration reset to the
next response. In ``test=responses`` it further checks that each response
comes in the cycle after its access executes, except the B response of a
committing LOAD_CMD write.

The master also gains channel tasks for overlapping accesses (each address
or data offered at once after the last handshake, responses taken at once
or after a wait), and random values on the address, data and strobe buses
while their valids are low. The old checks of OKAY inside the write and
read tasks are replaced by the monitor. ``design.json`` gains the run
``+test=responses``, the twelfth.

The monitor samples the buses shortly after the falling edge of
``clk_cfg_out``. The two-state simulator showed the tasks' new values to a
monitor on the rising edge, and let the slave's registers take an address
put on the bus at the handshake edge itself. The channel tasks therefore
put a following address or data word on the bus 50 ps after that edge.
Both were found on the first sign-off attempt, whose bench runs all failed
in the monitor (run folder ``eco_function``, first attempt, not kept).

2 Cases of test=responses
=========================

The cases below make up the new run. Every access in them is also checked
by the monitor.

===================================  =====================================================
Case                                 Accesses and checks
===================================  =====================================================
slverr_decode, slverr_decode_low     reads at 0x0000, 0x0004, 0x0008, 0x000C, 0x0010,
                                     0x001C, 0x0020, 0x003C, 0x0040, 0x00FC, 0x0100,
                                     0x010C, 0x0110, 0x0200, 0x8000, 0xFFFC, each with
                                     address bits [1:0] of 0 to 3, every word offset up to
                                     0x0210 and 48 random offsets
slverr_no_effect                     unmapped writes of 1 and of a random word, many of
                                     them equal to CTRL, a staging register or LOAD_CMD on
                                     fewer address bits, then STATUS, staging and the
                                     counters unchanged
slverr_no_effect_writes,             CTRL with strobe 0 clear, LOAD_CMD 3, 0, 1 with strobe
slverr_mapped_ro_wo                  0 clear, writes to ID, STATUS, GATE_COUNT, ERR_FIELD
                                     and DROP_COUNT7, reads of CTRL and LOAD_CMD: OKAY and
                                     no effect
slverr_write_order                   address 1 to 3 cycles ahead of data, data ahead of
                                     address, and both together, on the three staging
                                     registers and seven unmapped offsets
slverr_read_back_to_back,            unmapped then mapped and the reverse, with the next
slverr_write_back_to_back            address held on the bus and the response taken at once
                                     or after 5 cycles, and one write and one read open
                                     together
slverr_write_held_in_load            unmapped writes held behind a frame load and a
                                     calibration load, reads answered meanwhile
slverr_write_data_before_aw_after    after the LOAD_CMD response, the next write's data
_load                                taken before its address (0x810C and LOAD_DATA_HI)
slverr_after_core_reset              reads during a core reset, a load busy across it with
                                     an unmapped write held behind, the first accesses
                                     after it
slverr_after_cfg_reset               write and read offered during rst_cfg_n with gates
                                     flowing, taken first after it, unmapped first and
                                     mapped first
slverr_cfg_reset_half_write,         rst_cfg_n with only the address or only the data of an
slverr_cfg_reset_pending_b,          unmapped write taken, with an SLVERR write response
slverr_cfg_reset_pending_r           waiting, and with SLVERR read data waiting: no
                                     response after it, responses read 0
===================================  =====================================================

The run took 6.2 us of simulated time, with 257 write and 429 read
responses, 131 and 220 of them SLVERR.

3 Released RTL
==============

The patch alone was applied to the released sources
(``eco/apply.py --out build/released_bench --patches
eco/20-bench-responses.patch``) and the bench was run there with a copy of
``signoff/vinca_gpe_eco.toml`` whose design names that copy, kept in the
build folder (run folder ``released_bench_run``, ``-j 2``)::

    FAIL  bench        21 of 23 items passed, 1499 s
            fail run/test=errors: BENCH FAIL test=errors: 14 failures
            fail run/test=responses: BENCH FAIL test=responses: 351 failures, after:
              CHECK axi_response failed at 259000 ps: read of 0x000c answered 00, expected 10

``test=errors`` fails as well, because it writes and reads unmapped
offsets, which release 1.0 answers with OKAY. The other ten runs pass.

4 Patched RTL
=============

On the patched copy (``make eco-src``, both patches), the sign-off
command's function checks were started with ``signoff run
signoff/vinca_gpe_eco.toml --only lock,design,bench,coverage,mutants -j 4
--out build/eco_function``, at ``-j 4`` so that the released-RTL run could
share the six cores beside it. The machine was heavily loaded, and after
63 minutes the run had passed the design check (14 of 14) while the
mutant check's bench build was still compiling. Its bench, coverage and
mutant verdicts had not been printed when this record was written, so no
coverage or mutant figure, and no survivor, is given here.

The bench was therefore run on the patched copy outside the sign-off
command, in the two-state simulator (an own build at ``-O0`` of the same
sources) and in the four-state simulator. Every one of the twelve runs
printed ``BENCH PASS`` in both, for example::

    responses: 257 writes with 131 SLVERR, 429 reads with 220 SLVERR
    test=responses finished at 6181.9 ns with every check passed
    BENCH PASS

The twelve two-state runs took 13.1 s of wall time together at ``-O0``,
0.8 s of it in ``test=responses``.

The bench was also run in the four-state simulator on eleven copies of the
released ``gpe_cfg`` with an SLVERR response of their own, kept in the
build folder. The correct one passed, and ``test=responses`` failed on each
faulty one: read or write response taken from the bus instead of the
access (three variants), a sticky write error, responses not reset,
0x003C unmapped, 0x000C mapped, read response updated while the data
waits, an unmapped write aliasing LOAD_CMD, an unmapped read aliasing ID,
and an SLVERR response one cycle late. These copies are not the RTL patch
and were not run through the sign-off command.

No disagreement between the RTL patch and sections 7.2 and 7.4 was seen.
The RTL patch was read only after the tests were written, when a
two-state run failed, to place that failure in the bench.

5 Not checked
=============

The sign-off command's bench, coverage and mutant verdicts on the patched
copy were still open (section 4). The gate simulations, which repeat the
bench on the netlists, were not run on this patch. The vectors and the reference model are unchanged, since
the bench does not take its response expectations from them.
``tools/sim.mk`` still lists the eleven released runs for ``make bench``.
