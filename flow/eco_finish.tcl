source $::env(FLOW_DIR)/$::env(DESIGN)/settings.tcl
source $::env(FLOW_DIR)/platform.tcl
source $::env(FLOW_DIR)/common.tcl

# The ECO's routed layout, with every other net on its released wires.
read_def $::env(RESULTS)/eco_merged.def
set ::clock_tree_built 1
read_constraints $::env(SDC)
set_propagated_clock [all_clocks]
source $::platform_dir/setRC.tcl
set_routing_layers -signal $min_signal_layer-$max_signal_layer

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set out [open $::env(REPORTS)/eco_stamp.rpt a]
proc note {text} {
  puts $text
  puts $::out $text
}

# REFILL
# The boxes that the ECO cleared of fill, merged where they touch, are filled
# again by the rules of the final stage.
set margin [expr {round(2.0 * $dbu)}]
set cleared {}
foreach line [split [string trim [read [open $::env(RESULTS)/eco_cleared.txt]]] \n] {
  lappend cleared [lmap value $line {expr {round($value * $dbu)}}]
}
set regions {}
foreach box [lsort -integer -index 0 $cleared] {
  lassign $box x0 y0 x1 y1
  set merged 0
  for {set i 0} {$i < [llength $regions]} {incr i} {
    lassign [lindex $regions $i] rx0 ry0 rx1 ry1
    if {$x0 <= $rx1 + $margin && $x1 >= $rx0 - $margin && $y0 <= $ry1 + $margin && $y1 >= $ry0 - $margin} {
      lset regions $i [list [expr {min($x0, $rx0)}] [expr {min($y0, $ry0)}] [expr {max($x1, $rx1)}] [expr {max($y1, $ry1)}]]
      set merged 1
      break
    }
  }
  if {!$merged} {
    lappend regions $box
  }
}
set before [llength [$block getFills]]
foreach region $regions {
  lassign $region x0 y0 x1 y1
  density_fill -rules $::env(FLOW_DIR)/$::env(DESIGN)/fill.json \
    -area [list [expr {$x0 / double($dbu)}] [expr {$y0 / double($dbu)}] [expr {$x1 / double($dbu)}] [expr {$y1 / double($dbu)}]]
}
note "metal fill added in [llength $regions] regions: [expr {[llength [$block getFills]] - $before}] shapes"

global_connect
check_antennas -report_file $::env(REPORTS)/eco_stamp_antenna.rpt

write_db $::env(RESULTS)/6_final.odb
write_def $::env(RESULTS)/6_final.def
write_verilog $::env(RESULTS)/6_final.v

# EXTRACTION
if {[info exists kit_cut_resistance] && $kit_cut_resistance} {
  use_kit_cut_resistance
}
extract_parasitics -ext_model_file $platform_dir/IHP_rcx_patterns.rules
write_spef $::env(RESULTS)/6_final.spef
if {[info exists routed_cap_scale]} {
  foreach {corner factor} $routed_cap_scale {
    set scaled $::env(RESULTS)/6_final_$corner.spef
    exec python3 [file join $::env(FLOW_DIR) .. scripts spef_scale.py] $::env(RESULTS)/6_final.spef $factor $scaled
    read_spef -corner $corner $scaled
  }
} else {
  read_spef $::env(RESULTS)/6_final.spef
}

# REPORTS
# The new paths at both corners: every stamp register's D and the gated
# enables.
set new_nets {}
foreach net [$block getNets] {
  if {[string match eco_stamp_* [$net getName]]} {
    lappend new_nets [$net getName]
  }
}
note "new nets: [lsort $new_nets]"
foreach corner {slow fast} {
  note "corner $corner:"
  foreach {kind flag} {setup max hold min} {
    sta::redirect_string_begin
    report_checks -path_delay $flag -through [get_nets $new_nets] -corner $corner -format end -group_path_count 4
    set text [sta::redirect_string_end]
    note $text
    sta::redirect_string_begin
    report_checks -path_delay $flag -through [get_nets $new_nets] -corner $corner -fields {slew cap fanout}
    note [sta::redirect_string_end]
  }
}
sta::redirect_string_begin
report_worst_slack -max
report_worst_slack -min
report_check_types -max_slew -max_capacitance -max_fanout -violators
set text [sta::redirect_string_end]
note $text
close $out
