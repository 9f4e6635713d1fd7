set design $::env(DESIGN)
source $::env(FLOW_DIR)/$design/settings.tcl

set spare_prefix spare_
set spare_limit 100.0                 ;# um, the specification's reach
set decap_limit 0.03                  ;# of the standard-cell area

set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
read_lef $platform_dir/lef/sg13g2_tech.lef
read_lef $platform_dir/lef/sg13g2_stdcell.lef
foreach master $macro_masters {
  read_lef $sram_dir/lef/$master.lef
}
foreach view $partition_lefs {
  read_lef $view
}
read_def $::env(DEF)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc um {value} {
  return [expr {double($value) / $::dbu}]
}
proc master_area {inst} {
  set master [$inst getMaster]
  return [expr {double([$master getWidth]) * [$master getHeight] / $::dbu / $::dbu}]
}

# CELL CLASSES
# Standard cells are every placed cell but fill, taps and decap; spares count
# among them for the decap share, as in the layout check.
set logic {}
set spares {}
set decaps {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$inst getPlacementStatus] in {NONE UNPLACED}} {
    continue
  }
  if {[string match sg13g2_decap_* [$master getName]]} {
    lappend decaps $inst
  } elseif {[$master getType] in {CORE_SPACER CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST}} {
    continue
  } elseif {[string match $spare_prefix* [$inst getName]]} {
    lappend spares $inst
  } else {
    lappend logic $inst
  }
}
if {![llength $logic]} {
  error "$::env(DEF) holds no standard cells"
}

# SPARE GROUPS
set groups {}
foreach inst $spares {
  if {![regexp "^${spare_prefix}g(\[0-9\]+)_" [$inst getName] -> group]} {
    error "spare cell [$inst getName] belongs to no group"
  }
  set box [$inst getBBox]
  if {[dict exists $groups $group]} {
    lassign [dict get $groups $group box] x0 y0 x1 y1
    dict set groups $group box [list [expr {min($x0, [$box xMin])}] [expr {min($y0, [$box yMin])}] \
      [expr {max($x1, [$box xMax])}] [expr {max($y1, [$box yMax])}]]
  } else {
    dict set groups $group box [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    dict set groups $group cells {}
  }
  dict with groups $group {
    dict incr cells [[$inst getMaster] getName]
  }
}
if {![dict size $groups]} {
  error "$::env(DEF) holds no spare groups named ${spare_prefix}g<N>_*"
}

set bin [expr {$spare_limit * $dbu}]
array set bins {}
set centres {}
foreach group [lsort -integer [dict keys $groups]] {
  lassign [dict get $groups $group box] x0 y0 x1 y1
  set centre [list [expr {($x0 + $x1) / 2.0}] [expr {($y0 + $y1) / 2.0}] g$group]
  lappend centres $centre
  lappend bins([expr {int(floor([lindex $centre 0] / $bin))}],[expr {int(floor([lindex $centre 1] / $bin))}]) $centre
}

proc nearest_group {x y} {
  set column [expr {int(floor($x / $::bin))}]
  set row [expr {int(floor($y / $::bin))}]
  set best ""
  set best_group ""
  for {set i -1} {$i <= 1} {incr i} {
    for {set j -1} {$j <= 1} {incr j} {
      set key [expr {$column + $i}],[expr {$row + $j}]
      if {![info exists ::bins($key)]} {
        continue
      }
      foreach centre $::bins($key) {
        lassign $centre gx gy group
        set distance [expr {hypot($gx - $x, $gy - $y)}]
        if {$best eq "" || $distance < $best} {
          set best $distance
          set best_group $group
        }
      }
    }
  }
  if {$best ne "" && $best <= $::bin} {
    return [list $best $best_group]
  }
  foreach centre $::centres {
    lassign $centre gx gy group
    set distance [expr {hypot($gx - $x, $gy - $y)}]
    if {$best eq "" || $distance < $best} {
      set best $distance
      set best_group $group
    }
  }
  return [list $best $best_group]
}

set worst 0.0
set worst_text ""
set beyond 0
foreach inst $logic {
  set box [$inst getBBox]
  lassign [nearest_group [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]] \
    distance group
  if {$distance > $bin} {
    incr beyond
  }
  if {$distance > $worst} {
    set worst $distance
    set worst_text [format "%s (%s) at %.1f %.1f, nearest %s" [$inst getName] [[$inst getMaster] getName] \
      [um [$box xMin]] [um [$box yMin]] $group]
  }
}

set report [open $::env(SPARE_REPORT) w]
puts $report "$design spare groups from $::env(DEF)"
puts $report [format "%d groups of %d cells, worst reach %.1f um from %s, %d cells beyond %.0f um" \
  [dict size $groups] [llength $spares] [um $worst] $worst_text $beyond $spare_limit]
puts $report "reach is measured from each standard cell's centre to the centre of the nearest group"
puts $report ""
puts $report [format "%-6s %10s %10s  %s" group x_um y_um cells]
foreach centre $centres {
  lassign $centre x y name
  set contents [lmap {master count} [dict get $groups [string range $name 1 end] cells] {
    expr {"$count $master"}
  }]
  puts $report [format "%-6s %10.2f %10.2f  %s" $name [um $x] [um $y] [join [lsort -index 1 $contents] {, }]]
}
close $report

# DECAP BY REGION OF ROWS
# A region is a run of abutting rows of the same extent, so the rows that a
# macro or a partition cuts short form regions of their own.
set rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  lappend rows [list [$box xMin] [$box xMax] [$box yMin] [$box yMax]]
}
set rows [lsort -integer -index 2 [lsort -integer -index 0 $rows]]
set regions {}
foreach row $rows {
  lassign $row x0 x1 y0 y1
  set joined 0
  for {set index 0} {$index < [llength $regions]} {incr index} {
    lassign [lindex $regions $index] rx0 rx1 ry0 ry1
    if {$rx0 == $x0 && $rx1 == $x1 && $ry1 == $y0} {
      lset regions $index 3 $y1
      set joined 1
      break
    }
  }
  if {!$joined} {
    lappend regions [list $x0 $x1 $y0 $y1]
  }
}

