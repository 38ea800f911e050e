# SCAN ORDER
source $::env(HIF_FLOW_DIR)/scan_order.tcl

# CONSTRAINTS
# Port delays count from the mean clock arrival at the port registers, which exists only once
# the tree is built, so the constraints are read again here before timing repair.
set ::clock_tree_built 1
read_sdc $::env(HIF_SDC_PATH)
estimate_parasitics -placement

# CLOCKS AND PORTS
source $::env(HIF_FLOW_DIR)/sram_clocks.tcl
source $::env(HIF_FLOW_DIR)/pclk_balance.tcl
source $::env(HIF_FLOW_DIR)/port_buffers.tcl

# REPAIR
# HIF_CTS_HOLD_REPAIR = 0 leaves hold to the repair on global routes. Placement parasitics and
# the skew before the SRAM and pclk balancing overstate the hold misses here.
set ::env(HOLD_SLACK_MARGIN) $::env(HIF_CTS_HOLD_MARGIN)
if {[info exists ::env(HIF_CTS_HOLD_REPAIR)] && !$::env(HIF_CTS_HOLD_REPAIR)} {
  repair_timing_helper -setup
} else {
  repair_timing_helper
}
detailed_placement
estimate_parasitics -placement
source $::env(HIF_FLOW_DIR)/clock_report.tcl
