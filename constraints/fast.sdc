# sts_combiner, functional mode of the 99.84 MHz grade (release 3.0): clk_cir at the chip rate / 5.
# hclk, the port budgets in ns and scan shift are those of the 83.2 MHz grade; the bounds of the
# crossings and resets are derived again for the shorter clk_cir period (specification, release 3.0).

# clk_cir and hclk
create_clock -name clk_cir -period 10.0160 [get_ports clk_cir]
create_clock -name hclk -period 26.0417 [get_ports hclk]

# Divided roots
set rot_root [get_pins -of_objects [get_cells u_clock_reset.u_mux_rot.*] -filter "direction == output"]
set trk_root [get_pins -of_objects [get_cells u_clock_reset.u_mux_trk.*] -filter "direction == output"]
# clk_cir divided by 2, on the output of the bypass mux that roots the clk_rot tree
create_generated_clock -name clk_rot -source [get_ports clk_cir] -divide_by 2 $rot_root
# clk_cir divided by 4, on the output of the bypass mux that roots the clk_trk tree
create_generated_clock -name clk_trk -source [get_ports clk_cir] -divide_by 4 $trk_root

# Layout may set SDC_FREE_TEST so that test_mode and scan_en stay free and shift paths get hold
# repair too. The bypass clocks then share the divided roots. They are created only once the tree
# is built, because two generated clocks on one pin stop some tree builders.
set free_test [expr {[info exists ::env(SDC_FREE_TEST)] && $::env(SDC_FREE_TEST)}]
set tree_built [expr {[info exists ::clock_tree_built] && $::clock_tree_built}]
if {$free_test && $tree_built} {
    # Scan bypass of the clk_rot root, through its delay cell
    create_generated_clock -name clk_rot_bypass -source [get_ports clk_cir] -master_clock clk_cir \
        -divide_by 1 -combinational -add $rot_root
    # Scan bypass of the clk_trk root, through its delay cell
    create_generated_clock -name clk_trk_bypass -source [get_ports clk_cir] -master_clock clk_cir \
        -divide_by 1 -combinational -add $trk_root
    # The root muxes pass either the divided or the bypass clocks, never both.
    set_clock_groups -physically_exclusive -group {clk_rot clk_trk} -group {clk_rot_bypass clk_trk_bypass}
    set_clock_uncertainty -setup 0.3005 [get_clocks {clk_rot_bypass clk_trk_bypass}]
}

set_clock_uncertainty -setup 0.3005 [get_clocks clk_cir]
set_clock_uncertainty -setup 0.6010 [get_clocks clk_rot]
set_clock_uncertainty -setup 1.2019 [get_clocks clk_trk]
set_clock_uncertainty -setup 0.7813 [get_clocks hclk]
set_clock_uncertainty -hold 0.05 [all_clocks]

# Mode
if {!$free_test} {
    # Functional mode runs with the dividers in the clock path and the scan multiplexers on their data inputs.
    set_case_analysis 0 [get_ports test_mode]
    set_case_analysis 0 [get_ports scan_en]
}

# Derates
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The memories have a typical view only, so they carry twice the derate of the cells.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */sky130_sram_2kbyte_1rw1r_32x512_8]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */sky130_sram_2kbyte_1rw1r_32x512_8]
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */sky130_sram_1kbyte_1rw1r_32x256_8]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */sky130_sram_1kbyte_1rw1r_32x256_8]

# Drivers, loads and slew
set clock_ports [get_ports {clk_cir hclk}]
set_driving_cell -lib_cell sky130_fd_sc_hd__clkbuf_4 -pin X $clock_ports
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_2 -pin X [all_inputs -no_clocks]
set_load 0.020 [all_outputs]

# The SRAM address and mask pins keep the kit's 0.04 ns. Each has a clkinv_16 beside it, fed by a
# second clkinv_16, which meets that at ss; no buffer does (a buf_16 gives about 0.05 ns).
set_max_transition 1.5 [current_design]

