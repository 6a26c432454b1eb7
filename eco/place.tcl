# Release 1.1 on the routed 1.0 database: new cones in, dead logic out, new cells placed
source [file join [file dirname [info script]] .. flow corners.tcl]
source $::env(ECO_CONES)

set start_insts [dict create]
foreach inst [$block getInsts] {
  dict set start_insts [$inst getName] 1
}

# Registers and cells by the names that synthesis gave them. The database
# keeps brackets in instance and net names escaped.
proc db_name {name} {
  return [string map [list "\[" "\\\[" "\]" "\\\]"] $name]
}

set by_register [dict create]
foreach inst [$block getInsts] {
  set name [string map [list "\\" ""] [$inst getName]]
  dict set by_register [lindex [split $name \$] 0] $inst
}

set new_cells {}
set touched_nets [dict create]

proc touch {net} {
  dict set ::touched_nets [$net getName] 1
}

proc touch_inst_nets {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [$iterm getSigType] ni {POWER GROUND}} {
      touch [$iterm getNet]
    }
  }
}

proc new_net {name} {
  set name [db_name $name]
  set net [$::block findNet $name]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block $name]
  }
  return $net
}

proc new_cell {name master_name} {
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} {
    error "eco: no cell $master_name"
  }
  set inst [odb::dbInst_create $::block $master [db_name $name]]
  if {$inst eq "NULL"} {
    error "eco: $name exists already"
  }
  dict set ::by_register $name $inst
  lappend ::new_cells [db_name $name]
  return $inst
}

# A leaf of the new cones is a net of the 1.0 database: a register's output, a
# net that the old netlist had with the same values, an input port after its
# buffer, or a constant from a tie cell of the change.
proc leaf_net {leaf} {
  lassign $leaf kind name pin
  switch $kind {
    net {
      return [new_net $name]
    }
    layout {
      set net [$::block findNet [db_name $name]]
      if {$net eq "NULL"} {
        error "eco: no net $name in the database"
      }
      return $net
    }
    cell {
      if {![dict exists $::by_register $name]} {
        error "eco: no cell $name in the database"
      }
      set iterm [[dict get $::by_register $name] findITerm $pin]
      if {[$iterm getNet] eq "NULL"} {
        $iterm connect [new_net "${name}_$pin"]
      }
      return [$iterm getNet]
    }
    port {
      set net [[$::block findBTerm $name] getNet]
      set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
      if {[llength $loads] == 1 && [regexp {__(clk)?buf_[0-9]+$} [[[[lindex $loads 0] getInst] getMaster] getName]]} {
        foreach iterm [[[lindex $loads 0] getInst] getITerms] {
          if {[$iterm isOutputSignal]} {
            return [$iterm getNet]
          }
        }
      }
      return $net
    }
    const {
      set tie [$::block findInst eco_tie]
      if {$tie eq "NULL"} {
        set tie [new_cell eco_tie sky130_fd_sc_hd__conb_1]
      }
      set pin [expr {$name ? "HI" : "LO"}]
      return [leaf_net [list cell eco_tie $pin]]
    }
  }
  error "eco: unknown leaf $leaf"
}

# Revision tie cells and the new cones
foreach tie $eco_ties {
  lassign $tie name master
  new_cell $name $master
}
foreach gate $eco_gates {
  lassign $gate name master pins
  new_cell $name $master
}
foreach gate $eco_gates {
  lassign $gate name master pins
  set inst [$block findInst [db_name $name]]
  foreach {pin leaf} $pins {
    set net [leaf_net $leaf]
    [$inst findITerm $pin] connect $net
    touch $net
  }
}

# Each changed endpoint moves to its new cone. An output port keeps its buffer.
set old_nets {}
foreach endpoint $eco_endpoints {
  if {[lindex $endpoint 0] eq "cell"} {
    lassign $endpoint kind name pin leaf
    set iterm [[dict get $by_register $name] findITerm $pin]
  } else {
    lassign $endpoint kind name leaf
    set driver [[[$block findBTerm $name] getNet] getFirstOutput]
    if {$driver eq "NULL" || ![regexp {__(clk)?buf_[0-9]+$} [[[$driver getInst] getMaster] getName]]} {
      error "eco: port $name has no buffer"
    }
    set iterm [[$driver getInst] findITerm A]
  }
  set old [$iterm getNet]
  $iterm disconnect
  $iterm connect [leaf_net $leaf]
  touch $old
  lappend old_nets $old
}

