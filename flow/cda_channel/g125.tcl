# 125 MHz grade: settings that differ from release 1.1

# CLOCK TREE
# The tree builder clocked the waveform input gate at 0.83 ns, behind the
# channel gate, to balance its 31 registers against the rest.
set root_gate_delay {u_wave.u_in_gate* 2}
set root_gate_delay_cell sg13g2_buf_8
