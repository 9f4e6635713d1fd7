source $::env(FLOW_DIR)/$::env(DESIGN)/settings.tcl
source $::env(FLOW_DIR)/platform.tcl

# Counts the routing violations of a merged ECO layout; routes nothing.
read_def $::env(CHECK_DEF)
set_routing_layers -signal $min_signal_layer-$max_signal_layer
detailed_route -check_only -output_drc $::env(CHECK_REPORT) -verbose 1