# Logic that only fed the old cones goes
proc is_diode {inst} {
  return [expr {[[$inst getMaster] getType] eq "CORE_ANTENNACELL"}]
}

proc unloaded {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && ![is_diode [$iterm getInst]]} {
      return 0
    }
  }
  return [expr {[llength [$net getBTerms]] == 0}]
}

set removed {}
set queue $old_nets
while {[llength $queue] > 0} {
  set net [lindex $queue 0]
  set queue [lrange $queue 1 end]
  if {$net eq "NULL" || ![unloaded $net]} {
    continue
  }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    continue
  }
  set inst [$driver getInst]
  set master [$inst getMaster]
  if {[$master isSequential] || [$master getType] ne "CORE" || [$inst isDoNotTouch]} {
    continue
  }
  set inputs {}
  set live 0
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] eq "NULL" || [$iterm getSigType] in {POWER GROUND}} {
      continue
    }
    if {[$iterm isOutputSignal] && ![unloaded [$iterm getNet]]} {
      set live 1
    }
    if {[$iterm isInputSignal]} {
      lappend inputs [$iterm getNet]
    }
  }
  if {$live} {
    continue
  }
  foreach iterm [$net getITerms] {
    if {[is_diode [$iterm getInst]]} {
      lappend removed "[[$iterm getInst] getName] [[[$iterm getInst] getMaster] getName]"
      odb::dbInst_destroy [$iterm getInst]
    }
  }
  lappend removed "[$inst getName] [$master getName]"
  dict unset by_register [$inst getName]
  odb::dbInst_destroy $inst
  foreach input $inputs {
    touch $input
    lappend queue $input
  }
}
foreach name [dict keys $touched_nets] {
  set net [$block findNet $name]
  if {$net ne "NULL" && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    odb::dbNet_destroy $net
    dict unset touched_nets $name
  }
}
puts "eco: [llength $eco_endpoints] endpoints moved to [llength $eco_gates] new gates and [llength $eco_ties] tie cells,\
  [llength $removed] cells without loads removed"

set logic_cells $new_cells

# Each new logic cell starts at the mean of what it connects to. Cells that
# join only new cells follow their neighbours over a few rounds.
proc centre {box} {
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set anchors [dict create]
set neighbours [dict create]
foreach name $logic_cells {
  set inst [$block findInst $name]
  dict set anchors $name {}
  dict set neighbours $name {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$iterm getSigType] in {POWER GROUND}} {
      continue
    }
    foreach other [$net getITerms] {
      set other_name [[$other getInst] getName]
      if {$other_name eq $name} {
        continue
      }
      if {[dict exists $start_insts $other_name]} {
        dict lappend anchors $name [centre [[$other getInst] getBBox]]
      } else {
        dict lappend neighbours $name $other_name
      }
    }
    foreach bterm [$net getBTerms] {
      dict lappend anchors $name [centre [$bterm getBBox]]
    }
  }
}

set core [$block getCoreArea]
set places [dict create]
foreach name $logic_cells {
  dict set places $name [list [expr {([$core xMin] + [$core xMax]) / 2}] [expr {([$core yMin] + [$core yMax]) / 2}]]
}
for {set round 0} {$round < 30} {incr round} {
  foreach name $logic_cells {
    set points [dict get $anchors $name]
    foreach other [dict get $neighbours $name] {
      if {[dict exists $places $other]} {
        lappend points [dict get $places $other]
      }
    }
    if {[llength $points] == 0} {
      continue
    }
    set x 0
    set y 0
    foreach point $points {
      set x [expr {$x + [lindex $point 0]}]
      set y [expr {$y + [lindex $point 1]}]
    }
    dict set places $name [list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]]
  }
}
foreach name $logic_cells {
  set inst [$block findInst $name]
  lassign [dict get $places $name] x y
  $inst setLocation [expr {int($x)}] [expr {int($y)}]
  $inst setPlacementStatus PLACED
}

