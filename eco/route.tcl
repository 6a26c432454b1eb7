# Release 1.1: the nets whose pins changed are routed again, the rest keep their wires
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

set nets {}
set list [open $::env(ECO_NETS)]
while {[gets $list name] >= 0} {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "route: no net $name"
  }
  lappend nets $net
}
close $list

# Cells placed before this stage stay where they are while diodes go in.
set placed_before [dict create]
foreach inst [$block getInsts] {
  dict set placed_before [$inst getName] 1
}

proc hold_placed_cells {from to} {
  foreach inst [$::block getInsts] {
    if {[dict exists $::placed_before [$inst getName]] && [$inst getPlacementStatus] eq $from} {
      $inst setPlacementStatus $to
    }
  }
}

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
  foreach iterm [$net getITerms] {
    if {![[$iterm getInst] isDoNotTouch]} {
      $iterm disconnect
      $iterm connect $net
      break
    }
  }
}
global_route -end_incremental
puts "route: [llength $nets] nets routed again"

# Cells and nets of the change; everything else is held during repair
set eco_cells [dict create]
set list [open $::env(ECO_CELLS)]
while {[gets $list line] >= 0} {
  if {[lindex $line 0] eq "added"} {
    dict set eco_cells [lindex $line 1] 1
  }
}
close $list
set eco_nets [dict create]
foreach net $nets {
  dict set eco_nets [$net getName] 1
}

proc hold_start_design {value} {
  foreach inst [$::block getInsts] {
    if {![dict exists $::eco_cells [$inst getName]] && [$inst isDoNotTouch] != $value} {
      $inst setDoNotTouch $value
      lappend ::held $inst
    }
  }
  foreach net [$::block getNets] {
    if {![dict exists $::eco_nets [$net getName]] && ![$net isSpecial] && [$net isDoNotTouch] != $value} {
      $net setDoNotTouch $value
      lappend ::held $net
    }
  }
}

# Detailed routing. The changed nets are then repaired on their extracted wires,
# since they detour around the finished layout more than the placement estimate
# allowed, and diodes go where a new wire breaks the antenna rule. A further
# round routes what the repairs added.
set slew_margin 30
set cap_margin 30
for {set round 1} {$round <= 3} {incr round} {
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

  extract_parasitics -ext_model_file [dict get $rc_rules [lindex $corners 0]] -for_timing
  set before [llength [$block getInsts]]
  set sizes [lmap name [dict keys $eco_cells] {
    expr {[$block findInst $name] eq "NULL" ? "" : [[[$block findInst $name] getMaster] getName]}
  }]
  global_route -start_incremental
  set held {}
  hold_start_design 1
  repair_design_free
  foreach object $held {
    $object setDoNotTouch 0
  }
  set repaired [expr {[llength [$block getInsts]] - $before}]
  set resized 0
  foreach name [dict keys $eco_cells] size $sizes {
    if {[$block findInst $name] ne "NULL" && [[[$block findInst $name] getMaster] getName] ne $size} {
      incr resized
    }
  }
  puts "route: round $round, $markers router violations, $antennas antenna violations,\
    $repaired cells added and $resized resized by repair"
  if {$antennas == 0 && $repaired == 0 && $resized == 0} {
    global_route -end_incremental
    break
  }
  if {$antennas > 0} {
    repair_antennas $diode_cell -ratio_margin $antenna_margin
  }
  hold_placed_cells PLACED LOCKED
  detailed_placement
  hold_placed_cells LOCKED PLACED
  check_placement
  global_route -end_incremental
}
save_stage

foreach corner $corners {
  extract_parasitics -ext_model_file [dict get $rc_rules $corner]
  write_spef $::env(LAYOUT_OUT).$corner.spef
}
