# ==========================================================================
# extract.tcl    Parasitics of the final DEF by the open extractor
# ==========================================================================

foreach lef [concat $::env(TECH_LEF) $::env(SC_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
}
read_def $::env(EXTRACT_DEF)

# --------------------------------------------------------------------------
# Cut layers
# --------------------------------------------------------------------------

# The technology LEF gives the cut layers no resistance. They take the
# values of the platform's RC script, in ohms.
set tech [ord::get_db_tech]
set script [open $::env(RC_TCL)]
set count 0
while {[gets $script line] >= 0} {
    if {[regexp {^\s*set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $line -> via kohm]} {
        [$tech findLayer $via] setResistance [expr {$kohm * 1000.0}]
        incr count
    }
}
close $script
if {$count == 0} {
    error "extract.tcl: no via resistance in $::env(RC_TCL)"
}

# --------------------------------------------------------------------------
# Extraction
# --------------------------------------------------------------------------

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(EXTRACT_SPEF)
