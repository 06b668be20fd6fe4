# ==========================================================================
# clock_procs.tcl    Clock network walks, arrivals and delay padding
# ==========================================================================

# --------------------------------------------------------------------------
# Walks
# --------------------------------------------------------------------------

proc is_repeater {inst} {
    regexp {^(BUF|INV|CKINV)} [[$inst getMaster] getName]
}

proc output_iterm {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm getIoType] eq "OUTPUT" && [$iterm getNet] ne "NULL"} {
            return $iterm
        }
    }
    return NULL
}

# Input pins reached from a net through buffers and inverters. Registers,
# clock gates, macros and partitions end a walk.
proc clock_sinks {net} {
    set sinks {}
    set nets [list $net]
    while {[llength $nets]} {
        set nets [lassign $nets net]
        foreach iterm [$net getITerms] {
            if {[$iterm getIoType] eq "OUTPUT"} {
                continue
            }
            set inst [$iterm getInst]
            if {[is_repeater $inst]} {
                lappend nets [[output_iterm $inst] getNet]
            } else {
                lappend sinks $iterm
            }
        }
    }
    return $sinks
}

proc register_sinks {net} {
    lmap iterm [clock_sinks $net] {
        set master [[$iterm getInst] getMaster]
        expr {[regexp {^(DFF|SDF|ASYNC)} [$master getName]] ? $iterm : [continue]}
    }
}

# --------------------------------------------------------------------------
# Arrivals
# --------------------------------------------------------------------------

proc sta_pin {iterm} {
    get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# Late arrival of the rising clock edge, in ps
proc late_arrival {iterm} {
    get_property [sta_pin $iterm] arrival_max_rise
}

proc mean_arrival {iterms} {
    set total 0.0
    foreach iterm $iterms {
        set total [expr {$total + [late_arrival $iterm]}]
    }
    expr {$total / [llength $iterms]}
}

proc iterm_location {iterm} {
    set box [$iterm getBBox]
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
         [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
}

# --------------------------------------------------------------------------
# Delay padding
# --------------------------------------------------------------------------

# Inserts buffers in front of head (an iterm) until the mean late arrival
# at sinks, plus offset, is within half a buffer of target. The first
# buffer measures the step, and later ones go in as batches. Returns the
# number of buffers added.
proc pad_clock {head sinks target offset location name {step ""}} {
    set cell  $::env(CLOCK_PAD_BUFFER)
    set now   [expr {[mean_arrival $sinks] + $offset}]
    if {$step eq ""} {
        set step $::env(CLOCK_PAD_STEP)
    }
    set first 1
    set added 0
    while {$target - $now > $step / 2.0} {
        set count [expr {$first ? 1 : max(1, int(($target - $now) / $step))}]
        set first 0
        for {set k 0} {$k < $count} {incr k} {
            insert_buffer -buffer_cell $cell -load_pins [sta_pin $head] \
                -location $location -buffer_name ${name}_ -net_name ${name}_net_
        }
        estimate_parasitics -placement
        set later [expr {[mean_arrival $sinks] + $offset}]
        set step  [expr {($later - $now) / $count}]
        set now   $later
        incr added $count
        if {$step < 1.0} {
            error "pad_clock: $name gains [format %.1f $step] ps a buffer"
        }
    }
    return $added
}

# --------------------------------------------------------------------------
# Delay trimming
# --------------------------------------------------------------------------

# Resizes cells one at a time to bring the value of the command prefix
# measure nearer zero, until it is within tolerance or no size helps. Each
# size is tried in place and measured. Returns the swaps kept.
proc trim_clock {cells masters measure tolerance} {
    set db    [ord::get_db]
    set swaps {}
    set error [{*}$measure]
    while {abs($error) > $tolerance} {
        set best {}
        set best_error $error
        foreach inst $cells {
            set own [$inst getMaster]
            foreach name $masters {
                set master [$db findMaster $name]
                if {$master eq "NULL"} {
                    error "trim_clock: no cell $name"
                }
                if {$master eq $own} {
                    continue
                }
                $inst swapMaster $master
                set trial [{*}$measure]
                if {abs($trial) < abs($best_error) - 0.1} {
                    set best [list $inst $master]
                    set best_error $trial
                }
            }
            $inst swapMaster $own
        }
        if {![llength $best]} {
            break
        }
        lassign $best inst master
        $inst swapMaster $master
        lappend swaps "[$inst getName] [$master getName]"
        set error [{*}$measure]
    }
    return $swaps
}

# --------------------------------------------------------------------------
# Latency table
# --------------------------------------------------------------------------

# Pin-to-register latency of each clock port of the lane, which the top
# balances to
proc write_latency_table {path} {
    set block [ord::get_db_block]
    set latency [open $path w]
    puts $latency "pin\tregisters\tmin_ps\tmean_ps\tmax_ps"
    foreach port {clk_core clk_core_free clk_wg} {
        set sinks [register_sinks [[$block findBTerm $port] getNet]]
        set times [lmap iterm $sinks {late_arrival $iterm}]
        puts $latency [format "%s\t%d\t%.1f\t%.1f\t%.1f" $port [llength $sinks] \
            [tcl::mathfunc::min {*}$times] [mean_arrival $sinks] [tcl::mathfunc::max {*}$times]]
    }
    close $latency
}
