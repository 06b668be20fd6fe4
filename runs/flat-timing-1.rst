.. ==========================================================================
.. flat-timing-1.rst    Flat timing of the routed top and lanes
.. ==========================================================================

=========================================
flat-timing-1: vinca_gpe flat at 24d49da
=========================================

The routed top of commit 24d49da was timed flat, with the routed lane of
the same commit linked under ``u_lane0`` to ``u_lane7``, by ``make
flat-timing``. The netlists and parasitics are those that sign-off wrote
in ``build/signoff/vinca_gpe.timing`` and ``build/signoff/gpe_lane``. The
flow's final DEFs of both levels, rewritten after commit 64d19a9, are
identical to the ones sign-off read. Setup is met in both modes and at
every corner. Hold is missed by up to 4.9 ps at TT and FF, inside lanes 3
and 6, so the check fails.

The six sessions ran four at a time, one thread each, and took 69 to 89 s
together in two runs. Each linked 205,324 instances in 33 to 51 s and 1.3 GB.

1 Results
=========

The table below gives the worst slack of each mode and corner. The last
two columns give sign-off's figures for the top timed with the lane's
Liberty view and for the lane alone, each the worst of setup or hold as
named in the row.

======  ======  =====  ==========  ==========  ========  ==========  ==========
Mode    Corner  Side   Flat (ps)   TNS (ps)    Verdict   Top (ps)    Lane (ps)
======  ======  =====  ==========  ==========  ========  ==========  ==========
func    SS      setup  51.6        0.0         met       138.5       51.8
func    SS      hold   3.3         0.0         met       40.1        30.0
func    TT      setup  273.6       0.0         met       286.4       244.7
func    TT      hold   -3.8        -7.4        MISSED    23.2        19.2
func    FF      setup  361.7       0.0         met       362.7       279.5
func    FF      hold   -4.9        -27.5       MISSED    14.8        11.5
shift   SS      setup  359.0       0.0         met       401.5       705.0
shift   SS      hold   3.3         0.0         met       40.1        30.0
shift   TT      setup  547.8       0.0         met       569.5       790.2
shift   TT      hold   -3.8        -7.4        MISSED    23.2        19.2
shift   FF      setup  648.9       0.0         met       661.6       836.9
shift   FF      hold   -4.9        -27.5       MISSED    14.8        11.5
======  ======  =====  ==========  ==========  ========  ==========  ==========

Every driver with a load was annotated in all six runs. 174 drivers have
no load and no wire, so the extraction leaves them out: unused full adder
outputs and the unread address bits ``axi_araddr[1:0]`` and
``axi_awaddr[1:0]``. They are listed in each run's ``annotation.rpt`` and
are not counted.

2 Worst paths
=============

The worst paths of each side are listed below.

======  =====================================================================
Side    Path
======  =====================================================================
setup   ``u_lane2/in_amplitude[4]`` to ``u_lane2/u_amp.s1_slice[0][2][15]``
        (func SS, clk_core, also in lanes 0 and 4), the lane's own worst
setup   ``u_lane7/u_queue.body[0][7]`` to ``scan_out[73]`` (func TT) and
        ``gate_valid`` to ``u_ingress.tail_entry[86]`` (func FF)
setup   ``rst_wg6_n`` to ``u_lane6/u_fifo.u_own_reset.u_sync.sync_stage1``
        (shift, under the 1 ns reset bound)
hold    ``u_lane3/carry_start[2][11]`` to
        ``u_lane3/u_ctrl.release_time_q[21]`` on its SI pin, and the same
        pair in lane 6 (every corner)
======  =====================================================================

