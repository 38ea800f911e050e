# CLOCK TREES ON THE FINAL LAYOUT
# Registers only, SRAMs apart. One corner and one sign-off mode a session, as sign-off times them. The flow's own relaxation
# of the test controls is dropped, so each mode gets its case analysis.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_final.odb
read_spef $::env(RESULTS_DIR)/6_final.spef
unset -nocomplain ::env(HIF_SCAN_FREE)
set ::HIF_MODE $::env(HIF_CLOCK_MODE)
set ::clock_tree_built 1
read_sdc $::env(HIF_SDC_PATH)

set mode $::env(HIF_CLOCK_MODE)
set corner $::env(CORNERS)
set block [ord::get_db_block]
foreach clock {clk pclk} {
  set pins {}
  dict for {pin time} [dict get [::clock_arrival::sinks $clock] $corner] {
    set iterm [$block findITerm [get_full_name $pin]]
    if {$iterm ne "NULL" && ![[[$iterm getInst] getMaster] isBlock]} {
      dict set pins $pin $time
    }
  }
  if {[dict size $pins] == 0} {
    error "no registers found on $clock"
  }
  set times [dict values $pins]
  set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  set early [tcl::mathfunc::min {*}$times]
  set late [tcl::mathfunc::max {*}$times]
  set slew 0
  foreach pin [dict keys $pins] {
    set slew [expr {max($slew, [get_property $pin slew_max])}]
  }
  utl::info FLW 975 [format "%s %s %s: %d registers, insertion delay %.1f ps (%.1f to %.1f), skew %.1f ps, clock pin slew up to %.1f ps." \
    $mode $corner $clock [llength $times] $mean $early $late [expr {$late - $early}] $slew]
}

# SRAM CLOCK PINS
# Each SRAM is clocked ahead of the registers' mean, so its lead is reported as well.
set leads {}
set mean [mean_clock_arrival clk $corner]
foreach inst [$block getInsts] {
  if {![string match fakeram* [[$inst getMaster] getName]]} {
    continue
  }
  set pin [get_pins [$inst getName]/clk]
  with_output_to_variable text {report_arrival -scene $corner -digits 6 $pin}
  if {![regexp {\(clk \^\) r ([-\d.]+):([-\d.]+)} $text -> early late]} {
    error "no clock arrival at [$inst getName]/clk"
  }
  lappend leads [expr {$mean - ($early + $late) / 2}]
}
utl::info FLW 976 [format "%s %s clk: %d SRAMs clocked %.1f to %.1f ps ahead of the registers' mean." \
  $mode $corner [llength $leads] [tcl::mathfunc::min {*}$leads] [tcl::mathfunc::max {*}$leads]]
