# ==========================================================================
# clock_top.tcl    Clock trunk, regional gates and trees of the top
# ==========================================================================

source $::env(FLOW_DIR)/load.tcl
source $::env(FLOW_DIR)/clock_procs.tcl
set_routing_layers -signal $::env(ROUTING_LAYERS)
set_wire_rc -clock -layer $::env(CLOCK_LAYER)

set block [ord::get_db_block]

proc um {value} {
    expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}
}

proc center {object} {
    set box [$object getBBox]
    list [um [expr {([$box xMin] + [$box xMax]) / 2}]] \
         [um [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# --------------------------------------------------------------------------
# Floorplan
# --------------------------------------------------------------------------

set core_box   [$block getCoreArea]
set core_y0    [um [$core_box yMin]]
set row_height [um [[[lindex [$block getRows] 0] getSite] getHeight]]

set clock_port [$block findBTerm clk_core]
lassign [center $clock_port] port_x port_y

# The keep-out is the placement blockage at the die's south-west corner.
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if {[$box xMin] == 0 && [$box yMin] == 0} {
        set keep_x1 [um [$box xMax]]
        set keep_y1 [um [$box yMax]]
    }
}

# Cells of the trunk keep clear of the keep-out and of every macro with its
# halo.
set halo $::env(MACRO_HALO)
set ::blocked [list [list 0 0 [expr {$keep_x1 + $row_height}] [expr {$keep_y1 + $row_height}]]]
set lanes {}
set sram_east 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} {
        continue
    }
    set box [$inst getBBox]
    lappend ::blocked [list [expr {[um [$box xMin]] - $halo}] [expr {[um [$box yMin]] - $halo}] \
                            [expr {[um [$box xMax]] + $halo}] [expr {[um [$box yMax]] + $halo}]]
    if {[$master findMTerm clk_core_free] ne "NULL"} {
        lappend lanes $inst
    } else {
        set sram_east [expr {max($sram_east, [um [$box xMax]] + $halo)}]
    }
}
set lanes [lsort -command {apply {{a b} {
    expr {[[$a getBBox] yMin] - [[$b getBBox] yMin]}
}}} $lanes]

# The lane branches run north in the channel between the frame SRAM
# column and the lane strips.
set lane_west [expr {[um [[[lindex $lanes 0] getBBox] xMin]] - $halo}]
set channel_mid [expr {($sram_east + $lane_west) / 2.0}]
set channel_x [expr {$channel_mid - 1.0}]
set spine_x   [expr {$channel_mid + 1.0}]
puts [format "clock_top: clk_core at %.2f %.2f, keep-out to %.2f %.2f, channel at x %.2f" \
          $port_x $port_y $keep_x1 $keep_y1 $channel_mid]

# --------------------------------------------------------------------------
# Gates and their enable registers
# --------------------------------------------------------------------------

set gates {}
foreach iterm [[$clock_port getNet] getITerms] {
    if {[string match ICG* [[[$iterm getInst] getMaster] getName]]} {
        lappend gates [$iterm getInst]
    }
}

# The generated clock clk_cfg names the divider gate. Each lane gate is
# the one whose output reaches that lane's clk_core pin, and the gate left
# over drives the calibration region.
set divider_pin [lindex [get_property [get_clocks clk_cfg] sources] 0]
set divider [$block findInst [get_full_name [get_property $divider_pin instance]]]
array set lane_gate {}
foreach gate $gates {
    set gated_net [[$gate findITerm GCLK] getNet]
    foreach iterm [$gated_net getITerms] {
        if {[lsearch -exact $lanes [$iterm getInst]] >= 0} {
            set lane_gate([[$iterm getInst] getName]) $gate
        }
    }
}
foreach gate $gates {
    if {$gate ne $divider && [lsearch -exact [array get lane_gate] $gate] < 0} {
        set calib_gate $gate
    }
}

# The enable register of a gate, and the inverter that its QN drives
proc enable_cells {gate} {
    set cells {}
    set net [[$gate findITerm ENA] getNet]
    while {1} {
        set driver NULL
        foreach iterm [$net getITerms] {
            if {[$iterm getIoType] eq "OUTPUT"} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "NULL"} {
            error "enable_cells: [$gate getName] has no enable register"
        }
        lappend cells $driver
        if {![is_repeater $driver]} {
            return $cells
        }
        set net [[$driver findITerm A] getNet]
    }
}

