# ==========================================================================
# scan_swap.tcl    Flops swapped for their scan twins
# ==========================================================================

source $::env(FLOW_DIR)/load.tcl

set db      [ord::get_db]
set block   [ord::get_db_block]
set exclude $::env(SCAN_EXCLUDE)
set swapped 0
set kept    0

# The scan twin of DFFHQNxN is SDFHxN, with the same D, CLK and QN. Scan
# enable and scan input stay open until the chains are stitched by place.
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![regexp {^DFF([HL])QNx([123])_(ASAP7_75t_\w+)$} $master_name \
              -> edge size flavour]} {
        continue
    }
    set name [$inst getName]
    if {[regexp $exclude $name]} {
        incr kept
        continue
    }
    set twin [$db findMaster SDF${edge}x${size}_$flavour]
    if {$twin eq "NULL"} {
        error "no scan twin for $master_name"
    }

    set connections {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL"} {
            lappend connections [[$iterm getMTerm] getName] $net
        }
    }
    odb::dbInst_destroy $inst
    set scan [odb::dbInst_create $block $twin $name]
    foreach {pin net} $connections {
        [$scan findITerm $pin] connect $net
    }
    incr swapped
}
global_connect

puts "scan swap: $swapped flops swapped, $kept synchronizer flops kept"

# Spare cells are placed and fixed here, before the first placement.
if {[info exists ::env(SPARE_TABLE)]} {
    source $::env(FLOW_DIR)/spares.tcl
}

stage_hook scan
source $::env(FLOW_DIR)/save.tcl
