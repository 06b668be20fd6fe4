# ==========================================================================
# hold_causes.tcl    Hold slack and its parts at every endpoint
# ==========================================================================

# --------------------------------------------------------------------------
# Design and parasitics
# --------------------------------------------------------------------------

# HOLD_PARASITICS is "estimate" for a placed layout, timed as the clock
# report times it, or a SPEF for each corner of the session.
source $::env(FLOW_DIR)/load.tcl

set parasitics $::env(HOLD_PARASITICS)
if {$parasitics eq "estimate"} {
    set_wire_rc -clock -layer $::env(CLOCK_LAYER)
    estimate_parasitics -placement
} elseif {[info exists ::env(CORNERS)]} {
    foreach corner $::env(CORNERS) spef $parasitics {
        read_spef -corner $corner $spef
    }
} else {
    read_spef $parasitics
}

# The sign-off reads the SDC once more behind the parasitics, so that the
# port reference is chosen on timed wires, and the SPEF again after it.
if {[info exists ::env(HOLD_SDC_AGAIN)] && $::env(HOLD_SDC_AGAIN)} {
    set ::clock_tree_built 1
    read_sdc $::env(SDC_FILE)
    set_propagated_clock [all_clocks]
    if {$parasitics eq "estimate"} {
        estimate_parasitics -placement
    } else {
        read_spef $parasitics
    }
}

# Checks that the sign-off adds to the timer's defaults
if {[info exists ::env(HOLD_SIGNOFF_CHECKS)] && $::env(HOLD_SIGNOFF_CHECKS)} {
    set_operating_conditions -analysis_type on_chip_variation
    set ::sta_recovery_removal_checks_enabled 1
    set ::sta_gated_clock_checks_enabled 1
}

set scope {}
if {[info exists ::env(HOLD_CORNER)]} {
    set scope [list -corner $::env(HOLD_CORNER)]
}

# --------------------------------------------------------------------------
# Clock branches
# --------------------------------------------------------------------------

set block [ord::get_db_block]

# A database read from DEF keeps the brackets of bus names escaped
proc find_inst {name} {
    set inst [$::block findInst $name]
    if {$inst eq "NULL"} {
        set inst [$::block findInst [string map {[ \\[ ] \\]} $name]]
    }
    return $inst
}

# The branch of a clock pin: the clock gate or clock port that it reaches
# back through buffers and inverters, with its own name trimmed.
proc branch_of {inst_name pin_name} {
    global branch_cache
    set inst [find_inst $inst_name]
    if {$inst eq "NULL"} {
        return port
    }
    set iterm [$inst findITerm $pin_name]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        return none
    }
    set net [$iterm getNet]
    set walked {}
    while {1} {
        set name [$net getName]
        if {[info exists branch_cache($name)]} {
            set found $branch_cache($name)
            break
        }
        lappend walked $name
        set driver ""
        foreach term [$net getITerms] {
            if {[$term isOutputSignal]} {
                set driver $term
                break
            }
        }
        if {$driver eq ""} {
            set found none
            foreach port [$net getBTerms] {
                if {[$port getIoType] eq "INPUT"} {
                    set found [$port getName]
                }
            }
            break
        }
        set cell [$driver getInst]
        set master [[$cell getMaster] getName]
        if {[string match ICG* $master]} {
            set found [string map {u_clock. {} .u_gate.u_icg {} .u_icg {}} [$cell getName]]
            break
        }
        if {![regexp {^(BUF|INV|CKINV|HB)} $master]} {
            set found [$cell getName]
            break
        }
        set net ""
        foreach term [$cell getITerms] {
            if {[$term isInputSignal] && [$term getNet] ne "NULL"} {
                set net [$term getNet]
                break
            }
        }
        if {$net eq ""} {
            set found [$cell getName]
            break
        }
    }
    foreach name $walked {
        set branch_cache($name) $found
    }
    return $found
}

proc split_pin {pin} {
    set name [get_full_name $pin]
    set at [string last / $name]
    if {$at < 0} {
        return [list $name ""]
    }
    list [string range $name 0 [expr {$at - 1}]] [string range $name [expr {$at + 1}] end]
}

proc master_of {inst_name} {
    set inst [find_inst $inst_name]
    expr {$inst eq "NULL" ? "port" : [[$inst getMaster] getName]}
}

# The clock pin of the register or block that launches a path. A lane
# output is launched by its waveform clock or by one of its two core
# clock pins, which its view does not tell apart, so the gated one is
# taken.
proc launch_clock_pin {inst_name clock} {
    set inst [find_inst $inst_name]
    set names {CLK clk rclk}
    if {[[$inst getMaster] findMTerm clk_core] ne "NULL"} {
        set names [expr {[string match clk_wg* $clock] ? "clk_wg" : "clk_core"}]
    }
    foreach name $names {
        if {[$inst findITerm $name] ne "NULL"} {
            return $name
        }
    }
    return ""
}

