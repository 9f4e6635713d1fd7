# Read the constraints and stop on any command that matched no object, since
# such a line silently leaves its paths untimed or unbounded.
proc read_constraints {sdc} {
  sta::redirect_string_begin
  read_sdc $sdc
  set messages [sta::redirect_string_end]
  puts -nonewline $messages
  set unmatched [lsearch -all -inline -regexp [split $messages \n] {not found|does nothing}]
  if {[llength $unmatched] > 0} {
    error "[llength $unmatched] constraint(s) in $sdc match nothing"
  }
}

proc check_constrained {report} {
  check_setup -verbose -unconstrained_endpoints -no_clock > $report
  if {[file size $report] > 0} {
    puts [read [open $report]]
    error "unconstrained endpoints or unclocked registers, see $report"
  }
}

proc check_supplies {} {
  set block [ord::get_db_block]
  set open {}
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {($type eq "POWER" || $type eq "GROUND") && [$iterm getNet] eq "NULL"} {
        lappend open "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  if {[llength $open] > 0} {
    error "[llength $open] supply pins unconnected, first: [lrange $open 0 4]"
  }
}

# Macros must sit inside the core on the manufacturing grid, fixed and apart.
proc check_macros {} {
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set grid [$tech getManufacturingGrid]
  set core [$block getCoreArea]
  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend macros $inst
    }
  }
  set faults {}
  foreach inst $macros {
    set box [$inst getBBox]
    set name [$inst getName]
    if {[$inst getPlacementStatus] ne "FIRM" && [$inst getPlacementStatus] ne "LOCKED"} {
      lappend faults "$name is not fixed"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
        [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      lappend faults "$name lies outside the core"
    }
    lassign [$inst getOrigin] x y
    if {$x % $grid != 0 || $y % $grid != 0} {
      lappend faults "$name is off the manufacturing grid"
    }
    foreach other $macros {
      if {$other eq $inst || [$other getName] < $name} {
        continue
      }
      set obox [$other getBBox]
      if {[$box xMin] < [$obox xMax] && [$obox xMin] < [$box xMax] &&
          [$box yMin] < [$obox yMax] && [$obox yMin] < [$box yMax]} {
        lappend faults "$name overlaps [$other getName]"
      }
    }
  }
  if {[llength $faults] > 0} {
    error "illegal macro placement: [join $faults {; }]"
  }
  return [llength $macros]
}

proc write_checkpoint {name} {
  set path $::env(RESULTS)/$name
  write_db $path.odb
  write_def $path.def
}

# Checkpoints from the clock tree on are timed with propagated clocks, and
# the port delays then count from the registers' mean clock arrival, as
# sign-off times them.
proc load_design {checkpoint} {
  read_db $::env(RESULTS)/$checkpoint.odb
  set ::clock_tree_built [expr {[string index $checkpoint 0] >= 4}]
  read_constraints $::env(SDC)
  if {$::clock_tree_built} {
    set_propagated_clock [all_clocks]
  }
  source $::platform_dir/setRC.tcl
  set_routing_layers -signal $::min_signal_layer-$::max_signal_layer
}

# A level that sets input_hold_extra repairs hold on the listed inputs as if
# their data came that much earlier than the SDC's minimum input delay. Only
# the repair reads it; the SDC and sign-off keep the specification's budget.
proc widen_input_hold {} {
  if {![info exists ::input_hold_extra]} {
    return
  }
  set_input_delay {*}[at_mean_arrival $::input_hold_clock] -min [expr {-$::input_hold_extra}] \
    [get_ports $::input_hold_ports]
}

# The platform's RC script gives the cut layers a tenth of the resistance that
# the kit's technology LEF gives them (2 ohms a Via1 cut against 20), for its
# wire estimates, and the database keeps that value, so extraction would read
# it too. This puts the LEF's values back on every cut layer that has one.
proc use_kit_cut_resistance {} {
  set source [open $::platform_dir/lef/sg13g2_tech.lef]
  set layer ""
  set type ""
  set count 0
  foreach line [split [read $source] \n] {
    if {[regexp {^\s*LAYER\s+(\S+)\s*$} $line -> name]} {
      set layer $name
      set type ""
    } elseif {[regexp {^\s*TYPE\s+(\S+)\s*;} $line -> name]} {
      set type $name
    } elseif {[regexp {^\s*RESISTANCE\s+([0-9.eE+-]+)\s*;} $line -> ohms] && $type eq "CUT"} {
      [[ord::get_db_tech] findLayer $layer] setResistance $ohms
      incr count
    } elseif {[regexp {^\s*END\s} $line]} {
      set layer ""
      set type ""
    }
  }
  close $source
  if {!$count} {
    error "the technology LEF gives no cut layer a resistance"
  }
  puts "Cut resistance: $count cut layers from the technology LEF"
}

proc um {value} {
  return [expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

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

# A level that sets input_gate_diodes puts a diode beside every gate on the net
# of an input port, after each repair that can add or move such a gate. The
# level's own routes see none of the wire that will reach the pin from
# outside, and on a merged top that wire charges the gate before the outer
# diode joins the net on every layer.
proc protect_input_gates {} {
  if {![info exists ::input_gate_diodes] || !$::input_gate_diodes} {
    return
  }
  set block [ord::get_db_block]
  set diode [[ord::get_db] findMaster $::antenna_cell]
  set reach [um $::input_gate_diode_reach]
  set index 0
  set added 0
  set gates 0
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    set guards {}
    set sinks {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$inst getMaster] eq $diode} {
        lappend guards [$inst getLocation]
      } elseif {[$iterm isInputSignal]} {
        lappend sinks $inst
      }
    }
    foreach inst $sinks {
      incr gates
      lassign [$inst getLocation] x y
      set guarded 0
      foreach place $guards {
        lassign $place gx gy
        if {abs($gx - $x) + abs($gy - $y) <= $reach} {
          set guarded 1
        }
      }
      if {$guarded} {
        continue
      }
      while {[$block findInst input_diode_$index] ne "NULL"} {
        incr index
      }
      set cell [odb::dbInst_create $block $diode input_diode_$index]
      $cell setLocation $x $y
      $cell setPlacementStatus PLACED
      set kept [$net isDoNotTouch]
      $net setDoNotTouch 0
      [$cell findITerm A] connect $net
      $net setDoNotTouch $kept
      lappend guards [list $x $y]
      incr added
    }
  }
  puts "input gate diodes: $added added, $gates gates on input nets"
}
