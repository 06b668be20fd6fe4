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
if {[info exists ::env(STAGE_SDC)]} {
    read_sdc $::env(STAGE_SDC)
} else {
    read_sdc $::env(SDC_FILE)
}
if {[info exists ::env(CLOCK_TREE_BUILT)]} {
    set_propagated_clock [all_clocks]
}

# The top drives a lane's waveform inputs straight from its ports, with no
# tree of that clock in between, so the layout holds them against the
# clock at the lane's pin rather than at its registers' mean arrival.
if {[info exists ::env(CLOCK_TREE_BUILT)] && [info exists ::env(PIN_TIMED_INPUTS)]} {
    foreach pair $::env(PIN_TIMED_INPUTS) {
        lassign [split $pair :] clock port
        set_input_delay -min 0 -clock $clock [get_ports $port]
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
