set design $::env(DESIGN)
source $::env(FLOW_DIR)/$design/settings.tcl

# LIMITS
# These follow the requirements and the plan, not the flow settings, and are
# set after them so that a setting of the same name cannot loosen a check.
set utilization_limit 0.52
set channel_limit 40.0                ;# um, least gap between macros and the most between partitions
set spare_prefix spare_
set spare_limit 100.0                 ;# um from any logic cell to a complete spare group
set decap_limit 0.03                  ;# of the logic cell area
set decap_square 100.0                ;# um, side of a square of the decap spread grid
set root_gate_distance_limit 50.0     ;# um, Manhattan from the clock pin to a root gate's clock input
set root_gate_insertion_limit 0.30    ;# ns, clock arrival at the slow corner at a gate on the clock pin with gates behind it
set follower_insertion_limit 0.80     ;# ns, the same at the gates behind it
set branch_gate_insertion_limit 1.20  ;# ns, the same at the other gates on the clock pin

# The pin edges come from the requirements, the layers from the flow settings.
set pin_edges {
  cda_channel {* bottom}
  cda_top {smp_* left * bottom}
}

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
if {![file readable $::env(DEF)]} {
  error "cannot read $::env(DEF)"
}
read_def $::env(DEF)

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set grid [$tech getManufacturingGrid]
set die [$block getDieArea]
set core [$block getCoreArea]
set faults 0

proc result {name ok text} {
  if {$ok} {
    puts "pass  $name: $text"
  } else {
    puts "FAIL  $name: $text"
    incr ::faults
  }
}

# The first few of a list, in parentheses, for a result line.
proc examples {items} {
  if {[llength $items] == 0} {
    return ""
  }
  return " ([join [lrange $items 0 2] {, }])"
}

proc um {value} {
  return [expr {$value / double($::dbu)}]
}

# Areas in um2 of boxes of either kind that odb returns.
proc area {box} {
  return [expr {double([$box xMax] - [$box xMin]) * ([$box yMax] - [$box yMin]) / $::dbu / $::dbu}]
}

proc overlap {a b} {
  set dx [expr {min([$a xMax], [$b xMax]) - max([$a xMin], [$b xMin])}]
  set dy [expr {min([$a yMax], [$b yMax]) - max([$a yMin], [$b yMin])}]
  if {$dx <= 0 || $dy <= 0} {
    return 0.0
  }
  return [expr {double($dx) * $dy / $::dbu / $::dbu}]
}

# CELL CLASSES
# Logic is every placed standard cell but fill, taps and decap, so buffers,
# the clock tree, hold cells, antenna diodes and spares all count, as in the
# outline's 20% growth.
set macros {}
set partitions {}
set logic {}
set spares {}
set decaps {}
set fills {}
set unplaced {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    lappend macros $inst
    if {[$master getName] eq $partition_master} {
      lappend partitions $inst
    }
    continue
  }
  if {[$inst getPlacementStatus] in {NONE UNPLACED}} {
    lappend unplaced [$inst getName]
    continue
  }
  if {[string match sg13g2_decap_* [$master getName]]} {
    lappend decaps $inst
  } elseif {[$master getType] in {CORE_SPACER CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST}} {
    lappend fills $inst
  } elseif {[string match $spare_prefix* [$inst getName]]} {
    lappend spares $inst
  } else {
    lappend logic $inst
  }
}
if {[llength $logic] == 0 || [llength $macros] == 0} {
  error "$::env(DEF) holds [llength $logic] logic cells and [llength $macros] macros"
}
if {[llength $unplaced] > 0} {
  error "[llength $unplaced] cells are not placed, first [lrange $unplaced 0 2]"
}

proc cell_area {insts} {
  set sum 0.0
  foreach inst $insts {
    set master [$inst getMaster]
    set sum [expr {$sum + double([$master getWidth]) * [$master getHeight]}]
  }
  return [expr {$sum / $::dbu / $::dbu}]
}
set logic_area [cell_area $logic]
set spare_area [cell_area $spares]
set decap_area [cell_area $decaps]
set fill_area [cell_area $fills]

