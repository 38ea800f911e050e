# SPARE CELLS
# Adds the spare-cell population of doc/spares.rst to release 1.1's routed database. Each cluster's
# cells take the place of fill cells near the cluster's centre, their inputs go to the cluster's
# tie cells and their outputs stay open. Only the tie nets and the clock leaves that take a spare
# flop are routed again.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
source $::env(HIF_FLOW_DIR)/eco_common.tcl
read_db $::env(HIF_ECO_START)
read_sdc $::env(HIF_ECO_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl

set db [ord::get_db]
set block [ord::get_db_block]
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
source $::env(HIF_FLOW_DIR)/grt_layers.tcl
global_route -start_incremental
set dbu [$block getDbUnitsPerMicron]
set report [open $::env(HIF_ECO_REPORT) w]
puts $report "ECO spare cells: start [file tail $::env(HIF_ECO_START)]"

proc um {value} {
  return [expr {int(round($value * $::dbu))}]
}

# TIMING BEFORE
foreach {corner name} {slow SS fast FF} {
  set spef $::env(HIF_ECO_SPEF_DIR)/$name.spef
  if {![file exists $spef]} {
    utl::error FLW 981 "no sign-off parasitics $spef: sign off release 1.1 first"
  }
  read_spef -corner $corner $spef
}
set_propagated_clock [all_clocks]
puts $report [format "before: worst setup slack %.1f ps, worst hold slack %.1f ps" \
  [worst_slack -max] [worst_slack -min]]

# KEEP-OUTS
# Macros with their halos, the sensor with its keep-out, and the bus corridors that the release's
# congestion map shows at the window buffers and the transmit path (run r5).
set keepouts {}
set halo_x [um $::env(MACRO_ROWS_HALO_X)]
set halo_y [um $::env(MACRO_ROWS_HALO_Y)]
set sensor_halo [um $::env(HIF_SENSOR_HALO)]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set margin_x $halo_x
  set margin_y $halo_y
  if {[[$inst getMaster] getName] eq "hif_sensor"} {
    set margin_x $sensor_halo
    set margin_y $sensor_halo
  }
  lappend keepouts [list [expr {[$box xMin] - $margin_x}] [expr {[$box yMin] - $margin_y}] \
    [expr {[$box xMax] + $margin_x}] [expr {[$box yMax] + $margin_y}]]
}
foreach corridor {{215 0 236 23} {278 0 292 23} {318 0 332 23}} {
  lassign $corridor x0 y0 x1 y1
  lappend keepouts [list [um $x0] [um $y0] [um $x1] [um $y1]]
}

proc kept_out {x0 y0 x1 y1} {
  foreach box $::keepouts {
    lassign $box bx0 by0 bx1 by1
    if {$x0 < $bx1 && $x1 > $bx0 && $y0 < $by1 && $y1 > $by0} {
      return 1
    }
  }
  return 0
}

# FREE SITES
# Fill cells mark the free sites. A spare replaces the fill cells under it, and the rest of their
# run is filled again at the end.
set fill_masters [dict create]
foreach pattern $::env(FILL_CELLS) {
  foreach lib [$db getLibs] {
    foreach master [$lib getMasters] {
      if {[string match $pattern [$master getName]]} {
        dict set fill_masters [$master getName] 1
      }
    }
  }
}
set fills_by_row [dict create]
foreach inst [$block getInsts] {
  if {[dict exists $fill_masters [[$inst getMaster] getName]]} {
    set box [$inst getBBox]
    dict lappend fills_by_row [$box yMin] [list [$box xMin] [$box xMax] $inst]
  }
}
set starts_by_row [dict create]
foreach row [dict keys $fills_by_row] {
  dict set fills_by_row $row [lsort -integer -index 0 [dict get $fills_by_row $row]]
  dict set starts_by_row $row [lmap fill [dict get $fills_by_row $row] {lindex $fill 0}]
}
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]

# The fill cells that abut from INDEX on and together cover WIDTH, or none
proc free_run {row index width} {
  set fills [dict get $::fills_by_row $row]
  set start [lindex $fills $index 0]
  set end $start
  set covered {}
  for {set i $index} {$i < [llength $fills]} {incr i} {
    lassign [lindex $fills $i] x0 x1 inst
    if {$x0 != $end} {
      break
    }
    lappend covered $i
    set end $x1
    if {$end - $start >= $width} {
      return $covered
    }
  }
  return {}
}

