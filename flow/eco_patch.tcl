# ==========================================================================
# eco_patch.tcl    Functional patch on the routed top
# ==========================================================================

source $::env(FLOW_DIR)/load.tcl
set report_dir [file dirname $::env(STAGE_OUT)]
set block [ord::get_db_block]

set_routing_layers -signal $::env(ROUTING_LAYERS) -clock $::env(CLOCK_LAYERS)
lassign [split $::env(ROUTING_LAYERS) -] bottom_layer top_layer
foreach {layer share} $::env(ROUTE_ADJUSTMENTS) {
    set_global_routing_layer_adjustment $layer $share
}

# Names in the database escape the brackets of bus bits.
proc find_inst {block name} {
    foreach candidate [list $name [string map {[ \\[ ] \\]} $name]] {
        set inst [$block findInst $candidate]
        if {$inst ne "NULL"} {
            return $inst
        }
    }
    error "eco: no cell $name in the released database"
}

proc find_bterm {block name} {
    foreach candidate [list $name [string map {[ \\[ ] \\]} $name]] {
        set bterm [$block findBTerm $candidate]
        if {$bterm ne "NULL"} {
            return $bterm
        }
    }
    error "eco: no port $name in the released database"
}

# --------------------------------------------------------------------------
# Released placement
# --------------------------------------------------------------------------

remove_fillers
set released [dict create]
foreach inst [$block getInsts] {
    dict set released [$inst getName] [$inst getPlacementStatus]
}

global_route -start_incremental

# --------------------------------------------------------------------------
# Edits
# --------------------------------------------------------------------------

set edits   [open $::env(ECO_EDITS)]
set lines   [split [read $edits] \n]
close $edits
set added   {}
set removed {}
set touched [dict create]

# Each reference names the net that a new pin joins: a new net, the net on
# a released pin, the net of an output port, or for an input port the net
# behind its input buffer.
proc reference_net {block kind where} {
    switch $kind {
        new {
            set net [$block findNet $where]
            if {$net eq "NULL"} {
                set net [odb::dbNet_create $block $where]
            }
            return $net
        }
        pin {
            set slash [string last / $where]
            set inst  [find_inst $block [string range $where 0 [expr {$slash - 1}]]]
            set iterm [$inst findITerm [string range $where [expr {$slash + 1}] end]]
            set net   [$iterm getNet]
            if {$net eq "NULL"} {
                error "eco: $where has no net"
            }
            return $net
        }
        port {
            set bterm [find_bterm $block $where]
            set net   [$bterm getNet]
            if {[$bterm getIoType] eq "INPUT"} {
                set loads [$net getITerms]
                if {[llength $loads] == 1} {
                    set buffer [[lindex $loads 0] getInst]
                    if {[string match BUF* [[$buffer getMaster] getName]]} {
                        foreach iterm [$buffer getITerms] {
                            if {[$iterm isOutputSignal]} {
                                return [$iterm getNet]
                            }
                        }
                    }
                }
            }
            return $net
        }
    }
    error "eco: unknown reference $kind $where"
}

# Output ports whose driver changes lose their tie cell.
foreach line $lines {
    set fields [split $line \t]
    if {[lindex $fields 0] ne "output"} {
        continue
    }
    set bterm [find_bterm $block [lindex $fields 1]]
    set net   [$bterm getNet]
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![string match TIE* [[$inst getMaster] getName]]} {
            error "eco: [lindex $fields 1] is driven by [$inst getName], not a tie cell"
        }
        lappend removed [$inst getName]
        odb::dbInst_destroy $inst
    }
    dict set touched [$net getName] $net
}

foreach line $lines {
    set fields [split $line \t]
    switch [lindex $fields 0] {
        cell {
            lassign $fields - name master_name
            set master [[ord::get_db] findMaster $master_name]
            if {$master eq "NULL"} {
                error "eco: no master $master_name"
            }
            odb::dbInst_create $block $master $name
            lappend added $name
        }
        pin {
            lassign $fields - name pin target
            set net   [reference_net $block {*}$target]
            set iterm [[$block findInst $name] findITerm $pin]
            $iterm connect $net
            dict set touched [$net getName] $net
        }
    }
}
puts "eco: [llength $added] cells added, [llength $removed] removed ([join $removed])"

# --------------------------------------------------------------------------
# Placement of the new cells
# --------------------------------------------------------------------------

# Each new cell starts at the mean of the released pins on its nets, then
# of its new neighbours, and only new cells move when legalized.
set start [dict create]
for {set round 0} {$round < 4} {incr round} {
    foreach name $added {
        set inst [$block findInst $name]
        set sum_x 0
        set sum_y 0
        set count 0
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] eq "CLOCK"} {
                continue
            }
            foreach other [$net getITerms] {
                set other_inst [$other getInst]
                set other_name [$other_inst getName]
                if {$other_inst eq $inst} {
                    continue
                }
                if {[dict exists $released $other_name]} {
                    lassign [$other_inst getLocation] x y
                } elseif {[dict exists $start $other_name]} {
                    lassign [dict get $start $other_name] x y
                } else {
                    continue
                }
                incr sum_x $x
                incr sum_y $y
                incr count
            }
            foreach bterm [$net getBTerms] {
                set box [$bterm getBBox]
                incr sum_x [$box xMin]
                incr sum_y [$box yMin]
                incr count
            }
        }
        if {$count > 0} {
            dict set start $name [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
        }
    }
}
foreach name $added {
    set inst [$block findInst $name]
    if {![dict exists $start $name]} {
        error "eco: $name has no placed neighbour"
    }
    $inst setLocation {*}[dict get $start $name]
    $inst setPlacementStatus PLACED
}

dict for {name status} $released {
    set inst [$block findInst $name]
    if {$inst ne "NULL" && $status eq "PLACED"} {
        $inst setPlacementStatus LOCKED
    }
}
detailed_placement
dict for {name status} $released {
    set inst [$block findInst $name]
    if {$inst ne "NULL" && $status eq "PLACED"} {
        $inst setPlacementStatus PLACED
    }
}
check_placement -verbose

set moved 0
foreach name $added {
    set inst [$block findInst $name]
    lassign [dict get $start $name] x y
    lassign [$inst getLocation] now_x now_y
    set moved [expr {max($moved, abs($now_x - $x) + abs($now_y - $y))}]
}
puts [format "eco: new cells legalized within %.2f um of their start" \
          [expr {$moved / double([$block getDbUnitsPerMicron])}]]

# --------------------------------------------------------------------------
# Route
# --------------------------------------------------------------------------

# The router keeps every wire whose pins stayed where they were, so the
# nets that gained or lost a pin are routed anew.
dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
puts "eco: [dict size $touched] nets routed again"

stage_hook eco_patch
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
# Timing
# --------------------------------------------------------------------------

extract_parasitics -for_timing -ext_model_file $::env(RCX_RULES)
source $::env(FLOW_DIR)/free_tree_hold.tcl
puts [format "eco: after the patch, setup %.1f ps, hold %.1f ps" \
          [sta::worst_slack -max] [sta::worst_slack -min]]
report_checks -path_delay min -through [get_pins -of_objects [get_cells $added]] \
    -format full_clock_expanded -digits 1 > $report_dir/new_hold.rpt
report_checks -path_delay max -through [get_pins -of_objects [get_cells $added]] \
    -format full_clock_expanded -digits 1 > $report_dir/new_setup.rpt

source $::env(FLOW_DIR)/save.tcl
