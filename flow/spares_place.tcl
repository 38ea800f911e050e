source $::env(HIF_FLOW_DIR)/eco_common.tcl

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc um {value} {
  return [expr {int(round($value * [[ord::get_db_block] getDbUnitsPerMicron]))}]
}

# SPARE MASTERS
# HIF_SPARE_FLOP names another cell for the spare flops, such as another flavour of SDFHx1.
set flop_name SDFHx1_ASAP7_75t_L
if {[info exists ::env(HIF_SPARE_FLOP)] && $::env(HIF_SPARE_FLOP) ne ""} {
  set flop_name $::env(HIF_SPARE_FLOP)
}
set tie_low_name TIELOx1_ASAP7_75t_L
set tie_high_name TIEHIx1_ASAP7_75t_L
set spare_mix {
  nand2 NAND2x1_ASAP7_75t_L 3 {A B}
  nor2 NOR2x1_ASAP7_75t_L 3 {A B}
  ao22 AO22x1_ASAP7_75t_L 1 {A1 A2 B1 B2}
  oa22 OA22x2_ASAP7_75t_L 1 {A1 A2 B1 B2}
  xor2 XOR2x1_ASAP7_75t_L 1 {A B}
  inv INVx1_ASAP7_75t_L 3 {A}
  buf BUFx4f_ASAP7_75t_L 1 {A}
}
set masters [dict create]
set names [list $flop_name $tie_low_name $tie_high_name]
foreach {function name count pins} $spare_mix {
  lappend names $name
}
foreach name $names {
  set master [$db findMaster $name]
  if {$master eq "NULL"} {
    utl::error FLW 1051 "Spare cell $name is in none of the libraries."
  }
  dict set masters $name $master
}

# KEEP-OUTS
# The rows stop at each macro's halo. The sensor keeps out by its own halo, and the three bus
# corridors across the south strip are those of release 1.1's congestion map (run r5).
set ::spare_rows [dict create]
foreach row [$block getRows] {
  set box [$row getBBox]
  dict lappend ::spare_rows [$box yMin] [list [$box xMin] [$box xMax] [$box yMax]]
}
set ::spare_row_bottoms [lsort -integer [dict keys $::spare_rows]]

set ::spare_keepouts {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock] || [$inst getHalo] eq "NULL"} {
    continue
  }
  set box [$inst getBBox]
  set halo [$inst getHalo]
  lappend ::spare_keepouts [list [expr {[$box xMin] - [$halo xMin]}] [expr {[$box yMin] - [$halo yMin]}] \
    [expr {[$box xMax] + [$halo xMax]}] [expr {[$box yMax] + [$halo yMax]}]]
}
foreach corridor {{215 0 236 23} {278 0 292 23} {318 0 332 23}} {
  lassign $corridor x0 y0 x1 y1
  lappend ::spare_keepouts [list [um $x0] [um $y0] [um $x1] [um $y1]]
}

proc on_rows {x y} {
  set index [lsearch -integer -sorted -bisect $::spare_row_bottoms $y]
  if {$index < 0} {
    return 0
  }
  foreach span [dict get $::spare_rows [lindex $::spare_row_bottoms $index]] {
    lassign $span x0 x1 top
    if {$x >= $x0 && $x < $x1 && $y < $top} {
      return 1
    }
  }
  return 0
}

# Every macro is wider and taller than the square around the point, so the square meets a
# macro's halo only where one of its corners leaves the rows.
proc clear_point {x y margin} {
  set reach [um $margin]
  foreach box $::spare_keepouts {
    lassign $box x0 y0 x1 y1
    if {$x - $reach < $x1 && $x + $reach > $x0 && $y - $reach < $y1 && $y + $reach > $y0} {
      return 0
    }
  }
  foreach corner_x [list [expr {$x - $reach}] $x [expr {$x + $reach}]] {
    foreach corner_y [list [expr {$y - $reach}] $y [expr {$y + $reach}]] {
      if {![on_rows $corner_x $corner_y]} {
        return 0
      }
    }
  }
  return 1
}

