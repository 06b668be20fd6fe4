.. ==========================================================================
.. extraction-1.rst    Flow and sign-off parasitics at the SRAM pins
.. ==========================================================================

=====================================================================
extraction-1: long wires in the flow's and the sign-off's parasitics
=====================================================================

On the release 1.2 top the sign-off's SPEF reads hold at FF into the
calibration SRAMs up to 6.5 ps worse than the flow's own SPEF, although
both set the same via resistances (rev2-signoff-3, section 2). This record
finds the cause on the eight worst of these endpoints and gives a setting
for the next level's final stage. Every session ran in this branch's build
folder on the main build folder's ``vinca_gpe_rev2/fill`` and ``final``
stages and on the files of run rev2-signoff-3. No layout was rebuilt and
no sign-off run was made.

1 Cause
=======

Both extractions read the same layout. The DEF that the sign-off's layout
step read is the flow's final DEF byte for byte, and both use the
platform's ``rcx_patterns.rules`` with model 0 and the same cut-layer
resistances (V1 to V8 from the platform's RC script). V9, which only the
sign-off sets, carries no signal via. Neither gives ``-max_res``,
``-coupling_threshold``, ``-cc_model`` or ``-context_depth``.

The extractors differ in how a long wire is modelled. The flow's extractor
builds resistors of at most 50 ohm (416,348 on the top) and spreads each
wire's ground and coupling capacitance along them. The sign-off's
extractor, OpenROAD's, keeps each wire between two vias or branches as
one resistor (286,329 segments, where ``max_merge_res 50`` only joins
shorter ones). Half of the wire's ground capacitance sits at each end, and
its coupling at one end, which on the nets below is the end away from the
driver. The net totals agree, but the Elmore delay to a far load rises by
about half the coupling times the wire's resistance. The table compares
the three nets that move these paths most, as read from the two SPEFs.

=====================  =============  ===========  =========  ===========  =============
Net                    Resistance     Capacitance  Resistors  Longest      Elmore to far
                       (ohm)          (fF)                    (ohm)        load (ps)
=====================  =============  ===========  =========  ===========  =============
``clk_calib_0_net``    2,080 / 2,088  22.3 / 22.7  45 / 9     50 / 1,386   21.9 / 27.8
``clk_core_leaf``      1,492 / 1,499  13.9 / 14.4  34 / 10    48 / 1,100   10.3 / 13.0
``net1919``            1,276 / 1,283  12.3 / 11.7  31 / 12    50 / 734     7.7 / 10.0
=====================  =============  ===========  =========  ===========  =============

Each pair is the flow's figure, then the sign-off's. Over all 62 nets of
the eight paths the flow reads 215.3 fF and 35.5 kohm, the sign-off
209.8 fF and 36.0 kohm.

The capture clock of every calibration SRAM passes ``clk_calib_0_net``
(``clk_calib_0`` to ``clk_calib_1``, 20.2 ps of wire in the flow, 24.4 ps
at sign-off, with 61.9 against 74.7 ps of slew), so each SRAM clock pin
arrives 5.5 ps later. The launch clock passes ``clk_core_leaf`` and comes
2.2 ps later, which helps hold. Each data path runs through a
``rebuffer`` net such as ``net1919``, whose hold cell sits near the driver
while the wire runs on to two other SRAMs. With that capacitance behind
more resistance the driver sees less load and is 2.0 to 2.5 ps faster.
Together these give -6.5 ps at ``u_calib.g_bank[3].u_sram.u_ram/wd_in[23]``.

2 Nets that make the difference
===============================

The eight paths were timed at FF in the flow's timer, with the SDC read
again behind the SPEF as the sign-off does, on the flow's SPEF with the
sign-off's description of some nets put in its place (couplings grounded
at their own node, as a timer without crosstalk counts them). The last
row puts the capacitance at the far end of each of the sign-off's
resistors over 50 ohm evenly along it, in pieces of at most 50 ohm, and
changes nothing else. The table gives the hold slack less the flow's.

==========================================================  =========  ==============
SPEF                                                        Mean (ps)  Range (ps)
==========================================================  =========  ==============
Flow                                                        0.00       0.00
Flow, sign-off's ``clk_calib_0_net`` and ``clk_core_leaf``  -3.03      -3.03
Flow, sign-off's 34 clock nets of the paths                 -3.44      -3.59 to -3.08
Flow, sign-off's 28 data nets of the paths                  -2.76      -3.03 to -2.20
Flow, sign-off's 62 nets of the paths                       -6.19      -6.52 to -5.76
Sign-off                                                    -6.19      -6.52 to -5.76
Sign-off's 62 nets, far-end capacitance spread              -0.41      -1.09 to -0.05
==========================================================  =========  ==============

The 62 nets alone reproduce the sign-off's slack to 0.01 ps, and
spreading their capacitance brings it back to within 1.1 ps of the flow's.

