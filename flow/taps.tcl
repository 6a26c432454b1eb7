source [file join [file dirname [info script]] load.tcl]

tapcell -tapcell_master $tap_cell -distance $tap_distance \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

# Utilization with taps
set core [$block getCoreArea]
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set used 0.0
set taps 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set used [expr {$used + [um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master getName] eq $tap_cell} {
    incr taps
  }
}
puts [format "taps: %d taps, utilization %.2f%%" $taps [expr {100.0 * $used / $core_area}]]

save_stage
