# The hand-off LEF placed and routed at a top of its own, as an upper level would use it.
# The top is the block in the middle of a die with a ring of standard-cell rows round it;
# each of the block's signal pins is joined through a buffer to a port of the top on the
# die's edge. Buffers and ports are placed, every net is routed on the block's signal
# layers, and the result is judged: every signal pin of the block reached by a routed wire,
# no routing violation, no unrouted net. Supplies are not built: the LEF check holds the
# block's supply pins on met5, open from above.
#
# Inputs: VIEW_DIR (sts_combiner.lef), TOP_DIR (outputs), THREADS, and TOP_LEF to read
# another abstract in place of the view (the failing case).
source [file join [file dirname [info script]] .. flow settings.tcl]

set view_dir $::env(VIEW_DIR)
set top_dir $::env(TOP_DIR)
set block_lef [expr {[info exists ::env(TOP_LEF)] ? $::env(TOP_LEF) : "$view_dir/sts_combiner.lef"}]
set threads [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 4}]
set buffer_cell sky130_fd_sc_hd__buf_2
# Width of the ring round the block, and of the clearance between the block and the rows
set ring 150.0
set failed 0

proc judge {name ok detail} {
  puts [format "%s %s: %s" [expr {$ok ? "pass" : "FAIL"}] $name $detail]
  if {!$ok} {
    set ::failed 1
  }
}

# The technology and cell LEFs only; the memories are inside the block
read_lef [lindex $lef_files 0]
read_lef [lindex $lef_files 1]
read_lef $block_lef
set db [ord::get_db]
set tech [$db getTech]
set dbu [$tech getDbUnitsPerMicron]
proc dbu {value} {
  return [expr {round($value * $::dbu)}]
}

set master ""
set buffer ""
set site_master ""
foreach lib [$db getLibs] {
  foreach {var name} {master sts_combiner buffer $buffer_cell} {
    set found [$lib findMaster [subst $name]]
    if {$found ne "NULL"} {
      set $var $found
    }
  }
  if {[$lib findSite $site] ne "NULL"} {
    set site_master [$lib findSite $site]
  }
}
if {$master eq "" || $buffer eq "" || $site_master eq ""} {
  puts "top_trial: no sts_combiner in $block_lef, no $buffer_cell or no site $site"
  exit 1
}

# The top: the block, a buffer and a port for each signal pin
set chip [odb::dbChip_create $db]
set block [odb::dbBlock_create $chip sts_top]
set inst [odb::dbInst_create $block $master u_block]
set pins 0
foreach mterm [$master getMTerms] {
  if {[$mterm getSigType] ne "SIGNAL"} {
    continue
  }
  set name [$mterm getName]
  set direction [$mterm getIoType]
  set buf [odb::dbInst_create $block $buffer "u_buf_$name"]
  set inner [odb::dbNet_create $block "block_$name"]
  set outer [odb::dbNet_create $block $name]
  set port [odb::dbBTerm_create $outer $name]
  $port setIoType $direction
  [$inst findITerm $name] connect $inner
  if {$direction eq "OUTPUT"} {
    [$buf findITerm A] connect $inner
    [$buf findITerm X] connect $outer
  } else {
    [$buf findITerm A] connect $outer
    [$buf findITerm X] connect $inner
  }
  incr pins
}
puts "top_trial: $pins signal pins of the block, each with a buffer and a port"

# Die: the block and a ring of rows round it, on the site and row grid
set site_width [expr {double([$site_master getWidth]) / $dbu}]
set row_height [expr {double([$site_master getHeight]) / $dbu}]
set width [expr {double([$master getWidth]) / $dbu}]
set height [expr {double([$master getHeight]) / $dbu}]
set ring_x [expr {ceil($ring / $site_width) * $site_width}]
set ring_y [expr {ceil($ring / $row_height) * $row_height}]
set die_width [expr {ceil(($width + 2 * $ring_x) / $site_width) * $site_width + 2 * $site_width}]
set die_height [expr {ceil(($height + 2 * $ring_y) / $row_height) * $row_height + 2 * $row_height}]
initialize_floorplan -site $site -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $site_width $row_height [expr {$die_width - $site_width}] [expr {$die_height - $row_height}]]
source $platform/make_tracks.tcl
puts [format "top_trial: die %.2f x %.2f um, block %.2f x %.2f um" $die_width $die_height $width $height]

