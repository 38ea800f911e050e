# DESIGN
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_final.odb
read_spef $::env(RESULTS_DIR)/6_final.spef

unset -nocomplain ::env(HIF_SCAN_FREE)
set ::HIF_MODE func
set ::clock_tree_built 1
read_sdc $::env(HIF_SDC_PATH)
set corner $::env(CORNERS)

# FIRST STAGES
# Data synchronizers keep the register name first_stage, and the reset synchronizers first_stage_n.
set first_stages [get_cells -hierarchical -filter "is_sequential == 1" {*_sync.first_stage* *_reset.first_stage_n*}]
if {[llength $first_stages] == 0} {
  utl::error FLW 1051 "No synchronizer first stages in the design."
}

# RESOLUTION TIME
# The first stage also feeds the next scan input, so the path is taken to the second stage only.
set results [open $::env(HIF_SYNC_SLACK) a]
foreach cell $first_stages {
  set name [get_full_name $cell]
  set synchronizer [regsub {\.first_stage.*$} $name {}]
  set clock_pin [get_pins -of_objects $cell -filter "is_clock == 1"]
  set second_stages [get_pins "$synchronizer.*/D"]
  set paths [find_timing_paths -from $clock_pin -to $second_stages -path_delay max -group_path_count 1 -sort_by_slack]
  if {[llength $paths] == 0} {
    utl::error FLW 1052 "$name reaches no second stage in $synchronizer."
  }
  set path [lindex $paths 0]
  set clock [get_property [get_property $path endpoint_clock] full_name]
  set period [get_property [get_clocks $clock] period]
  set master [get_property [get_lib_cells -of_objects $cell] name]
  puts $results [format "%s,%s,%s,%s,%.1f,%.2f" $synchronizer $master $clock $corner $period \
                   [get_property $path slack]]
}
close $results
