# FUNCTION-MASK ECO
# Adds FMASK (0x00C) to release 1.0's routed database: three flops and their gates, placed
# alone among the locked release cells and routed incrementally. Every connection point is
# found by query from register, port and instance names, so the script fails rather than
# guesses when the database does not have what it expects.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(HIF_ECO_START)
read_sdc $::env(HIF_ECO_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl

set db [ord::get_db]
set block [ord::get_db_block]
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
source $::env(HIF_FLOW_DIR)/grt_layers.tcl
global_route -start_incremental
set dbu [$block getDbUnitsPerMicron]
set report [open $::env(HIF_ECO_REPORT) w]
set added_cells {}
set touched_nets {}

# QUERIES
# The database escapes the brackets of a register's bit in its instance name
proc register_inst {name} {
  set name [string map {\[ \\[ \] \\]} $name]
  set found {}
  foreach inst [$::block getInsts] {
    set inst_name [$inst getName]
    if {$inst_name eq $name || [string first "${name}\$" $inst_name] == 0} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    utl::error FLW 961 "register $name matches [llength $found] instances"
  }
  return [lindex $found 0]
}

proc named_inst {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} {
    utl::error FLW 962 "no instance $name"
  }
  return $inst
}

proc pin_net {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    utl::error FLW 963 "[$inst getName]/$pin is not connected"
  }
  return [$iterm getNet]
}

proc driver_inst {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return "NULL"
}

proc is_repeater {inst} {
  return [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]
}

proc inverts {inst} {
  return [regexp {^INV} [[$inst getMaster] getName]]
}

proc inst_center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Nets that carry one signal through buffers and inverters from a root net, each with its polarity
proc repeater_tree {root} {
  set found [list [list $root 0]]
  set pending [list $root 0]
  while {[llength $pending]} {
    set pending [lassign $pending net polarity]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [is_repeater $inst]} {
        set out [[$inst findITerm Y] getNet]
        if {$out ne "NULL"} {
          set out_polarity [expr {$polarity ^ [inverts $inst]}]
          lappend found [list $out $out_polarity]
          lappend pending $out $out_polarity
        }
      }
    }
  }
  return $found
}

# The clock port behind a clock pin, through the tree's buffers and the clock gates
proc clock_root {inst} {
  set net [pin_net $inst CLK]
  for {set depth 0} {$depth < 64} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver [driver_inst $net]
    if {$driver eq "NULL"} {
      break
    }
    set input [expr {[$driver findITerm CLK] ne "NULL" ? "CLK" : "A"}]
    set net [pin_net $driver $input]
  }
  utl::error FLW 964 "no clock port behind [$inst getName]"
}

# EDITS
# Nets take a suffix of their own, since a netlist can't give a cell and a net one name
proc new_net {name} {
  set net [odb::dbNet_create $::block ${name}_net]
  lappend ::touched_nets $net
  return $net
}

proc add_cell {name master_name connections} {
  set master [$::db findMaster $master_name]
  if {$master eq "NULL"} {
    utl::error FLW 965 "no cell $master_name"
  }
  set inst [odb::dbInst_create $::block $master $name]
  foreach {pin net} $connections {
    [$inst findITerm $pin] connect $net
    if {[lsearch -exact $::touched_nets $net] < 0} {
      lappend ::touched_nets $net
    }
  }
  lappend ::added_cells $inst
  return $inst
}

proc move_pin {iterm net} {
  set old [$iterm getNet]
  if {[lsearch -exact $::touched_nets $old] < 0} {
    lappend ::touched_nets $old
  }
  $iterm disconnect
  $iterm connect $net
  if {[lsearch -exact $::touched_nets $net] < 0} {
    lappend ::touched_nets $net
  }
}

# Puts a gate between a register's D pin and the logic that drives it
proc gate_input {inst pin gate_name master other_pins} {
  set iterm [$inst findITerm $pin]
  set old [$iterm getNet]
  set net [new_net ${gate_name}_y]
  move_pin $iterm $net
  return [add_cell $gate_name $master [concat [list A $old Y $net] $other_pins]]
}

