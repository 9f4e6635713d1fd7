source $::env(FLOW_DIR)/$::env(DESIGN)/settings.tcl
source $::env(FLOW_DIR)/platform.tcl
source $::env(FLOW_DIR)/common.tcl

# LAYOUT AND PARASITICS
# The port delays count from the register nearest the tree's mean arrival,
# chosen while the constraints are read. Both corners are loaded so that the
# register is near the mean at each, and the parasitics go in first.
read_db $::env(RESULTS)/6_final.odb
read_spef -corner slow $::env(SPEF_SLOW)
read_spef -corner fast $::env(SPEF_FAST)

# CONSTRAINTS OF THE MODE
set ::clock_tree_built 1
read_constraints $::env(SDC)
set_propagated_clock [all_clocks]

# PLAIN SDC
# With two corners loaded the writer names the slow library on every driving
# cell, which a session at the fast corner cannot find, so that option is
# taken out.
set written $::env(TARGET).written
write_sdc -no_timestamp $written
set source [open $written]
set text [read $source]
close $source
set target [open $::env(TARGET) w]
puts -nonewline $target [regsub -all -- {-library \S+ } $text ""]
close $target
file delete $written
puts "handoff constraints $::env(DESIGN) $::env(SIGNOFF_MODE): done"
