# ==========================================================================
# clock_pairing.tcl    Free and gated clock arrivals in each lane
# ==========================================================================

source [file join [file dirname [info script]] flat_load.tcl]

# --------------------------------------------------------------------------
# Tree walk inside a lane
# --------------------------------------------------------------------------

# Registers reached from a lane's clock port through buffers and
# inverters. Anything else on the tree ends the walk and is counted, so
# that a tree the walk cannot follow fails the check.
proc tree_sinks {instance port} {
    set net [get_nets -quiet $instance/$port]
    if {![llength $net]} {
        error "clock_pairing: no net $instance/$port"
    }
    set registers {}
    set others 0
    set todo [list $net]
    set seen [dict create]
    while {[llength $todo]} {
        set todo [lassign $todo net]
        foreach pin [get_pins -quiet -of_objects $net] {
            if {[get_property $pin direction] ne "input"} {
                continue
            }
            set cell [get_cells -of_objects $pin]
            if {[get_property $cell is_hierarchical]} {
                incr others
                continue
            }
            set master [get_property $cell ref_name]
            if {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
                foreach output [get_pins -of_objects $cell -filter "direction == output"] {
                    set next [get_nets -quiet -of_objects $output]
                    if {[llength $next] && ![dict exists $seen [get_full_name $next]]} {
                        dict set seen [get_full_name $next] 1
                        lappend todo $next
                    }
                }
            } elseif {[regexp {^(DFF|SDF|ASYNC)} $master]} {
                lappend registers $pin
            } else {
                incr others
            }
        }
    }
    list $registers $others
}

proc port_loads {instance port} {
    set net [get_nets -quiet $instance/$port]
    get_pins -quiet -of_objects $net -filter "direction == input"
}

proc mean_late {pins} {
    set total 0.0
    foreach pin $pins {
        set arrival [get_property $pin arrival_max_rise]
        if {$arrival eq "" || $arrival eq "INF" || $arrival eq "-INF"} {
            error "clock_pairing: no clock arrival at [get_full_name $pin]"
        }
        set total [expr {$total + $arrival}]
    }
    expr {$total / [llength $pins]}
}

# --------------------------------------------------------------------------
# Table
# --------------------------------------------------------------------------

set out [open $::env(PAIR_OUT) w]
puts $out "lane\tgated_registers\tfree_registers\tother_sinks\tgated_pin_ps\tfree_pin_ps\tgated_mean_ps\tfree_mean_ps"
foreach instance $::env(FLAT_INSTANCES) {
    lassign [tree_sinks $instance clk_core] gated gated_others
    lassign [tree_sinks $instance clk_core_free] free free_others
    if {![llength $gated] || ![llength $free]} {
        error "clock_pairing: $instance has [llength $gated] gated and [llength $free] free registers"
    }
    puts $out [format "%s\t%d\t%d\t%d\t%.2f\t%.2f\t%.2f\t%.2f" $instance \
                   [llength $gated] [llength $free] [expr {$gated_others + $free_others}] \
                   [mean_late [port_loads $instance clk_core]] \
                   [mean_late [port_loads $instance clk_core_free]] \
                   [mean_late $gated] [mean_late $free]]
}
close $out
puts "clock_pairing: table written to $::env(PAIR_OUT)"
