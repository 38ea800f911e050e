# HAND-OFF CONSTRAINTS
# Written with the slow corner alone loaded, as sign-off times setup there. The register chosen
# as the reference pin of the port delays is then the one that sign-off takes at that corner,
# and slack at SS is the same under both files. With the slow and fast corners loaded, the
# reference is chosen again below, so that FF reads back near the project's own pick too.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_final.odb
set corners [split $::env(CORNERS)]
if {[llength $corners] > 1} {
  foreach corner $corners {
    read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
  }
} else {
  read_spef $::env(RESULTS_DIR)/6_final.spef
}

unset -nocomplain ::env(HIF_SCAN_FREE)
set ::HIF_MODE $::env(HIF_HANDOFF_MODE)
set ::clock_tree_built 1
read_sdc $::env(HIF_SDC_PATH)

file mkdir $::env(HIF_HANDOFF_WORK)
set written $::env(HIF_HANDOFF_WORK)/hif_$::HIF_MODE.sdc
write_sdc -digits 4 $written

# REFERENCE REGISTERS
# Sign-off takes, at each corner, the register nearest that corner's mean arrival. Of the
# registers whose early and late arrivals at SS lie within 0.25 ps of those of the slow corner's
# pick, the one nearest the fast corner's mean becomes each clock's reference, so that one file
# reads back at both corners.
proc arrival_window {pin scene} {
  with_output_to_variable text [list report_arrival -scene $scene -digits 3 $pin]
  if {![regexp {\(\S+ \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    utl::error FLW 1073 "No rising clock arrival at [get_full_name $pin] in $scene."
  }
  return [list $early $late]
}

if {[llength $corners] > 1} {
  set file [open $written]
  set text [read $file]
  close $file
  foreach clock {clk pclk} {
    set found [::clock_arrival::sinks $clock]
    set slow [dict get $found slow]
    set fast [dict get $found fast]
    set slow_mean [::clock_arrival::mean $slow]
    set fast_mean [::clock_arrival::mean $fast]
    set ranked [lsort -real -index 0 [lsort -index 1 [lmap {pin time} $slow {
      list [expr {abs($time - $slow_mean)}] [get_full_name $pin] $pin
    }]]]
    lassign [arrival_window [lindex $ranked 0 2] slow] pick_early pick_late
    set best ""
    set best_gap 1e9
    foreach entry $ranked {
      lassign $entry slow_gap name pin
      if {$slow_gap > 0.5} {
        break
      }
      lassign [arrival_window $pin slow] early late
      set gap [expr {abs([dict get $fast $pin] - $fast_mean)}]
      if {abs($early - $pick_early) <= 0.25 && abs($late - $pick_late) <= 0.25 && $gap < $best_gap} {
        set best $name
        set best_gap $gap
      }
    }
    set lines {}
    set changed 0
    foreach line [split $text "\n"] {
      if {[string first "-clock \[get_clocks {$clock}\]" $line] >= 0
          && [regsub {\-reference_pin \[get_pins \{[^\}]*\}\]} $line "-reference_pin \[get_pins {$best}\]" line]} {
        incr changed
      }
      lappend lines $line
    }
    set text [join $lines "\n"]
    utl::info FLW 1072 [format "%s reference %s, %.2f ps from the fast corner's mean, on %d port delays." \
      $clock $best $best_gap $changed]
  }
  set file [open $written w]
  puts -nonewline $file $text
  close $file
}
