set block [ord::get_db_block]
set db [ord::get_db]

# SCAN TWINS
# DFFHQN and DFFLQN have the pins of SDFH and SDFL less SI and SE, and both give QN, so a
# swap keeps the polarity of every register. Flops with an asynchronous set or reset have no
# twin, and only the reset synchronizers may hold them.
set scan_enable [[$block findBTerm scan_en] getNet]
set swapped 0
set kept {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFF([HL])QN(x\d+)_(ASAP7_75t_\w+)$} $master_name -> edge drive flavor]} {
    if {[regexp {^DFF} $master_name]} {
      lappend kept $inst
    }
    continue
  }
  set twin [$db findMaster SDF${edge}${drive}_${flavor}]
  if {$twin eq "NULL"} {
    utl::error FLW 921 "No scan twin for $master_name."
  }

  set name [$inst getName]
  set nets {}
  foreach pin {D CLK QN} {
    lappend nets $pin [[$inst findITerm $pin] getNet]
  }
  $inst rename "${name}_unscanned"
  set scan_flop [odb::dbInst_create $block $twin $name]
  foreach {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan_flop findITerm $pin] connect $net
    }
  }
  [$scan_flop findITerm SE] connect $scan_enable
  odb::dbInst_destroy $inst
  incr swapped
}

# CLOCK GATES
# Synthesis ties the test enable of the gates that it infers low. In shift every gate must pass
# the clock, so each gate's SE joins scan_en.
set gates 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set test_enable [$inst findITerm SE]
  if {[$test_enable getNet] ne $scan_enable} {
    $test_enable disconnect
    $test_enable connect $scan_enable
    incr gates
  }
}
utl::info FLW 924 "Joined the test enable of $gates clock gates to scan_en."

foreach inst $kept {
  set pins {}
  foreach iterm [$inst getITerms] {
    lappend pins [[$iterm getMTerm] getName]
  }
  if {[lsearch -regexp $pins {^(SETN|RESETN)$}] < 0} {
    utl::error FLW 922 "Flop [$inst getName] ([[$inst getMaster] getName]) has no scan twin."
  }
}
utl::info FLW 923 "Swapped $swapped flops for scan flops; [llength $kept] flops with asynchronous set or reset stay."
