# ==========================================================================
# synth.tcl    Synthesis of one level to an ASAP7 netlist
# ==========================================================================

set design $::env(DESIGN)
set out    $::env(SYNTH_DIR)

# --------------------------------------------------------------------------
# Libraries
# --------------------------------------------------------------------------

# The first library sets the time unit, so the ps cell libraries go ahead
# of the macros' ns views.
foreach lib [concat $::env(LIB_FILES) $::env(MACRO_LIBS)] {
    read_liberty $lib
}
set_dont_use $::env(DONT_USE_CELLS)
set_tie_cells -high $::env(TIE_HIGH) -low $::env(TIE_LOW) -per_port

# Paths are built 5% longer than the constraints' own derate, because the
# estimate of the wires fell short of placement on the ordering unit.
set_layout_estimate -figures {derate 0.05}

# --------------------------------------------------------------------------
# Sources and settings
# --------------------------------------------------------------------------

set rtl_options [list -top $design -ignore_assertions]
foreach box $::env(BLACKBOXES) {
    lappend rtl_options -blackbox $box
}
read_rtl {*}$rtl_options $::env(RTL_FILES)

# Registers keep their names and are neither dropped nor joined while the
# outline is open, so that the RTL check pairs them one to one.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_flatten_separator .
set_thread_count $::env(SYNTH_THREADS)

read_sdc -read_dir $::env(SDC_DIR) $::env(SDC_FILE)

# --------------------------------------------------------------------------
# Build
# --------------------------------------------------------------------------

synthesize -effort $::env(SYNTH_EFFORT) -stages $out/stages

report_results            > $out/results.rpt
report_estimate           > $out/estimate.rpt
report_cell_usage         > $out/cell_usage.rpt
report_checks -path_count 20 > $out/paths.rpt
report_self_check         > $out/self_check.rpt

write_netlist $out/$design.v
