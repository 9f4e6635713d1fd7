set design cda_channel

# LIBRARIES
set macro_masters {RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist}
set partition_lefs {}
set partition_libs {}

# FLOORPLAN
set target_utilization 0.52
set cell_growth 0.20                  ;# clock tree, repair, SRAM hold cells, spares
set die_width 1165.0                   ;# leaves 40 um between the two north SRAMs

# The top keeps its layout, so the partition keeps the outline and pins of
# the abstract that the top was laid out against.
set kept_abstract views/top_layout/cda_channel.lef
set core_rows 394
set core_margin 2.0
set row_site CoreSite

# The code SRAM is the only 512x32 macro. The waveform SRAMs share a master,
# so the Q one is told apart by its hierarchy (u_..._q or u_..._wq).
set code_sram_cells {RM_IHPSG13_1P_512x32_*}
set wave_sram_cells {RM_IHPSG13_2P_256x32_*}
set wave_q_regexp {(^|[./])[a-z0-9_]*_w?q([./]|$)}

set macro_sites {
  wave_i {north west R0}
  code   {north east R0}
  wave_q {south west MX}
}
set macro_halo 10.0                   ;# rows are cut this far from every SRAM

# PINS
set pin_edge bottom
set pin_layers_vertical {Metal2 Metal4}
set pin_layers_horizontal {Metal3}
set clock_port clk
set pin_corner_keepout 20.0

# ROUTING
set min_signal_layer Metal2
set max_signal_layer Metal5

# POWER GRID
set supply_pins_layer TopMetal1
set rail_width 0.44
set strap_tm1_width 4.0
set strap_tm1_pitch 75.6
set sram_strap_width 2.0
set sram_strap_pitch 25.2             ;# puts VDD straps across both the periphery and the array pins

# Metal5 runs horizontally here, as the rails and the signal tracks do, so a
# strap costs only the tracks under it and its spacing, about 5 of the 63
# between two straps (the router finds 6% fewer Metal5 tracks). The drop is
# met by TopMetal1 alone, so the tracks set the width. Each strap lies midway
# between two rails, 1.07 um from either, because the grid builder leaves a
# rail without vias where a strap of its own net covers it (PDN-0179).
set strap_m5_width 1.2
set strap_m5_pitch 52.92              ;# 14 rows, VDD and VSS 7 rows apart
set strap_m5_offset 13.23             ;# first strap centred at y = 17.01, between the rails at 15.12 and 18.9
set strap_m5_pairs 25                 ;# last at y = 1313.55; one more, at the mouth of the
                                      ;# pocket between the north SRAMs, cuts the pocket's rails off

# TOPMETAL2 FILL
# The partition has no TopMetal2 of its own, but the kit's global density rule
# (TM2.c, 25% at least) holds for it alone. The top's 6 um TopMetal2 straps
# cross it every 50 um, VDD and VSS in turn, centred at y = 78.78 + 50k on a
# die where the partitions stand at y = 370.44; in the partition's frame the
# straps' centres fall at 8.34 + 50k. Fill takes the bands between these
# corridors, and the top's grid step fails if a strap leaves its corridor.
set tm2_corridor_first 8.34           ;# um, centre of the lowest corridor
set tm2_corridor_pitch 50.0
set tm2_corridor_half 7.5             ;# 3 um of strap and 4.5 um of space: TM2Fil.c asks 3, and the
                                      ;# top's grid step drops a strap within 4 um of blocked TopMetal2
set tm2_fill_size 9.0                 ;# TM2Fil.a and TM2Fil.a1: 5 to 10 um; three rows fit a band
set tm2_fill_space 3.0                ;# TM2Fil.b
set tm2_fill_edge 3.0                 ;# from the partition's outline

# SCAN
set scan_chain_count {clk 8}
set scan_exempt_clocks {}
set partition_master {}
set scan_map {
  sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
  sg13g2_dfrbp_1  sg13g2_sdfrbp_1
  sg13g2_dfrbp_2  sg13g2_sdfrbp_2
}
set sync_first_stage_regexp {\.stage1(\[[0-9]+\])?(\$|$)}

# PLACEMENT
set place_density 0.60

# SPARES AND DECAP
set spare_reach 80.0                  ;# leaves 20 um of the 100 um target to legalization
set decap_cell sg13g2_decap_8
set decap_share 0.04                  ;# of logic cell area, over the 3% target

# CLOCK TREE
set cts_root_buffer sg13g2_buf_16
set cts_buffers {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set cts_cluster_size 8                ;# Liberty's fanout limit binds the leaves
set cts_cluster_diameter 60.0
set cts_max_skew 0.15
set root_clock_gates {*}              ;# every gate on clk and those behind them, fixed beside the clock pin

# TIMING REPAIR
set setup_margin 0.30                 ;# sign-off reads the routed wires about 0.2 ns slower than the flow
set hold_margin 0.15                  ;# SRAM inputs need it at the fast corner

# ROUTED REPAIR
# Sign-off reads the cuts with the kit's 20 ohms (Via1 to Via4), where the
# platform's RC script leaves 2.
set kit_cut_resistance 1

# ROUTING
set layer_adjustments {Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15}
set antenna_cell sg13g2_antennanp

# The top's wires reach the input pins on Metal3 and above, where its own
# diode beside the pin may not yet join the net. A diode beside each gate
# behind an input joins it through the partition's lower metals.
set input_gate_diodes 1
set input_gate_diode_reach 10.0       ;# um, a diode this close to a gate already guards it

# GRADE
# A faster grade of the design overrides only the settings in its own file.
if {[info exists ::env(GRADE)]} {
  source $::env(FLOW_DIR)/$design/$::env(GRADE).tcl
}
