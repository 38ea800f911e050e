set block [ord::get_db_block]
set units [expr {double([$block getDbUnitsPerMicron])}]
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / $units}]
set core_right [expr {[$core xMax] / $units}]
set core_middle [expr {([$core yMin] + [$core yMax]) / 2.0 / $units}]
set channel $::env(HIF_CHANNEL)

# MACROS BY QUERY
proc find_macros_of {master_name {pattern *}} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name && [string match $pattern [$inst getName]]} {
      lappend found [list [$inst getName] $inst]
    }
  }
  set sorted {}
  foreach pair [lsort -dictionary -index 0 $found] {
    lappend sorted [lindex $pair 1]
  }
  return $sorted
}

proc expect_count {what insts count} {
  if {[llength $insts] != $count} {
    utl::error FLW 911 "Expected $count $what, found [llength $insts]."
  }
  return $insts
}

for {set group 0} {$group < 4} {incr group} {
  foreach bank {0 1} {
    set buffer($bank,$group) [lindex [expect_count "buffer bank $bank macro $group" \
      [find_macros_of fakeram_256x128 "*u_buffer_b${bank}_m${group}*"] 1] 0]
  }
}
set descriptors [expect_count "descriptor memories" [find_macros_of fakeram_256x128 "u_window*"] 2]
set msix [expect_count "MSI-X tables" [find_macros_of fakeram_256x128 "u_completion*"] 1]
set windows [expect_count "window memories" [find_macros_of fakeram7_256x32] 8]
set entries [expect_count "completion memories" [find_macros_of fakeram7_64x256] 2]
set sensor [lindex [expect_count "sensors" [find_macros_of hif_sensor] 1] 0]

# COLUMNS AND PAIRS
# A column is a stack of macros centred on the middle band. A pair is two columns whose pin
# edges face one channel: the west column is mirrored so that its pins look east. Stacked
# macros stand two row halos apart, because a pin at the top edge of the lower one would
# otherwise touch the supply stripe at the foot of the upper one.
set ::hif_stack_gap [expr {2 * $::env(MACRO_ROWS_HALO_Y)}]

proc stack_height {insts} {
  set height [expr {([llength $insts] - 1) * $::hif_stack_gap}]
  foreach inst $insts {
    set height [expr {$height + [[$inst getMaster] getHeight] / double([[ord::get_db_block] getDbUnitsPerMicron])}]
  }
  return $height
}

