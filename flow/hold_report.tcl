# DATABASE
# HIF_HOLD_DB names another database of the run, with its parasitics file beside it.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
set database $::env(RESULTS_DIR)/6_final.odb
if {[info exists ::env(HIF_HOLD_DB)]} {
  set database $::env(HIF_HOLD_DB)
}
read_db $database
set block [ord::get_db_block]
set units [expr {double([$block getDbUnitsPerMicron])}]

# HOLD CELLS
set pattern hold*
if {[info exists ::env(HIF_HOLD_PATTERN)]} {
  set pattern $::env(HIF_HOLD_PATTERN)
}
set hold_cells {}
set cell_count 0
set cell_area 0.0
set area_of [dict create]
set masters [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE"} {
    continue
  }
  set area [expr {[$master getWidth] * [$master getHeight] / $units / $units}]
  incr cell_count
  set cell_area [expr {$cell_area + $area}]
  if {[string match $pattern [$inst getName]]} {
    lappend hold_cells $inst
    dict set area_of [$inst getName] $area
    dict incr masters [$master getName]
  }
}
if {[llength $hold_cells] == 0} {
  utl::error FLW 1041 "No cells named $pattern in $database, so there is nothing to classify."
}

# NETLIST WALKS
proc loads_of {net} {
  lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

proc input_nets {inst} {
  lmap iterm [$inst getITerms] {expr {[$iterm isInputSignal] ? [$iterm getNet] : [continue]}}
}

proc is_buffer {inst} {
  regexp {^(BUF|INV|CKINV|HB)} [[$inst getMaster] getName]
}

proc clock_pin {inst} {
  foreach mterm [[$inst getMaster] getMTerms] {
    if {[$mterm getSigType] eq "CLOCK" || [$mterm getName] eq "clk"} {
      return [$inst findITerm [$mterm getName]]
    }
  }
  return NULL
}

proc instance_of {pin} {
  regsub {/[^/]*$} $pin {} name
  return $name
}

proc is_latch {inst} {
  regexp {^D[HL]L} [[$inst getMaster] getName]
}

# Returns the class of a pin that a hold chain ends on, or nothing for a pin that fits no class.
proc sink_class {iterm} {
  set inst [$iterm getInst]
  set master [[$inst getMaster] getName]
  set pin [[$iterm getMTerm] getName]
  if {[[$inst getMaster] isBlock]} {
    if {$master eq "hif_sensor"} {
      return "sensor input"
    }
    if {![string match fakeram* $master]} {
      return ""
    }
    switch -glob -- $pin {
      addr_in* {return "SRAM address"}
      wd_in* {return "SRAM data in"}
      we_in* {return "SRAM write enable"}
      w_mask_in* {return "SRAM write mask"}
      ce_in* {return "SRAM chip enable"}
    }
    return ""
  }
  if {[string match ICG* $master]} {
    switch -- $pin {
      ENA {return "clock gate enable"}
      SE {return "scan enable"}
    }
    return ""
  }
  if {[clock_pin $inst] ne "NULL"} {
    switch -- $pin {
      D {return [expr {[is_latch $inst] ? "lockup latch D" : "register D"}]}
      SI {return "scan in"}
      SE {return "scan enable"}
      RESETN - SETN {return "register reset"}
    }
    return ""
  }
  return "other logic input"
}

# The pins that a hold cell serves, as {class pin} pairs, through any buffers and inverters behind it
proc served_pins {inst} {
  set found {}
  set nets [list [output_net $inst]]
  set walked 0
  while {[llength $nets] > 0} {
    set nets [lassign $nets net]
    if {$net eq "NULL"} {
      return -code error "an output without a net"
    }
    if {[incr walked] > 512} {
      return -code error "more than 512 nets of buffers behind it"
    }
    set loads 0
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} {
        lappend found [list "output port" [$bterm getName]]
        incr loads
      }
    }
    foreach iterm [loads_of $net] {
      incr loads
      set load [$iterm getInst]
      if {[is_buffer $load]} {
        lappend nets [output_net $load]
        continue
      }
      set class [sink_class $iterm]
      if {$class eq ""} {
        return -code error "pin [$load getName]/[[$iterm getMTerm] getName] of [[$load getMaster] getName] fits no class"
      }
      lappend found [list $class [$load getName]/[[$iterm getMTerm] getName]]
    }
    if {$loads == 0} {
      return -code error "net [$net getName] has no load"
    }
  }
  return $found
}

