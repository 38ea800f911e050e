set block [ord::get_db_block]
set units [expr {double([$block getDbUnitsPerMicron])}]
set die [$block getDieArea]
set m9 [[ord::get_db_tech] findLayer M9]
set pitch $::env(HIF_BUMP_PITCH)
set half [expr {round($::env(HIF_BUMP_PAD) / 2.0 * $units)}]
set half_width [expr {round($::hif_m9_width / 2.0 * $units)}]

# BUMP PADS
# Each bump feeds the 16 um of its column's M9 strap beneath it. These lengths are the supply
# pins of the block, so that the grid is fed at the bumps alone. M9 takes no wire wider than
# 2 um, so a pad keeps to the width of the strap.
foreach net_name {VDD VSS VDD_SNS} {
  set net [$block findNet $net_name]
  set bterm [$block findBTerm $net_name]
  if {$bterm eq "NULL"} {
    set bterm [odb::dbBTerm_create $net $net_name]
    $bterm setSigType [$net getSigType]
    $bterm setIoType INOUT
  }
  set terms($net_name) $bterm
  set wires($net_name) [lindex [$net getSWires] 0]
}

set columns [expr {int(([$die dx] / $units - $pitch / 2.0) / $pitch) + 1}]
set rows [expr {int(([$die dy] / $units - $pitch / 2.0) / $pitch) + 1}]
set count [dict create VDD 0 VSS 0 VDD_SNS 0]
for {set column 0} {$column < $columns} {incr column} {
  for {set row 0} {$row < $rows} {incr row} {
    set x [expr {($column + 0.5) * $pitch}]
    set y [expr {($row + 0.5) * $pitch}]
    set net_name [expr {$column % 2 == 0 ? "VDD" : "VSS"}]
    if {[list $x $y] in $::hif_sensor_bumps} {
      set net_name VDD_SNS
    }
    # A pad at the die's edge is cut back to the edge.
    set x [expr {round($x * $units) + [$die xMin]}]
    set y [expr {round($y * $units) + [$die yMin]}]
    set box [list [expr {max($x - $half_width, [$die xMin])}] [expr {max($y - $half, [$die yMin])}] \
      [expr {min($x + $half_width, [$die xMax])}] [expr {min($y + $half, [$die yMax])}]]
    odb::dbSBox_create $wires($net_name) $m9 {*}$box STRIPE
    set pin [odb::dbBPin_create $terms($net_name)]
    odb::dbBox_create $pin $m9 {*}$box
    $pin setPlacementStatus FIRM
    dict incr count $net_name
  }
}
utl::info FLW 941 "Bump pads: [dict get $count VDD] VDD, [dict get $count VSS] VSS, [dict get $count VDD_SNS] VDD_SNS."
