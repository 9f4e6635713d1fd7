source $::env(FLOW_DIR)/$::env(DESIGN)/settings.tcl
source $::env(FLOW_DIR)/platform.tcl
read_def $::env(DEF)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set reach [expr {100.0 * $dbu}]

# GROUPS AND LOGIC
array set group_box {}
array set group_gates {}
set logic {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [string match sg13g2_decap_* [$master getName]]
      || [$master getType] in {CORE_SPACER CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST}} {
    continue
  }
  set box [$inst getBBox]
  if {![regexp {^spare_g([0-9]+)_} [$inst getName] -> group]} {
    lappend logic [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}] $inst]
    continue
  }
  if {[info exists group_box($group)]} {
    lassign $group_box($group) x0 y0 x1 y1
    set group_box($group) [list [expr {min($x0, [$box xMin])}] [expr {min($y0, [$box yMin])}] \
                                [expr {max($x1, [$box xMax])}] [expr {max($y1, [$box yMax])}]]
  } else {
    set group_box($group) [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    set group_gates($group) {}
  }
  set inputs 0
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getSigType] ni {POWER GROUND}} {
      incr inputs
    }
  }
  if {$inputs > 0 && [$master findMTerm SCD] eq "NULL"} {
    lappend group_gates($group) $inst
  }
}
if {[array size group_box] == 0} {
  error "$::env(DEF) holds no spare groups"
}

# WIDEST HOLE
# Each logic cell's nearest and second nearest group, searched two squares of
# the reach around it. The group to use up is the one whose cells then lie
# farthest from the next group.
array set bins {}
foreach group [array names group_box] {
  lassign $group_box($group) x0 y0 x1 y1
  set x [expr {($x0 + $x1) / 2.0}]
  set y [expr {($y0 + $y1) / 2.0}]
  lappend bins([expr {int(floor($x / $reach))}],[expr {int(floor($y / $reach))}]) [list $x $y $group]
}
array set hole {}
foreach cell $logic {
  lassign $cell x y inst
  set column [expr {int(floor($x / $reach))}]
  set row [expr {int(floor($y / $reach))}]
  set first ""
  set second ""
  set nearest ""
  for {set i -2} {$i <= 2} {incr i} {
    for {set j -2} {$j <= 2} {incr j} {
      set key [expr {$column + $i}],[expr {$row + $j}]
      if {![info exists bins($key)]} {
        continue
      }
      foreach centre $bins($key) {
        lassign $centre gx gy group
        set distance [expr {hypot($gx - $x, $gy - $y)}]
        if {$first eq "" || $distance < $first} {
          set second $first
          set first $distance
          set nearest $group
        } elseif {$second eq "" || $distance < $second} {
          set second $distance
        }
      }
    }
  }
  if {$nearest eq ""} {
    continue
  }
  if {$second eq ""} {
    set second [expr {2.5 * $reach}]
  }
  if {![info exists hole($nearest)] || $second > [lindex $hole($nearest) 0]} {
    set hole($nearest) [list $second $inst]
  }
}
set chosen ""
foreach group [array names hole] {
  if {[llength $group_gates($group)] > 0 && ($chosen eq "" || [lindex $hole($group) 0] > [lindex $hole($chosen) 0])} {
    set chosen $group
  }
}
if {$chosen eq "" || [lindex $hole($chosen) 0] <= $reach} {
  error "no spare group leaves a cell beyond [expr {$reach / $dbu}] um once it is used up"
}
lassign $hole($chosen) distance stranded

# GATES WIRED IN
# Every input of the group's gates moves to the net that the stranded cell
# drives, or to any signal net of it. The flop stays on its ties.
set target ""
foreach iterm [$stranded getITerms] {
  if {[$iterm getNet] ne "NULL" && [$iterm getSigType] ni {POWER GROUND}} {
    set target [$iterm getNet]
    if {[$iterm isOutputSignal]} {
      break
    }
  }
}
if {$target eq ""} {
  error "[$stranded getName] is on no signal net"
}
foreach gate $group_gates($chosen) {
  foreach iterm [$gate getITerms] {
    if {[$iterm isInputSignal] && [$iterm getSigType] ni {POWER GROUND}} {
      $iterm disconnect
      $iterm connect $target
    }
  }
}
puts [format "spare_g%s: %d gates wired to %s, so %s lies %.1f um from the next group" $chosen \
  [llength $group_gates($chosen)] [$target getName] [$stranded getName] [expr {$distance / $dbu}]]

write_def $::env(BAD_DEF)
