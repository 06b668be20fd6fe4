# ==========================================================================
# spares.tcl    Spare cell groups, placed and fixed before placement
# ==========================================================================

# Reach is the Manhattan distance from any point of the standard cell area
# to the centre of the nearest group's box. Manhattan length is what a
# metal-only wire needs on layers of alternate direction. Over the SRAMs
# (obstructions to M4) and the lanes (to M6) such a wire has M5 to M7, and
# the keep-out, a corner block, never stands across a shortest path.

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]
set reach [expr {round(30 * $dbu)}]
if {[info exists ::env(SPARE_REACH)]} {
    set reach [expr {round($::env(SPARE_REACH) * $dbu)}]
}

proc overlaps {box boxes} {
    lassign $box x0 y0 x1 y1
    foreach other $boxes {
        lassign $other a0 b0 a1 b1
        if {$x0 < $a1 && $a0 < $x1 && $y0 < $b1 && $b0 < $y1} {
            return 1
        }
    }
    return 0
}

proc box_of {object} {
    set box [$object getBBox]
    list [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}

# --------------------------------------------------------------------------
# Group contents
# --------------------------------------------------------------------------

# The flop is a plain flop of the flow's flavour, so that the scan planner
# and the chain checks, which take every scan flop, leave it alone. The tie
# cell is the flow's own, and the gates are RVT, for leakage. Each list is
# one row of the group, lower row first.
set tie_master [lindex $::env(TIE_LOW) 0]
set tie_pin    [lindex $::env(TIE_LOW) 1]
regexp {_(ASAP7_\w+)$} $tie_master -> primary
set logic ASAP7_75t_R
set group_rows [list \
    [list flop DFFHQNx1_$primary flop DFFHQNx1_$primary tie $tie_master] \
    [list oa OA22x2_$logic ao AO22x1_$logic nand NAND2x1_$logic nand NAND2x1_$logic \
          nor NOR2x1_$logic nor NOR2x1_$logic inv INVx1_$logic inv INVx1_$logic \
          buf BUFx2_$logic]]

set group_width 0
foreach cells $group_rows {
    set width 0
    foreach {kind name} $cells {
        set master [$db findMaster $name]
        if {$master eq "NULL"} {
            error "spares: no master $name"
        }
        incr width [$master getWidth]
    }
    set group_width [expr {max($group_width, $width)}]
}

# --------------------------------------------------------------------------
# Rows, obstacles and the lane-pin channel
# --------------------------------------------------------------------------

set halo [expr {round($::env(MACRO_HALO) * $dbu)}]
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
}

# The area to cover loses the macros with their halos and the placement
# blockages. Groups also keep off obstructions on the cell layers.
set blocked {}
foreach inst $macros {
    lassign [box_of $inst] x0 y0 x1 y1
    lappend blocked [list [expr {$x0 - $halo}] [expr {$y0 - $halo}] \
                         [expr {$x1 + $halo}] [expr {$y1 + $halo}]]
}
foreach blockage [$block getBlockages] {
    lappend blocked [box_of $blockage]
}
set forbidden $blocked
foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[[$box getTechLayer] getName] in {M1 M2}} {
        lappend forbidden [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}

# The lane-pin channel runs between the lane stack (the macros furthest
# east) and the macro column just west of it, over the whole stack's
# height, since the lane pins run from its foot to its head.
set lane_west [tcl::mathfunc::max {*}[lmap inst $macros {lindex [box_of $inst] 0}]]
set column_east 0
foreach inst $macros {
    set x1 [lindex [box_of $inst] 2]
    if {$x1 < $lane_west} {
        set column_east [expr {max($column_east, $x1)}]
    }
}
set stack_y {}
foreach inst $macros {
    lassign [box_of $inst] x0 y0 x1 y1
    if {$x0 == $lane_west} {
        lappend stack_y $y0 $y1
    }
}
set channel [list $column_east [expr {[tcl::mathfunc::min {*}$stack_y] - $halo}] \
                 $lane_west [expr {[tcl::mathfunc::max {*}$stack_y] + $halo}]]
lappend forbidden $channel
puts [format "spares: lane-pin channel %.3f %.3f %.3f %.3f um" \
          {*}[lmap value $channel {expr {$value / double($dbu)}}]]

# Row segments as {x0 y0 x1 y1 site orient}, less the blocked spans
proc open_spans {x0 x1 y0 y1 blocked} {
    set spans [list [list $x0 $x1]]
    foreach box $blocked {
        lassign $box a0 b0 a1 b1
        if {$b0 >= $y1 || $b1 <= $y0} {
            continue
        }
        set next {}
        foreach span $spans {
            lassign $span s0 s1
            if {$a1 <= $s0 || $a0 >= $s1} {
                lappend next $span
                continue
            }
            if {$a0 > $s0} {
                lappend next [list $s0 $a0]
            }
            if {$a1 < $s1} {
                lappend next [list $a1 $s1]
            }
        }
        set spans $next
    }
    return $spans
}

set segments {}
set rows_at [dict create]
foreach row [$block getRows] {
    lassign [box_of $row] x0 y0 x1 y1
    set site [[$row getSite] getWidth]
    foreach span [open_spans $x0 $x1 $y0 $y1 $blocked] {
        set segment [list [lindex $span 0] $y0 [lindex $span 1] $y1 $site [$row getOrient] $x0]
        lappend segments $segment
        dict lappend rows_at $y0 $segment
    }
}
set row_height [expr {[lindex $segments 0 3] - [lindex $segments 0 1]}]
set core_y0 [[$block getCoreArea] yMin]

# Placed cells (taps, end caps) by row
set taken [dict create]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} {
        continue
    }
    lassign [box_of $inst] x0 y0 x1 y1
    for {set y $y0} {$y < $y1} {incr y $row_height} {
        dict lappend taken $y [list $x0 $x1]
    }
}

