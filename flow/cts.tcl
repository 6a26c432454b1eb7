source [file join [file dirname [info script]] load.tcl]

set_routing_layers -signal $signal_layers -clock $clock_layers
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

proc is_gate {inst} {
  return [regexp {__s?dlclkp_} [[$inst getMaster] getName]]
}

proc is_tree_cell {inst} {
  return [regexp {__(clkbuf|buf|clkinv|inv|clkdlybuf4s[0-9]+|dlygate4sd[0-9])_} [[$inst getMaster] getName]]
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

proc pin_of {iterm} {
  return [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}

# clk_cir trunk: a strong buffer at the pin, and strong divider flops, since
# every root waits for them
set clock_port [$block findBTerm clk_cir]
lassign [$clock_port getFirstPinLocation] ok pin_x pin_y
set core [$block getCoreArea]
insert_buffer -buffer_cell $clock_head_buffer -net [get_nets clk_cir] \
  -location [list [um $pin_x] [um [expr {[$core yMin] + 2 * $dbu}]]] -buffer_name clock_trunk -net_name clock_trunk_net
foreach inst [$block getInsts] {
  if {[string match $clock_divider_flops [$inst getName]]} {
    set twin [regsub {_[0-9]+$} [[$inst getMaster] getName] _4]
    replace_cell [get_cells [$inst getName]] $twin
  }
}

# A head buffer behind each root mux drives all but the gates, so that every
# group of sinks starts at a cell of its own near the band centre.
set heads {}
foreach name $clock_muxes {
  set mux [$block findInst $name]
  set net [output_net $mux]
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && ![is_gate [$iterm getInst]]} {
      lappend loads [pin_of $iterm]
    }
  }
  lassign [$mux getLocation] x y
  set head [insert_buffer -buffer_cell $clock_head_buffer -load_pins $loads \
    -location [list [um $x] [um $y]] -buffer_name ${name}_head -net_name ${name}_head_net]
  lappend heads [$block findInst [get_full_name $head]]
}
set gates {}
foreach inst [$block getInsts] {
  if {[is_gate $inst]} {
    lappend gates $inst
  }
}

# Two-level trees: leaf buffers over clusters of nearby sinks, fed by branch
# buffers along the band. The tree builder's deeper trees were about 1 ns later
# at ss, which the insertion limits cannot take.
proc cluster_sinks {iterms size} {
  set items {}
  foreach iterm $iterms {
    lassign [$iterm getAvgXY] ok x y
    lappend items [list $x $y $iterm]
  }
  return [bisect $items $size $::clock_leaf_span]
}

# Compact groups of at most size items and at most span um across, each cut
# across its longer side. The cut falls on a multiple of size, which leaves no
# small remainder.
proc bisect {items size {span 0}} {
  set count [llength $items]
  set xs [lmap item $items {lindex $item 0}]
  set ys [lmap item $items {lindex $item 1}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set wide [expr {$span > 0 && $width + $height > $span * $::dbu}]
  if {$count <= 1 || ($count <= $size && !$wide)} {
    return [list $items]
  }
  set items [lsort -integer -index [expr {$width >= $height ? 0 : 1}] $items]
  set parts [expr {max(2, ($count + $size - 1) / $size)}]
  set cut [expr {max(1, round(double($count) * ($parts / 2) / $parts))}]
  return [concat [bisect [lrange $items 0 [expr {$cut - 1}]] $size $span] \
    [bisect [lrange $items $cut end] $size $span]]
}

proc net_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [$iterm getAvgXY] ok x y
      lappend loads [list $x $y $iterm]
    }
  }
  return $loads
}