# The point that launches the data of a buffer chain, as {kind name}, found back through the
# buffers and inverters ahead of it
proc launch_point {inst} {
  for {set depth 0} {$depth < 512} {incr depth} {
    set nets [input_nets $inst]
    if {[llength $nets] != 1 || [lindex $nets 0] eq "NULL"} {
      return -code error "[$inst getName] has no single driven input"
    }
    set net [lindex $nets 0]
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [list "input port" [$bterm getName]]
      }
    }
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      return -code error "net [$net getName] has no driver"
    }
    set inst [$driver getInst]
    set master [$inst getMaster]
    if {[is_buffer $inst]} {
      continue
    }
    if {[$master isBlock]} {
      return [list [expr {[string match fakeram* [$master getName]] ? "SRAM output" : "sensor output"}] [$inst getName]]
    }
    if {[string match ICG* [$master getName]]} {
      return -code error "its data comes from the clock gate [$inst getName]"
    }
    if {[clock_pin $inst] ne "NULL"} {
      return [list [expr {[is_latch $inst] ? "lockup latch" : "register"}] [$inst getName]]
    }
    if {[string match CORE_TIE* [$master getType]]} {
      return [list "constant" [$inst getName]]
    }
    return [list "logic" [$inst getName]]
  }
  return -code error "more than 512 buffers ahead of it"
}

# The kinds of start point within a few gates ahead of a logic gate
proc cone_kinds {inst} {
  set kinds {}
  set front [list $inst]
  set seen [dict create [$inst getName] 1]
  for {set depth 0} {$depth < 6 && [llength $front] > 0} {incr depth} {
    set next {}
    foreach gate $front {
      foreach net [input_nets $gate] {
        if {$net eq "NULL"} {
          continue
        }
        if {[llength [$net getBTerms]] > 0} {
          lappend kinds "input port"
          continue
        }
        set driver [driver_of $net]
        if {$driver eq "NULL"} {
          continue
        }
        set source [$driver getInst]
        if {[dict exists $seen [$source getName]]} {
          continue
        }
        dict set seen [$source getName] 1
        if {[[$source getMaster] isBlock]} {
          lappend kinds "SRAM"
        } elseif {[clock_pin $source] ne "NULL"} {
          lappend kinds [expr {[is_latch $source] ? "lockup latch" : "register"}]
        } elseif {![string match CORE_TIE* [[$source getMaster] getType]] && [dict size $seen] < 400} {
          lappend next $source
        }
      }
    }
    set front $next
  }
  return [lsort -unique $kinds]
}

# The flop or port that feeds a scan flop's SI, through buffers, inverters and lockup latches
proc chain_predecessor {inst} {
  set net [[$inst findITerm SI] getNet]
  for {set depth 0} {$depth < 512 && $net ne "NULL"} {incr depth} {
    if {[llength [$net getBTerms]] > 0} {
      return ""
    }
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      return ""
    }
    set source [$driver getInst]
    if {[is_buffer $source]} {
      set net [lindex [input_nets $source] 0]
    } elseif {[is_latch $source]} {
      set net [[$source findITerm D] getNet]
    } elseif {[clock_pin $source] ne "NULL"} {
      return [$source getName]
    } else {
      return ""
    }
  }
  return ""
}

