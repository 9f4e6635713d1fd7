set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set level $::env(LEVEL)
set result_file $::env(RESULT)
set window_ns $::env(WINDOW_NS)
set min_annotated 0.98                ;# share of leaf pins that each activity file must reach
set idle_limit 0.15

set_thread_count $::env(THREADS)

proc fail {text} {
  puts "POWER FAIL  $text"
  exit 1
}

proc need_file {path} {
  if {$path eq "" || ![file readable $path]} {
    fail "missing file: '$path'"
  }
}

# INPUTS
set netlist $::env(NETLIST)
set def $::env(DEF)
set sdc $::env(SDC)
set spef [expr {[info exists ::env(SPEF)] ? $::env(SPEF) : ""}]
set activity(full) $::env(SAIF_FULL)
set activity(idle) $::env(SAIF_IDLE)
set scopes $::env(SCOPES)
foreach path [list $netlist $def $sdc $activity(full) $activity(idle)] {
  need_file $path
}
if {$spef ne ""} {
  need_file $spef
}

# LIBRARIES
# Typical corner unless POWER_CORNER names the slow one, where leakage is
# highest. The top sees each partition as a black box, whose cells are counted
# in the partition's session from its netlist.
array set corner_suffix {typ typ_1p20V_25C slow slow_1p08V_125C}
set corner [expr {[info exists ::env(POWER_CORNER)] ? $::env(POWER_CORNER) : "typ"}]
if {![info exists corner_suffix($corner)]} {
  fail "unknown power corner $corner"
}
set suffix $corner_suffix($corner)
array set macro_masters {
  cda_channel {RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist}
  cda_top     {RM_IHPSG13_1P_512x64_c2_bm_bist}
}
read_lef $platform_dir/lef/sg13g2_tech.lef
read_lef $platform_dir/lef/sg13g2_stdcell.lef
read_liberty $platform_dir/lib/sg13g2_stdcell_$suffix.lib
foreach master $macro_masters($level) {
  read_lef $sram_dir/lef/$master.lef
  read_liberty $sram_dir/lib/${master}_$suffix.lib
}
if {$level eq "cda_top"} {
  need_file $::env(PARTITION_LEF)
  need_file $::env(PARTITION_LIB)
  read_lef $::env(PARTITION_LEF)
  read_liberty $::env(PARTITION_LIB)
}

# DESIGN
# The DEF only places the netlist that was simulated.
read_verilog $netlist
link_design $level
read_def -incremental $def
set block [ord::get_db_block]
set unplaced 0
set leaf_pins [llength [$block getBTerms]]
foreach inst [$block getInsts] {
  if {![$inst isPlaced]} {
    incr unplaced
  }
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
      incr leaf_pins
    }
  }
}
if {$unplaced > 0} {
  fail "$unplaced instances of $netlist are not placed by $def"
}

# CONSTRAINTS
set ::env(SIGNOFF_MODE) func
read_sdc $sdc
foreach clock [all_clocks] {
  puts [format "clock %-8s %7.3f ns" [get_name $clock] [get_property $clock period]]
}
set clock_period [get_property [get_clocks clk] period]

# PARASITICS
# Every SPEF entry must find its net or pin, or that net is left without load.
if {$spef ne ""} {
  sta::redirect_string_begin
  read_spef $spef
  set messages [sta::redirect_string_end]
  set unmatched [lsearch -all -inline -regexp [split $messages \n] {not found}]
  if {[llength $unmatched] > 0} {
    fail "[llength $unmatched] SPEF entries name nothing in the netlist, first: [lindex $unmatched 0]"
  }
  set parasitics "SPEF [file tail $spef]"
} else {
  source $platform_dir/setRC.tcl
  estimate_parasitics -placement
  set parasitics "placement estimate"
}

# The SAIF header must give the window that the harness was asked for, in
# case the window start was given in the wrong unit.
proc saif_duration_ns {path} {
  set in [open $path]
  set head [read $in 4096]
  close $in
  if {![regexp {\(TIMESCALE\s+([0-9.]+)\s*(fs|ps|ns|us)\)} $head -> scale unit] ||
      ![regexp {\(DURATION\s+([0-9.eE+]+)\)} $head -> duration]} {
    fail "no TIMESCALE or DURATION in the header of $path"
  }
  array set to_ns {fs 1e-6 ps 1e-3 ns 1.0 us 1e3}
  return [expr {$duration * $scale * $to_ns($unit)}]
}

