source $::env(FLOW_DIR)/$::env(DESIGN)/settings.tcl
source $::env(FLOW_DIR)/platform.tcl
source $::env(FLOW_DIR)/common.tcl

load_design 5_3_eco

# METAL FILL
density_fill -rules $::env(FLOW_DIR)/$::env(DESIGN)/fill.json

# TOPMETAL2 FILL OF A PARTITION
# Squares in rows between the corridors that the top's straps take (see the
# partition's settings), so that the partition meets the global TopMetal2
# density alone. The view step blocks the same bands in the partition's LEF.
if {[info exists tm2_corridor_first]} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set layer [[ord::get_db_tech] findLayer TopMetal2]
  set die [$block getDieArea]
  set size [expr {round($tm2_fill_size * $dbu)}]
  set step [expr {round(($tm2_fill_size + $tm2_fill_space) * $dbu)}]
  set edge [expr {round($tm2_fill_edge * $dbu)}]
  set half [expr {round($tm2_corridor_half * $dbu)}]
  set pitch [expr {round($tm2_corridor_pitch * $dbu)}]
  set centre [expr {round($tm2_corridor_first * $dbu) - $pitch}]
  set fills 0
  while {$centre < [$die yMax]} {
    set low [expr {max($centre + $half, [$die yMin] + $edge)}]
    set high [expr {min($centre + $pitch - $half, [$die yMax] - $edge)}]
    # Centre the rows in the band, on the 5 nm grid.
    set rows [expr {($high - $low + $step - $size) / $step}]
    if {$rows > 0} {
      set used [expr {$rows * $step - ($step - $size)}]
      set y [expr {$low + (($high - $low - $used) / 2) / 5 * 5}]
      for {set row 0} {$row < $rows} {incr row} {
        for {set x [expr {[$die xMin] + $edge}]} {$x + $size <= [$die xMax] - $edge} {incr x $step} {
          odb::dbFill_create $block 0 0 $layer $x $y [expr {$x + $size}] [expr {$y + $size}]
          incr fills
        }
        incr y $step
      }
    }
    incr centre $pitch
  }
  set area [expr {double([$die dx]) * [$die dy]}]
  puts [format "TopMetal2 fill: %d squares, %.1f%% of the die" $fills \
    [expr {100.0 * $fills * $size * $size / $area}]]
}

write_checkpoint 6_final
write_verilog $::env(RESULTS)/6_final.v

# EXTRACTION
if {[info exists kit_cut_resistance] && $kit_cut_resistance} {
  use_kit_cut_resistance
}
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
