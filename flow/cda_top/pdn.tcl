source $::env(FLOW_DIR)/$::env(DESIGN)/settings.tcl
source $::env(FLOW_DIR)/platform.tcl
source $::env(FLOW_DIR)/common.tcl

load_design 2_2_scan_swap

# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
check_supplies

set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# TopMetal2 runs east to west over the whole die and takes the partitions'
# TopMetal1 pins where it crosses them. TopMetal1 straps serve the spine.
define_pdn_grid -name core -voltage_domains CORE -pins $supply_pins_layer
add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width $strap_tm1_width -pitch $strap_tm1_pitch \
  -offset [expr {$strap_tm1_pitch / 4}]
add_pdn_stripe -grid core -layer TopMetal2 -width $strap_tm2_width -pitch $strap_tm2_pitch \
  -offset [expr {$strap_tm2_pitch / 4}] -extend_to_boundary
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# PARTITION GRID
define_pdn_grid -name partition -macro -cells [list $partition_master] -grid_over_boundary
add_pdn_connect -grid partition -layers {TopMetal1 TopMetal2}

# SRAM GRID
define_pdn_grid -name sram -macro -cells {RM_IHPSG13_.*} -grid_over_boundary
add_pdn_stripe -grid sram -layer Metal5 -width $sram_strap_width -pitch $sram_strap_pitch \
  -offset [expr {$sram_strap_pitch / 4}]
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

pdngen

# Signals may cross the dump SRAMs on Metal5 between the straps, since the
# spine has no other horizontal layer over them.
set block [ord::get_db_block]

# The partitions hold TopMetal2 fill in bands between corridors that these
# straps must keep to: their LEF blocks the bands, and a strap that crosses
# one would short the fill.
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $partition_master} {
    continue
  }
  set transform [$inst getTransform]
  set bands {}
  foreach obstruction [[$inst getMaster] getObstructions] {
    if {[[$obstruction getTechLayer] getName] eq "TopMetal2"} {
      set box [odb::Rect]
      $box init [$obstruction xMin] [$obstruction yMin] [$obstruction xMax] [$obstruction yMax]
      $transform apply $box
      lappend bands $box
    }
  }
  if {![llength $bands]} {
    error "[$inst getName] blocks no TopMetal2: its view has no fill bands"
  }
  foreach net_name {VDD VSS} {
    foreach swire [[$block findNet $net_name] getSWires] {
      foreach wire [$swire getWires] {
        if {[$wire isVia] || [[$wire getTechLayer] getName] ne "TopMetal2"} {
          continue
        }
        foreach band $bands {
          if {[$wire xMin] < [$band xMax] && [$wire xMax] > [$band xMin] \
              && [$wire yMin] < [$band yMax] && [$wire yMax] > [$band yMin]} {
            error [format "%s TopMetal2 strap at y %.2f crosses the fill of %s" $net_name \
              [expr {([$wire yMin] + [$wire yMax]) / 2000.0}] [$inst getName]]
          }
        }
      }
    }
  }
}

