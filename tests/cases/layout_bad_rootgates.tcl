source $::env(FLOW_DIR)/$::env(DESIGN)/settings.tcl
source $::env(FLOW_DIR)/platform.tcl
read_def $::env(DEF)

set block [ord::get_db_block]
set core [$block getCoreArea]

# GATE LEFT IN THE CORE
# The first clock gate that root_clock_gates names goes to the middle of the
# core, as the placer would leave it. Its wires and parasitics stay as they
# were.
set gate ""
foreach inst [$block getInsts] {
  if {[$inst findITerm CLK] eq "NULL" || [$inst findITerm GCLK] eq "NULL"} {
    continue
  }
  foreach pattern $root_clock_gates {
    if {$gate eq "" && [string match $pattern [$inst getName]]} {
      set gate $inst
    }
  }
}
if {$gate eq ""} {
  error "no clock gate matches $root_clock_gates"
}
set x [expr {([$core xMin] + [$core xMax]) / 2}]
set y [expr {([$core yMin] + [$core yMax]) / 2}]

# BESIDE FAR LOGIC
# At the top the middle of the core lies inside a partition, away from every
# spare group and decap square, which would fail those items as well. There
# the gate goes onto a logic cell of the spine between one and two times
# GATE_DISTANCE (um) from the clock pin instead.
if {[info exists ::env(GATE_DISTANCE)]} {
  set dbu [$block getDbUnitsPerMicron]
  set near [expr {$::env(GATE_DISTANCE) * $dbu}]
  set pin_box [lindex [[lindex [[$block findBTerm $clock_port] getBPins] 0] getBoxes] 0]
  set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  set target ""
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE" || [string match spare_* [$inst getName]]
        || [string match sg13g2_decap_* [$master getName]] || ![$inst isPlaced]} {
      continue
    }
    lassign [$inst getLocation] cell_x cell_y
    set distance [expr {abs($cell_x - $pin_x) + abs($cell_y - $pin_y)}]
    if {$distance > $near && $distance < 2 * $near} {
      set target $inst
      set x $cell_x
      set y $cell_y
      break
    }
  }
  if {$target eq ""} {
    error "no logic cell lies $::env(GATE_DISTANCE) to [expr {2 * $::env(GATE_DISTANCE)}] um from $clock_port"
  }
  puts "beside [$target getName]"
}
$gate setPlacementStatus PLACED
$gate setLocation $x $y
puts "[$gate getName] moved to [expr {$x / 1000.0}] [expr {$y / 1000.0}]"

write_def $::env(BAD_DEF)
