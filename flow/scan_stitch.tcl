set block [ord::get_db_block]
set db [ord::get_db]
set units [expr {double([$block getDbUnitsPerMicron])}]
set chain_count $::env(HIF_SCAN_CHAINS)

# CLOCK DOMAINS
# A flop belongs to the clock port that its clock pin reaches back through buffers, inverters
# and clock gates.
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc clock_port {net} {
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    set bterms [$net getBTerms]
    if {[llength $bterms] > 0} {
      return [[lindex $bterms 0] getName]
    }
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    if {[regexp {^ICG} [[$inst getMaster] getName]]} {
      set net [[$inst findITerm CLK] getNet]
      continue
    }
    set inputs {}
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend inputs $iterm
      }
    }
    if {[llength $inputs] != 1} {
      return ""
    }
    set net [[lindex $inputs 0] getNet]
  }
  return ""
}

set flops {}
set domain [dict create]
foreach inst [$block getInsts] {
  if {[regexp {^SDF[HL]} [[$inst getMaster] getName]]} {
    set port [clock_port [[$inst findITerm CLK] getNet]]
    if {$port eq ""} {
      utl::error FLW 951 "Scan flop [$inst getName] has no clock from a port."
    }
    dict set domain $inst $port
    lappend flops $inst
  }
}

# SYNCHRONIZER FIRST STAGES
# A flop whose data comes, through at most a few gates, from a flop of another clock is the
# first stage of a synchronizer. No chain may end on one.
proc launching_ports {net depth} {
  upvar domain domain
  set driver [driver_of $net]
  if {$driver eq "NULL"} {
    return {}
  }
  set inst [$driver getInst]
  if {[dict exists $domain $inst]} {
    return [list [dict get $domain $inst]]
  }
  if {$depth == 0 || [[$inst getMaster] isBlock]} {
    return {}
  }
  set ports {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend ports {*}[launching_ports [$iterm getNet] [expr {$depth - 1}]]
    }
  }
  return [lsort -unique $ports]
}

set first_stages [dict create]
foreach flop $flops {
  set net [[$flop findITerm D] getNet]
  if {$net eq "NULL"} {
    continue
  }
  foreach port [launching_ports $net 3] {
    if {$port ne [dict get $domain $flop]} {
      dict set first_stages $flop 1
    }
  }
}

# CHAIN ORDER
# The scan pins stand on the west edge, so every chain starts and ends there: chain k takes a
# band of the core clock's flops, counted from the south, runs east along the lower half of its
# band and back west along the upper half. Flops of the other clocks fill the last chains, at the
# far end of the run, so that only those chains change clock, each with a lockup latch.
proc compare_x {first second} {
  return [expr {[lindex [$first getLocation] 0] - [lindex [$second getLocation] 0]}]
}

proc compare_y {first second} {
  return [expr {[lindex [$first getLocation] 1] - [lindex [$second getLocation] 1]}]
}

set by_domain [dict create]
foreach flop $flops {
  dict lappend by_domain [dict get $domain $flop] $flop
}
set domains {}
dict for {port members} $by_domain {
  lappend domains [list $port [llength $members]]
}
set domains [lsort -integer -decreasing -index 1 $domains]
set main [dict get $by_domain [lindex $domains 0 0]]
set others {}
foreach entry [lrange $domains 1 end] {
  lappend others {*}[lsort -command compare_x [dict get $by_domain [lindex $entry 0]]]
}

set total [llength $flops]
set lengths {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  lappend lengths [expr {$total / $chain_count + ($chain < $total % $chain_count ? 1 : 0)}]
}
set other_counts [lrepeat $chain_count 0]
set remaining [llength $others]
for {set chain [expr {$chain_count - 1}]} {$chain >= 0 && $remaining > 0} {incr chain -1} {
  set count [expr {min($remaining, [lindex $lengths $chain])}]
  lset other_counts $chain $count
  set remaining [expr {$remaining - $count}]
}

