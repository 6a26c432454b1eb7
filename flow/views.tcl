source [file join [file dirname [info script]] corners.tcl]

# Nominal conditions of a Liberty file
proc nominal_conditions {path} {
  set file [open $path]
  set found {}
  while {[gets $file line] >= 0 && [dict size $found] < 3} {
    if {[regexp {^\s*nom_(process|voltage|temperature)\s*:\s*([-0-9.]+)} $line all name value]} {
      dict set found $name $value
    }
  }
  close $file
  return $found
}

if {[info exists ::env(VIEW_SDC)]} {
  # Constraints of one mode as timed on the routed layout. The port delays keep
  # the reference pin that the constraints chose on the built tree, so a timer
  # needs nothing beyond the file and the views to read them.
  write_sdc -digits 4 $::env(VIEW_SDC)
} else {
  # One corner a session, so that each view has its own delays
  set corner [lindex $corners 0]
  set model $::env(VIEW_DIR)/sts_combiner_$corner.lib
  write_timing_model -scene func_$corner -library_name sts_combiner_$corner $model.next

  # The model states 1.8 V and 25 C, an SRAM view's conditions, at every
  # corner. They are set to the corner's own, as its cell library states them.
  set nominal [nominal_conditions $cell_lib_dir/[lindex [dict get $corner_libs $corner] 0]]
  if {[dict size $nominal] != 3} {
    error "views: no nominal conditions in the $corner cell library"
  }
  set file [open $model.next]
  set text [read $file]
  close $file
  dict for {name value} $nominal {
    if {[regsub -line "^(\\s*nom_$name\\s*:\\s*)\[-0-9.\]+" $text "\\1$value" text] != 1} {
      error "views: no nom_$name in the $corner model"
    }
  }
  if {[regsub -line "^(\\s*voltage_map\\(\"$power_net\",\\s*)\[0-9.\]+" $text "\\1[dict get $nominal voltage]" text] != 1} {
    error "views: no voltage of $power_net in the $corner model"
  }
  set file [open $model w]
  puts -nonewline $file $text
  close $file
  file delete $model.next

  # Every layer in use is closed over the whole die, so the upper level routes
  # round the block and joins its supply pins on met5.
  if {$corner eq "ss"} {
    write_abstract_lef -bloat_occupied_layers $::env(VIEW_DIR)/sts_combiner.lef
  }
}
