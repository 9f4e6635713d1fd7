source $::env(FLOW_DIR)/$::env(DESIGN)/settings.tcl
source $::env(FLOW_DIR)/platform.tcl
source $::env(FLOW_DIR)/common.tcl

read_verilog $::env(NETLIST)
link_design $design
read_constraints $::env(SDC)
check_constrained $::env(REPORTS)/2_1_unconstrained.rpt

set block [ord::get_db_block]
set db [ord::get_db]

# CELL AREA
# Flops are counted at their scan size, since the swap follows the floorplan.
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / 1.0e6}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  if {[dict exists $scan_map [$master getName]]} {
    set scan_master [$db findMaster [dict get $scan_map [$master getName]]]
    set area [expr {[$scan_master getWidth] * [$scan_master getHeight] / 1.0e6}]
  }
  set cell_area [expr {$cell_area + $area}]
}
set core_area [expr {($macro_area + $cell_area * (1.0 + $cell_growth)) / $target_utilization}]

# OUTLINE
foreach lib [$db getLibs] {
  set site [$lib findSite $row_site]
  if {$site ne "NULL"} {
    break
  }
}
set site_width [expr {[$site getWidth] / 1000.0}]
set row_height [expr {[$site getHeight] / 1000.0}]
set margin_x [expr {ceil($core_margin / $site_width) * $site_width}]
set margin_y [expr {ceil($core_margin / $row_height) * $row_height}]
set sites [expr {int(floor(($die_width - 2 * $margin_x) / $site_width))}]
set core_width [expr {$sites * $site_width}]
set rows [expr {int(ceil($core_area / $core_width / $row_height))}]

# A partition that keeps the outline of its release takes its rows from the
# settings, so that the top's layout still fits it. The netlist must still
# fit them at the target utilization.
if {[info exists core_rows]} {
  if {$rows > $core_rows} {
    error "the netlist needs $rows rows at the target utilization, the kept outline has $core_rows"
  }
  set rows $core_rows
}
set core_height [expr {$rows * $row_height}]
set core_ux [expr {$margin_x + $core_width}]
set core_uy [expr {$margin_y + $core_height}]

initialize_floorplan -site $row_site \
  -die_area [list 0 0 [expr {$core_ux + $margin_x}] [expr {$core_uy + $margin_y}]] \
  -core_area [list $margin_x $margin_y $core_ux $core_uy]
source $::env(FLOW_DIR)/tracks.tcl

puts [format "cells %.0f um2, SRAMs %.0f um2, core %.2f x %.2f um" \
  $cell_area $macro_area $core_width $core_height]

# SRAMS
set code_srams {}
set wave_i_srams {}
set wave_q_srams {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match $code_sram_cells $master]} {
    lappend code_srams $inst
  } elseif {[string match $wave_sram_cells $master]} {
    if {[regexp $wave_q_regexp [$inst getName]]} {
      lappend wave_q_srams $inst
    } else {
      lappend wave_i_srams $inst
    }
  }
}
foreach role {code wave_i wave_q} {
  set found [set ${role}_srams]
  if {[llength $found] != 1} {
    error "expected one $role SRAM, found [llength $found]: [lmap inst $found {$inst getName}]"
  }
}

set core [$block getCoreArea]
dict for {role site} $macro_sites {
  lassign $site vertical horizontal orient
  set inst [lindex [set ${role}_srams] 0]
  set master [$inst getMaster]
  $inst setOrient $orient
  if {$horizontal eq "west"} {
    set x [$core xMin]
  } else {
    set x [expr {[$core xMax] - [$master getWidth]}]
  }
  if {$vertical eq "south"} {
    set y [$core yMin]
  } else {
    set y [expr {[$core yMax] - [$master getHeight]}]
  }
  set grid [[ord::get_db_tech] getManufacturingGrid]
  $inst setLocation [expr {$x / $grid * $grid}] [expr {$y / $grid * $grid}]
  $inst setPlacementStatus FIRM
  puts "[$inst getName] ($role) at [expr {$x / 1000.0}] [expr {$y / 1000.0}] $orient"
}
check_macros

# KEEP-OUTS
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo

