# ==========================================================================
# clock_report.tcl    Setup and hold behind the tree at one corner
# ==========================================================================

source $::env(FLOW_DIR)/load.tcl
set_wire_rc -clock -layer $::env(CLOCK_LAYER)
estimate_parasitics -placement

# Port budgets count from the registers' mean clock arrival behind the tree.
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# --------------------------------------------------------------------------
# Slack by clock
# --------------------------------------------------------------------------

set corner $::env(REPORT_CORNER)
set report_dir [file dirname $::env(STAGE_OUT)]

set out [open $report_dir/slack_$corner.tsv w]
puts $out "clock\tcheck\twns_ps\ttns_ps\tfailing"
foreach clock [all_clocks] {
    set name [get_name $clock]
    foreach {check delay} {setup max hold min} {
        set worst [find_timing_paths -path_group $name -path_delay $delay -group_path_count 1]
        if {![llength $worst]} {
            continue
        }
        set failing [find_timing_paths -path_group $name -path_delay $delay \
                         -group_path_count 1000000 -endpoint_path_count 1 -slack_max 0]
        set tns 0.0
        foreach path $failing {
            set tns [expr {$tns + [get_property $path slack]}]
        }
        puts $out [format "%s\t%s\t%.1f\t%.1f\t%d" $name $check \
                       [get_property [lindex $worst 0] slack] $tns [llength $failing]]
    }
}
close $out

report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 \
    -fields {fanout capacitance slew} -digits 1 > $report_dir/setup_$corner.rpt
report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 \
    -fields {fanout capacitance slew} -digits 1 > $report_dir/hold_$corner.rpt
report_clock_skew -digits 1 > $report_dir/skew_$corner.rpt
