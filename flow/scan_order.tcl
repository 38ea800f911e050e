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
  dict for {leaf names} $groups {
    if {$leaf ne $last_leaf || $leaf eq $first_leaf} {
      lappend ordered {*}$names
    }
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
      incr after [expr {[::hif_leaf [lindex $ordered $i]] ne [::hif_leaf [lindex $ordered [expr {$i - 1}]]]}]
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