# The free run nearest a cluster's centre, within 12 um of it each way
proc take_site {name master_name center_x center_y} {
  set master [$::db findMaster $master_name]
  if {$master eq "NULL"} {
    utl::error FLW 982 "no cell $master_name"
  }
  set width [$master getWidth]
  set reach [um 12]
  set best {}
  foreach row [dict keys $::fills_by_row] {
    set dy [expr {abs($row + $::row_height / 2 - $center_y)}]
    if {$dy > $reach} {
      continue
    }
    set fills [dict get $::fills_by_row $row]
    set first [lsearch -integer -sorted -bisect [dict get $::starts_by_row $row] [expr {$center_x - $reach - $width}]]
    for {set i [expr {max($first, 0)}]} {$i < [llength $fills]} {incr i} {
      set x0 [lindex $fills $i 0]
      if {$x0 > $center_x + $reach} {
        break
      }
      set distance [expr {abs($x0 + $width / 2 - $center_x) + $dy}]
      if {$best ne {} && $distance >= [lindex $best 0]} {
        continue
      }
      if {[kept_out $x0 $row [expr {$x0 + $width}] [expr {$row + $::row_height}]]} {
        continue
      }
      set covered [free_run $row $i $width]
      if {[llength $covered]} {
        set best [list $distance $row $covered]
      }
    }
  }
  if {$best eq {}} {
    utl::error FLW 983 "no free run of [expr {double($width) / $::dbu}] um for $name near\
      [format %.1f [expr {double($center_x) / $::dbu}]] [format %.1f [expr {double($center_y) / $::dbu}]]"
  }
  lassign $best distance row covered
  set fills [dict get $::fills_by_row $row]
  set x [lindex $fills [lindex $covered 0] 0]
  set orient [[lindex $fills [lindex $covered 0] 2] getOrient]
  foreach i [lsort -integer -decreasing $covered] {
    odb::dbInst_destroy [lindex $fills $i 2]
    set fills [lreplace $fills $i $i]
  }
  dict set ::fills_by_row $row $fills
  dict set ::starts_by_row $row [lmap fill $fills {lindex $fill 0}]
  incr ::fills_removed [llength $covered]
  set inst [odb::dbInst_create $::block $master $name]
  $inst setOrient $orient
  $inst setLocation $x $row
  $inst setPlacementStatus PLACED
  return $inst
}
set fills_removed 0

# CLUSTER CENTRES
# A grid of 40 um columns on the strips below and above the macro rows and in the channels
# between them, and extra clusters at the registers of the control units.
set core [$block getCoreArea]
set centres {}
set column_pitch [um 40]
for {set x [expr {[$core xMin] + $column_pitch / 2}]} {$x < [$core xMax]} {incr x $column_pitch} {
  foreach {band y} [list south [um 11] middle [um 66] north [expr {[$core yMax] - [um 11]}]] {
    if {![kept_out [expr {$x - [um 4]}] [expr {$y - [um 4]}] [expr {$x + [um 4]}] [expr {$y + [um 4]}]]} {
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
    utl::error FLW 984 "$unit has [llength $places] registers"
  }
  set places [lsort -integer -index 0 $places]
  set share [expr {[llength $places] / $count}]
  for {set part 0} {$part < $count} {incr part} {
    set group [lrange $places [expr {$part * $share}] [expr {($part + 1) * $share - 1}]]
    set xs [lsort -integer [lmap place $group {lindex $place 0}]]
    set ys [lsort -integer [lmap place $group {lindex $place 1}]]
    set middle [expr {[llength $group] / 2}]
    lappend centres [list "[string range $unit 2 end]_$part" [lindex $xs $middle] [lindex $ys $middle]]
  }
}

# CLOCK LEAVES
# Spare flops hang on the nearest ungated leaf of their clock, so that a later change needs no
# clock wiring. A cluster takes a flop of each clock whose leaf sinks lie within 30 um of it, two
# where only one clock is near, and none where neither is.
set leaf_sinks {clk {} pclk {}}
foreach net [$block getNets] {
  if {![regexp {^clknet_leaf_[0-9]+_(p?clk)$} [$net getName] -> clock]} {
    continue
  }
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] eq "CLK" && [string match {SDF*} [[[$iterm getInst] getMaster] getName]]} {
      dict lappend leaf_sinks $clock [concat [inst_center [$iterm getInst]] [list $net]]
    }
  }
}

proc nearest_leaf {clock x y} {
  set best {}
  foreach sink [dict get $::leaf_sinks $clock] {
    lassign $sink sink_x sink_y net
    set distance [expr {abs($sink_x - $x) + abs($sink_y - $y)}]
    if {$best eq {} || $distance < [lindex $best 0]} {
      set best [list $distance $net]
    }
  }
  if {$best eq {}} {
    utl::error FLW 985 "no leaf of $clock"
  }
  return $best
}

