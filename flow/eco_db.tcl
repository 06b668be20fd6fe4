# ==========================================================================
# eco_db.tcl    Database and rule check of the ECO-routed DEF
# ==========================================================================

foreach lef [concat $::env(TECH_LEF) $::env(SC_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
}
read_def $::env(STAGE_IN)
set report_dir [file dirname $::env(STAGE_OUT)]

# The DEF carries no dont_touch, so spares and tie nets come back without
# it; a later repair step must set it again.
write_db $::env(STAGE_OUT).odb

# --------------------------------------------------------------------------
# Rule check
# --------------------------------------------------------------------------

drt::check_drc -output_file $report_dir/drc_check.rpt
set report [open $report_dir/drc_check.rpt]
set markers [regexp -all -line {^violation type} [read $report]]
close $report
set faults [check_wiring]
puts "rule check: $markers violations"
puts "wiring faults: $faults"
if {$markers + $faults > 0} {
    error "eco: $markers rule violations and $faults wiring faults, see $report_dir/drc_check.rpt"
}
