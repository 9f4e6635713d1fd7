source $::env(FLOW_DIR)/$::env(DESIGN)/settings.tcl
source $::env(FLOW_DIR)/platform.tcl
source $::env(FLOW_DIR)/common.tcl

load_design 3_3_place

set block [ord::get_db_block]
set db [ord::get_db]

proc new_cell {master_name name x y} {
  set master [$::db findMaster $master_name]
  set inst [odb::dbInst_create $::block $master $name]
  $inst setLocation [um $x] [um $y]
  $inst setPlacementStatus PLACED
  return $inst
}

proc tie {inst pin net} {
  [$inst findITerm $pin] connect $net
}

# PARTITION ANTENNAS
# The partition's abstract carries no antenna areas, so the router cannot see
# the gates behind its inputs or the drivers behind its outputs. A diode goes
# beside each partition input and beside each gate that a partition drives.
if {$partition_master ne ""} {
  set diode [$db findMaster $antenna_cell]
  set count 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $partition_master} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
        continue
      }
      set places {}
      if {[$iterm isInputSignal]} {
        lassign [$iterm getAvgXY] found x y
        if {$found} {
          lappend places [list $x $y]
        }
      } else {
        foreach sink [$net getITerms] {
          if {[$sink isInputSignal] && ![[[$sink getInst] getMaster] isBlock]} {
            lappend places [[$sink getInst] getLocation]
          }
        }
      }
      foreach place $places {
        lassign $place x y
        set cell [odb::dbInst_create $block $diode antenna_p_$count]
        $cell setLocation $x $y
        $cell setPlacementStatus PLACED
        [$cell findITerm A] connect $net
        incr count
      }
    }
  }
  puts "partition antenna diodes: $count"
  detailed_placement
  global_connect
}

# DECAP
# Decap cells are spread evenly along the rows before legalization, at
# decap_share of the logic cell area, so each supply region has its share.
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] && [$master getType] eq "CORE"} {
    set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / 1e6}]
  }
}
set decap_master [$db findMaster $decap_cell]
set decap_area [expr {[$decap_master getWidth] * [$decap_master getHeight] / 1e6}]
set decap_count [expr {int(ceil($cell_area * $decap_share / $decap_area))}]
set row_length 0.0
foreach row [$block getRows] {
  set row_length [expr {$row_length + [[$row getBBox] dx] / 1000.0}]
}
set decap_pitch [expr {$row_length / $decap_count}]
set offset 0.0
set placed 0
foreach row [$block getRows] {
  set box [$row getBBox]
  set x0 [$box xMin]
  set y0 [$box yMin]
  set x1 [$box xMax]
  set x [expr {$x0 / 1000.0 + $offset}]
  while {$x + [$decap_master getWidth] / 1000.0 <= $x1 / 1000.0 && $placed < $decap_count} {
    new_cell $decap_cell decap_$placed $x [expr {$y0 / 1000.0}]
    incr placed
    set x [expr {$x + $decap_pitch}]
  }
  set offset [expr {fmod($x - $x1 / 1000.0, $decap_pitch)}]
  if {$offset < 0} {
    set offset [expr {$offset + $decap_pitch}]
  }
}
puts [format "decap: %d x %s, %.0f um2 against %.0f um2 of logic" \
  $placed $decap_cell [expr {$placed * $decap_area}] $cell_area]

detailed_placement
global_connect
check_supplies

# ROOT GATE DELAY
# A level that sets root_gate_delay puts that many clock buffers right behind
# each named root gate, ahead of its branch. The tree builder balances a
# shallow gated branch by clocking its gate late, from deep in the tree. With
# the delay behind the gate, the gate is clocked near the root and the delay
# stops with it.
if {[info exists root_gate_delay]} {
  set chain 0
  foreach {pattern count} $root_gate_delay {
    set found 0
    foreach inst [$block getInsts] {
      if {![string match $pattern [$inst getName]] || [$inst findITerm GCLK] eq "NULL"} {
        continue
      }
      set net [[$inst findITerm GCLK] getNet]
      lassign [$inst getLocation] x y
      for {set k 0} {$k < $count} {incr k} {
        set buffer [odb::dbInst_create $block [$db findMaster $root_gate_delay_cell] root_delay_${chain}_$k]
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        set delayed [odb::dbNet_create $block root_delay_net_${chain}_$k]
        foreach iterm [$net getITerms] {
          if {[$iterm isInputSignal]} {
            $iterm disconnect
            $iterm connect $delayed
          }
        }
        [$buffer findITerm A] connect $net
        [$buffer findITerm X] connect $delayed
        set net $delayed
      }
      puts "root gate delay: $count x $root_gate_delay_cell behind [$inst getName]"
      incr chain
      incr found
    }
    if {!$found} {
      error "no clock gate matches $pattern"
    }
  }
  detailed_placement
}

