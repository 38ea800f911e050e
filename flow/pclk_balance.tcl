# PCLK LATENCY
# Shift mode clocks both trees from one tester edge, so pclk is delayed at its root to the mean
# latency of clk at the slow corner. Paths between the domains then see no more skew in shift
# than the trees' own. Function mode takes the clocks as unrelated and is not affected.
set block [ord::get_db_block]
set units [expr {double([$block getDbUnitsPerMicron])}]
set port_net [[$block findBTerm pclk] getNet]
set port_box [[lindex [[$block findBTerm pclk] getBPins] 0] getBBox]
set location [list [expr {[[$block getCoreArea] xMax] / $units - 2.0}] \
  [expr {([$port_box yMin] + [$port_box yMax]) / 2.0 / $units}]]
set target [mean_clock_arrival clk slow]
set step 15.0
set pclk_delays {}
for {set count 0} {$count < 24} {incr count} {
  set before [mean_clock_arrival pclk slow]
  if {$target - $before <= 0.5 * $step} {
    break
  }
  insert_buffer -buffer_cell $::env(HIF_CLOCK_DELAY_CELL) -net [$port_net getName] -location $location \
    -buffer_name pclk_delay$count -net_name pclk_delay$count
  foreach iterm [$port_net getITerms] {
    lappend pclk_delays [[$iterm getInst] getName]
  }
  detailed_placement
  estimate_parasitics -placement
  set step [expr {[mean_clock_arrival pclk slow] - $before}]
}
if {[llength $pclk_delays] > 0} {
  set_dont_touch [get_cells $pclk_delays]
}
utl::info FLW 967 [format "pclk root delayed by %d buffers: mean latency %.1f ps against %.1f ps of clk at the slow corner, %.1f against %.1f at the fast one." \
  [llength $pclk_delays] [mean_clock_arrival pclk slow] $target [mean_clock_arrival pclk fast] [mean_clock_arrival clk fast]]
