source $::env(FLOW_DIR)/$::env(DESIGN)/settings.tcl
source $::env(FLOW_DIR)/platform.tcl
source $::env(FLOW_DIR)/common.tcl

# The view is timed without the slow driving cell on the clock port, which
# would otherwise count into every arc of the view at both corners.
set view_sdc $::env(RESULTS)/views/view.sdc
set source [open $::env(SDC)]
set target [open $view_sdc w]
foreach line [split [read $source] \n] {
  if {![string match "set_driving_cell*" [string trim $line]]} {
    puts $target $line
  }
}
close $source
close $target

read_db $::env(RESULTS)/$::env(VIEW_STAGE).odb
read_constraints $view_sdc
set_propagated_clock [all_clocks]
source $::platform_dir/setRC.tcl
set spef $::env(RESULTS)/$::env(VIEW_STAGE).spef
if {[file exists $spef]} {
  read_spef $spef
} else {
  estimate_parasitics -placement
}

write_timing_model -library_name cda_channel_$cell_corner($corner) \
  $::env(RESULTS)/views/cda_channel_$cell_corner($corner).lib
if {$corner eq "slow"} {
  set lef_file $::env(RESULTS)/views/cda_channel.lef
  write_abstract_lef -bloat_occupied_layers $lef_file

  # The TopMetal2 fill lies in bands between the corridors that the top's
  # straps take (see the final stage), but the writer blocks the whole layer.
  # The bands alone are blocked instead, from the fill itself: rows closer
  # than a fill space join one band.
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set rows {}
  set x_low ""
  foreach fill [$block getFills] {
    if {[[$fill getTechLayer] getName] ne "TopMetal2"} {
      continue
    }
    set box [$fill getRect]
    lappend rows [list [$box yMin] [$box yMax]]
    if {$x_low eq "" || [$box xMin] < $x_low} { set x_low [$box xMin] }
    if {$x_low eq "" || ![info exists x_high] || [$box xMax] > $x_high} { set x_high [$box xMax] }
  }
  set bands {}
  foreach row [lsort -integer -index 0 [lsort -unique $rows]] {
    lassign $row low high
    if {[llength $bands] && $low - [lindex $bands end 1] <= round($tm2_fill_space * $dbu)} {
      lset bands end 1 [expr {max($high, [lindex $bands end 1])}]
    } else {
      lappend bands [list $low $high]
    }
  }
  # The writer also blocks all of TopMetal1, where the partition has its
  # supply pins. The top joins each pin that meets the south edge by a
  # TopMetal1 bridge that ends on the edge, so a notch of one spacing around
  # the pin's end is left open there; elsewhere the layer stays blocked.
  set tm1 [[ord::get_db_tech] findLayer TopMetal1]
  set space [$tm1 getSpacing]
  set die [$block getDieArea]
  set notches {}
  foreach net_name {VDD VSS} {
    foreach bterm [[$block findNet $net_name] getBTerms] {
      foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
          if {[$box getTechLayer] eq $tm1 && [$box yMin] == [$die yMin] && [$box getDY] > [$box getDX]} {
            lappend notches [list [expr {[$box xMin] - $space}] [expr {[$box xMax] + $space}]]
          }
        }
      }
    }
  }
  if {![llength $notches]} {
    error "no supply pin of the partition meets its south edge on TopMetal1"
  }
  set notch_top [expr {[$die yMin] + $space}]
  set tm1_rects [list [list [$die xMin] $notch_top [$die xMax] [$die yMax]]]
  set x [$die xMin]
  foreach notch [lsort -integer -index 0 $notches] {
    lassign $notch low high
    if {$low > $x} {
      lappend tm1_rects [list $x [$die yMin] $low $notch_top]
    }
    set x [expr {max($x, $high)}]
  }
  if {$x < [$die xMax]} {
    lappend tm1_rects [list $x [$die yMin] [$die xMax] $notch_top]
  }

  set source [open $lef_file]
  set lines [split [read $source] \n]
  close $source
  set out {}
  set skip 0
  set in_obs 0
  set replaced {}
  if {![llength $bands]} {
    error "the partition has no TopMetal2 fill to block"
  }
  foreach line $lines {
    set trimmed [string trim $line]
    set word [lindex $trimmed 0]
    if {$trimmed eq "OBS"} {
      set in_obs 1
    }
    if {$in_obs && $word eq "LAYER"} {
      set skip [expr {$trimmed in {"LAYER TopMetal1 ;" "LAYER TopMetal2 ;"}}]
      if {$skip} {
        lappend replaced [lindex $trimmed 1]
      }
    }
    if {$skip && ($word eq "RECT" || $word eq "LAYER")} {
      continue
    }
    if {$in_obs && $trimmed eq "END"} {
      lappend out "    LAYER TopMetal2 ;"
      foreach band $bands {
        lappend out [format "     RECT  %.3f %.3f %.3f %.3f ;" [expr {double($x_low) / $dbu}] \
          [expr {double([lindex $band 0]) / $dbu}] [expr {double($x_high) / $dbu}] \
          [expr {double([lindex $band 1]) / $dbu}]]
      }
      lappend out "    LAYER TopMetal1 ;"
      foreach rect $tm1_rects {
        lappend out [format "     RECT  %.3f %.3f %.3f %.3f ;" {*}[lmap value $rect {expr {double($value) / $dbu}}]]
      }
      set in_obs 0
      set skip 0
    }
    lappend out $line
  }
  if {[lsort $replaced] ne {TopMetal1 TopMetal2}} {
    error "the abstract's obstructions held [lsort $replaced] where TopMetal1 and TopMetal2 were expected"
  }
  set target [open $lef_file w]
  puts -nonewline $target [join $out \n]
  close $target
  puts "TopMetal2 blocked in [llength $bands] bands, TopMetal1 open in [llength $notches] notches at the south edge"
}