# The clock port and the clock gates, from the port down, that a clock pin's net hangs from
proc clock_source {net} {
  global clock_sources
  set leaf [$net getName]
  if {[dict exists $clock_sources $leaf]} {
    return [dict get $clock_sources $leaf]
  }
  set gates {}
  set port ""
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    set bterms [$net getBTerms]
    if {[llength $bterms] > 0} {
      set port [[lindex $bterms 0] getName]
      break
    }
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      break
    }
    set inst [$driver getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} {
      set gates [linsert $gates 0 [$inst getName]]
      set net [[$inst findITerm CLK] getNet]
    } else {
      set net [lindex [input_nets $inst] 0]
    }
  }
  dict set clock_sources $leaf [list $port $gates]
  return [list $port $gates]
}

# How the clock of a capturing register relates to that of the register launching into it
proc clock_relation {launch capture} {
  set launch_net [[clock_pin $launch] getNet]
  set capture_net [[clock_pin $capture] getNet]
  if {[[$capture getMaster] isBlock]} {
    return "SRAM clock tree"
  }
  if {$launch_net eq $capture_net} {
    return "same leaf"
  }
  lassign [clock_source $launch_net] launch_port launch_gates
  lassign [clock_source $capture_net] capture_port capture_gates
  if {$launch_port ne $capture_port} {
    return "other clock"
  }
  if {$launch_gates eq $capture_gates} {
    return [expr {[llength $launch_gates] == 0 ? "ungated, other leaves" : "same clock gate, other leaves"}]
  }
  if {[llength $launch_gates] == 0 || [llength $capture_gates] == 0} {
    return "gated against ungated"
  }
  return "other clock gates"
}

# CLASSES
# A hold cell counts once in each class that it serves. Each served pin keeps the launching point
# of the first chain met that ends on it.
set clock_sources [dict create]
set predecessors [dict create]
set unclassed {}
set class_cells [dict create]
set class_pins [dict create]
set launch_cells [dict create]
set launch_pins [dict create]
set relations [dict create]
set launch_cache [dict create]
foreach inst $hold_cells {
  set name [$inst getName]
  if {![is_buffer $inst]} {
    lappend unclassed "$name: [[$inst getMaster] getName] is no buffer or inverter"
    continue
  }
  if {[catch {served_pins $inst} served]} {
    lappend unclassed "$name: $served"
    continue
  }
  if {[catch {launch_point $inst} launch]} {
    lappend unclassed "$name: $launch"
    continue
  }
  lassign $launch kind source
  if {$kind eq "logic"} {
    if {![dict exists $launch_cache $source]} {
      set kinds [cone_kinds [$block findInst $source]]
      set label [expr {[llength $kinds] ? "logic from [join $kinds { and }]" : "logic from nothing timed"}]
      dict set launch_cache $source $label
    }
    set kind [dict get $launch_cache $source]
  }
  foreach entry $served {
    lassign $entry class pin
    set label $kind
    if {$kind eq "register" && $class ne "output port"} {
      set sink [$block findInst [instance_of $pin]]
      if {$source eq [$sink getName]} {
        set label "register, same flop"
      } elseif {[$sink findITerm SI] ne "NULL"} {
        if {![dict exists $predecessors [$sink getName]]} {
          dict set predecessors [$sink getName] [chain_predecessor $sink]
        }
        set predecessor [dict get $predecessors [$sink getName]]
        set label [expr {$predecessor eq $source ? "register, chain predecessor" : "register, other"}]
      }
      if {![dict exists $class_pins $class $pin] && [clock_pin $sink] ne "NULL"} {
        dict incr relations [list $class [clock_relation [$block findInst $source] $sink]]
      }
    }
    dict set class_cells $class $name 1
    dict set launch_cells $class $label $name 1
    dict set launch_pins $class $label $pin 1
    if {![dict exists $class_pins $class $pin]} {
      dict set class_pins $class $pin $label
    }
  }
}
if {[llength $unclassed] > 0} {
  foreach line $unclassed {
    puts $line
  }
  utl::error FLW 1042 "[llength $unclassed] of [llength $hold_cells] cells named $pattern could not be followed\
 or classed, as listed above."
}
set classes [lsort [dict keys $class_pins]]

