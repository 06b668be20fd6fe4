# ==========================================================================
# port_slack.tcl    Worst slack at each port of the top, one corner
# ==========================================================================

set out $::env(PORT_OUT)
file mkdir [file dirname $out]

# --------------------------------------------------------------------------
# Design
# --------------------------------------------------------------------------

# Either the routed top, flat with its lanes on their SPEF, or a wrapper
# around the top's own timing view.
foreach lib $::env(PORT_LIBS) {
    read_liberty $lib
}
foreach netlist $::env(PORT_NETLISTS) {
    read_verilog $netlist
}
link_design $::env(PORT_TOP)

if {[info exists ::env(PORT_TOP_SPEF)]} {
    read_spef $::env(PORT_TOP_SPEF)
    foreach instance [get_cells * -filter "ref_name == $::env(PORT_LANE)"] {
        read_spef -path [get_full_name $instance] $::env(PORT_LANE_SPEF)
    }
}

# --------------------------------------------------------------------------
# Constraints
# --------------------------------------------------------------------------

set ::clock_tree_built 1
foreach sdc $::env(PORT_SDC) {
    read_sdc $sdc
}
set_propagated_clock [all_clocks]

# --------------------------------------------------------------------------
# Clock references
# --------------------------------------------------------------------------

# The port budgets count from a register near each clock's mean arrival.
# The flat session lists that register's early and late arrival, so that
# the wrapper can place the same budgets on a virtual clock.
if {[info exists ::env(PORT_CLOCKS)]} {
    set table [open $::env(PORT_CLOCKS) w]
    puts $table "clock\tgenerated\tperiod\trise\tfall\tearly\tlate\treference"
    foreach clock [all_clocks] {
        set name [get_name $clock]
        set waveform [$clock waveform]
        set words [at_mean_arrival $name]
        set early 0.0
        set late 0.0
        set reference -
        if {[set at [lsearch $words -reference_pin]] >= 0} {
            set pin [lindex $words $at+1]
            set reference [get_full_name $pin]
            set early [get_property $pin arrival_min_rise]
            set late [get_property $pin arrival_max_rise]
        }
        puts $table [format "%s\t%s\t%.3f\t%.3f\t%.3f\t%.3f\t%.3f\t%s" $name \
            [get_property $clock is_generated] [get_property $clock period] \
            [sta::time_sta_ui [lindex $waveform 0]] [sta::time_sta_ui [lindex $waveform 1]] \
            $early $late $reference]
    }
    close $table
}

# --------------------------------------------------------------------------
# Port slack
# --------------------------------------------------------------------------

set table [open $out w]
puts $table "port\tdirection\tsetup_ps\thold_ps"
foreach object [get_ports *] {
    set port [get_full_name $object]
    set setup [get_property $object slack_max]
    set hold [get_property $object slack_min]
    puts $table "$port\t[get_property $object direction]\t$setup\t$hold"
}
close $table
puts "port_slack: wrote $out"
