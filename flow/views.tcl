# ==========================================================================
# views.tcl    Abstract and timing view of the placed lane
# ==========================================================================

source $::env(FLOW_DIR)/load.tcl

estimate_parasitics -placement
write_timing_model -library_name $::env(DESIGN)_slow $::env(STAGE_OUT)_slow.lib
write_abstract_lef -bloat_occupied_layers $::env(STAGE_OUT).lef