# TIMING
set mode $::env(HIF_HOLD_MODE)
set corner $::env(CORNERS)
read_spef [file rootname $database].spef
unset -nocomplain ::env(HIF_SCAN_FREE)
set ::HIF_MODE $mode
set ::clock_tree_built 1
read_sdc $::env(HIF_SDC_PATH)

# SAMPLE
# Evenly spaced in name order, so that every session times the same pins.
set sample_size 200
if {[info exists ::env(HIF_HOLD_SAMPLE)]} {
  set sample_size $::env(HIF_HOLD_SAMPLE)
}
set data_file $::env(REPORTS_DIR)/hold_buffers_${mode}_$corner.txt
set data [open $data_file.new w]
set timed_count 0
foreach class $classes {
  set pins [lsort [dict keys [dict get $class_pins $class]]]
  set step [expr {max(1, int(ceil([llength $pins] / double($sample_size))))}]
  for {set i 0} {$i < [llength $pins]} {incr i $step} {
    set pin [lindex $pins $i]
    if {$class eq "output port"} {
      set ends [find_timing_paths -path_delay min -to [get_ports $pin]]
    } elseif {$class eq "other logic input"} {
      set ends [find_timing_paths -path_delay min -through [get_pins $pin]]
    } else {
      set ends [find_timing_paths -path_delay min -to [get_pins $pin]]
    }
    if {[llength $ends] == 0} {
      puts $data [list $class $pin untimed]
      continue
    }
    set end [lindex $ends 0]
    incr timed_count
    set slack [expr {[$end slack] * 1e12}]

    # The skew is the one that the check sees: late capture clock, early launch clock, less
    # the reconvergence credit. A port launches at its reference register's clock.
    set capture [expr {([$end target_clk_arrival] + [$end check_crpr]) * 1e12}]
    set points [$end points]
    set start [sta::sta_to_db_pin [$end startpoint]]
    set first [expr {[[lindex $points 0] arrival] * 1e12}]
    if {$start eq "" || $start eq "NULL"} {
      set start_kind "input port"
      set start_name [get_full_name [$end startpoint]]
      set launch $first
    } else {
      set start_inst [$start getInst]
      set start_name [$start_inst getName]
      set clock_iterm [clock_pin $start_inst]
      set clock_name $start_name/[[$clock_iterm getMTerm] getName]
      if {[is_latch $start_inst]} {
        set launch [get_property [get_pins $clock_name] arrival_min_fall]
        set start_kind "lockup latch"
      } elseif {[[$start_inst getMaster] isBlock]} {
        set launch [get_property [get_pins $clock_name] arrival_min_rise]
        set start_kind [expr {[string match fakeram* [[$start_inst getMaster] getName]] ? "SRAM" : "sensor"}]
      } else {
        set launch [get_property [get_pins $clock_name] arrival_min_rise]
        set start_kind "register"
      }
    }

    # Hold cells on the path: arrival at the output less arrival at the input
    set delay 0.0
    set before ""
    foreach point $points {
      set point_name [get_full_name [$point pin]]
      set arrival [expr {[$point arrival] * 1e12}]
      set point_inst [instance_of $point_name]
      if {$before ne "" && [string match $pattern $point_inst] && $point_inst eq [instance_of [lindex $before 0]]} {
        set delay [expr {$delay + $arrival - [lindex $before 1]}]
      }
      set before [list $point_name $arrival]
    }
    puts $data [list $class $pin [format %.2f $slack] [format %.2f [expr {$capture - $launch}]] \
      [format %.2f $delay] $start_kind $start_name]
  }
}
close $data
if {$timed_count == 0} {
  utl::error FLW 1045 "No sampled pin has a hold check in $mode mode at the $corner corner."
}
file rename -force $data_file.new $data_file
utl::info FLW 1043 "$mode $corner: [llength $hold_cells] hold cells in [llength $classes] classes,\
 $timed_count sampled pins timed into $data_file."

