source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc
estimate_parasitics -placement

# SETUP AT THE SLOW CORNER
puts "\nPLACED TIMING"
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_checks -path_delay max -corner slow -group_path_count 5 -format full_clock_expanded \
  -fields {slew capacitance fanout} -digits 1
report_checks -path_delay min -corner fast -group_path_count 1 -digits 1

# CONGESTION
# A trial global route on the placed design, thrown away afterwards.
puts "\nCONGESTION"
global_route -allow_congestion -congestion_report_file $::env(REPORTS_DIR)/3_place_congestion.rpt -verbose
