# ==========================================================================
# eco_connect.tcl    Spare-cell pin edits on the routed top
# ==========================================================================

read_db $::env(STAGE_IN)
set block [ord::get_db_block]
set cell_count [llength [$block getInsts]]

# Names in the database escape the brackets of bus bits.
proc find_inst {block name} {
    foreach candidate [list $name [string map {[ \\[ ] \\]} $name]] {
        set inst [$block findInst $candidate]
        if {$inst ne "NULL"} {
            return $inst
        }
    }
    error "eco: no cell $name"
}

# --------------------------------------------------------------------------
# Edits
# --------------------------------------------------------------------------

# Each line moves one pin: instance, pin and the net that it joins, which
# is made if it does not exist. The net that the pin leaves, usually the
# group's tie net, is touched as well.
set edits [open $::env(ECO_EDITS)]
set touched [dict create]
foreach line [split [read $edits] \n] {
    if {[string trim $line] eq "" || [string index $line 0] eq "#"} {
        continue
    }
    set fields [split $line \t]
    if {[llength $fields] != 3} {
        error "eco: edit line not instance, pin and net: $line"
    }
    lassign $fields inst_name pin_name net_name
    set inst  [find_inst $block $inst_name]
    set iterm [$inst findITerm $pin_name]
    if {$iterm eq "NULL"} {
        error "eco: no pin $pin_name on $inst_name"
    }
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
        error "eco: $inst_name/$pin_name is a supply pin"
    }

    set old [$iterm getNet]
    if {$old ne "NULL" && [$old getName] eq $net_name} {
        error "eco: $inst_name/$pin_name is already on $net_name"
    }
    set new [$block findNet $net_name]
    if {$new eq "NULL"} {
        set new [odb::dbNet_create $block $net_name]
        puts "eco: new net $net_name"
    } elseif {[$new isSpecial]} {
        error "eco: $net_name is a special net"
    }
    # Spares and their tie nets are dont_touch, which blocks any change of
    # their pins, so the flags are lifted for the edit and then set again.
    set objects [lsearch -all -inline -not [list $inst $old $new] NULL]
    set flags [lmap object $objects {$object isDoNotTouch}]
    foreach object $objects {
        $object setDoNotTouch 0
    }
    if {$old ne "NULL"} {
        dict set touched [$old getName] $old
        $iterm disconnect
    }
    $iterm connect $new
    set drivers [llength [lsearch -all [lmap term [$new getITerms] {$term isOutputSignal}] 1]]
    incr drivers [llength [lsearch -all [lmap term [$new getBTerms] {$term getIoType}] INPUT]]
    if {$drivers > 1} {
        error "eco: $net_name has $drivers drivers after $inst_name/$pin_name joins it"
    }
    foreach object $objects flag $flags {
        $object setDoNotTouch $flag
    }
    dict set touched $net_name $new
    puts "eco: $inst_name/$pin_name [expr {$old eq "NULL" ? "-" : [$old getName]}] -> $net_name"
}
close $edits

if {[llength [$block getInsts]] != $cell_count} {
    error "eco: cell count changed"
}

# --------------------------------------------------------------------------
# Nets rerouted with their pins
# --------------------------------------------------------------------------

# A listed net keeps its pins and only loses its wire, so that the route
# lays it again, for example around a detour box that adds delay.
set reroute [expr {[info exists ::env(ECO_REROUTE)] ? $::env(ECO_REROUTE) : ""}]
foreach net_name $reroute {
    set net [$block findNet $net_name]
    if {$net eq "NULL"} {
        error "eco: no net $net_name to reroute"
    } elseif {[$net isSpecial]} {
        error "eco: $net_name is a special net"
    } elseif {[dict exists $touched $net_name]} {
        error "eco: $net_name is already touched by an edit"
    }
    dict set touched $net_name $net
    puts "eco: reroute $net_name"
}

# --------------------------------------------------------------------------
# Old wires of the touched nets
# --------------------------------------------------------------------------

set list [open $::env(STAGE_OUT).touched w]
dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
    puts $list $name
    puts "eco: touched $name, [llength [$net getITerms]] pins"
}
close $list
puts "eco: [dict size $touched] touched nets"

write_db  $::env(STAGE_OUT).odb
write_def $::env(STAGE_OUT).def
write_verilog $::env(STAGE_OUT).v