# SOURCES
set head_mask [register_inst u_completion.head_mask]
set deferred_mask [register_inst u_completion.deferred_mask]
set search_valid [register_inst u_completion.search_valid]
set table_write [register_inst u_regs.tbl_write]
set table_pba [register_inst u_regs.tbl_pba]
set table_pba_bundle [register_inst u_regs.table_pba_bundle]
set write_data_0 [register_inst {u_regs.tbl_wdata[0]}]
set table_state {}
foreach bit {0 1 2} {
  lappend table_state [register_inst "u_completion.table_state\[$bit\]"]
}
set core_reset_select [named_inst u_core_reset.u_select]

puts $report "ECO function mask: start [file tail $::env(HIF_ECO_START)]"

# TIMING BEFORE
# Release 1.0's sign-off parasitics give the slack that the ECO starts from.
foreach {corner name} {slow SS fast FF} {
  set spef $::env(HIF_ECO_SPEF_DIR)/$name.spef
  if {![file exists $spef]} {
    utl::error FLW 973 "no sign-off parasitics $spef: sign off release 1.0 first"
  }
  read_spef -corner $corner $spef
}
set_propagated_clock [all_clocks]
puts $report [format "before: worst setup slack %.1f ps, worst hold slack %.1f ps" \
  [worst_slack -max] [worst_slack -min]]

# FLOPS
# SDFH gives QN only, so each new register is read inverted and the gates below are written for it.
set fmask_bundle_qn [new_net eco_fmask_bundle_qn]
set fmask_core_qn [new_net eco_fmask_core_qn]
set function_mask_qn [new_net eco_function_mask_qn]
set fmask_setup [new_net eco_fmask_setup]
set fmask_core_d [new_net eco_fmask_core_d]
set function_mask_d [new_net eco_function_mask_d]
set scan_enable [pin_net $table_pba SE]

set bundle_flop [add_cell {u_regs.table_fmask_bundle$_DFFE_PP_} SDFHx1_ASAP7_75t_L [list \
  CLK [pin_net $table_pba_bundle CLK] D $fmask_setup SE [pin_net $table_pba_bundle SE] QN $fmask_bundle_qn]]
set core_flop [add_cell {u_regs.tbl_fmask$_DFFE_PP_} SDFHx2_ASAP7_75t_L [list \
  CLK [pin_net $table_pba CLK] D $fmask_core_d SE $scan_enable QN $fmask_core_qn]]
set mask_flop [add_cell {u_completion.function_mask$_SDFFE_PP0P_} SDFHx1_ASAP7_75t_L [list \
  CLK [pin_net [lindex $table_state 2] CLK] D $function_mask_d SE [pin_net [lindex $table_state 2] SE] \
  QN $function_mask_qn]]
add_cell eco_fmask_core_d_inv INVx1_ASAP7_75t_L [list A $fmask_bundle_qn Y $fmask_core_d]

# Shift mode times the bundle flag into the core flag, and the two flops sit 30 um apart on their
# clock leaves: with the inverter alone that path held by 0.3 ps at FF (run e5). Three buffers
# give it the margin that the release's own bundle bits have.
set hold_net $fmask_core_d
for {set stage 1} {$stage <= 3} {incr stage} {
  set delayed [new_net eco_fmask_core_d_hold_$stage]
  add_cell eco_fmask_core_d_hold_$stage BUFx2_ASAP7_75t_L [list A $hold_net Y $delayed]
  set hold_net $delayed
}
move_pin [$core_flop findITerm D] $hold_net

