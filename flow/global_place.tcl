# ==========================================================================
# global_place.tcl    First global placement, for the scan order
# ==========================================================================

source $::env(FLOW_DIR)/load.tcl

set_routing_layers -signal $::env(ROUTING_LAYERS)
set block [ord::get_db_block]

# The first placement spreads cells off the lanes to both sides, and those
# pushed east would sit in the strip that only the east ports' buffers may
# use, so the strip is blocked while it runs.
set strip_blockage [block_port_strip]
global_placement -density $::env(PLACE_DENSITY)
if {$strip_blockage ne "NULL"} {
    odb::dbBlockage_destroy $strip_blockage
}

# --------------------------------------------------------------------------
# Scan flops by clock
# --------------------------------------------------------------------------

set dbu [$block getDbUnitsPerMicron]

# A register behind a generated clock is also reached by its master, so the
# generated clock names its domain.
array set domain {}
array set generated {}
foreach clock [all_clocks] {
    set clock_name [get_name $clock]
    set generated($clock_name) [get_property $clock is_generated]
    foreach cell [all_registers -clock $clock_name -cells] {
        lappend domain([string map {\\ {}} [get_full_name $cell]]) $clock_name
    }
}
foreach name [array names domain] {
    set own [lmap clock_name $domain($name) {
        expr {$generated($clock_name) ? $clock_name : [continue]}
    }]
    if {[llength $own]} {
        set domain($name) $own
    }
}

# The branch is the clock gate that drives a flop's clock pin, or free.
set flops [open $::env(STAGE_OUT).flops.tsv w]
puts $flops "name\tx\ty\tclock\tbranch"
foreach inst [$block getInsts] {
    if {![string match SDF* [[$inst getMaster] getName]]} {
        continue
    }
    set name [string map {\\ {}} [$inst getName]]
    set clocks [lsort -unique [expr {[info exists domain($name)] ? $domain($name) : {none}}]]
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    set branch free
    set clock_net [[$inst findITerm CLK] getNet]
    if {$clock_net ne "NULL"} {
        foreach iterm [$clock_net getITerms] {
            if {[$iterm isOutputSignal]
                && [string match ICG* [[[$iterm getInst] getMaster] getName]]} {
                set branch [string map {\\ {}} [[$iterm getInst] getName]]
            }
        }
    }
    puts $flops "$name\t[format %.3f $x]\t[format %.3f $y]\t[join $clocks ,]\t$branch"
}
close $flops

set pins [open $::env(STAGE_OUT).pins.tsv w]
puts $pins "name\tx\ty"
foreach bterm [$block getBTerms] {
    set box [$bterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    puts $pins "[$bterm getName]\t[format %.3f $x]\t[format %.3f $y]"
}
close $pins

stage_hook global_place
source $::env(FLOW_DIR)/save.tcl
