lassign $argv design sdc_file out_dir file_list
set parameters [lrange $argv 4 end]
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set corner slow_1p08V_125C

# LIBRARIES
# The standard cells come first because they set the units, and the SRAMs last.
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_$corner.lib

# The partition is a black box at the top. Once its layout has written a
# timing view, the top is built against that view instead of guessed times.
set channel_views build/cda_channel/views
if {[info exists ::env(CHANNEL_VIEWS)]} {
    set channel_views $::env(CHANNEL_VIEWS)
}
set channel_lib $channel_views/cda_channel_$corner.lib
if {$design eq "cda_top" && [file exists $channel_lib]} {
    read_liberty $channel_lib
}

set srams {
    RM_IHPSG13_1P_512x32_c2_bm_bist
    RM_IHPSG13_2P_256x32_c2_bm_bist
    RM_IHPSG13_1P_512x64_c2_bm_bist
}
foreach sram $srams {
    read_liberty $kit/sg13g2_sram/lib/${sram}_$corner.lib
}

# Without the technology LEF the wires come from the library's wire load model,
# which more than doubles the load of a large block.
read_lef $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef

# Scan flops are left for the scan swap after the floorplan, so that every
# register maps to a plain flop that the swap can find.
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_sdfrbp*}
set_tie_cells -high {sg13g2_tiehi L_HI} -low {sg13g2_tielo L_LO} -per_port
set_thread_count 4

# REGISTERS
# Registers keep their names and their polarity, and constant or equal ones
# stay, so that equivalence and the RTL comparison can pair them one to one.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers
if {$design eq "cda_top"} {
    set_reset_inputs {rst_n reg_rst_n trst_n}
} else {
    set_reset_inputs rst_n
}

# SOURCES
set sources {}
foreach line [split [string trim [read [set list [open $file_list]]]] \n] {
    lappend sources $line
}
close $list
set read_options [list -top $design -ignore_assertions]
foreach parameter $parameters {
    lappend read_options -parameter $parameter
}
if {$design eq "cda_top"} {
    lappend read_options -blackbox cda_channel
}
read_rtl {*}$read_options {*}$sources
link_design

# Instantiated clock gates stay as written, also one whose enable is constant.
set gates [get_cells -hierarchical -filter "ref_name == sg13g2_slgcp_1"]
if {[llength $gates]} {
    set_dont_touch $gates
}

# CONSTRAINTS
read_sdc -read_dir /opt/signoff $sdc_file

# SYNTHESIS
synthesize -stages $out_dir/stages

# REPORTS
report_results > $out_dir/synth_results.txt
report_cell_usage > $out_dir/synth_stat.txt
report_estimate > $out_dir/synth_estimate.txt
report_checks -path_count 10 > $out_dir/synth_paths.txt
report_memories > $out_dir/synth_memories.txt

write_netlist $out_dir/1_synth.v
