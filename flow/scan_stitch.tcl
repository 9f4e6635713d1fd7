source $::env(FLOW_DIR)/$::env(DESIGN)/settings.tcl
source $::env(FLOW_DIR)/platform.tcl
source $::env(FLOW_DIR)/common.tcl

load_design 3_1_global_place

set block [ord::get_db_block]

# Follows a clock pin back through buffers, inverters and clock gates to the
# port that drives it.
proc clock_root {iterm} {
  for {set depth 0} {$depth < 32} {incr depth} {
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
    set iterm ""
    foreach input [$inst getITerms] {
      if {[$input isInputSignal] && [[$input getMTerm] getName] in {A CLK}} {
        set iterm $input
      }
    }
    if {$iterm eq ""} {
      return ""
    }
  }
  return ""
}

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

    # A chain must not end on a synchronizer's first stage, since its
    # output would then feed scan_out straight from a metastable flop.
    set last [expr {[llength $chain] - 1}]
    for {set i $last} {$i >= 0} {incr i -1} {
      if {![regexp $sync_first_stage_regexp [[lindex $chain $i] getName]]} {
        break
      }
    }
    if {$i < 0} {
      error "chain $k of $clock holds only synchronizer first stages"
    }
    set tail [lindex $chain $i]
    set chain [lreplace $chain $i $i]
    lappend chain $tail
    lappend chains $clock $chain
  }
}

# STITCH
# Columns go to the scan ports in the order in which these lie along the edge.
set ports {}
for {set index 0} {$index < [llength $chains] / 2} {incr index} {
  lassign [[$block findBTerm scan_in\[$index\]] getFirstPinLocation] valid x y
  lappend ports [list $index $x]
}
set ports [lmap port [lsort -integer -index 1 $ports] {lindex $port 0}]

set report [open $::env(RESULTS)/scan_chains.txt w]
foreach {clock chain} $chains port $ports {
  set index $port
  set previous [port_net scan_in\[$index\]]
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
close $report

write_checkpoint 3_2_scan_stitch