# The nearest point within 20 um each way that lies 2 um clear of every keep-out, or none
proc free_centre {x y} {
  set step [um 0.5]
  set candidates {}
  for {set i -40} {$i <= 40} {incr i} {
    for {set j -40} {$j <= 40} {incr j} {
      lappend candidates [list [expr {abs($i) + abs($j)}] [expr {$x + $i * $step}] [expr {$y + $j * $step}]]
    }
  }
  foreach candidate [lsort -integer -index 0 $candidates] {
    lassign $candidate distance candidate_x candidate_y
    if {[clear_point $candidate_x $candidate_y 2]} {
      return [list $candidate_x $candidate_y]
    }
  }
  return {}
}

# CLUSTER CENTRES
# Grid points that fall into a keep-out are left out, as in release 1.2. A control cluster moves
# instead to the nearest clear point within 20 um. The middle of a unit's registers can fall on
# its SRAMs and their halos, which a 12 um reach, that of release 1.2's spares, did not always
# clear.
set core [$block getCoreArea]
set centres {}
set column_pitch [um 40]
for {set x [expr {[$core xMin] + $column_pitch / 2}]} {$x < [$core xMax]} {incr x $column_pitch} {
  foreach {band y} [list south [um 11] middle [um 66] north [expr {[$core yMax] - [um 11]}]] {
    if {[clear_point $x $y 4]} {
      lappend centres [list "grid_${band}_[expr {($x - [$core xMin]) / $column_pitch}]" $x $y]
    }
  }
}
foreach {unit count} {u_regs 3 u_arbiter 2 u_completion 2 u_window 1} {
  set places {}
  foreach inst [$block getInsts] {
    if {[string match "${unit}.*" [$inst getName]] && [string match {SDF*} [[$inst getMaster] getName]]} {
      lappend places [inst_center $inst]
    }
  }
  if {[llength $places] < $count} {
    utl::error FLW 1052 "$unit has [llength $places] registers, too few for $count spare clusters."
  }
  set places [lsort -integer -index 0 $places]
  set share [expr {[llength $places] / $count}]
  for {set part 0} {$part < $count} {incr part} {
    set group [lrange $places [expr {$part * $share}] [expr {($part + 1) * $share - 1}]]
    set xs [lsort -integer [lmap place $group {lindex $place 0}]]
    set ys [lsort -integer [lmap place $group {lindex $place 1}]]
    set middle [expr {[llength $group] / 2}]
    set cluster "[string range $unit 2 end]_$part"
    set x [lindex $xs $middle]
    set y [lindex $ys $middle]
    set free [free_centre $x $y]
    if {![llength $free]} {
      utl::error FLW 1053 [format "Spare cluster %s at %.1f %.1f has no clear point within 20 um." $cluster \
        [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
    }
    lappend centres [list $cluster {*}$free]
  }
}

# FLOP PLAN
# Release 1.2's spare flops by cluster. Clusters not named here take none.
set flop_plan [dict create]
foreach cluster {grid_south_3 grid_south_4 grid_south_6 grid_south_7 grid_south_8 grid_south_9 grid_south_10
    grid_south_11 grid_north_2 grid_north_3 grid_north_4 grid_north_5 grid_north_6 grid_north_8 grid_north_9
    arbiter_0 arbiter_1 completion_0 window_0} {
  dict set flop_plan $cluster {clk clk}
}
foreach cluster {grid_north_7 grid_north_10 completion_1 regs_0 regs_1 regs_2} {
  dict set flop_plan $cluster {clk pclk}
}
set cluster_names [lmap centre $centres {lindex $centre 0}]
foreach cluster [dict keys $flop_plan] {
  if {[lsearch -exact $cluster_names $cluster] < 0} {
    utl::error FLW 1055 "Spare cluster $cluster, which takes flops, has no place on this floorplan."
  }
}

# UNGATED REGISTERS
# Before the tree is built, a register outside the clock gates has its clock pin on the port's
# net or behind repeaters on it.
set registers [dict create]
foreach clock {clk pclk} {
  set port [$block findBTerm $clock]
  if {$port eq "NULL" || [$port getNet] eq "NULL"} {
    utl::error FLW 1056 "No clock port $clock."
  }
  dict set registers $clock {}
  foreach entry [repeater_tree [$port getNet]] {
    lassign $entry net inverted
    if {$inverted} {
      continue
    }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "CLK" && [regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} {
        dict lappend registers $clock [concat [inst_center $inst] [list $inst $net]]
      }
    }
  }
  if {![llength [dict get $registers $clock]]} {
    utl::error FLW 1057 "Every register of $clock is behind a clock gate."
  }
}

proc nearest_register {registers x y} {
  set best {}
  foreach register $registers {
    lassign $register register_x register_y inst net
    set distance [expr {abs($register_x - $x) + abs($register_y - $y)}]
    if {$best eq {} || $distance < [lindex $best 0]} {
      set best [list $distance $inst $net]
    }
  }
  return $best
}

# CLUSTERS
# Every cell starts at its cluster's centre, and detailed placement spreads them onto the rows.
proc add_spare {name master x y} {
  set inst [odb::dbInst_create [ord::get_db_block] $master $name]
  if {$inst eq "NULL"} {
    utl::error FLW 1058 "Spare $name exists already."
  }
  $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
  $inst setPlacementStatus PLACED
  return $inst
}

proc tie_pin {inst pin net} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    utl::error FLW 1059 "[[$inst getMaster] getName] has no pin $pin."
  }
  $iterm connect $net
}

