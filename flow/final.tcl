source $::env(FLOW_DIR)/$::env(DESIGN)/settings.tcl
source $::env(FLOW_DIR)/platform.tcl
source $::env(FLOW_DIR)/common.tcl

load_design 5_3_eco

# METAL FILL
density_fill -rules $::env(FLOW_DIR)/$::env(DESIGN)/fill.json

write_checkpoint 6_final
write_verilog $::env(RESULTS)/6_final.v

# EXTRACTION
extract_parasitics -ext_model_file $platform_dir/IHP_rcx_patterns.rules
write_spef $::env(RESULTS)/6_final.spef
read_spef $::env(RESULTS)/6_final.spef

# REPORTS
set report $::env(REPORTS)/6_final.rpt
report_worst_slack -max > $report
report_worst_slack -min >> $report
report_tns >> $report
report_design_area >> $report
report_checks -path_delay max -group_path_count 5 >> $report
report_checks -path_delay min -group_path_count 5 >> $report
puts [read [open $report]]
