source [file join [file dirname [info script]] load.tcl]

set core [$block getCoreArea]
set core_left [um [$core xMin]]
set core_bottom [um [$core yMin]]
set core_right [um [$core xMax]]
set core_top [um [$core yMax]]
set site_width 0.46

# Raise a macro until its top edge sits just above a gcell line.
proc snap_bottom {bottom height} {
  set top [expr {$bottom + $height}]
  set steps [expr {ceil(($top - $::macro_top_offset) / $::gcell_pitch)}]
  return [expr {$steps * $::gcell_pitch + $::macro_top_offset - $height}]
}

proc place_at {name x y orient} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} {
    error "macro $name not found"
  }
  place_macro -macro_name $name -location [list $x $y] -orientation $orient -exact
  $inst setPlacementStatus FIRM
  return $inst
}

# Bank columns
set bank_master [[ord::get_db] findMaster $bank_cell]
set bank_width [um [$bank_master getWidth]]
set bank_height [um [$bank_master getHeight]]
set row_width [expr {4 * $bank_width + 3 * $bank_gap}]
set side [expr {($core_right - $core_left - $row_width) / 2.0}]
set gap $bank_gap
if {$side < $min_row_strip} {
  set side 0.0
  set gap [expr {($core_right - $core_left - 4 * $bank_width) / 3.0}]
}
set columns {}
for {set j 0} {$j < 4} {incr j} {
  set x [expr {$core_left + $side + $j * ($bank_width + $gap)}]
  lappend columns [expr {floor($x / $site_width) * $site_width}]
}

# Bank rows: the lower row mirrored so that both port 0 edges face the lane band
set lower_y [snap_bottom [expr {$core_bottom + $south_channel}] $bank_height]
set upper_y [snap_bottom [expr {$lower_y + $bank_height + $lane_band}] $bank_height]
foreach name $bank_upper x $columns {
  place_at $name $x $upper_y R0
}
foreach name $bank_lower x $columns {
  place_at $name $x $lower_y MX
}

# North memories above the middle banks, port 0 facing down
lassign $north_memories feature_name state_name
set memory_master [[[$block findInst $feature_name] getMaster] getName]
set memory_master [[ord::get_db] findMaster $memory_master]
set memory_width [um [$memory_master getWidth]]
set memory_height [um [$memory_master getHeight]]
set north_y [snap_bottom [expr {$upper_y + $bank_height + $north_channel}] $memory_height]
if {$north_y + $memory_height > $core_top - $min_row_strip} {
  set north_y [expr {$core_top - $memory_height}]
}
set state_x [expr {floor(([lindex $columns 2] + $bank_width - $memory_width) / $site_width) * $site_width}]
place_at $feature_name [lindex $columns 1] $north_y R0
place_at $state_name $state_x $north_y R0

# Keep-outs around every macro
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set halo [expr {round($macro_halo * $dbu)}]
  odb::dbBlockage_create $block [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
    [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]
}

# Soft blockages in the gaps between banks, where the placer would crowd the channel mouths
foreach row [list $bank_upper $bank_lower] {
  for {set j 0} {$j < 3} {incr j} {
    set left [[$block findInst [lindex $row $j]] getBBox]
    set right [[$block findInst [lindex $row [expr {$j + 1}]]] getBBox]
    set blockage [odb::dbBlockage_create $block [$left xMax] [$left yMin] [$right xMin] [$left yMax]]
    $blockage setSoft
  }
}

foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    puts [format "macro %-24s %-4s %9.2f %9.2f %9.2f %9.2f" [$inst getName] [$inst getOrient] \
      [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
  }
}

save_stage
