# LEAKAGE
# Power of the final layout at the flow's corners with the tools' default activity. Only the
# leakage column is used, since sign-off gives the total from the workload's activity.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc
foreach corner {slow fast} {
  report_power -corner $corner -digits 5
}
