# Layout settings of release 5.0, read after flow/settings.tcl

# Lane-table entry gates hang on the backward gate's tree in place of its roots and
# branches, in groups of up to eight within 300 um, each group on a pair stage beside the
# gate. An entry's 35 registers spread across the lane table by bit, so each entry gate
# drives one buffer over the leaves of its registers, and the entry groups arrive with
# the backward group.
set clock_nested_gates {u_combiner.g_lane*.u_table.g_entry*.u_gate.u_cell}
set clock_flat_trees $clock_nested_gates
