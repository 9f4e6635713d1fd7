source $::env(FLOW_DIR)/$::env(DESIGN)/settings.tcl
source $::env(FLOW_DIR)/platform.tcl
read_def $::env(DEF)

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set die [$block getDieArea]

# Four pins on the south edge each get one fault.
set south {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND} || [$bterm getName] eq $clock_port} {
    continue
  }
  set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
  if {[$box yMin] == [$die yMin]} {
    lappend south $bterm
  }
}
if {[llength $south] < 4} {
  error "only [llength $south] signal pins on the south edge"
}

proc reshape {bterm layer x0 y0 x1 y1} {
  set bpin [lindex [$bterm getBPins] 0]
  odb::dbBox_destroy [lindex [$bpin getBoxes] 0]
  odb::dbBox_create $bpin [[ord::get_db_tech] findLayer $layer] $x0 $y0 $x1 $y1
  puts "[$bterm getName] now on $layer at [expr {$x0 / 1000.0}] [expr {$y0 / 1000.0}]"
}

proc shape {bterm} {
  set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
  return [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# NORTH EDGE
set pin [lindex $south 0]
lassign [shape $pin] layer x0 y0 x1 y1
reshape $pin $layer $x0 [expr {[$die yMax] - ($y1 - $y0)}] $x1 [$die yMax]

# HORIZONTAL LAYER ON THE SOUTH EDGE
set pin [lindex $south 1]
lassign [shape $pin] layer x0 y0 x1 y1
reshape $pin [lindex $pin_layers_horizontal 0] $x0 $y0 $x1 $y1

# IN THE CORNER
set pin [lindex $south 2]
lassign [shape $pin] layer x0 y0 x1 y1
reshape $pin $layer [expr {[$die xMin] + 5000}] $y0 [expr {[$die xMin] + 5000 + $x1 - $x0}] $y1

# OFF THE GRID
set pin [lindex $south 3]
lassign [shape $pin] layer x0 y0 x1 y1
reshape $pin $layer [expr {$x0 + 2}] $y0 [expr {$x1 + 2}] $y1

write_def $::env(BAD_DEF)
