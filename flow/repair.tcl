# ==========================================================================
# repair.tcl    Setup and hold repair behind the clock tree
# ==========================================================================

source $::env(FLOW_DIR)/load.tcl
set_routing_layers -signal $::env(ROUTING_LAYERS)

# The tree's wires are estimated on M5, where the tree was built, not at
# the platform's mean clock resistance.
set_wire_rc -clock -layer M5

# --------------------------------------------------------------------------
# Repair at both corners
# --------------------------------------------------------------------------

# A net that bears the name of an instance loses its parasitics when a
# SPEF is read back, because both share the file's name map, so such nets
# of the clock trunk are renamed.
set block [ord::get_db_block]
foreach net [$block getNets] {
    set name [$net getName]
    if {[$block findInst $name] ne "NULL"} {
        $net rename ${name}_net
    }
}

stage_hook repair
estimate_parasitics -placement
constraints_after_parasitics
source $::env(FLOW_DIR)/free_tree_hold.tcl
repair_limits
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
repair_hold -hold_margin $::env(HOLD_MARGIN) \
    -max_buffer_percent $::env(HOLD_BUFFER_PERCENT)

detailed_placement
check_placement -verbose

# --------------------------------------------------------------------------
# Reports
# --------------------------------------------------------------------------

estimate_parasitics -placement
source $::env(FLOW_DIR)/timing_report.tcl
source $::env(FLOW_DIR)/save.tcl
