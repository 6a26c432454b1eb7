set ::clock_tree_built 1
source [file join [file dirname [info script]] load.tcl]
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Memories at the power the limits count for them
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[dict exists $macro_power $master]} {
    set_pdnsim_inst_power -inst [$inst getName] -power [dict get $macro_power $master]
  }
}
report_power

# Fed over the met5 straps, which are the block's supply pins
foreach net [list $power_net $ground_net] {
  check_power_grid -net $net
  analyze_power_grid -net $net -source_type STRAPS -voltage_file $::env(LAYOUT_OUT).$net.csv
}
