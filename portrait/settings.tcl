# Layout settings of the portrait derivative (release 4.0), read after flow/settings.tcl.
# The 99.84 MHz grade's settings apply first.
source [file join [file dirname [info script]] .. fast settings.tcl]

# Floorplan: the landscape core turned through 90 degrees, 4,669 sites by 1,103 rows
set aspect_ratio [expr {1.0 / 1.4}]
set frozen_core {2147.74 3000.16}

# Macros: four bank rows of two in the east part of the core, top to bottom, each
# row's R0 or MX orientation turning port 0 towards its lane band
set bank_rows {
  {u_bank0.u_macro u_bank1.u_macro} R0
  {u_bank4.u_macro u_bank5.u_macro} MX
  {u_bank2.u_macro u_bank3.u_macro} R0
  {u_bank6.u_macro u_bank7.u_macro} MX
}
set bank_upper {u_bank0.u_macro u_bank1.u_macro u_bank2.u_macro u_bank3.u_macro}
set bank_lower {u_bank4.u_macro u_bank5.u_macro u_bank6.u_macro u_bank7.u_macro}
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
set east_pin_span 150.0

# Scan chains end on the east edge
set scan_end_edge east

# Clock root in the middle channel, on the axis of the clk_cir pin, at this share of
# the core width from its west edge
set clock_root_share_x 0.5
set clock_corridor_row {u_feature_mem.u_macro u_bank0.u_macro u_bank1.u_macro}

proc clock_root_place {} {
  set core [$::block getCoreArea]
  lassign [[$::block findBTerm clk_cir] getFirstPinLocation] ok pin_x pin_y
  set x [expr {round([$core xMin] + $::clock_root_share_x * [$core dx])}]
  return [list $x $pin_y]
}