proc add_tie_low {name master x y} {
  set inst [add_spare $name $master $x $y]
  set net [odb::dbNet_create [ord::get_db_block] ${name}_net]
  tie_pin $inst L $net
  $inst setDoNotTouch 1
  return $net
}

set report [open $::env(REPORTS_DIR)/spares_place.rpt w]
set tie_low [dict get $masters $tie_low_name]
set tie_nets {}
foreach centre $centres {
  lassign $centre cluster x y
  set prefix spare_$cluster
  puts $report [format "cluster %-16s %8.1f %8.1f" $cluster [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
  set gate_low [add_tie_low ${prefix}_tielo_1 $tie_low $x $y]
  lappend tie_nets $gate_low

  set clocks {}
  if {[dict exists $flop_plan $cluster]} {
    set clocks [dict get $flop_plan $cluster]
    set flop_low [add_tie_low ${prefix}_tielo_0 $tie_low $x $y]
    lappend tie_nets $flop_low
  }
  # Spare flops stay free of dont_touch, which would keep the tree builder off their clock pins
  set index 0
  foreach clock $clocks {
    set flop [add_spare ${prefix}_flop_${clock}_$index [dict get $masters $flop_name] $x $y]
    lassign [nearest_register [dict get $registers $clock] $x $y] distance register net
    tie_pin $flop CLK $net
    foreach pin {D SE SI} {
      tie_pin $flop $pin $flop_low
    }
    puts $report [format "flop %-36s on %s beside %s, %.1f um away" [$flop getName] [$net getName] \
      [$register getName] [expr {double($distance) / $dbu}]]
    incr index
  }

  foreach {function name count pins} $spare_mix {
    for {set index 0} {$index < $count} {incr index} {
      set gate [add_spare ${prefix}_${function}_$index [dict get $masters $name] $x $y]
      foreach pin $pins {
        tie_pin $gate $pin $gate_low
      }
      $gate setDoNotTouch 1
    }
  }
  [add_spare ${prefix}_tiehi_0 [dict get $masters $tie_high_name] $x $y] setDoNotTouch 1
}

# Repair would otherwise split the tie nets, by which a metal-only change tells a free spare
foreach net $tie_nets {
  $net setDoNotTouch 1
}

# COUNT
# Release 1.2 holds 585 spare cells: 50 flops, 476 gates and tie-high cells, 59 tie-low cells. A
# layout in another outline names its own counts in HIF_SPARE_COUNTS.
set expected {50 476 59}
if {[info exists ::env(HIF_SPARE_COUNTS)]} {
  set expected $::env(HIF_SPARE_COUNTS)
}
set kinds [dict create flop 0 gate 0 tielo 0]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![string match spare_* $name]} {
    continue
  }
  if {[string match *_flop_* $name]} {
    dict incr kinds flop
  } elseif {[string match *_tielo_* $name]} {
    dict incr kinds tielo
  } else {
    dict incr kinds gate
  }
}
set counted "[dict get $kinds flop] flops, [dict get $kinds gate] gates and tie-high cells,\
 [dict get $kinds tielo] tie-low cells"
if {[list [dict get $kinds flop] [dict get $kinds gate] [dict get $kinds tielo]] ne $expected} {
  utl::error FLW 1060 "[llength $centres] spare clusters hold $counted, not the planned [join $expected {, }]."
}
puts $report "clusters [llength $centres]"
puts $report "spares $counted"
close $report
utl::info FLW 1061 "Spare cells: [llength $centres] clusters with $counted, at their centres for legalization."

global_connect
