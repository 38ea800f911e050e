# HELD-WIRE ROUTING
# Routes only the nets that the metal-only change names, in a scratch database read from DEF.
# Every other net's wires become special wires of that net, which the router keeps as they are.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(HIF_FLOW_DIR)/eco_common.tcl
read_layout_lefs
read_def $::env(HIF_ECO_DEF)

set block [ord::get_db_block]
set report [open $::env(HIF_ECO_REPORT) a]

# NET LIST
set routed [dict create]
set nets_file [open $::env(HIF_ECO_NETS)]
foreach name [split [string trim [read $nets_file]] "\n"] {
  if {[$block findNet $name] eq "NULL"} {
    utl::error FLW 1011 "no net $name in the rewired layout"
  }
  dict set routed $name 1
}
close $nets_file

# HELD WIRES
proc hold_wire {net} {
  set shapes [wire_shapes $net]
  if {![llength $shapes]} {
    return 0
  }
  set special [odb::dbSWire_create $net ROUTED]
  foreach shape $shapes {
    if {[lindex $shape 0] eq "via"} {
      lassign $shape kind via x y
      odb::dbSBox_create $special $via $x $y NONE
    } else {
      lassign $shape kind layer x0 y0 x1 y1
      odb::dbSBox_create $special $layer $x0 $y0 $x1 $y1 NONE
    }
  }
  odb::dbWire_destroy [$net getWire]
  $net setSpecial
  return [llength $shapes]
}

set held 0
set held_shapes 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [dict exists $routed [$net getName]]} {
    continue
  }
  incr held_shapes [hold_wire $net]
  incr held
}
puts $report "held nets $held, held shapes $held_shapes"

# ROUTING
# The change keeps to M2 to M5, so that M6 and above stay as they were.
set_routing_layers -signal M2-M5
source $::env(HIF_FLOW_DIR)/grt_layers.tcl
global_route
detailed_route -output_drc $::env(REPORTS_DIR)/5_6_held_route_drc.rpt -or_seed $::env(OR_SEED) \
  -droute_end_iter 64 -verbose 1
set unrouted {}
foreach name [dict keys $routed] {
  set net [$block findNet $name]
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [$net getWire] eq "NULL"} {
    lappend unrouted $name
  }
}
if {[llength $unrouted]} {
  utl::error FLW 1013 "unrouted: $unrouted"
}
close $report
write_def $::env(HIF_ECO_ROUTED_DEF)
