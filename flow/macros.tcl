source [file join [file dirname [info script]] load.tcl]

set core [$block getCoreArea]
set core_left [um [$core xMin]]
set core_bottom [um [$core yMin]]
set core_right [um [$core xMax]]
set core_top [um [$core yMax]]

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
# The corner banks stand a strip of rows in from the core edge, since their
# outer address pins need a driver within a few microns. The middle gap takes
# the rest, because it carries the traffic between the lane band and the north band.
lassign $bank_gaps west_gap east_gap
set west_edge [expr {$core_left + $edge_strip}]
set east_edge [expr {$core_right - $edge_strip}]
set columns [list $west_edge [expr {$west_edge + $bank_width + $west_gap}] \
  [expr {$east_edge - 2 * $bank_width - $east_gap}] [expr {$east_edge - $bank_width}]]
set middle_gap [expr {[lindex $columns 2] - [lindex $columns 1] - $bank_width}]
puts [format "macros: bank gaps %.1f, %.1f and %.1f um" $west_gap $middle_gap $east_gap]

# Bank rows: the lower row mirrored so that both port 0 edges face the lane band
set lower_y [snap_bottom [expr {$core_bottom + $south_channel}] $bank_height]
set upper_y [snap_bottom [expr {$lower_y + $bank_height + $lane_band}] $bank_height]
foreach name $bank_upper x $columns {
  place_at $name $x $upper_y R0
}
foreach name $bank_lower x $columns {
  place_at $name $x $lower_y MX
}

# North memories over the two middle banks with port 0 facing down and towards
# the middle gap, so that the feature unit and the tracker sit between them
# above it. The feature memory is mirrored for that.
lassign $north_memories feature_name state_name
set memory_master [[$block findInst $feature_name] getMaster]
set memory_width [um [$memory_master getWidth]]
set memory_height [um [$memory_master getHeight]]
set north_y [snap_bottom [expr {$upper_y + $bank_height + $north_channel}] $memory_height]
if {$north_y + $memory_height > $core_top - $min_row_strip} {
  set north_y [expr {$core_top - $memory_height}]
}
place_at $feature_name [lindex $columns 1] $north_y MY
place_at $state_name [expr {[lindex $columns 2] + $bank_width - $memory_width}] $north_y R0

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

# Edge strips beside the corner banks stay free for the SRAM pin drivers
foreach name [list [lindex $bank_upper 0] [lindex $bank_lower 0]] {
  set box [[$block findInst $name] getBBox]
  set blockage [odb::dbBlockage_create $block [$core xMin] [$box yMin] [$box xMin] [$box yMax]]
  $blockage setSoft
}
foreach name [list [lindex $bank_upper end] [lindex $bank_lower end]] {
  set box [[$block findInst $name] getBBox]
  set blockage [odb::dbBlockage_create $block [$box xMax] [$box yMin] [$core xMax] [$box yMax]]
  $blockage setSoft
}

# The middle gaps carry most of the traffic into the lane band: soft blockages
# keep their mouths free, so that wires find room where they turn. A partial
# blockage there fails check_placement over the taps.
set reach [expr {round($gap_mouth * $dbu)}]
foreach row [list $bank_upper $bank_lower] side {below above} {
  set left [[$block findInst [lindex $row 1]] getBBox]
  set right [[$block findInst [lindex $row 2]] getBBox]
  if {$side eq "below"} {
    set box [list [expr {[$left xMax] - $reach}] [expr {[$left yMin] - $reach}] [expr {[$right xMin] + $reach}] [$left yMin]]
  } else {
    set box [list [expr {[$left xMax] - $reach}] [$left yMax] [expr {[$right xMin] + $reach}] [expr {[$left yMax] + $reach}]]
  }
  set blockage [odb::dbBlockage_create $block {*}$box]
  $blockage setSoft
}

foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    puts [format "macro %-24s %-4s %9.2f %9.2f %9.2f %9.2f" [$inst getName] [$inst getOrient] \
      [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
  }
}

save_stage
