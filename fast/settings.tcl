# Layout settings of the 99.84 MHz grade (release 3.0), read after flow/settings.tcl

# Drop estimate: the memories' active power scaled by the clock, as in the grade's limits
set macro_power {sky130_sram_2kbyte_1rw1r_32x512_8 0.0048 sky130_sram_1kbyte_1rw1r_32x256_8 0.0024}

# Clock tree: the divided trees start later than clk_cir's by the divider's clock-to-output and
# their root multiplexer, which also drives the memory buffer. The _8 multiplexer takes that load
# 0.03 ns sooner at ss; a _4 divider flop is 0.12 ns slower than the _2 into it.
set clock_mux_cell sky130_fd_sc_hd__mux2_8

# The divided trees set the arrival that every other tree is padded to, and their farthest
# roots came late through a pair of repeaters. With a longer reach and roots nearer their
# pairs, those roots need none: 0.11 ns sooner at ss and 150 fewer delay cells elsewhere.
# The other trees keep the flow's reaches, since their long nets are the ones near the slew limit.
set clock_tree_reach {
  u_gate_rot.u_cell {1000.0 350.0}
  u_gate_trk.u_cell {1000.0 350.0}
  u_clock_reset.u_mux_rot.u_cell_head* {1000.0 350.0}
  u_clock_reset.u_mux_trk.u_cell_head* {1000.0 350.0}
}

# The 3.0 placement spreads the clk_cir registers wider than 2.0's, and its trees took 29
# branches and 19 roots where 2.0 had 22 and 13. Each root brings a pair and a long wire from
# the centre, and those carried most of the clock power above 2.0's. Branches of up to eight
# leaves within 500 um bring the roots back to 2.0's count.
set clock_branch_fanout 8
set clock_branch_span 500.0

# The routed clk_cir tree came out 0.09 ns later than its placement estimate, up to 3.488 ns
# against the 3.5 ns limit, so its latest sink aims lower.
set clock_ceilings {clk_cir 3.30}