# CLOCK TREE
set_wire_rc -clock -layer Metal4
clock_tree_synthesis -root_buf $cts_root_buffer -buf_list $cts_buffers \
  -sink_clustering_size $cts_cluster_size -sink_clustering_max_diameter $cts_cluster_diameter \
  -max_skew $cts_max_skew
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# The port delays are set again against the registers' mean clock arrival,
# which only the built tree gives.
set ::clock_tree_built 1
read_constraints $::env(SDC)
set_propagated_clock [all_clocks]
report_clock_skew > $::env(REPORTS)/4_1_cts_skew.rpt
report_clock_latency -include_internal_latency >> $::env(REPORTS)/4_1_cts_skew.rpt

# REPAIR
repair_design
repair_timing -setup -setup_margin $setup_margin
widen_input_hold
repair_timing -hold -hold_margin $hold_margin

# SPARE GROUPS
# A group of gates and one scan flop goes wherever a cell would be more than
# spare_reach from every group so far, counting the clock tree and the
# repair buffers. Inputs are tied, so that a metal ECO only has to cut the
# ties. The gates are dont_touch. The flop is left free, because the tree
# builder stops on a dont_touch flop.
set logic_cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || ![string match CORE* [$master getType]] || [$master getType] eq "CORE_SPACER"} {
    continue
  }
  set box [$inst getBBox]
  lappend logic_cells [list [expr {([$box xMin] + [$box xMax]) / 2000.0}] \
    [expr {([$box yMin] + [$box yMax]) / 2000.0}]]
}
# Where spare_row_step is set, points along every row at that step count as
# cells too, so that buffers that the repairs after the tree put on long
# wires through empty rows also find a group within reach.
if {[info exists spare_row_step]} {
  set step [expr {round($spare_row_step * [$block getDbUnitsPerMicron])}]
  foreach row [$block getRows] {
    set box [$row getBBox]
    set y [expr {([$box yMin] + [$box yMax]) / 2000.0}]
    for {set x [expr {[$box xMin] + $step / 2}]} {$x < [$box xMax]} {incr x $step} {
      lappend logic_cells [list [expr {$x / 1000.0}] $y]
    }
  }
}
set logic_cells [lsort -real -index 1 [lsort -real -index 0 $logic_cells]]

set groups {}
foreach cell $logic_cells {
  lassign $cell x y
  set covered 0
  foreach group $groups {
    lassign $group gx gy
    if {hypot($x - $gx, $y - $gy) <= $spare_reach} {
      set covered 1
      break
    }
  }
  if {!$covered} {
    lappend groups [list $x $y]
  }
}

set index 0
foreach group $groups {
  lassign $group x y
  set prefix spare_g${index}
  set low [odb::dbNet_create $block ${prefix}_lo]
  set low_flop [odb::dbNet_create $block ${prefix}_lo_ff]
  set high [odb::dbNet_create $block ${prefix}_hi]
  set spares {}
  lappend spares [set tie_low [new_cell sg13g2_tielo ${prefix}_tielo $x $y]]
  lappend spares [set tie_flop [new_cell sg13g2_tielo ${prefix}_tielo_ff $x $y]]
  lappend spares [set tie_high [new_cell sg13g2_tiehi ${prefix}_tiehi $x $y]]
  tie $tie_low L_LO $low
  tie $tie_flop L_LO $low_flop
  tie $tie_high L_HI $high
  foreach kind {nand2 nor2} {
    foreach k {0 1} {
      set gate [new_cell sg13g2_${kind}_1 ${prefix}_${kind}_$k $x $y]
      tie $gate A $low
      tie $gate B $low
      lappend spares $gate
    }
  }
  foreach k {0 1} {
    set gate [new_cell sg13g2_inv_2 ${prefix}_inv_$k $x $y]
    tie $gate A $low_flop
    lappend spares $gate
  }
  set flop [new_cell sg13g2_sdfrbpq_1 ${prefix}_flop $x $y]
  foreach pin {D SCD SCE CLK} {
    tie $flop $pin $low_flop
  }
  tie $flop RESET_B $high
  foreach inst $spares {
    set_dont_touch [get_cells [$inst getName]]
  }
  incr index
}
puts "spare groups: $index"

detailed_placement
global_connect
check_placement -verbose
check_supplies

# REPORTS
estimate_parasitics -placement
set report $::env(REPORTS)/4_1_cts.rpt
report_worst_slack -max > $report
report_worst_slack -min >> $report
report_tns >> $report
report_design_area >> $report
report_checks -path_delay max -group_path_count 5 >> $report
report_checks -path_delay min -group_path_count 5 >> $report
puts [read [open $report]]

write_checkpoint 4_1_cts
