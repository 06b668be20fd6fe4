# ==========================================================================
# eco.tcl    Timing repair on extracted wires of the routed layout
# ==========================================================================

source $::env(FLOW_DIR)/load.tcl
set report_dir [file dirname $::env(STAGE_OUT)]
set block [ord::get_db_block]

set_routing_layers -signal $::env(ROUTING_LAYERS) -clock $::env(CLOCK_LAYERS)
lassign [split $::env(ROUTING_LAYERS) -] bottom_layer top_layer

# --------------------------------------------------------------------------
# Extracted timing
# --------------------------------------------------------------------------

set_via_resistance
extract_parasitics -for_timing -ext_model_file $::env(RCX_RULES)
constraints_after_parasitics
source $::env(FLOW_DIR)/free_tree_hold.tcl

# Each cell by name with its master and place, to find what the repair
# added, resized or moved.
proc cell_places {block} {
    set places [dict create]
    foreach inst [$block getInsts] {
        dict set places [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
    }
    return $places
}

# Where PAIR_PIN_AIM is set, the lanes' clock pairs are trimmed first, and
# the repair below then legalizes and routes the cells that changed.
set ::pair_cells {}
set ::pair_nets  {}
if {[info exists ::env(PAIR_PIN_AIM)]} {
    set before [cell_places $block]
    source $::env(FLOW_DIR)/clock_pair_routed.tcl
    foreach inst $::pair_cells {
        set_dont_touch [get_cells [$inst getName]]
    }
}

set setup_before [sta::worst_slack -max]
set hold_before  [sta::worst_slack -min]

set scan_enable [get_ports $::env(SCAN_ENABLE)]
unset_case_analysis $scan_enable
set slew_before [sta::max_slew_violation_count]
set_case_analysis 0 $scan_enable
puts [format "eco: before, setup %.1f ps, hold %.1f ps, %d slew violations" \
          $setup_before $hold_before $slew_before]

# --------------------------------------------------------------------------
# Repair and reroute
# --------------------------------------------------------------------------

stage_hook eco
set needs_repair [expr {$setup_before < $::env(ECO_SETUP_TARGET)
                        || $hold_before < $::env(ECO_HOLD_TARGET) || $slew_before > 0}]
if {$needs_repair || [llength $::pair_cells]} {
    if {![info exists before]} {
        set before [cell_places $block]
    }
    set locked {}

    global_route -start_incremental
    if {$needs_repair} {
        repair_limits
        repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
        repair_hold -hold_margin $::env(HOLD_MARGIN)
        detailed_placement
    } else {
        # Only the trimmed pads may move, so that every other wire stays.
        dict for {name place} $before {
            set inst [$block findInst $name]
            if {$inst eq "NULL"} {
                continue
            }
            if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $::pair_cells $inst] < 0} {
                $inst setPlacementStatus LOCKED
                lappend locked $inst
            }
        }
        detailed_placement
        foreach inst $locked {
            $inst setPlacementStatus PLACED
        }
    }
    foreach inst $::pair_cells {
        $inst setPlacementStatus FIRM
    }

    # The router keeps every wire whose pins stayed where they were, so the
    # wires of nets on changed cells are taken out and routed anew.
    set touched [dict create]
    foreach inst [$block getInsts] {
        set name [$inst getName]
        set now  [list [[$inst getMaster] getName] {*}[$inst getLocation]]
        if {[dict exists $before $name] && [dict get $before $name] eq $now} {
            continue
        }
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial]} {
                dict set touched [$net getName] $net
            }
        }
    }
    # A removed pad's loads join its input net, whose wire is redone too.
    foreach net $::pair_nets {
        dict set touched [$net getName] $net
    }
    dict for {name net} $touched {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
    puts "eco: [dict size $touched] nets routed again"

    global_route -end_incremental -congestion_report_file $report_dir/congestion.rpt
    detailed_route -output_drc $report_dir/drc.rpt \
        -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
        -verbose 1
    check_placement -verbose

    extract_parasitics -for_timing -ext_model_file $::env(RCX_RULES)
}

# --------------------------------------------------------------------------
# Reports
# --------------------------------------------------------------------------

puts [format "eco: after, setup %.1f ps, hold %.1f ps" \
          [sta::worst_slack -max] [sta::worst_slack -min]]
if {[llength $::pair_cells]} {
    write_pair_measure $report_dir/pair
}
source $::env(FLOW_DIR)/timing_report.tcl

detailed_route -check_only -output_drc $report_dir/drc_check.rpt
set report [open $report_dir/drc_check.rpt]
set markers [regexp -all -line {^violation type} [read $report]]
close $report
puts "router violations: $markers"
if {$markers > 0} {
    error "$markers router violations remain, see $report_dir/drc_check.rpt"
}

source $::env(FLOW_DIR)/save.tcl