# UTILIZATION
# Two measures, both held to the limit. The outline's: cells and SRAMs over
# the core, where at the top the partitions and the blocked channels between
# them are taken out. And the density of the rows that remain once the macros,
# their halos and the placement blockages are cut away.
set macro_area 0.0
set partition_area 0.0
foreach inst $macros {
  if {$inst in $partitions} {
    set partition_area [expr {$partition_area + [area [$inst getBBox]]}]
  } else {
    set macro_area [expr {$macro_area + [area [$inst getBBox]]}]
  }
}
set blockages [lmap blockage [$block getBlockages] {$blockage getBBox}]
set core_area [expr {[area $core] - $partition_area}]
if {[llength $partitions] > 0} {
  foreach box $blockages {
    set core_area [expr {$core_area - [area $box]}]
  }
}
set row_area 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_area [expr {$row_area + [area $box]}]
  foreach blocked $blockages {
    set row_area [expr {$row_area - [overlap $box $blocked]}]
  }
}
if {$core_area <= 0 || $row_area <= 0} {
  error "no room for cells: core [format %.0f $core_area] um2, rows [format %.0f $row_area] um2"
}

proc shares {cells} {
  return [list [expr {($::macro_area + $cells) / $::core_area}] [expr {$cells / $::row_area}]]
}
set counted [expr {$logic_area + $spare_area}]
lassign [shares $counted] outline_share row_share
lassign [shares $logic_area] bare_outline bare_row
lassign [shares [expr {$counted + $decap_area + $fill_area}]] full_outline full_row
result utilization [expr {$outline_share <= $utilization_limit && $row_share <= $utilization_limit}] \
  [format "%.1f%% of the core with SRAMs, %.1f%% of the free rows, limit %.0f%%\
(%d logic cells and %d spares, %.0f um2); without spares %.1f%% and %.1f%%,\
with decap and fill %.1f%% and %.1f%%" \
     [expr {100 * $outline_share}] [expr {100 * $row_share}] [expr {100 * $utilization_limit}] \
     [llength $logic] [llength $spares] $counted [expr {100 * $bare_outline}] [expr {100 * $bare_row}] \
     [expr {100 * $full_outline}] [expr {100 * $full_row}]]

# CHANNELS
# A gap counts where two macros, or a macro and the core edge, face each
# other with nothing between. Abutted edges leave no channel.
set faces {}
foreach inst $macros {
  lappend faces [list [$inst getName] [$inst getBBox] [expr {$inst in $partitions}]]
}

proc blocked {x0 y0 x1 y1 skip} {
  foreach face $::faces {
    lassign $face name box
    if {$name in $skip} {
      continue
    }
    if {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0} {
      return 1
    }
  }
  return 0
}

set gaps {}
foreach first $faces {
  lassign $first name_a a partition_a
  foreach second $faces {
    lassign $second name_b b partition_b
    if {[string compare $name_a $name_b] >= 0} {
      continue
    }
    set x0 [expr {max([$a xMin], [$b xMin])}]
    set x1 [expr {min([$a xMax], [$b xMax])}]
    set y0 [expr {max([$a yMin], [$b yMin])}]
    set y1 [expr {min([$a yMax], [$b yMax])}]
    if {$y1 > $y0 && $x0 >= $x1} {
      set gap [expr {$x0 - $x1}]
      set region [list $x1 $y0 $x0 $y1]
    } elseif {$x1 > $x0 && $y0 >= $y1} {
      set gap [expr {$y0 - $y1}]
      set region [list $x0 $y1 $x1 $y0]
    } else {
      continue
    }
    if {$gap > 0 && ![blocked {*}$region [list $name_a $name_b]]} {
      lappend gaps [list $gap "$name_a to $name_b" [expr {$partition_a && $partition_b}]]
    }
  }
  set edges [list \
    west [expr {[$a xMin] - [$core xMin]}] [list [$core xMin] [$a yMin] [$a xMin] [$a yMax]] \
    east [expr {[$core xMax] - [$a xMax]}] [list [$a xMax] [$a yMin] [$core xMax] [$a yMax]] \
    south [expr {[$a yMin] - [$core yMin]}] [list [$a xMin] [$core yMin] [$a xMax] [$a yMin]] \
    north [expr {[$core yMax] - [$a yMax]}] [list [$a xMin] [$a yMax] [$a xMax] [$core yMax]]]
  foreach {edge gap region} $edges {
    if {$gap > 0 && ![blocked {*}$region [list $name_a]]} {
      lappend gaps [list $gap "$name_a to the $edge core edge" 0]
    }
  }
}

