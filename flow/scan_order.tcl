# ==========================================================================
# scan_order.tcl    Scan chains re-ordered by clock arrival
# ==========================================================================

source $::env(FLOW_DIR)/load.tcl
source $::env(FLOW_DIR)/clock_procs.tcl
set_wire_rc -clock -layer $::env(CLOCK_LAYER)
estimate_parasitics -placement

set block [ord::get_db_block]
set step  $::env(SCAN_ORDER_STEP)

# --------------------------------------------------------------------------
# Branches and chains
# --------------------------------------------------------------------------

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

# The clock gate that a register's clock passes, or free
proc clock_branch {inst} {
    set net [[$inst findITerm CLK] getNet]
    while {$net ne "NULL"} {
        set driver [driver_of $net]
        if {$driver eq "NULL"} {
            return free
        }
        set cell [$driver getInst]
        if {[string match ICG* [[$cell getMaster] getName]]} {
            return [$cell getName]
        }
        if {![is_repeater $cell]} {
            return free
        }
        set net [[$cell findITerm A] getNet]
    }
    return free
}

# The SI pin that a net feeds, if any, through port buffers
proc scan_load {net} {
    foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getName] eq "SI"} {
            return $iterm
        }
    }
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![$iterm isOutputSignal] && [is_repeater $inst]} {
            set load [scan_load [[output_iterm $inst] getNet]]
            if {$load ne "NULL"} {
                return $load
            }
        }
    }
    return NULL
}

# What a chain's last QN drives toward its scan_out port: the port itself,
# or the input of the port's buffer
proc out_sink {bterm} {
    set net [$bterm getNet]
    set driver [driver_of $net]
    if {$driver ne "NULL" && [is_repeater [$driver getInst]]} {
        return [list iterm [[$driver getInst] findITerm A]]
    }
    return [list bterm $bterm]
}

proc qn_net {inst} {
    [$inst findITerm QN] getNet
}

# Each chain from its scan_in port through SI and QN to its scan_out port
array set chain_members {}
foreach bterm [$block getBTerms] {
    if {![regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> number]} {
        continue
    }
    set load [scan_load [$bterm getNet]]
    if {$load eq "NULL"} {
        continue
    }
    set members {}
    while {$load ne "NULL"} {
        set inst [$load getInst]
        if {![string match SDF* [[$inst getMaster] getName]]} {
            error "scan_order: chain $number reaches [$inst getName], not a scan flop"
        }
        lappend members $inst
        if {[llength $members] > 100000} {
            error "scan_order: chain $number does not end"
        }
        set load [scan_load [qn_net $inst]]
    }
    set chain_members($number) $members
}

# --------------------------------------------------------------------------
# Order
# --------------------------------------------------------------------------

# A link whose capturing register is clocked later than its launching one
# needs hold for the difference. Within each run of one branch the flops go
# latest first, in steps of SCAN_ORDER_STEP ps, and keep their placed order
# inside a step, so that the chain still walks the region step by step.
proc positive_links {members} {
    set count 0
    set worst 0.0
    foreach previous [lrange $members 0 end-1] inst [lrange $members 1 end] {
        set skew [expr {[late_arrival [$inst findITerm CLK]]
                        - [late_arrival [$previous findITerm CLK]]}]
        if {$skew > 0.0} {
            incr count
            set worst [expr {max($worst, $skew)}]
        }
    }
    list $count $worst
}

set report [open [file dirname $::env(STAGE_OUT)]/scan_order.tsv w]
puts $report "chain\tflops\truns\tpositive_before\tworst_before_ps\tpositive_after\tworst_after_ps"
set record [open [file dirname $::env(STAGE_OUT)]/scan_edits.tsv w]
set dbu [$block getDbUnitsPerMicron]
set wire_before 0.0
set wire_after  0.0

proc link_length {a b} {
    set first  [$a getLocation]
    set second [$b getLocation]
    expr {abs([lindex $first 0] - [lindex $second 0]) + abs([lindex $first 1] - [lindex $second 1])}
}

foreach number [lsort -integer [array names chain_members]] {
    set members $chain_members($number)
    lassign [positive_links $members] before_count before_worst

    set runs {}
    set run {}
    set run_branch ""
    foreach inst $members {
        set branch [clock_branch $inst]
        if {$branch ne $run_branch && [llength $run]} {
            lappend runs $run
            set run {}
        }
        set run_branch $branch
        lappend run $inst
    }
    lappend runs $run

    set ordered {}
    foreach run $runs {
        set keyed {}
        set index 0
        foreach inst $run {
            set level [expr {int(floor([late_arrival [$inst findITerm CLK]] / $step))}]
            lappend keyed [list [expr {-$level}] $index $inst]
            incr index
        }
        set sorted [lsort -integer -index 0 [lsort -integer -index 1 $keyed]]
        foreach entry $sorted {
            lappend ordered [lindex $entry 2]
        }
    }

    foreach previous [lrange $members 0 end-1] inst [lrange $members 1 end] {
        set wire_before [expr {$wire_before + [link_length $previous $inst]}]
    }
    foreach previous [lrange $ordered 0 end-1] inst [lrange $ordered 1 end] {
        set wire_after [expr {$wire_after + [link_length $previous $inst]}]
    }

    # Rewire: every SI leaves its net first, then joins its new source.
    set in_net [[[lindex $members 0] findITerm SI] getNet]
    lassign [out_sink [$block findBTerm scan_out\[$number\]]] out_kind out_pin
    foreach inst $members {
        [$inst findITerm SI] disconnect
    }
    $out_pin disconnect
    set source $in_net
    set source_name "@port:scan_in\[$number\]"
    foreach inst $ordered {
        [$inst findITerm SI] connect $source
        puts $record "pin\t[string map {\\ {}} [$inst getName]]\tSI\t$source_name"
        set source [qn_net $inst]
        if {$source eq "NULL"} {
            set source [odb::dbNet_create $block scan_order_[string map {. _} [$inst getName]]]
            [$inst findITerm QN] connect $source
        }
        set source_name "@qn:[string map {\\ {}} [$inst getName]]"
    }
    $out_pin connect $source

    # A flop's QN net that served only the chain and now feeds nothing goes.
    foreach inst $members {
        set net [qn_net $inst]
        if {$net ne "NULL" && [llength [$net getBTerms]] == 0 && [llength [$net getITerms]] == 1} {
            [$inst findITerm QN] disconnect
            odb::dbNet_destroy $net
        }
    }

    lassign [positive_links $ordered] after_count after_worst
    puts $report [format "%d\t%d\t%d\t%d\t%.1f\t%d\t%.1f" $number [llength $members] \
                      [llength $runs] $before_count $before_worst $after_count $after_worst]
    puts [format "scan_order: chain %d, %d flops in %d runs, later captures %d (worst %.1f ps) before, %d (worst %.1f ps) after" \
              $number [llength $members] [llength $runs] $before_count $before_worst \
              $after_count $after_worst]
}
close $report
close $record
puts [format "scan_order: chain wire %.0f um before, %.0f um after, by cell places" \
          [expr {$wire_before / $dbu}] [expr {$wire_after / $dbu}]]

source $::env(FLOW_DIR)/save.tcl
