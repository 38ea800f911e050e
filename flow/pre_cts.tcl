# CLOCK WIRES
# Trunks are routed on M5 and above, whose resistance is a third of the platform's estimate.
set_wire_rc -clock -layer M5

# SRAM CLOCK PINS
# The tree builder would give the SRAMs a macro tree of their own, clocked well apart from the
# registers. Their clock pins are taken off the clock here and joined to the register tree
# after it is built, at a point that clocks them slightly early.
set ::hif_sram_clocks {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![string match fakeram* [[$inst getMaster] getName]]} {
    continue
  }
  set pin [$inst findITerm clk]
  set net [$pin getNet]
  if {$net eq "NULL"} {
    continue
  }
  lappend ::hif_sram_clocks [list [$inst getName] [$net getName]]
  $pin disconnect
}
utl::info FLW 961 "Took [llength $::hif_sram_clocks] SRAM clock pins off the clock for the tree."
