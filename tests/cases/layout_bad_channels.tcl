source $::env(FLOW_DIR)/$::env(DESIGN)/settings.tcl
source $::env(FLOW_DIR)/platform.tcl
read_def $::env(DEF)

set block [ord::get_db_block]
set grid [[ord::get_db_tech] getManufacturingGrid]

# NARROW CHANNEL
# Of the SRAMs side by side, the east one moves west to leave 20 um.
set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [[$inst getMaster] getName] ne $partition_master} {
    lappend srams [list [[$inst getBBox] xMin] $inst]
  }
}
set srams [lmap pair [lsort -integer -index 0 $srams] {lindex $pair 1}]
set moved ""
foreach west [lrange $srams 0 end-1] {
  foreach east [lrange $srams [expr {[lsearch $srams $west] + 1}] end] {
    set a [$west getBBox]
    set b [$east getBBox]
    set facing [expr {min([$a yMax], [$b yMax]) > max([$a yMin], [$b yMin])}]
    if {$facing && [$b xMin] - [$a xMax] > 20000} {
      lassign [$east getLocation] x y
      set shift [expr {([$b xMin] - [$a xMax] - 20000) / $grid * $grid}]
      $east setPlacementStatus PLACED
      $east setLocation [expr {$x - $shift}] $y
      $east setPlacementStatus FIRM
      set moved "[$east getName] moved [expr {$shift / 1000.0}] um west towards [$west getName]"
      break
    }
  }
  if {$moved ne ""} {
    break
  }
}
if {$moved eq ""} {
  error "no two SRAMs face each other more than 20 um apart"
}
puts $moved

write_def $::env(BAD_DEF)
