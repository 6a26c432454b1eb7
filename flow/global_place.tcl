source [file join [file dirname [info script]] load.tcl]

set_routing_layers -signal $signal_layers -clock $clock_layers
global_placement -timing_driven -routability_driven -density $place_density

# Stream registers next to their pins, found through buffers from the port.
# The buffers that the timing-driven placement put on the way go with them.
proc stream_registers {net forward} {
  set found {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] == $forward} {
      continue
    }
    set inst [$iterm getInst]
    set name [[$inst getMaster] getName]
    if {[string match *df* $name]} {
      lappend found $inst
    } elseif {[regexp {__(buf|clkbuf|inv|clkinv)_} $name]} {
      lappend found $inst
      foreach other [$inst getITerms] {
        if {[$other isOutputSignal] == $forward && [$other getNet] ne "NULL"} {
          lappend found {*}[stream_registers [$other getNet] $forward]
        }
      }
    }
  }
  return $found
}

set core [$block getCoreArea]
set inset [expr {round(10.0 * $dbu)}]
set moved 0
foreach port [get_ports $stream_pins] {
  set bterm [$block findBTerm [get_full_name $port]]
  if {[$bterm getNet] eq "NULL"} {
    continue
  }
  lassign [$bterm getFirstPinLocation] ok pin_x pin_y
  set forward [expr {[$bterm getIoType] eq "INPUT"}]
  set vertical [expr {$pin_y <= [$core yMin] || $pin_y >= [$core yMax]}]
  foreach inst [lsort -unique [stream_registers [$bterm getNet] $forward]] {
    set width [[$inst getMaster] getWidth]
    set height [[$inst getMaster] getHeight]
    if {$vertical} {
      set left [expr {$pin_x - $width / 2}]
      set bottom [expr {$pin_y < [$core yCenter] ? [$core yMin] + $inset : [$core yMax] - $inset - $height}]
    } else {
      set left [expr {$pin_x < [$core xCenter] ? [$core xMin] + $inset : [$core xMax] - $inset - $width}]
      set bottom [expr {$pin_y - $height / 2}]
    }
    $inst setLocation $left $bottom
    incr moved
  }
}
puts "global_place: $moved stream registers and their buffers moved to their pins"

# Capture registers of the named macro output pins beside their pins, just outside the
# keep-out on the pin's edge, with the buffers between
set moved 0
foreach {master_pattern pin_pattern} $macro_capture_pins {
  foreach inst [$block getInsts] {
    if {![string match $master_pattern [[$inst getMaster] getName]]} {
      continue
    }
    set box [$inst getBBox]
    foreach iterm [$inst getITerms] {
      if {![string match $pin_pattern [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} {
        continue
      }
      lassign [$iterm getAvgXY] ok pin_x pin_y
      set reach [expr {round(($macro_halo + 6.0) * $dbu)}]
      foreach register [lsort -unique [stream_registers [$iterm getNet] 1]] {
        set width [[$register getMaster] getWidth]
        set height [[$register getMaster] getHeight]
        if {abs($pin_y - [$box yMax]) < abs($pin_y - [$box yMin])} {
          $register setLocation [expr {$pin_x - $width / 2}] [expr {[$box yMax] + $reach}]
        } else {
          $register setLocation [expr {$pin_x - $width / 2}] [expr {[$box yMin] - $reach - $height}]
        }
        incr moved
      }
    }
  }
}
if {$moved > 0} {
  puts "global_place: $moved capture registers and their buffers moved to their macro pins"
}

# Clock roots and gates where clk_cir arrives: by default at the middle of the lane
# band over the pin, or where the layout's settings put the root
set clock_pin [$block findBTerm clk_cir]
lassign [$clock_pin getFirstPinLocation] ok center_x center_y
if {[llength [info procs clock_root_place]] > 0} {
  lassign [clock_root_place] center_x center_y
} else {
  set lower [[$block findInst [lindex $bank_lower 0]] getBBox]
  set upper [[$block findInst [lindex $bank_upper 0]] getBBox]
  set center_y [expr {([$lower yMax] + [$upper yMin]) / 2}]
}
set moved 0
foreach inst [$block getInsts] {
  foreach pattern $clock_center_cells {
    if {[string match $pattern [$inst getName]]} {
      set y $center_y
      foreach memory $clock_memory_gates {
        if {[string match $memory [$inst getName]]} {
          set y [expr {$center_y - round($clock_memory_gate_drop * $dbu)}]
        }
      }
      $inst setLocation $center_x $y
      incr moved
      break
    }
  }
}
puts "global_place: $moved clock cells moved to the clock root"

save_stage
