# 125 MHz grade: settings that differ from release 1.1

# FLOORPLAN
set store_cells {u_store.*}
set reset_tree_pin rst_n
set reset_tree_cells {sg13g2_buf_16 sg13g2_buf_16 sg13g2_buf_4}
set reset_tree_depth 30.0             ;# um below the partitions, the root's and branches' row

# CLOCK TREE
set root_clock_gates {u_work_gate* u_broadcast*}