# CLUSTERS
set spare_mix {
  nand2 NAND2x1_ASAP7_75t_L 3 {A B}
  nor2 NOR2x1_ASAP7_75t_L 3 {A B}
  ao22 AO22x1_ASAP7_75t_L 1 {A1 A2 B1 B2}
  oa22 OA22x2_ASAP7_75t_L 1 {A1 A2 B1 B2}
  xor2 XOR2x1_ASAP7_75t_L 1 {A B}
  inv INVx1_ASAP7_75t_L 3 {A}
  buf BUFx4f_ASAP7_75t_L 1 {A}
}
set added_cells {}
set touched_nets {}
foreach centre $centres {
  lassign $centre cluster x y
  set prefix spare_$cluster
  set clocks {}
  foreach clock {clk pclk} {
    lassign [nearest_leaf $clock $x $y] distance leaf
    if {$distance <= [um 30]} {
      lappend clocks $clock
    }
  }
  if {[llength $clocks] == 1} {
    lappend clocks [lindex $clocks 0]
  }
  if {![llength $clocks]} {
    puts $report "cluster $cluster has no clock leaf within 30 um and takes no flop"
  }
  set gate_tie [take_site ${prefix}_tielo_1 TIELOx1_ASAP7_75t_L $x $y]
  set gate_low [odb::dbNet_create $block ${prefix}_tielo_1_net]
  [$gate_tie findITerm L] connect $gate_low
  lappend touched_nets $gate_low
  lappend added_cells $gate_tie
  if {[llength $clocks]} {
    set flop_tie [take_site ${prefix}_tielo_0 TIELOx1_ASAP7_75t_L $x $y]
    set flop_low [odb::dbNet_create $block ${prefix}_tielo_0_net]
    [$flop_tie findITerm L] connect $flop_low
    lappend touched_nets $flop_low
    lappend added_cells $flop_tie
  }
  set index 0
  foreach clock $clocks {
    set flop [take_site ${prefix}_flop_${clock}_$index SDFHx1_ASAP7_75t_L $x $y]
    lassign [nearest_leaf $clock $x $y] distance leaf
    [$flop findITerm CLK] connect $leaf
    foreach pin {D SE SI} {
      [$flop findITerm $pin] connect $flop_low
    }
    if {[lsearch -exact $touched_nets $leaf] < 0} {
      lappend touched_nets $leaf
    }
    lappend added_cells $flop
    puts $report [format "flop %s on %s, %.1f um from its nearest sink" [$flop getName] [$leaf getName] \
      [expr {double($distance) / $dbu}]]
    incr index
  }
  foreach {function master count pins} $spare_mix {
    for {set index 0} {$index < $count} {incr index} {
      set gate [take_site ${prefix}_${function}_$index $master $x $y]
      foreach pin $pins {
        [$gate findITerm $pin] connect $gate_low
      }
      lappend added_cells $gate
    }
  }
  lappend added_cells [take_site ${prefix}_tiehi_0 TIEHIx1_ASAP7_75t_L $x $y]
  puts $report [format "cluster %-16s %8.1f %8.1f" $cluster [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}
# Later repair must leave the spares as they are
foreach inst $added_cells {
  $inst setDoNotTouch 1
}
puts $report "clusters [llength $centres]"
puts $report "fill cells removed $fills_removed"

# FILL AND SUPPLIES
# Only the gaps that the spares left are empty, so only they take new fill.
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
foreach inst $added_cells {
  lassign [inst_center $inst] x y
  puts $report [format "cell %-40s %-22s %8.3f %8.3f" [$inst getName] [[$inst getMaster] getName] \
    [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}

# ROUTING
# The tie nets are new, and each clock leaf with a spare flop loses its wires and is routed again.
set rerouted {}
foreach net $touched_nets {
  lappend rerouted [$net getName]
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts $report "cells_added [llength $added_cells]"
puts $report "nets_rerouted [llength $rerouted]"
foreach name [lsort $rerouted] {
  puts $report "rerouted $name"
}
global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt -or_seed $::env(OR_SEED) -droute_end_iter 64 \
  -verbose 1
check_antennas -report_file $::env(REPORTS_DIR)/5_4_eco_antennas.log
if {![design_is_routed]} {
  utl::error FLW 986 "the ECO left unrouted nets"
}

# RESULTS
close $report
write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
