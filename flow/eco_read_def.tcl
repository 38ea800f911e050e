# SPLICED LAYOUT
# Reads the rewired layout with its spliced wires back into a database for the final report.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
source $::env(HIF_FLOW_DIR)/eco_common.tcl
read_layout_lefs
read_def $::env(HIF_ECO_DEF)
read_sdc $::env(HIF_ECO_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl

check_antennas -report_file $::env(REPORTS_DIR)/5_8_antennas.log
if {![design_is_routed]} {
  utl::error FLW 1021 "the spliced layout has unrouted nets"
}
write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