# Macro origins are snapped to the manufacturing grid, so a channel laid out
# at the limit may come out one grid step off it either way.
set least ""
set widest ""
foreach gap $gaps {
  if {$least eq "" || [lindex $gap 0] < [lindex $least 0]} {
    set least $gap
  }
  if {[lindex $gap 2] && ($widest eq "" || [lindex $gap 0] > [lindex $widest 0])} {
    set widest $gap
  }
}
set limit [expr {round($channel_limit * $dbu)}]
set ok [expr {($least eq "" || [lindex $least 0] >= $limit - $grid)
              && ($widest eq "" || [lindex $widest 0] <= $limit + $grid)}]
set text [expr {$least eq "" ? "no gaps between [llength $macros] macros" :
                [format "least %.2f um (%s)" [um [lindex $least 0]] [lindex $least 1]]}]
if {[llength $partitions] > 1} {
  append text [expr {$widest eq "" ? ", no channels between partitions" :
                     [format ", widest between partitions %.2f um (%s)" [um [lindex $widest 0]] [lindex $widest 1]]}]
}
result channels $ok "$text, limit $channel_limit um"

# SPARES
# A group is spare_g<N>_*, complete with at least one scan flop and one gate
# still free. A spare is free while every input is on a net that a tie cell of
# its own group drives, so a spare that an ECO has wired in no longer counts.
# A group that is used up drops out of the reach, and only a group built
# without a flop or a gate fails by itself. A group's centre is the middle of
# the bounding box of its tie cells and free spares.
proc is_tie {inst} {
  set outputs 0
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} {
      continue
    }
    if {[$iterm isInputSignal]} {
      return 0
    }
    if {[$iterm isOutputSignal]} {
      incr outputs
    }
  }
  return [expr {$outputs > 0}]
}

proc is_free {inst group} {
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [$iterm getSigType] in {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return 0
    }
    set tied 0
    foreach driver [$net getITerms] {
      set source [$driver getInst]
      if {[$driver isOutputSignal] && [is_tie $source]
          && [string match ${::spare_prefix}g${group}_* [$source getName]]} {
        set tied 1
      }
    }
    if {!$tied} {
      return 0
    }
  }
  return 1
}

