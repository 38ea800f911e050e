# HAND-OFF CONSTRAINTS READ BACK
# The final netlist and parasitics at one corner, under either the project's constraints in one
# mode or the hand-off file written for that mode and corner.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
read_verilog $::env(RESULTS_DIR)/6_final.v
link_design hif
read_spef $::env(RESULTS_DIR)/6_final.spef

set mode $::env(HIF_HANDOFF_MODE)
set corner $::env(CORNERS)
set constraints $::env(HIF_CHECK_CONSTRAINTS)
if {$constraints eq "project"} {
  unset -nocomplain ::env(HIF_SCAN_FREE)
  set ::HIF_MODE $mode
  set ::clock_tree_built 1
  read_sdc $::env(HIF_SDC_PATH)
} else {
  read_sdc $::env(HIF_HANDOFF_DIR)/hif_${mode}_$corner.sdc
}

set stem $::env(HIF_HANDOFF_WORK)/check_${mode}_${corner}_$constraints
check_setup -verbose > $stem.setup

# WORST SLACK
# Over the whole block, and apart on the paths from the inputs and to the outputs, whose delays
# count from the reference pin.
proc worst {side args} {
  set ends [find_timing_paths -path_delay $side -group_path_count 1 -sort_by_slack {*}$args]
  if {[llength $ends] == 0} {
    return "untimed"
  }
  set end [lindex $ends 0]
  return [format "%.3f %s" [get_property $end slack] [get_full_name [get_property $end endpoint]]]
}

set results [open $stem.slack w]
foreach side {max min} {
  puts $results "all $side [worst $side]"
  puts $results "inputs $side [worst $side -from [all_inputs]]"
  puts $results "outputs $side [worst $side -to [all_outputs]]"
}
close $results