# REPORT
# Each session leaves the timing of its sample beside the report, and the one that finds the samples
# of every mode and corner that make asked for writes the report.
set modes $mode
if {[info exists ::env(HIF_HOLD_MODES)]} {
  set modes $::env(HIF_HOLD_MODES)
}
set corners $corner
if {[info exists ::env(HIF_HOLD_CORNERS)]} {
  set corners $::env(HIF_HOLD_CORNERS)
}
set sessions {}
foreach sample_mode $modes {
  foreach sample_corner $corners {
    lappend sessions [list $sample_mode $sample_corner]
  }
}
foreach session $sessions {
  if {![file exists $::env(REPORTS_DIR)/hold_buffers_[join $session _].txt]} {
    exit
  }
}

proc median {values} {
  if {[llength $values] == 0} {
    return ""
  }
  set sorted [lsort -real $values]
  set middle [expr {[llength $sorted] / 2}]
  if {[llength $sorted] % 2} {
    return [lindex $sorted $middle]
  }
  return [expr {([lindex $sorted $middle-1] + [lindex $sorted $middle]) / 2.0}]
}

proc figure {value} {
  if {$value eq ""} {
    return "-"
  }
  return [format %.1f $value]
}

proc share {count total} {
  if {$total == 0} {
    return "-"
  }
  return [format "%d%%" [expr {round(100.0 * $count / $total)}]]
}

# SAMPLES OF ALL SESSIONS
# timed: session -> {class pin} -> {slack skew delay start_kind start}
set timed [dict create]
set untimed [dict create]
foreach session $sessions {
  dict set timed $session [dict create]
  set file [open $::env(REPORTS_DIR)/hold_buffers_[join $session _].txt]
  foreach line [split [read $file] "\n"] {
    if {$line eq ""} {
      continue
    } elseif {[lindex $line 2] eq "untimed"} {
      dict incr untimed [list [lindex $line 0] $session]
    } else {
      dict set timed $session [lrange $line 0 1] [lrange $line 2 end]
    }
  }
  close $file
}

# The mode and corner of each pin's least slack, with every other within 0.1 ps of it named alongside.
# Hold does not depend on the period, so function and shift often tie.
set binding [dict create]
set keys {}
foreach session $sessions {
  lappend keys {*}[dict keys [dict get $timed $session]]
}
foreach key [lsort -unique $keys] {
  set least ""
  foreach session $sessions {
    if {[dict exists $timed $session $key]} {
      set slack [lindex [dict get $timed $session $key] 0]
      if {$least eq "" || $slack < $least} {
        set least $slack
        set first $session
      }
    }
  }
  set tied_modes {}
  set tied_corners {}
  foreach session $sessions {
    if {[dict exists $timed $session $key] && [lindex [dict get $timed $session $key] 0] < $least + 0.1} {
      lappend tied_modes [lindex $session 0]
      lappend tied_corners [lindex $session 1]
    }
  }
  set label "[join [lsort -unique $tied_modes] +]/[join [lsort -unique $tied_corners] +]"
  dict set binding $key [list $label $least $first]
}

set margin 0
if {[info exists ::env(HOLD_SLACK_MARGIN)]} {
  set margin $::env(HOLD_SLACK_MARGIN)
}
set report [open $::env(REPORTS_DIR)/hold_buffers.rpt w]

# CELLS
set total_area [tcl::mathop::+ {*}[dict values $area_of]]
set classes_of [dict create]
dict for {class cells} $class_cells {
  foreach name [dict keys $cells] {
    dict incr classes_of $name
  }
}
set shared [llength [lmap count [dict values $classes_of] {expr {$count > 1 ? 1 : [continue]}}]]
puts $report "HOLD CELLS"
puts $report "Database $database, cells named $pattern."
puts $report [format "%d of %d standard cells (%.1f%%), %.1f of %.1f um2 of cell area (%.1f%%)." \
  [llength $hold_cells] $cell_count [expr {100.0 * [llength $hold_cells] / $cell_count}] \
  $total_area $cell_area [expr {100.0 * $total_area / $cell_area}]]
