# Layout settings of the 99.84 MHz grade (release 3.0), read after flow/settings.tcl

# Drop estimate: the memories' active power scaled by the clock, as in the grade's limits
set macro_power {sky130_sram_2kbyte_1rw1r_32x512_8 0.0048 sky130_sram_1kbyte_1rw1r_32x256_8 0.0024}

# Clock tree: the divided trees start later than clk_cir's by the divider's clock-to-output and
# their root multiplexer, which also drives the memory buffer. Stronger cells there bring them
# closer to clk_cir's, whose latest sink is held below its insertion limit.
set clock_divider_size _4
set clock_mux_cell sky130_fd_sc_hd__mux2_8
