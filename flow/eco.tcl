source $::env(FLOW_DIR)/$::env(DESIGN)/settings.tcl
source $::env(FLOW_DIR)/platform.tcl
source $::env(FLOW_DIR)/common.tcl

load_design 5_2_route

# Sign-off reads the routed wires with 12% more capacitance than the flow's
# nominal extraction, so the routed repair keeps a level's own margins where
# it sets them.
if {![info exists routed_setup_margin]} {
  set routed_setup_margin $setup_margin
}
if {![info exists repair_limit_margin]} {
  set repair_limit_margin 0
}

# ROUTED TIMING
# Detours in the detailed routes can leave long nets on weak drivers, which
# the estimates of global routing did not show, so the routed wires are
# extracted and repaired once more.
# A level that sets routed_cap_scale reads each corner's wires with the
# capacitance that sign-off gives that corner (the kit's rules are nominal).
proc read_routed_parasitics {spef} {
  if {![info exists ::routed_cap_scale]} {
    read_spef $spef
    return
  }
  foreach {corner factor} $::routed_cap_scale {
    set scaled [file rootname $spef]_$corner.spef
    exec python3 [file join $::env(FLOW_DIR) .. scripts spef_scale.py] $spef $factor $scaled
    read_spef -corner $corner $scaled
  }
}

# A level that sets kit_cut_resistance extracts with the cuts' resistance of
# the kit's technology LEF, as sign-off does.
proc extract_routed {spef} {
  if {[info exists ::kit_cut_resistance] && $::kit_cut_resistance} {
    use_kit_cut_resistance
  }
  extract_parasitics -ext_model_file $::platform_dir/IHP_rcx_patterns.rules
  write_spef $spef
}

extract_routed $::env(RESULTS)/5_3_eco_before.spef
read_routed_parasitics $::env(RESULTS)/5_3_eco_before.spef
set report $::env(REPORTS)/5_3_eco.rpt
report_worst_slack -max > $report
report_worst_slack -min >> $report
report_tns >> $report

# REPAIR
# The fillers make way for the new cells and come back after legalization,
# ahead of the router, like the first time.
remove_fillers
global_route -start_incremental
repair_design -slew_margin $repair_limit_margin -cap_margin $repair_limit_margin
repair_timing -setup -setup_margin $routed_setup_margin
widen_input_hold
repair_timing -hold -hold_margin $hold_margin
# Hold repair can leave a small buffer driving a long wire, after the repair
# of slews and loads has run. A level that sets repair_design_after_hold
# repairs them once more.
if {[info exists repair_design_after_hold] && $repair_design_after_hold} {
  repair_design -slew_margin $repair_limit_margin -cap_margin $repair_limit_margin
}
protect_input_gates
detailed_placement
filler_placement {sg13g2_decap_8 sg13g2_decap_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
global_route -end_incremental
detailed_route -output_drc $::env(REPORTS)/5_3_eco_drc.rpt \
  -bottom_routing_layer $min_signal_layer -top_routing_layer $max_signal_layer -verbose 1
check_placement
check_antennas -report_file $::env(REPORTS)/5_3_antenna.rpt

# FURTHER ROUNDS
# New routes can detour again and leave a slew or load over its limit. A
# level that sets routed_repair_rounds extracts once more and repairs and
# routes again while any is left, up to that many rounds.
if {[info exists routed_repair_rounds]} {
  for {set round 1} {$round <= $routed_repair_rounds} {incr round} {
    extract_routed $::env(RESULTS)/5_3_eco_round.spef
    read_routed_parasitics $::env(RESULTS)/5_3_eco_round.spef
    set slews [sta::max_slew_violation_count]
    set loads [sta::max_capacitance_violation_count]
    puts "routed repair round $round: $slews slew and $loads load violations"
    if {$slews + $loads == 0} {
      break
    }
    remove_fillers
    global_route -start_incremental
    repair_design -slew_margin $repair_limit_margin -cap_margin $repair_limit_margin
    protect_input_gates
    detailed_placement
    filler_placement {sg13g2_decap_8 sg13g2_decap_4 sg13g2_fill_2 sg13g2_fill_1}
    global_connect
    global_route -end_incremental
    detailed_route -output_drc $::env(REPORTS)/5_3_eco_drc.rpt \
      -bottom_routing_layer $min_signal_layer -top_routing_layer $max_signal_layer -verbose 1
    check_placement
    check_antennas -report_file $::env(REPORTS)/5_3_antenna.rpt
  }
}

# REPORTS
extract_routed $::env(RESULTS)/5_3_eco.spef
read_routed_parasitics $::env(RESULTS)/5_3_eco.spef
report_worst_slack -max >> $report
report_worst_slack -min >> $report
report_tns >> $report
puts [read [open $report]]

write_checkpoint 5_3_eco
