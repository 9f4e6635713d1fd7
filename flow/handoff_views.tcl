source $::env(FLOW_DIR)/$::env(DESIGN)/settings.tcl
source $::env(FLOW_DIR)/platform.tcl
source $::env(FLOW_DIR)/common.tcl

set design $::env(DESIGN)
set target $::env(TARGET)
read_db $::env(RESULTS)/6_final.odb

# NETLISTS
if {$::env(VIEW) eq "netlist"} {
  write_verilog $target
  write_verilog -include_pwr_gnd $::env(TARGET_PG)
  exit
}

# ABSTRACT
# Every layer that the level draws on is blocked over the whole outline, and
# the supply pins stay open on their own layer.
if {$::env(VIEW) eq "lef"} {
  write_abstract_lef -bloat_occupied_layers $target
  exit
}

# TIMING VIEW
# One corner a session, from the constraints without their driving cells, as
# the partition's views are written. The corner's parasitics are read.
set view_sdc [file rootname $target].sdc
set source [open $::env(SDC)]
set sdc_out [open $view_sdc w]
foreach line [split [read $source] \n] {
  if {![string match "set_driving_cell*" [string trim $line]]} {
    puts $sdc_out $line
  }
}
close $source
close $sdc_out

read_constraints $view_sdc
set_propagated_clock [all_clocks]
read_spef $::env(SPEF)
write_timing_model -library_name ${design}_$cell_corner($corner) $target
file delete $view_sdc
