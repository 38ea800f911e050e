set corner $::env(BREAKDOWN_CORNER)
set case $::env(BREAKDOWN_CASE)
set out $::env(BREAKDOWN_OUT)
file mkdir $out

# LIBRARIES
# All three flavours, so that a threshold swap of the layout reads with the same script
set lib_dir $::env(BREAKDOWN_PLATFORM)/lib/NLDM
foreach flavour {RVT LVT SLVT} {
  read_liberty $lib_dir/asap7sc7p5t_AO_${flavour}_${corner}_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_INVBUF_${flavour}_${corner}_nldm_220122.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_OA_${flavour}_${corner}_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${flavour}_${corner}_nldm_220123.lib
  read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${flavour}_${corner}_nldm_211120.lib.gz
}
foreach macro {fakeram_256x128 fakeram7_256x32 fakeram7_64x256} {
  read_liberty $lib_dir/$macro.lib
}
read_liberty $::env(BREAKDOWN_VIEWS)/hif_sensor.lib

# LAYOUT AND PARASITICS
read_db $::env(BREAKDOWN_DB)
read_spef $::env(BREAKDOWN_SPEF_DIR)/$corner.spef

# CONSTRAINTS
set ::HIF_MODE func
set ::clock_tree_built 1
read_sdc $::env(BREAKDOWN_SDC)

# ACTIVITY
# With no file the timer's own defaults stand, as in the flow's leakage report
if {$::env(BREAKDOWN_ACTIVITY) ne ""} {
  source $::env(BREAKDOWN_ACTIVITY)
}

# POWER BY CELL
report_power -instances [get_cells *] -format json -digits 6 > $out/power_${corner}_${case}.json
report_power -digits 5

# PINS
# Each pin with its net, the activity that the power was computed with, and the worst setup slack
# of the paths through it. Ports have no instance.
set table [open $out/pins_${corner}_${case}.tsv w]
puts $table "instance\tcell\tpin\tdirection\tnet\tdensity\tduty\torigin\tslack_ps"
foreach port [get_ports *] {
  set net_name [get_full_name $port]
  if {[llength [get_nets -quiet $net_name]] == 0} {
    set net_name ""
  }
  puts $table [join [list "" "" [get_full_name $port] [get_property $port direction] $net_name \
    {*}[get_property $port activity] [get_property $port slack_max]] \t]
}
foreach pin [get_pins -of_objects [get_cells *]] {
  set net [get_property $pin net]
  if {$net eq "NULL"} {
    set net_name ""
  } else {
    set net_name [get_full_name $net]
  }
  set instance [get_property $pin instance]
  puts $table [join [list [get_full_name $instance] [get_property $instance ref_name] [get_property $pin name] \
    [get_property $pin direction] $net_name {*}[get_property $pin activity] [get_property $pin slack_max]] \t]
}
close $table

# CELLS
set table [open $out/cells_${corner}_${case}.tsv w]
puts $table "instance\tcell\tsequential\tclock_gate"
foreach instance [get_cells *] {
  puts $table [join [list [get_full_name $instance] [get_property $instance ref_name] \
    [get_property $instance is_sequential] [get_property $instance is_clock_gate]] \t]
}
close $table

report_worst_slack -max -digits 2