proc row_free {taken y x0 x1} {
    if {![dict exists $taken $y]} {
        return 1
    }
    foreach span [dict get $taken $y] {
        if {$x0 < [lindex $span 1] && [lindex $span 0] < $x1} {
            return 0
        }
    }
    return 1
}

# --------------------------------------------------------------------------
# Candidate places and the area to cover
# --------------------------------------------------------------------------

# A group takes two abutting rows. Candidates stand 20 sites apart, or at
# the next free site, along every second row pair. The area is sampled
# every 20 sites along every second row, at the row's middle.
set candidates {}
foreach lower $segments {
    lassign $lower x0 y0 x1 y1 site orient origin
    if {(($y0 - $core_y0) / $row_height) % 2 || ![dict exists $rows_at $y1]} {
        continue
    }
    foreach upper [dict get $rows_at $y1] {
        lassign $upper u0 - u1 - - - upper_origin
        if {($upper_origin - $origin) % $site} {
            continue
        }
        set left [expr {max($x0, $u0)}]
        set left [expr {$origin + (($left - $origin + $site - 1) / $site) * $site}]
        set right [expr {min($x1, $u1)}]
        set x $left
        set last ""
        while {$x + $group_width <= $right} {
            set box [list $x $y0 [expr {$x + $group_width}] [expr {$y1 + $row_height}]]
            if {[overlaps $box $forbidden] || ![row_free $taken $y0 $x [lindex $box 2]]
                || ![row_free $taken $y1 $x [lindex $box 2]]} {
                incr x $site
                continue
            }
            lappend candidates $box
            set last $x
            incr x [expr {20 * $site}]
        }

        # The place furthest east, which the steps can miss
        set x [expr {$origin + (($right - $group_width - $origin) / $site) * $site}]
        while {$last ne "" && $x > $last} {
            set box [list $x $y0 [expr {$x + $group_width}] [expr {$y1 + $row_height}]]
            if {![overlaps $box $forbidden] && [row_free $taken $y0 $x [lindex $box 2]]
                && [row_free $taken $y1 $x [lindex $box 2]]} {
                lappend candidates $box
                break
            }
            incr x -$site
        }
    }
}

set samples {}
foreach segment $segments {
    lassign $segment x0 y0 x1 y1 site
    if {(($y0 - $core_y0) / $row_height) % 2} {
        continue
    }
    set step [expr {20 * $site}]
    for {set x [expr {$x0 + $step / 2}]} {$x < $x1} {incr x $step} {
        lappend samples [list $x [expr {($y0 + $y1) / 2}]]
    }
}
puts "spares: [llength $candidates] candidate places, [llength $samples] samples"

# --------------------------------------------------------------------------
# Choice of groups
# --------------------------------------------------------------------------

# Greedy cover: each group goes where it reaches the most samples not yet
# reached. A sample stands for points up to half a step away along the
# row and a row pair across, and the exact measure below overstates by up
# to a row, so the choice works to a reach shortened by that much.
proc center {box} {
    lassign $box x0 y0 x1 y1
    list [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]
}

