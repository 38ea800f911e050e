# HAND-OFF CONSTRAINTS
# Written with one corner loaded, so that the register chosen as the reference pin of the port
# delays is the one that sign-off takes at that corner, and slack there is the same under both
# files. A register near the mean at SS can lie 10 ps from it at FF.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_final.odb
read_spef $::env(RESULTS_DIR)/6_final.spef

unset -nocomplain ::env(HIF_SCAN_FREE)
set ::HIF_MODE $::env(HIF_HANDOFF_MODE)
set ::clock_tree_built 1
read_sdc $::env(HIF_SDC_PATH)

file mkdir $::env(HIF_HANDOFF_WORK)
write_sdc -digits 4 $::env(HIF_HANDOFF_WORK)/hif_${::HIF_MODE}_$::env(CORNERS).sdc
