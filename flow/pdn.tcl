# ==========================================================================
# pdn.tcl    Power grid of one level
# ==========================================================================

source $::env(FLOW_DIR)/load.tcl

source $::env(PDN_TCL)
pdngen
global_connect

stage_hook pdn
source $::env(FLOW_DIR)/save.tcl