proc choose_groups {candidates samples reach} {
    set bucket 5000
    set by_bucket [dict create]
    set index 0
    foreach sample $samples {
        lassign $sample x y
        dict lappend by_bucket "[expr {$x / $bucket}],[expr {$y / $bucket}]" $index
        incr index
    }
    set span [expr {$reach / $bucket + 1}]
    set reaches {}
    set reached_by [lrepeat [llength $samples] {}]
    set index 0
    foreach box $candidates {
        lassign [center $box] cx cy
        set bx [expr {$cx / $bucket}]
        set by [expr {$cy / $bucket}]
        set list {}
        for {set i [expr {$bx - $span}]} {$i <= $bx + $span} {incr i} {
            for {set j [expr {$by - $span}]} {$j <= $by + $span} {incr j} {
                if {![dict exists $by_bucket $i,$j]} {
                    continue
                }
                foreach sample [dict get $by_bucket $i,$j] {
                    lassign [lindex $samples $sample] x y
                    if {abs($x - $cx) + abs($y - $cy) <= $reach} {
                        lappend list $sample
                        lset reached_by $sample end+1 $index
                    }
                }
            }
        }
        lappend reaches $list
        incr index
    }

    set gain [lmap list $reaches {llength $list}]
    set open [lrepeat [llength $samples] 1]
    set left [llength $samples]
    set chosen {}
    while {$left > 0} {
        set best -1
        set best_gain 0
        set index 0
        foreach value $gain {
            if {$value > $best_gain} {
                set best $index
                set best_gain $value
            }
            incr index
        }
        if {$best < 0} {
            error "spares: $left samples are out of reach of every place"
        }
        set box [lindex $candidates $best]
        lappend chosen $best
        foreach sample [lindex $reaches $best] {
            if {![lindex $open $sample]} {
                continue
            }
            lset open $sample 0
            incr left -1
            foreach other [lindex $reached_by $sample] {
                lset gain $other [expr {[lindex $gain $other] - 1}]
            }
        }
        # Candidates that overlap the new group are dropped.
        set index 0
        foreach other $candidates {
            if {[overlaps $other [list $box]]} {
                lset gain $index -1
            }
            incr index
        }
    }

    # A group whose samples all lie in reach of others is dropped, the
    # latest chosen first.
    set reached [lrepeat [llength $samples] 0]
    foreach index $chosen {
        foreach sample [lindex $reaches $index] {
            lset reached $sample [expr {[lindex $reached $sample] + 1}]
        }
    }
    set kept {}
    foreach index [lreverse $chosen] {
        set needed 0
        foreach sample [lindex $reaches $index] {
            if {[lindex $reached $sample] < 2} {
                set needed 1
                break
            }
        }
        if {$needed} {
            lappend kept $index
            continue
        }
        foreach sample [lindex $reaches $index] {
            lset reached $sample [expr {[lindex $reached $sample] - 1}]
        }
    }
    return [lmap index $kept {lindex $candidates $index}]
}

# Farthest point of a row segment from every group centre, as
# {distance x y}. Along the row the distance to group g is |x - gx| + c
# with c the distance to the row edge further from gy, so it is exact
# along x and overstates by less than a row height. The lower envelope is
# walked between the group abscissas, from both sides at once.
proc farthest {x0 x1 y0 y1 centers} {
    set groups {}
    foreach center $centers {
        lassign $center gx gy
        lappend groups [list $gx [expr {max(abs($y0 - $gy), abs($y1 - $gy))}]]
    }
    set groups [lsort -integer -index 0 $groups]
    set count [llength $groups]
    set inf 1e18
    set prefix {}
    set best $inf
    foreach group $groups {
        lassign $group gx c
        set best [expr {min($best, $c - $gx)}]
        lappend prefix $best
    }
    set suffix [lrepeat $count $inf]
    set best $inf
    for {set i [expr {$count - 1}]} {$i >= 0} {incr i -1} {
        lassign [lindex $groups $i] gx c
        set best [expr {min($best, $c + $gx)}]
        lset suffix $i $best
    }
    set points [list $x0]
    foreach group $groups {
        set gx [lindex $group 0]
        if {$gx > $x0 && $gx < $x1} {
            lappend points $gx
        }
    }
    lappend points $x1
    set worst [list -1 $x0 $y0]
    set split 0
    foreach p [lrange $points 0 end-1] q [lrange $points 1 end] {
        while {$split < $count && [lindex $groups $split 0] <= $p} {
            incr split
        }
        set a [expr {$split > 0 ? [lindex $prefix [expr {$split - 1}]] : $inf}]
        set b [expr {$split < $count ? [lindex $suffix $split] : $inf}]
        set x [expr {($b - $a) / 2.0}]
        set x [expr {min(max($x, $p), $q)}]
        set value [expr {min($x + $a, $b - $x)}]
        if {$value > [lindex $worst 0]} {
            set worst [list $value $x [expr {($y0 + $y1) / 2}]]
        }
    }
    return $worst
}

