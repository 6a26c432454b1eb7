# sts_combiner, scan shift at 20 MHz

# clk_cir and hclk
create_clock -name clk_cir -period 50.0 [get_ports clk_cir]
create_clock -name hclk -period 50.0 [get_ports hclk]

# Divided roots
set rot_root [get_pins -of_objects [get_cells u_clock_reset.u_mux_rot.*] -filter "direction == output"]
set trk_root [get_pins -of_objects [get_cells u_clock_reset.u_mux_trk.*] -filter "direction == output"]
# clk_cir through the delay cell, on the output of the bypass mux that roots the clk_rot tree
create_generated_clock -name clk_rot -source [get_ports clk_cir] -divide_by 1 $rot_root
# clk_cir through the delay cell, on the output of the bypass mux that roots the clk_trk tree
create_generated_clock -name clk_trk -source [get_ports clk_cir] -divide_by 1 $trk_root

set_clock_uncertainty -setup 1.5 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# Mode
# Scan shift: the divided roots take clk_cir through the delay cells, the clock gates pass,
# the resets are held off and every flip-flop shifts.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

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

# Port budgets, 40% of the 50 ns period on every port
source /opt/signoff/sdc.tcl
set at_cir [at_mean_arrival clk_cir]
set at_hclk [at_mean_arrival hclk]

# Core side: stream, result and chains 0 to 6 shift on clk_cir
set cir_inputs [get_ports {cir_* res_ready scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4]
                           scan_in[5] scan_in[6]}]
set cir_outputs [get_ports {res_valid res_last res_i[*] res_q[*] scan_out[0] scan_out[1] scan_out[2]
                            scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$at_cir -max 20.0 $cir_inputs
set_input_delay {*}$at_cir -min 0.0 $cir_inputs
set_output_delay {*}$at_cir -max 20.0 $cir_outputs
set_output_delay {*}$at_cir -min 0.0 $cir_outputs

# AHB side: bus ports and chain 7 shift on hclk
set hclk_inputs [get_ports {hsel haddr[*] htrans[*] hwrite hsize[*] hwdata[*] hready scan_in[7]}]
set hclk_outputs [get_ports {hrdata[*] hreadyout hresp irq scan_out[7]}]
set_input_delay {*}$at_hclk -max 20.0 $hclk_inputs
set_input_delay {*}$at_hclk -min 0.0 $hclk_inputs
set_output_delay {*}$at_hclk -max 20.0 $hclk_outputs
set_output_delay {*}$at_hclk -min 0.0 $hclk_outputs

# Resets
# test_mode holds every reset synchronizer released, so rst_n and hresetn reach no pin in this
# mode and carry no delay here.