# A new cell at the centre of its loads, which move to its output
proc drive_cluster {cluster cell name} {
  set sum_x 0
  set sum_y 0
  foreach item $cluster {
    lassign $item x y iterm
    incr sum_x $x
    incr sum_y $y
  }
  set count [llength $cluster]
  set x [expr {$sum_x / $count}]
  set y [expr {$sum_y / $count}]
  set source [[lindex $cluster 0 2] getNet]
  set number [incr ::clock_cells]
  set inst [odb::dbInst_create $::block [[ord::get_db] findMaster $cell] ${name}_$number]
  set net [odb::dbNet_create $::block ${name}_${number}_net]
  $net setSigType CLOCK
  foreach item $cluster {
    set iterm [lindex $item 2]
    $iterm disconnect
    $iterm connect $net
  }
  [$inst findITerm A] connect $source
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      $iterm connect $net
    }
  }
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  return [list $x $y [$inst findITerm A]]
}

# Leaf buffers over compact clusters of sinks, inverting branches over compact
# groups of leaves, and inverting roots halfway between the driver and their
# branches. Each root has a buffer of its own beside the driver, since a
# root's input is large. Express buffers for far leaves hang on a trunk buffer
# of their own.
proc build_tree {driver} {
  set sinks {}
  foreach iterm [[output_net $driver] getITerms] {
    if {[$iterm isInputSignal]} {
      lappend sinks $iterm
    }
  }
  set loads {}
  foreach cluster [cluster_sinks $sinks $::clock_leaf_fanout] {
    lappend loads [drive_cluster $cluster $::clock_leaf_buffer clock_leaf]
  }
  set leaves [llength $loads]
  set branches 0
  set parts [bisect $loads $::clock_branch_fanout $::clock_branch_span]
  if {[llength $parts] > 1} {
    foreach part $parts {
      drive_cluster $part $::clock_branch_cell clock_branch
      incr branches
    }
  }
  set roots 0
  lassign [$driver getLocation] driver_x driver_y
  if {$branches > 0} {
    foreach part [bisect [net_loads [output_net $driver]] $::clock_root_fanout] {
      set sum_x 0
      set sum_y 0
      foreach item $part {
        incr sum_x [lindex $item 0]
        incr sum_y [lindex $item 1]
      }
      set x [expr {($sum_x / [llength $part] + $driver_x) / 2}]
      set y [expr {($sum_y / [llength $part] + $driver_y) / 2}]
      drive_cluster [lmap item $part {list $x $y [lindex $item 2]}] $::clock_root_cell clock_root
      incr roots
    }
    foreach item [net_loads [output_net $driver]] {
      drive_cluster [list [list $driver_x $driver_y [lindex $item 2]]] $::clock_head_buffer clock_root_buffer
    }
    set trunk [odb::dbNet_create $::block clock_express_trunk_[incr ::clock_cells]_net]
    $trunk setSigType CLOCK
    set buffer [odb::dbInst_create $::block [[ord::get_db] findMaster $::clock_head_buffer] clock_express_trunk_$::clock_cells]
    [$buffer findITerm A] connect [output_net $driver]
    [$buffer findITerm X] connect $trunk
    $buffer setLocation $driver_x $driver_y
    $buffer setPlacementStatus PLACED
    dict set ::trunks [$driver getName] $trunk
  }
  puts [format "cts: tree %-36s %5d sinks, %3d leaves, %2d branches, %d roots" [$driver getName] \
    [llength $sinks] $leaves $branches $roots]
}

set trunks {}
foreach inst [concat $heads $gates] {
  build_tree $inst
}
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers -clk_nets $scan_slow_clocks

# Generated clocks once the trees stand, measured without the derates as the
# clock report does
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
foreach type {cell_delay net_delay} {
  set_timing_derate -early -$type 1.0
  set_timing_derate -late -$type 1.0
}
estimate_parasitics -placement

# Sinks of a group: clock pins reached through tree cells only
proc group_sinks {inst} {
  set sinks {}
  set net [output_net $inst]
  if {$net eq "NULL"} {
    return {}
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set load [$iterm getInst]
    if {[is_gate $load]} {
      continue
    } elseif {[is_tree_cell $load]} {
      lappend sinks {*}[group_sinks $load]
    } else {
      lappend sinks [pin_of $iterm]
    }
  }
  return $sinks
}

