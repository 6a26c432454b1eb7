source [file join [file dirname [info script]] settings.tcl]

foreach lef $lef_files {
  read_lef $lef
}
read_def $::env(LAYOUT_DEF)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Memory names. Labels exist only in the viewer's own mode, which the make
# rule starts without a screen.
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    gui::add_label [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}] \
      [lindex [split [$inst getName] .] 0] center white 11
  }
}

# Without the supply grid. In its own mode the viewer writes no image unless
# the area is given.
set die [$block getDieArea]
save_image -width $::env(LAYOUT_PICTURE_WIDTH) \
  -area [list 0 0 [expr {[$die xMax] / double($dbu)}] [expr {[$die yMax] / double($dbu)}]] \
  -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  -display_option {Misc/Instances/Names false} [file normalize $::env(LAYOUT_PICTURE)]
exit