# --------------------------------------------------------------------------
# Root and gate cluster
# --------------------------------------------------------------------------

# The root buffer sits just north of the clk_core pin. The gates follow in
# two tiers to its east, lanes in order, then calibration and the divider,
# each with its enable register and inverter on the row above it.
proc place_cell {inst x y} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $inst setPlacementStatus PLACED
}

proc make_buffer {name cell x y in_net out_name} {
    set block [ord::get_db_block]
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $cell] $name]
    set out  [odb::dbNet_create $block $out_name]
    $out setSigType CLOCK
    [$inst findITerm A] connect $in_net
    [$inst findITerm Y] connect $out
    place_cell $inst $x $y
    lappend ::trunk_cells $inst
    return $inst
}

set ::trunk_cells {}
set root_x [expr {max($port_x, $keep_x1 + 2 * $row_height)}]
set root_y [expr {$core_y0 + $row_height}]
set core_net [$clock_port getNet]
set root [make_buffer clk_core_root_buf $::env(CLOCK_ROOT_BUFFER) $root_x $root_y \
              $core_net clk_core_root]
set root_net [[$root findITerm Y] getNet]

set ordered_gates [concat [lmap lane $lanes {set lane_gate([$lane getName])}] \
                       [list $calib_gate $divider]]
set index 0
foreach gate $ordered_gates {
    set column [expr {$index % 5}]
    set tier   [expr {$index / 5}]
    set x [expr {$root_x + 4.0 + 4.0 * $column}]
    set y [expr {$root_y + 5 * $row_height * $tier}]
    place_cell $gate $x $y
    set offset 0.0
    foreach cell [enable_cells $gate] {
        place_cell $cell [expr {$x + $offset}] [expr {$y + $row_height}]
        set offset [expr {$offset + 1.6}]
    }
    [$gate findITerm CLK] disconnect
    [$gate findITerm CLK] connect $root_net
    lappend ::trunk_cells $gate
    incr index
}

# --------------------------------------------------------------------------
# Sinks off the trunk
# --------------------------------------------------------------------------

# SRAM clock pins come off before the trees are built and go onto the
# register tree afterwards, so that the tree builder does not put them on
# a macro tree of their own ahead of the registers.
array set sram_group {}
foreach gate $gates {
    set gated_net [[$gate findITerm GCLK] getNet]
    foreach iterm [$gated_net getITerms] {
        set master [[$iterm getInst] getMaster]
        if {[$master isBlock] && [$master findMTerm clk_core_free] eq "NULL"} {
            lappend sram_group([$gate getName]) $iterm
            $iterm disconnect
        }
    }
}

array set lane_pin {}
array set free_pin {}
foreach lane $lanes {
    set lane_pin([$lane getName]) [$lane findITerm clk_core]
    set free_pin([$lane getName]) [$lane findITerm clk_core_free]
    $lane_pin([$lane getName]) disconnect
    $free_pin([$lane getName]) disconnect
}

# --------------------------------------------------------------------------
# Trunk
# --------------------------------------------------------------------------

proc is_blocked {x y} {
    foreach box $::blocked {
        lassign $box x0 y0 x1 y1
        if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
            return 1
        }
    }
    return 0
}

proc path_point {path s} {
    foreach {x0 y0} [lrange $path 0 end-2] {x1 y1} [lrange $path 2 end] {
        set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
        if {$s <= $length || $x1 eq [lindex $path end-1] && $y1 eq [lindex $path end]} {
            set t [expr {$length > 0 ? min(1.0, $s / $length) : 0.0}]
            return [list [expr {$x0 + $t * ($x1 - $x0)}] [expr {$y0 + $t * ($y1 - $y0)}]]
        }
        set s [expr {$s - $length}]
    }
}

proc path_length {path} {
    set total 0.0
    foreach {x0 y0} [lrange $path 0 end-2] {x1 y1} [lrange $path 2 end] {
        set total [expr {$total + abs($x1 - $x0) + abs($y1 - $y0)}]
    }
    return $total
}

