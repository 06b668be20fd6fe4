# ==========================================================================
# clock_pair_routed.tcl    Lane clock pairs trimmed on extracted wires
# ==========================================================================

# The tree stage pairs each lane's free and gated clock pins on estimated
# wires, and the routed lanes came out up to 8 ps off that aim. Here the
# free pin's pads are resized again on extracted wires. The drivers of
# both pins keep their size, so the slews at the pins, and with them the
# lane's own latencies behind the pins, stay as built. The aim is the
# difference of the two pins' arrivals, free less gated, averaged over SS
# (late arrival) and FF. With both corners loaded the late arrival is the
# SS one and the early arrival the FF one, which the derates put 0.95 / 1.05
# of the FF late arrival.
source $::env(FLOW_DIR)/clock_procs.tcl

set block [ord::get_db_block]

# PAIR_PIN_AIM holds one aim for all lanes, or one for each lane in order.
proc pin_aim {number} {
    set aims $::env(PAIR_PIN_AIM)
    expr {[llength $aims] > 1 ? [lindex $aims $number] : $aims}
}

proc pin_difference {free gated} {
    set slow [expr {[get_property $free arrival_max_rise] - [get_property $gated arrival_max_rise]}]
    set fast [expr {([get_property $free arrival_min_rise] - [get_property $gated arrival_min_rise])
                    * 1.05 / 0.95}]
    expr {($slow + $fast) / 2.0}
}

proc pin_offset {free gated} {
    regexp {(\d+)/} [get_full_name $free] -> number
    expr {[pin_difference $free $gated] - [pin_aim $number]}
}

# After the trim and the reroute, each lane's pin difference and the
# routed netlist and parasitics, which the pairing measurement times flat
proc write_pair_measure {folder} {
    file mkdir $folder
    set table [open $folder/pins.tsv w]
    puts $table "lane\tpin_difference_ps"
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] && [$master findMTerm clk_core_free] ne "NULL"} {
            set name [$inst getName]
            puts $table [format "%s\t%.3f" $name \
                             [pin_difference [get_pins $name/clk_core_free] [get_pins $name/clk_core]]]
        }
    }
    close $table
    write_verilog $folder/$::env(DESIGN).v
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    foreach corner {slow fast} {
        write_spef $folder/$::env(DESIGN).$corner.spef
    }
}

# A cell's delay, averaged over SS and FF as the offset is
proc cell_delay {inst} {
    set input  [get_pins [$inst getName]/A]
    set output [get_pins [$inst getName]/Y]
    set slow [expr {[get_property $output arrival_max_rise] - [get_property $input arrival_max_rise]}]
    set fast [expr {([get_property $output arrival_min_rise] - [get_property $input arrival_min_rise])
                    * 1.05 / 0.95}]
    expr {($slow + $fast) / 2.0}
}

set lanes {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [[$inst getMaster] findMTerm clk_core_free] ne "NULL"} {
        lappend lanes $inst
    }
}

foreach lane $lanes {
    set name [$lane getName]
    regexp {(\d+)$} $name -> number
    set free  [get_pins $name/clk_core_free]
    set gated [get_pins $name/clk_core]

    # A free pin without pads has only its driver to resize.
    set cells {}
    foreach inst [$block getInsts] {
        if {[string match clk_pad_lane${number}_free_* [$inst getName]]} {
            lappend cells $inst
        }
    }
    if {![llength $cells]} {
        lappend cells [$block findInst clk_free_lane${number}_buf]
    }
    foreach inst $cells {
        unset_dont_touch [get_cells [$inst getName]]
        $inst setPlacementStatus PLACED
    }

    set offset_before [pin_offset $free $gated]
    set swaps [trim_clock $cells $::env(PAIR_TRIM_CELLS) [list pin_offset $free $gated] \
                   $::env(PAIR_PIN_TOLERANCE)]

    # A free pin beyond the pads' reach has its driver resized too, which
    # moves the pin's slew and so needs the flat timing that follows. One
    # still late by more than half a pad loses a pad, one as early gains
    # one, and the pads are then trimmed again.
    set driver_name clk_free_lane${number}_buf
    set driver [$block findInst $driver_name]
    unset_dont_touch [get_cells $driver_name]
    if {abs([pin_offset $free $gated]) > $::env(PAIR_PIN_TOLERANCE) && [lsearch -exact $cells $driver] < 0} {
        $driver setPlacementStatus PLACED
        lappend swaps {*}[trim_clock [concat $cells [list $driver]] $::env(PAIR_TRIM_CELLS) \
                              [list pin_offset $free $gated] $::env(PAIR_PIN_TOLERANCE)]
        lappend cells $driver
    }
    set offset [pin_offset $free $gated]
    set change ""
    set pads [lsearch -all -inline -glob [lmap inst $cells {$inst getName}] clk_pad_*]
    set pad [expr {[llength $pads] ? [$block findInst [lindex $pads end]] : "NULL"}]
    if {$pad ne "NULL" && $offset > [cell_delay $pad] / 2.0} {
        set input  [[$pad findITerm A] getNet]
        set output [[$pad findITerm Y] getNet]
        foreach iterm [$output getITerms] {
            if {$iterm ne [$pad findITerm Y]} {
                $iterm disconnect
                $iterm connect $input
            }
        }
        set change "removed [$pad getName]"
        lappend ::pair_nets $input
        set cells [lsearch -all -inline -not -exact $cells $pad]
        odb::dbInst_destroy $pad
        odb::dbNet_destroy $output
    } elseif {$offset < -$::env(PAIR_PAD_DELAY) / 2.0} {
        insert_buffer -buffer_cell [lindex $::env(PAIR_TRIM_CELLS) 0] \
            -load_pins [get_pins $driver_name/A] \
            -buffer_name clk_pad_lane${number}_free_routed_ \
            -net_name clk_pad_lane${number}_free_routed_net_
        foreach inst [$block getInsts] {
            if {[string match clk_pad_lane${number}_free_routed_* [$inst getName]]} {
                lappend cells $inst
                set change "added [$inst getName]"
            }
        }
    }
    if {$change ne ""} {
        lappend swaps {*}[trim_clock $cells $::env(PAIR_TRIM_CELLS) [list pin_offset $free $gated] \
                              $::env(PAIR_PIN_TOLERANCE)]
    }
    set_dont_touch [get_cells $driver_name]
    puts [format "clock_pair_routed: %s free pin from %+.1f to %+.1f ps off its aim, %s%d swaps %s" \
              $name $offset_before [pin_offset $free $gated] \
              [expr {$change ne "" ? "$change, " : ""}] [llength $swaps] [join $swaps ,]]
    lappend ::pair_cells {*}$cells
}
