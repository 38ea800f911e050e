# HAND-OFF VIEWS
# One corner a session: with several loaded, a timing model can take the slow corner's delays
# at the fast one. The model is written in function mode, with ideal drivers on the inputs,
# since the chip's own driver is timed at the top.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_final.odb
read_spef $::env(RESULTS_DIR)/6_final.spef
unset -nocomplain ::env(HIF_SCAN_FREE)
set ::HIF_MODE func
set ::clock_tree_built 1
read_sdc $::env(HIF_SDC_PATH)
set_drive 0 [all_inputs]

set corner $::env(CORNERS)
set folder $::env(HIF_HANDOFF_DIR)
write_timing_model -corner $corner -library_name hif_$corner $folder/hif_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $folder/hif.lef
}
