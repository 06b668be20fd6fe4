# ==========================================================================
# eco_repair.tcl    Timing repair of the patched top, released cells held
# ==========================================================================

source $::env(FLOW_DIR)/load.tcl
set report_dir [file dirname $::env(STAGE_OUT)]
set block [ord::get_db_block]

set_routing_layers -signal $::env(ROUTING_LAYERS) -clock $::env(CLOCK_LAYERS)
lassign [split $::env(ROUTING_LAYERS) -] bottom_layer top_layer
foreach {layer share} $::env(ROUTE_ADJUSTMENTS) {
    set_global_routing_layer_adjustment $layer $share
}

# --------------------------------------------------------------------------
# Extracted timing
# --------------------------------------------------------------------------

extract_parasitics -for_timing -ext_model_file $::env(RCX_RULES)
source $::env(FLOW_DIR)/free_tree_hold.tcl
set setup_before [sta::worst_slack -max]
set hold_before  [sta::worst_slack -min]

set scan_enable [get_ports $::env(SCAN_ENABLE)]
unset_case_analysis $scan_enable
set slew_before [sta::max_slew_violation_count]
set_case_analysis 0 $scan_enable
puts [format "eco: before, setup %.1f ps, hold %.1f ps, %d slew violations" \
          $setup_before $hold_before $slew_before]

proc cell_places {block} {
    set places [dict create]
    foreach inst [$block getInsts] {
        dict set places [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] \
                                             [$inst getPlacementStatus]]
    }
    return $places
}

# --------------------------------------------------------------------------
# Repair and reroute
# --------------------------------------------------------------------------

# Repair reaches only the cells and nets that the patch added, and the
# legalizer moves only what repair adds, so that every released cell keeps
# its place and size. Released endpoints keep the margin that the released
# layout gave them.
set edits [open $::env(ECO_EDITS)]
set new_cells [dict create]
set new_nets  [dict create]
foreach line [split [read $edits] \n] {
    set fields [split $line \t]
    switch [lindex $fields 0] {
        cell {
            dict set new_cells [lindex $fields 1] 1
        }
        pin {
            lassign [lindex $fields 3] kind where
            if {$kind eq "new"} {
                dict set new_nets $where 1
            }
        }
    }
}
close $edits

set held_cells {}
set held_nets  {}
foreach inst [$block getInsts] {
    if {![dict exists $new_cells [$inst getName]]} {
        lappend held_cells $inst
        $inst setDoNotTouch 1
    }
}
foreach net [$block getNets] {
    if {![$net isSpecial] && ![dict exists $new_nets [$net getName]]} {
        lappend held_nets $net
        $net setDoNotTouch 1
    }
}
puts "eco: [llength $held_cells] cells and [llength $held_nets] nets held"

stage_hook eco_repair
set before [cell_places $block]
global_route -start_incremental
if {$setup_before < $::env(ECO_SETUP_TARGET)} {
    repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -skip_pin_swap \
        -skip_gate_cloning -skip_buffer_removal
}
if {$hold_before < $::env(ECO_HOLD_TARGET)} {
    repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
}

foreach inst $held_cells {
    $inst setDoNotTouch 0
}
foreach net $held_nets {
    $net setDoNotTouch 0
}

dict for {name place} $before {
    set inst [$block findInst $name]
    if {$inst ne "NULL" && [lindex $place 3] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
    }
}
detailed_placement
dict for {name place} $before {
    set inst [$block findInst $name]
    if {$inst ne "NULL" && [lindex $place 3] eq "PLACED"} {
        $inst setPlacementStatus PLACED
    }
}
check_placement -verbose

set touched [dict create]
set added   0
set changed 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    set now  [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getPlacementStatus]]
    if {[dict exists $before $name]} {
        if {[dict get $before $name] eq $now} {
            continue
        }
        incr changed
        puts "eco: [dict get $before $name] -> $now for $name"
    } else {
        incr added
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            dict set touched [$net getName] $net
        }
    }
}
puts "eco: repair added $added cells and changed $changed"
if {$changed > 0} {
    error "repair changed $changed cells of the patched layout"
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

detailed_route -check_only -output_drc $report_dir/drc_check.rpt
set report [open $report_dir/drc_check.rpt]
set markers [regexp -all -line {^violation type} [read $report]]
close $report
puts "router violations: $markers"
if {$markers > 0} {
    error "$markers router violations remain, see $report_dir/drc_check.rpt"
}

# --------------------------------------------------------------------------
# Reports
# --------------------------------------------------------------------------

extract_parasitics -for_timing -ext_model_file $::env(RCX_RULES)
puts [format "eco: after, setup %.1f ps, hold %.1f ps" \
          [sta::worst_slack -max] [sta::worst_slack -min]]
source $::env(FLOW_DIR)/timing_report.tcl

source $::env(FLOW_DIR)/save.tcl
