source [file join [file dirname [info script]] corners.tcl]

# One corner a session, so that each view has its own delays
set corner [lindex $corners 0]
write_timing_model -scene func_$corner -library_name sts_combiner_$corner $::env(VIEW_DIR)/sts_combiner_$corner.lib
if {$corner eq "ss"} {
  write_abstract_lef $::env(VIEW_DIR)/sts_combiner.lef
}