Ruled out. The SRAM pin nets (``hold*`` to ``wd_in``, ``clk_sram_*`` to
``clk``) read 0.18 to 0.33 fF and 115 to 157 ohm in both, and both SPEFs
leave pin capacitance to Liberty. No lane pin lies on these paths. An
extraction of the final database on a copy reproduced the flow's SPEF
byte for byte, so extracting in the final stage's own session changes
nothing. The M8 and M9 layer lines of ``flow/final.tcl`` were not tried
alone, but the resistance totals agree within 1.5 % on the path nets. Small couplings that the sign-off grounds
(0.1 fF) time the same without crosstalk analysis. The flow's extractor
has no setting that matches the sign-off's model. With ``-max_res`` very
large it builds one resistor a net but keeps the Elmore delay (no change),
and ``-lef_res``, ``-cc_model 0`` and ``-context_depth 0`` change the
totals, not where the capacitance sits. Its older extraction engines with
``-max_res 100000`` do put the coupling at one end, but overshoot (sign-off
less flow at the calibration SRAMs +2.35 ps median, +0.74 to +3.94), and
with 1,000 ohm undershoot (-2.21 ps median).

3 Fix
=====

A level that sets ``EXTRACT_RUN`` takes its final stage's parasitics from
the sign-off's extractor. ``flow/final.tcl`` then runs that command on
``flow/extract.tcl`` after the DEF is written, and copies its SPEF to each
corner. The script reads the LEFs and the DEF, sets the cut layers from
the platform's RC script as ``set_via_resistance`` does, and extracts with
the same rules and model. Without ``EXTRACT_RUN`` the stage runs as
before. For the next level, ``flow/vinca_gpe_rev2_eco.mk`` would carry::

    # The final stage reads its parasitics as sign-off extracts them, so that
    # long wires into the calibration SRAMs time alike (extraction-1).
    export EXTRACT_RUN = openroad -no_splash -no_init -exit -threads $(PNR_THREADS)

with ``EXTRACT_RUN`` added to ``LEVEL_ONLY`` and ``flow/extract.tcl`` to
the final stage's inputs in ``mk/flow.mk``. The extractor took 13 s on the
top.

4 Before and after
==================

The final stage was run twice with ``flow/final.tcl`` as changed, on the
release 1.2 top's fill database, once as the released level runs it and
once with ``EXTRACT_RUN``. Without it every output (database, DEF,
netlist, SDC, the three SPEFs and all reports) equals the main build
folder's final stage byte for byte. With it the SPEF equals the sign-off's
``FF.spef`` but for its date, and the stage's ``hold_fast.tsv`` reads::

    clock     wns_ps  tns_ps  failing
    clk_core  12.0    0.0     0          (before 12.4)
    clk_cfg   12.0    0.0     0          (before 12.6)

The sign-off read +12.0 ps. The table gives the flow's hold slack at FF
(func) on the eight endpoints whose difference was largest, from the
final stage's own session set-up (three corners), against the sign-off's
``sta.tsv``.

=============================================  ======  ======  ========
Endpoint (``u_calib.g_bank[N].u_sram.u_ram``)  Before  After   Sign-off
=============================================  ======  ======  ========
bank 3 ``wd_in[23]``                           52.21   45.69   45.73
bank 3 ``wd_in[27]``                           52.67   46.22   46.27
bank 3 ``wd_in[18]``                           83.55   77.13   77.16
bank 2 ``wd_in[18]``                           84.56   78.21   78.25
bank 3 ``wd_in[15]``                           51.30   45.10   45.14
bank 2 ``wd_in[21]``                           25.62   19.57   19.65
bank 3 ``wd_in[37]``                           22.88   17.09   17.07
bank 3 ``wd_in[36]``                           60.54   54.78   54.81
=============================================  ======  ======  ========

Over all endpoints the sign-off less the flow reads as follows (ps).

==================  =========  ==============  ===============
Endpoints           Count      Before median,  After median,
                               least           least
==================  =========  ==============  ===============
Calibration SRAMs   296        -4.05, -6.48    0.00, -0.16
Frame SRAMs         624        -2.37, -5.26    -0.01, -0.07
Others              16,245     -0.36, -6.66    0.00, -0.78
==================  =========  ==============  ===============

5 Not run and unchecked
=======================

The level ``vinca_gpe_rev2_eco`` does not exist yet, so the setting ran
only by calling the final stage's script on copies, not through make, and
``mk/flow.mk`` was not changed. Since ``flow/final.tcl`` is an input of
every final stage, the released levels' final stages will run once more;
only the release 1.2 top's was seen to give the same files, not those of
``vinca_gpe``, ``vinca_gpe_eco`` or ``gpe_lane``. The repair stages still
extract with the flow's own extractor, so hold repair reads these paths
up to 6.5 ps better than the final stage, and the 8 ps margin stays as it
is. With the sign-off's SPEF the final stage reads setup at SS 8.4 ps
lower (101.2 ps against 109.6 ps, where the sign-off read 118.3 ps) and
its own power 0.4 mW lower. Across the top the sign-off's SPEF holds 7 %
less net capacitance than the flow's (51.4 against 55.2 pF). Neither was
followed. Only func was timed after the change, and the output ports,
which read up to 28 ps more at the sign-off (hold-causes-1), are among
the others. Which model is closer to the silicon was not judged. The
change was seen to fail on a bad input: with a missing technology LEF
the extractor stopped and the final stage exited with status 1 and wrote
no SPEF.

6 Use
=====

The release 1.3 top (level ``vinca_gpe_rev2_eco``) sets ``EXTRACT_RUN``
in its final stage, through make. Its final stage read clk_core hold
+12.0 ps at FF, as its sign-off run did (eco13-2, eco13-signoff-3). The
released levels' final stages, run again after the change in the main
build, gave files identical to handoff-6 (handoff-7).