# The point s microns along a path, moved on along it, or back, until it
# is clear of every blocked area
proc clear_point {path s} {
    set length [path_length $path]
    set s [expr {min(max($s, 0.0), $length)}]
    foreach direction {1 -1} {
        for {set shift 0.0} {$shift <= $length} {set shift [expr {$shift + 0.5}]} {
            set at [expr {$s + $direction * $shift}]
            if {$at < 0 || $at > $length} {
                break
            }
            set point [path_point $path $at]
            if {![is_blocked {*}$point]} {
                return $point
            }
        }
    }
    error "clear_point: no free place near $s um on the path $path"
}

# A chain of trunk buffers spaced evenly along the path, at most a step
# apart, the first at its start and the last at its end. Returns the
# buffers in order.
proc build_branch {name net path} {
    set length  [path_length $path]
    set count   [expr {max(1, int(ceil($length / $::env(CLOCK_TRUNK_STEP))))}]
    set buffers {}
    for {set k 0} {$k <= $count} {incr k} {
        lassign [clear_point $path [expr {$length * $k / $count}]] x y
        set buffer [make_buffer ${name}_$k $::env(CLOCK_TRUNK_BUFFER) $x $y \
                        $net ${name}_$k]
        set net [[$buffer findITerm Y] getNet]
        lappend buffers $buffer
    }
    return $buffers
}

proc branch_end {buffers} {
    [[lindex $buffers end] findITerm Y] getNet
}

proc gate_output {gate} {
    set iterm [$gate findITerm GCLK]
    set leaf  [$iterm getNet]
    $iterm disconnect
    set trunk [odb::dbNet_create [ord::get_db_block] [$gate getName]_out]
    $trunk setSigType CLOCK
    $iterm connect $trunk
    list $trunk $leaf
}

proc move_loads {from to} {
    foreach iterm [$from getITerms] {
        if {[$iterm getIoType] ne "OUTPUT"} {
            $iterm disconnect
            $iterm connect $to
        }
    }
}

# Ungated branch: the top's own registers, enable registers among them
set ungated_tap [make_buffer clk_core_tap $::env(CLOCK_TRUNK_BUFFER) \
                     [expr {$root_x + 1.0}] [expr {$root_y + 3 * $row_height}] \
                     $root_net clk_core_leaf]
set ungated_leaf [[$ungated_tap findITerm Y] getNet]
foreach iterm [$core_net getITerms] {
    if {[$iterm getInst] ne $root} {
        $iterm disconnect
        $iterm connect $ungated_leaf
    }
}

# Lane branches: east below the frame column, then north in the channel
array set leaf_driver {}
array set pin_driver {}
array set leaf_net {}
foreach lane $lanes {
    set name [$lane getName]
    regexp {(\d+)$} $name -> number
    set gate $lane_gate($name)
    lassign [gate_output $gate] trunk leaf
    lassign [center $gate] gate_x gate_y
    lassign [center $lane_pin($name)] - pin_y
    set branch [build_branch clk_lane${number} $trunk \
                    [list $gate_x $gate_y $channel_x $gate_y $channel_x $pin_y]]
    set end [branch_end $branch]
    set pin_driver($name) [lindex $branch end]
    $lane_pin($name) connect $end
    set leaf_driver($name) [make_buffer clk_lane${number}_leaf_buf $::env(CLOCK_TRUNK_BUFFER) \
                                [expr {$channel_x - 2.0}] $pin_y $end clk_lane${number}_leaf]
    set leaf_net($name) [[$leaf_driver($name) findITerm Y] getNet]
    move_loads $leaf $leaf_net($name)
    odb::dbNet_destroy $leaf
}

# Free spine: north in the channel beside the lane branches. Each lane's
# clk_core_free pin has a buffer of its own on the spine net that passes
# its level.
lassign [center $free_pin([[lindex $lanes end] getName])] - last_y
set spine [build_branch clk_free $root_net \
               [list [expr {$root_x + 2.0}] $root_y $spine_x $root_y $spine_x $last_y]]
