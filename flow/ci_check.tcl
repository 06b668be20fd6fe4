# ==========================================================================
# ci_check.tcl    Constraint, macro and supply checks of a placement
# ==========================================================================

set_thread_count $::env(PNR_THREADS)
read_db $::env(STAGE_IN)
foreach lib [concat $::env(LIB_FILES) $::env(MACRO_LIBS)] {
    read_liberty $lib
}

set faults {}
file mkdir [file dirname $::env(STAGE_OUT)]

# --------------------------------------------------------------------------
# Constraints that match nothing
# --------------------------------------------------------------------------

# Each object query of the SDC is wrapped, and every pattern that it names
# is looked up alone, so that a list with one dead name is caught too.
set empty_queries {}
foreach query {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
    rename $query sdc_$query
    proc $query {args} [string map [list QUERY $query] {
        set patterns {}
        set options {}
        set by_objects 0
        for {set index 0} {$index < [llength $args]} {incr index} {
            set word [lindex $args $index]
            if {$word in {-of_objects -filter}} {
                set by_objects [expr {$by_objects || $word eq "-of_objects"}]
                lappend options $word [lindex $args [incr index]]
            } elseif {[string match -* $word]} {
                lappend options $word
            } else {
                lappend patterns {*}$word
            }
        }
        if {!$by_objects} {
            foreach pattern $patterns {
                if {[llength [sdc_QUERY -quiet {*}$options $pattern]] == 0} {
                    lappend ::empty_queries "QUERY $pattern"
                }
            }
        }
        return [sdc_QUERY {*}$args]
    }]
}
read_sdc $::env(SDC_FILE)
foreach query $empty_queries {
    lappend faults "constraint matches nothing: $query"
}

# --------------------------------------------------------------------------
# Unconstrained endpoints and ports
# --------------------------------------------------------------------------

source $::env(RC_TCL)
estimate_parasitics -placement
set setup_report $::env(STAGE_OUT).check_setup.rpt
check_setup -verbose -unconstrained_endpoints -no_input_delay -no_output_delay \
    -no_clock -generated_clocks -loops > $setup_report
set report [open $setup_report]
foreach line [split [read $report] \n] {
    if {[string match Warning:* $line]} {
        lappend faults "timing: [string range $line 9 end]"
    }
}
close $report

# --------------------------------------------------------------------------
# Macros
# --------------------------------------------------------------------------

set block [ord::get_db_block]
set die   [$block getDieArea]
set core  [$block getCoreArea]
set grid  [[ord::get_db_tech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set name [$inst getName]
    set box  [$inst getBBox]
    if {![$inst isPlaced]} {
        lappend faults "macro $name is not placed"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
        [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend faults "macro $name lies outside the core"
    }
    lassign [$inst getOrigin] x y
    if {$x % $grid || $y % $grid} {
        lappend faults "macro $name is off the manufacturing grid"
    }
    foreach other $macros {
        set other_box [$other getBBox]
        if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
            [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
            lappend faults "macro $name overlaps [$other getName]"
        }
    }
    lappend macros $inst
}

# --------------------------------------------------------------------------
# Supplies
# --------------------------------------------------------------------------

set open_supplies 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            incr open_supplies
            if {$open_supplies <= 10} {
                lappend faults "supply pin [$inst getName]/[[$iterm getMTerm] getName] is unconnected"
            }
        }
    }
}
foreach net_name {VDD VSS} {
    if {[catch {check_power_grid -net $net_name \
                    -error_file $::env(STAGE_OUT).$net_name.grid.rpt} message]} {
        lappend faults "supply net $net_name: $message"
    }
}

# --------------------------------------------------------------------------
# Verdict
# --------------------------------------------------------------------------

set out [open $::env(STAGE_OUT).faults.txt w]
foreach fault $faults {
    puts $out $fault
    puts "ci check: $fault"
}
close $out
if {[llength $faults]} {
    puts "ci check: FAIL, [llength $faults] faults"
    exit 1
}
puts "ci check: PASS"
