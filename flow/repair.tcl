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

stage_hook repair
estimate_parasitics -placement

# Repair passes over nets that case analysis holds constant, which leaves
# the scan enable tree's slew unmended, so its case analysis is lifted
# while slew and load are repaired.
set scan_enable [get_ports $::env(SCAN_ENABLE)]
unset_case_analysis $scan_enable
repair_design
set_case_analysis 0 $scan_enable
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
repair_timing -hold -hold_margin $::env(HOLD_MARGIN) \
    -max_buffer_percent $::env(HOLD_BUFFER_PERCENT)

detailed_placement
check_placement -verbose

# --------------------------------------------------------------------------
# Reports
# --------------------------------------------------------------------------

estimate_parasitics -placement
source $::env(FLOW_DIR)/timing_report.tcl
source $::env(FLOW_DIR)/save.tcl
