# ==========================================================================
# clock_lane.tcl    Clock trees of the lane partition
# ==========================================================================

source $::env(FLOW_DIR)/load.tcl
source $::env(FLOW_DIR)/clock_procs.tcl
set_routing_layers -signal $::env(ROUTING_LAYERS)

set block [ord::get_db_block]

# --------------------------------------------------------------------------
# Trees
# --------------------------------------------------------------------------

set_wire_rc -clock -layer $::env(CLOCK_LAYER)
set_cts_config -root_buf $::env(CLOCK_ROOT_BUFFER) -buf_list $::env(CLOCK_TREE_BUFFERS)

stage_hook clock_lane
clock_tree_synthesis -sink_clustering_size $::env(CLOCK_SINK_CLUSTER) \
    -sink_clustering_max_diameter $::env(CLOCK_SINK_DIAMETER)

set_propagated_clock [all_clocks]
estimate_parasitics -placement

# --------------------------------------------------------------------------
# Free-running tree
# --------------------------------------------------------------------------

# clk_core and clk_core_free are one clock, and paths join registers on the
# two trees. The free tree drives some tens of registers and comes out much
# shorter, so it is delayed at its root to the gated tree's mean latency.
set gated_net [[$block findBTerm clk_core] getNet]
set free_net  [[$block findBTerm clk_core_free] getNet]
set gated_sinks [register_sinks $gated_net]
set free_sinks  [register_sinks $free_net]

set free_head [lindex [$free_net getITerms] 0]
set free_pads [pad_clock $free_head $free_sinks [mean_arrival $gated_sinks] 0.0 \
                   [iterm_location [lindex [$free_net getBTerms] 0]] clk_core_free_pad]
puts "clock_lane: $free_pads buffers ahead of the clk_core_free tree"

# Later repairs leave the pads as built.
foreach inst [$block getInsts] {
    if {[string match clk_core_free_pad_* [$inst getName]]} {
        set_dont_touch [get_cells [$inst getName]]
    }
}
detailed_placement
estimate_parasitics -placement

# --------------------------------------------------------------------------
# Reports
# --------------------------------------------------------------------------

set report_dir [file dirname $::env(STAGE_OUT)]

write_latency_table $report_dir/clock_latency.tsv

report_cts -out_file $report_dir/cts.rpt
source $::env(FLOW_DIR)/save.tcl