# The clk period of an activity file, from the toggles of the first net named
# clk, which is the level's own clock port.
proc saif_clock_period_ns {path duration_ns} {
  set in [open $path]
  while {[gets $in line] >= 0} {
    if {[regexp {^\(clk \(.*\(TC ([0-9]+)\)\)$} $line -> toggles]} {
      close $in
      if {$toggles == 0} {
        fail "clk does not toggle in $path"
      }
      return [expr {2.0 * $duration_ns / $toggles}]
    }
  }
  close $in
  fail "no net clk in $path"
}

# Returns the number of pins that the file annotated.
proc read_activity {path scope} {
  sta::redirect_string_begin
  read_saif -scope $scope $path
  set messages [sta::redirect_string_end]
  if {![regexp {Annotated ([0-9]+) pin activities} $messages -> count]} {
    fail "no annotation count from read_saif of $path: [string trim $messages]"
  }
  return $count
}

# Cell power is the design total less the SRAMs and partitions, and is also
# summed by the unit that the first part of a flattened name gives.
proc block_power {block scene} {
  set sram 0.0
  set partition 0.0
  set units [dict create]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set master [$inst getMaster]
    set power [lindex [sta::instance_power [sta::find_instance $name] $scene] 3]
    if {[string match RM_IHPSG13_* [$master getName]]} {
      set sram [expr {$sram + $power}]
    } elseif {[$master isBlock]} {
      set partition [expr {$partition + $power}]
    } else {
      set unit other
      regexp {^(u_[a-z0-9_]+)\.} $name -> unit
      if {![dict exists $units $unit]} {
        dict set units $unit 0.0
      }
      dict set units $unit [expr {[dict get $units $unit] + $power}]
    }
  }
  set total [lindex [sta::design_power $scene] 3]
  return [list [expr {$total - $sram - $partition}] $sram $units]
}

# POWER
set scene [sta::cmd_scene]
set results {}
foreach state {full idle} {
  set duration [saif_duration_ns $activity($state)]
  if {abs($duration - $window_ns) > 0.01 * $window_ns} {
    fail "$activity($state) covers $duration ns, not the $window_ns ns window"
  }
  set simulated [saif_clock_period_ns $activity($state) $duration]
  if {abs($simulated - $clock_period) > 0.001 * $clock_period} {
    fail [format "%s activity has clk at %.3f ns, the constraints at %.3f ns" $state $simulated $clock_period]
  }
  foreach scope $scopes {
    set annotated [read_activity $activity($state) $scope]
    set share [expr {double($annotated) / $leaf_pins}]
    lassign [block_power $block $scene] cells sram units
    puts [format "%-5s %-28s cells %8.3f mW  SRAM %7.3f mW  annotated %6d of %6d pins (%.1f%%)" \
            $state $scope [expr {$cells * 1e3}] [expr {$sram * 1e3}] $annotated $leaf_pins [expr {100.0 * $share}]]
    if {$share < $min_annotated} {
      fail "$state activity annotates [format %.1f [expr {100.0 * $share}]]% of the pins of $scope"
    }
    if {!($cells > 0.0)} {
      fail "$state power of the cells of $scope is $cells W"
    }
    lappend results [list $state $scope $cells $sram]
    foreach {unit power} [lsort -stride 2 -index 1 -real -decreasing $units] {
      if {$power >= 1e-4} {
        puts [format "  unit  %-5s %-28s %-16s %7.3f mW" $state $scope $unit [expr {$power * 1e3}]]
      }
    }
  }
}
set out [open $result_file w]
foreach row $results {
  puts $out $row
}
close $out
puts "$level: [llength $results] figures from [$block getName] with the $parasitics"

# IDLE AGAINST FULL LOAD
# The top adds the figures that the partition's session wrote for its four
# instances.
if {$level ne "cda_top"} {
  exit 0
}
need_file $::env(PARTITION_RESULT)
set in [open $::env(PARTITION_RESULT)]
foreach line [split [read $in] \n] {
  if {[string trim $line] ne ""} {
    if {[llength $line] != 4} {
      fail "unreadable line in $::env(PARTITION_RESULT): $line"
    }
    lappend results $line
  }
}
close $in

foreach state {full idle} {
  set cell_sum($state) 0.0
  set sram_sum($state) 0.0
  set count($state) 0
}
foreach row $results {
  lassign $row state scope cells sram
  set cell_sum($state) [expr {$cell_sum($state) + $cells}]
  set sram_sum($state) [expr {$sram_sum($state) + $sram}]
  incr count($state)
}
foreach state {full idle} {
  if {$count($state) != 5} {
    fail "$count($state) $state figures, not the top and four partitions"
  }
}

set ratio [expr {$cell_sum(idle) / $cell_sum(full)}]
puts [format "full load  cells %8.3f mW  SRAM %7.3f mW" [expr {$cell_sum(full) * 1e3}] [expr {$sram_sum(full) * 1e3}]]
puts [format "idle       cells %8.3f mW  SRAM %7.3f mW" [expr {$cell_sum(idle) * 1e3}] [expr {$sram_sum(idle) * 1e3}]]
puts [format "idle/full  %.2f%% of cell power, limit %.0f%%" [expr {100.0 * $ratio}] [expr {100.0 * $idle_limit}]]
if {$ratio > $idle_limit} {
  fail [format "idle power is %.2f%% of full load, over the %.0f%% limit" [expr {100.0 * $ratio}] [expr {100.0 * $idle_limit}]]
}
puts "POWER PASS"
