# ==========================================================================
# views.tcl    Abstract and timing view of the lane at one corner
# ==========================================================================

source $::env(FLOW_DIR)/load.tcl

# A placed lane is timed on estimated wires, a routed one on its SPEF.
if {[info exists ::env(VIEW_SPEF)]} {
    read_spef $::env(VIEW_SPEF)
} else {
    estimate_parasitics -placement
}

# Each corner's view is written in a session of its own, because a
# session with several corners gives every view the slow clock-to-output.
set view $::env(DESIGN)_$::env(VIEW_CORNER)
write_timing_model -library_name $view $::env(VIEW_DIR)/$view.lib
# The routed lane's own latency table, which the top's trunk is padded to
if {[info exists ::env(VIEW_LATENCY)]} {
    source $::env(FLOW_DIR)/clock_procs.tcl
    write_latency_table $::env(VIEW_LATENCY)
}
if {[info exists ::env(VIEW_LEF)]} {
    write_abstract_lef -bloat_occupied_layers $::env(VIEW_LEF)
}
