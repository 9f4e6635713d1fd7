source $::env(FLOW_DIR)/$::env(DESIGN)/settings.tcl
set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
read_lef $platform_dir/lef/sg13g2_tech.lef
read_lef $platform_dir/lef/sg13g2_stdcell.lef
foreach master $macro_masters {
  read_lef $sram_dir/lef/$master.lef
}
read_def $::env(DEF)

set block [ord::get_db_block]

# UNMIRROR AN SRAM
# The south SRAM turned to R0 has its pins on the die edge.
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [$inst getOrient] eq "MX"} {
    lassign [$inst getLocation] x y
    $inst setPlacementStatus PLACED
    $inst setOrient R0
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    break
  }
}

# CELL IN A HALO
# The first core cell moves to just below the pin edge of an SRAM on the
# north edge.
foreach macro [$block getInsts] {
  if {[[$macro getMaster] isBlock] && [$macro getOrient] eq "R0"} {
    set box [$macro getBBox]
    break
  }
}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setLocation [expr {[$box xMin] + 20000}] [expr {[$box yMin] - 5000}]
    break
  }
}

# PIN ON THE NORTH EDGE
set die [$block getDieArea]
set bpin [lindex [[$block findBTerm ch_en] getBPins] 0]
set box [lindex [$bpin getBoxes] 0]
set layer [$box getTechLayer]
set width [$box getDX]
odb::dbBox_destroy $box
odb::dbBox_create $bpin $layer 100000 [expr {[$die yMax] - 400}] [expr {100000 + $width}] [$die yMax]

# BROKEN CHAIN
# The first flop's SCD is found through the port buffer and any others that
# repair put on the way.
set net [[$block findBTerm scan_in\[3\]] getNet]
set broken 0
for {set depth 0} {$depth < 8 && !$broken} {incr depth} {
  set next ""
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] eq "SCD"} {
      $iterm disconnect
      set broken 1
    } elseif {[$iterm isInputSignal] && [[$iterm getInst] findITerm X] ne "NULL"} {
      set next [[[$iterm getInst] findITerm X] getNet]
    }
  }
  set net $next
  if {$net eq ""} {
    break
  }
}
if {!$broken} {
  error "no scan flop found behind scan_in\[3\]"
}

write_def $::env(BAD_DEF)
