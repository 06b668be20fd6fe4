# ==========================================================================
# trunk_report.tcl    Clock sinks, gates and enables of one level and corner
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

# The flow's SPEF of the corner is read where make names one. Without it a
# routed database is extracted, a placed one estimated as its stage did.
set routed 0
foreach net [$block getNets] {
    if {[$net getWire] ne "NULL"} {
        set routed 1
        break
    }
}
set spef [expr {[info exists ::env(TRUNK_SPEF)] ? [string trim $::env(TRUNK_SPEF)] : ""}]
if {$spef ne ""} {
    if {![file exists $spef]} {
        error "trunk_report: no SPEF at $spef"
    }
    read_spef $spef
    set parasitics "spef $spef"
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
puts $out "# corner $::env(TRUNK_CORNER)"
puts $out "# database $::env(TRUNK_DB)"
puts $out "# parasitics $parasitics"
puts $out "# enable rows give setup slack as late_ps and hold slack as early_ps"
puts $out "origin\tkind\tname\tlate_ps\tearly_ps\tclock"

proc row {args} {
    puts $::out [join $args \t]
}

# Walks from a net through buffers and inverters. A clock gate is reported
# with its clock input and enable, and walked behind under its own name.
# Registers, macros, partitions and ports end the walk.
proc walk {origin net} {
    global generated
    set nets [list $net]
    while {[llength $nets]} {
        set nets [lassign $nets net]
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "OUTPUT"} {
                lassign [arrivals [get_ports [$bterm getName]]] late early
                row $origin port [$bterm getName] $late $early -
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
                set clock [expr {[info exists generated($name)] ? $generated($name) : "-"}]
                lassign [arrivals [pin_of $iterm]] late early
                row $origin gate_in $name $late $early $clock
                set enable [pin_of [$inst findITerm ENA]]
                row $origin enable $name [get_property $enable slack_max] \
                    [get_property $enable slack_min] $clock
                set gclk [$inst findITerm GCLK]
                lassign [arrivals [pin_of $gclk]] late early
                row $origin gate $name $late $early $clock
                walk $name [$gclk getNet]
            } elseif {[regexp {^(DFF|SDF|ASYNC)} $master]} {
                lassign [arrivals [pin_of $iterm]] late early
                row $origin register $name $late $early -
            } elseif {[[$inst getMaster] isBlock]} {
                lassign [arrivals [pin_of $iterm]] late early
                row $origin macro $name/[[$iterm getMTerm] getName] $late $early $master
            } else {
                lassign [arrivals [pin_of $iterm]] late early
                row $origin other $name/[[$iterm getMTerm] getName] $late $early $master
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

# --------------------------------------------------------------------------
# AXI registers
# --------------------------------------------------------------------------

# Registers that take an AXI input or drive an AXI output through logic
# alone, whose mean clock arrival the AXI budgets count from
proc logic_reach {nets direction} {
    set seen [dict create]
    set registers {}
    while {[llength $nets]} {
        set nets [lassign $nets net]
        if {[dict exists $seen [$net getName]]} {
            continue
        }
        dict set seen [$net getName] 1
        foreach iterm [$net getITerms] {
            set output [expr {[$iterm getIoType] eq "OUTPUT"}]
            if {$output != ($direction eq "back")} {
                continue
            }
            set inst [$iterm getInst]
            set master [$inst getMaster]
            if {[$master isBlock]} {
                continue
            }
            if {[$master isSequential]} {
                lappend registers [string map {\\ {}} [$inst getName]]
                continue
            }
            foreach next [$inst getITerms] {
                set pass [expr {$direction eq "back" ? [$next getIoType] eq "INPUT"
                                                      : [$next getIoType] eq "OUTPUT"}]
                if {$pass && [$next getNet] ne "NULL"
                    && [[$next getNet] getSigType] eq "SIGNAL"} {
                    lappend nets [$next getNet]
                }
            }
        }
    }
    return $registers
}

set axi_in  {}
set axi_out {}
foreach bterm [$block getBTerms] {
    if {[string match axi_* [$bterm getName]] && [$bterm getNet] ne "NULL"} {
        if {[$bterm getIoType] eq "INPUT"} {
            lappend axi_in [$bterm getNet]
        } else {
            lappend axi_out [$bterm getNet]
        }
    }
}
foreach register [lsort -unique [concat [logic_reach $axi_in forward] \
                                        [logic_reach $axi_out back]]] {
    row axi axi_register $register 0 0 -
}
close $out
puts "trunk_report: [$block getName] at $::env(TRUNK_CORNER) written to $::env(TRUNK_OUT)\
      ($parasitics)"