set x [expr {ceil($ring_x / $site_width) * $site_width}]
set y [expr {ceil($ring_y / $row_height) * $row_height}]
$inst setOrigin [dbu $x] [dbu $y]
$inst setPlacementStatus FIRM
# Rows under the block and within a row of it are taken out, and a halo keeps cells
# off its edge
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMax] > [dbu [expr {$y - $row_height}]] && [$box yMin] < [dbu [expr {$y + $height + $row_height}]]} {
    # rows beside the block keep their parts left and right of it
    set xmin [$box xMin]
    set xmax [$box xMax]
    set name [$row getName]
    set orient [$row getOrient]
    set origin_y [$box yMin]
    odb::dbRow_destroy $row
    set left_end [dbu [expr {$x - 10.0}]]
    set right_start [dbu [expr {$x + $width + 10.0}]]
    set step [$site_master getWidth]
    set left_sites [expr {($left_end - $xmin) / $step}]
    if {$left_sites > 0} {
      odb::dbRow_create $block ${name}_w $site_master $xmin $origin_y $orient HORIZONTAL $left_sites $step
    }
    set right_origin [expr {$xmin + int(ceil(double($right_start - $xmin) / $step)) * $step}]
    set right_sites [expr {($xmax - $right_origin) / $step}]
    if {$right_sites > 0} {
      odb::dbRow_create $block ${name}_e $site_master $right_origin $origin_y $orient HORIZONTAL $right_sites $step
    }
  }
}

set_routing_layers -signal $signal_layers
place_pins -hor_layers met3 -ver_layers met2 -min_distance 4 -min_distance_in_tracks
global_placement -density 0.3 -skip_initial_place
place_pins -hor_layers met3 -ver_layers met2 -min_distance 4 -min_distance_in_tracks
detailed_placement
set placement [catch {check_placement} message]
judge placement [expr {$placement == 0}] [expr {$placement == 0 ? "$pins buffers legal in the ring" : $message}]

set_thread_count $threads
# Congestion is judged, and routing goes on, so that the checks below name what it left.
# A router that stops is judged too, and the checks below then read the wires there are.
file delete -force $top_dir/congestion.rpt $top_dir/route_drc.rpt
if {[catch {global_route -allow_congestion -congestion_report_file $top_dir/congestion.rpt} message]} {
  judge "global route" 0 "stopped: $message"
} else {
  set congested 0
  if {[file exists $top_dir/congestion.rpt]} {
    set file [open $top_dir/congestion.rpt]
    while {[gets $file line] >= 0} {
      if {[regexp {^\s*violation type:} $line]} {
        incr congested
      }
    }
    close $file
  }
  judge "global route" [expr {$congested == 0}] "$congested congested places in $top_dir/congestion.rpt"
  if {[catch {detailed_route -output_drc $top_dir/route_drc.rpt -verbose 0} message]} {
    judge "detailed route" 0 "stopped: $message"
  } elseif {![file exists $top_dir/route_drc.rpt]} {
    judge "routing violations" 0 "no report at $top_dir/route_drc.rpt"
  } else {
    set violations 0
    set file [open $top_dir/route_drc.rpt]
    while {[gets $file line] >= 0} {
      if {[regexp {^\s*violation type:} $line]} {
        incr violations
      }
    }
    close $file
    judge "routing violations" [expr {$violations == 0}] "$violations in $top_dir/route_drc.rpt"
  }
}

# Every signal pin of the block on a net whose wires touch it, and no net left without wires
# A wire touches a pin when one of its points on a layer of the pin's shapes lies in the
# pin's box. The decoder's codes: 0 path, 1 junction, 2 short, 3 virtual wire (each names
# the layer that follows), 4 and 5 a point, 12 the end.
proc touches {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL" || [$net getWire] eq "NULL"} {
    return 0
  }
  set box [$iterm getBBox]
  set layers {}
  foreach mpin [[$iterm getMTerm] getMPins] {
    foreach shape [$mpin getGeometry] {
      if {[$shape getTechLayer] ne "NULL"} {
        lappend layers [[$shape getTechLayer] getName]
      }
    }
  }
  set decoder [odb::dbWireDecoder]
  $decoder begin [$net getWire]
  set layer ""
  while {[set op [$decoder next]] != 12} {
    if {$op <= 3} {
      set layer [[$decoder getLayer] getName]
    }
    if {$op <= 5 && $layer in $layers} {
      lassign [$decoder getPoint] x y
      if {$x >= [$box xMin] && $x <= [$box xMax] && $y >= [$box yMin] && $y <= [$box yMax]} {
        return 1
      }
    }
  }
  return 0
}
set unreached {}
set unrouted {}
foreach iterm [$inst getITerms] {
  if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} {
    continue
  }
  if {![touches $iterm]} {
    lappend unreached [[$iterm getMTerm] getName]
  }
}
foreach net [$block getNets] {
  if {[$net getSigType] eq "SIGNAL" && [$net getWire] eq "NULL"} {
    lappend unrouted [$net getName]
  }
}
judge "block pins reached" [expr {[llength $unreached] == 0}] \
  "[expr {$pins - [llength $unreached]}] of $pins signal pins on a routed net"
foreach name [lrange $unreached 0 9] {
  puts "         $name"
}
judge "nets routed" [expr {[llength $unrouted] == 0}] "[llength $unrouted] of [llength [$block getNets]] nets without wires"

set length 0
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} {
    set length [expr {$length + [[$net getWire] getLength]}]
  }
}
puts [format "top_trial: %.0f um of signal wire" [expr {double($length) / $dbu}]]
write_def $top_dir/sts_top.def
if {$failed} {
  puts "top_trial: FAIL"
  exit 1
}
puts "top_trial: pass"
