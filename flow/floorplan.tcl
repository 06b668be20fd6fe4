# ==========================================================================
# floorplan.tcl    Outline, rows, macros, pins, keep-out and taps
# ==========================================================================

source $::env(FLOW_DIR)/load.tcl
source $::env(OUTLINE_TCL)

# --------------------------------------------------------------------------
# Outline and tracks
# --------------------------------------------------------------------------

initialize_floorplan -die_area $die_area -core_area $core_area \
    -site $::env(SITE)
source $::env(TRACKS_TCL)

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# --------------------------------------------------------------------------
# Keep-out
# --------------------------------------------------------------------------

# Rows under the keep-out are cut back to its east edge, and the area is
# closed to cells and to routing on every signal layer. The cut reaches one
# row further, whose rail would lie on the blocked edge.
if {[info exists keepout_area]} {
    lassign [lmap value $keepout_area {expr {round($value * $dbu)}}] \
        keep_x0 keep_y0 keep_x1 keep_y1
    set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
    set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
    foreach row [$block getRows] {
        set box [$row getBBox]
        if {[$box yMin] > $keep_y1 || [$box xMin] >= $keep_x1} {
            continue
        }
        set name   [$row getName]
        set site   [$row getSite]
        set orient [$row getOrient]
        set y      [$box yMin]
        set x_end  [$box xMax]
        odb::dbRow_destroy $row
        set x_start [expr {int(ceil(double($keep_x1 + $row_height) / $site_width)) * $site_width}]
        set sites   [expr {($x_end - $x_start) / $site_width}]
        odb::dbRow_create $block $name $site $x_start $y $orient HORIZONTAL \
            $sites $site_width
    }

    odb::dbBlockage_create $block $keep_x0 $keep_y0 $keep_x1 $keep_y1
    set tech [ord::get_db_tech]
    foreach layer_name $::env(KEEPOUT_LAYERS) {
        odb::dbObstruction_create $block [$tech findLayer $layer_name] \
            $keep_x0 $keep_y0 $keep_x1 $keep_y1
    }
}

# --------------------------------------------------------------------------
# Macros
# --------------------------------------------------------------------------

if {[info exists ::env(MACRO_TCL)]} {
    source $::env(MACRO_TCL)
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            $inst setPlacementStatus FIRM
        }
    }
}

# --------------------------------------------------------------------------
# Pins
# --------------------------------------------------------------------------

source $::env(PINS_TCL)

# --------------------------------------------------------------------------
# Taps
# --------------------------------------------------------------------------

tapcell -distance $::env(TAP_DISTANCE) \
    -tapcell_master $::env(TAP_CELL) -endcap_master $::env(TAP_CELL) \
    -halo_width_x $::env(MACRO_HALO) -halo_width_y $::env(MACRO_HALO)

stage_hook floorplan
source $::env(FLOW_DIR)/save.tcl
