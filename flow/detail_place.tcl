source [file join [file dirname [info script]] load.tcl]

# Buffer trees for scan_en, the chains and long nets
set_routing_layers -signal $signal_layers -clock $clock_layers
estimate_parasitics -placement
repair_design

# Spare cells of a base layer that carries them, placed among the logic of each unit
if {[info exists ::env(LAYOUT_SPARES)] && $::env(LAYOUT_SPARES) ne ""} {
  source $::env(LAYOUT_SPARES)
}

set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement
check_placement

# Figures at placement
set core [$block getCoreArea]
set used 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set used [expr {$used + [um [$master getWidth]] * [um [$master getHeight]]}]
}
puts [format "detail_place: utilization %.2f%%, %d instances" \
  [expr {100.0 * $used / ([um [$core dx]] * [um [$core dy]])}] [llength [$block getInsts]]]
estimate_parasitics -placement
foreach clock [all_clocks] {
  set name [get_name $clock]
  set paths [find_timing_paths -path_group $name -group_path_count 1 -sort_by_slack]
  if {[llength $paths] == 0} {
    puts "detail_place: $name no paths"
    continue
  }
  puts [format "detail_place: %s setup WNS %.3f ns" $name [expr {[[lindex $paths 0] slack] * 1e9}]]
}

save_stage
