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
# A call that ends with violations is followed by another, which goes on from
# its wires; at the top, shorts over the dump SRAMs were left after the first.
set drc_report $::env(REPORTS)/5_2_route_drc.rpt
for {set call 1} {$call <= 3} {incr call} {
  detailed_route -output_drc $drc_report \
    -bottom_routing_layer $min_signal_layer -top_routing_layer $max_signal_layer -verbose 1
  set file [open $drc_report]
  set markers [regexp -all -line {^violation type:} [read $file]]
  close $file
  puts "detailed route call $call: $markers violations"
  if {$markers == 0} {
    break
  }
}

global_connect
check_placement
check_antennas -report_file $::env(REPORTS)/5_2_antenna.rpt

write_checkpoint 5_2_route