# ADDRESS DECODE AND REMAP
# The port buffers' outputs feed the APB decode. FMASK (word 0x003) is decoded from them, and the
# decode then sees PBA word 0 (0x800) in its place: bit 11 set, bits 3 and 2 cleared.
foreach bit {2 3 4 5 6 7 8 9 10 11 12} {
  set port_net [$block findNet "apb_paddr\[$bit\]"]
  set buffer [lindex [$port_net getITerms] 0]
  if {[llength [$port_net getITerms]] != 1 || ![is_repeater [$buffer getInst]]} {
    utl::error FLW 966 "apb_paddr\[$bit\] has no single port buffer"
  }
  set paddr($bit) [[[$buffer getInst] findITerm Y] getNet]
}
set decode_loads [dict create]
foreach bit {2 3 11} {
  dict set decode_loads $bit [$paddr($bit) getITerms]
}
set high_a [new_net eco_fmask_high_a]
set high_b [new_net eco_fmask_high_b]
set high_c [new_net eco_fmask_high_c]
set fmask_setup_n [new_net eco_fmask_setup_n]
add_cell eco_fmask_nor_a NOR3x1_ASAP7_75t_L [list A $paddr(12) B $paddr(11) C $paddr(10) Y $high_a]
add_cell eco_fmask_nor_b NOR3x1_ASAP7_75t_L [list A $paddr(9) B $paddr(8) C $paddr(7) Y $high_b]
add_cell eco_fmask_nor_c NOR3x1_ASAP7_75t_L [list A $paddr(6) B $paddr(5) C $paddr(4) Y $high_c]
add_cell eco_fmask_decode AND5x1_ASAP7_75t_L [list A $high_a B $high_b C $high_c D $paddr(3) E $paddr(2) \
  Y $fmask_setup]

# The port's minimum input delay leaves the decode 24 ps short of hold at the bundle flag (FF), as
# the release's own bundle flops are short without their hold buffers. Six buffers give it back.
set hold_net $fmask_setup
for {set stage 1} {$stage <= 6} {incr stage} {
  set delayed [new_net eco_fmask_setup_hold_$stage]
  add_cell eco_fmask_setup_hold_$stage BUFx2_ASAP7_75t_L [list A $hold_net Y $delayed]
  set hold_net $delayed
}
move_pin [$bundle_flop findITerm D] $hold_net
add_cell eco_fmask_decode_inv INVx1_ASAP7_75t_L [list A $fmask_setup Y $fmask_setup_n]

foreach {bit master pins} [list \
  11 OR2x2_ASAP7_75t_L [list B $fmask_setup] \
  3 AND2x2_ASAP7_75t_L [list B $fmask_setup_n] \
  2 AND2x2_ASAP7_75t_L [list B $fmask_setup_n]] {
  set remapped [new_net eco_fmask_paddr_$bit]
  foreach iterm [dict get $decode_loads $bit] {
    if {[$iterm isInputSignal]} {
      move_pin $iterm $remapped
    }
  }
  add_cell eco_fmask_paddr_$bit $master [concat [list A $paddr($bit) Y $remapped] $pins]
}

# FUNCTION MASK WRITE
# Written in the reply state (4) of an FMASK write, cleared by the core reset.
set reset_net ""
set reset_distance ""
set target [inst_center [lindex $table_state 2]]
foreach entry [repeater_tree [[$core_reset_select findITerm Y] getNet]] {
  lassign $entry net polarity
  if {!$polarity} {
    continue
  }
  set driver [driver_inst $net]
  lassign [inst_center $driver] x y
  set distance [expr {abs($x - [lindex $target 0]) + abs($y - [lindex $target 1])}]
  if {$reset_net eq "" || $distance < $reset_distance} {
    set reset_net $net
    set reset_distance $distance
  }
}
if {$reset_net eq ""} {
  utl::error FLW 967 "no net carries the core reset at its active-high polarity"
}
set state_n [lmap flop $table_state {pin_net $flop QN}]
set write_term [new_net eco_fmask_write_term]
set write_enable [new_net eco_fmask_write]
set write_enable_n [new_net eco_fmask_write_n]
set mask_next_n [new_net eco_function_mask_next_n]
add_cell eco_fmask_write_term NOR3x1_ASAP7_75t_L [list A [lindex $state_n 2] B $fmask_core_qn \
  C [pin_net $table_write QN] Y $write_term]