# The slot between the two north SRAMs is too narrow for useful logic and
# would crowd the routes into it, so it stays empty.
set west_box [[lindex $wave_i_srams 0] getBBox]
set east_box [[lindex $code_srams 0] getBBox]
if {[$west_box xMax] > [$east_box xMin]} {
  set west_box [[lindex $code_srams 0] getBBox]
  set east_box [[lindex $wave_i_srams 0] getBBox]
}
odb::dbBlockage_create $block [$west_box xMax] \
  [expr {min([$west_box yMin], [$east_box yMin]) - [um $macro_halo]}] \
  [$east_box xMin] [$core yMax]

# PINS
set q_box [[lindex $wave_q_srams 0] getBBox]
set die [$block getDieArea]
set pin_start [expr {[$q_box xMax] / 1000.0 + $macro_halo}]
set pin_end [expr {[$die xMax] / 1000.0 - $pin_corner_keepout}]
set die_width_um [expr {[$die xMax] / 1000.0}]
set die_height_um [expr {[$die yMax] / 1000.0}]

# A partition that keeps the abstract of its release puts every signal pin
# where that abstract has it, so that the top's wires still end on it.
if {[info exists kept_abstract]} {
  set lef [open $kept_abstract]
  set pin ""
  set kept 0
  while {[gets $lef line] >= 0} {
    if {[regexp {^\s*SIZE\s+(\S+)\s+BY\s+(\S+)} $line -> width height]} {
      if {abs($width - $die_width_um) > 0.001 || abs($height - $die_height_um) > 0.001} {
        error "outline $die_width_um x $die_height_um differs from the kept abstract's $width x $height"
      }
    } elseif {[regexp {^\s*PIN\s+(\S+)} $line -> name]} {
      set bterm [$block findBTerm $name]
      set pin [expr {$bterm ne "NULL" && [$bterm getSigType] ni {POWER GROUND} ? $name : ""}]
      set layer ""
    } elseif {$pin ne "" && [regexp {^\s*LAYER\s+(\S+)\s*;} $line -> layer]} {
    } elseif {$pin ne "" && $layer ne "" && [regexp {^\s*RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} $line -> x1 y1 x2 y2]} {
      place_pin -pin_name $pin -layer $layer -location [list [expr {($x1 + $x2) / 2.0}] [expr {($y1 + $y2) / 2.0}]] \
        -pin_size [list [expr {$x2 - $x1}] [expr {$y2 - $y1}]]
      incr kept
      set pin ""
    }
  }
  close $lef
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND} && [llength [$bterm getBPins]] == 0} {
      error "pin [$bterm getName] is not in the kept abstract"
    }
  }
  puts "kept $kept pins of $kept_abstract"
} else {
  place_pins -hor_layers $pin_layers_horizontal -ver_layers $pin_layers_vertical \
    -exclude top:* -exclude left:* -exclude right:* \
    -exclude bottom:0-$pin_start -exclude bottom:$pin_end-$die_width_um

  # The clock pin goes to the middle of the other pins, on the first free
  # track of its layer there, so that the tree starts where the pins' logic is.
  set clock_layer [lindex $pin_layers_vertical 0]
  set taken {}
  set span_min ""
  set span_max ""
  foreach bterm [$block getBTerms] {
    if {[$bterm getName] eq $clock_port || [$bterm getSigType] ne "SIGNAL"} {
      continue
    }
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        set x [expr {([$box xMin] + [$box xMax]) / 2000.0}]
        set span_min [expr {$span_min eq "" ? $x : min($span_min, $x)}]
        set span_max [expr {$span_max eq "" ? $x : max($span_max, $x)}]
        if {[[$box getTechLayer] getName] eq $clock_layer} {
          lappend taken $x
        }
      }
    }
  }
  set clock_x [expr {round(($span_min + $span_max) / 2.0 / 0.48) * 0.48}]
  while {[lsearch -exact [lmap x $taken {expr {abs($x - $clock_x) < 0.9}}] 1] >= 0} {
    set clock_x [expr {$clock_x + 0.48}]
  }
  place_pin -pin_name $clock_port -layer $clock_layer -location [list $clock_x 0] -force_to_die_boundary
}

write_checkpoint 2_1_floorplan
