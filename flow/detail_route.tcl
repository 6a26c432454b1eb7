source [file join [file dirname [info script]] corners.tcl]

# The SRAM views state no antenna gate area, so the router would leave the nets
# into them unguarded. Each input pin takes the area of a small gate.
set guarded 0
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    if {[$master getType] ne "BLOCK"} {
      continue
    }
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] in {SIGNAL CLOCK} && [$mterm getIoType] eq "INPUT" && ![$mterm hasDefaultAntennaModel]} {
        [$mterm createDefaultAntennaModel] addGateAreaEntry $macro_gate_area
        incr guarded
      }
    }
  }
}
puts "detail_route: antenna gate area on $guarded macro pins"

# Global route afresh, then diodes
foreach {layer share} $route_adjustments {
  set_global_routing_layer_adjustment $layer $share
}
global_route -congestion_iterations 100 -congestion_report_file $::env(LAYOUT_OUT).congestion.rpt
global_route -start_incremental
repair_antennas $diode_cell -ratio_margin $antenna_margin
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
puts "detail_route: $markers router violations, $antennas antenna violations"
save_stage

# Wires extracted with each corner's rules, for the stages that follow
foreach corner $corners {
  extract_parasitics -ext_model_file [dict get $rc_rules $corner]
  write_spef $::env(LAYOUT_OUT).$corner.spef
}