add_cell eco_fmask_write AND3x1_ASAP7_75t_L [list A $write_term B [lindex $state_n 1] C [lindex $state_n 0] \
  Y $write_enable]
add_cell eco_fmask_write_n NAND3x1_ASAP7_75t_L [list A $write_term B [lindex $state_n 1] C [lindex $state_n 0] \
  Y $write_enable_n]
add_cell eco_function_mask_next AO22x1_ASAP7_75t_L [list A1 $write_enable A2 [pin_net $write_data_0 QN] \
  B1 $write_enable_n B2 $function_mask_qn Y $mask_next_n]
add_cell eco_function_mask_reset NOR2x1_ASAP7_75t_L [list A $reset_net B $mask_next_n Y $function_mask_d]
puts $report "core reset taken from [$reset_net getName], [expr {$reset_distance / $dbu}] um from the state register"

# MASKED RELEASE
# The head's and the deferred slot's mask bits reach the release logic through the register's QN
# and inverters. Every load outside the register's own next-state cone and the scan path reads
# the mask with FMASK added; the register itself keeps its own bit.
proc fanin_cone {inst pin} {
  set cone [dict create]
  set pending [list [pin_net $inst $pin]]
  while {[llength $pending]} {
    set pending [lassign $pending net]
    set driver [driver_inst $net]
    if {$driver eq "NULL" || [dict exists $cone [$driver getName]]} {
      continue
    }
    if {[regexp {^(SDF|DFF|DLL|ICG|fakeram|hif_sensor)} [[$driver getMaster] getName]]} {
      continue
    }
    dict set cone [$driver getName] 1
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend pending [$iterm getNet]
      }
    }
  }
  return $cone
}

proc mask_release {flop name} {
  set cone [fanin_cone $flop D]
  set moved 0
  set masked [dict create]
  foreach entry [repeater_tree [pin_net $flop QN]] {
    lassign $entry net polarity
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal] || [dict exists $cone [$inst getName]]} {
        continue
      }
      if {[[$iterm getMTerm] getName] eq "SI" || [is_repeater $inst]} {
        continue
      }
      # QN reads the mask inverted: (not mask) and (not FMASK) there, mask or FMASK on the inverted side
      if {![dict exists $masked $polarity]} {
        set out [new_net eco_${name}_masked_$polarity]
        if {$polarity} {
          add_cell eco_${name}_masked_$polarity NAND2x1_ASAP7_75t_L \
            [list A [pin_net $flop QN] B $::function_mask_qn Y $out]
        } else {
          add_cell eco_${name}_masked_$polarity AND2x2_ASAP7_75t_L \
            [list A [pin_net $flop QN] B $::function_mask_qn Y $out]
        }
        dict set masked $polarity $out
      }
      move_pin $iterm [dict get $masked $polarity]
      incr moved
      puts $::report "$name: [$inst getName]/[[$iterm getMTerm] getName] reads the masked bit"
    }
  }
  if {!$moved} {
    utl::error FLW 968 "no release load found for $name"
  }
}
mask_release $head_mask head_mask
mask_release $deferred_mask deferred_mask

# The pending search reports no vector while FMASK is set, and an FMASK write holds the queue head
# for the two cycles that the search takes to settle, as a vector's mask write does
gate_input $search_valid D eco_fmask_search AND2x2_ASAP7_75t_L [list B $function_mask_qn]
set settle_event [new_net eco_fmask_settle_event]
add_cell eco_fmask_settle_event NOR2x1_ASAP7_75t_L [list A $reset_net B $write_enable_n Y $settle_event]
gate_input [register_inst {u_completion.search_settle[0]}] D eco_fmask_settle OR2x2_ASAP7_75t_L \
  [list B $settle_event]

