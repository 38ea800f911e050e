# SHIFT HOLD
# Shift mode times clk and pclk as one clock and checks the resets' removal, both of which the
# function constraints leave out, so hold is repaired once more under the shift constraints.
# The function constraints are saved first and made current again afterwards, so that this step
# still writes them as its own.
set function_sdc $::env(RESULTS_DIR)/5_1_grt_function.sdc
write_sdc -no_timestamp $function_sdc
set ::clock_tree_built 1
set ::HIF_MODE shift
read_sdc -mode shift $::env(HIF_SDC_PATH)
estimate_parasitics -global_routing
foreach corner {slow fast} {
  utl::info FLW 981 [format "Shift hold at the %s corner before repair: WNS %.1f ps, TNS %.1f ps." $corner \
    [worst_slack -min -scene $corner] [total_negative_slack -min -scene $corner]]
}

# Hold cells go only where shift mode alone needs them. The reset pins of the synchronizers get
# a net of their own first, and the nets from every input port up to its first branch take no
# hold cells: on rst_n these would delay the asynchronous gating of the outputs as well.
global_route -start_incremental
set block [ord::get_db_block]
set reset_nets [dict create]
foreach inst [$block getInsts] {
  if {[string match DFFASR* [[$inst getMaster] getName]]} {
    foreach pin {RESETN SETN} {
      set iterm [$inst findITerm $pin]
      if {$iterm ne "NULL" && [$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial]} {
        dict lappend reset_nets [[$iterm getNet] getName] [$inst getName]/$pin
      }
    }
  }
}
set isolated 0
dict for {net_name pins} $reset_nets {
  set net [$block findNet $net_name]
  set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
  if {[llength $loads] > [llength $pins]} {
    insert_buffer -buffer_cell $::env(HIF_CLOCK_DELAY_CELL) -load_pins $pins \
      -buffer_name synchronizer_reset -net_name synchronizer_reset
    incr isolated
  }
}
set held_nets {}
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "INPUT" || [$bterm getSigType] ne "SIGNAL"} {
    continue
  }
  set net [$bterm getNet]
  while {$net ne "NULL" && ![$net isDoNotTouch]} {
    $net setDoNotTouch 1
    lappend held_nets $net
    set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    if {[llength $loads] != 1 || ![string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
      break
    }
    set net [[[[lindex $loads 0] getInst] findITerm Y] getNet]
  }
}
utl::info FLW 983 "Shift hold: $isolated synchronizer reset nets split off, [llength $held_nets] port nets held."

# REPAIR
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
detailed_placement
foreach net $held_nets {
  $net setDoNotTouch 0
}
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_shift_hold.rpt
estimate_parasitics -global_routing
foreach corner {slow fast} {
  utl::info FLW 982 [format "Shift hold at the %s corner after repair: WNS %.1f ps, TNS %.1f ps." $corner \
    [worst_slack -min -scene $corner] [total_negative_slack -min -scene $corner]]
}
write_guides $::env(RESULTS_DIR)/route.guide

unset ::HIF_MODE
read_sdc -mode func $function_sdc
set_mode func
