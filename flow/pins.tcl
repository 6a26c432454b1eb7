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

# A layout that replaces an earlier one takes that layout's signal pins,
# shape for shape, from its DEF
proc copy_pins {def} {
  set tech [[ord::get_db] getTech]
  set file [open $def]
  set inside 0
  set copied 0
  while {[gets $file line] >= 0} {
    if {[string match "PINS *" $line]} {
      set inside 1
    } elseif {[string match "END PINS*" $line]} {
      break
    } elseif {$inside && [regexp {^\s*- (\S+) \+ NET} $line all name]} {
      set special [regexp {USE (POWER|GROUND)} $line]
    } elseif {$inside && !$special && [regexp {\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $line all layer x0 y0 x1 y1]} {
      set shape [list $layer $x0 $y0 $x1 $y1]
    } elseif {$inside && !$special && [regexp {\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \) N} $line all status x y]} {
      set bterm [$::block findBTerm [string map {\\ {}} $name]]
      if {$bterm eq "NULL"} {
        error "pins: $name of $def is not a port"
      }
      foreach old [$bterm getBPins] {
        odb::dbBPin_destroy $old
      }
      lassign $shape layer x0 y0 x1 y1
      set pin [odb::dbBPin_create $bterm]
      odb::dbBox_create $pin [$tech findLayer $layer] [expr {$x + $x0}] [expr {$y + $y0}] [expr {$x + $x1}] [expr {$y + $y1}]
      $pin setPlacementStatus [expr {$status eq "FIXED" ? "LOCKED" : "PLACED"}]
      incr copied
    }
  }
  close $file
  set ports [llength [lsearch -all -inline -not -regexp [lmap bterm [$::block getBTerms] {$bterm getSigType}] {POWER|GROUND}]]
  if {$copied != $ports} {
    error "pins: $copied pins copied from $def for $ports signal ports"
  }
  puts "pins: $copied pins copied from $def"
}

proc place_all_pins {} {
  global block bank_lower bank_upper pin_corner_clearance west_pins east_pins north_pins south_pins
  global hor_pin_layer ver_pin_layer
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
}

if {[info exists ::env(LAYOUT_PINS)] && $::env(LAYOUT_PINS) ne ""} {
  copy_pins $::env(LAYOUT_PINS)
} else {
  place_all_pins
}

save_stage
