# ==========================================================================
# image.tcl    Layout picture of a placed or routed level
# ==========================================================================

foreach lef $::env(LAYOUT_LEFS) {
    read_lef $lef
}
read_def $::env(LAYOUT_DEF)

# The supply mesh would hide the cells, so this session drops its wires.
foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} {
        foreach wire [$net getSWires] {
            odb::dbSWire_destroy $wire
        }
        foreach bterm [$net getBTerms] {
            foreach pin [$bterm getBPins] {
                odb::dbBPin_destroy $pin
            }
        }
    }
}

# LAYOUT_AREA (x0 y0 x1 y1, um) narrows the picture to a region.
if {[info exists ::env(LAYOUT_AREA)]} {
    save_image -area $::env(LAYOUT_AREA) -width $::env(LAYOUT_WIDTH) $::env(LAYOUT_PNG)
} else {
    save_image -width $::env(LAYOUT_WIDTH) $::env(LAYOUT_PNG)
}