puts $report "Masters: [join [lmap {master count} $masters {list $master $count}] {, }]."
puts $report "A cell that serves pins of several classes counts in each; $shared cells do."

puts $report "\nSERVED PINS BY CLASS"
puts $report [format "%-20s %10s %9s %7s %9s" class "hold cells" "area um2" pins cells/pin]
set class_area [dict create]
foreach class $classes {
  set cells [dict keys [dict get $class_cells $class]]
  set area [tcl::mathop::+ 0.0 {*}[lmap name $cells {dict get $area_of $name}]]
  dict set class_area $class $area
  set pins [dict size [dict get $class_pins $class]]
  puts $report [format "%-20s %10d %9.1f %7d %9.2f" $class [llength $cells] $area $pins \
    [expr {double([llength $cells]) / $pins}]]
}

puts $report "\nLAUNCHING POINTS"
puts $report "Found back through buffers and inverters; behind a logic gate, the kinds of start point within six gates."
puts $report [format "%-20s %-36s %10s %7s" class "launching point" "hold cells" pins]
foreach class $classes {
  foreach label [lsort [dict keys [dict get $launch_cells $class]]] {
    puts $report [format "%-20s %-36s %10d %7d" $class $label [dict size [dict get $launch_cells $class $label]] \
      [dict size [dict get $launch_pins $class $label]]]
  }
}

puts $report "\nCLOCKS OF REGISTER PAIRS"
puts $report "Pins fed from a register through buffers and inverters alone, by the clock branches of the two."
puts $report [format "%-20s %-32s %7s" class relation pins]
foreach key [lsort [dict keys $relations]] {
  puts $report [format "%-20s %-32s %7d" {*}$key [dict get $relations $key]]
}

# SAMPLED PINS
puts $report "\nSAMPLED PINS"
puts $report "At most $sample_size pins a class, evenly spaced by name, each on its worst hold path (through the pin for a"
puts $report "logic input), grouped by the start of that path. Skew is what the check sees: late capture clock less"
puts $report "early launch clock, with the reconvergence credit; a port launches at its reference register's clock."
puts $report "Delay is that of the hold cells on the path, and slack less that delay is what the path would have"
puts $report "without them, wires and slews aside. Short counts the pins that would then miss 0 and the repair's"
puts $report "$margin ps margin. Slack is the least of the group, the rest are medians, all in ps."
puts $report [format "%-20s %-10s %-11s %5s %7s %7s %7s %7s %7s %9s" class start session timed slack median skew \
  delay without "short 0/$margin"]
set summary [dict create]
foreach class $classes {
  set starts {}
  foreach session $sessions {
    dict for {key values} [dict get $timed $session] {
      if {[lindex $key 0] eq $class} {
        lappend starts [lindex $values 3]
      }
    }
  }
  foreach start [lsort -unique $starts] {
    foreach session $sessions {
      set slacks {}
      set skews {}
      set delays {}
      set withouts {}
      dict for {key values} [dict get $timed $session] {
        lassign $values slack skew delay start_kind
        if {[lindex $key 0] eq $class && $start_kind eq $start} {
          lappend slacks $slack
          lappend skews $skew
          lappend delays $delay
          lappend withouts [expr {$slack - $delay}]
        }
      }
      if {[llength $slacks] == 0} {
        continue
      }
      set short [llength [lmap value $withouts {expr {$value < 0 ? 1 : [continue]}}]]
      set short_of_margin [llength [lmap value $withouts {expr {$value < $margin ? 1 : [continue]}}]]
      puts $report [format "%-20s %-10s %-11s %5d %7.1f %7s %7s %7s %7s %9s" $class $start [join $session /] \
        [llength $slacks] [tcl::mathfunc::min {*}$slacks] [figure [median $slacks]] [figure [median $skews]] \
        [figure [median $delays]] [figure [median $withouts]] "$short/$short_of_margin"]
    }
  }
  foreach session $sessions {
    if {[dict exists $untimed [list $class $session]]} {
      puts $report [format "%-20s %-10s %-11s %5d pins without a hold check" $class - [join $session /] \
        [dict get $untimed [list $class $session]]]
    }
  }
}

