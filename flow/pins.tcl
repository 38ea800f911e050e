set block [ord::get_db_block]
set units [expr {double([$block getDbUnitsPerMicron])}]
set die [$block getDieArea]
set core [$block getCoreArea]
set die_left [expr {[$die xMin] / $units}]
set die_right [expr {[$die xMax] / $units}]
set die_bottom [expr {[$die yMin] / $units}]
set die_top [expr {[$die yMax] / $units}]
set core_left [expr {[$core xMin] / $units}]
set core_right [expr {[$core xMax] / $units}]
set core_bottom [expr {[$core yMin] / $units}]
set core_top [expr {[$core yMax] / $units}]

# LANE SPANS
# Byte k of the packet data and of the transmit data and strobes share one slot along x, so that
# a beat runs straight across the strip through its lane group.
lassign $::env(HIF_LANE_SPLIT) west_share east_share
set core_width [expr {$core_right - $core_left}]
set west_end [expr {$core_left + $west_share * $core_width}]
set east_start [expr {$core_left + $east_share * $core_width}]
set west_slot [expr {($west_end - $core_left) / 32.0}]
set east_slot [expr {($core_right - $east_start) / 32.0}]

proc byte_lane {name} {
  if {[regexp {^(pkt_data|tx_data)\[(\d+)\]$} $name -> bus bit]} {
    return [expr {$bit / 8}]
  }
  if {[regexp {^tx_strb\[(\d+)\]$} $name -> bit]} {
    return $bit
  }
  return -1
}

proc read_pin_order {path} {
  set names {}
  set file [open $path]
  foreach line [split [read $file] "\n"] {
    set line [string trim $line]
    if {$line ne "" && ![string match "#*" $line]} {
      lappend names $line
    }
  }
  close $file
  return $names
}

# LONG EDGES
# The order files list the pins west to east. Lane pins are spread over their byte's slot,
# the sideband pins between the two lane regions evenly.
proc place_long_edge {path y spans long_layer} {
  upvar placed placed
  dict with spans {}
  set order [read_pin_order $path]
  set middle {}
  set lanes [dict create]
  foreach name $order {
    set lane [byte_lane $name]
    if {$lane < 0} {
      lappend middle $name
    } else {
      dict lappend lanes $lane $name
    }
  }
  set positions {}
  dict for {lane names} $lanes {
    if {$lane < 32} {
      set slot_start [expr {$core_left + $lane * $west_slot}]
      set slot $west_slot
    } else {
      set slot_start [expr {$east_start + ($lane - 32) * $east_slot}]
      set slot $east_slot
    }
    set count [llength $names]
    for {set i 0} {$i < $count} {incr i} {
      lappend positions [lindex $names $i] [expr {$slot_start + ($i + 0.5) * $slot / $count}]
    }
  }
  set count [llength $middle]
  set step [expr {($east_start - $west_end) / $count}]
  for {set i 0} {$i < $count} {incr i} {
    lappend positions [lindex $middle $i] [expr {$west_end + ($i + 0.5) * $step}]
  }
  foreach {name x} $positions {
    if {[dict exists $placed $name]} {
      utl::error FLW 901 "Pin $name is listed twice in the pin order files."
    }
    place_pin -pin_name $name -layer $long_layer -location [list $x $y] -force_to_die_boundary
    dict set placed $name 1
  }
  utl::info FLW 902 "Placed [llength $order] pins from [file tail $path]."
}

# SHORT EDGES
# Pins go south to north by bus and bit. With interleave the bit comes first, so that
# scan_in[k] and scan_out[k] stand together beside the band of chain k.
proc bus_order {name interleave} {
  set bus $name
  set bit 0
  regexp {^(.*)\[(\d+)\]$} $name -> bus bit
  if {$interleave} {
    return [format "%05d %s" $bit $bus]
  }
  return [format "%s %05d" $bus $bit]
}

proc place_short_edge {names x bottom top short_layer interleave} {
  upvar placed placed
  set keyed {}
  foreach name $names {
    lappend keyed [list [bus_order $name $interleave] $name]
  }
  set sorted [lsort -index 0 $keyed]
  set count [llength $sorted]
  set step [expr {($top - $bottom) / $count}]
  for {set i 0} {$i < $count} {incr i} {
    set name [lindex $sorted $i 1]
    place_pin -pin_name $name -layer $short_layer \
      -location [list $x [expr {$bottom + ($i + 0.5) * $step}]] -force_to_die_boundary
    dict set placed $name 1
  }
}

lassign $::env(HIF_PIN_LAYERS) long_layer short_layer
set spans [dict create core_left $core_left west_end $west_end east_start $east_start \
  west_slot $west_slot east_slot $east_slot]
set placed [dict create]
place_long_edge $::env(HIF_PIN_ORDER_DIR)/north.txt $die_top $spans $long_layer
place_long_edge $::env(HIF_PIN_ORDER_DIR)/south.txt $die_bottom $spans $long_layer

set east_pins {}
set west_pins {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  if {[regexp {^(apb_|pclk$|presetn$|sensor_alarm$)} $name]} {
    lappend east_pins $name
  } elseif {[regexp {^(scan_|test_mode$)} $name]} {
    lappend west_pins $name
  }
}
place_short_edge $east_pins $die_right $core_bottom $core_top $short_layer 0
place_short_edge $west_pins $die_left $core_bottom $core_top $short_layer 1

# Every signal port must have a place: a port missing from the order files stops the flow here.
set missing {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND} && ![dict exists $placed [$bterm getName]]} {
    lappend missing [$bterm getName]
  }
}
if {[llength $missing] > 0} {
  utl::error FLW 903 "[llength $missing] ports have no place, such as [lrange $missing 0 4]."
}
