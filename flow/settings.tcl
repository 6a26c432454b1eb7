# Layout settings for sts_combiner, by stage

# Libraries
set platform $::env(FLOW_HOME)/platforms/sky130hd
set sram_dir $::env(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros
set cell_lib_dir $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
set lef_files [list \
  $platform/lef/sky130_fd_sc_hd.tlef \
  $platform/lef/sky130_fd_sc_hd_merged.lef \
  $sram_dir/lef/sky130_sram_2kbyte_1rw1r_32x512_8.lef \
  $sram_dir/lef/sky130_sram_1kbyte_1rw1r_32x256_8.lef]
set corner_libs {
  ss {sky130_fd_sc_hd__ss_100C_1v60.lib}
  tt {sky130_fd_sc_hd__tt_025C_1v80.lib}
  ff {sky130_fd_sc_hd__ff_n40C_1v95.lib}
}
# The SRAM views come from the run-time copies with 0.08 ns on the address and
# mask pins where the Makefile has made them.
set macro_view_dir $sram_dir/lib
if {[info exists ::env(MACRO_VIEWS)] && [file isdirectory $::env(MACRO_VIEWS)]} {
  set macro_view_dir $::env(MACRO_VIEWS)
}
set macro_libs [list \
  $macro_view_dir/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib \
  $macro_view_dir/sky130_sram_1kbyte_1rw1r_32x256_8_TT_1p8V_25C.lib]
set dont_use {sky130_fd_sc_hd__probe_* sky130_fd_sc_hd__probec_* sky130_fd_sc_hd__lpflow_*}

# Supplies
set power_net vccd1
set ground_net vssd1

# Floorplan
set site unithd
set target_utilization 48.0
set utilization_tolerance 1.0
set aspect_ratio 1.4
set core_margin 10.0
# Core width and height, frozen with the RTL; with an empty list the netlist sizes it.
set frozen_core {3003.34 2146.08}
set tap_cell sky130_fd_sc_hd__tapvpwrvgnd_1
set tap_distance 14
# Share of the free rows that the taps take, as measured on the first outlines
set tap_share 0.0163

# Macros
set bank_cell sky130_sram_2kbyte_1rw1r_32x512_8
set bank_upper {u_bank0.u_macro u_bank1.u_macro u_bank2.u_macro u_bank3.u_macro}
set bank_lower {u_bank4.u_macro u_bank5.u_macro u_bank6.u_macro u_bank7.u_macro}
set north_memories {u_feature_mem.u_macro u_state_mem.u_macro}
set bank_gaps {88.0 48.0}
set edge_strip 24.0
set lane_band 350.0
set south_channel 90.0
set north_channel 110.0
set min_row_strip 14.0
set gcell_pitch 6.9
set macro_top_offset 0.8
set macro_halo 4.0
set gap_mouth 60.0

# Pins
set west_pins {cir_*}
set east_pins {res_*}
set north_pins {hclk hresetn hsel haddr* htrans* hwrite hsize* hwdata* hready hrdata* hreadyout hresp irq}
set south_pins {clk_cir rst_n test_mode scan_en scan_in* scan_out*}
set hor_pin_layer met3
set ver_pin_layer met2
set io_register_reach 50.0
set stream_pins [concat $west_pins $east_pins]
# Macro output pins whose capture registers are placed beside them: master and pin patterns
set macro_capture_pins {}
set pin_corner_clearance 40.0

# Power grid
set rail_width 0.48
set strap4_width 1.6
set strap4_pitch 54.28
set strap5_width 3.2
set strap5_pitch 54.4

# Scan
set scan_chains 8
# Edge that both ends of every chain face, where the scan pins are
set scan_end_edge south
set scan_clock_chain 7
set scan_slow_clocks {hclk}
set scan_balance 0.10
set sync_first_stage {*.stage1_q*}

# Placement and routing
set signal_layers met1-met4
set clock_layers met3-met4
set place_density 0.60
set threads [expr {min(6, [info exists ::env(THREADS)] ? $::env(THREADS) : 6)}]

# Trial clock tree
# Memory gates padded at the memory's clock pin (1) or behind the gate (0)
set clock_memory_pads_at_pin 0
# Clock ports whose trunk takes a relay pair halfway to its loads
set clock_trunk_relays {}
set clock_root_buffer sky130_fd_sc_hd__clkbuf_16
set clock_buffers {sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16}
# Bank row whose gaps and edge strips give the corridors of repeated clock nets
set clock_corridor_row $bank_upper
set clock_center_cells {u_clock_reset.u_mux_* u_clock_reset.u_delay_* u_clock_reset.*_div_q* u_gate_*}
set clock_divider_flops {u_clock_reset.*_div_q*}
set clock_bypass_cells {u_clock_reset.u_delay_*}
# Clock gates that take a divider's place in front of its root mux, where a layout has them
set clock_divider_gates {}
set clock_bypass_size _2
set clock_divider_buffer sky130_fd_sc_hd__buf_2
set clock_muxes {u_clock_reset.u_mux_cir.u_cell u_clock_reset.u_mux_rot.u_cell u_clock_reset.u_mux_trk.u_cell}
set clock_memory_gates {u_gate_bank* u_gate_feature_* u_gate_state_*}
# Memory gates sit this far below the roots, so that the unit gates keep their places beside the muxes
set clock_memory_gate_drop 40.0
set clock_memory_buffer sky130_fd_sc_hd__clkbuf_8
# Gates clocked from another gate's tree, which hang on it in groups in place of its roots,
# and gates whose trees are leaves alone, where a layout has them
set clock_nested_gates {}
set clock_nested_fanout 8
set clock_nested_span 300.0
set clock_nested_direct 4
set clock_nested_pair_offset 40.0
set clock_flat_trees {}
set clock_flat_root_cell sky130_fd_sc_hd__clkbuf_16
set clock_flat_leaf_span 200.0
set clock_flat_leaf_fanout 20
# Groups that do not set the common arrival, where a layout names them
set clock_target_exempt {}
set clock_head_buffer sky130_fd_sc_hd__clkbuf_16
set clock_delay_cells {sky130_fd_sc_hd__clkdlybuf4s50_2 sky130_fd_sc_hd__clkdlybuf4s25_2 sky130_fd_sc_hd__clkbuf_2 sky130_fd_sc_hd__clkbuf_1}
set clock_tolerance 0.03
set clock_trim_cells {sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_4}
set clock_leaf_fanout 20
set clock_leaf_span 200.0
set clock_leaf_minimum 1
set clock_branch_fanout 6
set clock_branch_span 400.0
set clock_root_fanout 2
set clock_root_span 450.0
set clock_root_share 0.6
set clock_root_reach 150.0
set clock_pair_reach 750.0
set clock_pair_offset 40.0
set clock_gate_fanout 2
set clock_head_fanout 7
set clock_leaf_buffer sky130_fd_sc_hd__clkbuf_16
set clock_branch_cell sky130_fd_sc_hd__clkinv_16
set clock_root_cell sky130_fd_sc_hd__clkinv_16
set clock_repeater_cell sky130_fd_sc_hd__clkinv_16
set clock_pair_input sky130_fd_sc_hd__clkinv_4
set clock_pair_output sky130_fd_sc_hd__clkinv_16
set clock_divider_size _2
set clock_mux_cell sky130_fd_sc_hd__mux2_4
set clock_ceilings {clk_cir 3.36}
# Leaves of a tree with a ceiling are padded to the group's ceiling (0) or each to its own (1)
set clock_leaf_ceilings 0
# Leaf trims stop at this slew at ss on the placement estimate, which leaves room for the routed wires
set clock_slew_target 0.17

# Global route
set route_adjustments {met1 0.45 met2 0.35 met3 0.1 met4 0.1}

# Picture
set picture_resolution 2.5

# Drop estimate
set macro_power {sky130_sram_2kbyte_1rw1r_32x512_8 0.004 sky130_sram_1kbyte_1rw1r_32x256_8 0.002}

# A speed grade may name a file of its own that overrides the settings above
if {[info exists ::env(LAYOUT_GRADE)] && $::env(LAYOUT_GRADE) ne ""} {
  source $::env(LAYOUT_GRADE)
}
