source [file join [file dirname [info script]] corners.tcl]

foreach {layer share} $route_adjustments {
  set_global_routing_layer_adjustment $layer $share
}

# A divider output that also feeds a scan chain reaches the chain through a
# delay cell beside the divider. Hold repair can then pad that branch, which it
# cannot do on the held clock net.
set isolated 0
foreach inst [$block getInsts] {
  if {![string match $clock_divider_flops [$inst getName]]} {
    continue
  }
  set net [[$inst findITerm Q] getNet]
  set pins {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && ![is_clock_input $iterm]} {
      lappend pins [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    }
  }
  if {[llength $pins] > 0} {
    lassign [$inst getLocation] x y
    insert_buffer -buffer_cell $scan_delay_cell -load_pins $pins -location [list [um $x] [um $y]] \
      -buffer_name scan_delay -net_name scan_delay_net
    incr isolated [llength $pins]
  }
}
puts "repair: $isolated scan pins behind divider delay cells"
puts "repair: clock tree held, [hold_clock_tree]"
estimate_parasitics -global_routing
report_figures repair_before

# A buffer at every port, then slew, load and fanout
global_route -start_incremental
buffer_ports -inputs -outputs

# Two inverters beside every SRAM address and mask pin. Only an inverter as
# strong as clkinv_16 meets the kit's 0.04 ns at ss, and only when its own input
# edge is sharp, so a second clkinv_16 feeds it from the next site, and a
# buf_12 feeds that one, since a buffer gives the same edge whatever its input.
# A buffer alone stops at about 0.05 ns. These cells and their nets are held
# from later repair, which would otherwise put slow buffers between them.
proc sram_pin_cell {master name x y} {
  set inst [odb::dbInst_create $::block [[ord::get_db] findMaster $master] $name]
  $inst setLocation [expr {round($x)}] [expr {round($y)}]
  $inst setPlacementStatus PLACED
  return $inst
}

set driver_master [[ord::get_db] findMaster $sram_pin_driver]
set driver_width [$driver_master getWidth]
set driver_height [$driver_master getHeight]
# Pins on a top or bottom edge can stand closer than a driver is wide, so
# neighbours take alternate rows, and the first inverters go two rows further out.
set clearance [expr {round(($macro_halo + 0.5) * $dbu)}]
set pins {}
foreach iterm [sram_slew_pins] {
  set box [[$iterm getInst] getBBox]
  lassign [$iterm getAvgXY] found x y
  set edges [list [expr {$x - [$box xMin]}] [expr {[$box xMax] - $x}] \
                  [expr {$y - [$box yMin]}] [expr {[$box yMax] - $y}]]
  set edge [lsearch -exact $edges [tcl::mathfunc::min {*}$edges]]
  lappend pins [list [$iterm getInst] $edge [expr {$edge < 2 ? $y : $x}] $iterm]
}
set sram_drivers {}
set sram_feeds {}
set count 0
set last_edge {}
set last_along 0
set row 0
foreach pin [lsort -index 0 [lsort -index 1 -integer [lsort -index 2 -integer $pins]]] {
  lassign $pin macro edge along iterm
  set box [$macro getBBox]
  lassign [$iterm getAvgXY] found x y
  if {[list $macro $edge] eq $last_edge && $along - $last_along < $driver_width + $dbu} {
    set row [expr {1 - $row}]
  } else {
    set row 0
  }
  set last_edge [list $macro $edge]
  set last_along $along
  set step [expr {$row * $driver_height}]
  switch $edge {
    0 {
      set near [list [expr {[$box xMin] - $clearance - $driver_width}] [expr {$y - $driver_height / 2}]]
      set far [list [expr {[lindex $near 0] - $driver_width}] [lindex $near 1]]
    }
    1 {
      set near [list [expr {[$box xMax] + $clearance}] [expr {$y - $driver_height / 2}]]
      set far [list [expr {[lindex $near 0] + $driver_width}] [lindex $near 1]]
    }
    2 {
      set near [list [expr {$x - $driver_width / 2}] [expr {[$box yMin] - $clearance - $driver_height - $step}]]
      set far [list [lindex $near 0] [expr {[$box yMin] - $clearance - (3 + $row) * $driver_height}]]
    }
    3 {
      set near [list [expr {$x - $driver_width / 2}] [expr {[$box yMax] + $clearance + $step}]]
      set far [list [lindex $near 0] [expr {[$box yMax] + $clearance + (2 + $row) * $driver_height}]]
    }
  }
  incr count
  set source [$iterm getNet]
  set second [sram_pin_cell $sram_pin_driver sram_pin_driver_$count {*}$near]
  set middle [odb::dbNet_create $block sram_pin_middle_$count]
  set output [odb::dbNet_create $block sram_pin_net_$count]
  [$second findITerm A] connect $middle
  [$second findITerm Y] connect $output
  $iterm disconnect
  $iterm connect $output
  lappend sram_drivers $second $iterm
  lappend sram_feeds [list $count $source $middle $far]
}

# The drivers take the sites nearest their pins first and stay there; the
# cells that feed them are placed after.
detailed_placement
foreach {second iterm} $sram_drivers {
  $second setPlacementStatus FIRM
}
foreach item $sram_feeds {
  lassign $item count source middle far
  set feed [sram_pin_cell $sram_pin_feed sram_pin_feed_$count {*}$far]
  set first [sram_pin_cell $sram_pin_driver sram_pin_first_$count {*}$far]
  set fed [odb::dbNet_create $block sram_pin_fed_$count]
  [$feed findITerm A] connect $source
  [$feed findITerm X] connect $fed
  [$first findITerm A] connect $fed
  [$first findITerm Y] connect $middle
  set_dont_touch [get_cells [list [$feed getName] [$first getName] sram_pin_driver_$count]]
  set_dont_touch [get_nets [list [$fed getName] [$middle getName] sram_pin_net_$count]]
}
puts "repair: $count SRAM address and mask pins driven by inverter pairs"

repair_design_free

# Setup, then hold at every corner
repair_timing -setup -skip_last_gasp
repair_timing -hold -hold_margin $hold_margin
pad_hold repair

detailed_placement
check_placement
global_route -end_incremental -congestion_report_file $::env(LAYOUT_OUT).congestion.rpt

# Drivers that legalizing moved out of reach are counted here and left to the
# check at the finish.
set farthest 0.0
set far 0
foreach {driver iterm} $sram_drivers {
  lassign [[$driver findITerm Y] getAvgXY] found bx by
  lassign [$iterm getAvgXY] found px py
  set distance [um [expr {abs($bx - $px) + abs($by - $py)}]]
  set farthest [expr {max($farthest, $distance)}]
  if {$distance > $sram_pin_reach} {
    incr far
  }
}
puts [format "repair: SRAM pin drivers at most %.1f um from their pins, %d beyond %.0f um" \
  $farthest $far $sram_pin_reach]

estimate_parasitics -global_routing
report_figures repair
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_checks -path_delay max -format end -group_path_count 3
report_checks -path_delay min -format end -group_path_count 3

save_stage
