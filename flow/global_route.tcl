source $::env(FLOW_DIR)/$::env(DESIGN)/settings.tcl
source $::env(FLOW_DIR)/platform.tcl
source $::env(FLOW_DIR)/common.tcl

load_design 4_1_cts

set block [ord::get_db_block]
set db [ord::get_db]

# GLOBAL ROUTE
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_report_file $::env(REPORTS)/5_1_congestion.rpt -verbose
estimate_parasitics -global_routing

# REPAIR
repair_antennas $antenna_cell -ratio_margin 30
repair_design
repair_timing -setup -setup_margin $setup_margin
widen_input_hold
repair_timing -hold -hold_margin $hold_margin
protect_input_gates
detailed_placement
global_connect
check_placement -verbose
global_route -congestion_report_file $::env(REPORTS)/5_1_congestion.rpt -verbose
estimate_parasitics -global_routing

# REPORTS
set report $::env(REPORTS)/5_1_global_route.rpt
report_worst_slack -max > $report
report_worst_slack -min >> $report
report_tns >> $report
report_design_area >> $report
report_checks -path_delay max -group_path_count 5 >> $report
report_checks -path_delay min -group_path_count 5 >> $report
puts [read [open $report]]

write_guides $::env(RESULTS)/5_1_global_route.guide
write_checkpoint 5_1_global_route