set main [lsort -command compare_y $main]
set chains {}
set main_start 0
set other_start [llength $others]
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set other_count [lindex $other_counts $chain]
  set main_count [expr {[lindex $lengths $chain] - $other_count}]
  set band [lrange $main $main_start [expr {$main_start + $main_count - 1}]]
  set main_start [expr {$main_start + $main_count}]
  set half [expr {[llength $band] / 2}]
  set outward [lsort -command compare_x [lrange $band 0 [expr {$half - 1}]]]
  set homeward [lreverse [lsort -command compare_x [lrange $band $half end]]]
  set middle {}
  if {$other_count > 0} {
    set other_start [expr {$other_start - $other_count}]
    set middle [lrange $others $other_start [expr {$other_start + $other_count - 1}]]
  }
  set members [concat $outward $middle $homeward]
  if {[dict exists $first_stages [lindex $members end]]} {
    set i [llength $members]
    while {[incr i -1] >= 0 && [dict exists $first_stages [lindex $members $i]]} {}
    if {$i < 0} {
      utl::error FLW 952 "Chain $chain holds only first stages of synchronizers."
    }
    set moved [lindex $members $i]
    set members [concat [lreplace $members $i $i] [list $moved]]
  }
  lappend chains $members
}

# STITCHING
# SDFH gives only QN, so every chain inverts. Where a chain passes to a flop of another
# clock, a latch on the earlier flop's clock, open while that clock is low, holds the bit for
# half a cycle.
proc output_net {inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan_$pin"]
    $iterm connect $net
  }
  return $net
}

# Ports keep the buffers that the flow gave them: a chain starts behind its input buffer and
# ends in front of its output buffer, whose input held a constant until now.
proc port_net {port} {
  set bterm [[ord::get_db_block] findBTerm $port]
  set net [$bterm getNet]
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  if {[llength $loads] == 1 && [regexp {^BUF} [[[[lindex $loads 0] getInst] getMaster] getName]]} {
    return [[[[lindex $loads 0] getInst] findITerm Y] getNet]
  }
  return $net
}

proc remove_unread {net} {
  while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        return
      }
    }
    set driver [driver_of $net]
    odb::dbNet_destroy $net
    set net NULL
    if {$driver ne "NULL" && [regexp {^(BUF|TIE)} [[[$driver getInst] getMaster] getName]]} {
      set inst [$driver getInst]
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
          set net [$iterm getNet]
        }
      }
      odb::dbInst_destroy $inst
    }
  }
}

proc drive_port {port net} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $port]
  set driver [driver_of [$bterm getNet]]
  if {$driver ne "NULL" && [regexp {^BUF} [[[$driver getInst] getMaster] getName]]} {
    set input [[$driver getInst] findITerm A]
    set old [$input getNet]
    $input disconnect
    $input connect $net
  } else {
    set old [$bterm getNet]
    # Names without brackets, which parasitics files would not map back to the instance
    set plain [string map {[ _ ] {}} $port]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $::env(HIF_SCAN_BUFFER)] "${plain}_buffer"]
    set out [odb::dbNet_create $block "${plain}_buffered"]
    $bterm disconnect
    $bterm connect $out
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $out
    set pin [lindex [$bterm getBPins] 0]
    set box [$pin getBBox]
    $buffer setLocation [$box xMin] [$box yMin]
    $buffer setPlacementStatus PLACED
  }
  remove_unread $old
}

set lockup_master [$db findMaster $::env(HIF_LOCKUP_CELL)]
set lockups 0
set report [open $::env(RESULTS_DIR)/scan_chains.txt w]
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set net [port_net "scan_in\[$chain\]"]
  set previous NULL
  foreach flop [lindex $chains $chain] {
    if {$previous ne "NULL" && [dict get $domain $previous] ne [dict get $domain $flop]} {
      set latch [odb::dbInst_create $block $lockup_master "scan_lockup_${chain}_$lockups"]
      [$latch findITerm D] connect $net
      [$latch findITerm CLK] connect [[$previous findITerm CLK] getNet]
      $latch setLocation {*}[$previous getLocation]
      $latch setPlacementStatus PLACED
      set net [output_net $latch Q]
      puts $report "lockup [$latch getName] [dict get $domain $previous]"
      incr lockups
    }
    [$flop findITerm SI] connect $net
    puts $report "$chain [$flop getName] [dict get $domain $flop]"
    set net [output_net $flop QN]
    set previous $flop
  }
  drive_port "scan_out\[$chain\]" $net
}
close $report

