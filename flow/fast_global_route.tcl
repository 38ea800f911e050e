source $::env(HIF_FLOW_DIR)/shift_hold.tcl

# SYNCHRONIZER RESET DELAY
# In shift the reset ports reach the reset synchronizers straight from the pins, and their
# removal check binds against the synchronizers' late clock leaves. Hold repair leaves the port
# nets alone, and on the grade's layout sign-off read the core synchronizers' removal at -10 ps
# at SS where this stage read +23 ps (run fa9). Each synchronizer's reset pins get a delay cell
# of their own, which the assertion path, bounded at one core period, easily takes.
set block [ord::get_db_block]
set reset_nets [dict create]
foreach inst [$block getInsts] {
  if {[string match DFFASR* [[$inst getMaster] getName]]} {
    set iterm [$inst findITerm RESETN]
    if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
      dict lappend reset_nets [[$iterm getNet] getName] [$inst getName]/RESETN
    }
  }
}
if {[dict size $reset_nets] == 0} {
  utl::error FLW 1081 "No reset synchronizer found."
}
global_route -start_incremental
set number 0
dict for {net_name pins} $reset_nets {
  insert_buffer -buffer_cell $::env(HIF_RESET_DELAY_CELL) -load_pins $pins \
    -buffer_name synchronizer_reset_delay_$number -net_name synchronizer_reset_delay_$number
  set_dont_touch [get_cells synchronizer_reset_delay_$number]
  incr number
}
detailed_placement
global_route -end_incremental
utl::info FLW 1082 "Reset synchronizers: $number delay cells on their reset pins."
