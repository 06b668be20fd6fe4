# ==========================================================================
# free_tree_hold.tcl    Extra hold uncertainty on free-tree registers
# ==========================================================================

# The registers on the lane's clk_core_free tree are reached from its gated
# clk_core tree, and at the top the two trees part at the clock root. The
# lane alone sees both ports as one ideal clock, so repair holds these
# links against a larger uncertainty at the free registers' clock pins.
if {[info exists ::env(FREE_TREE_PORT)]} {
    set block [ord::get_db_block]
    set todo  [list [[$block findBTerm $::env(FREE_TREE_PORT)] getNet]]
    set seen  [dict create]
    set free_clock_pins {}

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
                lappend free_clock_pins [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]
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

    set_clock_uncertainty -hold $::env(FREE_TREE_HOLD_UNCERTAINTY) $free_clock_pins
    puts "free tree: hold uncertainty $::env(FREE_TREE_HOLD_UNCERTAINTY) ps\
          on [llength $free_clock_pins] register clock pins"
}
