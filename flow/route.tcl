source $::env(FLOW_DIR)/$::env(DESIGN)/settings.tcl
source $::env(FLOW_DIR)/platform.tcl
source $::env(FLOW_DIR)/common.tcl

load_design 5_1_global_route

# FILLERS
# The rows' gaps take decap cells ahead of detailed routing, where they route
# clean, and plain fill only where decap does not fit. The decap's diffusion
# and poly also lift the Activ and GatPoly densities over the kit's minimum,
# which plain fill cells alone do not reach.
filler_placement {sg13g2_decap_8 sg13g2_decap_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect

# DETAILED ROUTE
detailed_route -output_drc $::env(REPORTS)/5_2_route_drc.rpt \
  -bottom_routing_layer $min_signal_layer -top_routing_layer $max_signal_layer -verbose 1

global_connect
check_placement
check_antennas -report_file $::env(REPORTS)/5_2_antenna.rpt

write_checkpoint 5_2_route
