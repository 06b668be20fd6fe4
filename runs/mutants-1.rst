.. ==========================================================================
.. mutants-1.rst    First mutant run of the top bench
.. ==========================================================================

=================================
mutants-1: vinca_gpe at 8ba0b77
=================================

The sign-off command's mutant check was run on a clean clone of commit
8ba0b77 with ``signoff run signoff/vinca_gpe.toml --only mutants -j 4``,
after every bench run had passed on the RTL of b3fc773. It took 1,130 s.
A coverage run on the same RTL passed its three items.

1 Result
========

The draw over all modules is one mutant short of its bar, and the draw in
control logic passes.

=========  ========  =======  ===========  ==============================
Draw       Caught    Bar      Verdict      Replaced
=========  ========  =======  ===========  ==============================
all        25 of 30  85%      FAIL (83.3%) 1 proved equivalent, 7 set aside
control    passed    70%      PASS
=========  ========  =======  ===========  ==============================

The report named these survivors::

    survivor 3 (all): rtl/lane_queue.sv:136: u_lane4.u_queue.take[13] inverted in 'TAKE_BELOW: begin'
    survivor 8 (all): rtl/gpe_cfg.sv:202: u_cfg.write_open_next stuck at 1
    survivor 21 (all): rtl/lane_queue.sv:131: the case match for 'TAKE_NEW: begin' stuck at 1
    survivor 26 (all): rtl/lane_queue.sv:94: 'after_popped[i] ? TAKE_OWN : TAKE_NEW' stuck at 0
    survivor 29 (all): rtl/lane_queue.sv:131: bit 0 of a constant inverted in 'TAKE_NEW: begin'
    survivor 96 (control): rtl/lane_queue.sv:141: the case match for 'TAKE_ABOVE: begin' inverted
    survivor 99 (control): rtl/gpe_calib.sv:115: 'calib_load_ahead == 2'd0' stuck at 1
    survivor 103 (control): rtl/gpe_dispatch.sv:282: a high bit of a drop counter stuck at 0
    survivor 104 (control): rtl/lane_ctrl.sv:50: u_lane4.u_ctrl.wg_reset_seen stuck at 1

2 Next
======

Each survivor needs a directed test in the bench. Four are in the lane
queue's insertion selects, which the bench's traffic may not reach with
queues that are full and taking an entry between two others in one cycle.
That reading was not checked in a waveform. The miss stands in
``signoff/pending`` and the check runs in CI.
