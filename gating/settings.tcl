# Layout settings of release 5.0, read after flow/settings.tcl

# Lane-table entry gates hang on the backward gate's tree in place of its roots and
# branches, in groups of up to eight within 300 um, each group on a pair stage at the gate
# behind a head of their own. With the pairs on the gate itself the gate's edge took up to
# 375 ps at ss. An entry's 35 registers spread across the lane table by bit, over up to
# 360 um, so each entry gate drives one buffer over three leaves of up to twelve registers
# within 400 um. Leaves of 18 within 250 um gave 223 ps at the tree stage, and the buffer
# over six leaves within 200 um drove 0.17 pF at 278 ps, routed. Blocks of each entry's
# registers, placed before the rest of the logic, gave two short leaves per entry but
# congested the lane band a hundredfold at global route.
set clock_nested_gates {u_combiner.g_lane*.u_table.g_entry*.u_gate.u_cell}
set clock_flat_trees $clock_nested_gates
set clock_nested_pair_offset 5.0
set clock_nested_direct 0
set clock_flat_leaf_fanout 12
set clock_flat_leaf_span 400.0

# The entry groups still come 0.1 to 0.25 ns after the other divided groups. Their paths
# meet only divided sinks (the rotator, which writes them, and the lanes, which read them),
# so they do not set the common arrival: with them setting it, it rose from 2.0's 3.545 ns
# to 3.56 to 3.74 ns and the alignment with clk_cir to 0.53 to 0.58 ns at the tree stage.
set clock_target_exempt $clock_nested_gates