foreach lane $lanes {
    set name [$lane getName]
    lassign [center $free_pin($name)] - pin_y
    set driver [lindex $spine 0]
    foreach buffer $spine {
        lassign [center $buffer] x y
        if {$x < $spine_x - 1.0 || $y <= $pin_y + 0.5} {
            set driver $buffer
        }
    }
    regexp {(\d+)$} $name -> number
    set free_driver($name) [make_buffer clk_free_lane${number}_buf $::env(CLOCK_TRUNK_BUFFER) \
                                $spine_x $pin_y [[output_iterm $driver] getNet] clk_free_lane${number}]
    $free_pin($name) connect [[$free_driver($name) findITerm Y] getNet]
}

# The free place nearest a point, searched along x
proc free_near {x y} {
    for {set shift 0.0} {$shift < 100.0} {set shift [expr {$shift + 0.5}]} {
        foreach candidate [list [expr {$x - $shift}] [expr {$x + $shift}]] {
            if {![is_blocked $candidate $y]} {
                return [list $candidate $y]
            }
        }
    }
    error "free_near: no free place near $x $y"
}

proc register_center {net} {
    set xs {}
    set ys {}
    foreach iterm [register_sinks $net] {
        lassign [center $iterm] x y
        lappend xs $x
        lappend ys $y
    }
    free_near [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] \
              [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
}

# Calibration branch: north beside the keep-out, then west into the
# channel between the calibration SRAM columns. Its wire crosses the
# eastern column above the SRAMs' own layers.
set side_x [expr {$keep_x1 + 2 * $row_height + 1.0}]
lassign [gate_output $calib_gate] trunk calib_leaf
lassign [center $calib_gate] gate_x gate_y
lassign [register_center $calib_leaf] calib_x calib_y
set end [branch_end [build_branch clk_calib $trunk \
             [list $gate_x $gate_y $side_x $gate_y $side_x $calib_y $calib_x $calib_y]]]
set calib_driver [make_buffer clk_calib_leaf_buf $::env(CLOCK_TRUNK_BUFFER) \
                      $calib_x $calib_y $end clk_calib_leaf]
set calib_leaf_old $calib_leaf
set calib_leaf [[$calib_driver findITerm Y] getNet]
move_loads $calib_leaf_old $calib_leaf
odb::dbNet_destroy $calib_leaf_old

# clk_cfg branch: north beside the keep-out to the configuration logic.
# The divider's output net is the port's, so its registers move to a leaf
# net of their own and the port gets a buffer at the end of the branch.
lassign [gate_output $divider] trunk cfg_port_net
lassign [center $divider] gate_x gate_y
lassign [register_center $cfg_port_net] cfg_x cfg_y
set end [branch_end [build_branch clk_cfg $trunk \
             [list $gate_x $gate_y $side_x $gate_y $side_x $cfg_y $cfg_x $cfg_y]]]
set cfg_driver [make_buffer clk_cfg_leaf_buf $::env(CLOCK_TRUNK_BUFFER) \
                    $cfg_x $cfg_y $end clk_cfg_leaf]
set cfg_leaf [[$cfg_driver findITerm Y] getNet]
foreach iterm [$cfg_port_net getITerms] {
    $iterm disconnect
    $iterm connect $cfg_leaf
}
# The last buffer of the port's own branch drives the port net, in place
# of the net that the branch made for it.
set cfg_port [lindex [$cfg_port_net getBTerms] 0]
lassign [center $cfg_port] out_x out_y
set out_y [expr {min($out_y, [um [$core_box yMax]] - $row_height)}]
set cfg_out_driver [lindex [build_branch clk_cfg_out $end \
                                [list $cfg_x $cfg_y $out_x $cfg_y $out_x $out_y]] end]
set out_end [[$cfg_out_driver findITerm Y] getNet]
[$cfg_out_driver findITerm Y] disconnect
[$cfg_out_driver findITerm Y] connect $cfg_port_net
odb::dbNet_destroy $out_end

# --------------------------------------------------------------------------
# Legal places
# --------------------------------------------------------------------------

detailed_placement
foreach inst $::trunk_cells {
    $inst setPlacementStatus FIRM
}
foreach gate $gates {
    foreach cell [enable_cells $gate] {
        $cell setPlacementStatus FIRM
    }
}

# --------------------------------------------------------------------------
# Register trees
# --------------------------------------------------------------------------

set_cts_config -root_buf $::env(CLOCK_ROOT_BUFFER) -buf_list $::env(CLOCK_TREE_BUFFERS)
set leaf_nets [concat [list $ungated_leaf $calib_leaf $cfg_leaf] \
                   [lmap lane $lanes {set leaf_net([$lane getName])}]]

stage_hook clock_top
# CLOCK_LEAF_BUFFER, where set, names the cell that drives each cluster of
# registers.
set leaf_options {}
if {[info exists ::env(CLOCK_LEAF_BUFFER)]} {
    set leaf_options [list -sink_clustering_buffer $::env(CLOCK_LEAF_BUFFER)]
}
clock_tree_synthesis -clk_nets [lmap net $leaf_nets {$net getName}] \
    -sink_clustering_size $::env(CLOCK_SINK_CLUSTER) \
    -sink_clustering_max_diameter $::env(CLOCK_SINK_DIAMETER) {*}$leaf_options

set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Each SRAM gets a buffer of its own beside its clock pins, driven from the
# root net of its gate's register tree, and is padded to the registers'
# latency with the rest, less CLOCK_SRAM_LEAD if set. Hung on a leaf net, a
# frame SRAM's two 25 fF clock pins made it 25 to 50 ps late and slowed
# that leaf's registers.
set sram_lead [expr {[info exists ::env(CLOCK_SRAM_LEAD)] ? $::env(CLOCK_SRAM_LEAD) : 0.0}]
set sram_groups {}
foreach gate [array names sram_group] {
    set gate_inst [$block findInst $gate]
    if {$gate_inst eq $calib_gate} {
        set tree $calib_leaf
    } else {
        # Aimed ahead of the registers, a frame SRAM hangs on the lane
        # branch's end, ahead of the top registers' pads and leaf buffer.
        foreach lane $lanes {
            if {$lane_gate([$lane getName]) eq $gate_inst} {
                set tree $leaf_net([$lane getName])
                if {$sram_lead > 0} {
                    set tree [[$pin_driver([$lane getName]) findITerm Y] getNet]
                }
            }
        }
    }
    array unset sram_pins
    foreach iterm $sram_group($gate) {
        lappend sram_pins([[$iterm getInst] getName]) $iterm
    }
    foreach sram [array names sram_pins] {
        lassign [center [lindex $sram_pins($sram) 0]] x y
        lassign [free_near $x $y] x y
        regsub -all {[^A-Za-z0-9]+} $sram _ label
        set label [string trim $label _]
        set buffer [make_buffer clk_sram_$label $::env(CLOCK_MACRO_BUFFER) $x $y \
                        $tree clk_sram_$label]
        foreach iterm $sram_pins($sram) {
            $iterm connect [[$buffer findITerm Y] getNet]
        }
        lappend sram_groups [list sram_$label [$buffer findITerm A] $sram_pins($sram) \
                                 $sram_lead $buffer]
    }
}
detailed_placement
estimate_parasitics -placement

# --------------------------------------------------------------------------
# Balance
# --------------------------------------------------------------------------

# Every clk_core register, the lanes' included, is brought to one mean
# latency. A lane's registers see its pin's arrival plus the lane's own
# pin-to-register latency, read from the routed lane. Pads go ahead
# of the buffer that drives a lane pin, so the pin keeps a sharp edge; the
# lane branch's pads also delay its top registers, which are padded after.
set latency [open $::env(LANE_LATENCY)]
gets $latency
while {[gets $latency line] >= 0} {
    lassign [split $line \t] pin - - mean -
    set lane_latency($pin) $mean
}
close $latency

set groups {}
foreach lane $lanes {
    set name [$lane getName]
    regexp {(\d+)$} $name -> number
    lappend groups [list lane${number}_pin [$pin_driver($name) findITerm A] \
                        [list $lane_pin($name)] $lane_latency(clk_core) $pin_driver($name)]
    lappend groups [list lane${number}_free [$free_driver($name) findITerm A] \
                        [list $free_pin($name)] $lane_latency(clk_core_free) $free_driver($name)]
    lappend groups [list lane${number}_top [$leaf_driver($name) findITerm A] \
                        [register_sinks $leaf_net($name)] 0.0 $leaf_driver($name)]
}
lappend groups [list ungated [$ungated_tap findITerm A] [register_sinks $ungated_leaf] \
                    0.0 $ungated_tap]
lappend groups [list calib [$calib_driver findITerm A] [register_sinks $calib_leaf] \
                    0.0 $calib_driver]
lappend groups [list cfg [$cfg_driver findITerm A] [register_sinks $cfg_leaf] 0.0 $cfg_driver]
set groups [concat $groups $sram_groups]

set target 0.0
foreach group $groups {
    lassign $group name head sinks offset
    set natural($name) [expr {[mean_arrival $sinks] + $offset}]
    set target [expr {max($target, $natural($name))}]
}
puts [format "clock_top: target mean latency %.1f ps" $target]

# A second pass catches groups that later pads on shared nets pulled back.
foreach pass {1 2} {
    foreach group $groups {
        lassign $group name head sinks offset driver
        incr pads($name) [pad_clock $head $sinks $target $offset [center $driver] clk_pad_$name]
    }
}

# CLOCK_FREE_BIAS holds one aim for all lanes, or one for each lane in order.
proc free_bias {number} {
    set biases $::env(CLOCK_FREE_BIAS)
    expr {[llength $biases] > 1 ? [lindex $biases $number] : $biases}
}

# Whole pads leave a group up to half a pad off the target. Where
# CLOCK_BALANCE_TOLERANCE is set, each group's pads and driver are then
# resized until its mean is within it, lane pins first, because their
# pads also delay the lane branch's top registers.
set ::balance_drivers {}
if {[info exists ::env(CLOCK_BALANCE_TOLERANCE)]} {
    proc balance_error {sinks offset target} {
        expr {[mean_arrival $sinks] + $offset - $target}
    }
    set ordered_groups [concat [lsearch -all -inline -regexp -index 0 $groups {_pin$}] \
                            [lsearch -all -inline -not -regexp -index 0 $groups {_pin$}]]
    foreach group $ordered_groups {
        lassign $group name head sinks offset driver
        # A free pin goes to its pair's aim, so that pairing below needs no
        # whole pad on the gated side, which would also delay the lane's
        # top registers.
        if {[regexp {^lane(\d+)_free$} $name -> number]} {
            set offset [expr {$offset - [free_bias $number]}]
        }
        # A lane pin's driver keeps its size where the pin has pads, so
        # that the slew at the pin, which sets the lane's own latency behind
        # it, stays as built. A firm driver that grows would overlap its
        # neighbours, so it is legalized with the pads and made firm again
        # at the end.
        set cells {}
        foreach inst [$block getInsts] {
            if {[string match clk_pad_${name}_* [$inst getName]]} {
                lappend cells $inst
            }
        }
        if {![regexp {_(pin|free)$} $name] || ![llength $cells]} {
            $driver setPlacementStatus PLACED
            lappend ::balance_drivers $driver
            lappend cells $driver
        }
        set before [balance_error $sinks $offset $target]
        set swaps [trim_clock $cells $::env(CLOCK_TRIM_CELLS) \
                       [list balance_error $sinks $offset $target] \
                       $::env(CLOCK_BALANCE_TOLERANCE)]
        puts [format "clock_top: %s trimmed from %+.1f to %+.1f ps by %d swaps" $name \
                  $before [balance_error $sinks $offset $target] [llength $swaps]]
    }
}

# A lane's two pins part at the root, so links between its free and gated
# registers see their whole difference. The earlier of the two is padded
# to the later with whole pads, and the pads and driver of the free pin
# are then resized to trim what is left. The free registers are aimed a
# few ps late, because at FF the gated branch keeps more of its delay.
proc pair_error {pin_sinks pin_offset free_sinks free_offset bias} {
    expr {[mean_arrival $free_sinks] + $free_offset - [mean_arrival $pin_sinks] - $pin_offset
          - $bias}
}


# Pads on the free spine change the load of its other taps, and the pads
# go in stacked on their driver until they are legalized, which moved a
# pair by up to 2 ps. Later passes start from legal places and pick up
# what the earlier ones moved.
foreach pass {1 2 3} {
    if {$pass > 1} {
        detailed_placement
        estimate_parasitics -placement
    }
    foreach lane $lanes {
        regexp {(\d+)$} [$lane getName] -> number
        lassign [lsearch -inline -index 0 $groups lane${number}_pin] - pin_head pin_sinks \
            pin_offset pin_buffer
        lassign [lsearch -inline -index 0 $groups lane${number}_free] - free_head free_sinks \
            free_offset free_buffer
        set measure [list pair_error $pin_sinks $pin_offset $free_sinks $free_offset \
                         [free_bias $number]]
        set pair_measure($number) $measure

        set error [{*}$measure]
        if {$error < 0} {
            incr pads(lane${number}_free) [pad_clock $free_head $free_sinks \
                [expr {[mean_arrival $free_sinks] + $free_offset - $error}] $free_offset \
                [center $free_buffer] \
                clk_pad_lane${number}_free $::env(CLOCK_PAIR_STEP)]
        } else {
            incr pads(lane${number}_pin) [pad_clock $pin_head $pin_sinks \
                [expr {[mean_arrival $pin_sinks] + $pin_offset + $error}] $pin_offset \
                [center $pin_buffer] clk_pad_lane${number}_pin $::env(CLOCK_PAIR_STEP)]
        }
        estimate_parasitics -placement

        # With the balance trim on, the free pin's driver keeps its size
        # where the pin has pads, as the gated pin's does.
        set free_cells {}
        if {![info exists ::env(CLOCK_BALANCE_TOLERANCE)]} {
            lappend free_cells $free_buffer
        }
        foreach inst [$block getInsts] {
            if {[string match clk_pad_lane${number}_free_* [$inst getName]]} {
                lappend free_cells $inst
            }
        }
        if {![llength $free_cells]} {
            lappend free_cells $free_buffer
        }
        set coarse [{*}$measure]
        set swaps [trim_clock $free_cells $::env(CLOCK_TRIM_CELLS) $measure $::env(CLOCK_PAIR_TOLERANCE)]
        estimate_parasitics -placement
        set pair_offset(lane$number) [{*}$measure]
        puts [format "clock_top: pass %d lane %d paired to %+.1f ps after pads, %+.1f ps after %d swaps %s" \
                  $pass $number $coarse $pair_offset(lane$number) [llength $swaps] [join $swaps ,]]
    }
}

set trunk [open [file dirname $::env(STAGE_OUT)]/clock_balance.tsv w]
puts $trunk "group\tsinks\tnatural_ps\tpads\tbalanced_ps"
foreach group $groups {
    lassign $group name head sinks offset
    puts $trunk [format "%s\t%d\t%.1f\t%d\t%.1f" $name [llength $sinks] \
                     $natural($name) $pads($name) [expr {[mean_arrival $sinks] + $offset}]]
}

# The forwarded clock leaves at the clk_cfg registers' mean latency.
set cfg_mean [mean_arrival [register_sinks $cfg_leaf]]
set out_pads [pad_clock [$cfg_out_driver findITerm A] [list [output_iterm $cfg_out_driver]] \
                  $cfg_mean 0.0 [center $cfg_out_driver] clk_pad_cfg_out]
puts $trunk [format "cfg_out\t0\t-\t%d\t%.1f" $out_pads \
                 [late_arrival [output_iterm $cfg_out_driver]]]
close $trunk

# --------------------------------------------------------------------------
# Legal places and protection
# --------------------------------------------------------------------------

# Later repairs leave the trunk, the gates and the pads as built.
foreach inst [$block getInsts] {
    if {[string match clk_pad_* [$inst getName]]} {
        lappend ::trunk_cells $inst
    }
}
detailed_placement
foreach inst $::balance_drivers {
    $inst setPlacementStatus FIRM
}
check_placement -verbose
foreach inst $::trunk_cells {
    set_dont_touch [get_cells [$inst getName]]
}
estimate_parasitics -placement
foreach number [lsort [array names pair_measure]] {
    puts [format "clock_top: lane %d paired to %+.1f ps at legal places" \
              $number [{*}$pair_measure($number)]]
}

# --------------------------------------------------------------------------
# Reports
# --------------------------------------------------------------------------

set report_dir [file dirname $::env(STAGE_OUT)]
report_cts -out_file $report_dir/cts.rpt
report_clock_latency -digits 1 > $report_dir/clock_latency.rpt
source $::env(FLOW_DIR)/save.tcl
