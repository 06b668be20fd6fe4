# ==========================================================================
# flat_timing.tcl    Flat timing of the top with its lanes
# ==========================================================================

set out $::env(FLAT_OUT)

source [file join [file dirname [info script]] flat_load.tcl]

# --------------------------------------------------------------------------
# Reports
# --------------------------------------------------------------------------

# A driver whose net has no load has no wire, so the extraction leaves it
# out (unused full adder outputs, unread address bits). Only drivers with
# loads count as unannotated.
proc load_count {name} {
    if {[string first / $name] >= 0} {
        set object [get_pins -quiet $name]
    } else {
        set object [get_ports -quiet $name]
    }
    if {![llength $object]} {
        return -1
    }
    set net [get_nets -quiet -of_objects $object]
    if {![llength $net]} {
        return 0
    }
    set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
    set outputs [get_ports -quiet -of_objects $net -filter "direction == output"]
    expr {[llength $loads] + [llength $outputs]}
}

with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
set counts {unannotated 0 partial 0 dangling 0}
set section ""
set listing [open $out/annotation.rpt w]
foreach line [split $annotation \n] {
    if {[regexp {^Found \d+ unannotated} $line]} {
        set section unannotated
    } elseif {[regexp {^Found \d+ partially} $line]} {
        set section partial
    } elseif {[set name [string trim $line]] ne "" && $section ne ""} {
        set loads [load_count $name]
        set kind [expr {$loads == 0 ? "dangling" : $section}]
        dict incr counts $kind
        puts $listing "$kind\t$loads\t$name"
    }
}
close $listing

set summary [open $out/summary.tsv w]
puts $summary "instances\t[llength [get_cells -hierarchical *]]"
puts $summary "clocks\t[llength [all_clocks]]"
dict for {kind count} $counts {
    puts $summary "$kind\t$count"
}
puts $summary "setup_wns\t[worst_slack -max]"
puts $summary "setup_tns\t[total_negative_slack -max]"
puts $summary "hold_wns\t[worst_slack -min]"
puts $summary "hold_tns\t[total_negative_slack -min]"
close $summary

report_checks -path_delay max -group_path_count 3 -sort_by_slack \
    -fields {slew capacitance fanout} -digits 1 > $out/setup.rpt
report_checks -path_delay min -group_path_count 3 -sort_by_slack \
    -fields {slew capacitance fanout} -digits 1 > $out/hold.rpt

puts "flat_timing: reports written to $out"