array set group_box {}
array set group_flops {}
array set group_gates {}
array set free_flops {}
array set free_gates {}
set loose 0
set used {}
foreach inst $spares {
  if {![regexp "^[string map {. \\.} $spare_prefix]g(\[0-9\]+)_" [$inst getName] -> group]} {
    incr loose
    continue
  }
  if {![info exists group_flops($group)]} {
    set group_flops($group) 0
    set group_gates($group) 0
    set free_flops($group) 0
    set free_gates($group) 0
  }
  if {![is_tie $inst]} {
    set kind [expr {[[$inst getMaster] findMTerm SCD] ne "NULL" ? "flops" : "gates"}]
    incr group_${kind}($group)
    if {![is_free $inst $group]} {
      lappend used [$inst getName]
      continue
    }
    incr free_${kind}($group)
  }
  set box [$inst getBBox]
  if {[info exists group_box($group)]} {
    lassign $group_box($group) x0 y0 x1 y1
    set group_box($group) [list [expr {min($x0, [$box xMin])}] [expr {min($y0, [$box yMin])}] \
                                [expr {max($x1, [$box xMax])}] [expr {max($y1, [$box yMax])}]]
  } else {
    set group_box($group) [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
set centres {}
set incomplete {}
set used_up {}
foreach group [lsort -integer [array names group_flops]] {
  if {$group_flops($group) == 0 || $group_gates($group) == 0} {
    lappend incomplete g$group
    continue
  }
  if {$free_flops($group) == 0 || $free_gates($group) == 0} {
    lappend used_up g$group
    continue
  }
  lassign $group_box($group) x0 y0 x1 y1
  lappend centres [list [expr {($x0 + $x1) / 2.0}] [expr {($y0 + $y1) / 2.0}] g$group]
}

# Groups are binned in squares of the reach, so a group within reach lies in
# the cell's square or one of its eight neighbours. Beyond that every group is
# searched for the true distance.
set bin [expr {$spare_limit * $dbu}]
array set bins {}
foreach centre $centres {
  lassign $centre x y
  lappend bins([expr {int(floor($x / $bin))}],[expr {int(floor($y / $bin))}]) $centre
}

proc nearest_group {x y} {
  set column [expr {int(floor($x / $::bin))}]
  set row [expr {int(floor($y / $::bin))}]
  set best ""
  set best_group ""
  for {set i -1} {$i <= 1} {incr i} {
    for {set j -1} {$j <= 1} {incr j} {
      if {![info exists ::bins([expr {$column + $i}],[expr {$row + $j}])]} {
        continue
      }
      foreach centre $::bins([expr {$column + $i}],[expr {$row + $j}]) {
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

if {[llength $centres] == 0} {
  result spares 0 "no complete spare groups named ${spare_prefix}g<N>_*\
([llength $spares] spare cells, [llength $incomplete] groups without a flop or a gate,\
[llength $used_up] used up)"
} else {
  set worst 0.0
  set worst_cell ""
  set uncovered 0
  foreach inst $logic {
    set box [$inst getBBox]
    lassign [nearest_group [expr {([$box xMin] + [$box xMax]) / 2.0}] \
                           [expr {([$box yMin] + [$box yMax]) / 2.0}]] distance group
    if {$distance > $bin} {
      incr uncovered
    }
    if {$distance > $worst} {
      set worst $distance
      set worst_cell [format "%s at %.1f %.1f, nearest %s" [$inst getName] \
        [um [$box xMin]] [um [$box yMin]] $group]
    }
  }
  result spares [expr {$uncovered == 0 && [llength $incomplete] == 0}] \
    [format "worst %.1f um (%s), limit %.0f um, %d cells beyond, %d complete groups,\
%d without a flop or a gate%s, %d spare cells outside a group, %d spares in use%s,\
%d groups used up%s" \
      [um $worst] $worst_cell $spare_limit $uncovered [llength $centres] [llength $incomplete] \
      [examples $incomplete] $loose [llength $used] [examples $used] [llength $used_up] [examples $used_up]]
}

# DECAP
# The share of decap over logic area in each square of the grid, by cell
# centre. Every square with logic must hold some decap.
set tile [expr {$decap_square * $dbu}]
set columns [expr {int(ceil([$core dx] / $tile))}]
set tile_rows [expr {int(ceil([$core dy] / $tile))}]
array set tile_logic {}
array set tile_decap {}

proc tile_of {inst} {
  set box [$inst getBBox]
  set column [expr {int((([$box xMin] + [$box xMax]) / 2 - [$::core xMin]) / $::tile)}]
  set row [expr {int((([$box yMin] + [$box yMax]) / 2 - [$::core yMin]) / $::tile)}]
  return [expr {min($column, $::columns - 1)}],[expr {min($row, $::tile_rows - 1)}]
}

foreach inst [concat $logic $spares] {
  set key [tile_of $inst]
  set master [$inst getMaster]
  set tile_logic($key) [expr {[info exists tile_logic($key)] ? $tile_logic($key) : 0.0}]
  set tile_logic($key) [expr {$tile_logic($key) + double([$master getWidth]) * [$master getHeight]}]
}
foreach inst $decaps {
  set key [tile_of $inst]
  set master [$inst getMaster]
  set tile_decap($key) [expr {[info exists tile_decap($key)] ? $tile_decap($key) : 0.0}]
  set tile_decap($key) [expr {$tile_decap($key) + double([$master getWidth]) * [$master getHeight]}]
}
set bare {}
set lowest ""
foreach key [array names tile_logic] {
  set share [expr {[info exists tile_decap($key)] ? $tile_decap($key) / $tile_logic($key) : 0.0}]
  if {$share == 0} {
    lassign [split $key ,] column row
    lappend bare [format "x %.0f y %.0f" [um [expr {[$core xMin] + $column * $tile}]] \
                                       [um [expr {[$core yMin] + $row * $tile}]]]
  }
  if {$lowest eq "" || $share < $lowest} {
    set lowest $share
  }
}
set decap_fraction [expr {$decap_area / $counted}]
result decap [expr {$decap_fraction >= $decap_limit && [llength $bare] == 0}] \
  [format "%.2f%% of the logic area (%d cells, %.0f um2), limit %.0f%%, lowest square %.2f%%,\
%d of %d squares of %.0f um with logic have none%s" \
    [expr {100 * $decap_fraction}] [llength $decaps] $decap_area [expr {100 * $decap_limit}] \
    [expr {100 * $lowest}] [llength $bare] [array size tile_logic] $decap_square [examples $bare]]

# Share in percent for each square, north row first, with a dot where there
# is no logic. Rows and columns without logic are left out.
set used_columns [lsort -integer -unique [lmap key [array names tile_logic] {lindex [split $key ,] 0}]]
set used_rows [lsort -integer -unique [lmap key [array names tile_logic] {lindex [split $key ,] 1}]]
set first [lindex $used_columns 0]
set last [lindex $used_columns end]
set line "        y \\ x"
for {set column $first} {$column <= $last} {incr column} {
  append line [format " %4.0f" [um [expr {[$core xMin] + $column * $tile}]]]
}
puts $line
for {set row [lindex $used_rows end]} {$row >= [lindex $used_rows 0]} {incr row -1} {
  set line [format "       %6.0f" [um [expr {[$core yMin] + $row * $tile}]]]
  for {set column $first} {$column <= $last} {incr column} {
    set key $column,$row
    if {![info exists tile_logic($key)]} {
      append line "    ."
    } else {
      set decap [expr {[info exists tile_decap($key)] ? $tile_decap($key) : 0.0}]
      append line [format " %4.0f" [expr {min(9999, 100 * $decap / $tile_logic($key))}]]
    }
  }
  puts $line
}

# PINS
# Each signal pin lies on its edge, on a layer that runs across that edge,
# clear of the corners and on the manufacturing grid.
set keepout [expr {round($pin_corner_keepout * $dbu)}]
set off_edge {}
set off_layer {}
set in_corner {}
set off_grid {}
set pins 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  incr pins
  set edge ""
  foreach {pattern side} [dict get $pin_edges $design] {
    if {[string match $pattern $name]} {
      set edge $side
      break
    }
  }
  set layers [expr {$edge in {bottom top} ? $pin_layers_vertical : $pin_layers_horizontal}]
  set boxes {}
  foreach bpin [$bterm getBPins] {
    lappend boxes {*}[$bpin getBoxes]
  }
  if {[llength $boxes] == 0} {
    lappend off_edge "$name (no shape)"
  }
  foreach box $boxes {
    set at [dict create \
      bottom [expr {[$box yMin] == [$die yMin]}] top [expr {[$box yMax] == [$die yMax]}] \
      left [expr {[$box xMin] == [$die xMin]}] right [expr {[$box xMax] == [$die xMax]}]]
    if {![dict get $at $edge]} {
      lappend off_edge $name
    }
    if {[[$box getTechLayer] getName] ni $layers} {
      lappend off_layer "$name [[$box getTechLayer] getName]"
    }
    if {[dict get $at bottom] || [dict get $at top]} {
      set low [expr {[$box xMin] - [$die xMin]}]
      set high [expr {[$die xMax] - [$box xMax]}]
    } else {
      set low [expr {[$box yMin] - [$die yMin]}]
      set high [expr {[$die yMax] - [$box yMax]}]
    }
    if {$low < $keepout || $high < $keepout} {
      lappend in_corner $name
    }
    foreach coordinate [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {
      if {$coordinate % $grid != 0} {
        lappend off_grid $name
        break
      }
    }
  }
}
if {$pins == 0} {
  error "$::env(DEF) has no signal pins"
}
result pins [expr {[llength $off_edge] + [llength $off_layer] + [llength $in_corner] + [llength $off_grid] == 0}] \
  [format "%d signal pins, %d off their edge%s, %d on a wrong layer%s, %d within %.0f um of a corner%s,\
%d off the %.3f um grid%s" \
    $pins [llength $off_edge] [examples $off_edge] [llength $off_layer] [examples $off_layer] \
    [llength $in_corner] $pin_corner_keepout [examples $in_corner] \
    [llength $off_grid] [um $grid] [examples $off_grid]]

# ROOT CLOCK GATES
# The clock gates on the clock port that root_clock_gates names and the clock
# gates they drive, found in the built tree by following clock buffers back
# from each gate. Insertion
# is timed at the slow corner and hold at the fast one, both from the level's
# extracted parasitics (SPEF, else the DEF's namesake). Hold is reported for
# the registers behind each gate and no other root gate, and only reported,
# since sign-off judges it.
proc passes_clock {inst} {
  set inputs 0
  set outputs 0
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} {
      continue
    }
    if {[$iterm isInputSignal]} {
      incr inputs
    } elseif {[$iterm isOutputSignal]} {
      incr outputs
    }
  }
  return [expr {$inputs == 1 && $outputs == 1}]
}

# The port or the gate output that drives a clock pin through buffers.
proc clock_source {iterm} {
  while {1} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return ""
    }
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    if {![passes_clock $inst]} {
      return "[$inst getName]/[[$driver getMTerm] getName]"
    }
    foreach candidate [$inst getITerms] {
      if {[$candidate isInputSignal] && [$candidate getSigType] ni {POWER GROUND}} {
        set iterm $candidate
      }
    }
  }
}

proc is_clock_gate {inst} {
  return [expr {[$inst findITerm CLK] ne "NULL" && [$inst findITerm GCLK] ne "NULL"}]
}

# Register clock pins behind a gate, through buffers and other gates but not
# through the root gates in stop.
proc gated_sinks {gate stop} {
  set sinks {}
  set nets [list [[$gate findITerm GCLK] getNet]]
  while {[llength $nets] > 0} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[$inst getName] in $stop} {
        continue
      } elseif {[is_clock_gate $inst]} {
        lappend nets [[$inst findITerm GCLK] getNet]
      } elseif {[passes_clock $inst]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend nets [$output getNet]
          }
        }
      } else {
        lappend sinks $iterm
      }
    }
  }
  return $sinks
}

