# PLACED DESIGN CHECKS
# Fails on an illegal placement (macros included) and on any supply pin left without its net.
read_db $::env(HIF_PLACED_DB)
set block [ord::get_db_block]

check_placement -verbose

set die [$block getDieArea]
set open_supplies 0
set outside 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr open_supplies
      if {$open_supplies <= 10} {
        utl::warn FLW 931 "Supply pin [$inst getName]/[[$iterm getMTerm] getName] has no net."
      }
    }
  }
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
      incr outside
      utl::warn FLW 932 "Macro [$inst getName] lies outside the die."
    }
  }
}
if {$open_supplies || $outside} {
  utl::error FLW 933 "$open_supplies supply pins without a net, $outside macros outside the die."
}
utl::info FLW 934 "Placement legal, every supply pin on its net, every macro inside the die."
