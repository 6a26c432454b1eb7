# Hand-off LEF read back and held to the floorplan
source [file join [file dirname [info script]] .. flow settings.tcl]
set site_name $site
set view_dir $::env(VIEW_DIR)
set lef $view_dir/sts_combiner.lef
set failed 0

proc judge {name ok detail} {
  puts [format "%s %s: %s" [expr {$ok ? "pass" : "FAIL"}] $name $detail]
  if {!$ok} {
    set ::failed 1
  }
}

read_lef [lindex $lef_files 0]
read_lef $lef
set db [ord::get_db]
set tech [$db getTech]
set dbu [$tech getDbUnitsPerMicron]
proc um {value} {
  return [expr {double($value) / $::dbu}]
}

set master ""
set site_master ""
foreach lib [$db getLibs] {
  if {[$lib findMaster sts_combiner] ne "NULL"} {
    set master [$lib findMaster sts_combiner]
  }
  if {[$lib findSite $site_name] ne "NULL"} {
    set site_master [$lib findSite $site_name]
  }
}
if {$master eq "" || $site_master eq ""} {
  puts "check_lef: no macro sts_combiner in $lef, or no site $site_name"
  exit 1
}

# Outline of the frozen core
if {[llength $frozen_core] != 2} {
  puts "check_lef: the settings hold no frozen core"
  exit 1
}
lassign $frozen_core core_width core_height
set site_width [um [$site_master getWidth]]
set row_height [um [$site_master getHeight]]
set margin_x [expr {ceil($core_margin / $site_width) * $site_width}]
set margin_y [expr {ceil($core_margin / $row_height) * $row_height}]
set die_width [expr {$core_width + 2 * $margin_x}]
set die_height [expr {$core_height + 2 * $margin_y}]
set core [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]
set width [um [$master getWidth]]
set height [um [$master getHeight]]
judge outline [expr {[$master getType] eq "BLOCK" && abs($width - $die_width) < 0.005 && abs($height - $die_height) < 0.005}] \
  [format "class %s, size %.2f x %.2f um, die of the frozen core %.2f x %.2f um" [$master getType] $width $height \
    $die_width $die_height]

proc box_um {box} {
  return [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}

proc contains {outer inner} {
  lassign $outer ax0 ay0 ax1 ay1
  lassign $inner bx0 by0 bx1 by1
  return [expr {$ax0 <= $bx0 + 0.001 && $ay0 <= $by0 + 0.001 && $ax1 >= $bx1 - 0.001 && $ay1 >= $by1 - 0.001}]
}

# Netlist ports
set ports [dict create]
set file [open $view_dir/sts_combiner.v]
while {[gets $file line] >= 0} {
  if {[regexp {^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?([A-Za-z_][A-Za-z0-9_]*)\s*;} $line all direction high low name]} {
    if {$high eq ""} {
      dict set ports $name [string toupper $direction]
    } else {
      for {set bit [expr {min($high, $low)}]} {$bit <= max($high, $low)} {incr bit} {
        dict set ports "$name\[$bit\]" [string toupper $direction]
      }
    }
  }
  if {[regexp {^\s*(wire|sky130_)} $line]} {
    break
  }
}
close $file

proc side_of {name} {
  foreach side {west east north south} {
    foreach pattern [set ::${side}_pins] {
      if {[string match $pattern $name]} {
        return $side
      }
    }
  }
  return ""
}

# Signal pin sides and layers
set pins 0
set wrong {}
set signals {}
foreach mterm [$master getMTerms] {
  set name [$mterm getName]
  if {[$mterm getSigType] in {POWER GROUND}} {
    continue
  }
  incr pins
  lappend signals $name
  set side [side_of $name]
  set layer [expr {$side in {west east} ? $hor_pin_layer : $ver_pin_layer}]
  set found {}
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      lassign [box_um $box] x0 y0 x1 y1
      set at [expr {$x0 < 0.001 ? "west" : $x1 > $width - 0.001 ? "east" : $y0 < 0.001 ? "south" : $y1 > $height - 0.001 ? "north" : "inside"}]
      lappend found [list $at [[$box getTechLayer] getName]]
    }
  }
  if {$side eq "" || [llength $found] == 0 || [lsort -unique $found] ne [list [list $side $layer]]} {
    lappend wrong "$name ([expr {$side eq {} ? {no side in the settings} : "$side on $layer"}], LEF [lsort -unique $found])"
  }
  if {![dict exists $ports $name] || [dict get $ports $name] ne [$mterm getIoType]} {
    lappend wrong "$name ([$mterm getIoType] in the LEF, [expr {[dict exists $ports $name] ? [dict get $ports $name] : {not a port}}] in the netlist)"
  }
}
set missing {}
foreach name [dict keys $ports] {
  if {$name ni $signals} {
    lappend missing $name
  }
}
judge "signal pins" [expr {[llength $wrong] == 0 && [llength $missing] == 0 && $pins > 0}] \
  "$pins pins, [llength $wrong] off the side or layer of the settings ($hor_pin_layer west and east,\
  $ver_pin_layer north and south) or unlike the netlist, [llength $missing] ports of the netlist missing"
