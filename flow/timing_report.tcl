# ==========================================================================
# timing_report.tcl    Slack by clock, worst paths, limits
# ==========================================================================

# One row a clock: worst and total negative slack (ps) and failing
# endpoints, taken from the clock's own path group, for setup (max) or hold
# (min), at every corner of the session or at the one given.
proc report_clock_slack {path delay {corner ""}} {
    set scope [expr {$corner eq "" ? {} : [list -corner $corner]}]
    set out [open $path w]
    puts $out "clock\twns_ps\ttns_ps\tfailing"
    foreach clock [all_clocks] {
        set name  [get_name $clock]
        set worst [find_timing_paths -path_group $name -path_delay $delay \
                       -group_path_count 1 {*}$scope]
        if {[llength $worst] == 0} {
            continue
        }
        set wns [get_property [lindex $worst 0] slack]
        set tns 0.0
        set failing [find_timing_paths -path_group $name -path_delay $delay \
                         -group_path_count 1000000 -endpoint_path_count 1 \
                         -slack_max 0 {*}$scope]
        foreach end $failing {
            set tns [expr {$tns + [get_property $end slack]}]
        }
        puts $out [format "%s\t%.1f\t%.1f\t%d" $name $wns $tns [llength $failing]]
    }
    close $out
}

set report_dir [file dirname $::env(STAGE_OUT)]

# --------------------------------------------------------------------------
# Setup and hold
# --------------------------------------------------------------------------

report_clock_slack $report_dir/clock_slack.tsv max
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 \
    -fields {fanout capacitance slew} -digits 1 > $report_dir/setup_paths.rpt

if {[info exists ::env(CORNERS)]} {
    foreach corner $::env(CORNERS) {
        report_clock_slack $report_dir/setup_$corner.tsv max $corner
        report_clock_slack $report_dir/hold_$corner.tsv  min $corner
    }
    report_checks -path_delay min -group_path_count 20 -endpoint_path_count 1 \
        -fields {fanout capacitance slew} -digits 1 > $report_dir/hold_paths.rpt
}

# --------------------------------------------------------------------------
# Limits, area, constraints
# --------------------------------------------------------------------------

report_check_types -max_slew -max_capacitance -max_fanout -violators \
    > $report_dir/limits.rpt
report_design_area > $report_dir/area.rpt
report_cell_usage  > $report_dir/cell_usage.rpt
check_setup -verbose > $report_dir/check_setup.rpt
