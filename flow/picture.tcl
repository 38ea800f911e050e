set lef_dir $::env(PLATFORM_DIR)/lef
read_lef $lef_dir/asap7_tech_1x_201209.lef
foreach flavor {L R SL} {
  read_lef $lef_dir/asap7sc7p5t_28_${flavor}_1x_220121a.lef
}
foreach macro {fakeram_256x128 fakeram7_256x32 fakeram7_64x256} {
  read_lef $lef_dir/$macro.lef
}
read_lef $::env(HIF_VIEWS)/hif_sensor.lef
read_def $::env(HIF_DEF)

# Cells, macros, blockages and pins, without the supply nets
set options {}
foreach {control value} {
  "Nets/Power" false
  "Nets/Ground" false
  "Misc/Instances/Names" false
  "Misc/Instances/Blockages" true
  "Misc/Scale bar" true
} {
  lappend options -display_option [list $control $value]
}
# About 1,000 pixels across the strip
set die [[ord::get_db_block] getDieArea]
set resolution [expr {[$die dx] / double([[ord::get_db_block] getDbUnitsPerMicron]) / 1000.0}]
save_image -resolution $resolution {*}$options $::env(HIF_IMAGE)
