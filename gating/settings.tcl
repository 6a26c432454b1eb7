# Layout settings of release 5.0, read after flow/settings.tcl

# The registers of each lane-table entry take a block of their lane table, since the data
# placement spreads a table by bit, and an entry's 35 registers then lay over up to
# 360 um: the buffer over their six leaves drove 0.17 pF at 278 ps at ss, routed.
set register_block_gates {u_combiner.g_lane*.u_table.g_entry*.u_gate.u_cell}
set register_block_table {^(u_combiner\.g_lane\\?\[[0-9]+\\?\]\.u_table)\.}

# Lane-table entry gates hang on the backward gate's tree in place of its roots and
# branches, in groups of up to eight within 300 um, each group on a pair stage at the gate
# behind a head of their own. With the pairs on the gate itself the gate's edge took up to
# 375 ps at ss. The registers of an entry lie in one block, so its gate drives its two
# leaves itself.
set clock_nested_gates {u_combiner.g_lane*.u_table.g_entry*.u_gate.u_cell}
set clock_flat_trees $clock_nested_gates
set clock_nested_pair_offset 5.0
set clock_nested_direct 0
set clock_flat_leaf_fanout 18
set clock_flat_root_above 2

# The entry groups still come 0.1 to 0.25 ns after the other divided groups. Their paths
# meet only divided sinks (the rotator, which writes them, and the lanes, which read them),
# so they do not set the common arrival: with them setting it, it rose from 2.0's 3.545 ns
# to 3.56 to 3.74 ns and the alignment with clk_cir to 0.53 to 0.58 ns at the tree stage.
set clock_target_exempt $clock_nested_gates
