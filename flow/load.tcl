# ==========================================================================
# load.tcl    Libraries, design and constraints for one stage
# ==========================================================================

set_thread_count $::env(PNR_THREADS)

proc stage_hook {name} {
    set hook [file join $::env(PNR_HOOK_DIR) $name.tcl]
    if {[file exists $hook]} {
        source $hook
    }
}

# --------------------------------------------------------------------------
# Design
# --------------------------------------------------------------------------

if {[info exists ::env(STAGE_IN)]} {
    read_db $::env(STAGE_IN)
} else {
    read_lef $::env(TECH_LEF)
    foreach lef [concat $::env(SC_LEFS) $::env(MACRO_LEFS)] {
        read_lef $lef
    }
}

# After the tree, each stage times a slow and a fast corner at once.
if {[info exists ::env(CORNERS)]} {
    define_corners {*}$::env(CORNERS)
    foreach corner $::env(CORNERS) {
        set upper [string toupper $corner]
        foreach lib [concat $::env(LIB_FILES_$upper) $::env(MACRO_LIBS_$upper)] {
            read_liberty -corner $corner $lib
        }
    }
} else {
    foreach lib [concat $::env(LIB_FILES) $::env(MACRO_LIBS)] {
        read_liberty $lib
    }
}
if {![info exists ::env(STAGE_IN)]} {
    read_verilog $::env(NETLIST)
    link_design $::env(DESIGN)
}

# --------------------------------------------------------------------------
# Constraints and wires
# --------------------------------------------------------------------------

# Behind the tree the port budgets count from the registers' mean clock
# arrival, which the SDC takes only once ::clock_tree_built is set.
if {[info exists ::env(CLOCK_TREE_BUILT)]} {
    set ::clock_tree_built 1
}

# The views are timed without the SDC's port driver, which would count
# into every arc.
proc read_constraints {} {
    if {[info exists ::env(STAGE_SDC)]} {
        read_sdc $::env(STAGE_SDC)
    } else {
        read_sdc $::env(SDC_FILE)
    }
    if {[info exists ::env(CLOCK_TREE_BUILT)]} {
        set_propagated_clock [all_clocks]
    }

    # The top drives a lane's waveform inputs straight from its ports, with
    # no tree of that clock in between, so the layout holds them against
    # the clock at the lane's pin rather than at its registers' mean arrival.
    if {[info exists ::env(CLOCK_TREE_BUILT)] && [info exists ::env(PIN_TIMED_INPUTS)]} {
        foreach pair $::env(PIN_TIMED_INPUTS) {
            lassign [split $pair :] clock port
            set_input_delay -min 0 -clock $clock [get_ports $port]
        }
    }
}
read_constraints

# Port budgets count from the register nearest the mean clock arrival,
# which the SDC picks as it is read. Read before the parasitics, it picked
# another register than sign-off does, and port paths read -7 to +19 ps
# off. Where CONSTRAINTS_AFTER_PARASITICS is set, a stage reads the SDC
# again once its parasitics are in.
proc constraints_after_parasitics {} {
    if {[info exists ::env(CONSTRAINTS_AFTER_PARASITICS)]} {
        read_constraints
    }
}
source $::env(RC_TCL)
set_dont_use $::env(PNR_DONT_USE)

# Repair passes over nets that case analysis holds constant, which leaves
# the scan enable tree's slew unmended, so its case analysis is lifted
# while slew and load are repaired.
proc repair_limits {} {
    set scan_enable [get_ports $::env(SCAN_ENABLE)]
    unset_case_analysis $scan_enable
    repair_design
    set_case_analysis 0 $scan_enable
}

# The technology LEF gives the cut layers no resistance, so extraction
# leaves vias out, while sign-off extracts with the platform's via values
# and read short hold links up to 8 ps worse. Where EXTRACT_VIA_RESISTANCE
# is set, the cut layers take the values of the platform's RC script.
proc set_via_resistance {} {
    if {![info exists ::env(EXTRACT_VIA_RESISTANCE)]} {
        return
    }
    set tech [ord::get_db_tech]
    set script [open $::env(RC_TCL)]
    set count 0
    while {[gets $script line] >= 0} {
        if {[regexp {^\s*set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $line -> via kohm]} {
            [$tech findLayer $via] setResistance [expr {$kohm * 1000.0}]
            incr count
        }
    }
    close $script
    if {$count == 0} {
        error "set_via_resistance: no via resistance in $::env(RC_TCL)"
    }
}

# Hold repair, with every cell that it inserts listed in the stage's
# hold_cells file, whatever its name or master. A stage without hold
# repair leaves the file empty. HOLD_CELLS, if set, names delay cells that
# only hold repair may take.
if {[info exists ::env(STAGE_OUT)]} {
    close [open $::env(STAGE_OUT).hold_cells w]
}
proc repair_hold {args} {
    set block [ord::get_db_block]
    set before [dict create]
    foreach inst [$block getInsts] {
        dict set before [$inst getName] 1
    }
    if {[info exists ::env(HOLD_CELLS)]} {
        unset_dont_use [get_lib_cells $::env(HOLD_CELLS)]
    }
    repair_timing -hold {*}$args
    if {[info exists ::env(HOLD_CELLS)]} {
        set_dont_use $::env(PNR_DONT_USE)
    }
    set record [open $::env(STAGE_OUT).hold_cells a]
    foreach inst [$block getInsts] {
        if {![dict exists $before [$inst getName]]} {
            puts $record "[$inst getName]\t[[$inst getMaster] getName]"
        }
    }
    close $record
}

# Blocks the rows between the easternmost block and the core's east edge,
# if there are any, and returns the blockage or NULL.
proc block_port_strip {} {
    set block [ord::get_db_block]
    set block_east 0
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            set block_east [expr {max($block_east, [[$inst getBBox] xMax])}]
        }
    }
    set core_box [$block getCoreArea]
    if {$block_east == 0 || $block_east >= [$core_box xMax]} {
        return NULL
    }
    return [odb::dbBlockage_create $block $block_east [$core_box yMin] \
                [$core_box xMax] [$core_box yMax]]
}

stage_hook load
