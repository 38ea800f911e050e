# HAND-OFF VIEWS
# One mode and one corner a session. With the slow and fast corners loaded together, the fast
# model took the slow corner's minimum period.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
set stage $::env(HIF_HANDOFF_SOURCE)
read_db $::env(RESULTS_DIR)/$stage.odb

set mode $::env(HIF_HANDOFF_MODE)
set folder $::env(HIF_HANDOFF_DIR)
set work $::env(HIF_HANDOFF_WORK)
file mkdir $work

# The chip's own drivers are timed at the top, so the views are written from the mode's
# constraints without their driving cells. The model leaves them out in any case, but the
# latencies below would count the clock port's driver (14 ps at SS). HIF_HANDOFF_DRIVER=1
# keeps them.
set lines {}
set source [open $folder/hif_${mode}_$::env(CORNERS).sdc]
foreach line [split [read $source] "\n"] {
  if {[string match "set_driving_cell *" $line] && !$::env(HIF_HANDOFF_DRIVER)} {
    continue
  }
  lappend lines $line
}
close $source
set views_sdc [open $work/hif_${mode}_views.sdc w]
puts $views_sdc [join $lines "\n"]
close $views_sdc
read_sdc $work/hif_${mode}_views.sdc

# An earlier stage, such as the tree's (4_cts), gives views on estimated wires, for a top that
# starts before the block is routed.
if {$stage eq "6_final"} {
  read_spef $::env(RESULTS_DIR)/6_final.spef
} else {
  source $::env(PLATFORM_DIR)/setRC.tcl
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
}

# TIMING MODEL
# Its clock-to-output arcs come without the derates of the constraints, and its setup and hold
# arcs with them. A top derates the model's cell delays as its own.
set corner $::env(CORNERS)
write_timing_model -corner $corner -library_name hif_${mode}_$corner -cell_name hif $work/hif_${mode}_$corner.lib

# PORT REGISTER LATENCY
# The insertion delay from each clock port to the rising-edge registers, midway between early
# and late, for every register and for those behind each port group.
proc clock_sinks {clock} {
  set sinks {}
  foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    set inst [$pin instance]
    if {[get_property $inst is_macro]} {
      continue
    }
    if {1 in [lmap out [get_pins -of_objects $inst -filter "direction == output"] {sta::is_clock $out}]} {
      continue
    }
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    dict set sinks [get_full_name $inst] [expr {($early + $late) / 2.0}]
  }
  return $sinks
}

set groups {
  north_in  {input  {pkt_*}}
  north_out {output {pkt_*}}
  south_in  {input  {tx_* fc_*}}
  south_out {output {tx_* fc_*}}
  east_in   {input  {apb_*}}
  east_out  {output {apb_* sensor_alarm}}
  scan_in   {input  {scan_in*}}
  scan_out  {output {scan_out*}}
}
set report [open $work/latency_${mode}_$corner.txt w]
foreach clock {clk pclk} {
  set sinks [clock_sinks $clock]
  set times [dict values $sinks]
  puts $report [format "%-6s %-8s %-5s %-10s %6d %8.1f %8.1f %8.1f" $mode $corner $clock all [llength $times] \
    [expr {[tcl::mathop::+ {*}$times] / [llength $times]}] [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]]
  foreach {group spec} $groups {
    lassign $spec direction patterns
    set ports [get_ports -filter "direction == $direction" $patterns]
    if {$direction eq "input"} {
      set pins [get_fanout -from $ports -endpoints_only]
    } else {
      set pins [get_fanin -to $ports -startpoints_only]
    }
    set found {}
    foreach pin $pins {
      if {[get_property $pin is_port]} {
        continue
      }
      set name [get_full_name [$pin instance]]
      if {[dict exists $sinks $name]} {
        dict set found $name [dict get $sinks $name]
      }
    }
    if {[dict size $found] == 0} {
      continue
    }
    set times [dict values $found]
    puts $report [format "%-6s %-8s %-5s %-10s %6d %8.1f %8.1f %8.1f" $mode $corner $clock $group [llength $times] \
      [expr {[tcl::mathop::+ {*}$times] / [llength $times]}] [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]]
  }
}
close $report

# ABSTRACT
if {$mode eq "func" && $corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $work/hif.lef
}
