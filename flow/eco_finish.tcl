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

# FILL AGAINST THE NEW WIRES
# The nets with new wires include those that the router moved to make room,
# whose wires can cross fill that the edit step left. Any fill shape closer
# than fill_clearance to a wire of those nets goes, in bins of 20 um.
set fill_clearance 0.6                ;# um, over the kit's 0.42 um fill space
set tech [ord::get_db_tech]
set bin [expr {round(20.0 * $dbu)}]
set wire_lines [split [string trim [read [open $::env(RESULTS)/eco_wires.txt]]] \n]
if {[llength $wire_lines] == 0} {
  error "no wires of the rerouted nets in eco_wires.txt"
}

proc wire_bins {clearance} {
  set bins [dict create]
  foreach line $::wire_lines {
    lassign $line layer x0 y0 x1 y1
    set grow [expr {[[$::tech findLayer $layer] getWidth] / 2 + round($clearance * $::dbu)}]
    set box [list [expr {$x0 - $grow}] [expr {$y0 - $grow}] [expr {$x1 + $grow}] [expr {$y1 + $grow}]]
    for {set bx [expr {[lindex $box 0] / $::bin}]} {$bx <= [lindex $box 2] / $::bin} {incr bx} {
      for {set by [expr {[lindex $box 1] / $::bin}]} {$by <= [lindex $box 3] / $::bin} {incr by} {
        dict lappend bins "$layer $bx $by" $box
      }
    }
  }
  return $bins
}

proc near_new_wire {fill bins} {
  set layer [[$fill getTechLayer] getName]
  set box [$fill getRect]
  for {set bx [expr {[$box xMin] / $::bin}]} {$bx <= [$box xMax] / $::bin} {incr bx} {
    for {set by [expr {[$box yMin] / $::bin}]} {$by <= [$box yMax] / $::bin} {incr by} {
      if {![dict exists $bins "$layer $bx $by"]} {
        continue
      }
      foreach wire [dict get $bins "$layer $bx $by"] {
        lassign $wire x0 y0 x1 y1
        if {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0} {
          return 1
        }
      }
    }
  }
  return 0
}

set margin [expr {round(2.0 * $dbu)}]
set cleared {}
foreach line [split [string trim [read [open $::env(RESULTS)/eco_cleared.txt]]] \n] {
  lappend cleared [lmap value $line {expr {round($value * $dbu)}}]
}
set removed 0
set clear_bins [wire_bins $fill_clearance]
foreach fill [$block getFills] {
  if {[near_new_wire $fill $clear_bins]} {
    set box [$fill getRect]
    lappend cleared [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    odb::dbFill_destroy $fill
    incr removed
  }
}
note "metal fill removed near the new wires of [llength [split [string trim [read [open $::env(RESULTS)/eco_new_wires.txt]]] \n]] nets: $removed shapes"

# REFILL
# The boxes that the ECO cleared of fill, merged where they touch, are filled
# again by the rules of the final stage.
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
# The refill keeps the fill rules' space to the wires it sees, but put a few
# shapes closer to new wires than that; those go again and are not replaced.
set late 0
foreach fill [$block getFills] {
  if {[near_new_wire $fill $clear_bins]} {
    odb::dbFill_destroy $fill
    incr late
  }
}
note "metal fill removed again after the refill: $late shapes"

# No shape may come within the kit's 0.42 um of a new wire.
set rule_bins [wire_bins 0.42]
set close 0
foreach fill [$block getFills] {
  incr close [near_new_wire $fill $rule_bins]
}
if {$close > 0} {
  error "$close fill shapes closer than 0.42 um to the new wires after the refill"
}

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
