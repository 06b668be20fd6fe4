# ==========================================================================
# eco_route.tcl    Metal-only route of the touched nets alone
# ==========================================================================

# A normal route also moves neighbours and clock trunks, whatever their wire
# type or dont_touch. Every other net is held as a special net whose special
# wires copy its own shapes. The session reads the patched database rather
# than its DEF, which put the supply pins first in the abstract.
read_db $::env(STAGE_IN)
set block [ord::get_db_block]
set report_dir [file dirname $::env(STAGE_OUT)]

set list [open $::env(ECO_NETS)]
set touched [dict create]
foreach name [split [string trim [read $list]] \n] {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        error "eco: no touched net $name"
    }
    dict set touched $name $net
}
close $list

# --------------------------------------------------------------------------
# Held nets
# --------------------------------------------------------------------------

# Each held net gets special wires with the rectangles and vias of its
# regular wire, which is detached meanwhile: the router also reads a special
# net's regular wire and counts each cut that lies twice as a short.
# Rectangles are STRIPE, so that the router takes them at their size and
# adds no end extension.
set held {}
set detached {}
set shape [odb::dbShape]
set shapes [odb::dbWireShapeItr]
foreach net [$block getNets] {
    if {[$net isSpecial] || [dict exists $touched [$net getName]]} {
        continue
    }
    lappend held $net
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        set swire [odb::dbSWire_create $net ROUTED]
        $shapes begin $wire
        while {[$shapes next $shape]} {
            if {[$shape isVia]} {
                lassign [$shape getViaXY] x y
                set via [$shape getTechVia]
                if {$via eq "NULL"} {
                    set via [$shape getVia]
                }
                odb::dbSBox_create $swire $via $x $y STRIPE
            } else {
                set direction [expr {[$shape getDX] >= [$shape getDY] ?
                                     $odb::dbSBox_HORIZONTAL : $odb::dbSBox_VERTICAL}]
                odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] \
                    [$shape xMax] [$shape yMax] STRIPE $direction
            }
        }
        $wire detach
        lappend detached $wire $net
    }
    $net setSpecial
}
puts "eco: [llength $held] nets held, [dict size $touched] to route"

# --------------------------------------------------------------------------
# Route
# --------------------------------------------------------------------------

set_routing_layers -signal $::env(ROUTING_LAYERS)
lassign [split $::env(ROUTING_LAYERS) -] bottom_layer top_layer

set cell_count [llength [$block getInsts]]

# --------------------------------------------------------------------------
# Detour boxes
# --------------------------------------------------------------------------

# Each box (x0 y0 x1 y1, um) blocks every routing layer of the route, so
# that a net rerouted for delay has to go around it. The boxes exist for
# this session alone and are removed before the database is written.
set tech [ord::get_db_tech]
set bottom_level [[$tech findLayer $bottom_layer] getRoutingLevel]
set top_level [[$tech findLayer $top_layer] getRoutingLevel]
set detours [expr {[info exists ::env(ECO_DETOURS)] ? $::env(ECO_DETOURS) : ""}]
if {[llength $detours] % 4 != 0} {
    error "eco: detour boxes are not groups of four numbers: $detours"
}
set blockages {}
foreach {x0 y0 x1 y1} $detours {
    foreach layer [$tech getLayers] {
        set level [$layer getRoutingLevel]
        if {$level >= $bottom_level && $level <= $top_level} {
            lappend blockages [odb::dbObstruction_create $block $layer \
                [ord::microns_to_dbu $x0] [ord::microns_to_dbu $y0] \
                [ord::microns_to_dbu $x1] [ord::microns_to_dbu $y1]]
        }
    }
    puts "eco: detour box ($x0 $y0) ($x1 $y1) on $bottom_layer-$top_layer"
}

# Global routing sees none of the held wiring, so a guide may cross a full
# gcell and leave the detour to the detailed route. Antennas are cured by
# layer jumps alone, since the ECO adds no diode.
global_route -congestion_report_file $report_dir/congestion.rpt -verbose
detailed_route -output_drc $report_dir/drc.rpt \
    -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
    -bridge_antennas -no_timing -verbose 1

if {[llength [$block getInsts]] != $cell_count} {
    error "eco: the route changed the cell count"
}

foreach blockage $blockages {
    odb::dbObstruction_destroy $blockage
}

# ASAP7's technology LEF has no antenna rules, so this check reads zero
# there; it stays to catch a kit that has them.
set antennas [check_antennas -report_file $report_dir/antenna.rpt]
puts "antenna violations: $antennas"

# --------------------------------------------------------------------------
# Held nets back to regular
# --------------------------------------------------------------------------

foreach net $held {
    foreach swire [$net getSWires] {
        odb::dbSWire_destroy $swire
    }
    $net clearSpecial
}
foreach {wire net} $detached {
    $wire attach $net
}

# The router's last check saw the detour boxes, which held wires cross, so
# its report is made again without them.
if {[llength $blockages]} {
    drt::check_drc -output_file $report_dir/drc.rpt
}

write_db  $::env(STAGE_OUT).odb
write_def $::env(STAGE_OUT).def

set report [open $report_dir/drc.rpt]
set markers [regexp -all -line {^violation type} [read $report]]
close $report
puts "router violations: $markers"
if {$markers + $antennas > 0} {
    error "eco: $markers router violations and $antennas antenna violations"
}
