# ==========================================================================
# scan_stitch.tcl    Chain and scan enable edits from the planner
# ==========================================================================

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]

array set instance_by_name {}
set new_nets 0
foreach inst [$block getInsts] {
    set instance_by_name([string map {\\ {}} [$inst getName]]) $inst
}

# A net is named directly, or as @port:NAME (the net of a port) or as
# @qn:INSTANCE (the net on a flop's QN, made if the flop has none).
proc edit_net {reference} {
    upvar block block instance_by_name instance_by_name new_nets new_nets
    if {[regexp {^@port:(.+)$} $reference -> port]} {
        set bterm [$block findBTerm $port]
        set net [$bterm getNet]
        if {$net eq "NULL"} {
            set net [odb::dbNet_create $block $port]
            $bterm connect $net
        }
        return $net
    }
    if {[regexp {^@qn:(.+)$} $reference -> name]} {
        set iterm [$instance_by_name($name) findITerm QN]
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            set net [odb::dbNet_create $block scan_link[incr new_nets]]
            $iterm connect $net
        }
        return $net
    }
    set net [$block findNet $reference]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $reference]
    }
    return $net
}

set edits [open $::env(SCAN_EDITS)]
while {[gets $edits line] >= 0} {
    set words [split $line \t]
    switch [lindex $words 0] {
        buffer {
            lassign $words - name cell x y input output
            set inst [odb::dbInst_create $block [$db findMaster $cell] $name]
            $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
            $inst setPlacementStatus PLACED
            [$inst findITerm A] connect [edit_net $input]
            [$inst findITerm Y] connect [edit_net $output]
        }
        pin {
            lassign $words - name pin net
            [$instance_by_name($name) findITerm $pin] connect [edit_net $net]
        }
        port {
            lassign $words - port net
            set bterm [$block findBTerm $port]
            set old [$bterm getNet]
            $bterm disconnect
            $bterm connect [edit_net $net]
            # The RTL ties scan outputs low; a tie left driving nothing goes.
            if {$old ne "NULL" && [llength [$old getBTerms]] == 0
                && [llength [$old getITerms]] == 1} {
                set tie [[lindex [$old getITerms] 0] getInst]
                if {[string match TIELO* [[$tie getMaster] getName]]} {
                    odb::dbInst_destroy $tie
                    odb::dbNet_destroy $old
                }
            }
        }
    }
}
close $edits
global_connect
