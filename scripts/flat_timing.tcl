set corner $::env(CORNER)
set mode $::env(SIGNOFF_MODE)
set report_file $::env(REPORT)
set top cda_top
set partition cda_channel

set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set macro_masters {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist}
array set cell_corner {slow slow_1p08V_125C fast fast_1p32V_m40C}
array set sram_corner {slow slow_1p08V_125C fast fast_1p32V_m55C}

# Drivers with no load have no wire to extract and are the only unannotated
# drivers allowed (the spare cells' outputs). Beyond them none is allowed.
set unannotated_allowance 0
set faults {}

proc fault {text} {
  lappend ::faults $text
}

proc ns {value} {
  if {$value eq ""} {
    return "-"
  }
  format %.3f $value
}

proc side {pin_name} {
  foreach instance $::instances {
    if {[string match $instance/* $pin_name]} {
      return $instance
    }
  }
  return top
}

proc captured {command} {
  with_output_to_variable text [list uplevel #0 $command]
  return $text
}

proc path_group_name {path_end} {
  if {[catch {$path_end path_group} group] || $group eq ""} {
    set clock [get_property $path_end endpoint_clock]
    set group [expr {$clock eq "" || $clock eq "NULL" ? "unclocked" : [get_name $clock]}]
  }
  return $group
}

proc input_file {label path} {
  set stamp [clock format [file mtime $path] -format "%Y-%m-%d %H:%M:%S" -gmt 1]
  puts $::out [format "%-22s %s (%s UTC)" $label $path $stamp]
}

proc terminal {name} {
  set port [get_ports -quiet $name]
  if {$port ne ""} {
    return $port
  }
  get_pins $name
}

proc path_rows {path_ends count} {
  set rows {}
  foreach path_end $path_ends {
    lappend rows [list [get_property $path_end slack] [path_group_name $path_end] \
      [get_full_name [get_property $path_end startpoint]] [get_full_name [get_property $path_end endpoint]]]
  }
  lrange [lsort -real -index 0 $rows] 0 [expr {$count - 1}]
}

proc write_rows {channel rows} {
  foreach row $rows {
    lassign $row slack group start end
    puts $channel [format "  %9s  %-12s %s -> %s" [ns $slack] $group $start $end]
  }
}

set out [open $report_file w]
puts $out "Flat timing of $top, mode $mode, corner $corner"
puts $out ""

if {[catch {

  # LIBRARIES
  read_liberty $platform_dir/lib/sg13g2_stdcell_$cell_corner($corner).lib
  foreach master $macro_masters {
    read_liberty $sram_dir/lib/${master}_$sram_corner($corner).lib
  }

  # NETLISTS
  # The partition is linked from its own netlist, never from its timing view,
  # so that its registers and clock tree are timed in place.
  set hierarchy_option {}
  if {[info commands read_lef] ne ""} {
    read_lef $platform_dir/lef/sg13g2_tech.lef
    read_lef $platform_dir/lef/sg13g2_stdcell.lef
    foreach master $macro_masters {
      read_lef $sram_dir/lef/$master.lef
    }
    set hierarchy_option -hier
  }
  input_file "Top netlist:" $::env(TOP_NETLIST)
  input_file "Partition netlist:" $::env(CHANNEL_NETLIST)
  read_verilog $::env(CHANNEL_NETLIST)
  read_verilog $::env(TOP_NETLIST)
  link_design {*}$hierarchy_option $top

  # A hierarchical link gives each copy a module name of its own, such as
  # cda_channel_u_chan1.
  set instances {}
  foreach cell [get_cells -filter {is_hierarchical == 1} *] {
    set name [get_full_name $cell]
    set module [get_property $cell ref_name]
    if {[string first / $name] < 0 && ($module eq $partition || [string match ${partition}_* $module])} {
      lappend instances $name
    }
  }
  set instances [lsort $instances]
  puts $out [format "%-22s %s" "Partition instances:" [join $instances { }]]
  if {[llength $instances] == 0} {
    error "no instance of $partition in $top"
  }

  # PARASITICS
  input_file "Top parasitics:" $::env(TOP_SPEF)
  read_spef $::env(TOP_SPEF)
  input_file "Partition parasitics:" $::env(CHANNEL_SPEF)
  foreach instance $instances {
    read_spef -path $instance $::env(CHANNEL_SPEF)
  }

  # CONSTRAINTS
  # Sign-off reads the top's constraints with the tree taken as built, so the
  # port budgets count from the mean clock arrival. Here that mean also takes
  # in the partitions' registers.
  set ::clock_tree_built 1
  input_file "Constraints:" $::env(SDC)
  read_sdc $::env(SDC)
  set_propagated_clock [all_clocks]

  # ANNOTATION
  set text [captured {report_parasitic_annotation -report_unannotated}]
  if {![regexp {Found (\d+) unannotated drivers} $text -> unannotated]
      || ![regexp {Found (\d+) partially unannotated drivers} $text -> partial]} {
    error "annotation report not understood"
  }
  set listing unannotated
  set unloaded 0
  set missing {}
  set partial_pins {}
  foreach line [split $text \n] {
    if {[string match "Found * partially*" $line]} {
      set listing partial
      continue
    }
    # One space leads a driver and two lead each of its unannotated loads
    if {![regexp {^ (\S+)$} $line -> name]} {
      continue
    }
    if {$listing eq "partial"} {
      lappend partial_pins $name
      continue
    }
    set net [get_nets -quiet -of_objects [get_pins $name]]
    if {$net eq "" || [llength [get_pins -of_objects $net]] <= 1} {
      incr unloaded
    } else {
      lappend missing $name
    }
  }
  if {$unloaded + [llength $missing] != $unannotated || [llength $partial_pins] != $partial} {
    error "annotation report lists [expr {$unloaded + [llength $missing]}] and [llength $partial_pins] drivers against $unannotated and $partial found"
  }
  puts $out ""
  puts $out "ANNOTATION"
  puts $out "  unannotated drivers without load: $unloaded (allowed)"
  puts $out "  unannotated drivers with loads:   [llength $missing] (allowed $unannotated_allowance)"
  puts $out "  partially annotated drivers:      $partial (allowed $unannotated_allowance)"
  foreach name [lrange [concat $missing $partial_pins] 0 19] {
    puts $out "    $name"
  }
  if {[llength $missing] > $unannotated_allowance || $partial > $unannotated_allowance} {
    fault "annotation: [llength $missing] unannotated and $partial partially annotated drivers"
  }

  # SLACK BY PATH GROUP
  puts $out ""
  puts $out "SLACK BY PATH GROUP"
  puts $out [format "  %-6s %-14s %9s" check group slack]
  foreach check {setup hold} delay {max min} {
    set worst($check) ""
    foreach row [path_rows [find_timing_paths -path_delay $delay -group_path_count 1 -endpoint_path_count 1] 1000] {
      lassign $row slack group
      puts $out [format "  %-6s %-14s %9s" $check $group [ns $slack]]
      if {$worst($check) eq "" || $slack < $worst($check)} {
        set worst($check) $slack
      }
    }
    if {$worst($check) eq ""} {
      error "no $check path found"
    }
    if {$worst($check) < 0} {
      fault "$check: worst slack [ns $worst($check)] ns"
    }
  }

  # TOTALS
  foreach check {setup hold} delay {max min} {
    set text [captured [list report_tns -$delay -digits 3]]
    if {![regexp "tns $delay (-?\[0-9.\]+)" $text -> tns($check)]} {
      error "total negative slack not understood: $text"
    }
    set failing($check) 0
    foreach path_end [find_timing_paths -path_delay $delay -slack_max 0.0 -group_path_count 1000000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
      if {[get_property $path_end slack] < 0} {
        incr failing($check)
      }
    }
  }
  puts $out ""
  puts $out "TOTALS"
  puts $out [format "  %-6s %9s %9s %9s" check worst tns failing]
  foreach check {setup hold} {
    puts $out [format "  %-6s %9s %9s %9d" $check [ns $worst($check)] [ns $tns($check)] $failing($check)]
  }

  # WORST PATHS
  foreach check {setup hold} delay {max min} {
    puts $out ""
    puts $out "WORST [string toupper $check] PATHS"
    set rows [path_rows [find_timing_paths -path_delay $delay -group_path_count 10 -endpoint_path_count 1 -sort_by_slack] 10]
    write_rows $out $rows
    lassign [lindex $rows 0] slack group start end
    puts $out ""
    puts $out [captured [list report_checks -path_delay $delay -through [terminal $start] -to [terminal $end] \
      -fields {slew cap fanout} -digits 3]]
  }

  # PARTITION BOUNDARY
  # Every path through a partition pin, worst path to each endpoint, sorted by
  # the sides that it starts and ends on.
  set boundary_pins [get_pins -of_objects [get_cells $instances]]
  puts $out ""
  puts $out "PARTITION BOUNDARY ([llength $boundary_pins] pins)"
  puts $out [format "  %-6s %-26s %6s %9s" check crossing paths worst]
  set crossing_worst {}
  foreach check {setup hold} delay {max min} {
    array unset rows_by_kind
    foreach row [path_rows [find_timing_paths -path_delay $delay -through $boundary_pins \
        -group_path_count 1000000 -endpoint_path_count 1 -unique_paths_to_endpoint] 1000000] {
      set from [side [lindex $row 2]]
      set to [side [lindex $row 3]]
      if {$from eq "top" && $to eq "top"} {
        set kind "top through partition"
      } elseif {$from eq "top"} {
        set kind "top to partition"
      } elseif {$to eq "top"} {
        set kind "partition to top"
      } elseif {$from eq $to} {
        set kind "partition to itself"
      } else {
        set kind "partition to partition"
      }
      lappend rows_by_kind($kind) $row
    }
    foreach kind {"top to partition" "partition to top" "partition to partition" "partition to itself" "top through partition"} {
      if {![info exists rows_by_kind($kind)]} {
        puts $out [format "  %-6s %-26s %6d %9s" $check $kind 0 -]
        dict set crossing_worst $check $kind ""
        continue
      }
      set slack [lindex $rows_by_kind($kind) 0 0]
      dict set crossing_worst $check $kind $slack
      puts $out [format "  %-6s %-26s %6d %9s" $check $kind [llength $rows_by_kind($kind)] [ns $slack]]
    }
    foreach kind [lsort [array names rows_by_kind]] {
      puts $out "  worst $check, $kind:"
      write_rows $out [lrange $rows_by_kind($kind) 0 4]
    }
  }

  # CLOCK ARRIVAL AT REGISTERS
  # Early and late arrival of the rising clk edge at every register clock pin,
  # with the 5% derates, by partition and for the top's own registers.
  set seen 0
  foreach pin [all_registers -clock_pins] {
    set text [captured [list report_arrival -digits 3 $pin]]
    if {![regexp {\(clk \^\) r (-?[0-9.]+):(-?[0-9.]+)} $text -> early late]
        && ![regexp {\(clk \^\) r [-:]+ f (-?[0-9.]+):(-?[0-9.]+)} $text -> early late]} {
      continue
    }
    incr seen
    set name [get_full_name $pin]
    set kind registers
    if {[string match RM_IHPSG13_* [get_property [get_cells -of_objects $pin] ref_name]]} {
      set kind SRAMs
    }
    set key "[side $name] $kind"
    lappend early_at($key) $early
    lappend late_at($key) $late
  }
  if {$seen == 0} {
    error "no register clocked by clk"
  }
  puts $out ""
  puts $out "CLOCK ARRIVAL OF CLK (ns)"
  puts $out [format "  %-24s %6s %8s %8s %8s" sinks pins earliest latest mean]
  foreach key [lsort [array names early_at]] {
    set mean [expr {([tcl::mathop::+ {*}$early_at($key)] + [tcl::mathop::+ {*}$late_at($key)]) / (2.0 * [llength $early_at($key)])}]
    set mean_at($key) $mean
    puts $out [format "  %-24s %6d %8s %8s %8s" $key [llength $early_at($key)] \
      [ns [tcl::mathfunc::min {*}$early_at($key)]] [ns [tcl::mathfunc::max {*}$late_at($key)]] [ns $mean]]
  }
  if {[info exists mean_at(top\ registers)]} {
    foreach instance $instances {
      if {[info exists mean_at($instance\ registers)]} {
        puts $out [format "  %s registers against the top's: %+.3f ns" $instance \
          [expr {$mean_at($instance\ registers) - $mean_at(top\ registers)}]]
      }
    }
  }

  # SUMMARY LINE
  set summary [list $mode $corner [ns $worst(setup)] [ns $tns(setup)] $failing(setup) \
    [ns $worst(hold)] [ns $tns(hold)] $failing(hold)]
  foreach check {setup hold} {
    set boundary ""
    foreach kind {"top to partition" "partition to top" "partition to partition"} {
      set slack [dict get $crossing_worst $check $kind]
      if {$slack ne "" && ($boundary eq "" || $slack < $boundary)} {
        set boundary $slack
      }
    }
    lappend summary [ns $boundary]
  }
  lappend summary [llength $missing] $partial

} message]} {
  fault "run: $message"
  set summary [list $mode $corner - - - - - - - - - -]
}

if {[llength $faults] == 0} {
  set verdict PASS
} else {
  set verdict FAIL
}
puts $out ""
puts $out "RESULT"
foreach text $faults {
  puts $out "  $text"
}
puts $out "flat timing $mode $corner: $verdict"
close $out

set record [open [file rootname $report_file].tsv w]
puts $record [join [concat $summary $verdict] \t]
close $record

puts [join $faults \n]
puts "flat timing $mode $corner: $verdict"
if {$verdict ne "PASS"} {
  exit 1
}
