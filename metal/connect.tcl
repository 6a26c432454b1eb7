# Release 1.2: spare cells and the revision tie take the connections of the list,
# and only the nets whose pins changed are routed again, on met1 to met4
source [file join [file dirname [info script]] .. flow corners.tcl]

# The SRAM views state no antenna gate area, as in the 1.0 routing stage
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    if {[$master getType] ne "BLOCK"} {
      continue
    }
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] in {SIGNAL CLOCK} && [$mterm getIoType] eq "INPUT" && ![$mterm hasDefaultAntennaModel]} {
        [$mterm createDefaultAntennaModel] addGateAreaEntry $macro_gate_area
      }
    }
  }
}

# Every cell as the 1.1 layout has it
proc cell_places {} {
  set places [dict create]
  foreach inst [$::block getInsts] {
    dict set places [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] \
      [$inst getOrient] [$inst getPlacementStatus]]
  }
  return $places
}
set places_before [cell_places]

# Connections. Spares and the revision ties are dont_touch, which the database
# honours for connections too, so each is released for its own edits.
set changed [dict create]
set released_cells {}
set released_nets {}
set made 0
set list [open $::env(METAL_CONNECTIONS)]
while {[gets $list line] >= 0} {
  set line [string trim $line]
  if {$line eq "" || [string index $line 0] eq "#"} {
    continue
  }
  if {![regexp {^(\S+)\s+(\S+)\s+(\S+)$} $line match name pin net_name]} {
    error "metal: unreadable line '$line'"
  }
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "metal: no cell $name"
  }
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "metal: no pin $pin on $name"
  }
  if {[$inst isDoNotTouch]} {
    $inst setDoNotTouch 0
    lappend released_cells $inst
  }
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    if {[$old isDoNotTouch]} {
      $old setDoNotTouch 0
      lappend released_nets [$old getName]
    }
    dict set changed [$old getName] 1
    $iterm disconnect
  }
  if {$net_name ne "-"} {
    set net [$block findNet $net_name]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block $net_name]
      incr made
    }
    if {[$net isDoNotTouch]} {
      $net setDoNotTouch 0
      lappend released_nets $net_name
    }
    $iterm connect $net
    dict set changed $net_name 1
  }
}
close $list
foreach inst $released_cells {
  $inst setDoNotTouch 1
}

# Nets left without pins go
set emptied 0
foreach name [dict keys $changed] {
  set net [$block findNet $name]
  if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    odb::dbNet_destroy $net
    dict unset changed $name
    incr emptied
  }
}
foreach name [lsort -unique $released_nets] {
  set net [$block findNet $name]
  if {$net ne "NULL"} {
    $net setDoNotTouch 1
  }
}
set nets [lmap name [lsort [dict keys $changed]] {$block findNet $name}]
puts "metal: $made nets made, $emptied left without pins and removed, [llength $nets] nets routed again"
set record [open $::env(LAYOUT_OUT).nets w]
puts $record [join [lsort [dict keys $changed]] \n]
close $record

# Old wires off, then global routes for the changed nets alone. Each net is
# joined again at one pin so that the incremental router takes it up.
foreach {layer share} $route_adjustments {
  set_global_routing_layer_adjustment $layer $share
}
global_route -start_incremental
foreach net $nets {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  # A clock net is dont_touch, so it is released for the rejoin alone
  set held [$net isDoNotTouch]
  $net setDoNotTouch 0
  foreach iterm [$net getITerms] {
    if {![[$iterm getInst] isDoNotTouch]} {
      $iterm disconnect
      $iterm connect $net
      break
    }
  }
  $net setDoNotTouch $held
}
global_route -end_incremental

detailed_route -bottom_routing_layer $route_bottom_layer -top_routing_layer $route_top_layer \
  -output_drc $::env(LAYOUT_OUT).drc.rpt -verbose 1
set antennas [check_antennas -report_file $::env(LAYOUT_OUT).antenna.rpt]
set markers 0
set report [open $::env(LAYOUT_OUT).drc.rpt]
while {[gets $report line] >= 0} {
  if {[string match "violation type:*" [string trim $line]]} {
    incr markers
  }
}
close $report
puts "metal: $markers router violations, $antennas antenna violations"

# Metal only: no cell may differ from the 1.1 layout
set places_after [cell_places]
set differ 0
dict for {name place} $places_before {
  if {![dict exists $places_after $name] || [dict get $places_after $name] ne $place} {
    puts "metal: cell $name differs"
    incr differ
  }
}
incr differ [expr {[dict size $places_after] - [dict size $places_before]}]
if {$differ != 0 || $markers > 0 || $antennas > 0} {
  write_db $::env(LAYOUT_OUT).failed.odb
  error "metal: $differ cells added, removed, resized or moved, or the routed change breaks the rules"
}
save_stage

foreach corner $corners {
  extract_parasitics -ext_model_file [dict get $rc_rules $corner]
  write_spef $::env(LAYOUT_OUT).$corner.spef
}
