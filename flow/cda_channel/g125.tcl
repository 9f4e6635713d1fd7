# 125 MHz grade: settings that differ from release 1.1

# CLOCK TREE
# The tree builder clocked the waveform input gate at 0.83 ns, behind the
# channel gate, to balance its 31 registers against the rest.
set root_gate_delay {u_wave.u_in_gate* 2}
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
