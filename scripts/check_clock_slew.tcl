source $::env(FLOW_DIR)/$::env(DESIGN)/settings.tcl
source $::env(FLOW_DIR)/platform.tcl
source $::env(FLOW_DIR)/common.tcl

set mode $::env(SIGNOFF_MODE)
set case "$::env(DESIGN) $mode $cell_corner($corner)"
set worst_count 10

foreach path [list $::env(LAYOUT) $::env(SDC) $::env(SPEF)] {
  if {![file readable $path]} {
    error "cannot read $path"
  }
}

# LAYOUT AND PARASITICS
if {[file extension $::env(LAYOUT)] eq ".odb"} {
  read_db $::env(LAYOUT)
} else {
  read_def $::env(LAYOUT)
}
set ::clock_tree_built 1
read_constraints $::env(SDC)
set_propagated_clock [all_clocks]
sta::redirect_string_begin
read_spef $::env(SPEF)
set messages [lsearch -all -inline -regexp [split [sta::redirect_string_end] \n] {(?i)warning|error|not found}]
if {[llength $messages] > 0} {
  error "the parasitics $::env(SPEF) do not fit the layout: [lindex $messages 0]"
}

# LIMITS
# The limits are taken from the constraints as the timer holds them, written
# back out, so that a value computed in the SDC is read as set. A limit on
# anything other than the design or a clock is not understood and stops the
# check, rather than being passed over.
set written [file rootname $::env(REPORT)].sdc
write_sdc -no_timestamp $written
set design_limit ""
set clock_limits [dict create]
set in [open $written]
foreach line [split [read $in] \n] {
  if {![string match set_max_transition* $line]} {
    continue
  }
  if {[regexp {^set_max_transition\s+([0-9.eE+-]+)\s+\[current_design\]\s*$} $line -> value]} {
    set design_limit [expr {$design_limit eq "" ? $value : min($design_limit, $value)}]
  } elseif {[regexp {^set_max_transition\s+-clock_path\s+(?:-(?:rise|fall)\s+)?([0-9.eE+-]+)\s+\[get_clocks\s+\{?([^\]\}]+)\}?\]\s*$} \
              $line -> value names]} {
    foreach name $names {
      set previous [expr {[dict exists $clock_limits $name] ? [dict get $clock_limits $name] : $value}]
      dict set clock_limits $name [expr {min($previous, $value)}]
    }
  } else {
    close $in
    error "max transition not understood: $line"
  }
}
close $in
if {$design_limit eq "" && [dict size $clock_limits] == 0} {
  error "the constraints of mode $mode set no max transition"
}

proc limit_of {clock_names} {
  set limit $::design_limit
  foreach name $clock_names {
    if {[dict exists $::clock_limits $name]} {
      set value [dict get $::clock_limits $name]
      set limit [expr {$limit eq "" ? $value : min($limit, $value)}]
    }
  }
  return $limit
}

# CLOCK TREES
# Each clock is followed from its sources over every net that it reaches. A
# cell whose output still carries a clock (buffer, inverter, clock gate, mux)
# passes it on, and the search stops at register, latch, SRAM and partition
# clock pins. Every pin on those nets, drivers and loads, is measured.
set pins [dict create]
set sinks 0
foreach clock [all_clocks] {
  set clock_name [get_name $clock]
  if {[llength [get_property $clock sources]] == 0} {
    puts "clock $clock_name: virtual, no tree"
    continue
  }
  set queue {}
  foreach source [get_property $clock sources] {
    dict lappend pins [get_full_name $source] $clock_name
    lappend queue [get_nets -quiet -of_objects $source]
  }
  set seen [dict create]
  set clock_pins 0
  while {[llength $queue] > 0} {
    set queue [lassign $queue net]
    if {$net eq "" || [dict exists $seen [get_full_name $net]]} {
      continue
    }
    dict set seen [get_full_name $net] 1
    foreach pin [get_pins -quiet -of_objects $net] {
      set name [get_full_name $pin]
      if {![dict exists $pins $name] || $clock_name ni [dict get $pins $name]} {
        dict lappend pins $name $clock_name
        incr clock_pins
      }
      if {[get_property $pin direction] ne "input"} {
        continue
      }
      set passed 0
      foreach output [get_pins -quiet -of_objects [get_cells -of_objects $pin] -filter "direction == output"] {
        if {[llength [get_property $output clocks]] > 0} {
          lappend queue [get_nets -quiet -of_objects $output]
          set passed 1
        }
      }
      if {!$passed} {
        incr sinks
      }
    }
  }
  if {$clock_pins == 0} {
    error "clock $clock_name reaches no pin"
  }
  puts "clock $clock_name: $clock_pins pins"
}
if {$sinks == 0} {
  error "no clock reaches a register, latch, SRAM or partition"
}

# SLEW
# The worst of rise and fall at this corner, with the tree as built.
set rows {}
set over {}
set unlimited {}
dict for {name clock_names} $pins {
  set pin [get_pins -quiet $name]
  if {$pin eq ""} {
    set pin [get_ports $name]
  }
  set slew [get_property $pin slew_max]
  if {$slew eq "" || ![string is double $slew]} {
    error "no slew at $name"
  }
  set limit [limit_of $clock_names]
  if {$limit eq ""} {
    lappend unlimited $name
    continue
  }
  set master ""
  if {![get_property $pin is_port]} {
    set master [get_property [get_cells -of_objects $pin] ref_name]
  }
  set row [list $slew $limit $name $master [join $clock_names ,]]
  lappend rows $row
  if {$slew > $limit} {
    lappend over $row
  }
}
if {[llength $unlimited] > 0} {
  error "[llength $unlimited] clock pins have no limit in mode $mode, first [lindex $unlimited 0]"
}

# REPORT
set rows [lsort -real -decreasing -index 0 $rows]
lassign [lindex $rows 0] worst worst_limit worst_pin
set verdict [expr {[llength $over] == 0 ? "PASS" : "FAIL"}]
set summary [format "%s  %s: %d pins, %d sinks, worst %.3f ns at %s, limit %.3f ns, %d over" \
  $verdict $case [llength $rows] $sinks $worst $worst_pin $worst_limit [llength $over]]
set out [open $::env(REPORT) w]
puts $out $summary
puts $out [format "      %8s %8s  %-20s %-8s %s" slew_ns limit_ns cell clocks pin]
foreach row [lrange $rows 0 [expr {$worst_count - 1}]] {
  lassign $row slew limit name master clock_names
  puts $out [format "      %8.3f %8.3f  %-20s %-8s %s" $slew $limit $master $clock_names $name]
}
puts $out "      layout $::env(LAYOUT)"
puts $out "      constraints $::env(SDC), parasitics $::env(SPEF)"
close $out

# Every pin measured, for a look at one branch
set listing [open [file rootname $::env(REPORT)].pins w]
foreach row $rows {
  lassign $row slew limit name master clock_names
  puts $listing [format "%.3f %.3f %s %s %s" $slew $limit $master $clock_names $name]
}
close $listing
puts $summary