proc column_width {insts} {
  set width 0
  foreach inst $insts {
    set width [expr {max($width, [[$inst getMaster] getWidth])}]
  }
  return [expr {$width / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc place_column {insts x middle orientation} {
  set units [expr {double([[ord::get_db_block] getDbUnitsPerMicron])}]
  set y [expr {$middle - [stack_height $insts] / 2.0}]
  foreach inst $insts {
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
    set y [expr {$y + [[$inst getMaster] getHeight] / $units + $::hif_stack_gap}]
  }
}

proc pair_width {west east channel} {
  return [expr {[column_width $west] + $channel + [column_width $east]}]
}

proc place_pair {west east x middle channel} {
  place_column $west $x $middle MY
  place_column $east [expr {$x + [column_width $west] + $channel}] $middle R0
}

# LANE GROUPS
# Groups 0 and 1 share the west lane span and groups 2 and 3 the east one. Each pair sits in
# the middle of its half of the span, under the pins of its sixteen bytes.
lassign $::env(HIF_LANE_SPLIT) west_share east_share
set core_width [expr {$core_right - $core_left}]
set west_end [expr {$core_left + $west_share * $core_width}]
set east_start [expr {$core_left + $east_share * $core_width}]
set spans [list $core_left $west_end $east_start $core_right]
for {set group 0} {$group < 4} {incr group} {
  set span_start [lindex $spans [expr {2 * ($group / 2)}]]
  set span_end [lindex $spans [expr {2 * ($group / 2) + 1}]]
  set group_width [expr {($span_end - $span_start) / 2.0}]
  set group_start [expr {$span_start + ($group % 2) * $group_width}]
  set west [list $buffer(0,$group)]
  set east [list $buffer(1,$group)]
  set x [expr {$group_start + ($group_width - [pair_width $west $east $channel]) / 2.0}]
  place_pair $west $east $x $core_middle $channel
}

# CONTROL CLUSTER
# The sensor stands centred on a VDD bump column, between the two bump rows nearest the middle
# of the core, because those two sites feed VDD_SNS. West to east the cluster holds the
# descriptor pair, two window pairs and the completion memories facing the MSI-X table. Of the
# VDD columns whose keep-out stays in the middle third, and of the places where the sensor can
# break that row, the one that leaves the widest gaps between the macros is taken.
set halo $::env(HIF_SENSOR_HALO)
set pitch $::env(HIF_BUMP_PITCH)
set die [$block getDieArea]
set die_left [expr {[$die xMin] / $units}]
set die_bottom [expr {[$die yMin] / $units}]
set die_width [expr {([$die xMax] - [$die xMin]) / $units}]
lassign $::env(HIF_SENSOR_THIRD) third_start third_end
set sensor_width [expr {[[$sensor getMaster] getWidth] / $units}]
set sensor_height [expr {[[$sensor getMaster] getHeight] / $units}]
set cluster [list [list [lrange $descriptors 0 0] [lrange $descriptors 1 1]] \
  [list [lrange $windows 0 1] [lrange $windows 2 3]] \
  [list [lrange $windows 4 5] [lrange $windows 6 7]] \
  [list $entries $msix]]

proc pairs_width {pairs channel} {
  set used 0.0
  foreach pair $pairs {
    set used [expr {$used + [pair_width {*}$pair $channel]}]
  }
  return $used
}

set best_gap -1e9
for {set column 0} {($column + 0.5) * $pitch < $die_width} {incr column 2} {
  set centre [expr {$die_left + ($column + 0.5) * $pitch}]
  set keepout_west [expr {$centre - $sensor_width / 2.0 - $halo}]
  set keepout_east [expr {$centre + $sensor_width / 2.0 + $halo}]
  if {$keepout_west < $third_start * $die_width || $keepout_east > $third_end * $die_width} {
    continue
  }
  for {set split 0} {$split <= [llength $cluster]} {incr split} {
    set west [lrange $cluster 0 [expr {$split - 1}]]
    set east [lrange $cluster $split end]
    set west_gap [expr {($keepout_west - $west_end - [pairs_width $west $channel]) / ([llength $west] + 1)}]
    set east_gap [expr {($east_start - $keepout_east - [pairs_width $east $channel]) / ([llength $east] + 1)}]
    if {min($west_gap, $east_gap) > $best_gap} {
      set best_gap [expr {min($west_gap, $east_gap)}]
      set sensor_x [expr {$centre - $sensor_width / 2.0}]
      set west_pairs $west
      set east_pairs $east
    }
  }
}
if {$best_gap < 2 * $::env(MACRO_ROWS_HALO_X)} {
  utl::error FLW 912 "The control cluster does not fit around the sensor: gaps of [format %.1f $best_gap] um."
}
set row [expr {max(1, round(($core_middle - $die_bottom) / $pitch))}]
set sensor_y [expr {$die_bottom + $row * $pitch - $sensor_height / 2.0}]

# The sensor's pins on its north edge must stand on the tracks of their layer, so the sensor
# moves by less than one track to put its first signal pin on one.
foreach mterm [[$sensor getMaster] getMTerms] {
  if {[$mterm getSigType] ni {POWER GROUND}} {
    set shape [lindex [[lindex [$mterm getMPins] 0] getGeometry] 0]
    set pin_centre [expr {([$shape xMin] + [$shape xMax]) / 2.0 / $units}]
    set tracks [[$block findTrackGrid [$shape getTechLayer]] getGridX]
    break
  }
}
set track_origin [expr {[lindex $tracks 0] / $units}]
set track_pitch [expr {([lindex $tracks 1] - [lindex $tracks 0]) / $units}]
set on_track [expr {round(($sensor_x + $pin_centre - $track_origin) / $track_pitch) * $track_pitch + $track_origin}]
set sensor_x [expr {$on_track - $pin_centre}]
place_macro -macro_name [$sensor getName] -location [list $sensor_x $sensor_y] -orientation R0 -exact

proc place_pairs {pairs start end middle channel} {
  set gap [expr {($end - $start - [pairs_width $pairs $channel]) / ([llength $pairs] + 1)}]
  set x [expr {$start + $gap}]
  foreach pair $pairs {
    place_pair {*}$pair $x $middle $channel
    set x [expr {$x + [pair_width {*}$pair $channel] + $gap}]
  }
}

set box [$sensor getBBox]
set keepout [list [expr {[$box xMin] / $units - $halo}] [expr {[$box yMin] / $units - $halo}] \
  [expr {[$box xMax] / $units + $halo}] [expr {[$box yMax] / $units + $halo}]]
place_pairs $west_pairs $west_end [lindex $keepout 0] $core_middle $channel
place_pairs $east_pairs [lindex $keepout 2] $east_start $core_middle $channel

# SENSOR KEEP-OUT
# The halo cuts the rows, so that no tap lands in the keep-out, and the blockage keeps cells out.
set halo_dbu [expr {round($halo * $units)}]
odb::dbBox_create $sensor $halo_dbu $halo_dbu $halo_dbu $halo_dbu
lassign $keepout x1 y1 x2 y2
set blockage [odb::dbBlockage_create $block [expr {round($x1 * $units)}] [expr {round($y1 * $units)}] \
  [expr {round($x2 * $units)}] [expr {round($y2 * $units)}]]
utl::info FLW 914 "Sensor at [format {%.2f %.2f} $sensor_x $sensor_y], keep-out [format {%.2f %.2f %.2f %.2f} {*}$keepout]."

# SENSOR ROUTING BLOCKAGE
# No signal wire may cross the sensor on M1 to M7. Supply wires may, to reach its pins, and on
# a layer that holds signal pins the strip along its north edge down to the pins stays open.
set tech [ord::get_db_tech]
set pin_floor [dict create]
foreach mterm [[$sensor getMaster] getMTerms] {
  if {[$mterm getSigType] in {POWER GROUND}} {
    continue
  }
  foreach mpin [$mterm getMPins] {
    foreach shape [$mpin getGeometry] {
      set layer [[$shape getTechLayer] getName]
      set floor [expr {[$box yMin] + [$shape yMin] - round(0.1 * $units)}]
      if {![dict exists $pin_floor $layer] || $floor < [dict get $pin_floor $layer]} {
        dict set pin_floor $layer $floor
      }
    }
  }
}
for {set level 1} {$level <= 7} {incr level} {
  set layer M$level
  set top [$box yMax]
  if {[dict exists $pin_floor $layer]} {
    set top [dict get $pin_floor $layer]
  }
  set obstruction [odb::dbObstruction_create $block [$tech findLayer $layer] [$box xMin] [$box yMin] [$box xMax] $top]
  $obstruction setExceptPGNetsObstruction
}

foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    $inst setPlacementStatus FIRM
  }
}
