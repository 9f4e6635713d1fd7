# TARGETS
# These come from the requirements and do not follow the flow settings, so a
# setting that drifts from them fails here.
set targets {
  cda_channel {
    utilization 0.52
    pin_edges {* bottom}
    clock_port clk
    clock_reference pins
    max_signal_layer Metal5
    supply_pin_layer TopMetal1
    scan_chains {clk 8}
  }
  cda_top {
    utilization 0.52
    pin_edges {smp_* left * bottom}
    clock_port clk
    clock_reference die
    max_signal_layer TopMetal1
    supply_pin_layer TopMetal2
    scan_chains {clk 8 reg_clk 1}
  }
}
set utilization_tolerance 0.03

set design $::env(DESIGN)
source $::env(FLOW_DIR)/$design/settings.tcl
set target [dict get $targets $design]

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
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set faults 0

proc result {name ok text} {
  if {$ok} {
    puts "pass  $name: $text"
  } else {
    puts "FAIL  $name: $text"
    incr ::faults
  }
}

proc layer_index {name} {
  return [[[ord::get_db_tech] findLayer $name] getRoutingLevel]
}

# OUTLINE AND UTILIZATION
set die [$block getDieArea]
set core [$block getCoreArea]
result outline [expr {[llength [$block getDieAreaPolygon]] == 0 || [[$block getDieAreaPolygon] isRect]}] \
  [format "%.1f x %.1f um" [expr {[$die dx] / double($dbu)}] [expr {[$die dy] / double($dbu)}]]

set cell_area 0.0
set macro_area 0.0
set partition_area 0.0
set macros {}
set cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master getName] eq $partition_master} {
    set partition_area [expr {$partition_area + $area}]
    lappend macros $inst
  } elseif {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    lappend macros $inst
  } elseif {[$master getType] ni {CORE_SPACER CORE_WELLTAP}} {
    set cell_area [expr {$cell_area + $area}]
    lappend cells $inst
  }
}
# At the top the partitions and the channels between them are no room for
# cells, so the spine alone is measured.
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu - $partition_area}]
if {$partition_area > 0} {
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    set core_area [expr {$core_area - double([$box getDX]) * [$box getDY] / $dbu / $dbu}]
  }
}
set placed [expr {($macro_area + $cell_area) / $core_area}]
set planned [expr {($macro_area + $cell_area * (1.0 + $cell_growth)) / $core_area}]
set goal [dict get $target utilization]
result utilization [expr {abs($planned - $goal) <= $utilization_tolerance && $placed <= $goal + 0.01
                          && $target_utilization == $goal}] \
  [format "%.1f%% placed, %.1f%% with %.0f%% growth, target %.0f%%" \
     [expr {100 * $placed}] [expr {100 * $planned}] [expr {100 * $cell_growth}] [expr {100 * $goal}]]

# KEEP-OUTS
# No cell may lie in an SRAM's halo or in a placement blockage.
set halo [expr {round($macro_halo * $dbu) - 1}]
set zones {}
foreach inst $macros {
  set box [$inst getBBox]
  lappend zones [list [$inst getName] [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
    [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend zones [list blockage [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set intruders {}
foreach inst $cells {
  set box [$inst getBBox]
  foreach zone $zones {
    lassign $zone name x0 y0 x1 y1
    if {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0} {
      lappend intruders "[$inst getName] in $name"
      break
    }
  }
}
result keep-outs [expr {[llength $intruders] == 0}] \
  "[llength $zones] zones, [llength $intruders] cells inside [lrange $intruders 0 2]"

# MACRO ORIENTATION
# Each SRAM has its pins on its south edge when unrotated: R0 must then sit
# on the north edge of the core and MX on the south edge, so the pins face
# the logic.
set wrong {}
foreach inst $macros {
  set box [$inst getBBox]
  set orient [$inst getOrient]
  if {$orient eq "R0"} {
    set ok [expr {[$box yMax] == [$core yMax]}]
  } elseif {$orient eq "MX"} {
    set ok [expr {[$box yMin] == [$core yMin]}]
  } else {
    set ok 0
  }
  if {!$ok} {
    lappend wrong "[$inst getName] $orient"
  }
}
result macros [expr {[llength $macros] > 0 && [llength $wrong] == 0}] \
  "[llength $macros] SRAMs, facing away: [llength $wrong] $wrong"

# PIN SIDES
set misplaced {}
set clock_x ""
set span_min ""
set span_max ""
set layer_faults {}
set top_level [layer_index [dict get $target max_signal_layer]]
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set edge ""
  foreach {pattern side} [dict get $target pin_edges] {
    if {[string match $pattern $name]} {
      set edge $side
      break
    }
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
      set at [dict create \
        bottom [expr {[$box yMin] == [$die yMin]}] top [expr {[$box yMax] == [$die yMax]}] \
        left [expr {[$box xMin] == [$die xMin]}] right [expr {[$box xMax] == [$die xMax]}]]
      if {![dict get $at $edge]} {
        lappend misplaced $name
        continue
      }
      if {[[$box getTechLayer] getRoutingLevel] > $top_level} {
        lappend layer_faults $name
      }
      if {$edge eq "bottom"} {
        set span_min [expr {$span_min eq "" ? $x : min($span_min, $x)}]
        set span_max [expr {$span_max eq "" ? $x : max($span_max, $x)}]
      }
      if {$name eq [dict get $target clock_port]} {
        set clock_x $x
      }
    }
  }
}
result pin-sides [expr {[llength $misplaced] == 0}] \
  "[llength $misplaced] pins off their edge [lrange $misplaced 0 4]"
if {[dict get $target clock_reference] eq "die"} {
  set middle [expr {([$die xMin] + [$die xMax]) / 2.0}]
} else {
  set middle [expr {($span_min + $span_max) / 2.0}]
}
set clock_ok [expr {$clock_x ne "" && abs($clock_x - $middle) <= 0.05 * ($span_max - $span_min)}]
result clock-pin $clock_ok [format "%s at %.1f um, middle of the %s %.1f um" \
  [dict get $target clock_port] [expr {$clock_x eq "" ? -1 : $clock_x / double($dbu)}] \
  [expr {[dict get $target clock_reference] eq "die" ? "die" : "south pins"}] [expr {$middle / $dbu}]]

# ROUTING LAYERS
set supply_layers {}
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    continue
  }
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        lappend supply_layers [[$box getTechLayer] getName]
      }
    }
  }
}
set supply_layers [lsort -unique $supply_layers]
set layers_ok [expr {$max_signal_layer eq [dict get $target max_signal_layer]
                     && [llength $layer_faults] == 0
                     && $supply_layers eq [list [dict get $target supply_pin_layer]]}]
