# ==========================================================================
# detail_route.tcl    Detailed route and antenna check
# ==========================================================================

source $::env(FLOW_DIR)/load.tcl
set report_dir [file dirname $::env(STAGE_OUT)]

set_routing_layers -signal $::env(ROUTING_LAYERS) -clock $::env(CLOCK_LAYERS)
lassign [split $::env(ROUTING_LAYERS) -] bottom_layer top_layer

# --------------------------------------------------------------------------
# Route
# --------------------------------------------------------------------------

stage_hook detail_route
detailed_route -output_drc $report_dir/drc.rpt \
    -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
    -verbose 1

# --------------------------------------------------------------------------
# Antennas and checks
# --------------------------------------------------------------------------

# ASAP7's technology LEF has no antenna rules, so this check reads zero
# there; it stays to catch a kit that has them.
set antennas [check_antennas -report_file $report_dir/antenna.rpt]
puts "antenna violations: $antennas"

detailed_route -check_only -output_drc $report_dir/drc_check.rpt
set report [open $report_dir/drc_check.rpt]
set markers [regexp -all -line {^violation type} [read $report]]
close $report
puts "router violations: $markers"
if {$markers > 0} {
    error "$markers router violations remain, see $report_dir/drc_check.rpt"
}

source $::env(FLOW_DIR)/save.tcl
