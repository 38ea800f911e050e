# CLOCK WIRES
# Trunks are routed on M5 and above, whose resistance is a third of the platform's estimate.
set_wire_rc -clock -layer M5

# SRAM CLOCK PINS
# The tree builder would give the SRAMs a macro tree of their own, clocked well apart from the
# registers. Their clock pins are taken off the clock here, and after the tree is built they get
# trees of their own, fed from its trunk and clocked slightly early.
set taken 0
foreach inst [[ord::get_db_block] getInsts] {
  if {![string match fakeram* [[$inst getMaster] getName]]} {
    continue
  }
  set pin [$inst findITerm clk]
  if {[$pin getNet] ne "NULL"} {
    $pin disconnect
    incr taken
  }
}
utl::info FLW 961 "Took $taken SRAM clock pins off the clock for the tree."