set lengths {}
foreach members $chains {
  lappend lengths [llength $members]
}
utl::info FLW 953 "Stitched [llength $flops] scan flops into $chain_count chains of [join [lsort -integer -unique $lengths] { to }],\
 with $lockups lockup latches; [dict size $first_stages] synchronizer first stages end no chain."

# SCAN ENABLE TREE
# The enable reaches every scan flop and clock gate. Its loads are grouped by place into
# clusters of at most a given fanout, one buffer each, level by level up to the port.
proc buffer_tree {net fanout master} {
  set block [ord::get_db_block]
  set level 0
  while 1 {
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads $iterm
      }
    }
    if {[llength $loads] <= $fanout} {
      return $level
    }
    incr level
    set groups [expr {int(ceil([llength $loads] / double($fanout)))}]
    set columns [expr {int(ceil(sqrt($groups * 4.0)))}]
    set per_column [expr {int(ceil([llength $loads] / double($columns)))}]
    set keyed {}
    foreach iterm $loads {
      lassign [[$iterm getInst] getLocation] x y
      lappend keyed [list $x $y $iterm]
    }
    set keyed [lsort -integer -index 0 $keyed]
    set index 0
    for {set start 0} {$start < [llength $keyed]} {incr start $per_column} {
      set column [lsort -integer -index 1 [lrange $keyed $start [expr {$start + $per_column - 1}]]]
      for {set first 0} {$first < [llength $column]} {incr first $fanout} {
        set group [lrange $column $first [expr {$first + $fanout - 1}]]
        # A buffer and its net never share a name, which would make the parasitics ambiguous
        set name "[$net getName]_tree_${level}_$index"
        set buffer [odb::dbInst_create $block $master ${name}_buffer]
        set out [odb::dbNet_create $block $name]
        set sum_x 0
        set sum_y 0
        foreach item $group {
          lassign $item x y iterm
          $iterm disconnect
          $iterm connect $out
          incr sum_x $x
          incr sum_y $y
        }
        [$buffer findITerm A] connect $net
        [$buffer findITerm Y] connect $out
        $buffer setLocation [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]
        $buffer setPlacementStatus PLACED
        incr index
      }
    }
  }
}

# Placement may have buffered the enable already, as a deep string of buffers and inverter
# pairs. That buffering is taken out, and the tree is built anew from the port's own buffer.
set root [port_net scan_en]
set pending [list $root 0]
set sinks {}
set repeaters {}
while {[llength $pending] > 0} {
  set pending [lassign $pending net inverted]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    # Timing-driven placement also buffers with the kit's delay cells (HB) and clock
    # inverters (CKINVDC)
    if {[regexp {^(BUF|INV|HB|CKINV)} $master]} {
      lappend repeaters $inst
      lappend pending [[$inst findITerm Y] getNet] [expr {$inverted ^ [regexp {^(INV|CKINV)} $master]}]
    } elseif {$inverted} {
      utl::error FLW 955 "[$inst getName] ($master) reads the scan enable inverted."
    } else {
      lappend sinks $iterm
    }
  }
}
foreach iterm $sinks {
  $iterm disconnect
  $iterm connect $root
}
foreach inst $repeaters {
  set net [[$inst findITerm Y] getNet]
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $net
}
set levels [buffer_tree $root $::env(HIF_SCAN_FANOUT) [$db findMaster $::env(HIF_SCAN_BUFFER)]]
utl::info FLW 954 "Scan enable tree: [llength $sinks] loads, [llength $repeaters] repeaters replaced, $levels levels."

# The new buffers and lockup latches take their supplies like every other cell
global_connect
