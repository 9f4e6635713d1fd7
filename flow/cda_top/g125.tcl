# 125 MHz grade: settings that differ from release 1.1

# FLOORPLAN
# set store_cells {u_store.*}
set reset_tree_pin rst_n
set reset_tree_cells {sg13g2_buf_16 sg13g2_buf_16 sg13g2_buf_4}
set reset_tree_depth 30.0             ;# um below the partitions, the root's and branches' row

# CLOCK TREE
set root_clock_gates {u_work_gate* u_broadcast*}
set reset_port rst_n
set reset_port_offset 10.0            ;# um east of the clock pin, between the dump SRAMs

# PLACEMENT
set tie_fanout_ports {sg13g2_tiehi/L_HI sg13g2_tielo/L_LO}

# ROUTED REPAIR
set routed_repair_rounds 2
set rebuffer_nets {reset_top}

# CLOCK TREE
# The tree builder clocked the work gate at 1.35 ns and the broadcast gate at
# 1.67 ns in the first build, to balance their shallow branches against the
# registers at about 2.9 ns, which follow the partitions' own latency.
set root_gate_delay {u_work_gate* 2 u_broadcast.u_gate* 5}
set root_gate_delay_cell sg13g2_buf_8
