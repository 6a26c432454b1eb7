# Libraries and the previous stage
source [file join [file dirname [info script]] settings.tcl]

foreach lef $lef_files {
  read_lef $lef
}
set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "ss"}]
foreach lib [dict get $corner_libs $corner] {
  read_liberty $cell_lib_dir/$lib
}
foreach lib $macro_libs {
  read_liberty $lib
}

if {[info exists ::env(LAYOUT_IN)] && $::env(LAYOUT_IN) ne ""} {
  read_db $::env(LAYOUT_IN)
} else {
  read_verilog $::env(NETLIST)
  link_design sts_combiner
}
read_sdc $::env(SDC)
source $platform/setRC.tcl
set_dont_use $dont_use
set_thread_count $threads

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Cells added by a stage join the supplies before it is saved.
proc save_stage {} {
  if {[llength [$::block getGlobalConnects]] > 0} {
    global_connect
  }
  write_db $::env(LAYOUT_OUT).odb
  write_def $::env(LAYOUT_OUT).def
}

proc um {value} {
  return [expr {double($value) / $::dbu}]
}
