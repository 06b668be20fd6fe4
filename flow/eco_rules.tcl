# ==========================================================================
# eco_rules.tcl    Rule check of the ECO-routed database
# ==========================================================================

read_db $::env(STAGE_IN)
set report_dir [file dirname $::env(STAGE_OUT)]

# --------------------------------------------------------------------------
# Rule check
# --------------------------------------------------------------------------

drt::check_drc -output_file $report_dir/drc_check.rpt
set report [open $report_dir/drc_check.rpt]
set markers [regexp -all -line {^violation type} [read $report]]
close $report
puts "rule check: $markers violations"
if {$markers > 0} {
    error "eco: $markers rule violations, see $report_dir/drc_check.rpt"
}