foreach item [lrange [concat $wrong $missing] 0 9] {
  puts "         $item"
}

# Antenna areas
set antenna_missing {}
set file [open $lef]
set pin ""
set seen 0
while {[gets $file line] >= 0} {
  if {[regexp {^\s*PIN\s+(\S+)} $line all name]} {
    set pin $name
    set seen 0
  } elseif {$pin ne "" && [regexp {^\s*ANTENNA(GATE|DIFF)AREA} $line]} {
    set seen 1
  } elseif {$pin ne "" && [regexp {^\s*END\s+(\S+)\s*$} $line all ended] && $ended eq $pin} {
    if {!$seen && $pin in $signals} {
      lappend antenna_missing $pin
    }
    set pin ""
  }
}
close $file

# An input that reaches no cell, such as one left unread, has no gate area.
set file [open $view_dir/sts_combiner.v]
set netlist [read $file]
close $file
set unread {}
foreach name $antenna_missing {
  if {[dict exists $ports $name] && [dict get $ports $name] eq "INPUT" && [string first "($name)" $netlist] < 0} {
    lappend unread $name
  }
}
judge "antenna areas" [expr {[llength $antenna_missing] == [llength $unread]}] \
  "[expr {[llength $signals] - [llength $antenna_missing]}] of [llength $signals] signal pins carry a gate or diffusion area,\
  [expr {[llength $unread] ? "unread inputs without one: $unread" : "every other input is read"}]"

# Supply pins
foreach {net use} [list $power_net POWER $ground_net GROUND] {
  set mterm [$master findMTerm $net]
  if {$mterm eq "NULL"} {
    judge "supply $net" 0 "no pin"
    continue
  }
  set shapes 0
  set bad 0
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      incr shapes
      if {[[$box getTechLayer] getName] ne "met5" || ![contains $core [box_um $box]]} {
        incr bad
      }
    }
  }
  judge "supply $net" [expr {[$mterm getSigType] eq $use && $shapes > 0 && $bad == 0}] \
    "[$mterm getSigType], $shapes shapes, $bad off met5 or outside the core"
}

# Obstructions
set die [list 0.0 0.0 $width $height]
set outside 0
set closed {}
foreach box [$master getObstructions] {
  if {![contains $die [box_um $box]]} {
    incr outside
  }
  if {[$box getTechLayer] ne "NULL" && [contains [box_um $box] $core]} {
    lappend closed [[$box getTechLayer] getName]
  }
}
set open {}
foreach layer [$tech getLayers] {
  if {[$layer getType] eq "ROUTING" && [$layer getName] ni $closed} {
    lappend open [$layer getName]
  }
}
judge obstructions [expr {$outside == 0 && [llength $open] == 0}] \
  "[llength [$master getObstructions]] shapes, $outside outside the die, routing layers open over the core: [expr {[llength $open] ? $open : {none}}]"

if {$failed} {
  puts "check_lef: FAIL"
  exit 1
}
puts "check_lef: pass"
