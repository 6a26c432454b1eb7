source [file join [file dirname [info script]] corners.tcl]

if {[info exists ::env(VIEW_SDC)]} {
  # Constraints of one mode as timed on the routed layout. The port delays keep
  # the reference pin that the constraints chose on the built tree, so a timer
  # needs nothing beyond the file and the views to read them.
  write_sdc -digits 4 $::env(VIEW_SDC)
} else {
  # One corner a session, so that each view has its own delays
  set corner [lindex $corners 0]
  write_timing_model -scene func_$corner -library_name sts_combiner_$corner $::env(VIEW_DIR)/sts_combiner_$corner.lib

  # Every layer in use is closed over the whole die, so the upper level routes
  # round the block and joins its supply pins on met5.
  if {$corner eq "ss"} {
    write_abstract_lef -bloat_occupied_layers $::env(VIEW_DIR)/sts_combiner.lef
  }
}
