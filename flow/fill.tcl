# ==========================================================================
# fill.tcl    Filler cells in every row gap
# ==========================================================================

source $::env(FLOW_DIR)/load.tcl

# Only plain fillers go in after routing, because decap cells carry M1
# shapes that can break spacing to the wires already there.
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

stage_hook fill
source $::env(FLOW_DIR)/save.tcl
