# SENSOR ALARM ENABLE, METAL ONLY
# Makes SENSOR_CTRL[1] from the spare cells of the hif_spares database: no cell is added, removed,
# moved or resized. Every connection point is found by query, and the script stops when a spare
# or a net that it expects is missing. It writes the rewired layout as DEF without the wires of the
# nets whose pins changed, and the list of those nets for flow/eco_held_route.tcl.
source $::env(SCRIPTS_DIR)/util.tcl
read_db $::env(HIF_ECO_START)

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set report [open $::env(HIF_ECO_REPORT) w]
puts $report "ECO sensor alarm enable: start [file tail $::env(HIF_ECO_START)]"

source $::env(HIF_FLOW_DIR)/eco_common.tcl

# The copy of a signal with the given polarity, routed no higher than M5, whose loads lie nearest
# a point. The change is routed on M2 to M5, so a net that it joins must lie there too, and a
# port's own net feeds only its buffer.
proc nearest_copy {root polarity x y} {
  set best {}
  foreach copy [repeater_tree $root] {
    lassign $copy net net_polarity
    if {$net_polarity != $polarity || [llength [$net getBTerms]] || [top_level $net] > 5} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      lassign [inst_center [$iterm getInst]] load_x load_y
      set distance [expr {abs($load_x - $x) + abs($load_y - $y)}]
      if {$best eq {} || $distance < [lindex $best 0]} {
        set best [list $distance $net]
      }
    }
  }
  if {$best eq {}} {
    utl::error FLW 996 "no copy of [$root getName] with polarity $polarity below M6"
  }
  return [lindex $best 1]
}

# The nearest spare of a function whose inputs are all tied and whose output is open
set used_spares {}
proc free_spare {function x y} {
  set best {}
  foreach inst [$::block getInsts] {
    set name [$inst getName]
    if {![regexp "^spare_.*_${function}_\[0-9\]+\$" $name] || [lsearch -exact $::used_spares $name] >= 0} {
      continue
    }
    set free 1
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {[$iterm isOutputSignal] && $net ne "NULL"} {
        set free 0
      }
      if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ne "CLK"
          && ($net eq "NULL" || ![string match {spare_*_tielo_*} [$net getName]])} {
        set free 0
      }
    }
    if {!$free} {
      continue
    }
    lassign [inst_center $inst] spare_x spare_y
    set distance [expr {abs($spare_x - $x) + abs($spare_y - $y)}]
    if {$best eq {} || $distance < [lindex $best 0]} {
      set best [list $distance $inst]
    }
  }
  if {$best eq {}} {
    utl::error FLW 997 "no free spare $function"
  }
  set inst [lindex $best 1]
  lappend ::used_spares [$inst getName]
  lassign [inst_center $inst] spare_x spare_y
  puts $::report [format "spare %-36s %-20s %8.3f %8.3f  %5.1f um from its target" [$inst getName] \
    [[$inst getMaster] getName] [expr {double($spare_x) / $::dbu}] [expr {double($spare_y) / $::dbu}] \
    [expr {double([lindex $best 0]) / $::dbu}]]
  return $inst
}

# REWIRING
# Every net whose pins change loses its wires and is routed anew on M2 to M5.
set routed_nets [dict create]

proc route_net {net} {
  dict set ::routed_nets [$net getName] 1
}

proc new_net {name} {
  set net [odb::dbNet_create $::block ${name}_net]
  route_net $net
  return $net
}

# The routed database marks its cells dont_touch, which only guards against resizing here
proc connect_pin {inst pin net} {
  set dont_touch [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  set iterm [$inst findITerm $pin]
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    route_net $old
    $iterm disconnect
  }
  route_net $net
  $iterm connect $net
  $inst setDoNotTouch $dont_touch
}

proc use_gate {function x y connections} {
  set inst [free_spare $function $x $y]
  foreach {pin net} $connections {
    connect_pin $inst $pin $net
  }
  return $inst
}

# SOURCES
set alarm_flop [register_inst u_regs.sensor_alarm]
set enable_flop [register_inst u_regs.sensor_enable]
set read_flop [register_inst {u_regs.apb_prdata[1]}]
set bank_gate [named_inst u_regs.u_bank_gate.u_icg]
set reset_select [named_inst u_apb_reset.u_select]
lassign [inst_center $alarm_flop] alarm_x alarm_y
lassign [inst_center $read_flop] read_x read_y

# The bank's write select for SENSOR_CTRL: sensor_enable's next state is an AO221 that takes
# pwdata[0] where the select is high and its own value where the select's inverse is high.
set enable_next [driver_inst [pin_net $enable_flop D]]
expect_master $enable_next AO221*
set ctrl_select [pin_net $enable_next B2]
set ctrl_select_n [driver_inst [pin_net $enable_next A2]]
expect_master $ctrl_select_n INV*
if {[pin_net $ctrl_select_n A] ne $ctrl_select} {
  utl::error FLW 998 "sensor_enable's next state is not the select's mux"
}
set bank_enable [pin_net $bank_gate ENA]
set preset [nearest_copy [pin_net $reset_select Y] 1 $alarm_x $alarm_y]
set write_port [[$block findBTerm {apb_pwdata[1]}] getNet]
set alarm_next [pin_net $alarm_flop D]