proc mean_arrival {sinks} {
  set total 0.0
  foreach pin $sinks {
    set total [expr {$total + [get_property $pin arrival_max_rise]}]
  }
  return [expr {$total / [llength $sinks]}]
}

# Delay cells in front of a clock pin until its sinks reach the target
proc pad_to {input sinks target} {
  set inst [$::block findInst [get_full_name [get_cells -of_objects $input]]]
  set iterm [$inst findITerm [lindex [split [get_full_name $input] /] end]]
  lassign [$iterm getAvgXY] ok x y
  set added 0
  foreach cell $::clock_delay_cells {
    while {$target - [mean_arrival $sinks] > $::clock_tolerance} {
      set delay [insert_buffer -buffer_cell $cell -load_pins $input -location [list [um $x] [um $y]] \
        -buffer_name clock_pad -net_name clock_pad_net]
      if {[mean_arrival $sinks] - $target > $::clock_tolerance} {
        remove_buffers [list $delay]
        break
      }
      set input [get_pins [get_full_name $delay]/A]
      incr added
    }
  }
  return $added
}

proc worst_slew {pins} {
  return [tcl::mathfunc::max 0.0 {*}[lmap pin $pins {get_property $pin slew_max}]]
}

# A smaller leaf buffer for the last part of a step that no delay cell fits
proc trim_leaf {leaf sinks target} {
  foreach cell $::clock_trim_cells {
    if {$target - [mean_arrival $sinks] <= $::clock_tolerance} {
      return
    }
    set before [get_property [get_cells $leaf] ref_name]
    replace_cell [get_cells $leaf] $cell
    if {[mean_arrival $sinks] - $target > $::clock_tolerance || [worst_slew $sinks] > $::clock_slew_target} {
      replace_cell [get_cells $leaf] $before
      return
    }
  }
}

# The tree cells take legal places before their delays are measured.
detailed_placement
estimate_parasitics -placement

# Sinks by the cell that drives them
proc by_driver {sinks} {
  set drivers {}
  foreach pin $sinks {
    set net [get_nets -of_objects $pin]
    dict lappend drivers [get_full_name [get_cells -of_objects [get_pins -of_objects $net -filter "direction == output"]]] $pin
  }
  return $drivers
}

# Far leaves, and far sinks hanging on a branch, get a buffer of their own on
# the trunk, which skips two inverter stages and their long wires.
set expressed 0
foreach inst [concat $heads $gates] {
  if {![dict exists $trunks [$inst getName]]} {
    continue
  }
  set trunk [dict get $trunks [$inst getName]]
  set driver [[$trunk getFirstOutput] getInst]
  lassign [$driver getLocation] x y
  set drivers [by_driver [group_sinks $inst]]
  set means [lsort -real [lmap {name pins} $drivers {mean_arrival $pins}]]
  set limit [expr {[lindex $means [expr {[llength $means] / 2}]] + $clock_express_margin}]
  set far {}
  dict for {name pins} $drivers {
    if {[string match clock_leaf* $name]} {
      if {[mean_arrival $pins] > $limit} {
        lappend far [[$block findInst $name] findITerm A]
      }
    } else {
      foreach pin $pins {
        if {[get_property $pin arrival_max_rise] > $limit} {
          lappend far [[$block findInst [get_full_name [get_cells -of_objects $pin]]] findITerm [get_property $pin lib_pin_name]]
        }
      }
    }
  }
  foreach iterm $far {
    set express [odb::dbInst_create $block [[ord::get_db] findMaster $clock_head_buffer] clock_express_[incr clock_cells]]
    set net [odb::dbNet_create $block clock_express_${clock_cells}_net]
    $net setSigType CLOCK
    [$express findITerm A] connect $trunk
    [$express findITerm X] connect $net
    $iterm disconnect
    $iterm connect $net
    $express setLocation $x $y
    $express setPlacementStatus PLACED
    incr expressed
  }
}
detailed_placement
dict for {name trunk} $trunks {
  if {[llength [net_loads $trunk]] == 0} {
    set buffer [[$trunk getFirstOutput] getInst]
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $trunk
  }
}
puts "cts: $expressed far leaves and sinks with express buffers"
estimate_parasitics -placement