# SPINE TO PARTITIONS
# The spine's TopMetal1 straps stop short of the partitions, and the straps
# across the partitions reach the spine only through the 40 um channels. Each
# partition's supply current would then have to cross into the spine through
# the channels' single straps and the rails. So each supply pin that meets a
# partition's south edge is joined to the spine strap of its net below it by a
# TopMetal1 bridge that covers both and ends on the partition's edge, where
# the pin continues it; the partition's view leaves TopMetal1 open round
# those pins' ends alone. The spine straps share the partitions' pitch, so every
# pin has one within a quarter pitch.
set tm1 [[ord::get_db_tech] findLayer TopMetal1]
set dbu [$block getDbUnitsPerMicron]
set bridges 0
set bridges_of [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $partition_master} {
    continue
  }
  set edge [[$inst getBBox] yMin]
  set transform [$inst getTransform]
  foreach net_name {VDD VSS} {
    set net [$block findNet $net_name]
    set straps {}
    foreach swire [$net getSWires] {
      foreach wire [$swire getWires] {
        if {![$wire isVia] && [$wire getTechLayer] eq $tm1 && [$wire yMax] < $edge \
            && [$wire yMax] > $edge - 4 * $partition_halo * $dbu} {
          lappend straps $wire
        }
      }
    }
    set mterm [[$inst getMaster] findMTerm $net_name]
    foreach mpin [$mterm getMPins] {
      foreach geometry [$mpin getGeometry] {
        if {[$geometry getTechLayer] ne $tm1} {
          continue
        }
        set pin [odb::Rect]
        $pin init [$geometry xMin] [$geometry yMin] [$geometry xMax] [$geometry yMax]
        $transform apply $pin
        if {[$pin yMin] != $edge || [$pin dy] < [$pin dx]} {
          continue
        }
        set best ""
        foreach strap $straps {
          set distance [expr {abs(([$strap xMin] + [$strap xMax]) - ([$pin xMin] + [$pin xMax])) / 2}]
          if {$best eq "" || $distance < $best_distance} {
            set best $strap
            set best_distance $distance
          }
        }
        if {$best eq "" || $best_distance > $strap_tm1_pitch * $dbu / 4} {
          puts [format "Spine bridges: no spine strap below the %s pin of %s at x %.2f" \
            $net_name [$inst getName] [expr {double([$pin xMin]) / $dbu}]]
          continue
        }
        # The last halo is as wide as the pin alone: the partition's view
        # leaves the layer open only round the pin's end.
        set neck [expr {round($partition_halo * $dbu)}]
        odb::dbSBox_create [$best getSWire] $tm1 \
          [expr {min([$pin xMin], [$best xMin])}] [expr {[$best yMax] - [$best getDX]}] \
          [expr {max([$pin xMax], [$best xMax])}] [expr {$edge - $neck}] STRIPE
        odb::dbSBox_create [$best getSWire] $tm1 \
          [$pin xMin] [expr {$edge - $neck}] [$pin xMax] $edge STRIPE
        incr bridges
        dict incr bridges_of [$inst getName]
      }
    }
  }
  if {![dict exists $bridges_of [$inst getName]]} {
    error "[$inst getName] has no supply pin that meets a spine strap"
  }
}
puts [format "Spine bridges: %d TopMetal1 bridges from the spine's straps to the partitions' supply pins" $bridges]

check_power_grid -net VDD -floorplanning
check_power_grid -net VSS -floorplanning

# SUPPLY TAPS
# The chip grid feeds each rail at six points on TopMetal2, spread along the
# die on its strap nearest the middle of the spine. The top's own cells all
# lie in the spine, and the straps that cross the partitions reach it only
# through the partitions' grids, so taps there would feed the spine through
# them.
set spine_top [[$block getDieArea] yMax]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $partition_master} {
    set spine_top [expr {min($spine_top, [[$inst getBBox] yMin])}]
  }
}
set tap_y [expr {([[$block getCoreArea] yMin] + $spine_top) / 2}]
set taps [open $::env(RESULTS)/supply_taps.txt w]
set die [$block getDieArea]
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  set best ""
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia] || [[$wire getTechLayer] getName] ne $supply_pins_layer} {
        continue
      }
      if {[$wire getDX] < [$die dx] / 2} {
        continue
      }
      set distance [expr {abs(([$wire yMin] + [$wire yMax]) / 2 - $tap_y)}]
      if {$best eq "" || $distance < $best_distance} {
        set best $wire
        set best_distance $distance
      }
    }
  }
  set y [expr {([$best yMin] + [$best yMax]) / 2000.0}]
  for {set tap 0} {$tap < $supply_taps} {incr tap} {
    set x [expr {[$die dx] * (2 * $tap + 1) / (2.0 * $supply_taps) / 1000.0}]
    puts $taps [format "%s %s %.2f %.2f" $net_name $supply_pins_layer $x $y]
  }
}
close $taps

write_checkpoint 2_3_pdn
