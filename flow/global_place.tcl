source $::env(FLOW_DIR)/$::env(DESIGN)/settings.tcl
source $::env(FLOW_DIR)/platform.tcl
source $::env(FLOW_DIR)/common.tcl

load_design 2_3_pdn
check_constrained $::env(REPORTS)/3_1_unconstrained.rpt
check_macros
check_supplies

global_placement -timing_driven -routability_driven -density $place_density

estimate_parasitics -placement
report_worst_slack -max
report_tns

write_checkpoint 3_1_global_place