puts $report "\nBINDING MODE AND CORNER"
puts $report "Sampled pins by the modes and corners of their least slack, ties within 0.1 ps named together."
set labels [lsort -unique [lmap entry [dict values $binding] {lindex $entry 0}]]
puts $report [format "%-20s %s" class [join [lmap label $labels {format %16s $label}] { }]]
foreach class $classes {
  set counts [dict create]
  foreach label $labels {
    dict set counts $label 0
  }
  dict for {key entry} $binding {
    if {[lindex $key 0] eq $class} {
      dict incr counts [lindex $entry 0]
    }
  }
  puts $report [format "%-20s %s" $class [join [lmap label $labels {format %16d [dict get $counts $label]}] { }]]
  dict set summary $class binds [lindex [lsort -stride 2 -index 1 -integer -decreasing $counts] 0]
}

puts $report "\nPINS THAT NEED THE MOST"
puts $report "The three sampled pins of each class with the least slack without their hold cells, where they bind."
foreach class $classes {
  set needs {}
  dict for {key entry} $binding {
    if {[lindex $key 0] eq $class} {
      lassign $entry label slack session
      lassign [dict get $timed $session $key] - skew delay - start
      lappend needs [list [expr {$slack - $delay}] [lindex $key 1] $label $skew $delay $start]
    }
  }
  foreach need [lrange [lsort -real -index 0 $needs] 0 2] {
    lassign $need without pin label skew delay start
    puts $report [format "%-20s %7.1f without, skew %6.1f, delay %6.1f at %-16s %s from %s" $class $without $skew $delay \
      $label $pin $start]
  }
}

# SUMMARY
# Skew is that of the first mode at the last corner, function at FF as make runs it. Delay and the
# short counts are taken where each pin binds.
set skew_session [list [lindex $modes 0] [lindex $corners end]]
puts $report "\nSUMMARY"
puts $report "Least slack of the sampled pins in each mode and corner; skew, hold delay and slack without the hold cells"
puts $report "as medians, the latter two where each pin binds; short counts the pins that would miss 0 without them."
puts $report [format "%-20s %6s %7s %6s %6s %s %-16s %6s %7s %6s" class cells "um2" pins skew \
  [join [lmap session $sessions {format %11s [join $session /]}] { }] binds delay without short]
foreach class $classes {
  set skews {}
  set least [dict create]
  set delays {}
  set withouts {}
  set short 0
  dict for {key entry} $binding {
    if {[lindex $key 0] ne $class} {
      continue
    }
    lassign $entry - slack session
    set delay [lindex [dict get $timed $session $key] 2]
    lappend delays $delay
    lappend withouts [expr {$slack - $delay}]
    if {$slack - $delay < 0} {
      incr short
    }
    if {[dict exists $timed $skew_session $key]} {
      lappend skews [lindex [dict get $timed $skew_session $key] 1]
    }
  }
  foreach session $sessions {
    set slacks {}
    dict for {key values} [dict get $timed $session] {
      if {[lindex $key 0] eq $class} {
        lappend slacks [lindex $values 0]
      }
    }
    dict set least $session [expr {[llength $slacks] ? [tcl::mathfunc::min {*}$slacks] : ""}]
  }
  puts $report [format "%-20s %6d %7.1f %6d %6s %s %-16s %6s %7s %6s" $class [dict size [dict get $class_cells $class]] \
    [dict get $class_area $class] [dict size [dict get $class_pins $class]] [figure [median $skews]] \
    [join [lmap session $sessions {format %11s [figure [dict get $least $session]]}] { }] \
    [dict get $summary $class binds] [figure [median $delays]] [figure [median $withouts]] \
    [share $short [llength $delays]]]
}
puts $report [format "%-20s %6d %7.1f" "all hold cells" [llength $hold_cells] $total_area]
close $report
utl::info FLW 1044 "Hold cell report in $::env(REPORTS_DIR)/hold_buffers.rpt."