# REQUEST LOWERED
# The arbiter picks on cpl_req_valid in the same cycle, so the reply cycle of a write that sets FMASK
# lowers the request of the deferred slot (while it releases or requests) and of an interrupt at the
# head. The mask withdraws it in the next cycle.
set out_state_n [lmap bit {0 1} {pin_net [register_inst "u_completion.out_state\[$bit\]"] QN}]
set out_select_n [pin_net [register_inst u_completion.out_select] QN]
set deferred_valid_n [pin_net [register_inst u_completion.deferred_valid] QN]
set head_kind_n [pin_net [register_inst u_completion.head_kind] QN]
foreach name {set_ahead out_busy slot_selected deferred_valid slot_lowers head_kind interrupt lowers_n} {
  set lower($name) [new_net eco_fmask_$name]
}
add_cell eco_fmask_set_ahead NOR2x1_ASAP7_75t_L [list A $write_enable_n B [pin_net $write_data_0 QN] \
  Y $lower(set_ahead)]
add_cell eco_fmask_out_busy NAND2x1_ASAP7_75t_L [list A [lindex $out_state_n 0] B [lindex $out_state_n 1] \
  Y $lower(out_busy)]
add_cell eco_fmask_slot_selected NAND2x1_ASAP7_75t_L [list A $out_select_n B $lower(out_busy) \
  Y $lower(slot_selected)]
add_cell eco_fmask_deferred_valid INVx1_ASAP7_75t_L [list A $deferred_valid_n Y $lower(deferred_valid)]
add_cell eco_fmask_slot_lowers AND2x2_ASAP7_75t_L [list A $lower(deferred_valid) B $lower(slot_selected) \
  Y $lower(slot_lowers)]
add_cell eco_fmask_head_kind INVx1_ASAP7_75t_L [list A $head_kind_n Y $lower(head_kind)]
add_cell eco_fmask_interrupt OR2x2_ASAP7_75t_L [list A $lower(head_kind) B $lower(slot_lowers) \
  Y $lower(interrupt)]
add_cell eco_fmask_lowers_n NAND2x1_ASAP7_75t_L [list A $lower(set_ahead) B $lower(interrupt) Y $lower(lowers_n)]
gate_input [register_inst u_completion.cpl_req_valid] D eco_fmask_request AND2x2_ASAP7_75t_L \
  [list B $lower(lowers_n)]

# FMASK READ
# The read data taken on the acknowledge is the function mask for an FMASK access.
set fmask_core [new_net eco_fmask_core]
set function_mask [new_net eco_function_mask]
set fmask_core_n_buffered [new_net eco_fmask_core_qn_buffered]
add_cell eco_fmask_core_inv INVx1_ASAP7_75t_L [list A $fmask_core_qn Y $fmask_core]
add_cell eco_function_mask_inv INVx1_ASAP7_75t_L [list A $function_mask_qn Y $function_mask]
add_cell eco_fmask_core_qn_buffer BUFx4_ASAP7_75t_L [list A $fmask_core_qn Y $fmask_core_n_buffered]
for {set bit 0} {$bit < 32} {incr bit} {
  set flop [register_inst "u_regs.table_rdata_core\[$bit\]"]
  if {$bit == 0} {
    set iterm [$flop findITerm D]
    set old [$iterm getNet]
    set net [new_net eco_fmask_read_0_y]
    move_pin $iterm $net
    add_cell eco_fmask_read_0 AO22x1_ASAP7_75t_L [list A1 $fmask_core A2 $function_mask \
      B1 $fmask_core_n_buffered B2 $old Y $net]
  } else {
    gate_input $flop D eco_fmask_read_$bit AND2x2_ASAP7_75t_L [list B $fmask_core_n_buffered]
  }
}

