source $::env(FLOW_DIR)/$::env(DESIGN)/settings.tcl
source $::env(FLOW_DIR)/platform.tcl
source $::env(FLOW_DIR)/common.tcl

load_design 3_2_scan_stitch
check_constrained $::env(REPORTS)/3_3_unconstrained.rpt

# PORT BUFFERS
# Every port gets its own buffer beside the pin. test_mode is held by case
# analysis in the flow constraints, which buffer_ports skips, so it is
# buffered by hand.
buffer_ports -inputs -outputs -buffer_cell sg13g2_buf_4
set test_mode_net [[[ord::get_db_block] findBTerm test_mode] getNet]
insert_buffer -buffer_cell sg13g2_buf_4 -net [$test_mode_net getName] \
  -buffer_name test_mode_buf -net_name test_mode_buffered

# REPAIR
# This also gives scan_en and the resets their buffer trees.
estimate_parasitics -placement
repair_design

# LEGALIZE
detailed_placement
global_connect
check_placement -verbose
check_macros
check_supplies
check_power_grid -net VDD
check_power_grid -net VSS

# REPORTS
estimate_parasitics -placement
report_worst_slack -max > $::env(REPORTS)/3_3_place.rpt
report_tns >> $::env(REPORTS)/3_3_place.rpt
report_design_area >> $::env(REPORTS)/3_3_place.rpt
report_checks -path_delay max -group_path_count 5 >> $::env(REPORTS)/3_3_place.rpt
puts [read [open $::env(REPORTS)/3_3_place.rpt]]

write_checkpoint 3_3_place
write_verilog $::env(RESULTS)/3_3_place.v
