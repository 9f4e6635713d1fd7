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
$gate setPlacementStatus PLACED
$gate setLocation $x $y
puts "[$gate getName] moved to [expr {$x / 1000.0}] [expr {$y / 1000.0}]"

write_def $::env(BAD_DEF)
