# SRAM CLOCKS
# The SRAM clock pins, left open by the tree step, get balanced trees of their own, one for the
# SRAMs of each third of the strip. Each tree is fed from a trunk net of the ungated register
# tree near it, and delay buffers ahead of its root bring its SRAMs as near as they can come,
# at both corners, to a lead of HIF_SRAM_CLOCK_SHARE times the registers' mean latency. The lead
# covers most of the SRAMs' hold time.
set block [ord::get_db_block]
set units [expr {double([$block getDbUnitsPerMicron])}]
set share $::env(HIF_SRAM_CLOCK_SHARE)
set corners {slow fast}

proc ::hif_arrival {pin corner} {
  with_output_to_variable text {report_arrival -scene $corner -digits 3 $pin}
  if {[regexp {\(clk \^\) r ([-\d.]+):([-\d.]+)} $text -> early late]} {
    return [expr {($early + $late) / 2.0}]
  }
  return ""
}

proc ::hif_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# True when buffers and an even number of inverters alone lead back from the instance's output
# to the clk port, so that it carries the clock itself.
proc ::hif_on_free_tree {inst} {
  set inverted 0
  for {set depth 0} {$depth < 32} {incr depth} {
    set master [[$inst getMaster] getName]
    if {[string match *INV* $master]} {
      set inverted [expr {!$inverted}]
    } elseif {![string match BUF* $master]} {
      return 0
    }
    set net [[$inst findITerm A] getNet]
    if {$net eq "NULL"} {
      return 0
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getName] eq "clk"} {
        return [expr {!$inverted}]
      }
    }
    set driver [::hif_driver $net]
    if {$driver eq "NULL"} {
      return 0
    }
    set inst [$driver getInst]
  }
  return 0
}

proc ::hif_group_arrivals {srams corners} {
  set arrivals {}
  foreach corner $corners {
    set sum 0.0
    foreach sram $srams {
      set sum [expr {$sum + [::hif_arrival $sram/clk $corner]}]
    }
    lappend arrivals [expr {$sum / [llength $srams]}]
  }
  return $arrivals
}

proc ::hif_miss {arrivals targets steps} {
  set miss 0.0
  foreach arrival $arrivals target $targets step $steps {
    set miss [expr {max($miss, abs($arrival + $step - $target))}]
  }
  return $miss
}

set targets {}
foreach corner $corners {
  lappend targets [expr {[mean_clock_arrival clk $corner] * (1.0 - $share)}]
}

# GROUPS
# The thirds are those of the floorplan: west lanes, control cluster, east lanes.
set core [$block getCoreArea]
lassign $::env(HIF_LANE_SPLIT) west_share east_share
set west_end [expr {[$core xMin] + $west_share * [$core dx]}]
set east_start [expr {[$core xMin] + $east_share * [$core dx]}]
set groups [dict create]
foreach inst [$block getInsts] {
  if {![string match fakeram* [[$inst getMaster] getName]] || [[$inst findITerm clk] getNet] ne "NULL"} {
    continue
  }
  set box [[$inst findITerm clk] getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set group [expr {$x < $west_end ? "west" : ($x < $east_start ? "middle" : "east")}]
  dict lappend groups $group $inst
}

# TAPS
# Any driver of the ungated tree can feed a group's root. The one picked gives the earliest
# arrival at the group, taking the root's wire at 0.4 ps a micron, so that delay buffers can
# make up the rest.
set taps {}
foreach inst [$block getInsts] {
  if {![string match clkbuf_* [$inst getName]] || ![::hif_on_free_tree $inst]} {
    continue
  }
  set arrival [::hif_arrival [$inst getName]/Y slow]
  if {$arrival ne ""} {
    lappend taps [list $inst $arrival]
  }
}

# ROOTS AND TREES
set roots [dict create]
set nets {}
dict for {group members} $groups {
  set sum_x 0
  set sum_y 0
  foreach inst $members {
    set box [[$inst findITerm clk] getBBox]
    incr sum_x [expr {([$box xMin] + [$box xMax]) / 2}]
    incr sum_y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  set center_x [expr {$sum_x / [llength $members]}]
  set center_y [expr {$sum_y / [llength $members]}]
  set tap ""
  set earliest 1e18
  foreach entry $taps {
    lassign $entry inst arrival
    lassign [$inst getLocation] x y
    set reach [expr {$arrival + 0.4 * (abs($x - $center_x) + abs($y - $center_y)) / $units}]
    if {$reach < $earliest} {
      set earliest $reach
      set tap $inst
    }
  }
  set net [odb::dbNet_create $block sram_clock_$group]
  $net setSigType CLOCK
  foreach inst $members {
    [$inst findITerm clk] connect $net
  }
  set root [odb::dbInst_create $block [[ord::get_db] findMaster $::env(HIF_SRAM_CLOCK_BUFFER)] sram_clock_root_$group]
  [$root findITerm A] connect [[$tap findITerm Y] getNet]
  [$root findITerm Y] connect $net
  $root setLocation {*}[$tap getLocation]
  $root setPlacementStatus PLACED
  dict set roots $group $root
  lappend nets sram_clock_$group
}
global_connect
detailed_placement
clock_tree_synthesis -clk_nets $nets -max_skew 10
estimate_parasitics -placement

# DELAY
# Each buffer put ahead of a root delays its SRAMs alike. One more is added while the last
# step, at both corners, would bring the group nearer its target.
set tree_cells {}
dict for {group root} $roots {
  set members [lmap inst [dict get $groups $group] {$inst getName}]
  set steps {15.0 9.0}
  set zero {0.0 0.0}
  lassign [$root getLocation] root_x root_y
  lappend tree_cells [$root getName]
  for {set count 0} {$count < 16} {incr count} {
    set arrivals [::hif_group_arrivals $members $corners]
    if {[::hif_miss $arrivals $targets $steps] >= [::hif_miss $arrivals $targets $zero]} {
      break
    }
    set name sram_clock_delay_${group}_$count
    insert_buffer -buffer_cell $::env(HIF_CLOCK_DELAY_CELL) -load_pins [list [$root getName]/A] \
      -location [list [expr {$root_x / $units}] [expr {$root_y / $units}]] -buffer_name $name -net_name $name
    lappend tree_cells [[::hif_driver [[$root findITerm A] getNet]] getInst] getName]
    detailed_placement
    estimate_parasitics -placement
    set steps [lmap after [::hif_group_arrivals $members $corners] before $arrivals {expr {$after - $before}}]
  }
  set line "SRAM clocks, $group: [llength $members] SRAMs, $count delay buffers, lead"
  foreach corner $corners arrival [::hif_group_arrivals $members $corners] {
    append line [format " %.1f ps at %s" [expr {[mean_clock_arrival clk $corner] - $arrival}] $corner]
  }
  utl::info FLW 965 "$line."
}

# KEEP
# Later repairs leave the SRAM trees as they are.
set nets [lmap name $nets {$block findNet $name}]
while {[llength $nets] > 0} {
  set next {}
  foreach net $nets {
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
        lappend tree_cells [$inst getName]
        lappend next [[$inst findITerm Y] getNet]
      }
    }
  }
  set nets $next
}
set_dont_touch [get_cells $tree_cells]
utl::info FLW 966 "SRAM clock trees: [llength $tree_cells] cells, aimed at leads of [format {%.1f and %.1f} \
  {*}[lmap corner $corners target $targets {expr {[mean_clock_arrival clk $corner] - $target}}]] ps."
