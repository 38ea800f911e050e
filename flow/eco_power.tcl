# THRESHOLD RECOVERY
# Raises the threshold of cells on release 1.2's routed database (SLVT to LVT, LVT to RVT) where
# every mode and corner keeps its margin. Flavours share footprints and pin shapes, so no cell
# moves and no wire changes. Timing uses release 1.2's sign-off parasitics and the project's own
# constraints in both modes, at SS for setup and at FF for hold.
read_db $::env(HIF_ECO_START)

set block [ord::get_db_block]
set report [open $::env(HIF_ECO_REPORT) w]
puts $report "ECO threshold recovery: start [file tail $::env(HIF_ECO_START)]"

# LIBRARIES
# The start database holds the LVT and SLVT masters. RVT comes from its own LEF.
set db [ord::get_db]
foreach lef $::env(ADDITIONAL_LEFS) {
  set name [file rootname [file tail $lef]]
  if {[$db findLib $name] eq "NULL"} {
    read_lef $lef
  }
}
foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty $lib
}
foreach lib $::env(FAST_LIB_FILES) {
  read_liberty $lib
}

# SCENES
# Sign-off's parasitics give the sign-off scenes. The hand-off views are written from the flow's
# own extraction, which reads more capacitance on long nets, so its scenes keep the views' margin.
# Sign-off never leaves the test controls free, so the flow's setting is dropped before the
# constraints are read.
foreach corner {SS FF} {
  set spef $::env(HIF_ECO_SPEF_DIR)/$corner.spef
  if {![file exists $spef]} {
    utl::error FLW 1031 "no sign-off parasitics $spef: sign off release 1.2 first"
  }
  read_spef -name $corner $spef
}
read_spef -name views $::env(HIF_ECO_VIEWS_SPEF)
unset -nocomplain ::env(HIF_SCAN_FREE)
set ::clock_tree_built 1
foreach mode {func shift} {
  set ::HIF_MODE $mode
  read_sdc -mode $mode $::env(HIF_SDC_PATH)
}
foreach mode {func shift} {
  define_scene ${mode}_SS -mode $mode -liberty $::env(SLOW_LIB_FILES) -spef SS
  define_scene ${mode}_FF -mode $mode -liberty $::env(FAST_LIB_FILES) -spef FF
  define_scene ${mode}_SS_views -mode $mode -liberty $::env(SLOW_LIB_FILES) -spef views
  define_scene ${mode}_FF_views -mode $mode -liberty $::env(FAST_LIB_FILES) -spef views
}
set scenes {func_SS func_FF shift_SS shift_FF func_SS_views func_FF_views shift_SS_views shift_FF_views}

proc timing_summary {label} {
  foreach scene $::scenes {
    puts $::report [format "%-8s %-14s setup %8.2f hold %6.2f" $label $scene \
      [worst_slack -max -scene $scene] [worst_slack -min -scene $scene]]
  }
}

proc electrical_violations {} {
  return [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] \
    + [sta::max_fanout_violation_count]}]
}

# The drivers of every net with a pin over its slew, capacitance or fanout limit
proc electrical_drivers {} {
  sta::redirect_string_begin
  report_check_types -max_slew -max_capacitance -max_fanout -violators -no_line_splits
  set text [sta::redirect_string_end]
  set names {}
  foreach line [split $text \n] {
    if {![regexp {VIOLATED} $line]} {
      continue
    }
    set pin [get_pins -quiet [string map {[ \\[ ] \\]} [lindex $line 0]]]
    if {$pin eq ""} {
      continue
    }
    foreach driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"] {
      lappend names [db_name [get_property $driver instance]]
    }
  }
  return $names
}

timing_summary before
set start_electrical [electrical_violations]
puts $report "before: slew, capacitance and fanout violations $start_electrical"

# MARGINS
# Setup keeps 20 ps at SS, the release's target, and this timer reads 1.7 ps below sign-off on
# release 1.2, so 2 ps more is a guard and not a saving. Hold may not fall below release 1.2's
# worst, since a flat top takes 4 to 6 ps of it. A scene that starts below a floor keeps its
# start less 0.3 ps instead, which holds the views' scenes to release 1.2's. With the floor at the
# start itself, the start's own worst path failed every round, and a round shifted such a path by
# 0.2 ps with none of its cells nearby (run pw3), so the 0.3 ps leaves room for those shifts.
proc floor {start nominal} {
  if {$start < $nominal} {
    return [expr {$start - 0.3}]
  }
  return $nominal
}
set floors [dict create]
foreach scene $scenes {
  dict set floors $scene [list [floor [worst_slack -max -scene $scene] $::env(HIF_POWER_SETUP_FLOOR)] \
    [floor [worst_slack -min -scene $scene] $::env(HIF_POWER_HOLD_FLOOR)]]
  puts $report [format "floors   %-14s setup %8.2f hold %6.2f" $scene {*}[dict get $floors $scene]]
}

