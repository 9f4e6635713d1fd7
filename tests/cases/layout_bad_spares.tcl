source $::env(FLOW_DIR)/$::env(DESIGN)/settings.tcl
source $::env(FLOW_DIR)/platform.tcl
read_def $::env(DEF)

set block [ord::get_db_block]
set core [$block getCoreArea]

# STRAY CELL
# One logic cell moves to the core corner farthest from every spare cell.
# Fixed and firm cells (the grade's reset tree) cannot move, so the first
# placed one is taken.
set spares {}
set cell ""
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]]} {
    lappend spares [$inst getLocation]
  } elseif {$cell eq "" && ![[$inst getMaster] isBlock] && [[$inst getMaster] getType] eq "CORE"
            && [$inst getPlacementStatus] eq "PLACED"} {
    set cell $inst
  }
}
if {[llength $spares] == 0 || $cell eq ""} {
  error "found [llength $spares] spare cells and no logic cell to move"
}
set inset 10000
set farthest -1
foreach x [list [expr {[$core xMin] + $inset}] [expr {[$core xMax] - $inset}]] {
  foreach y [list [expr {[$core yMin] + $inset}] [expr {[$core yMax] - $inset}]] {
    set least ""
    foreach spare $spares {
      set distance [expr {hypot([lindex $spare 0] - $x, [lindex $spare 1] - $y)}]
      if {$least eq "" || $distance < $least} {
        set least $distance
      }
    }
    if {$least > $farthest} {
      set farthest $least
      set corner [list $x $y]
    }
  }
}
$cell setLocation {*}$corner
puts "[$cell getName] moved to $corner, [expr {round($farthest / 1000.0)}] um from the nearest spare"

write_def $::env(BAD_DEF)
