source $::env(FLOW_DIR)/$::env(DESIGN)/settings.tcl
source $::env(FLOW_DIR)/platform.tcl
source $::env(FLOW_DIR)/common.tcl

load_design 3_2_scan_stitch
check_constrained $::env(REPORTS)/3_3_unconstrained.rpt

# PORT BUFFERS
buffer_ports -inputs -outputs -buffer_cell sg13g2_buf_4

# A level that sets keep_port_nets keeps every signal port's own net as the
# buffer left it. At the top, timing repair on the reset's long paths to the
# partitions took the rst_n port buffer out, which sign-off fails.
# Clock ports are left to the tree builder.
if {[info exists keep_port_nets] && $keep_port_nets} {
  set clock_sources {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend clock_sources [get_full_name $source]
    }
  }
  foreach bterm [[ord::get_db_block] getBTerms] {
    set net [$bterm getNet]
    if {[$bterm getName] ni $clock_sources && [$net getSigType] eq "SIGNAL"} {
      $net setDoNotTouch 1
    }
  }
}

# TIE CELLS
# A level that sets tie_fanout_ports gives every load of a tie cell a tie of
# its own. Timing-driven placement buffers a tie net of a few hundred reset
# pins into a chain, whose slews the flow does not time, since the net is a
# constant. The chain's buffers go first.
if {[info exists tie_fanout_ports]} {
  set block [ord::get_db_block]
  foreach port $tie_fanout_ports {
    lassign [split $port /] tie_master tie_pin
    set buffers {}
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] getName] ne $tie_master} {
        continue
      }
      set nets [list [[$inst findITerm $tie_pin] getNet]]
      while {[llength $nets] > 0} {
        set nets [lassign $nets net]
        if {$net eq "NULL"} {
          continue
        }
        foreach iterm [$net getITerms] {
          set load [$iterm getInst]
          if {[$iterm isInputSignal] && [string match sg13g2_buf_* [[$load getMaster] getName]]} {
            lappend buffers [$load getName]
            lappend nets [[$load findITerm X] getNet]
          }
        }
      }
    }
    puts "$port: [llength $buffers] buffers on its nets"
    if {[llength $buffers] > 0} {
      remove_buffers {*}$buffers
    }
    repair_tie_fanout [get_lib_pins */$port]
  }
}

# UNBUFFERED NETS
# A level that sets rebuffer_nets takes every buffer that placement put on
# these nets and their branches, so that repair builds their trees afresh.
# Timing-driven placement strings the top's reset into a chain of some thirty
# buffers along the spine.
if {[info exists rebuffer_nets]} {
  set block [ord::get_db_block]
  set buffers {}
  set nets {}
  foreach name $rebuffer_nets {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      error "no net $name to rebuffer"
    }
    lappend nets $net
  }
  while {[llength $nets] > 0} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      set load [$iterm getInst]
      if {[$iterm isInputSignal] && [string match sg13g2_buf_* [[$load getMaster] getName]] && ![$load isDoNotTouch]} {
        lappend buffers [$load getName]
        lappend nets [[$load findITerm X] getNet]
      }
    }
  }
  puts "[llength $buffers] buffers taken off $rebuffer_nets"
  if {[llength $buffers] > 0} {
    remove_buffers {*}$buffers
  }
}

# REPAIR
# This also gives scan_en and the resets their buffer trees.
estimate_parasitics -placement
repair_design

# ROOT CLOCK GATES
# The clock gates on the clock port's net that root_clock_gates names, and
# every clock gate that one of them drives, are fixed in a cluster in the
# lowest rows beside the clock pin. The tree builder moves clock gates that are
# not fixed towards their registers, which puts the root of each gated tree far
# into the core and leaves a long trunk that runs while the gates are closed.
if {[info exists root_clock_gates] && [llength $root_clock_gates] > 0} {
  set block [ord::get_db_block]
  set clock_net [[$block findBTerm $clock_port] getNet]
  set roots {}
  foreach pin [$clock_net getITerms] {
    set inst [$pin getInst]
    if {[[$pin getMTerm] getName] ne "CLK" || [$inst findITerm GCLK] eq "NULL"} {
      continue
    }
    foreach pattern $root_clock_gates {
      if {[string match $pattern [$inst getName]] && $inst ni $roots} {
        lappend roots $inst
      }
    }
  }
  if {[llength $roots] == 0} {
    error "no clock gate on $clock_port matches $root_clock_gates"
  }
  set gates $roots
  foreach root $roots {
    foreach pin [[[$root findITerm GCLK] getNet] getITerms] {
      set inst [$pin getInst]
      if {[[$pin getMTerm] getName] eq "CLK" && [$inst findITerm GCLK] ne "NULL" && $inst ni $gates} {
        lappend gates $inst
      }
    }
  }

  set box [lindex [[lindex [[$block findBTerm $clock_port] getBPins] 0] getBoxes] 0]
  set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
  set rows {}
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    if {[$row_box xMin] < $pin_x && [$row_box xMax] > $pin_x} {
      lappend rows [list [$row_box yMin] $row]
    }
  }
  set rows [lmap entry [lsort -integer -index 0 $rows] {lindex $entry 1}]

  # Square cluster, the roots first in the middle of the lowest row, the
  # others to either side and in the rows above.
  set columns [expr {int(ceil(sqrt([llength $gates])))}]
  set width [[[lindex $gates 0] getMaster] getWidth]
  set index 0
  foreach gate $gates {
    set row [lindex $rows [expr {$index / $columns}]]
    set column [expr {$index % $columns}]
    set offset [expr {($column + 1) / 2 * ($column % 2 ? 1 : -1)}]
    set site [[$row getSite] getWidth]
    lassign [$row getOrigin] row_x row_y
    set x [expr {$pin_x - $width / 2 + $offset * $width}]
    set x [expr {$row_x + round(double($x - $row_x) / $site) * $site}]
    $gate setOrient [$row getOrient]
    $gate setLocation $x $row_y
    $gate setPlacementStatus FIRM
    lassign [[$gate findITerm CLK] getAvgXY] found clock_x clock_y
    puts [format "root clock gate %s at %.2f %.2f, %.1f um from %s" [$gate getName] \
      [expr {$x / 1000.0}] [expr {$row_y / 1000.0}] \
      [expr {(abs($clock_x - $pin_x) + abs($clock_y - $pin_y)) / 1000.0}] $clock_port]
    incr index
  }
}

# LEGALIZE
detailed_placement
global_connect
check_placement -verbose
check_macros
check_supplies
check_power_grid -net VDD
check_power_grid -net VSS

# REPORTS
estimate_parasitics -placement
report_worst_slack -max > $::env(REPORTS)/3_3_place.rpt
report_tns >> $::env(REPORTS)/3_3_place.rpt
report_design_area >> $::env(REPORTS)/3_3_place.rpt
report_checks -path_delay max -group_path_count 5 >> $::env(REPORTS)/3_3_place.rpt
puts [read [open $::env(REPORTS)/3_3_place.rpt]]

write_checkpoint 3_3_place
write_verilog $::env(RESULTS)/3_3_place.v
