# Sign-off names the mode. The flow runs without one and leaves test_mode and
# scan_en free, so that placement and repair also see the shift paths and the
# reset bypass, which carries rst_n to every flop in shift mode.
set mode flow
if {[info exists ::env(SIGNOFF_MODE)]} {
    set mode $::env(SIGNOFF_MODE)
}

# CLOCKS
set clk_period 8.000
if {$mode eq "shift"} {
    set clk_period 40.0
}
create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name reg_clk -period 40.0 [get_ports reg_clk]
create_clock -name tck -period 50.0 [get_ports tck]
set_clock_uncertainty -setup 0.26 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# ON-CHIP VARIATION
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# TEST CONTROLS
if {$mode eq "shift"} {
    # Scan shift: reset bypass and shift path selected
    set_case_analysis 1 [get_ports test_mode]
    set_case_analysis 1 [get_ports scan_en]
} elseif {$mode ne "flow"} {
    # Functional and memory BIST: synchronizers in use, functional data path
    set_case_analysis 0 [get_ports test_mode]
    set_case_analysis 0 [get_ports scan_en]
} else {
    # Layout flow: test_mode is static, so it times no path of its own, but
    # both sides of the reset bypass that it selects stay timed
    set_false_path -from [get_ports test_mode]
}

# DRIVERS AND LOADS
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]
set_max_fanout 8 [current_design]
# Bounds every pin, the clock trees' too, under the library's 2.5 ns
set_max_transition 1.0 [current_design]

source /opt/signoff/sdc.tcl

# SAMPLES AND EVENTS ON CLK
set at_clk [at_mean_arrival clk]
set sample_in 3.9
set event_out 4.3
if {$mode eq "shift"} {
    set sample_in [expr {0.3 * $clk_period}]
    set event_out [expr {0.3 * $clk_period}]
}
set sample_ports [get_ports {smp_valid smp_i[*] smp_q[*]}]
set_input_delay {*}$at_clk -max $sample_in $sample_ports
set_input_delay {*}$at_clk -min 0.0 $sample_ports
set_output_delay {*}$at_clk -max $event_out [get_ports {dump_ready irq}]
set_output_delay {*}$at_clk -min 0.0 [get_ports {dump_ready irq}]

# SCAN ON CLK
set clk_test_in [get_ports {test_mode scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set clk_test_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_input_delay {*}$at_clk -max [expr {0.3 * $clk_period}] $clk_test_in
set_input_delay {*}$at_clk -min 0.0 $clk_test_in
set_output_delay {*}$at_clk -max [expr {0.3 * $clk_period}] $clk_test_out
set_output_delay {*}$at_clk -min 0.0 $clk_test_out

# REGISTER PORT ON REG_CLK
set at_reg [at_mean_arrival reg_clk]
set reg_in [get_ports {reg_req reg_we reg_addr[*] reg_wdata[*]}]
set reg_out [get_ports {reg_ack reg_rdata[*]}]
set_input_delay {*}$at_reg -max 16.0 $reg_in
set_input_delay {*}$at_reg -min 0.0 $reg_in
set_output_delay {*}$at_reg -max 16.0 $reg_out
set_output_delay {*}$at_reg -min 0.0 $reg_out

# SCAN CHAIN 8 ON REG_CLK
set_input_delay {*}$at_reg -max 12.0 [get_ports {scan_in[8]}]
set_input_delay {*}$at_reg -min 0.0 [get_ports {scan_in[8]}]
set_output_delay {*}$at_reg -max 12.0 [get_ports {scan_out[8]}]
set_output_delay {*}$at_reg -min 0.0 [get_ports {scan_out[8]}]

# TEST ACCESS PORT ON TCK
set at_tck [at_mean_arrival tck]
set_input_delay {*}$at_tck -max 15.0 [get_ports {tms tdi}]
set_input_delay {*}$at_tck -min 0.0 [get_ports {tms tdi}]
set_output_delay {*}$at_tck -max 15.0 [get_ports tdo]
set_output_delay {*}$at_tck -min 0.0 [get_ports tdo]

# RESETS
# rst_n, reg_rst_n and trst_n are asynchronous. The first two are released by
# synchronizers and the TAP needs none, so their paths get a bound of one clk
# period instead of a clocked check.
set_max_delay 8.000 -ignore_clock_latency -from [get_ports {rst_n reg_rst_n trst_n}]
# The partitions take the other half of the reset's bound, since with the
# synchronizers bypassed in shift mode rst_n runs on to every flop inside them.
# The bound also holds the synchronized reset of the other modes.
set_max_delay [expr {0.5 * 8.000}] -ignore_clock_latency \
  -to [get_pins {u_chan0/rst_n u_chan1/rst_n u_chan2/rst_n u_chan3/rst_n}]
# A bound from a port outranks one to a pin, so the partitions' half of
# rst_n's bound in shift mode is set from the port to their pins as well.
set_max_delay [expr {0.5 * 8.000}] -ignore_clock_latency -from [get_ports rst_n] \
  -to [get_pins {u_chan0/rst_n u_chan1/rst_n u_chan2/rst_n u_chan3/rst_n}]
# No hold check on the asynchronous resets for the same reason
set_false_path -hold -from [get_ports {rst_n reg_rst_n trst_n}]

# CLOCK CROSSINGS
# The register port crosses to clk by a four-phase handshake through two-flop
# synchronizers, with address and data held by the requesting side. Its paths
# are bounded by one clk period instead of timed against an unrelated edge.
set_max_delay 8.000 -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks clk]
# No hold check across the asynchronous register port crossing
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks clk]
# Acknowledge, read data and reset status return the same way, bounded alike
set_max_delay 8.000 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks reg_clk]
# No hold check on the return crossing to reg_clk
set_false_path -hold -from [get_clocks clk] -to [get_clocks reg_clk]
# The BIST start level from the TAP passes a two-flop synchronizer into clk
set_max_delay 8.000 -ignore_clock_latency -from [get_clocks tck] -to [get_clocks clk]
# No hold check on the BIST start crossing
set_false_path -hold -from [get_clocks tck] -to [get_clocks clk]
# The BIST status passes two-flop synchronizers into tck
set_max_delay 8.000 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks tck]
# No hold check on the BIST status crossing
set_false_path -hold -from [get_clocks clk] -to [get_clocks tck]