# Early arrival of the rising edge at a launching clock pin, in seconds
proc launch_arrival {inst_name pin_name} {
    if {$pin_name eq ""} {
        return 0.0
    }
    sta::time_ui_sta [get_property [get_pins $inst_name/$pin_name] arrival_min_rise]
}

# --------------------------------------------------------------------------
# Endpoints
# --------------------------------------------------------------------------

# Times from the path objects are in seconds and are written in ps. The
# uncertainty is what is left of the required time once the capture clock,
# the library hold time and the pessimism credit (negative for hold) are
# taken out.
proc missing {object} {
    expr {$object in {"" NULL}}
}

proc ps {seconds} {
    format %.3f [expr {$seconds * 1e12}]
}

set out [open $::env(HOLD_OUT) w]
puts $out "# generated by checks/hold_causes.tcl"
puts $out "# layout $::env(STAGE_IN)"
puts $out "# parasitics $parasitics"
foreach clock {clk_core clk_cfg} {
    set reference [lindex [at_mean_arrival $clock] end]
    if {[llength [at_mean_arrival $clock]] > 2} {
        puts $out "# reference $clock [get_full_name $reference]"
    }
}
puts $out [join {endpoint end_master role capture_clock capture_branch capture_ps
                 startpoint start_master launch_clock launch_branch launch_ps
                 clock_to_output_ps data_ps hold_time_ps uncertainty_ps crpr_ps slack_ps} \t]

set rows {}
set ends [find_timing_paths -path_delay min -group_path_count 100000000 \
              -endpoint_path_count 1 {*}$scope]
foreach end $ends {
    # Only the first point is kept, read before any other query of the path
    set first [lindex [get_property $end points] 0]
    set start_pin [$first pin]
    set first_arrival [$first arrival]
    set end_pin [get_property $end endpoint]
    lassign [split_pin $end_pin] end_inst end_port
    set end_master [expr {$end_port eq "" ? "port" : [master_of $end_inst]}]

    set capture_clock [get_property $end endpoint_clock]
    set capture_clock [expr {[missing $capture_clock] ? "-" : [get_name $capture_clock]}]
    set capture_pin [get_property $end endpoint_clock_pin]
    if {![missing $capture_pin]} {
        set capture_branch [branch_of {*}[split_pin $capture_pin]]
    } else {
        set capture_branch port
    }

    set launch_clock [get_property $end startpoint_clock]
    set launch_clock [expr {[missing $launch_clock] ? "-" : [get_name $launch_clock]}]
    lassign [split_pin $start_pin] start_inst start_port

    # A port's first point lies at its reference arrival plus the input
    # delay, and a register's at its output
    if {$start_port eq ""} {
        set start_master port
        set launch_branch [get_full_name $start_pin]
        set launch $first_arrival
        set clock_to_output 0.0
    } else {
        set start_master [master_of $start_inst]
        set clock_pin [launch_clock_pin $start_inst $launch_clock]
        set launch_branch [expr {$clock_pin eq "" ? "none" : [branch_of $start_inst $clock_pin]}]
        set launch [list $start_inst $clock_pin]
        set clock_to_output $first_arrival
    }
    set arrival  [$end data_arrival_time]
    set capture  [$end target_clk_delay]
    set hold     [$end margin]
    set required [$end data_required_time]

    set crpr     [$end check_crpr]
    set uncertainty [expr {$required - $capture - $hold - $crpr}]

    lappend rows [list [get_full_name $end_pin] $end_master [$end check_role] \
                      $capture_clock $capture_branch $capture \
                      [get_full_name $start_pin] $start_master $launch_clock $launch_branch \
                      $launch $clock_to_output $arrival $hold $uncertainty $crpr [$end slack]]
}

# A pin's arrival is asked only once every path has been read, because a
# query of the timer can free the paths that it found.
foreach row $rows {
    lassign $row end_pin end_master role capture_clock capture_branch capture \
        start_pin start_master launch_clock launch_branch launch clock_to_output \
        arrival hold uncertainty crpr slack
    if {[llength $launch] == 2} {
        set key [join $launch /]
        if {![info exists launch_cache($key)]} {
            set launch_cache($key) [launch_arrival {*}$launch]
        }
        set launch $launch_cache($key)
        set clock_to_output [expr {$clock_to_output - $launch}]
    }
    puts $out [join [list $end_pin $end_master $role $capture_clock $capture_branch [ps $capture] \
                         $start_pin $start_master $launch_clock $launch_branch [ps $launch] \
                         [ps $clock_to_output] [ps [expr {$arrival - $launch}]] [ps $hold] \
                         [ps $uncertainty] [ps $crpr] [ps $slack]] \t]
}
close $out
puts "hold causes: [llength $ends] endpoints written to $::env(HOLD_OUT)"
