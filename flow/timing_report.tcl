# ==========================================================================
# timing_report.tcl    Setup slack by clock, worst paths, limits
# ==========================================================================

# One row a clock: worst and total negative setup slack (ps) and failing
# endpoints, taken from the clock's own path group.
proc report_clock_slack {path} {
    set out [open $path w]
    puts $out "clock\twns_ps\ttns_ps\tfailing"
    foreach clock [all_clocks] {
        set name  [get_name $clock]
        set worst [find_timing_paths -path_group $name -path_delay max \
                       -group_path_count 1]
        if {[llength $worst] == 0} {
            continue
        }
        set wns [get_property [lindex $worst 0] slack]
        set tns 0.0
        set failing [find_timing_paths -path_group $name -path_delay max \
                         -group_path_count 1000000 -endpoint_path_count 1 \
                         -slack_max 0]
        foreach end $failing {
            set tns [expr {$tns + [get_property $end slack]}]
        }
        puts $out [format "%s\t%.1f\t%.1f\t%d" $name $wns $tns [llength $failing]]
    }
    close $out
}

set report_dir [file dirname $::env(STAGE_OUT)]
report_clock_slack $report_dir/clock_slack.tsv
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 \
    -fields {fanout capacitance slew} -digits 1 > $report_dir/setup_paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators \
    > $report_dir/limits.rpt
report_design_area > $report_dir/area.rpt
report_cell_usage  > $report_dir/cell_usage.rpt
check_setup -verbose > $report_dir/check_setup.rpt
