source $::env(FLOW_DIR)/$::env(DESIGN)/settings.tcl
source $::env(FLOW_DIR)/platform.tcl
source $::env(FLOW_DIR)/common.tcl

read_verilog $::env(NETLIST)
link_design $design
read_constraints $::env(SDC)
check_constrained $::env(REPORTS)/2_1_unconstrained.rpt

set block [ord::get_db_block]
set db [ord::get_db]

# PARTITIONS AND SRAMS
set partitions {}
set dump_srams {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master eq $partition_master} {
    lappend partitions $inst
  } elseif {[string match $dump_sram_cells $master]} {
    lappend dump_srams $inst
  }
}
set partitions [lmap pair [lsort -dictionary -index 0 [lmap inst $partitions {list [$inst getName] $inst}]] {
  lindex $pair 1
}]
if {[llength $partitions] != 4 || [llength $dump_srams] != 2} {
  error "expected four partitions and two dump SRAMs, found [llength $partitions] and [llength $dump_srams]"
}
set partition_width [expr {[[[lindex $partitions 0] getMaster] getWidth] / 1000.0}]
set partition_height [expr {[[[lindex $partitions 0] getMaster] getHeight] / 1000.0}]
set sram_width [expr {[[[lindex $dump_srams 0] getMaster] getWidth] / 1000.0}]
set sram_height [expr {[[[lindex $dump_srams 0] getMaster] getHeight] / 1000.0}]

# SPINE AREA
# The spine holds the top's own cells and the dump SRAMs at 52%, and is at
# least tall enough for the SRAMs with room for logic above them.
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getName] eq $partition_master} {
    continue
  }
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
set spine_area [expr {($macro_area + $cell_area * (1.0 + $cell_growth)) / $target_utilization}]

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
set row_width [expr {4 * $partition_width + 3 * $partition_gap}]
set sites [expr {int(ceil($row_width / $site_width))}]
set core_width [expr {$sites * $site_width}]
set spine_height [expr {max($spine_area / $core_width, $sram_height + $macro_halo + $spine_clearance)}]
set spine_rows [expr {int(ceil($spine_height / $row_height))}]
set spine_height [expr {$spine_rows * $row_height}]
set core_height [expr {$spine_height + $partition_height}]
set rows [expr {int(ceil($core_height / $row_height))}]
set core_ux [expr {$margin_x + $core_width}]
set core_uy [expr {$margin_y + $rows * $row_height}]

initialize_floorplan -site $row_site \
  -die_area [list 0 0 [expr {$core_ux + $margin_x}] [expr {$core_uy + $margin_y}]] \
  -core_area [list $margin_x $margin_y $core_ux $core_uy]
source $::env(FLOW_DIR)/tracks.tcl

puts [format "spine cells %.0f um2, SRAMs %.0f um2, spine %.2f um high, core %.2f x %.2f um" \
  $cell_area $macro_area $spine_height $core_width [expr {$core_uy - $margin_y}]]

# PLACE MACROS
# The partitions stand along the north edge with their pins facing the
# spine. The dump SRAMs sit mirrored on the south edge on either side of
# the middle, with their pins facing north.
set core [$block getCoreArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set partition_y [expr {[$core yMax] - [um $partition_height]}]
set pitch [um [expr {$partition_width + $partition_gap}]]
set index 0
foreach inst $partitions {
  set x [expr {([$core xMin] + $index * $pitch) / $grid * $grid}]
  $inst setOrient R0
  $inst setLocation $x [expr {$partition_y / $grid * $grid}]
  $inst setPlacementStatus FIRM
  incr index
}

set middle [expr {([$core xMin] + [$core xMax]) / 2}]
set west_x [expr {($middle - [um [expr {$dump_sram_gap / 2 + $sram_width}]]) / $grid * $grid}]
set east_x [expr {($middle + [um [expr {$dump_sram_gap / 2}]]) / $grid * $grid}]
foreach inst $dump_srams x [list $west_x $east_x] {
  $inst setOrient MX
  $inst setLocation $x [$core yMin]
  $inst setPlacementStatus FIRM
}
foreach inst [concat $partitions $dump_srams] {
  set box [$inst getBBox]
  puts "[$inst getName] at [expr {[$box xMin] / 1000.0}] [expr {[$box yMin] / 1000.0}] [$inst getOrient]"
}
check_macros

# KEEP-OUTS
# Rows stop short of every macro. The channels between partitions carry
# wires only, so they get no cells.
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo
for {set index 0} {$index < 3} {incr index} {
  set west [[lindex $partitions $index] getBBox]
  set east [[lindex $partitions [expr {$index + 1}]] getBBox]
  odb::dbBlockage_create $block [$west xMax] [expr {[$west yMin] - [um $macro_halo]}] \
    [$east xMin] [$core yMax]
}

# PINS
# Samples enter on the west edge of the spine. Every other port is on the
# south edge outside the SRAMs, with the clock between them.
set die [$block getDieArea]
set die_width_um [expr {[$die xMax] / 1000.0}]
set die_height_um [expr {[$die yMax] / 1000.0}]
set spine_top [expr {$partition_y / 1000.0 - $macro_halo}]
set sram_west [expr {$west_x / 1000.0 - $macro_halo}]
set sram_east [expr {$east_x / 1000.0 + $sram_width + $macro_halo}]

# ANALYSIS REGION
# The analysis unit talks only to the store's arbiter, and its datapath's
# own wires filled the strip above the dump SRAMs, which is the spine's only
# way past them. An exclusive region keeps it east of the SRAMs.
set east_region [odb::dbRegion_create $block analysis_east]
$east_region setRegionType EXCLUSIVE
odb::dbBox_create $east_region [um $sram_east] [$core yMin] \
  [um [expr {$sram_east + $analysis_region_width}]] [expr {$partition_y - [um $macro_halo]}]
set members 0
foreach inst [$block getInsts] {
  if {[string match $analysis_cells [$inst getName]]} {
    $east_region addInst $inst
    incr members
  }
}
if {$members == 0} {
  error "no cell matches $analysis_cells"
}
puts "analysis region: $members cells east of x [format %.1f $sram_east] um"

place_pin -pin_name $clock_port -layer [lindex $pin_layers_vertical 0] \
  -location [list [expr {$middle / 1000.0}] 0] -force_to_die_boundary

set west_names {}
foreach pattern $west_ports {
  foreach bterm [$block getBTerms] {
    if {[string match $pattern [$bterm getName]]} {
      lappend west_names [$bterm getName]
    }
  }
}
set south_names {}
foreach bterm [$block getBTerms] {
  if {[$bterm getName] ni $west_names && [$bterm getName] ne $clock_port &&
      [$bterm getSigType] ni {POWER GROUND}} {
    lappend south_names [$bterm getName]
  }
}
set_io_pin_constraint -pin_names $west_names -region left:$pin_corner_keepout-$spine_top
set_io_pin_constraint -pin_names $south_names -region bottom:*
place_pins -hor_layers $pin_layers_horizontal -ver_layers $pin_layers_vertical \
  -exclude top:* -exclude right:* -exclude left:$spine_top-$die_height_um \
  -exclude bottom:0-$pin_corner_keepout -exclude bottom:$sram_west-$sram_east \
  -exclude bottom:[expr {$die_width_um - $pin_corner_keepout}]-$die_width_um

write_checkpoint 2_1_floorplan
