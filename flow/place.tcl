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
# clock output is left to the clock tree, which drives it. Ports wired to
# a lane get one too, in the strip east of the lanes or in the band.
set unbuffered [get_nets -quiet $::env(CLOCK_OUTPUTS)]
if {[llength $unbuffered]} {
    set_dont_touch $unbuffered
}
set before [dict create]
foreach inst [[ord::get_db_block] getInsts] {
    dict set before [$inst getName] 1
}
buffer_ports -inputs -outputs -buffer_cell $::env(PORT_BUFFER)
if {[llength $unbuffered]} {
    unset_dont_touch $unbuffered
}

# The port buffers stand at their pins, on the die edge, while the other
# cells are placed with the port strip blocked. Placed freely, cells that
# the placer leaves over the lanes are legalized into the strip, and their
# nets then cross the lanes. Legalization then moves each buffer into the
# nearest row beside its pin.
set port_buffers {}
foreach inst [[ord::get_db_block] getInsts] {
    if {![dict exists $before [$inst getName]]} {
        lappend port_buffers $inst
        $inst setPlacementStatus FIRM
    }
}
set strip_blockage [block_port_strip]

stage_hook place
global_placement -timing_driven -skip_initial_place \
    -density $::env(PLACE_DENSITY)

if {$strip_blockage ne "NULL"} {
    odb::dbBlockage_destroy $strip_blockage
}
foreach inst $port_buffers {
    $inst setPlacementStatus PLACED
}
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
