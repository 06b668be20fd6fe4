# ==========================================================================
# final.tcl    Hand-off files and timing on extracted parasitics
# ==========================================================================

source $::env(FLOW_DIR)/load.tcl
set report_dir [file dirname $::env(STAGE_OUT)]

# --------------------------------------------------------------------------
# Layout files
# --------------------------------------------------------------------------

# Extraction drops the router's patches from the database, so the layout
# is written first.
stage_hook final
source $::env(FLOW_DIR)/save.tcl
write_sdc $::env(STAGE_OUT).sdc

# --------------------------------------------------------------------------
# Parasitics
# --------------------------------------------------------------------------

# The platform gives the M8 and M9 straps no resistance. These are the
# extraction rules' values.
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1e-10
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1e-10

# ASAP7 has one set of extraction rules, so every corner's file holds the
# same parasitics. Each corner reads its own, as sign-off does.
if {[info exists ::env(EXTRACT_RUN)]} {
    # Sign-off's extractor keeps a long wire as one resistor with its
    # coupling at one end, where the flow's own spreads it along the wire,
    # and hold at the calibration SRAMs read up to 6.5 ps better in the flow
    # (extraction-1). EXTRACT_RUN runs sign-off's extractor on the DEF.
    set ::env(EXTRACT_DEF)  $::env(STAGE_OUT).def
    set ::env(EXTRACT_SPEF) $::env(STAGE_OUT).extracted.spef
    exec {*}$::env(EXTRACT_RUN) $::env(FLOW_DIR)/extract.tcl > $report_dir/extract.log 2>@1
    foreach corner $::env(CORNERS) {
        file copy -force $::env(STAGE_OUT).extracted.spef $::env(STAGE_OUT).$corner.spef
    }
    file delete $::env(STAGE_OUT).extracted.spef
} else {
    set_via_resistance
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    foreach corner $::env(CORNERS) {
        write_spef $::env(STAGE_OUT).$corner.spef
    }
}
foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(STAGE_OUT).$corner.spef
}
constraints_after_parasitics

# --------------------------------------------------------------------------
# Reports
# --------------------------------------------------------------------------

source $::env(FLOW_DIR)/timing_report.tcl
report_clock_skew -digits 1 > $report_dir/clock_skew.rpt
report_power -corner slow > $report_dir/power.rpt
