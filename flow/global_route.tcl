# ==========================================================================
# global_route.tcl    Global route, repair on routed wires, congestion
# ==========================================================================

source $::env(FLOW_DIR)/load.tcl
set report_dir [file dirname $::env(STAGE_OUT)]

set_routing_layers -signal $::env(ROUTING_LAYERS) -clock $::env(CLOCK_LAYERS)
foreach {layer share} $::env(ROUTE_ADJUSTMENTS) {
    set_global_routing_layer_adjustment $layer $share
}

# --------------------------------------------------------------------------
# Route
# --------------------------------------------------------------------------

stage_hook global_route
global_route -congestion_report_file $report_dir/congestion.rpt -verbose

# --------------------------------------------------------------------------
# Repair on routed wires
# --------------------------------------------------------------------------

estimate_parasitics -global_routing
constraints_after_parasitics
source $::env(FLOW_DIR)/free_tree_hold.tcl
repair_limits
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
repair_hold -hold_margin $::env(HOLD_MARGIN) \
    -max_buffer_percent $::env(HOLD_BUFFER_PERCENT)

# The router keeps the first route's congestion markers unless new ones
# replace them, so they are cleared before the last route is judged.
set block    [ord::get_db_block]
set category [$block findMarkerCategory "Global route"]
if {$category ne "NULL"} {
    odb::dbMarkerCategory_destroy $category
}
file delete $report_dir/congestion.rpt

global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $report_dir/congestion.rpt
check_placement -verbose

# The router accepts a little overflow. Every gcell edge that it still
# marks stops the stage.
set overflow 0
set category [$block findMarkerCategory "Global route"]
if {$category ne "NULL"} {
    set overflow [$category getMarkerCount]
}
puts "overflow: $overflow gcell edges"
if {$overflow > 0} {
    error "$overflow gcell edges overflow after repair, see $report_dir/congestion.rpt"
}

# --------------------------------------------------------------------------
# Reports
# --------------------------------------------------------------------------

estimate_parasitics -global_routing
source $::env(FLOW_DIR)/timing_report.tcl

# Detailed routing is not worth its time on a layout that misses setup by
# more than the floor, so the stage fails there.
set worst [sta::worst_slack -max]
if {$worst < $::env(ROUTE_SETUP_FLOOR)} {
    error "setup misses by [format %.1f $worst] ps on global routes, beyond $::env(ROUTE_SETUP_FLOOR) ps"
}

source $::env(FLOW_DIR)/save.tcl