# SCAN
# A clk flop goes at the end of the chain whose last flop is nearest, and takes over that chain's
# path to its scan_out port. Every stitched chain ends on a clk flop, and a pclk flop there would
# give scan_out a pclk source, which the crossing check refuses in function mode. The pclk flop
# therefore follows the nearest chained pclk flop instead, ahead of that flop's successor.
proc chain_ends {} {
  set ends {}
  foreach bterm [$::block getBTerms] {
    if {![string match {scan_out*} [$bterm getName]]} {
      continue
    }
    set hop $bterm
    set net [$bterm getNet]
    while {1} {
      set driver [driver_inst $net]
      if {$driver eq "NULL"} {
        utl::error FLW 969 "[$bterm getName] has no driver"
      }
      if {![is_repeater $driver]} {
        break
      }
      set hop [$driver findITerm A]
      set net [pin_net $driver A]
    }
    lappend ends [list [$bterm getName] $driver $net $hop]
  }
  return $ends
}

# The first pin on a flop's way to the next SI, where that way carries nothing else
proc input_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}

proc scan_hop {flop} {
  foreach iterm [input_loads [pin_net $flop QN]] {
    set load $iterm
    while {[is_repeater [$load getInst]] && ![inverts [$load getInst]]} {
      set next [input_loads [pin_net [$load getInst] Y]]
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

proc connect_scan {flop net hop} {
  set out [pin_net $flop QN]
  if {[string match {*dbBTerm*} $hop]} {
    $hop disconnect
    $hop connect $out
  } else {
    move_pin $hop $out
  }
  [$flop findITerm SI] connect $net
  if {[lsearch -exact $::touched_nets $net] < 0} {
    lappend ::touched_nets $net
  }
}

proc join_chain {flop} {
  set root [clock_root $flop]
  lassign [inst_center $flop] x y
  set best ""
  foreach end [chain_ends] {
    lassign $end port last net hop
    if {![string match {SDF*} [[$last getMaster] getName]] || [clock_root $last] ne $root} {
      continue
    }
    lassign [inst_center $last] end_x end_y
    set distance [expr {abs($end_x - $x) + abs($end_y - $y)}]
    if {$best eq "" || $distance < [lindex $best 0]} {
      set best [list $distance "the end of $port" $last $net $hop]
    }
  }
  if {$best eq ""} {
    foreach inst [$::block getInsts] {
      if {![string match {SDF*} [[$inst getMaster] getName]] || $inst eq $flop} {
        continue
      }
      lassign [inst_center $inst] other_x other_y
      set distance [expr {abs($other_x - $x) + abs($other_y - $y)}]
      if {$best ne "" && $distance >= [lindex $best 0]} {
        continue
      }
      if {[clock_root $inst] ne $root} {
        continue
      }
      set hop [scan_hop $inst]
      if {$hop ne ""} {
        set best [list $distance "a chain" $inst [pin_net $inst QN] $hop]
      }
    }
  }
  if {$best eq ""} {
    utl::error FLW 970 "no chained $root flop for [$flop getName]"
  }
  lassign $best distance where last net hop
  connect_scan $flop $net $hop
  puts $::report "scan: [$flop getName] ($root) joins $where after [$last getName],\
    [format %.1f [expr {double($distance) / $::dbu}]] um away"
}

# PLACEMENT
# A new flop starts among the other sinks of its clock leaf, so that its clock pin sees the slew
# of its neighbours. Each other new cell starts at the mean of the cells on its nets (clock,
# enable and reset nets aside), new cells once they have a place, and the legaliser moves only
# the new cells.
remove_fillers
set wide_nets [dict create]
foreach net $touched_nets {
  if {[llength [$net getITerms]] > 40 || [$net getSigType] in {CLOCK POWER GROUND}} {
    dict set wide_nets [$net getName] 1
  }
}
foreach net [list $scan_enable $reset_net [pin_net $bundle_flop SE] [pin_net $mask_flop SE]] {
  dict set wide_nets [$net getName] 1
}
set core [$block getCoreArea]
set placed [dict create]
for {set pass 0} {$pass < 4} {incr pass} {
  foreach inst $added_cells {
    set xs {}
    set ys {}
    set flop [string match {SDF*} [[$inst getMaster] getName]]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
        continue
      }
      if {$flop != ([[$iterm getMTerm] getName] eq "CLK")} {
        continue
      }
      if {!$flop && [dict exists $wide_nets [$net getName]]} {
        continue
      }
      foreach other [$net getITerms] {
        set other_inst [$other getInst]
        if {$other_inst eq $inst} {
          continue
        }
        if {[lsearch -exact $added_cells $other_inst] >= 0 && ![dict exists $placed [$other_inst getName]]} {
          continue
        }
        lassign [inst_center $other_inst] x y
        lappend xs $x
        lappend ys $y
      }
    }
    if {[llength $xs]} {
      set x [expr {int(([tcl::mathop::+ {*}$xs]) / [llength $xs])}]
      set y [expr {int(([tcl::mathop::+ {*}$ys]) / [llength $ys])}]
      $inst setLocation [expr {min(max($x, [$core xMin]), [$core xMax])}] [expr {min(max($y, [$core yMin]), [$core yMax])}]
      $inst setPlacementStatus PLACED
      dict set placed [$inst getName] 1
    }
  }
}
foreach inst $added_cells {
  if {![dict exists $placed [$inst getName]]} {
    utl::error FLW 971 "[$inst getName] has no placed neighbour"
  }
}

# Scan joins once the flops have their places
foreach flop [list $bundle_flop $core_flop $mask_flop] {
  join_chain $flop
}

set statuses [dict create]
foreach inst [$block getInsts] {
  if {[lsearch -exact $added_cells $inst] < 0} {
    dict set statuses [$inst getName] [$inst getPlacementStatus]
    if {[$inst getPlacementStatus] ne "NONE"} {
      $inst setPlacementStatus LOCKED
    }
  }
}
set_placement_padding -global -left 0 -right 0
detailed_placement
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $statuses $name]} {
    $inst setPlacementStatus [dict get $statuses $name]
  }
}
check_placement -verbose

