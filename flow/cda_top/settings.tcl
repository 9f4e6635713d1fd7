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
set spine_clearance 60.0              ;# least room for logic above the dump SRAMs
set dump_sram_cells {RM_IHPSG13_1P_512x64_*}
set dump_sram_gap 80.0                ;# the clock and reset pins enter between the two SRAMs
set macro_halo 10.0

# PINS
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
set place_density 0.60
