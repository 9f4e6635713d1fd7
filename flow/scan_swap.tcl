source $::env(FLOW_DIR)/$::env(DESIGN)/settings.tcl
source $::env(FLOW_DIR)/platform.tcl
source $::env(FLOW_DIR)/common.tcl

load_design 2_1_floorplan

set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]

# SWAP FLOPS
# A scan flop has the plain flop's pins plus SCD and SCE, so each flop is
# rebuilt under its own name on the same nets. SCE joins scan_en now. SCD
# takes the flop's own Q until the chains are stitched after global
# placement, so the pin is timed and pulls on no other cell meanwhile.
set swapped 0
set exempt 0
foreach inst [$block getInsts] {
  set plain [[$inst getMaster] getName]
  if {![dict exists $scan_map $plain]} {
    continue
  }
  set clock [clock_root [$inst findITerm CLK]]
  if {$clock in $scan_exempt_clocks} {
    incr exempt
    continue
  }
  if {![dict exists $scan_chain_count $clock]} {
    error "flop [$inst getName] is clocked from '$clock', which has no scan chain"
  }
  set name [$inst getName]
  set connections {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
      lappend connections [[$iterm getMTerm] getName] $net
    }
  }
  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block [$db findMaster [dict get $scan_map $plain]] $name]
  dict for {pin net} $connections {
    [$scan_inst findITerm $pin] connect $net
  }
  [$scan_inst findITerm SCE] connect $scan_enable
  set q [$scan_inst findITerm Q]
  if {[$q getNet] eq "NULL"} {
    $q connect [odb::dbNet_create $block ${name}_q]
  }
  [$scan_inst findITerm SCD] connect [$q getNet]
  incr swapped
}
puts "scan flops: $swapped, left as they are on [join $scan_exempt_clocks {, }]: $exempt"

write_checkpoint 2_2_scan_swap
