# 125 MHz grade: settings that differ from release 1.1

# CLOCK TREE
# The tree builder clocks a gate with a small branch late, from deep in the
# tree, to balance it against the rest: the waveform input gate (31
# registers, behind the channel gate) at up to 0.90 ns and the phase pins'
# gate (32) at 1.23 ns, over the plan's 0.80 and 1.20 ns.
set root_gate_delay {u_wave.u_in_gate* 3 u_gate_phase_pins* 1}
set root_gate_delay_cell sg13g2_buf_8

# FLOORPLAN
# The abstract of release 1.2, one row taller than release 1.1's for the
# grade's repair cells.
set kept_abstract views/g125/top_layout/cda_channel.lef
set core_rows 395

# PORT BUFFERS
# Timing repair took the rst_n port buffer out of the repaired partition,
# which sign-off fails, so every signal port keeps the net that its buffer
# drives.
set keep_port_nets 1
