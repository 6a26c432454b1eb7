set ::clock_tree_built 1
source [file join [file dirname [info script]] load.tcl]
set_propagated_clock [all_clocks]

set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer share} $route_adjustments {
  set_global_routing_layer_adjustment $layer $share
}
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
global_route -congestion_iterations 100 -congestion_report_file $::env(LAYOUT_OUT).congestion.rpt -verbose

# Figures at global route
estimate_parasitics -global_routing
foreach clock [all_clocks] {
  set name [get_name $clock]
  set paths [find_timing_paths -path_group $name -group_path_count 1 -sort_by_slack]
  if {[llength $paths] > 0} {
    puts [format "global_route: %s setup WNS %.3f ns" $name [expr {[[lindex $paths 0] slack] * 1e9}]]
  }
}

save_stage
