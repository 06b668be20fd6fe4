# ==========================================================================
# clock_view.tcl    Timing view of the lane behind its clock trees
# ==========================================================================

# One corner a session, since a view written with several corners loaded
# takes the slow clock-to-output at the fast corner too.
source $::env(FLOW_DIR)/load.tcl
estimate_parasitics -placement

set ::clock_tree_built 1
read_sdc $::env(STAGE_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

write_timing_model -library_name $::env(DESIGN)_$::env(VIEW_CORNER) \
    $::env(STAGE_OUT)_$::env(VIEW_CORNER).lib