# The read data's next state for bit 1 is a NOR of the reset and an OA332 whose A2 and A3 take the
# register read's inverse, itself an AO32 whose B side is high whenever no register read loads.
set read_next [driver_inst [pin_net $read_flop D]]
expect_master $read_next NOR2*
set read_mux {}
foreach pin {A B} {
  set net [pin_net $read_next $pin]
  if {[string match {OA332*} [[[driver_inst $net] getMaster] getName]]} {
    set read_mux [driver_inst $net]
  }
}
if {$read_mux eq {}} {
  utl::error FLW 999 "apb_prdata\[1\] has no OA332 next-state mux"
}
set read_data_n [pin_net $read_mux A2]
if {[pin_net $read_mux A3] ne $read_data_n} {
  utl::error FLW 1000 "the read mux's A2 and A3 differ"
}
set read_term [driver_inst $read_data_n]
expect_master $read_term AO32*
set no_read [pin_net $read_term B1]
if {[pin_net $read_term B2] ne $no_read} {
  utl::error FLW 1001 "the register read's B side is not one net"
}

# Address bits from the port buffers, and the high-bit decode that release 1.1 added
set decode_xs {}
set decode_ys {}
foreach bit {2 3 4 5 6} {
  set port_net($bit) [[$block findBTerm "apb_paddr\[$bit\]"] getNet]
  foreach iterm [$port_net($bit) getITerms] {
    lassign [inst_center [$iterm getInst]] x y
    lappend decode_xs $x
    lappend decode_ys $y
  }
}
set decode_x [expr {([tcl::mathop::+ {*}$decode_xs]) / [llength $decode_xs]}]
set decode_y [expr {([tcl::mathop::+ {*}$decode_ys]) / [llength $decode_ys]}]
foreach bit {2 3 4 5 6} {
  set paddr($bit) [nearest_copy $port_net($bit) 0 $decode_x $decode_y]
}
set high_a [$block findNet eco_fmask_high_a_net]
set high_b [$block findNet eco_fmask_high_b_net]
if {$high_a eq "NULL" || $high_b eq "NULL"} {
  utl::error FLW 1002 "release 1.1's high address decode is missing"
}
expect_master [driver_inst $high_a] NOR3*
expect_master [driver_inst $high_b] NOR3*

# ENABLE REGISTER
# alarm_enable is a spare pclk flop out of the scan chains: D = preset | (write ? pwdata[1] : Q).
# The bank gate's enable is preset | bank_write, so with the SENSOR_CTRL select it marks a write.
# The port's own buffer feeds nets above M5, so a spare buffer beside it takes the port's bit
set port_buffer {}
foreach iterm [$write_port getITerms] {
  set port_buffer [$iterm getInst]
}
if {$port_buffer eq {} || ![is_repeater $port_buffer]} {
  utl::error FLW 1005 "apb_pwdata\[1\] has no port buffer"
}
lassign [inst_center $port_buffer] port_x port_y
set write_bit [new_net eco_alarm_write_bit]
use_gate buf $port_x $port_y [list A $write_port Y $write_bit]

set flop [free_spare flop_pclk $alarm_x $alarm_y]
puts $report "register u_regs.alarm_enable [$flop getName]"
set enable_qn [new_net eco_alarm_enable_qn]
connect_pin $flop QN $enable_qn
set write_n [new_net eco_alarm_write_n]
set write [new_net eco_alarm_write]
set enable_q [new_net eco_alarm_enable_q]
set enable_mux [new_net eco_alarm_enable_mux]
set enable_next_n [new_net eco_alarm_enable_next_n]
set enable_d [new_net eco_alarm_enable_d]
use_gate nand2 $alarm_x $alarm_y [list A $bank_enable B $ctrl_select Y $write_n]
use_gate inv $alarm_x $alarm_y [list A $write_n Y $write]
use_gate inv $alarm_x $alarm_y [list A $enable_qn Y $enable_q]
use_gate ao22 $alarm_x $alarm_y [list A1 $write A2 $write_bit B1 $write_n B2 $enable_q Y $enable_mux]
use_gate nor2 $alarm_x $alarm_y [list A $enable_mux B $preset Y $enable_next_n]
use_gate inv $alarm_x $alarm_y [list A $enable_next_n Y $enable_d]
connect_pin $flop D $enable_d

