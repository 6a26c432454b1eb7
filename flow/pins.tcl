source [file join [file dirname [info script]] load.tcl]

proc ports_matching {patterns} {
  set names {}
  foreach pattern $patterns {
    foreach port [get_ports $pattern] {
      lappend names [get_full_name $port]
    }
  }
  return $names
}

set core [$block getCoreArea]
set die [$block getDieArea]
set lower [$block findInst [lindex $bank_lower 0]]
set upper [$block findInst [lindex $bank_upper 0]]
# The stream pins keep clear of the macro corners, where the edge column has
# few vertical tracks.
set band_bottom [expr {[um [[$lower getBBox] yMax]] + $pin_corner_clearance}]
set band_top [expr {[um [[$upper getBBox] yMin]] - $pin_corner_clearance}]

# Stream pins on the lane band's ends
set_io_pin_constraint -pin_names [ports_matching $west_pins] -region left:${band_bottom}-${band_top}
set_io_pin_constraint -pin_names [ports_matching $east_pins] -region right:${band_bottom}-${band_top}

# AHB over the middle of the north edge
set die_width [um [$die dx]]
set north_from [expr {0.25 * $die_width}]
set north_to [expr {0.75 * $die_width}]
set_io_pin_constraint -pin_names [ports_matching $north_pins] -region top:${north_from}-${north_to}

# clk_cir in the middle gap of the lower row, the test pins either side of it
set left_gap [[$block findInst [lindex $bank_lower 1]] getBBox]
set right_gap [[$block findInst [lindex $bank_lower 2]] getBBox]
set clock_x [expr {([um [$left_gap xMax]] + [um [$right_gap xMin]]) / 2.0}]
set clock_x [expr {round(($clock_x - 0.23) / 0.46) * 0.46 + 0.23}]
place_pin -pin_name clk_cir -layer $ver_pin_layer -location [list $clock_x 0] -force_to_die_boundary
set south_from [expr {$clock_x - 300.0}]
set south_to [expr {$clock_x + 300.0}]
set_io_pin_constraint -pin_names [ports_matching [lrange $south_pins 1 end]] -region bottom:${south_from}-${south_to}

place_pins -hor_layers $hor_pin_layer -ver_layers $ver_pin_layer -min_distance 4 -exclude bottom:[expr {$clock_x - 5}]-[expr {$clock_x + 5}]

save_stage
