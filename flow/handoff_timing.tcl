source $::env(FLOW_DIR)/$::env(DESIGN)/settings.tcl
source $::env(FLOW_DIR)/platform.tcl
source $::env(FLOW_DIR)/common.tcl

set mode $::env(SIGNOFF_MODE)
set stem $::env(REPORT_DIR)/${mode}_$cell_corner($corner)

# DESIGN AND PARASITICS
# The port delays count from the registers' mean clock arrival, so the
# constraints are read as on a layout with its clock tree.
read_db $::env(RESULTS)/6_final.odb
set ::clock_tree_built 1
read_constraints $::env(SDC)
set_propagated_clock [all_clocks]
read_spef $::env(SPEF)

proc captured {command} {
  sta::redirect_string_begin
  uplevel 1 $command
  return [sta::redirect_string_end]
}

# SUMMARY BY PATH GROUP
# One path a constrained endpoint, so the counts are endpoints.
set summary [open $stem.summary.rpt w]
puts $summary "$::env(DESIGN), mode $mode, corner $cell_corner($corner)"
puts $summary "layout $::env(RESULTS)/6_final.odb"
puts $summary "constraints $::env(SDC)"
puts $summary "parasitics $::env(SPEF)"
puts $summary ""
foreach {check delay} {setup max hold min} {
  set groups {}
  foreach path [find_timing_paths -path_delay $delay -group_path_count 10000000 -endpoint_path_count 1] {
    set group [sta::PathEnd_path_group_name $path]
    set slack [get_property $path slack]
    if {![dict exists $groups $group]} {
      dict set groups $group [list 0 $slack 0.0 0]
    }
    lassign [dict get $groups $group] count worst total failing
    incr count
    if {$slack < $worst} {
      set worst $slack
    }
    if {$slack < 0} {
      set total [expr {$total + $slack}]
      incr failing
    }
    dict set groups $group [list $count $worst $total $failing]
  }
  if {![dict size $groups]} {
    error "no constrained $check endpoints in mode $mode"
  }
  puts $summary [format "%-6s %-14s %9s %10s %10s %8s" $check group endpoints worst_ns tns_ns failing]
  foreach group [lsort [dict keys $groups]] {
    lassign [dict get $groups $group] count worst total failing
    puts $summary [format "%-6s %-14s %9d %10.3f %10.3f %8d" $check $group $count $worst $total $failing]
  }
  puts $summary ""
}
puts $summary [captured {report_worst_slack -max -digits 3}]
puts $summary [captured {report_worst_slack -min -digits 3}]
puts $summary [captured {report_tns -digits 3}]
puts $summary [string trim [join [lsearch -all -inline [split [captured {report_parasitic_annotation}] \n] Found*] \n]]
puts $summary ""
puts $summary [captured {report_check_types -max_slew -max_capacitance -max_fanout}]
close $summary

# WORST PATHS
set paths [open $stem.paths.rpt w]
puts $paths [captured {report_checks -path_delay max -group_path_count 3 -format full_clock \
  -fields {slew cap fanout} -digits 3}]
puts $paths [captured {report_checks -path_delay min -group_path_count 3 -format full_clock \
  -fields {slew cap fanout} -digits 3}]
close $paths

# CLOCK TREE
# Each clock is followed from its port through buffers, inverters and clock
# gates to its sinks. A branch is named by the chain of gates above its sinks,
# and the root branch has none. Macro pins and sinks behind an odd number of
# inverters stand apart, since the latter count from the falling edge. Skew
# here is the spread of the late arrivals in a branch, without common path
# pessimism removal.
proc clock_pin_data {pin} {
  return [list [get_property $pin arrival_max_rise] [get_property $pin arrival_min_rise] \
    [get_property $pin slew_max]]
}

