source $::env(FLOW_DIR)/$::env(DESIGN)/settings.tcl
source $::env(FLOW_DIR)/platform.tcl
source $::env(FLOW_DIR)/common.tcl

load_design 3_1_global_place

set block [ord::get_db_block]

# Removes the cells that drove a net which now has no loads, such as the
# ties that held scan_out low in the netlist.
proc remove_dead_logic {net} {
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr loads
    }
  }
  if {$loads > 0 || [llength [$net getBTerms]] > 0} {
    return
  }
  set drivers {}
  foreach iterm [$net getITerms] {
    lappend drivers [$iterm getInst]
  }
  odb::dbNet_destroy $net
  foreach inst $drivers {
    set inputs {}
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend inputs [$iterm getNet]
      }
    }
    odb::dbInst_destroy $inst
    foreach input $inputs {
      remove_dead_logic $input
    }
  }
}

proc port_net {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  if {[$bterm getNet] eq "NULL"} {
    $bterm connect [odb::dbNet_create [ord::get_db_block] $name]
  }
  return [$bterm getNet]
}

# A flop without a reset has its RESET_B tied high, by a tie cell, through
# the buffers that placement may have put on the tie's net, or by a constant
# net with no driver.
proc is_reset {inst} {
  set net [[$inst findITerm RESET_B] getNet]
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    if {[llength [$net getBTerms]] > 0} {
      return 1
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return 0
    }
    set master [[$driver getMaster] getName]
    if {[string match sg13g2_tie* $master]} {
      return 0
    }
    if {![string match sg13g2_buf_* $master]} {
      return 1
    }
    set net [[$driver findITerm A] getNet]
  }
  return 0
}

# SCAN FLOPS BY CLOCK
set flops [dict create]
foreach clock [dict keys $scan_chain_count] {
  dict set flops $clock {}
}
foreach inst [$block getInsts] {
  if {[$inst findITerm SCD] eq "NULL"} {
    continue
  }
  set clock [clock_root [$inst findITerm CLK]]
  if {![dict exists $flops $clock]} {
    error "scan flop [$inst getName] is clocked from '$clock', which has no chain"
  }
  lassign [$inst getLocation] x y
  dict lappend flops $clock [list $inst $x $y]
}

# ORDER BY LOCATION
# Each clock's flops are cut into equal columns, west to east. A chain runs
# north up the west half of its column and back south down the east half,
# so it starts and ends near the pins on the south edge.
set chains {}
dict for {clock members} $flops {
  set count [dict get $scan_chain_count $clock]
  set members [lsort -integer -index 1 $members]
  set total [llength $members]
  for {set k 0} {$k < $count} {incr k} {
    set column [lrange $members [expr {$k * $total / $count}] [expr {($k + 1) * $total / $count - 1}]]
    set half [expr {[llength $column] / 2}]
    set north [lsort -integer -index 2 [lrange $column 0 [expr {$half - 1}]]]
    set south [lsort -integer -decreasing -index 2 [lrange $column $half end]]
    set chain [lmap member [concat $north $south] {lindex $member 0}]

    # A chain must end on a flop that is reset, so that scan_out is known
    # after reset, and not on a synchronizer's first stage, whose output
    # would feed scan_out straight from a metastable flop.
    set last [expr {[llength $chain] - 1}]
    for {set i $last} {$i >= 0} {incr i -1} {
      set candidate [lindex $chain $i]
      if {![regexp $sync_first_stage_regexp [$candidate getName]] && [is_reset $candidate]} {
        break
      }
    }
    if {$i < 0} {
      error "chain $k of $clock has no reset flop outside the synchronizers' first stages"
    }
    set tail [lindex $chain $i]
    set chain [lreplace $chain $i $i]
    lappend chain $tail
    lappend chains $clock $chain
  }
}

# LOCKUP LATCHES
# At the top every partition's scan_out passes a latch that opens while clk
# is low, so the next segment takes it half a cycle later whatever the skew
# between the partitions' trees.
proc pin_location {object} {
  if {[string match *dbBTerm* $object]} {
    lassign [$object getFirstPinLocation] valid x y
    return [list $x $y]
  }
  return [lrange [$object getAvgXY] 1 2]
}

set chain_starts {}
set clock_net [port_net $clock_port]
set partitions {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $partition_master} {
    lappend partitions [list [$inst getName] $inst]
  }
}
set partitions [lmap pair [lsort -dictionary -index 0 $partitions] {lindex $pair 1}]
if {[llength $partitions] > 0} {
  set db [ord::get_db]
  set latch_master [$db findMaster $lockup_latch]
  set tie_master [$db findMaster sg13g2_tiehi]
  foreach partition $partitions {
    for {set k 0} {$k < [dict get $scan_chain_count $clock_port]} {incr k} {
      set driver [$partition findITerm scan_out\[$k\]]
      set net [$driver getNet]
      set loads {}
      foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
          lappend loads $iterm
        }
      }
      set name lockup_[$partition getName]_$k
      set latch [odb::dbInst_create $block $latch_master $name]
      set tie [odb::dbInst_create $block $tie_master ${name}_tie]
      set high [odb::dbNet_create $block ${name}_high]
      set out [odb::dbNet_create $block ${name}_q]
      [$tie findITerm L_HI] connect $high
      [$latch findITerm RESET_B] connect $high
      [$latch findITerm GATE_N] connect $clock_net
      [$latch findITerm D] connect $net
      [$latch findITerm Q] connect $out
      foreach iterm $loads {
        $iterm disconnect
        $iterm connect $out
      }
      lassign [pin_location $driver] x y
      $latch setLocation $x $y
      $latch setPlacementStatus PLACED
      $tie setLocation $x $y
      $tie setPlacementStatus PLACED
      dict set chain_starts $k $out
    }
  }
}

# CHAIN ENDS
# Chains take the scan ports in the order of the clocks in the settings. A
# chain starts at its scan_in, or at the top after the last partition.
set index 0
set ends {}
dict for {clock count} $scan_chain_count {
  for {set k 0} {$k < $count} {incr k} {
    if {![dict exists $chain_starts $index]} {
      dict set chain_starts $index [port_net scan_in\[$index\]]
    }
    lassign [pin_location [$block findBTerm scan_out\[$index\]]] x y
    dict lappend ends $clock [list $index $x]
    incr index
  }
}

# STITCH
# Columns go to the chains in the order in which their scan_out pins lie
# along the edge.
set report [open $::env(RESULTS)/scan_chains.txt w]
set columns [dict create]
foreach {clock chain} $chains {
  dict lappend columns $clock $chain
}
dict for {clock column_list} $columns {
  set ports [lmap end [lsort -integer -index 1 [dict get $ends $clock]] {lindex $end 0}]
  foreach chain $column_list index $ports {
    set previous [dict get $chain_starts $index]
    foreach inst $chain {
      set scan_data [$inst findITerm SCD]
      $scan_data disconnect
      $scan_data connect $previous
      set previous [[$inst findITerm Q] getNet]
    }
    set out [$block findBTerm scan_out\[$index\]]
    set old [$out getNet]
    $out disconnect
    $out connect $previous
    if {$old ne "NULL"} {
      remove_dead_logic $old
    }
    puts $report "chain $index $clock [llength $chain]"
    foreach inst $chain {
      puts $report "  [$inst getName]"
    }
    puts "scan chain $index: [llength $chain] flops on $clock"
  }
}
close $report
global_connect
check_supplies

write_checkpoint 3_2_scan_stitch
