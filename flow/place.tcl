source $::env(FLOW_DIR)/$::env(DESIGN)/settings.tcl
source $::env(FLOW_DIR)/platform.tcl
source $::env(FLOW_DIR)/common.tcl

load_design 3_2_scan_stitch
check_constrained $::env(REPORTS)/3_3_unconstrained.rpt

# PORT BUFFERS
buffer_ports -inputs -outputs -buffer_cell sg13g2_buf_4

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
