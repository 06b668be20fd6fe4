# ==========================================================================
# trunk_report.tcl    Clock sinks and their latencies at one level
# ==========================================================================

read_db $::env(TRUNK_DB)
foreach lib $::env(TRUNK_LIBS) {
    read_liberty $lib
}
read_sdc $::env(TRUNK_SDC)
source $::env(RC_TCL)
set_wire_rc -clock -layer $::env(CLOCK_LAYER)

set block [ord::get_db_block]

# --------------------------------------------------------------------------
# Parasitics
# --------------------------------------------------------------------------

# A routed database is extracted, a placed one estimated as its stage did.
set routed 0
foreach net [$block getNets] {
    if {[$net getWire] ne "NULL"} {
        set routed 1
        break
    }
}
if {[info exists ::env(TRUNK_SPEF)]} {
    read_spef $::env(TRUNK_SPEF)
    set parasitics "spef"
} elseif {$routed} {
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    write_spef $::env(TRUNK_OUT).spef
    read_spef $::env(TRUNK_OUT).spef
    set parasitics "extracted"
} else {
    estimate_parasitics -placement
    set parasitics "estimated"
}
set_propagated_clock [all_clocks]

# --------------------------------------------------------------------------
# Clock network walk
# --------------------------------------------------------------------------

proc pin_of {iterm} {
    get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc arrivals {pin} {
    list [get_property $pin arrival_max_rise] [get_property $pin arrival_min_rise]
}

# Source pins of generated clocks, by instance
array set generated {}
foreach clock [all_clocks] {
    if {[get_property $clock is_generated]} {
        foreach source [get_property $clock sources] {
            set generated([get_full_name [get_property $source instance]]) [get_name $clock]
        }
    }
}

set out [open $::env(TRUNK_OUT) w]
puts $out "# parasitics $parasitics"
puts $out "origin\tkind\tname\tlate_ps\tearly_ps\tclock"

# Walks from a net through buffers and inverters. A clock gate is reported
# and walked behind under its own name; registers, macros, partitions and
# ports end the walk.
proc walk {origin net} {
    global out generated
    set nets [list $net]
    while {[llength $nets]} {
        set nets [lassign $nets net]
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "OUTPUT"} {
                lassign [arrivals [get_ports [$bterm getName]]] late early
                puts $out [join [list $origin port [$bterm getName] $late $early -] \t]
            }
        }
        foreach iterm [$net getITerms] {
            if {[$iterm getIoType] eq "OUTPUT"} {
                continue
            }
            set inst   [$iterm getInst]
            set master [[$inst getMaster] getName]
            set name   [string map {\\ {}} [$inst getName]]
            if {[regexp {^(BUF|INV|CKINV)} $master]} {
                foreach output [$inst getITerms] {
                    if {[$output getIoType] eq "OUTPUT" && [$output getNet] ne "NULL"} {
                        lappend nets [$output getNet]
                    }
                }
            } elseif {[string match ICG* $master]} {
                set gclk [$inst findITerm GCLK]
                lassign [arrivals [pin_of $gclk]] late early
                set clock [expr {[info exists generated($name)] ? $generated($name) : "-"}]
                puts $out [join [list $origin gate $name $late $early $clock] \t]
                walk $name [$gclk getNet]
            } elseif {[regexp {^(DFF|SDF|ASYNC)} $master]} {
                lassign [arrivals [pin_of $iterm]] late early
                puts $out [join [list $origin register $name $late $early -] \t]
            } elseif {[[$inst getMaster] isBlock]} {
                lassign [arrivals [pin_of $iterm]] late early
                set pin [[$iterm getMTerm] getName]
                puts $out [join [list $origin macro $name/$pin $late $early $master] \t]
            } else {
                lassign [arrivals [pin_of $iterm]] late early
                puts $out [join [list $origin other $name/[[$iterm getMTerm] getName] $late $early $master] \t]
            }
        }
    }
}

# Every port that a clock is created on
set clock_ports {}
foreach clock [all_clocks] {
    if {![get_property $clock is_generated]} {
        foreach source [get_property $clock sources] {
            lappend clock_ports [get_full_name $source]
        }
    }
}
foreach port [lsort -unique $clock_ports] {
    walk port:$port [[$block findBTerm $port] getNet]
}
close $out
puts "trunk_report: [$block getName] sinks written to $::env(TRUNK_OUT) ($parasitics)"
