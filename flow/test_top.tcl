# TEST TOP
# The block between rows of registers at every port group, timed at one corner and in one mode,
# with the block either as its timing model and abstract or as its final netlist and parasitics.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl

set mode $::env(HIF_HANDOFF_MODE)
set corner $::env(CORNERS)
set view $::env(HIF_TOP_VIEW)
set models $::env(HIF_TOP_MODELS)
set work $::env(HIF_HANDOFF_WORK)

read_lef $::env(TECH_LEF)
foreach lef $::env(SC_LEF) {
  read_lef $lef
}
if {$view eq "model"} {
  read_lef $models/hif.lef
  read_liberty -corner $corner $models/hif_${mode}_$corner.lib
  read_verilog $work/test_top.v
  link_design hif_test_top
} else {
  foreach lef $::env(ADDITIONAL_LEFS) {
    read_lef $lef
  }
  read_verilog $work/test_top.v
  read_verilog $::env(RESULTS_DIR)/6_final.v
  link_design -hier hif_test_top
  read_spef -path u_hif $::env(RESULTS_DIR)/6_final.spef
  read_spef $work/test_top.spef
}

# CLOCKS
# The top's registers take their clocks from clk_top and pclk_top, whose source latency is the
# block's mean insertion delay to its registers at this corner and mode, as a top balanced to the
# block would give them. The block's own clocks enter at clk and pclk with no latency.
set latency {}
set table [open $::env(HIF_TOP_LATENCY)]
foreach line [split [read $table] "\n"] {
  lassign $line line_mode line_corner clock group count mean
  if {$line_mode eq $mode && $line_corner eq $corner && $group eq "all"} {
    dict set latency $clock $mean
  }
}
close $table
if {[dict size $latency] != 2} {
  error "no latency of clk and pclk for $mode at $corner in $::env(HIF_TOP_LATENCY)"
}
set core_period [expr {$mode eq "shift" ? 10000 : 1000}]
create_clock -name clk -period $core_period [get_ports clk]
create_clock -name pclk -period 10000 [get_ports pclk]
create_clock -name clk_top -period $core_period [get_ports clk_top]
create_clock -name pclk_top -period 10000 [get_ports pclk_top]
set_clock_latency -source [dict get $latency clk] [get_clocks clk_top]
set_clock_latency -source [dict get $latency pclk] [get_clocks pclk_top]
set_propagated_clock [all_clocks]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]
# In function the two clocks are asynchronous; in shift both tester clocks pulse on one edge
if {$mode eq "func"} {
  set_clock_groups -asynchronous -group {clk clk_top} -group {pclk pclk_top}
}

# TEST CONTROLS
set test_value [expr {$mode eq "shift" ? 1 : 0}]
set_case_analysis $test_value [get_ports {scan_en test_mode}]

# DERATES
# The model's clock-to-output arcs are written without the block's derates and its setup and
# hold arcs with them, so the model takes the top's cell derate like any cell.
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05
if {$view eq "netlist"} {
  foreach macro {fakeram_256x128 fakeram7_256x32 fakeram7_64x256 hif_sensor} {
    set_timing_derate -early -cell_delay 0.90 [get_lib_cells */$macro]
    set_timing_derate -late -cell_delay 1.10 [get_lib_cells */$macro]
  }
}

# SLACK AT EACH PORT GROUP
# From the launching registers of an input group, to the capturing registers of an output group.
set results [open $work/top_${mode}_${corner}_$view.slack w]
foreach group {north_in north_out south_in south_out east_in east_out scan_in scan_out} {
  set registers [get_cells ${group}_*]
  if {[string match *_in $group]} {
    set ends [list -from $registers]
  } else {
    set ends [list -to $registers]
  }
  foreach side {max min} {
    set paths [find_timing_paths -path_delay $side -group_path_count 1 -sort_by_slack {*}$ends]
    if {[llength $paths] == 0} {
      puts $results "$group $side untimed"
    } else {
      set path [lindex $paths 0]
      puts $results [format "%s %s %.3f %s" $group $side [get_property $path slack] \
        [get_full_name [get_property $path endpoint]]]
    }
  }
}
close $results
