# ECO QUERIES AND WIRES
# Procedures that the metal-only scripts share. They find objects by name and connection, and
# stop with an error where the database lacks what they expect.

proc read_layout_lefs {} {
  read_lef $::env(TECH_LEF)
  foreach lef $::env(SC_LEF) {
    read_lef $lef
  }
  foreach lef $::env(ADDITIONAL_LEFS) {
    read_lef $lef
  }
}

# Each shape of a net's wires: a via as {via VIA X Y}, a segment as {box LAYER X0 Y0 X1 Y1}
proc wire_shapes {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return {}
  }
  set shapes [odb::new_dbWireShapeItr]
  set shape [odb::new_dbShape]
  $shapes begin $wire
  set found {}
  while {[$shapes next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      lappend found [concat via $via [$shape getViaXY]]
    } else {
      set box [$shape getBox]
      lappend found [list box [$shape getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  return $found
}

# The highest routing level that a net's wires use
proc top_level {net} {
  set top 0
  foreach shape [wire_shapes $net] {
    if {[lindex $shape 0] eq "via"} {
      set layer [[lindex $shape 1] getTopLayer]
    } else {
      set layer [lindex $shape 1]
    }
    set top [expr {max($top, [$layer getRoutingLevel])}]
  }
  return $top
}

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
    utl::error FLW 991 "register $name matches [llength $found] instances"
  }
  return [lindex $found 0]
}

proc named_inst {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} {
    utl::error FLW 992 "no instance $name"
  }
  return $inst
}

proc pin_net {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    utl::error FLW 993 "[$inst getName]/$pin is not connected"
  }
  return [$iterm getNet]
}

proc driver_inst {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  utl::error FLW 994 "[$net getName] has no driver"
}

proc expect_master {inst pattern} {
  if {![string match $pattern [[$inst getMaster] getName]]} {
    utl::error FLW 995 "[$inst getName] is [[$inst getMaster] getName], not $pattern"
  }
}

proc inst_center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc is_repeater {inst} {
  return [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]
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
          set out_polarity [expr {$polarity ^ [regexp {^INV} [[$inst getMaster] getName]]}]
          lappend found [list $out $out_polarity]
          lappend pending $out $out_polarity
        }
      }
    }
  }
  return $found
}