proc region_of {inst} {
  lassign [$inst getLocation] x y
  set index 0
  foreach region $::regions {
    lassign $region x0 x1 y0 y1
    if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} {
      return $index
    }
    incr index
  }
  return -1
}

array set cell_area {}
array set decap_area {}
set outside 0
set outside_rows {}
foreach inst [concat $logic $spares $decaps] {
  if {[region_of $inst] < 0} {
    incr outside
    dict incr outside_rows [format %.2f [um [lindex [$inst getLocation] 1]]]
  }
}
foreach inst [concat $logic $spares] {
  set index [region_of $inst]
  if {$index < 0} {
    continue
  }
  set cell_area($index) [expr {[info exists cell_area($index)] ? $cell_area($index) : 0.0}]
  set cell_area($index) [expr {$cell_area($index) + [master_area $inst]}]
}
foreach inst $decaps {
  set index [region_of $inst]
  if {$index < 0} {
    continue
  }
  set decap_area($index) [expr {[info exists decap_area($index)] ? $decap_area($index) : 0.0}]
  set decap_area($index) [expr {$decap_area($index) + [master_area $inst]}]
}

set total_cells 0.0
set total_decap 0.0
set lowest ""
set lines {}
for {set index 0} {$index < [llength $regions]} {incr index} {
  lassign [lindex $regions $index] x0 x1 y0 y1
  set cells [expr {[info exists cell_area($index)] ? $cell_area($index) : 0.0}]
  set decap [expr {[info exists decap_area($index)] ? $decap_area($index) : 0.0}]
  set total_cells [expr {$total_cells + $cells}]
  set total_decap [expr {$total_decap + $decap}]
  set share [expr {$cells > 0 ? 100.0 * $decap / $cells : ""}]
  if {$share ne "" && ($lowest eq "" || $share < $lowest)} {
    set lowest $share
  }
  lappend lines [format "%9.2f %9.2f %9.2f %9.2f %12.0f %12.0f %9s" [um $x0] [um $y0] [um $x1] [um $y1] \
    $cells $decap [expr {$share eq "" ? "-" : [format %.1f $share]}]]
}

set report [open $::env(DECAP_REPORT) w]
puts $report "$design decap by region of rows from $::env(DEF)"
puts $report [format "decap %.0f um2 in %d cells against %.0f um2 of standard cells: %.2f%% (at least %.0f%%),\
lowest region %.1f%%, %d regions, %d cells outside every row" \
  $total_decap [llength $decaps] $total_cells [expr {100.0 * $total_decap / $total_cells}] \
  [expr {100 * $decap_limit}] $lowest [llength $regions] $outside]
if {$outside} {
  puts $report "cells outside every row, by the y of their origin in um:\
[join [lmap {y count} $outside_rows {expr {"$count at $y"}}] {, }]"
}
puts $report ""
puts $report [format "%9s %9s %9s %9s %12s %12s %9s" x0_um y0_um x1_um y1_um cells_um2 decap_um2 share_pct]
puts $report [join $lines \n]
close $report
puts "spare and decap reports of $design written"
