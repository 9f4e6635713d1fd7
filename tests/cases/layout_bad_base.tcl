source $::env(FLOW_DIR)/$::env(DESIGN)/settings.tcl
source $::env(FLOW_DIR)/platform.tcl
read_def $::env(DEF)

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# SPARE GROUPS
# One group in each 60 um square that holds logic, placed on the logic cell
# nearest the square's centre, so no cell lies more than 85 um from a group
# before legalization moves them.
set square [expr {60 * $dbu}]
array set nearest {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] eq "CORE_SPACER"} {
    continue
  }
  lassign [$inst getLocation] x y
  set column [expr {($x - [$core xMin]) / $square}]
  set row [expr {($y - [$core yMin]) / $square}]
  set distance [expr {hypot($x - [$core xMin] - ($column + 0.5) * $square,
                            $y - [$core yMin] - ($row + 0.5) * $square)}]
  if {![info exists nearest($column,$row)] || $distance < [lindex $nearest($column,$row) 0]} {
    set nearest($column,$row) [list $distance $x $y]
  }
}

# Every input goes to the group's own tie cells as in the flow, since the
# check counts a spare only while it stays on them.
set group_cells {tielo sg13g2_tielo tiehi sg13g2_tiehi flop sg13g2_sdfrbpq_1 nand sg13g2_nand2_1
                 nor sg13g2_nor2_1 inv sg13g2_inv_1}
set group 0
foreach key [lsort -dictionary [array names nearest]] {
  lassign $nearest($key) distance x y
  set low [odb::dbNet_create $block spare_g${group}_lo]
  set high [odb::dbNet_create $block spare_g${group}_hi]
  foreach {role name} $group_cells {
    set inst [odb::dbInst_create $block [$db findMaster $name] spare_g${group}_$role]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    foreach iterm [$inst getITerms] {
      set pin [[$iterm getMTerm] getName]
      if {$pin in {L_LO} || ([$iterm isInputSignal] && $pin ne "RESET_B")} {
        $iterm connect $low
      } elseif {$pin in {L_HI RESET_B}} {
        $iterm connect $high
      }
    }
  }
  incr group
}
puts "$group spare groups added"
detailed_placement

# DECAP
filler_placement {sg13g2_decap_8 sg13g2_decap_4 sg13g2_fill_2 sg13g2_fill_1}

write_def $::env(BAD_DEF)