# CANDIDATES
# Left as they are: macros; fill, taps, decaps and tie cells, which have no timing arc; the frozen
# clock tree with its gates (every driver of a clock net); the synchronizer flops, whose
# resolution time sets the MTBF; the spares of doc/spares.rst; and the cells from the north and
# south inputs to their first registers. This timer takes the port delays from another reference
# register than sign-off does. It read input paths at SS looser than sign-off on releases 2.2 and
# 3.2 (by 8.4 ps or more from fc_pd[0] on 2.2), and cells raised there missed setup in sign-off.
set input_cells [dict create]
foreach cell [get_fanout -from [get_ports -filter "direction == input" {pkt_* tx_* fc_*}] -only_cells -flat] {
  set inst [sta::sta_to_db_inst $cell]
  if {$inst ne "NULL"} {
    dict set input_cells [$inst getName] 1
  }
}
set clock_drivers [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      dict set clock_drivers [[$iterm getInst] getName] 1
    }
  }
}
proc higher_flavour {master} {
  if {[regsub {_ASAP7_75t_SL$} $master {_ASAP7_75t_L} twin]} {
    return $twin
  }
  if {[regsub {_ASAP7_75t_L$} $master {_ASAP7_75t_R} twin]} {
    return $twin
  }
  return ""
}
set candidates {}
set kept [dict create clock 0 synchronizer 0 spare 0 input 0 physical 0 macro 0 top 0]
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [$inst getMaster]
  if {[$master isBlock]} {
    dict incr kept macro
  } elseif {[$master getType] ne "CORE" || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
    dict incr kept physical
  } elseif {[dict exists $clock_drivers $name]} {
    dict incr kept clock
  } elseif {[regexp {^u_regs\.u_\w+_sync\.|^u_(core|apb)_reset\.(first|second)_stage_n} $name]} {
    dict incr kept synchronizer
  } elseif {[string match spare_* $name]} {
    dict incr kept spare
  } elseif {[dict exists $input_cells $name]} {
    dict incr kept input
  } elseif {[higher_flavour [$master getName]] eq ""} {
    dict incr kept top
  } else {
    lappend candidates $name
  }
}
puts $report "candidates [llength $candidates]; kept [dict get $kept clock] clock tree cells,\
  [dict get $kept synchronizer] synchronizer flops, [dict get $kept spare] spares,\
  [dict get $kept input] cells of input paths,\
  [dict get $kept macro] macros, [dict get $kept physical] fill, tap, decap and tie cells,\
  [dict get $kept top] RVT cells"

# SWAPS
# Cells are swapped in rounds, the cells whose worst path has the most slack first. After each
# round every endpoint below a floor is traced, and the round's cells on its path go back.
set original [dict create]
foreach name $candidates {
  dict set original $name [get_property [get_cells $name] ref_name]
}
set refused [dict create]