set tree [open $stem.clock_tree.rpt w]
puts $tree "$::env(DESIGN), mode $mode, corner $cell_corner($corner), times in ns"
array set sink_branch {}
foreach clock [all_clocks] {
  set clock_name [get_name $clock]
  set sinks {}
  set worst_slew 0.0
  set worst_slew_pin ""
  set queue {}
  foreach source [get_property $clock sources] {
    lappend queue [list [get_nets -of_objects $source] "" 0]
  }
  set seen {}
  while {[llength $queue]} {
    set queue [lassign $queue item]
    lassign $item net branch inverted
    if {$net eq "" || [dict exists $seen [get_full_name $net]]} {
      continue
    }
    dict set seen [get_full_name $net] 1
    foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
      set cell [get_cells -of_objects $pin]
      set master [get_property $cell ref_name]
      set slew [get_property $pin slew_max]
      if {$slew > $worst_slew} {
        set worst_slew $slew
        set worst_slew_pin [get_full_name $pin]
      }
      set output [get_pins -quiet -of_objects $cell -filter "direction == output"]
      if {[string match *lgcp* $master] && [get_property $pin lib_pin_name] eq "CLK"} {
        set gate [get_full_name $cell]
        lappend queue [list [get_nets -quiet -of_objects $output] [string trimleft "$branch > $gate" " >"] $inverted]
      } elseif {[regexp {^sg13g2_(buf|inv)_} $master] && [llength $output] == 1} {
        lappend queue [list [get_nets -quiet -of_objects $output] $branch \
          [expr {[string match sg13g2_inv_* $master] ? !$inverted : $inverted}]]
      } else {
        set label [expr {$branch eq "" ? "root" : $branch}]
        if {$inverted} {
          append label " (inverted)"
        }
        if {![string match sg13g2_* $master]} {
          append label " ($master pins)"
        }
        dict lappend sinks $label [list [get_full_name $pin] $master {*}[clock_pin_data $pin]]
        set sink_branch($clock_name,[get_full_name $cell]) $label
      }
    }
  }

  set all_late {}
  foreach {branch list} $sinks {
    foreach sink $list {
      lappend all_late [lindex $sink 2]
    }
  }
  puts $tree ""
  if {![llength $all_late]} {
    puts $tree "clock $clock_name: no sinks"
    continue
  }
  puts $tree [format "clock %s: %d sinks, insertion %.3f to %.3f, skew %.3f, worst slew %.3f at %s" \
    $clock_name [llength $all_late] [tcl::mathfunc::min {*}$all_late] [tcl::mathfunc::max {*}$all_late] \
    [expr {[tcl::mathfunc::max {*}$all_late] - [tcl::mathfunc::min {*}$all_late]}] $worst_slew $worst_slew_pin]
  puts $tree [format "  %6s %8s %8s %8s %8s %8s %8s  %s" sinks early_min late_min late_mean late_max skew slew_max branch]
  foreach branch [lsort [dict keys $sinks]] {
    set late {}
    set early {}
    set slews {}
    foreach sink [dict get $sinks $branch] {
      lassign $sink name master late_time early_time slew
      lappend late $late_time
      lappend early $early_time
      lappend slews $slew
    }
    set low [tcl::mathfunc::min {*}$late]
    set high [tcl::mathfunc::max {*}$late]
    puts $tree [format "  %6d %8.3f %8.3f %8.3f %8.3f %8.3f %8.3f  %s" [llength $late] \
      [tcl::mathfunc::min {*}$early] $low [expr {[tcl::mathop::+ {*}$late] / [llength $late]}] $high \
      [expr {$high - $low}] [tcl::mathfunc::max {*}$slews] $branch]
  }
}

# PORT REGISTERS
# The branches of the registers at the ports, which set the arcs of the
# timing views.
puts $tree ""
puts $tree "port registers by clock branch"
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
set port_registers {}
foreach {side option} {input -from output -to} {
  set ports {}
  foreach port [expr {$side eq "input" ? [all_inputs] : [all_outputs]}] {
    if {[get_full_name $port] ni $clock_ports} {
      lappend ports $port
    }
  }
  foreach path [find_timing_paths -path_delay max $option $ports -group_path_count 10000000 -endpoint_path_count 1] {
    set pin [expr {$side eq "input" ? [get_property $path endpoint] : [get_property $path startpoint]}]
    if {[get_property $pin is_port]} {
      continue
    }
    set cell [get_full_name [get_cells -of_objects $pin]]
    foreach clock_name [lmap clock [all_clocks] {get_name $clock}] {
      if {[info exists sink_branch($clock_name,$cell)]} {
        dict incr port_registers [list $side $clock_name $sink_branch($clock_name,$cell)]
      }
    }
  }
}
dict for {key count} $port_registers {
  puts $tree [format "  %-7s %-8s %6d  %s" [lindex $key 0] [lindex $key 1] $count [lindex $key 2]]
}
close $tree

puts "handoff timing $::env(DESIGN) $mode $cell_corner($corner): done"
