source $::env(FLOW_DIR)/$::env(DESIGN)/settings.tcl
source $::env(FLOW_DIR)/platform.tcl
read_def $::env(DEF)

set block [ord::get_db_block]
set db [ord::get_db]

# EXTRA LOGIC
# Flops worth a fifth of the row area are stacked on the placed logic cells,
# which lifts either measure of utilization far past the limit.
set row_area 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_area [expr {$row_area + double([$box dx]) * [$box dy]}]
}
set master [$db findMaster sg13g2_sdfrbpq_1]
set count [expr {int(ceil(0.2 * $row_area / ([$master getWidth] * [$master getHeight])))}]

set anchors {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock] && [[$inst getMaster] getType] ne "CORE_SPACER"} {
    lappend anchors $inst
  }
}
for {set index 0} {$index < $count} {incr index} {
  set anchor [lindex $anchors [expr {$index % [llength $anchors]}]]
  set inst [odb::dbInst_create $block $master added_$index]
  $inst setLocation {*}[$anchor getLocation]
  $inst setOrient [$anchor getOrient]
  $inst setPlacementStatus PLACED
}
puts "$count flops added"

write_def $::env(BAD_DEF)
