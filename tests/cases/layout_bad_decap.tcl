source $::env(FLOW_DIR)/$::env(DESIGN)/settings.tcl
source $::env(FLOW_DIR)/platform.tcl
read_def $::env(DEF)

set block [ord::get_db_block]
set core [$block getCoreArea]

# DECAP REMOVED
# The decap goes from a 200 um square around the 100 um square with the most
# logic cells, so at least one whole square of any 100 um grid is left bare.
set tile 100000
array set counts {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE"} {
    continue
  }
  lassign [$inst getLocation] x y
  set key [expr {($x - [$core xMin]) / $tile}],[expr {($y - [$core yMin]) / $tile}]
  set counts($key) [expr {[info exists counts($key)] ? $counts($key) + 1 : 1}]
}
set busiest ""
foreach key [array names counts] {
  if {$busiest eq "" || $counts($key) > $counts($busiest)} {
    set busiest $key
  }
}
lassign [split $busiest ,] column row
set x0 [expr {[$core xMin] + $column * $tile - $tile / 2}]
set y0 [expr {[$core yMin] + $row * $tile - $tile / 2}]
set removed 0
foreach inst [$block getInsts] {
  if {![string match sg13g2_decap_* [[$inst getMaster] getName]]} {
    continue
  }
  set box [$inst getBBox]
  if {[$box xMax] > $x0 && [$box xMin] < $x0 + 2 * $tile && [$box yMax] > $y0 && [$box yMin] < $y0 + 2 * $tile} {
    odb::dbInst_destroy $inst
    incr removed
  }
}
puts "$removed decap cells removed around [expr {$x0 / 1000}] [expr {$y0 / 1000}] um"

write_def $::env(BAD_DEF)