# Spares, among the fillers' sites
set fillers {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
    lappend fillers [list [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
}
remove_fillers
set eco_new_cells {}
source [file join [file dirname [info script]] spares.tcl]
lappend new_cells {*}$eco_new_cells
foreach name $eco_new_cells {
  touch_inst_nets [$block findInst $name]
}

# Revision and constant ties stay as they are, so a metal change can move a bit
# from one output to the other.
foreach name $logic_cells {
  set inst [$block findInst $name]
  if {[string match *__conb_1 [[$inst getMaster] getName]]} {
    $inst setDoNotTouch 1
  }
}

# Repair of the new nets only, on legal places. Every 1.0 cell and net is held
# meanwhile, and locked in place, since repair and the placer would otherwise
# shift neighbours by a site to make room. The new nets are routed around a
# finished layout and detour more than the estimate allows, so the margins
# are wider than the flow's.
set locked {}
foreach inst [$block getInsts] {
  if {[dict exists $start_insts [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
set held_insts {}
foreach inst [$block getInsts] {
  if {[dict exists $start_insts [$inst getName]] && ![$inst isDoNotTouch]} {
    $inst setDoNotTouch 1
    lappend held_insts $inst
  }
}
set held_nets {}
foreach net [$block getNets] {
  if {![dict exists $touched_nets [$net getName]] && ![$net isDoNotTouch] && ![$net isSpecial]} {
    $net setDoNotTouch 1
    lappend held_nets $net
  }
}
detailed_placement
estimate_parasitics -placement
set slew_margin 30
set cap_margin 30
repair_design_free
repair_timing -setup -skip_last_gasp
repair_timing -hold -hold_margin $hold_margin
foreach inst [$block getInsts] {
  if {![dict exists $start_insts [$inst getName]] && [lsearch -exact $new_cells [$inst getName]] < 0} {
    lappend new_cells [$inst getName]
    touch_inst_nets $inst
  }
}
set new_cells [lmap name $new_cells {expr {[$block findInst $name] ne "NULL" ? $name : [continue]}}]
foreach inst $held_insts {
  $inst setDoNotTouch 0
}
foreach net $held_nets {
  $net setDoNotTouch 0
}

detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

set moved 0.0
foreach name $new_cells {
  set inst [$block findInst $name]
  if {[dict exists $places $name]} {
    lassign [dict get $places $name] x y
    lassign [$inst getLocation] new_x new_y
    set moved [expr {max($moved, abs($new_x - $x) + abs($new_y - $y))}]
  }
}
puts [format "eco: %d new cells placed, largest move by legalizing %.1f um" [llength $new_cells] [um $moved]]

# Fillers that no new cell overlaps go back with their 1.0 names.
set rows [dict create]
foreach name $new_cells {
  set box [[$block findInst $name] getBBox]
  dict lappend rows [$box yMin] [list [$box xMin] [$box xMax]]
}
set restored 0
set dropped {}
foreach filler $fillers {
  lassign $filler name master_name x y orient
  set master [[ord::get_db] findMaster $master_name]
  set x_max [expr {$x + [$master getWidth]}]
  set clear 1
  if {[dict exists $rows $y]} {
    foreach span [dict get $rows $y] {
      if {[lindex $span 0] < $x_max && [lindex $span 1] > $x} {
        set clear 0
        break
      }
    }
  }
  if {$clear} {
    set inst [odb::dbInst_create $block $master $name]
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    incr restored
  } else {
    lappend dropped $name
  }
}
puts "eco: [llength $fillers] fillers, $restored kept, [llength $dropped] removed for new cells"
check_placement

# Records for the route stage and the run record
set out [open $::env(LAYOUT_OUT).nets w]
foreach name [lsort [dict keys $touched_nets]] {
  if {[$block findNet $name] ne "NULL"} {
    puts $out $name
  }
}
close $out
set out [open $::env(LAYOUT_OUT).cells w]
foreach name $new_cells {
  puts $out "added $name [[[$block findInst $name] getMaster] getName]"
}
foreach entry $removed {
  puts $out "removed $entry"
}
foreach name $dropped {
  puts $out "removed $name filler"
}
close $out
puts "eco: [llength $new_cells] cells added, [expr {[llength $removed] + [llength $dropped]}] removed\
  ([llength $dropped] fillers), [dict size $touched_nets] nets to route again"
save_stage
