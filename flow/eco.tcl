source [file join [file dirname [info script]] corners.tcl]

puts "eco: clock tree held, [hold_clock_tree]"
report_figures eco_before

# Repairs on extracted wires
global_route -start_incremental
repair_design_free
repair_timing -setup -skip_last_gasp
repair_timing -hold -hold_margin $hold_margin
pad_hold eco
detailed_placement
check_placement
global_route -end_incremental

detailed_route -bottom_routing_layer $route_bottom_layer -top_routing_layer $route_top_layer \
  -output_drc $::env(LAYOUT_OUT).drc.rpt -verbose 1
set antennas [check_antennas -report_file $::env(LAYOUT_OUT).antenna.rpt]
set markers 0
set report [open $::env(LAYOUT_OUT).drc.rpt]
while {[gets $report line] >= 0} {
  if {[string match "violation type:*" [string trim $line]]} {
    incr markers
  }
}
close $report
puts "eco: $markers router violations, $antennas antenna violations"
save_stage

foreach corner $corners {
  extract_parasitics -ext_model_file [dict get $rc_rules $corner]
  write_spef $::env(LAYOUT_OUT).$corner.spef
}
