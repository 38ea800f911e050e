# SCAN ORDER BY CLOCK LEAF
# Clock derates make two flops on different leaves of the tree look up to 20 ps apart to a
# hold check, and a shift path from QN straight to SI has no logic to cover that. The chains
# are therefore ordered again once the tree stands: within each run of one clock, the flops of
# a leaf follow each other, and the leaves keep the order in which the chain first met them.
# Every chain keeps its flops, its first and last flop and its lockup latches.
set block [ord::get_db_block]
set chains_file $::env(RESULTS_DIR)/scan_chains.txt

# CHAINS AS STITCHED
# Lines are split on blanks, as the names keep their backslashes. A lockup latch belongs to the
# chain of the line before it.
set chains [dict create]
set lockups [dict create]
set chain ""
set file [open $chains_file]
foreach line [split [read $file] "\n"] {
  set words [split [string trim $line] " "]
  if {[llength $words] != 3} {
    continue
  }
  if {[lindex $words 0] eq "lockup"} {
    dict set lockups $chain [llength [dict get $chains $chain]] $line
  } else {
    set chain [lindex $words 0]
    dict lappend chains $chain [lrange $words 1 2]
  }
}
close $file

proc ::hif_leaf {name} {
  return [[[[ord::get_db_block] findInst $name] findITerm CLK] getNet]
}

# LEAF ORDER
# With HIF_SCAN_LEAF_ORDER = late_first, each few leaves that a run meets in turn (a window of
# HIF_SCAN_LEAF_WINDOW) follow their clock arrival at the fast corner, latest first. A hop inside
# a window then launches no earlier than it captures, so the shift path needs no hold cells for
# the skew between gated branches. Sorting whole runs, which span much of the strip, crossed the
# chains over each other and overflowed global routing.
set ::hif_late_first [expr {[info exists ::env(HIF_SCAN_LEAF_ORDER)] && $::env(HIF_SCAN_LEAF_ORDER) eq "late_first"}]
set ::hif_leaf_window [expr {[info exists ::env(HIF_SCAN_LEAF_WINDOW)] ? $::env(HIF_SCAN_LEAF_WINDOW) : 4}]
if {$::hif_late_first} {
  set ::clock_tree_built 1
  read_sdc $::env(HIF_SDC_PATH)
  estimate_parasitics -placement
}
set ::hif_arrivals [dict create]

proc ::hif_leaf_arrival {leaf names} {
  if {![dict exists $::hif_arrivals $leaf]} {
    set pin [get_pins [lindex $names 0]/CLK]
    with_output_to_variable text [list report_arrival -scene fast -digits 3 $pin]
    if {![regexp {\(\S+ \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
      utl::error FLW 973 "No rising clock arrival at [lindex $names 0]/CLK."
    }
    dict set ::hif_arrivals $leaf [expr {($early + $late) / 2.0}]
  }
  return [dict get $::hif_arrivals $leaf]
}

# Returns the run in its new order, with its first and last flop in place. The leaves of these
# two open and close the run.
proc ::hif_order_run {run} {
  if {[llength $run] < 3} {
    return $run
  }
  set first_leaf [::hif_leaf [lindex $run 0]]
  set last_leaf [::hif_leaf [lindex $run end]]
  set groups [dict create $first_leaf {}]
  foreach name [lrange $run 1 end-1] {
    dict lappend groups [::hif_leaf $name] $name
  }
  set ordered [list [lindex $run 0]]
  set middle {}
  dict for {leaf names} $groups {
    if {$leaf eq $first_leaf} {
      lappend ordered {*}$names
    } elseif {$leaf ne $last_leaf} {
      lappend middle [list $leaf $names]
    }
  }
  if {$::hif_late_first} {
    set sorted {}
    for {set start 0} {$start < [llength $middle]} {incr start $::hif_leaf_window} {
      set window [lrange $middle $start [expr {$start + $::hif_leaf_window - 1}]]
      lappend sorted {*}[lsort -real -decreasing -index 2 [lmap entry $window {
        lassign $entry leaf names
        list $leaf $names [::hif_leaf_arrival $leaf $names]
      }]]
    }
    set middle $sorted
  }
  foreach entry $middle {
    lappend ordered {*}[lindex $entry 1]
  }
  if {$last_leaf ne $first_leaf && [dict exists $groups $last_leaf]} {
    lappend ordered {*}[dict get $groups $last_leaf]
  }
  lappend ordered [lindex $run end]
  return $ordered
}

# RESTITCHING
set report [open $chains_file w]
set before 0
set after 0
set rising 0
dict for {chain members} $chains {
  set runs {}
  set run {}
  set run_domain ""
  foreach member $members {
    lassign $member name domain
    if {$domain ne $run_domain && [llength $run] > 0} {
      lappend runs [list $run_domain $run]
      set run {}
    }
    set run_domain $domain
    lappend run $name
  }
  lappend runs [list $run_domain $run]
  set written 0
  foreach entry $runs {
    lassign $entry domain run
    set ordered [::hif_order_run $run]
    for {set i 1} {$i < [llength $run]} {incr i} {
      incr before [expr {[::hif_leaf [lindex $run $i]] ne [::hif_leaf [lindex $run [expr {$i - 1}]]]}]
      set leaf [::hif_leaf [lindex $ordered $i]]
      set previous_leaf [::hif_leaf [lindex $ordered [expr {$i - 1}]]]
      if {$leaf ne $previous_leaf} {
        incr after
        if {$::hif_late_first && [dict exists $::hif_arrivals $leaf] && [dict exists $::hif_arrivals $previous_leaf]
            && [dict get $::hif_arrivals $leaf] > [dict get $::hif_arrivals $previous_leaf]} {
          incr rising
        }
      }
    }
    # The first flop keeps its scan input; each later one takes the one before it.
    for {set i 1} {$i < [llength $ordered]} {incr i} {
      set flop [$block findInst [lindex $ordered $i]]
      set previous [$block findInst [lindex $ordered [expr {$i - 1}]]]
      set si [$flop findITerm SI]
      $si disconnect
      $si connect [[$previous findITerm QN] getNet]
    }
    if {[dict exists $lockups $chain $written]} {
      puts $report [dict get $lockups $chain $written]
    }
    foreach name $ordered {
      puts $report "$chain $name $domain"
    }
    incr written [llength $ordered]
  }
}
close $report
utl::info FLW 969 "Scan chains ordered by clock leaf: $before hops between leaves before, $after after."
if {$::hif_late_first} {
  utl::info FLW 974 "Leaves ordered latest first in windows of $::hif_leaf_window: $rising hops between middle leaves capture later than they launch."
}
