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
repair_design_free

# Setup, then hold at every corner
repair_timing -setup -skip_last_gasp
repair_timing -hold -hold_margin $hold_margin
pad_hold repair

detailed_placement
check_placement
global_route -end_incremental -congestion_report_file $::env(LAYOUT_OUT).congestion.rpt

estimate_parasitics -global_routing
report_figures repair
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_checks -path_delay max -format end -group_path_count 3
report_checks -path_delay min -format end -group_path_count 3

save_stage
