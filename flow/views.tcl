source $::env(FLOW_DIR)/$::env(DESIGN)/settings.tcl
source $::env(FLOW_DIR)/platform.tcl
source $::env(FLOW_DIR)/common.tcl

# The view is timed without the slow driving cell on the clock port, which
# would otherwise count into every arc of the view at both corners.
set view_sdc $::env(RESULTS)/views/view.sdc
set source [open $::env(SDC)]
set target [open $view_sdc w]
foreach line [split [read $source] \n] {
  if {![string match "set_driving_cell*" [string trim $line]]} {
    puts $target $line
  }
}
close $source
close $target

read_db $::env(RESULTS)/$::env(VIEW_STAGE).odb
read_constraints $view_sdc
set_propagated_clock [all_clocks]
source $::platform_dir/setRC.tcl
set spef $::env(RESULTS)/$::env(VIEW_STAGE).spef
if {[file exists $spef]} {
  read_spef $spef
} else {
  estimate_parasitics -placement
}

write_timing_model -library_name cda_channel_$cell_corner($corner) \
  $::env(RESULTS)/views/cda_channel_$cell_corner($corner).lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $::env(RESULTS)/views/cda_channel.lef
}
