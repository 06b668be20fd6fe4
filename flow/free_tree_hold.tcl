# ==========================================================================
# free_tree_hold.tcl    Top's arrival window at the free clock port
# ==========================================================================

# The top feeds clk_core_free ahead of clk_core by the free tree's extra
# latency, so that both trees reach their registers together, and the two
# part at the top's clock root. Alone, the lane sees both ports at one
# instant and its free registers late, which hides hold on links from the
# free tree into the gated one. The free port is therefore given a source
# latency window: the measured lead, widened by the top's balance error.
proc tree_registers {port} {
    set block [ord::get_db_block]
    set todo  [list [[$block findBTerm $port] getNet]]
    set seen  [dict create]
    set pins  {}

    # Walk the tree from the port through its buffers to the registers
    while {[llength $todo]} {
        set net  [lindex $todo 0]
        set todo [lrange $todo 1 end]
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            if {[[$inst getMaster] isSequential]} {
                lappend pins [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]
                continue
            }
            foreach output [$inst getITerms] {
                set next [$output getNet]
                if {[$output isOutputSignal] && $next ne "NULL"
                    && ![dict exists $seen [$next getName]]} {
                    dict set seen [$next getName] 1
                    lappend todo $next
                }
            }
        }
    }
    return $pins
}

proc mean_of {pins property} {
    set total 0.0
    foreach pin $pins {
        set total [expr {$total + [get_property $pin $property]}]
    }
    expr {$total / [llength $pins]}
}

if {[info exists ::env(FREE_TREE_PORT)]} {
    set free_pins  [tree_registers $::env(FREE_TREE_PORT)]
    set gated_pins [tree_registers $::env(GATED_TREE_PORT)]

    # Late arrivals come from the slow corner, early ones from the fast
    set lead_late  [expr {[mean_of $free_pins arrival_max_rise]
                          - [mean_of $gated_pins arrival_max_rise]}]
    set lead_early [expr {[mean_of $free_pins arrival_min_rise]
                          - [mean_of $gated_pins arrival_min_rise]}]
    set early [expr {-(max($lead_late, $lead_early) + $::env(FREE_TREE_EARLY))}]
    set late  [expr {-(min($lead_late, $lead_early) - $::env(FREE_TREE_LATE))}]

    set port [get_ports $::env(FREE_TREE_PORT)]
    set_clock_latency -source -early $early $port
    set_clock_latency -source -late  $late  $port
    puts [format "free tree: %d registers lead %d by %.1f ps late, %.1f ps early,\
                  source latency %.1f to %.1f ps" [llength $free_pins] [llength $gated_pins] \
              $lead_late $lead_early $early $late]
}