# LONG NETS
# The scan joins run to the chain ends on the west edge. Buffers mend their slew, and every cell
# but the new ones is kept as it is while the repair runs.
set_dont_touch [get_cells *]
foreach inst $added_cells {
  unset_dont_touch [get_cells [$inst getName]]
}
estimate_parasitics -placement
set before [llength [$block getInsts]]
repair_design
set_dont_touch [get_cells *]
foreach inst [$block getInsts] {
  if {[dict exists $statuses [$inst getName]] || [lsearch -exact $added_cells $inst] >= 0} {
    continue
  }
  lappend added_cells $inst
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL" && [lsearch -exact $touched_nets $net] < 0} {
      lappend touched_nets $net
    }
  }
  puts $report "repair: [$inst getName] [[$inst getMaster] getName]"
}
foreach name [dict keys $statuses] {
  [$block findInst $name] setPlacementStatus LOCKED
}
detailed_placement
foreach name [dict keys $statuses] {
  [$block findInst $name] setPlacementStatus [dict get $statuses $name]
}
check_placement -verbose
filler_placement $::env(FILL_CELLS)
global_connect
foreach inst $added_cells {
  lassign [inst_center $inst] x y
  puts $report [format "cell %-40s %-22s %8.3f %8.3f" [$inst getName] [[$inst getMaster] getName] \
    [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}

# ROUTING
# Only the nets whose pins changed lose their wires and are routed again.
set rerouted {}
foreach net $touched_nets {
  if {[lsearch -exact $rerouted [$net getName]] >= 0} {
    continue
  }
  lappend rerouted [$net getName]
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts $report "cells_added [llength $added_cells]"
puts $report "nets_rerouted [llength $rerouted]"
foreach name [lsort $rerouted] {
  puts $report "rerouted $name"
}
global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt -or_seed $::env(OR_SEED) -droute_end_iter 64 \
  -verbose 1
check_antennas -report_file $::env(REPORTS_DIR)/5_4_eco_antennas.log
if {![design_is_routed]} {
  utl::error FLW 972 "the ECO left unrouted nets"
}

# RESULTS
close $report
write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
