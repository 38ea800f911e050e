# The spares come after the stitching, so that their flops stay out of the chains.
source $::env(HIF_FLOW_DIR)/scan_stitch.tcl
source $::env(HIF_FLOW_DIR)/spares_place.tcl
