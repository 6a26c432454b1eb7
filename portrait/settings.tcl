# Layout settings of the portrait derivative (release 4.0), read after flow/settings.tcl.
# The 99.84 MHz grade's settings apply first.
source [file join [file dirname [info script]] .. fast settings.tcl]

# Floorplan: the landscape core turned through 90 degrees, 4,669 sites by 1,103 rows
set aspect_ratio [expr {1.0 / 1.4}]
set frozen_core {2147.74 3000.16}

# Macros: four bank rows of two in the east part of the core, top to bottom. Port 1
# of every bank (clk1 and dout1) faces a lane band or the middle channel, so that the
# divided trees stay within the bands; port 0 of the outer rows faces the strips.
set bank_rows {
  {u_bank0.u_macro u_bank1.u_macro} MX
  {u_bank4.u_macro u_bank5.u_macro} MX
  {u_bank2.u_macro u_bank3.u_macro} R0
  {u_bank6.u_macro u_bank7.u_macro} R0
}
set bank_upper {u_bank2.u_macro u_bank3.u_macro u_bank6.u_macro u_bank7.u_macro}
set bank_lower {u_bank0.u_macro u_bank1.u_macro u_bank4.u_macro u_bank5.u_macro}
set north_memories {u_feature_mem.u_macro u_state_mem.u_macro}
set bank_block 1580.0
set lane_band 350.0
set north_strip 150.0
set south_strip 150.0

# Pins
set north_pins {cir_*}
set south_pins {res_*}
set west_pins {hclk hresetn hsel haddr* htrans* hwrite hsize* hwdata* hready hrdata* hreadyout hresp irq}
set east_pins {clk_cir rst_n test_mode scan_en scan_in* scan_out*}
set stream_pins {cir_* res_*}
# Port 1 capture registers beside their dout1 pins, since 150 um of wire is already
# half the pin's load limit
set macro_capture_pins {sky130_sram_2kbyte_* dout1*}
set east_pin_span 150.0

# Scan chains end on the east edge
set scan_end_edge east

# Clock root in the middle channel, on the axis of the clk_cir pin, where the gap
# between the bank columns meets it: the lane bands are reached up and down the gap
# without turning round a bank
set clock_corridor_row {u_feature_mem.u_macro u_bank0.u_macro u_bank1.u_macro}

proc clock_root_place {} {
  set west [[$::block findInst [lindex $::bank_rows 0 0]] getBBox]
  set east [[$::block findInst [lindex $::bank_rows 0 1]] getBBox]
  lassign [[$::block findBTerm clk_cir] getFirstPinLocation] ok pin_x pin_y
  return [list [expr {([$west xMax] + [$east xMin]) / 2}] $pin_y]
}

# The far sinks lie 1,400 to 2,000 um from the root: the stream registers at the north
# and south edges, the formatter and sequencer in the west column, the tracker and the
# bands' west ends. Clock nets over about 700 um pass 210 ps at ss once routed, so the
# repeaters stand at most 650 um apart, and the roots halfway out or within 350 um of
# their branches. The divided trees take repeaters beyond 700 um.
set clock_pair_reach 650.0
set clock_root_share 0.5
set clock_tree_reach {
  u_gate_rot.u_cell {700.0 350.0}
  u_gate_trk.u_cell {700.0 350.0}
  u_clock_reset.u_mux_*.u_cell_head* {700.0 350.0}
}

# The clk_cir trunk runs 800 um from the east pin to the root muxes and reached 224 ps
# there, so it takes a relay halfway.
set clock_trunk_relays {clk_cir}

# The divided roots come from clock gates on clk_cir, which stand at the root muxes
set clock_divider_gates {u_clock_reset.u_div_gate_*}
lappend clock_center_cells u_clock_reset.u_div_gate_*

# clk_cir's earliest sinks set the alignment against the divided trees. Its routed tree
# came out up to 0.06 ns later than the estimate, so its latest sink aims at 3.40 ns,
# and every leaf rises to that, not only the group's latest one.
set clock_ceilings {clk_cir 3.40}
set clock_leaf_ceilings 1

# Heads of up to eight pairs, with the pairs 20 um out from them, keep both the gates'
# nets and the heads' nets in the crowded root area under 210 ps: with seven pairs the
# clk_rot gate drove four heads at 213 ps, with nine the heads' nets reached 210 ps and
# 217 ps once routed, and pairs 90 um out made those nets 221 ps.
set clock_head_fanout 8
set clock_pair_offset 20.0

# The memory gates' delay cells stand at the memories' clock pins. Behind the gates
# they crowded the root, where legalizing moved the feature memory's path 0.11 ns
# past its ceiling (3.499 ns at the tree stage, 3.605 ns routed).
set clock_memory_pads_at_pin 1
