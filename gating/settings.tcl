# Layout settings of release 5.0, read after flow/settings.tcl

# Lane-table entry gates hang on the tracker gate's tree in place of its roots, in groups
# of up to eight within 300 um, each on a pair stage beside the tree's head. Each entry
# gate drives the leaves over its 35 registers itself, where a root, branch and leaf would
# otherwise stand, so the entry groups arrive no later than the tracker group.
set clock_nested_gates {u_combiner.g_lane*.u_table.g_entry*.u_gate.u_cell}
set clock_flat_trees $clock_nested_gates
