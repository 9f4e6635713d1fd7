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

# STORE REGION
# Where store_cells is set, the store's registers are kept in the rows over
# the dump SRAMs' pins, so that the record select from the collector's pin
# registers ends next to the SRAMs' inputs instead of anywhere on the spine.
if {[info exists store_cells]} {
  set store_region [odb::dbRegion_create $block store_above_srams]
  $store_region setRegionType INCLUSIVE
  set sram_top [expr {[$core yMin] + [um [expr {$sram_height + $macro_halo}]]}]
  odb::dbBox_create $store_region [um $sram_west] $sram_top [um $sram_east] \
    [expr {$partition_y - [um $macro_halo]}]
  set members 0
  foreach inst [$block getInsts] {
    if {[string match $store_cells [$inst getName]] && ![[$inst getMaster] isBlock]} {
      $store_region addInst $inst
      incr members
    }
  }
  if {$members == 0} {
    error "no cell matches $store_cells"
  }
  puts "store region: $members cells over the dump SRAMs"
}

# RESET TREE
# Where reset_tree_pin is set, the synchronized reset reaches that pin of every
# partition through fixed buffers: a leaf under each pin, a branch buffer
# midway between the leaves of two neighbours and the root midway between the
# branches, so that every partition sees the same wire and cells. Repair
# leaves these nets alone. The top's own reset pins stay on the source net.
if {[info exists reset_tree_pin]} {
  set leaves {}
  set source_net ""
  foreach inst $partitions {
    set iterm [$inst findITerm $reset_tree_pin]
    set net [$iterm getNet]
    if {$source_net eq ""} {
      set source_net $net
    } elseif {$net ne $source_net} {
      error "the partitions' $reset_tree_pin pins are not on one net"
    }
    lassign [$iterm getAvgXY] found x y
    lappend leaves [list $x $iterm]
  }
  set leaves [lsort -integer -index 0 $leaves]
  set tree_y [expr {$partition_y - [um $reset_tree_depth]}]

  # Nearest row at or below y that spans x, and the site there
  proc tree_place {inst x y} {
    set best ""
    foreach row [[ord::get_db_block] getRows] {
      set box [$row getBBox]
      if {[$box yMin] <= $y && [$box xMin] <= $x && [$box xMax] > $x + [[$inst getMaster] getWidth]} {
        if {$best eq "" || [$box yMin] > [[$best getBBox] yMin]} {
          set best $row
        }
      }
    }
    if {$best eq ""} {
      error "no row for [$inst getName] at $x $y"
    }
    lassign [$best getOrigin] row_x row_y
    set site [[$best getSite] getWidth]
    set x [expr {$row_x + round(double($x - [[$inst getMaster] getWidth] / 2 - $row_x) / $site) * $site}]
    $inst setOrient [$best getOrient]
    $inst setLocation $x $row_y
    $inst setPlacementStatus FIRM
    puts [format "reset tree %s at %.2f %.2f" [$inst getName] [expr {$x / 1000.0}] [expr {$row_y / 1000.0}]]
  }

  proc tree_net {name} {
    return [odb::dbNet_create [ord::get_db_block] $name]
  }

  lassign $reset_tree_cells root_master branch_master leaf_master
  set branch_xs {}
  set branch_nets {}
  foreach side {west east} first {0 2} {
    set pair [lrange $leaves $first [expr {$first + 1}]]
    set branch_x [expr {([lindex $pair 0 0] + [lindex $pair 1 0]) / 2}]
    lappend branch_xs $branch_x
    set branch_net [tree_net reset_branch_$side]
    lappend branch_nets $branch_net
    foreach leaf $pair {
      lassign $leaf x iterm
      set partition [[$iterm getInst] getName]
      set buffer [odb::dbInst_create $block [$db findMaster $leaf_master] reset_tree_leaf_$partition]
      tree_place $buffer $x [expr {$partition_y - [um $macro_halo] - 1}]
      [$buffer findITerm A] connect $branch_net
      set leaf_net [tree_net reset_leaf_$partition]
      $iterm disconnect
      $iterm connect $leaf_net
      [$buffer findITerm X] connect $leaf_net
    }
  }
  set trunk [tree_net reset_trunk]
  foreach side {west east} branch_x $branch_xs branch_net $branch_nets {
    set buffer [odb::dbInst_create $block [$db findMaster $branch_master] reset_tree_$side]
    tree_place $buffer $branch_x $tree_y
    [$buffer findITerm A] connect $trunk
    [$buffer findITerm X] connect $branch_net
  }
  set root [odb::dbInst_create $block [$db findMaster $root_master] reset_tree_root]
  tree_place $root [expr {([lindex $branch_xs 0] + [lindex $branch_xs 1]) / 2}] $tree_y
  [$root findITerm A] connect $source_net
  [$root findITerm X] connect $trunk

  # The source net's driver, the synchronizer's scan bypass, stands beside
  # the root, so that the port's path in shift mode is as short as the
  # synchronized one. The top's own reset pins move behind a buffer of their
  # own there, so that their repaired net does not pass the root's input.
  set driver ""
  set top_loads {}
  foreach iterm [$source_net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    } elseif {[$iterm getInst] ne $root} {
      lappend top_loads $iterm
    }
  }
  if {$driver eq ""} {
    error "no driver on the reset net [$source_net getName]"
  }
  lassign [$root getLocation] root_x root_y
  tree_place $driver [expr {$root_x - [um 10.0]}] $root_y
  set top_net [odb::dbNet_create $block reset_top]
  foreach iterm $top_loads {
    $iterm disconnect
    $iterm connect $top_net
  }
  set top_buffer [odb::dbInst_create $block [$db findMaster $root_master] reset_top_root]
  tree_place $top_buffer [expr {$root_x - [um 25.0]}] $root_y
  [$top_buffer findITerm A] connect $source_net
  [$top_buffer findITerm X] connect $top_net
  $top_buffer setDoNotTouch 1
  $source_net setDoNotTouch 1

  # Repair must leave the tree as built. The leaf nets stay free, because
  # the partition's antenna diodes join them later. No net takes the name of
  # a cell, since a parasitics reader then misses it.
  foreach inst [$block getInsts] {
    if {[string match reset_tree_* [$inst getName]]} {
      $inst setDoNotTouch 1
    }
  }
  foreach net [$block getNets] {
    if {[string match reset_trunk [$net getName]] || [string match reset_branch_* [$net getName]]} {
      $net setDoNotTouch 1
    }
  }
}

place_pin -pin_name $clock_port -layer [lindex $pin_layers_vertical 0] \
  -location [list [expr {$middle / 1000.0}] 0] -force_to_die_boundary
set fixed_ports [list $clock_port]

# The reset port enters beside the clock, under the reset tree's root.
if {[info exists reset_port]} {
  place_pin -pin_name $reset_port -layer [lindex $pin_layers_vertical 0] \
    -location [list [expr {$middle / 1000.0 + $reset_port_offset}] 0] -force_to_die_boundary
  lappend fixed_ports $reset_port
}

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
  if {[$bterm getName] ni $west_names && [$bterm getName] ni $fixed_ports &&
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