# Leaves first, within each tree, then whole trees against each other. The
# latest clk_cir sink stops at its ceiling, below the insertion limit, since
# the divided roots start after the divider and cannot come earlier.
proc ceiling {sinks target} {
  set clock [get_name [lindex [get_property [lindex $sinks 0] clocks] 0]]
  if {[dict exists $::clock_ceilings $clock]} {
    set latest [tcl::mathfunc::max {*}[lmap pin $sinks {get_property $pin arrival_max_rise}]]
    set room [expr {[dict get $::clock_ceilings $clock] - ($latest - [mean_arrival $sinks])}]
    return [expr {min($target, $room)}]
  }
  return $target
}

set groups {}
foreach inst [concat $heads $gates] {
  set sinks [group_sinks $inst]
  if {[llength $sinks] > 0} {
    lappend groups [list $inst $sinks]
  }
}
set inserted 0
foreach group $groups {
  lassign $group inst sinks
  set leaves {}
  foreach pin $sinks {
    set net [get_nets -of_objects $pin]
    set driver [get_full_name [get_cells -of_objects [get_pins -of_objects $net -filter "direction == output"]]]
    dict lappend leaves $driver $pin
  }
  set latest 0.0
  dict for {leaf pins} $leaves {
    set latest [expr {max($latest, [mean_arrival $pins])}]
  }
  set latest [ceiling $sinks $latest]
  dict for {leaf pins} $leaves {
    if {[string match clock_leaf* $leaf]} {
      incr inserted [pad_to [get_pins $leaf/A] $pins $latest]
      trim_leaf $leaf $pins $latest
    } else {
      foreach pin $pins {
        incr inserted [pad_to $pin [list $pin] $latest]
      }
    }
  }
}
set target 0.0
foreach group $groups {
  lassign $group inst sinks
  set target [expr {max($target, [mean_arrival $sinks])}]
  puts [format "cts: group %-36s mean %.3f ns after the leaves" [$inst getName] [mean_arrival $sinks]]
}
set goals {}
foreach group $groups {
  lassign $group inst sinks
  set input [pin_of [$inst findITerm [expr {[is_gate $inst] ? "CLK" : "A"}]]]
  lappend goals [ceiling $sinks $target]
  incr inserted [pad_to $input $sinks [lindex $goals end]]
}
puts [format "cts: %d delay cells, target arrival %.3f ns" $inserted $target]

# Legalizing moves the new cells: leaves that came out early are brought up to
# their tree's goal once more.
detailed_placement
estimate_parasitics -placement
set touched 0
foreach group $groups goal $goals {
  lassign $group inst sinks
  dict for {leaf pins} [by_driver $sinks] {
    if {[mean_arrival $pins] >= $goal - $clock_tolerance} {
      continue
    }
    if {[string match clock_leaf* $leaf]} {
      incr touched [pad_to [get_pins $leaf/A] $pins $goal]
    } else {
      foreach pin $pins {
        incr touched [pad_to $pin [list $pin] $goal]
      }
    }
  }
  set arrivals [lmap pin $sinks {get_property $pin arrival_max_rise}]
  puts [format "cts: group %-36s %5d sinks, %.3f to %.3f ns" [$inst getName] [llength $sinks] \
    [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals]]
}
puts "cts: $touched delay cells after legalizing"

detailed_placement
check_placement
estimate_parasitics -placement
report_clock_latency
save_stage