proc sta_pin {iterm} {
  return [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}

set gate_patterns [expr {[info exists root_clock_gates] ? $root_clock_gates : {}}]
if {[llength $gate_patterns] == 0} {
  result root-gates 1 "$design lists no root clock gates"
} else {
  set roots {}
  foreach inst [$block getInsts] {
    if {![is_clock_gate $inst] || [clock_source [$inst findITerm CLK]] ne $clock_port} {
      continue
    }
    foreach pattern $gate_patterns {
      if {[string match $pattern [$inst getName]] && $inst ni $roots} {
        lappend roots $inst
      }
    }
  }
  set gates $roots
  set root_outputs [lmap root $roots {format %s/GCLK [$root getName]}]
  set leading {}
  foreach inst [$block getInsts] {
    if {![is_clock_gate $inst] || $inst in $gates} {
      continue
    }
    set source [clock_source [$inst findITerm CLK]]
    if {$source in $root_outputs} {
      lappend gates $inst
      lappend leading [file dirname $source]
    }
  }
  if {[llength $roots] == 0} {
    error "no clock gate on $clock_port in $::env(DEF) matches $gate_patterns"
  }

  # TIMING
  set spef [expr {[info exists ::env(SPEF)] ? $::env(SPEF) : "[file rootname $::env(DEF)].spef"}]
  if {![file readable $spef]} {
    error "cannot read the parasitics $spef"
  }
  array set cell_corner {slow slow_1p08V_125C fast fast_1p32V_m40C}
  array set sram_corner {slow slow_1p08V_125C fast fast_1p32V_m55C}
  define_corners slow fast
  foreach corner {slow fast} {
    read_liberty -corner $corner $platform_dir/lib/sg13g2_stdcell_$cell_corner($corner).lib
    foreach master $macro_masters {
      read_liberty -corner $corner $sram_dir/lib/${master}_$sram_corner($corner).lib
    }
  }
  set ::clock_tree_built 1
  read_sdc $::env(SDC)
  set_propagated_clock [all_clocks]
  sta::redirect_string_begin
  read_spef $spef
  set messages [string trim [sta::redirect_string_end]]
  if {$messages ne ""} {
    error "the parasitics $spef do not fit the layout: [lindex [split $messages \n] 0]"
  }

  set pin_box [lindex [[lindex [[$block findBTerm $clock_port] getBPins] 0] getBoxes] 0]
  set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2.0}]
  set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2.0}]
  set stop [lmap gate $gates {$gate getName}]
  set rows {}
  set far {}
  set late {}
  set farthest 0.0
  set latest 0.0
  foreach gate $gates {
    set name [$gate getName]
    lassign [[$gate findITerm CLK] getAvgXY] found x y
    if {!$found} {
      error "$name has no placed clock pin"
    }
    set distance [um [expr {abs($x - $pin_x) + abs($y - $pin_y)}]]

    with_output_to_variable arrivals [list report_arrival -scene slow [sta_pin [$gate findITerm CLK]]]
    if {![regexp {\(clk \^\) r [0-9.]+:([0-9.]+)} $arrivals -> insertion]} {
      error "no clock arrival at $name/CLK: $arrivals"
    }

    set endpoints {}
    set sinks [gated_sinks $gate $stop]
    foreach sink $sinks {
      foreach iterm [[$sink getInst] getITerms] {
        if {$iterm ne $sink && [$iterm isInputSignal] && [$iterm getSigType] ni {POWER GROUND}} {
          lappend endpoints [sta_pin $iterm]
        }
      }
    }
    set hold "-"
    set endpoint "none"
    if {[llength $endpoints] > 0} {
      foreach path [find_timing_paths -path_delay min -scene fast -to $endpoints -group_path_count 1] {
        set slack [get_property $path slack]
        if {$hold eq "-" || $slack < $hold} {
          set hold $slack
          set endpoint [get_full_name [get_property $path endpoint]]
        }
      }
    }

    if {$distance > $root_gate_distance_limit} {
      lappend far $name
    }
    if {$name in $leading} {
      set limit $root_gate_insertion_limit
    } elseif {$gate in $roots} {
      set limit $branch_gate_insertion_limit
    } else {
      set limit $follower_insertion_limit
    }
    if {$insertion > $limit} {
      lappend late $name
    }
    set farthest [expr {max($farthest, $distance)}]
    set latest [expr {max($latest, $insertion)}]
    if {$hold ne "-"} {
      set hold [format %+.3f $hold]
    }
    lappend rows [format "      %-44s %7.1f um %6.3f ns %5d sinks  hold %s ns at %s" $name $distance \
      $insertion [llength $sinks] $hold $endpoint]
  }
  result root-gates [expr {[llength $far] + [llength $late] == 0}] \
    [format "%d gates on %s and %d behind them, farthest %.1f um from the pin (limit %.0f um), latest\
insertion %.3f ns at slow (limits %.2f ns at gates that lead others, %.2f ns behind them and %.2f ns\
at the rest), %d beyond the distance%s, %d beyond the insertion%s" \
      [llength $roots] $clock_port [expr {[llength $gates] - [llength $roots]}] $farthest \
      $root_gate_distance_limit $latest $root_gate_insertion_limit $follower_insertion_limit \
      $branch_gate_insertion_limit \
      [llength $far] [examples $far] [llength $late] [examples $late]]
  puts [format "      %-44s %10s %9s %11s  %s" gate "from pin" insertion "" "worst hold at fast, endpoint"]
  foreach row $rows {
    puts $row
  }
  puts "      parasitics $spef at both corners"
}

if {$faults > 0} {
  puts "layout check: $faults failed"
  exit 1
}
puts "layout check: all passed"