proc worst_point {segments centers} {
    set worst {-1 0 0}
    foreach segment $segments {
        lassign $segment x0 y0 x1 y1
        set point [farthest $x0 $x1 $y0 $y1 $centers]
        if {[lindex $point 0] > [lindex $worst 0]} {
            set worst $point
        }
    }
    return $worst
}

set sample_error [expr {20 * [lindex $segments 0 4] + 2 * $row_height}]
set chosen [choose_groups $candidates $samples [expr {$reach - $sample_error}]]

# A point that the samples missed gets a group of its own, at the nearest
# free candidate.
while 1 {
    set worst [worst_point $segments [lmap box $chosen {center $box}]]
    lassign $worst distance wx wy
    if {$distance <= $reach} {
        break
    }
    set nearest {}
    set nearest_distance 1e18
    foreach box $candidates {
        lassign [center $box] cx cy
        set d [expr {abs($cx - $wx) + abs($cy - $wy)}]
        if {$d < $nearest_distance && ![overlaps $box $chosen]} {
            set nearest $box
            set nearest_distance $d
        }
    }
    if {$nearest eq ""} {
        error "spares: no free place near [expr {$wx / double($dbu)}] [expr {$wy / double($dbu)}]"
    }
    puts [format "spares: %.2f um at %.2f %.2f, group added" \
              {*}[lmap value $worst {expr {$value / double($dbu)}}]]
    lappend chosen $nearest
}

# Groups numbered from the south-west, row by row
set chosen [lsort -command {apply {{a b} {
    expr {[lindex $a 1] != [lindex $b 1] ? [lindex $a 1] - [lindex $b 1] : [lindex $a 0] - [lindex $b 0]}
}}} $chosen]

# --------------------------------------------------------------------------
# Cells
# --------------------------------------------------------------------------

# Every input of a group, the flop's clock included, is held by the
# group's TIELO, and every output stays open. FIRM (FIXED in the DEF)
# keeps the placers off them, and dont_touch keeps repair and resizing off
# the cells and the tie nets.
set table [open $::env(SPARE_TABLE) w]
puts $table "# Spare cell groups, written by flow/spares.tcl"
puts $table "group\tx\ty\tcells"
set number 0
set cell_count 0
set cell_area 0
foreach box $chosen {
    set group [format g%02d $number]
    incr number
    lassign $box x0 y0
    set tie_net [odb::dbNet_create $block spare_${group}_tie]
    set count [dict create]
    set names {}
    set y $y0
    foreach cells $group_rows {
        set orient [lindex [dict get $rows_at $y] 0 5]
        foreach segment [dict get $rows_at $y] {
            if {[lindex $segment 0] <= $x0 && $x0 < [lindex $segment 2]} {
                set orient [lindex $segment 5]
            }
        }
        set x $x0
        foreach {kind name} $cells {
            set master [$db findMaster $name]
            dict incr count $kind
            set inst [odb::dbInst_create $block $master spare_${group}_$kind[dict get $count $kind]]
            $inst setOrient $orient
            $inst setLocation $x $y
            $inst setPlacementStatus FIRM
            foreach iterm [$inst getITerms] {
                set mterm [$iterm getMTerm]
                if {[$mterm getSigType] ni {SIGNAL CLOCK}} {
                    continue
                }
                if {$kind eq "tie" && [$mterm getName] eq $tie_pin} {
                    $iterm connect $tie_net
                } elseif {[$mterm getIoType] eq "INPUT"} {
                    $iterm connect $tie_net
                }
            }
            lappend names [$inst getName]
            incr x [$master getWidth]
            incr cell_count
            set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight]}]
        }
        incr y $row_height
    }
    set_dont_touch [get_cells $names]
    set_dont_touch [get_nets [$tie_net getName]]
    lassign [center $box] cx cy
    puts $table [format "%s\t%.3f\t%.3f\t%s" $group [expr {$cx / double($dbu)}] \
                     [expr {$cy / double($dbu)}] [join $names ,]]
}
close $table
global_connect

set worst [worst_point $segments [lmap box $chosen {center $box}]]
puts [format "spares: %d groups, %d cells, %.3f um2, farthest point %.2f um away at %.2f %.2f" \
          [llength $chosen] $cell_count [expr {$cell_area / double($dbu) / $dbu}] \
          {*}[lmap value $worst {expr {$value / double($dbu)}}]]
