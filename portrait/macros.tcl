source [file join [file dirname [info script]] .. flow load.tcl]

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

proc master_size {name} {
  set master [[$::block findInst $name] getMaster]
  return [list [um [$master getWidth]] [um [$master getHeight]]]
}

# Bank columns: the east bank stands the edge strip in from the core edge, since its
# outer address pins need a driver within a few microns. The gap between the two
# columns takes what the bank block leaves.
lassign [master_size [lindex $bank_rows 0 0]] bank_width bank_height
set east_x [expr {$core_right - $edge_strip - $bank_width}]
set block_left [expr {$core_right - $bank_block}]
set bank_gap [expr {$bank_block - $edge_strip - 2 * $bank_width}]
set west_x [expr {$east_x - $bank_gap - $bank_width}]
puts [format "macros: bank block %.1f um, gap %.1f um" $bank_block $bank_gap]

# Bank rows from the south: south strip, two rows round lane band B, the middle
# channel, two rows round lane band A, north strip. The middle channel takes what
# the bands and strips leave, so that its axis is the core's.
set rows [lreverse [lmap {names orient} $bank_rows {list $names $orient}]]
set middle [expr {$core_top - $core_bottom - $north_strip - $south_strip - 4 * $bank_height - 2 * $lane_band}]
set spaces [list $south_strip $lane_band $middle $lane_band]
set top [expr {$core_bottom}]
foreach row $rows space $spaces {
  lassign $row names orient
  set y [snap_bottom [expr {$top + $space}] $bank_height]
  foreach name $names x [list $west_x $east_x] {
    place_at $name $x $y $orient
  }
  set top [expr {$y + $bank_height}]
}
if {$top > $core_top - $min_row_strip} {
  error "macros: bank rows end at $top um, above the core's $core_top um"
}
puts [format "macros: middle channel %.1f um, north strip %.1f um" $middle [expr {$core_top - $top}]]

# West column: the state memory level with the south bank row, mirrored so that port 0
# faces north to the smoother, backward pass and rotator, and the feature memory level
# with the bank row over the middle channel, mirrored so that port 1 faces the channel.
# The smoother reads the one and writes the other, so it lies between them and within
# reach of the clock root; with the feature memory in the north-west corner it spread
# over 1,200 um and set the divided trees' arrival.
lassign $north_memories feature_name state_name
lassign [master_size $feature_name] memory_width memory_height
set memory_x [expr {$core_left + $edge_strip}]
set above [[$block findInst [lindex $bank_rows 2 0]] getBBox]
set south_row [[$block findInst [lindex $bank_rows end-1 0]] getBBox]
place_at $feature_name $memory_x [snap_bottom [um [$above yMin]] $memory_height] MX
place_at $state_name $memory_x [snap_bottom [um [$south_row yMin]] $memory_height] MX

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

# Soft blockages in the gaps between the banks of a row, which are passages, and in the
# east edge strips, which stay free for the SRAM pin drivers
foreach {names orient} $bank_rows {
  set left [[$block findInst [lindex $names 0]] getBBox]
  set right [[$block findInst [lindex $names 1]] getBBox]
  set blockage [odb::dbBlockage_create $block [$left xMax] [$left yMin] [$right xMin] [$left yMax]]
  $blockage setSoft
  set blockage [odb::dbBlockage_create $block [$right xMax] [$right yMin] [$core xMax] [$right yMax]]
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
