# ==========================================================================
# place.tcl    Scan stitch, timed global placement, repair, legal places
# ==========================================================================

source $::env(FLOW_DIR)/load.tcl
set_routing_layers -signal $::env(ROUTING_LAYERS)

# --------------------------------------------------------------------------
# Scan chains
# --------------------------------------------------------------------------

source $::env(FLOW_DIR)/scan_stitch.tcl

# --------------------------------------------------------------------------
# Placement
# --------------------------------------------------------------------------

# Sign-off wants a buffer between each switching port and the logic. A
# clock output is left to the clock tree, which drives it. A port wired
# only to a lane's pins is left too, because the lane buffers its own
# ports and no row lies between the lanes and the east edge.
set unbuffered [get_nets -quiet $::env(CLOCK_OUTPUTS)]
foreach bterm [[ord::get_db_block] getBTerms] {
    set net [$bterm getNet]
    set iterms [$net getITerms]
    if {[llength $iterms] == 0} {
        continue
    }
    set blocks [lmap iterm $iterms {[[$iterm getInst] getMaster] isBlock}]
    if {0 ni $blocks} {
        lappend unbuffered [get_nets [$net getName]]
    }
}
if {[llength $unbuffered]} {
    set_dont_touch $unbuffered
}
buffer_ports -inputs -outputs -buffer_cell $::env(PORT_BUFFER)
if {[llength $unbuffered]} {
    unset_dont_touch $unbuffered
}

stage_hook place
global_placement -timing_driven -skip_initial_place \
    -density $::env(PLACE_DENSITY)

estimate_parasitics -placement
repair_design
detailed_placement
improve_placement
check_placement -verbose

# --------------------------------------------------------------------------
# Reports
# --------------------------------------------------------------------------

estimate_parasitics -placement
source $::env(FLOW_DIR)/timing_report.tcl
source $::env(FLOW_DIR)/save.tcl
