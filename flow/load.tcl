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
foreach lib [concat $::env(LIB_FILES) $::env(MACRO_LIBS)] {
    read_liberty $lib
}
if {![info exists ::env(STAGE_IN)]} {
    read_verilog $::env(NETLIST)
    link_design $::env(DESIGN)
}

# --------------------------------------------------------------------------
# Constraints and wires
# --------------------------------------------------------------------------

# The views are timed without the SDC's port driver, which would count
# into every arc.
if {[info exists ::env(STAGE_SDC)]} {
    read_sdc $::env(STAGE_SDC)
} else {
    read_sdc $::env(SDC_FILE)
}
source $::env(RC_TCL)
set_dont_use $::env(PNR_DONT_USE)

stage_hook load
