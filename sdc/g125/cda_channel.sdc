# Sign-off names the mode. The flow runs without one and leaves test_mode and
# scan_en free, so that placement and repair also see the shift paths and the
# reset bypass, which carries rst_n to every flop in shift mode.
set mode flow
if {[info exists ::env(SIGNOFF_MODE)]} {
    set mode $::env(SIGNOFF_MODE)
}

# CLOCK
set clk_period 8.000
if {$mode eq "shift"} {
    set clk_period 40.0
}
create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup 0.26 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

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

# PARTITION PINS
# Both sides of every pin hold a register beside it, so each level takes half
# of the period.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set pin_budget [expr {0.5 * $clk_period}]
set pin_inputs [delete_from_list [all_inputs] [get_ports {clk rst_n}]]
set_input_delay {*}$outside -max $pin_budget $pin_inputs
set_input_delay {*}$outside -min 0.0 $pin_inputs
set_output_delay {*}$outside -max $pin_budget [all_outputs]
set_output_delay {*}$outside -min 0.0 [all_outputs]

# RESET
# rst_n is asynchronous and is released again by the channel's own
# synchronizer, so its paths get a bound instead of a clocked check. In shift
# mode the synchronizer is bypassed and rst_n reaches every flop, and its
# whole way from the top's pin must stay within one functional period, so the
# channel takes half of it, like the other pins.
set_max_delay [expr {0.5 * 8.000}] -ignore_clock_latency -from [get_ports rst_n]
# No hold check on the asynchronous reset for the same reason
set_false_path -hold -from [get_ports rst_n]
