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

# A buffer beside every SRAM address and mask pin. An inverter passes much of
# a slow input edge on, so an inv_16 at the pin fed by a distant clkbuf_1 still
# gave 0.18 ns at ss, and repair left it because each net met its own limit.
# The buffers and their pin nets are held so that later repairs keep them.
set pin_step [expr {round(($macro_halo + 2.0) * $dbu)}]
set sram_buffers {}
foreach iterm [sram_slew_pins] {
  set box [[$iterm getInst] getBBox]
  lassign [$iterm getAvgXY] found x y
  set edges [list [expr {$x - [$box xMin]}] [expr {[$box xMax] - $x}] \
                  [expr {$y - [$box yMin]}] [expr {[$box yMax] - $y}]]
  set edge [lsearch -exact $edges [tcl::mathfunc::min {*}$edges]]
  lassign [lindex [list [list -$pin_step 0] [list $pin_step 0] [list 0 -$pin_step] [list 0 $pin_step]] $edge] dx dy
  insert_buffer -buffer_cell $sram_pin_buffer -load_pins [get_pins [pin_name $iterm]] \
    -location [list [um [expr {$x + $dx}]] [um [expr {$y + $dy}]]] \
    -buffer_name sram_pin_buffer -net_name sram_pin_net
  set buffer [[[$iterm getNet] getFirstOutput] getInst]
  set_dont_touch [get_cells [$buffer getName]]
  set_dont_touch [get_nets [[$iterm getNet] getName]]
  lappend sram_buffers $buffer $iterm
}
puts "repair: [expr {[llength $sram_buffers] / 2}] SRAM address and mask pins buffered"

repair_design_free

# Setup, then hold at every corner
repair_timing -setup -skip_last_gasp
repair_timing -hold -hold_margin $hold_margin
pad_hold repair

detailed_placement
check_placement
global_route -end_incremental -congestion_report_file $::env(LAYOUT_OUT).congestion.rpt

# Pins on the outer side of a corner bank face the core edge, where the
# nearest row is beyond the bank's corner, so their buffers can't come within
# reach. They are counted here and left to the check at the finish.
set farthest 0.0
set far 0
foreach {buffer iterm} $sram_buffers {
  lassign [[$buffer findITerm X] getAvgXY] found bx by
  lassign [$iterm getAvgXY] found px py
  set distance [um [expr {abs($bx - $px) + abs($by - $py)}]]
  set farthest [expr {max($farthest, $distance)}]
  if {$distance > $sram_pin_reach} {
    incr far
  }
}
puts [format "repair: SRAM pin buffers at most %.1f um from their pins, %d beyond %.0f um" \
  $farthest $far $sram_pin_reach]

estimate_parasitics -global_routing
report_figures repair
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_checks -path_delay max -format end -group_path_count 3
report_checks -path_delay min -format end -group_path_count 3

save_stage
