# ==========================================================================
# eco_estimate.tcl    Timing of the spare-cell change's new paths
# ==========================================================================

source $::env(FLOW_DIR)/load.tcl

# Placement wires before the route, or the final stage's SPEF after it
if {[info exists ::env(ECO_SPEF)]} {
    foreach corner $::env(CORNERS) {
        read_spef -corner $corner $::env(ECO_SPEF).$corner.spef
    }
    constraints_after_parasitics
} else {
    estimate_parasitics -placement
}

# New paths at each corner
set spares [get_pins $::env(ECO_CELLS)]
foreach corner {slow fast} {
    puts "corner $corner"
    report_checks -corner $corner -path_delay max -through $spares -group_path_count 8 -format end
    report_checks -corner $corner -path_delay min -through $spares -group_path_count 8 -format end
    report_checks -corner $corner -path_delay min -through $spares -fields {cap slew} -digits 1
    report_checks -corner $corner -path_delay max -through $spares -fields {cap slew} -digits 1
    report_checks -corner $corner -path_delay min_max -to [get_pins $::env(ECO_ENDPOINTS)] \
        -group_path_count 4 -format end
}