The hold misses are scan links that run from the lane's gated
``clk_core`` tree to its ``clk_core_free`` tree. The two trees part at
the top's clock root, behind the lane's gate on one side and the free
trunk and its pads on the other, so the timer credits only 3.3 ps of
reconvergence. The lines below are from the func FF report::

      16.8   32.4 ^ u_clock.g_lane_gate[3].u_gate.u_icg/GCLK (ICGx2_ASAP7_75t_R)
      20.2  124.2 ^ u_lane3/clkbuf_0_clk_core/Y (BUFx16f_ASAP7_75t_L)
       1.4  217.8 ^ u_lane3/carry_start[2][11]$_SDFF_PP0_/CLK (SDFHx4_ASAP7_75t_L)
      ...
      14.4  132.2 ^ clk_free_lane3_buf/Y (BUFx12_ASAP7_75t_L)
      20.3  265.0 ^ u_lane3/clkbuf_leaf_3_clk_core_free/Y (BUFx12_ASAP7_75t_L)
       2.0  267.0 ^ u_lane3/u_ctrl.release_time_q[21]$_SDFF_PP0_/CLK (SDFHx1_ASAP7_75t_L)
                        -3.3  271.7   clock reconvergence pessimism
                              -4.9   slack (VIOLATED)

Alone, the lane takes both pins as ideal ports of one clock, and its worst
hold at FF is 11.5 ps, so these links lose at least 16 ps flat, where the
top's trunk to each pin is timed early on one side and late on the other.
Either the lane's hold repair keeps about 10 ps more on links between its
two ``clk_core`` trees, or the top brings the two pins of lanes 3 and 6
closer. This run changes nothing in the layout.

3 Set-up
========

Each session reads one corner's libraries, both netlists and the SPEF of
the top and of the lane, the latter once for each instance with ``-path``.
The inputs are listed below.

=================  ==========================================================
Input              Source
=================  ==========================================================
Netlists           ``layout/final.v`` of both sign-off folders
Parasitics         ``parasitics/CORNER.spef`` of both folders
Cells              AO, INVBUF, OA, SIMPLE and SEQ views of RVT, LVT and SLVT
SRAMs              the platform's typical views, derated 10% by the SDC
Constraints        ``vinca_gpe.MODE.sdc``, then ``vinca_gpe.flat.sdc``
=================  ==========================================================

Sign-off extracts each level once, so the three SPEF files of a level are
identical and only the libraries change with the corner. The SDC sets
``clock_tree_built``, so every clock is propagated and the port budgets
refer to the flat mean arrival. The clock gates are read from copies of
the SEQ libraries without the ``when`` condition on their CLK to GCLK
arcs, because the timer otherwise leaves the registers behind a gate
untimed once its enable or SE is held high.

The top's SDC carries no exception for the crossings inside the lanes,
which it never sees. ``constraints/vinca_gpe.flat.sdc`` bounds each
crossing between ``clk_core`` and ``clk_wg0`` to ``clk_wg7`` to 1 ns with
no hold check, as the lane's own SDC does. The table below compares func
SS without and with it.

=============  ===============  ===============
Side           Without (ps)     With (ps)
=============  ===============  ===============
setup          -632.8           51.6
hold           -285.5           3.3
=============  ===============  ===============

Without it the worst setup path was a FIFO word read across the crossing
(``u_lane5/u_fifo.storage[2][103]`` to ``u_fifo.pulse_data[103]``, from
clk_core to clk_wg5), and the worst hold paths ended on the first stages
of the lanes' synchronizers.

4 Failing inputs
================

The check was seen to fail on a bad input twice. With a scratch lane
folder that lacks ``FF.spef`` it stopped before any session::

    flat timing: FAIL, missing input: /tmp/ft/bad_lane/parasitics/FF.spef

With a scratch copy of the func SDC whose clk_core period was cut from
1111 to 1000 ps, setup at SS fell by the same 111 ps::

    func   SS         -59.4   -77260.8       3.3        0.0        0      174      34  FAIL
    FAIL func SS: negative setup slack -59.4 ps

A session that left seven lanes without their SPEF counted 151,543
unannotated drivers with loads, which the check fails.

5 Not checked
=============

The following were not checked by this run:

* Crosstalk. The timer grounds the coupling capacitance of the SPEF.
* Slew, capacitance and fanout limits and minimum pulse width, which
  sign-off judges at each level.
* Endpoints without a clock or constraint, which are not counted.
* The lane's Liberty views against the flat figures, beyond the table in
  section 1.
