set block [ord::get_db_block]
set units [expr {double([$block getDbUnitsPerMicron])}]
set die [$block getDieArea]
set core [$block getCoreArea]
set die_width [expr {([$die xMax] - [$die xMin]) / $units}]
set die_height [expr {([$die yMax] - [$die yMin]) / $units}]
set core_left [expr {[$core xMin] / $units}]
set core_bottom [expr {[$core yMin] / $units}]

# SUPPLY NETS
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
add_global_connection -net VDD_SNS -inst_pattern .* -pin_pattern {^VDD_SNS$} -power
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS -secondary_power VDD_SNS

# BUMP SITES
# The chip's bumps stand on a square grid from the die's corner, VDD and VSS in alternate
# columns. The two VDD sites nearest the sensor feed VDD_SNS instead.
set pitch $::env(HIF_BUMP_PITCH)
set pad $::env(HIF_BUMP_PAD)
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "hif_sensor"} {
    set sensor $inst
  }
}
set sensor_box [$sensor getBBox]
set sensor_x [expr {([$sensor_box xMin] + [$sensor_box xMax]) / 2.0 / $units}]
set sensor_y [expr {([$sensor_box yMin] + [$sensor_box yMax]) / 2.0 / $units}]
set columns [expr {int(($die_width - $pitch / 2.0) / $pitch) + 1}]
set rows [expr {int(($die_height - $pitch / 2.0) / $pitch) + 1}]
set vdd_sites {}
for {set column 0} {$column < $columns} {incr column 2} {
  for {set row 0} {$row < $rows} {incr row} {
    set x [expr {($column + 0.5) * $pitch}]
    set y [expr {($row + 0.5) * $pitch}]
    lappend vdd_sites [list [expr {hypot($x - $sensor_x, $y - $sensor_y)}] $x $y]
  }
}
set sensor_sites [lrange [lsort -real -index 0 $vdd_sites] 0 1]
set ::hif_sensor_bumps {}
foreach site $sensor_sites {
  lappend ::hif_sensor_bumps [lrange $site 1 2]
}
if {[lindex $::hif_sensor_bumps 0 0] != [lindex $::hif_sensor_bumps 1 0]} {
  utl::error FLW 932 "The VDD_SNS bumps [join $::hif_sensor_bumps {, }] are not in one column."
}
utl::info FLW 931 "VDD_SNS bumps at [join $::hif_sensor_bumps {, }] um."

# CORE GRID
# Rails on M1 and M2, M5 straps over the rails and the SRAMs' M4 supply pins, and a mesh of M8
# and M9 under the bumps. The M9 straps of each net lie on its bump columns. Offsets give the
# centre line of the first strap from the core's corner.
# The SRAMs of the control cluster draw most of the current, 80 um from the nearest VDD bumps
# once the sensor takes two sites, so VDD has two M8 straps for each one of VSS, and the M5
# straps are twice as dense and nearly twice as wide. Over the sensor the second VDD strap gives
# way to the VDD_SNS bars, from which the VSS straps keep their distance.
set strap 1.6
set ::hif_m9_width $strap
# A grade with more current may give M8, which carries no signals, wider and denser straps
# (HIF_M8_WIDTH, HIF_M8_PITCH, HIF_M8_SPACING between the straps of one pitch, HIF_M8_OFFSET).
set m8_width [expr {[info exists ::env(HIF_M8_WIDTH)] ? $::env(HIF_M8_WIDTH) : 1.6}]
set m8_pitch [expr {[info exists ::env(HIF_M8_PITCH)] ? $::env(HIF_M8_PITCH) : 10.8}]
set m8_spacing [expr {[info exists ::env(HIF_M8_SPACING)] ? $::env(HIF_M8_SPACING) : $m8_pitch / 4.0 - $m8_width}]
set m8_offset [expr {[info exists ::env(HIF_M8_OFFSET)] ? $::env(HIF_M8_OFFSET) : 2.7}]
define_pdn_grid -name core -voltage_domains CORE -pins M9 -starts_with POWER
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.216 -spacing 0.072 -pitch 2.7 -offset 0.3 -nets {VDD VSS}
add_pdn_stripe -grid core -layer M8 -width $m8_width -spacing $m8_spacing -pitch $m8_pitch \
  -offset $m8_offset -nets {VDD VDD VSS}
add_pdn_stripe -grid core -layer M9 -width $strap -spacing [expr {$pitch - $strap}] -pitch [expr {2 * $pitch}] \
  -offset [expr {$pitch / 2.0 - $core_left}] -nets {VDD VSS}
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
# The stacks from M5 to M8 keep to six rows of cuts in the middle of each M8 strap. Full stacks
# blocked M6 across the whole width of every M8 strap, where horizontal wires cross the strip.
add_pdn_connect -grid core -layers {M5 M8} -cut_pitch 0.114 -max_rows 6
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# SRAMS
# Their supply pins are M4 stripes along the whole macro, picked up by the M5 straps above.
define_pdn_grid -name sram -macro -cells {fakeram.*} -voltage_domains CORE -halo 0.5
add_pdn_connect -grid sram -layers {M4 M5}

# SENSOR SUPPLY
# VDD_SNS is drawn before the core grid, which is then built around it: an M9 strap between
# its two pads across the sensor, and M8 bars over the sensor's M7 supply pins.
set sensor_net [$block findNet VDD_SNS]
$sensor_net setSpecial
set wire [odb::dbSWire_create $sensor_net ROUTED]
set m8 [[ord::get_db_tech] findLayer M8]
set m9 [[ord::get_db_tech] findLayer M9]
proc dbu {value} {
  return [expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])}]
}
lassign [lindex $::hif_sensor_bumps 0] bump_x first_y
set last_y [lindex $::hif_sensor_bumps 1 1]
odb::dbSBox_create $wire $m9 [dbu [expr {$bump_x - $strap / 2.0}]] [dbu [expr {min($first_y, $last_y)}]] \
  [dbu [expr {$bump_x + $strap / 2.0}]] [dbu [expr {max($first_y, $last_y)}]] STRIPE
foreach bump $::hif_sensor_bumps {
  lassign $bump x y
  odb::dbSBox_create $wire $m9 [dbu [expr {$x - $strap / 2.0}]] [dbu [expr {$y - $pad / 2.0}]] \
    [dbu [expr {$x + $strap / 2.0}]] [dbu [expr {$y + $pad / 2.0}]] STRIPE
}
# The bars replace the core's M8 VDD straps over the sensor, whose VSS straps then pass over
# its VSS pins.
set first [expr {int(ceil(([$sensor_box yMin] / $units - $core_bottom - $m8_offset) / $m8_pitch))}]
for {set k $first} {1} {incr k} {
  set y [expr {$core_bottom + $m8_offset + $k * $m8_pitch}]
  if {$y + $strap / 2.0 > [$sensor_box yMax] / $units} {
    break
  }
  odb::dbSBox_create $wire $m8 [$sensor_box xMin] [dbu [expr {$y - $strap / 2.0}]] \
    [$sensor_box xMax] [dbu [expr {$y + $strap / 2.0}]] STRIPE
}

define_pdn_grid -name sensor -macro -cells {hif_sensor} -voltage_domains CORE
add_pdn_connect -grid sensor -layers {M7 M8}