# ALARM OUTPUT
# The port register takes the ALARM OR only while the written enable is set. The enable's write
# mux serves here, ahead of the reset's OR: the reset clears the ALARM OR itself, and a gate that
# the reset both opened and closed could let a pulse through as presetn falls.
set alarm_next_n [new_net eco_alarm_next_n]
set enable_mux_n [new_net eco_alarm_enable_mux_n]
set alarm_gated [new_net eco_alarm_gated]
use_gate inv $alarm_x $alarm_y [list A $alarm_next Y $alarm_next_n]
use_gate inv $alarm_x $alarm_y [list A $enable_mux Y $enable_mux_n]
use_gate nor2 $alarm_x $alarm_y [list A $alarm_next_n B $enable_mux_n Y $alarm_gated]
connect_pin $alarm_flop D $alarm_gated

# SCAN
# The enable flop follows the nearest chained flop of its own pclk leaf, ahead of that flop's
# successor, and takes the nearest copy of scan_en that lies below M6.
proc scan_successor {flop} {
  foreach iterm [[pin_net $flop QN] getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set load $iterm
    while {[is_repeater [$load getInst]] && ![regexp {^INV} [[[$load getInst] getMaster] getName]]} {
      set next {}
      foreach other [[pin_net [$load getInst] Y] getITerms] {
        if {[$other isInputSignal]} {
          lappend next $other
        }
      }
      if {[llength $next] != 1} {
        break
      }
      set load [lindex $next 0]
    }
    if {[[$load getMTerm] getName] eq "SI"} {
      return $iterm
    }
  }
  return ""
}

set leaf [pin_net $flop CLK]
lassign [inst_center $flop] flop_x flop_y
set best {}
foreach iterm [$leaf getITerms] {
  set other [$iterm getInst]
  if {$other eq $flop || ![string match {SDF*} [[$other getMaster] getName]] || [string match {spare_*} [$other getName]]} {
    continue
  }
  set hop [scan_successor $other]
  if {$hop eq "" || [top_level [pin_net $other QN]] > 5} {
    continue
  }
  lassign [inst_center $other] other_x other_y
  set distance [expr {abs($other_x - $flop_x) + abs($other_y - $flop_y)}]
  if {$best eq {} || $distance < [lindex $best 0]} {
    set best [list $distance $other $hop]
  }
}
if {$best eq {}} {
  utl::error FLW 1004 "no chained flop on [$leaf getName] to follow"
}
lassign $best distance previous hop
connect_pin [$hop getInst] [[$hop getMTerm] getName] $enable_qn
connect_pin $flop SI [pin_net $previous QN]
connect_pin $flop SE [nearest_copy [[$block findBTerm scan_en] getNet] 0 $flop_x $flop_y]
puts $report [format "scan: %s follows %s on %s, %.1f um away" [$flop getName] [$previous getName] \
  [$leaf getName] [expr {double($distance) / $dbu}]]

# READ
# SENSOR_CTRL (word 0x13) reads the enable on bit 1: the register read's inverse is cleared where
# the word is addressed and the enable is set. The word is decoded beside the address ports'
# buffers, and a spare buffer carries it to the read data.
set high_n [new_net eco_alarm_read_high_n]
set pair_n [new_net eco_alarm_read_pair_n]
set low_zero [new_net eco_alarm_read_low_zero]
set middle_n [new_net eco_alarm_read_middle_n]
set outer [new_net eco_alarm_read_outer]
set outer_n [new_net eco_alarm_read_outer_n]
set word [new_net eco_alarm_read_word]
set word_far [new_net eco_alarm_read_word_far]
set select_n [new_net eco_alarm_read_n]
set read_data_n_new [new_net eco_alarm_read_data_n]
use_gate nand2 $decode_x $decode_y [list A $high_a B $high_b Y $high_n]
use_gate nand2 $decode_x $decode_y [list A $paddr(2) B $paddr(3) Y $pair_n]
use_gate nor2 $decode_x $decode_y [list A $paddr(4) B $paddr(5) Y $low_zero]
use_gate nand2 $decode_x $decode_y [list A $low_zero B $paddr(6) Y $middle_n]
use_gate nor2 $decode_x $decode_y [list A $high_n B $pair_n Y $outer]
use_gate inv $decode_x $decode_y [list A $outer Y $outer_n]
use_gate nor2 $decode_x $decode_y [list A $outer_n B $middle_n Y $word]
use_gate buf $decode_x $decode_y [list A $word Y $word_far]
use_gate nand2 $read_x $read_y [list A $word_far B $enable_q Y $select_n]
use_gate oa22 $read_x $read_y [list A1 $select_n A2 $no_read B1 $read_data_n Y $read_data_n_new]
connect_pin $read_mux A2 $read_data_n_new
connect_pin $read_mux A3 $read_data_n_new

# ROUTING LIST
set nets_file [open $::env(HIF_ECO_NETS) w]
foreach name [lsort [dict keys $routed_nets]] {
  set net [$block findNet $name]
  set top [top_level $net]
  if {$top > 5} {
    utl::error FLW 1003 "$name has wires on routing level $top, above M5"
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  puts $nets_file $name
  puts $report "routed $name"
}
close $nets_file
puts $report "spares_used [llength $used_spares]"
puts $report "nets_routed [dict size $routed_nets]"
close $report
write_def $::env(HIF_ECO_DEF)
