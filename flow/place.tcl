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