proc cell_slack {name} {
  set worst 1e9
  foreach pin [get_pins -of_objects [get_cells $name]] {
    set slack [get_property $pin slack_max]
    if {$slack ne "" && $slack ne "INF" && $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

proc swap_cell {name master} {
  if {![replace_cell [get_cells $name] [get_lib_cells */$master]]} {
    utl::error FLW 1032 "$name does not take $master"
  }
}

# The database writes bus brackets inside a name escaped, and the timer does not
proc db_name {inst} {
  return [[sta::sta_to_db_inst $inst] getName]
}

proc path_cells {path_end} {
  set names {}
  foreach point [get_property $path_end points] {
    set pin [get_property $point pin]
    if {[get_property $pin is_port]} {
      continue
    }
    lappend names [db_name [get_property $pin instance]]
  }
  return $names
}

# Cells that load a path's nets, whose input capacitance slows the path's drivers; the drivers of
# the path cells' other inputs, since the timer gives an output the worst slew over all its
# inputs; and the registers on the clock leaves of its two ends, whose clock pins move those
# ends' clock arrival
proc side_loads {path_end} {
  set nets {}
  set names {}
  foreach point [get_property $path_end points] {
    set pin [get_property $point pin]
    if {[get_property $pin direction] ne "output"} {
      continue
    }
    lappend nets {*}[get_nets -quiet -of_objects $pin]
    set inputs [get_pins -quiet -of_objects [get_property $pin instance] -filter "direction == input"]
    foreach driver [get_pins -quiet -of_objects [get_nets -quiet -of_objects $inputs] -filter "direction == output"] {
      lappend names [db_name [get_property $driver instance]]
    }
  }
  foreach end {startpoint endpoint} {
    set pin [get_property $path_end $end]
    if {[get_property $pin is_port]} {
      continue
    }
    set clock_pins [get_pins -quiet -of_objects [get_property $pin instance] -filter "is_register_clock == 1"]
    lappend nets {*}[get_nets -quiet -of_objects $clock_pins]
  }
  foreach load [get_pins -quiet -of_objects $nets -filter "direction == input"] {
    lappend names [db_name [get_property $load instance]]
  }
  return $names
}

# A path that sits on its floor from the start, as a scene's worst may, is no miss
proc violators {} {
  set ends {}
  foreach scene $::scenes {
    lassign [dict get $::floors $scene] setup_floor hold_floor
    lappend ends {*}[find_timing_paths -path_delay max -scene $scene -slack_max [expr {$setup_floor - 0.01}] \
      -group_path_count 100000 -endpoint_path_count 1]
    lappend ends {*}[find_timing_paths -path_delay min -scene $scene -slack_max [expr {$hold_floor - 0.01}] \
      -group_path_count 100000 -endpoint_path_count 1]
  }
  return $ends
}

# Cells on paths that miss a floor, or that drive a net with a slew, capacitance or fanout miss
proc undo_round {round_cells} {
  set undone 0
  for {set pass 0} {$pass < 20} {incr pass} {
    set ends [violators]
    set electrical [expr {[electrical_violations] > $::start_electrical}]
    if {![llength $ends] && !$electrical} {
      return $undone
    }
    set back {}
    foreach path_end $ends {
      foreach name [path_cells $path_end] {
        if {[dict exists $round_cells $name]} {
          lappend back $name
        }
      }
    }
    if {$electrical} {
      foreach name [electrical_drivers] {
        if {[dict exists $round_cells $name]} {
          lappend back $name
        }
      }
    }
    set back [lsort -unique $back]
    if {![llength $back]} {
      foreach path_end $ends {
        foreach name [side_loads $path_end] {
          if {[dict exists $round_cells $name]} {
            lappend back $name
          }
        }
      }
      set back [lsort -unique $back]
    }
    if {![llength $back]} {
      # Nothing of this round lies on or beside the paths left, so the round goes back whole
      puts $::report "  pass $pass: [llength $ends] paths below a floor hold none of the round's cells"
      foreach path_end [lrange $ends 0 2] {
        puts $::report [format "    %s %.2f ps, from %s" [get_full_name [get_property $path_end endpoint]] \
          [get_property $path_end slack] [get_full_name [get_property $path_end startpoint]]]
      }
      set back [dict keys $round_cells]
    }
    foreach name $back {
      swap_cell $name [dict get $round_cells $name]
      dict unset round_cells $name
      dict set ::refused $name 1
      incr undone
    }
  }
  utl::error FLW 1033 "undoing a round did not clear its misses"
}

foreach threshold $::env(HIF_POWER_THRESHOLDS) {
  set round_cells [dict create]
  foreach name $candidates {
    if {[dict exists $refused $name]} {
      continue
    }
    set master [get_property [get_cells $name] ref_name]
    set twin [higher_flavour $master]
    if {$twin eq "" || [cell_slack $name] < $threshold} {
      continue
    }
    dict set round_cells $name $master
  }
  foreach name [dict keys $round_cells] {
    swap_cell $name [higher_flavour [dict get $round_cells $name]]
  }
  set tried [dict size $round_cells]
  set undone [undo_round $round_cells]
  puts $report [format "round %5.0f ps: %6d swapped, %5d undone" $threshold [expr {$tried - $undone}] $undone]
  timing_summary "after"
  flush $report
}

# RESULT
set counts [dict create]
set swapped 0
foreach name $candidates {
  set master [get_property [get_cells $name] ref_name]
  if {$master ne [dict get $original $name]} {
    incr swapped
    regexp {_ASAP7_75t_(\w+)$} [dict get $original $name] -> from
    regexp {_ASAP7_75t_(\w+)$} $master -> to
    dict incr counts "$from $to"
    puts $report "swapped $name [dict get $original $name] $master"
  }
}
dict for {change count} $counts {
  puts $report "flavour [lindex $change 0] to [lindex $change 1]: $count cells"
}
puts $report "cells_resized $swapped"
puts $report "nets_rerouted 0"
timing_summary final
puts $report "final: slew, capacitance and fanout violations [electrical_violations]"
foreach scene $scenes {
  lassign [dict get $floors $scene] setup_floor hold_floor
  if {[worst_slack -max -scene $scene] < $setup_floor - 0.01 || [worst_slack -min -scene $scene] < $hold_floor - 0.01} {
    utl::error FLW 1034 "the swaps left a path of $scene below its floor"
  }
}
close $report

write_db $::env(RESULTS_DIR)/6_1_fill.odb
file copy -force $::env(HIF_ECO_SDC) $::env(RESULTS_DIR)/6_1_fill.sdc