# Port budgets
source /opt/signoff/sdc.tcl
set at_cir [at_mean_arrival clk_cir]
set at_hclk [at_mean_arrival hclk]

# Correlator stream, west edge
set_input_delay {*}$at_cir -max 5.4 [get_ports cir_*]
set_input_delay {*}$at_cir -min 0.0 [get_ports cir_*]

# Result stream, east edge
set_input_delay {*}$at_cir -max 5.4 [get_ports res_ready]
set_input_delay {*}$at_cir -min 0.0 [get_ports res_ready]
set result_outputs [get_ports {res_valid res_last res_i[*] res_q[*]}]
set_output_delay {*}$at_cir -max 4.8 $result_outputs
set_output_delay {*}$at_cir -min 0.0 $result_outputs

# AHB-Lite, north edge
set ahb_inputs [get_ports {hsel haddr[*] htrans[*] hwrite hsize[*] hwdata[*] hready}]
set ahb_outputs [get_ports {hrdata[*] hreadyout hresp irq}]
set_input_delay {*}$at_hclk -max 13.0 $ahb_inputs
set_input_delay {*}$at_hclk -min 0.0 $ahb_inputs
set_output_delay {*}$at_hclk -max 13.0 $ahb_outputs
set_output_delay {*}$at_hclk -min 0.0 $ahb_outputs

# Scan ports, 40% of their clock's period: chains 0 to 6 shift on clk_cir, chain 7 on hclk
set scan_cir_inputs [get_ports {scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set scan_cir_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$at_cir -max 4.0064 $scan_cir_inputs
set_input_delay {*}$at_cir -min 0.0 $scan_cir_inputs
set_output_delay {*}$at_cir -max 4.0064 $scan_cir_outputs
set_output_delay {*}$at_cir -min 0.0 $scan_cir_outputs
set_input_delay {*}$at_hclk -max 10.4167 [get_ports scan_in[7]]
set_input_delay {*}$at_hclk -min 0.0 [get_ports scan_in[7]]
set_output_delay {*}$at_hclk -max 10.4167 [get_ports scan_out[7]]
set_output_delay {*}$at_hclk -min 0.0 [get_ports scan_out[7]]

# Resets
# rst_n and hresetn are asynchronous and reach only the reset synchronizers. Their assertion must reach
# every synchronizer within one clk_cir period (10.016 ns), so that every domain is in reset by its next
# edge; that is far shorter than either minimum reset length. 10.0 ns, as 12.0 ns was at 83.2 MHz.
set_max_delay -ignore_clock_latency -from [get_ports {rst_n hresetn}] 10.0
# Release is resynchronized in each domain, so no hold relation exists.
set_false_path -hold -from [get_ports {rst_n hresetn}]

# Crossings with hclk
# Configuration snapshot and handshakes into the core. The word and the request leave on one hclk edge;
# the core's first synchronizer stage may take the request at the first clk_cir edge after it, and the
# snapshot loads two clk_cir edges later. The bound keeps one clk_cir period (10.0 ns) and leaves the
# second for the clock arrival difference between the two ends and the snapshot's setup, as 12.0 ns
# did at 83.2 MHz.
set_max_delay -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks {clk_cir clk_rot clk_trk}] 10.0
# The core samples these words only after its synchronizer, so hold does not apply.
set_false_path -hold -from [get_clocks hclk] -to [get_clocks {clk_cir clk_rot clk_trk}]
# Status copy and handshakes towards the AHB side: one hclk period, as above; hclk keeps its period,
# and the bus side's edge count (two synchronizer stages, then the copy) is unchanged.
set_max_delay -ignore_clock_latency -from [get_clocks {clk_cir clk_rot clk_trk}] -to [get_clocks hclk] 26.0
# The AHB side samples these words only after its synchronizer, so hold does not apply.
set_false_path -hold -from [get_clocks {clk_cir clk_rot clk_trk}] -to [get_clocks hclk]
