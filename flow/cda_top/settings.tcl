set design cda_top

# LIBRARIES
set macro_masters {RM_IHPSG13_1P_512x64_c2_bm_bist}
set partition_lefs [list $::env(CHANNEL_VIEWS)/cda_channel.lef]
set partition_libs [list $::env(CHANNEL_VIEWS)/cda_channel_slow_1p08V_125C.lib]

# FLOORPLAN
set target_utilization 0.52           ;# of the spine, outside the partitions
set cell_growth 0.20
set core_margin 2.0
set row_site CoreSite
set partition_master cda_channel
set partition_gap 40.0
set partition_halo 5.0
set spine_clearance 160.0             ;# the spine buses pass the dump SRAMs above them or on Metal5
set dump_sram_cells {RM_IHPSG13_1P_512x64_*}
set dump_sram_gap 80.0                ;# the clock and reset pins enter between the two SRAMs
set macro_halo 10.0
set analysis_cells {u_analysis.*}
set analysis_region_width 600.0      ;# um east of the dump SRAMs

# PINS
set keep_port_nets 1
set pin_layers_vertical {Metal2 Metal4}
set pin_layers_horizontal {Metal3 Metal5}
set clock_port clk
set west_ports {smp_valid smp_i* smp_q*}
set pin_corner_keepout 20.0

# ROUTING
set min_signal_layer Metal2
set max_signal_layer TopMetal1

# POWER GRID
set supply_pins_layer TopMetal2
set rail_width 0.44
set strap_tm1_width 4.0
set strap_tm1_pitch 75.6
set strap_tm2_width 6.0
set strap_tm2_pitch 100.0
set sram_strap_width 2.0
set sram_strap_pitch 25.2
set supply_taps 6                     ;# TopMetal2 feed points per rail along the die

# SCAN
# Chain k runs through chain k of every partition with a lockup latch after
# each, then through the top's own clk flops. The TAP on tck is not scanned.
set scan_chain_count {clk 8 reg_clk 1}
set scan_exempt_clocks {tck}
set scan_map {
  sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
  sg13g2_dfrbp_1  sg13g2_sdfrbp_1
  sg13g2_dfrbp_2  sg13g2_sdfrbp_2
}
set sync_first_stage_regexp {\.stage1(\[[0-9]+\])?(\$|$)}
set lockup_latch sg13g2_dllrq_1

# PLACEMENT
set place_density 0.40                ;# spreads the collector and store, whose buses crowd the middle of the spine

# SPARES AND DECAP
set spare_reach 80.0                  ;# leaves 20 um of the 100 um target to legalization
set spare_row_step 20.0               ;# the routed repair buffers long spine wires in empty rows
set decap_cell sg13g2_decap_8
set decap_share 0.04                  ;# of logic cell area, over the 3% target

# CLOCK TREE
set cts_root_buffer sg13g2_buf_16
set cts_buffers {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set cts_cluster_size 8                ;# Liberty's fanout limit binds the leaves
set cts_cluster_diameter 60.0
set cts_max_skew 0.15

# TIMING REPAIR
set setup_margin 0.30                 ;# sign-off reads the routed wires about 0.2 ns slower than the flow
set hold_margin 0.10                  ;# SRAM inputs need it at the fast corner

# Flat timing counts the sample inputs from the mean clock arrival of every
# register, the partitions' included, which lies 0.19 ns ahead of the top's
# own registers at the fast corner. The sample port registers are repaired
# for that and a further 0.06 ns.
set input_hold_clock clk
set input_hold_ports {smp_valid smp_i[*] smp_q[*]}
set input_hold_extra 0.25

# ROUTING
set layer_adjustments {Metal2 0.4 Metal3 0.2 Metal4 0.15 Metal5 0.1 TopMetal1 0.1}
set antenna_cell sg13g2_antennanp

# ROUTED REPAIR
# The spine's long buses lost 0.5 to 0.7 ns more at sign-off than in the
# flow's nominal extraction, most of it from the 12% more capacitance that
# sign-off gives the slow corner; the repair reads each corner's wires scaled
# as sign-off reads them. Loads come within 1% of their limits.
set routed_cap_scale {slow 1.12 fast 0.88}
set routed_setup_margin 0.50
# The flow's extraction read the cuts at the platform's 2 ohms where sign-off
# reads the kit's 20: a spine net with many cuts had 430 ohms in the flow and
# 1,280 at sign-off, and the path through it lost 0.5 ns between the two.
set kit_cut_resistance 1
# A hold buffer (buf_1) left 284 um of wire to a dump SRAM's A_BIST_REN at
# 0.70 ns of slew, against the SRAM's 0.595 ns.
set repair_design_after_hold 1
set repair_limit_margin 15

# GRADE
# A faster grade of the design overrides only the settings in its own file.
if {[info exists ::env(GRADE)]} {
  source $::env(FLOW_DIR)/$design/$::env(GRADE).tcl
}
