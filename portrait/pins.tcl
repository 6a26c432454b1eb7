source [file join [file dirname [info script]] .. flow load.tcl]

proc ports_matching {patterns} {
  set names {}
  foreach pattern $patterns {
    foreach port [get_ports $pattern] {
      lappend names [get_full_name $port]
    }
  }
  return $names
}

set die [$block getDieArea]
set die_width [um [$die dx]]
set die_height [um [$die dy]]

# Bus bits in ascending order along each edge, after their group's control pins, so
# that a top routes each bus to its neighbour without crossings
proc ordered {names} {
  set order {}
  foreach name $names {
    if {[regexp {^(.*)\[([0-9]+)\]$} $name all base bit]} {
      lappend order [list $name $base $bit]
    } else {
      lappend order [list $name $name -1]
    }
  }
  set sorted {}
  set bases {}
  foreach item $order {
    set base [lindex $item 1]
    if {$base ni $bases} {
      lappend bases $base
    }
  }
  foreach base $bases {
    set bits [lsearch -all -inline -index 1 $order $base]
    foreach item [lsort -integer -index 2 $bits] {
      lappend sorted [lindex $item 0]
    }
  }
  return $sorted
}

# Stream pins over the gap between the bank columns, where the input register and
# the result output stand under them and the gap leads to both lane bands
set west_bank [[$block findInst [lindex $bank_rows 0 0]] getBBox]
set east_bank [[$block findInst [lindex $bank_rows 0 1]] getBBox]
set gap_x [expr {([um [$west_bank xMax]] + [um [$east_bank xMin]]) / 2.0}]
set stream_span 160.0
set_io_pin_constraint -group -order -pin_names [ordered [ports_matching $north_pins]] \
  -region top:[expr {$gap_x - $stream_span}]-[expr {$gap_x + $stream_span}]
set_io_pin_constraint -group -order -pin_names [ordered [ports_matching $south_pins]] \
  -region bottom:[expr {$gap_x - $stream_span}]-[expr {$gap_x + $stream_span}]

# AHB over the middle of the west edge
set_io_pin_constraint -group -order -pin_names [ordered [ports_matching $west_pins]] \
  -region left:[expr {0.3 * $die_height}]-[expr {0.7 * $die_height}]

# clk_cir at the middle of the east edge, on the middle channel's axis, and the test
# pins beside it within the channel
set clock_y [expr {round(($die_height / 2.0 - 0.34) / 0.68) * 0.68 + 0.34}]
place_pin -pin_name clk_cir -layer $hor_pin_layer -location [list $die_width $clock_y] -force_to_die_boundary
set_io_pin_constraint -group -order -pin_names [ordered [ports_matching [lrange $east_pins 1 end]]] \
  -region right:[expr {$clock_y - $east_pin_span}]-[expr {$clock_y + $east_pin_span}]

place_pins -hor_layers $hor_pin_layer -ver_layers $ver_pin_layer -min_distance 4 \
  -exclude right:[expr {$clock_y - 5}]-[expr {$clock_y + 5}]

save_stage
