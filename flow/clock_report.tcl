# CLOCK AND SLACK REPORT
# Arrival spread of the registers about their mean, midway between early and late as the sign-off
# check counts it, SRAMs left out, and the worst slacks at each corner.
set block [ord::get_db_block]
foreach clock {clk pclk} {
  dict for {corner pins} [::clock_arrival::sinks $clock] {
    set times {}
    dict for {pin time} $pins {
      set iterm [$block findITerm [get_full_name $pin]]
      if {$iterm ne "NULL" && ![[[$iterm getInst] getMaster] isBlock]} {
        lappend times $time
      }
    }
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    utl::info FLW 971 [format "%s at the %s corner: %d registers, mean latency %.1f ps, %.1f to +%.1f ps about it." \
      $clock $corner [llength $times] $mean [expr {[tcl::mathfunc::min {*}$times] - $mean}] \
      [expr {[tcl::mathfunc::max {*}$times] - $mean}]]
  }
}
foreach corner [lmap scene [sta::scenes] {$scene name}] {
  utl::info FLW 972 [format "%s corner: setup WNS %.1f ps, TNS %.1f ps; hold WNS %.1f ps, TNS %.1f ps." $corner \
    [worst_slack -max -scene $corner] [total_negative_slack -max -scene $corner] \
    [worst_slack -min -scene $corner] [total_negative_slack -min -scene $corner]]
}
