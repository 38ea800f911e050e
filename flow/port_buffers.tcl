# PORT BUFFERS
# Every input that is read keeps a buffer of its own at the pin. Repairs before the tree took
# some away, so missing ones are put back, and later steps are told to keep them.
set_opt_config -keep_port_buffers 1
set block [ord::get_db_block]
set added {}
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "INPUT" || [$bterm getSigType] ne "SIGNAL" || [$bterm getName] in {clk pclk}} {
    continue
  }
  set net [$bterm getNet]
  set loads [$net getITerms]
  if {[llength $loads] == 0 || ([llength $loads] == 1 && [string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]])} {
    continue
  }
  set plain [string map {[ _ ] {}} [$bterm getName]]
  insert_buffer -buffer_cell $::env(HIF_PORT_BUFFER) -net [$net getName] \
    -buffer_name input_$plain -net_name ${plain}_buffered
  lappend added [$bterm getName]
}
if {[llength $added] > 0} {
  detailed_placement
}
utl::info FLW 968 "Port buffers put back on [llength $added] inputs: [lrange $added 0 9]."