result layers $layers_ok \
  "signals up to $max_signal_layer ([llength $layer_faults] pins above), supply pins on $supply_layers"

# SCAN CHAINS
# Each chain is followed from scan_in through SCD and Q to scan_out, across
# any buffers that repair put in.
set buffer_masters {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16
                    sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1}

# Returns the next flop on the chain (by its SCD) or the scan_out port that
# a net reaches, searching through buffers.
proc next_on_chain {net} {
  set nets [list $net]
  while {[llength $nets] > 0} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
        return [list port [$bterm getName]]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      if {$pin eq "SCD"} {
        return [list flop $inst]
      }
      if {[[$inst getMaster] isBlock] && [regexp {^scan_in\[([0-9]+)\]$} $pin -> bit]} {
        return [list partition $inst $bit]
      }
      if {[info exists ::lockup_latch] && [[$inst getMaster] getName] eq $::lockup_latch && $pin eq "D"} {
        return [list latch $inst]
      }
      if {[[$inst getMaster] getName] in $::buffer_masters} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend nets [$output getNet]
          }
        }
      }
    }
  }
  return {}
}

set scan_flops 0
foreach inst $cells {
  if {[$inst findITerm SCD] ne "NULL"} {
    incr scan_flops
  }
}
set lengths {}
set crossings {}
set chain_faults {}
set index 0
while {[set scan_in [$block findBTerm scan_in\[$index\]]] ne "NULL"} {
  set net [$scan_in getNet]
  set length 0
  set passed 0
  set latched 0
  set last ""
  set end ""
  set visited 0
  while {$net ne "NULL" && $visited <= $scan_flops + 100} {
    incr visited
    lassign [next_on_chain $net] kind object bit
    if {$kind eq "flop"} {
      incr length
      set last $object
      set net [[$object findITerm Q] getNet]
    } elseif {$kind eq "partition"} {
      incr passed
      set net [[$object findITerm scan_out\[$bit\]] getNet]
    } elseif {$kind eq "latch"} {
      incr latched
      set net [[$object findITerm Q] getNet]
    } else {
      set end $object
      break
    }
  }
  if {$end ne "scan_out\[$index\]"} {
    lappend chain_faults "chain $index ends at '$end'"
  } elseif {$last ne "" && [regexp $sync_first_stage_regexp [$last getName]]} {
    lappend chain_faults "chain $index ends on [$last getName]"
  }
  if {$passed != $latched} {
    lappend chain_faults "chain $index passes $passed partitions and $latched lockup latches"
  }
  lappend lengths $length
  lappend crossings $passed
  incr index
}
set expected [tcl::mathop::+ {*}[dict values [dict get $target scan_chains]]]
set stitched [tcl::mathop::+ 0 {*}$lengths]
result scan-chains [expr {[llength $lengths] == $expected && [llength $chain_faults] == 0
                         && $stitched == $scan_flops && $scan_chain_count eq [dict get $target scan_chains]}] \
  "[llength $lengths] chains of $lengths flops, $stitched of $scan_flops scan flops stitched [lrange $chain_faults 0 2]"

# The chains of the first clock are cut to equal counts and, at the top,
# each passes every partition.
set first_count [lindex [dict get $target scan_chains] 1]
set first [lrange $lengths 0 [expr {$first_count - 1}]]
set spread [expr {[llength $first] ? [tcl::mathfunc::max {*}$first] - [tcl::mathfunc::min {*}$first] : 0}]
set partition_count [llength [lsearch -all -inline [lmap inst $macros {[$inst getMaster] getName}] $partition_master]]
set crossed [lsort -unique [lrange $crossings 0 [expr {$first_count - 1}]]]
result chain-balance [expr {$spread <= 1 && $crossed eq [list $partition_count]}] \
  "longest minus shortest $spread, partitions passed $crossed of $partition_count"

if {$faults > 0} {
  puts "floorplan check: $faults failed"
  exit 1
}
puts "floorplan check: all passed"
