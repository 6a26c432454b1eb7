source [file join [file dirname [info script]] load.tcl]

# Cell and macro area
set cell_area 0.0
set macro_area 0.0
set flops 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  # Count every flop at its scan twin's size, since the swap follows at once.
  set twin [regsub {__(e?)df} [$master getName] {__s\1df}]
  if {$twin ne [$master getName]} {
    set twin_master [[ord::get_db] findMaster $twin]
    set area [expr {[um [$twin_master getWidth]] * [um [$twin_master getHeight]]}]
    incr flops
  }
  set cell_area [expr {$cell_area + $area}]
}

# Outline
foreach lib [[ord::get_db] getLibs] {
  set found [$lib findSite $site]
  if {$found ne "NULL"} {
    set site_master $found
  }
}
set site_width [um [$site_master getWidth]]
set row_height [um [$site_master getHeight]]
set share [expr {$target_utilization / 100.0}]
if {[llength $frozen_core] == 2} {
  lassign $frozen_core core_width core_height
} else {
  # Taps fill a fixed share of the rows, which leave out the macros.
  set core_area [expr {($cell_area + $macro_area * (1.0 - $tap_share)) / ($share - $tap_share)}]
  set core_width [expr {sqrt($core_area * $aspect_ratio)}]
  set core_height [expr {$core_area / $core_width}]
}
set core_width [expr {round($core_width / $site_width) * $site_width}]
set core_height [expr {round($core_height / $row_height) * $row_height}]
set margin_x [expr {ceil($core_margin / $site_width) * $site_width}]
set margin_y [expr {ceil($core_margin / $row_height) * $row_height}]
set die_width [expr {$core_width + 2 * $margin_x}]
set die_height [expr {$core_height + 2 * $margin_y}]

initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]
source $platform/make_tracks.tcl

puts [format "floorplan: %d flops, cells %.0f um2, macros %.0f um2, core %.2f x %.2f um, die %.2f x %.2f um" \
  $flops $cell_area $macro_area $core_width $core_height $die_width $die_height]
puts [format "floorplan: utilization %.2f%% before taps" \
  [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]

save_stage
