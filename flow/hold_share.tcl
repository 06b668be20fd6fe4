# ==========================================================================
# hold_share.tcl    Shared hold delay ahead of a net's fanout
# ==========================================================================

# Sourced by the repair stage after setup repair, so that the slacks read
# here are those that hold repair starts from. A level without the step's
# settings skips it.
if {![info exists ::env(HOLD_SHARE_ENDS)]} {
    return
}

set share_margin  $::env(HOLD_MARGIN)
set share_setup   $::env(SETUP_MARGIN)
set share_cell    $::env(HOLD_SHARE_BUFFER)
set share_loads   $::env(HOLD_SHARE_LOADS)
set share_cells   $::env(HOLD_SHARE_CELLS)
set share_ends    $::env(HOLD_SHARE_ENDS)
set share_report  [file join [file dirname $::env(STAGE_OUT)] hold_share.tsv]

# Nets that fan out on an end's path back through buffers and inverters,
# from the end upwards, as far as a cell of more inputs.
proc branch_nets {pin} {
    set nets {}
    for {set depth 0} {$depth < 16} {incr depth} {
        set net [get_nets -quiet -of_objects $pin]
        if {$net eq ""} {
            break
        }
        if {[llength [get_pins -of_objects $net -filter "direction==input"]] > 1} {
            lappend nets [get_full_name $net]
        }
        set driver [get_pins -quiet -of_objects $net -filter "direction==output"]
        if {$driver eq ""} {
            break
        }
        set inputs [get_pins -of_objects [get_cells -of_objects $driver] -filter "direction==input"]
        if {[llength $inputs] != 1} {
            break
        }
        set pin $inputs
    }
    return $nets
}

# Hold still needed at each pin, and setup slack left over the margin
proc share_needs {pins} {
    global share_margin share_setup
    set needs {}
    set spare {}
    foreach name $pins {
        set pin [get_pins $name]
        lappend needs [expr {$share_margin - [get_property $pin slack_min]}]
        lappend spare [expr {[get_property $pin slack_max] - $share_setup}]
    }
    list [tcl::mathfunc::min {*}$needs] [tcl::mathfunc::min {*}$spare] $needs
}

# --------------------------------------------------------------------------
# Nets whose loads need hold
# --------------------------------------------------------------------------

# Only the pins of the blocks named in the settings are taken as ends.
# Each net is ranked by how far it stands from the ends it feeds, so that
# a net is given its delay before the nets that it feeds.
set branches [dict create]
foreach path [find_timing_paths -path_delay min -slack_max $share_margin \
                  -group_path_count 1000000 -endpoint_path_count 1] {
    set end [get_property $path endpoint]
    set cell [get_cells -quiet -of_objects $end]
    if {$cell eq "" || [lsearch -exact $share_ends [get_property $cell ref_name]] < 0} {
        continue
    }
    set depth 0
    foreach net [branch_nets $end] {
        incr depth
        if {![dict exists $branches $net] || [dict get $branches $net] < $depth} {
            dict set branches $net $depth
        }
    }
}
set branch_order [lsort -stride 2 -index 1 -integer -decreasing $branches]

# --------------------------------------------------------------------------
# Shared delay
# --------------------------------------------------------------------------

# Each net gets a chain of buffers ahead of the loads that need hold, one
# cell at a time. A cell drives only the loads whose need is over one
# cell's delay at the fast corner, so the chain branches as the smaller
# needs are met, and it stops where fewer loads than the setting are left
# or setup slack at the slow corner runs out. A cell that left any of its
# loads past its need or under the setup margin is taken out again, and
# the loads are tried once more against the delay it showed. Hold repair
# then adds to each load only what its own path needs beyond the chain.
set report [open $share_report w]
puts $report "net\tloads\tcells\tleast_need_ps\tmost_need_ps\tleast_need_after_ps\tsetup_spare_after_ps"
set nets_found 0
set nets_shared 0
set cells_shared 0
foreach {net depth} $branch_order {
    set candidates [get_pins -of_objects [get_nets $net] -filter "direction==input"]
    set pins {}
    foreach pin $candidates {
        if {$share_margin - [get_property $pin slack_min] > 0} {
            lappend pins [get_full_name $pin]
        }
    }
    if {[llength $pins] < $share_loads} {
        continue
    }
    incr nets_found
    lassign [share_needs $pins] need_least - needs_first
    set step_fast 0.0
    set step_slow 0.0
    set cells 0
    set tried {}
    while {$cells < $share_cells} {
        set needs [lindex [share_needs $pins] 2]
        set chosen {}
        foreach name $pins need $needs {
            if {$need > $step_fast} {
                lappend chosen $name
            }
        }
        if {[llength $chosen] < $share_loads || $chosen eq $tried} {
            break
        }
        lassign [share_needs $chosen] need spare
        if {$spare <= $step_slow} {
            break
        }
        set buffer [insert_buffer -buffer_cell $share_cell -load_pins $chosen \
                        -buffer_name hold_share -net_name hold_share_net]
        lassign [share_needs $chosen] need_now spare_now
        set step_fast [expr {max($step_fast, $need - $need_now)}]
        set step_slow [expr {max($step_slow, $spare - $spare_now)}]
        if {$need_now < 0 || $spare_now < 0} {
            remove_buffers $buffer
            set tried $chosen
            continue
        }
        set pins $chosen
        incr cells
    }
    if {$cells > 0} {
        incr nets_shared
        incr cells_shared $cells
        lassign [share_needs $pins] need_now spare_now
        puts $report [format "%s\t%d\t%d\t%.1f\t%.1f\t%.1f\t%.1f" $net [llength $candidates] \
                          $cells $need_least [tcl::mathfunc::max {*}$needs_first] $need_now $spare_now]
    }
}
close $report
puts [format "hold share: %d nets with %d or more loads short of hold, %d took %d cells" \
          $nets_found $share_loads $nets_shared $cells_shared]
