source [file join [file dirname [info script]] load.tcl]

set_routing_layers -signal $signal_layers -clock $clock_layers
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

proc is_gate {inst} {
  return [regexp {__s?dlclkp_} [[$inst getMaster] getName]]
}

proc is_memory_gate {inst} {
  foreach pattern $::clock_memory_gates {
    if {[string match $pattern [$inst getName]]} {
      return [is_gate $inst]
    }
  }
  return 0
}

# Gates clocked from the tree of another gate, and gates whose tree is leaves alone
proc matches {inst patterns} {
  foreach pattern $patterns {
    if {[string match $pattern [$inst getName]]} {
      return 1
    }
  }
  return 0
}

proc is_nested_gate {inst} {
  return [expr {[is_gate $inst] && [matches $inst $::clock_nested_gates]}]
}

proc is_flat_tree {inst} {
  return [matches $inst $::clock_flat_trees]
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

# Trunks: two inverters at each clock pin, whose clkinv_16 gives the long net
# into the block a sharper edge than a buffer. A layout may give a trunk a relay,
# a second pair halfway to its loads (clock_trunk_relays), where the way to the
# root muxes is too long for one net. The divider flops drive only their root
# muxes, where the _2 size is faster than the _4, and every divided root waits
# for them.
proc trunk_pair {source loads name x y} {
  set input [odb::dbInst_create $::block [[ord::get_db] findMaster $::clock_pair_input] ${name}_in]
  set middle [odb::dbNet_create $::block ${name}_in_net]
  set output [odb::dbInst_create $::block [[ord::get_db] findMaster $::clock_pair_output] $name]
  set net [odb::dbNet_create $::block ${name}_net]
  foreach each [list $middle $net] {
    $each setSigType CLOCK
  }
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $net
  }
  [$input findITerm A] connect $source
  [$input findITerm Y] connect $middle
  [$output findITerm A] connect $middle
  [$output findITerm Y] connect $net
  foreach inst [list $input $output] {
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
  }
  return $net
}

set core [$block getCoreArea]
foreach port {clk_cir hclk} {
  set clock_port [$block findBTerm $port]
  lassign [$clock_port getFirstPinLocation] ok pin_x pin_y
  set x [expr {max([$core xMin], min([$core xMax] - 20 * $dbu, $pin_x))}]
  set y [expr {max([$core yMin] + 2 * $dbu, min([$core yMax] - 5 * $dbu, $pin_y))}]
  set source [$clock_port getNet]
  set trunk_loads {}
  foreach iterm [$source getITerms] {
    if {[$iterm isInputSignal]} {
      lappend trunk_loads $iterm
    }
  }
  set trunk_net [trunk_pair $source $trunk_loads ${port}_trunk $x $y]
  if {$port in $clock_trunk_relays} {
    set sum_x 0
    set sum_y 0
    foreach iterm $trunk_loads {
      lassign [$iterm getAvgXY] ok load_x load_y
      incr sum_x $load_x
      incr sum_y $load_y
    }
    set relay_x [expr {($x + $sum_x / [llength $trunk_loads]) / 2}]
    set relay_y [expr {($y + $sum_y / [llength $trunk_loads]) / 2}]
    trunk_pair $trunk_net $trunk_loads ${port}_relay $relay_x $relay_y
  }
}
foreach inst [$block getInsts] {
  if {[string match $clock_divider_flops [$inst getName]]} {
    set twin [regsub {_[0-9]+$} [[$inst getMaster] getName] $clock_divider_size]
    replace_cell [get_cells [$inst getName]] $twin
  }
}

# Each root mux takes its divider and bypass delay cell beside it, and the
# delay cell takes its _2 size, since the _1 output cannot drive a long wire. Other loads of a divider
# move behind a small buffer, so that its output carries the mux alone.
foreach name $clock_muxes {
  replace_cell [get_cells $name] $clock_mux_cell
  set mux [$block findInst $name]
  lassign [$mux getLocation] mux_x mux_y
  foreach pin {A0 A1} {
    set driver [[[$mux findITerm $pin] getNet] getFirstOutput]
    if {$driver eq "NULL"} {
      continue
    }
    set inst [$driver getInst]
    if {[string match $clock_divider_flops [$inst getName]] || [string match $clock_bypass_cells [$inst getName]] \
        || [string match $clock_divider_gates [$inst getName]]} {
      $inst setLocation $mux_x $mux_y
    }
    if {[string match $clock_bypass_cells [$inst getName]]} {
      replace_cell [get_cells [$inst getName]] [regsub {_[0-9]+$} [[$inst getMaster] getName] $clock_bypass_size]
    }
    if {[string match $clock_divider_flops [$inst getName]]} {
      set others {}
      foreach iterm [[$driver getNet] getITerms] {
        if {[$iterm isInputSignal] && [$iterm getInst] ne $mux} {
          lappend others [pin_of $iterm]
        }
      }
      if {[llength $others] > 0} {
        insert_buffer -buffer_cell $clock_divider_buffer -load_pins $others -location [list [um $mux_x] [um $mux_y]] \
          -buffer_name clock_divider_load -net_name clock_divider_load_net
      }
    }
  }
}

# The muxes, their dividers and delay cells and the gates take legal sites at
# the centre and keep them, so that the tree cells placed there later cannot
# push them apart.
detailed_placement
foreach inst [$block getInsts] {
  foreach pattern [concat $clock_muxes $clock_divider_flops $clock_bypass_cells $clock_divider_gates] {
    if {[string match $pattern [$inst getName]]} {
      $inst setPlacementStatus FIRM
    }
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

  # Memory clock gates share a buffer of their own, a small one, so that the
  # root mux carries little more than its head and unit gate. The memory
  # groups come early, so its delay costs nothing.
  set memory_gates {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [is_memory_gate [$iterm getInst]]} {
      lappend memory_gates [pin_of $iterm]
    }
  }
  if {[llength $memory_gates] > 0} {
    insert_buffer -buffer_cell $clock_memory_buffer -load_pins $memory_gates \
      -location [list [um $x] [um $y]] -buffer_name ${name}_memory -net_name ${name}_memory_net
  }
}
set gates {}
foreach inst [$block getInsts] {
  if {[is_gate $inst] && ![string match $clock_divider_gates [$inst getName]]} {
    lappend gates $inst
  }
}

# Two-level trees: leaf buffers over clusters of nearby sinks, fed by branch
# buffers along the band. The tree builder's deeper trees were about 1 ns later
# at ss, which the insertion limits cannot take.
proc cluster_sinks {iterms size {span ""}} {
  set items {}
  foreach iterm $iterms {
    lassign [$iterm getAvgXY] ok x y
    lappend items [list $x $y $iterm]
  }
  return [bisect $items $size [expr {$span eq "" ? $::clock_leaf_span : $span}]]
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

# A non-inverting stage of two inverters beside (x, y): a small one at the
# input and a clkinv_16 on the loads, which drives a long net with a sharper
# edge than any buffer.
proc drive_pair {items x y name} {
  set number [incr ::clock_cells]
  set source [[lindex $items 0 2] getNet]
  set first [odb::dbInst_create $::block [[ord::get_db] findMaster $::clock_pair_input] ${name}_in_$number]
  set middle [odb::dbNet_create $::block ${name}_in_${number}_net]
  $middle setSigType CLOCK
  [$first findITerm A] connect $source
  [$first findITerm Y] connect $middle
  $first setLocation $x $y
  $first setPlacementStatus PLACED
  drive_cluster_to [lmap item $items {list $x $y [lindex $item 2]}] $::clock_pair_output $name $middle
  return [list $x $y [$first findITerm A]]
}

# Like drive_cluster, with the new cell's input on a given net
proc drive_cluster_to {cluster cell name source} {
  set sum_x 0
  set sum_y 0
  foreach item $cluster {
    incr sum_x [lindex $item 0]
    incr sum_y [lindex $item 1]
  }
  set x [expr {$sum_x / [llength $cluster]}]
  set y [expr {$sum_y / [llength $cluster]}]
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

# A point at the given share of the way from (x0, y0) to (x1, y1). One that
# falls on a macro moves on towards (x1, y1) until it clears the macro and its
# halo, since the legalizer would otherwise put it on the nearer side.
proc clear_of_macros {x0 y0 x1 y1 share} {
  while {$share < 1.0} {
    set x [expr {round($x0 + $share * ($x1 - $x0))}]
    set y [expr {round($y0 + $share * ($y1 - $y0))}]
    if {![on_macro $x $y]} {
      return [list $x $y]
    }
    set share [expr {$share + 0.02}]
  }
  return [list $x1 $y1]
}

proc on_macro {x y} {
  set halo [expr {($::macro_halo + 5.0) * $::dbu}]
  foreach box $::macro_boxes {
    lassign $box left bottom right top
    if {$x > $left - $halo && $x < $right + $halo && $y > $bottom - $halo && $y < $top + $halo} {
      return 1
    }
  }
  return 0
}

# The way from (x0, y0) to (x1, y1) for a repeated net. Where the straight
# line crosses a macro, the way turns up the bank gap or edge strip between
# the two points, or the one nearest to them, so that no repeater falls on a
# macro and the router need not go round one.
proc clock_way {x0 y0 x1 y1} {
  set clear 1
  for {set share 0.0} {$share <= 1.0} {set share [expr {$share + 0.01}]} {
    if {[on_macro [expr {$x0 + $share * ($x1 - $x0)}] [expr {$y0 + $share * ($y1 - $y0)}]]} {
      set clear 0
      break
    }
  }
  if {$clear} {
    return [list [list $x0 $y0] [list $x1 $y1]]
  }
  set best {}
  foreach corridor $::clock_corridors {
    set length [expr {abs($x0 - $corridor) + abs($corridor - $x1)}]
    if {$best eq "" || $length < [lindex $best 1] - 1} {
      set best [list $corridor $length]
    }
  }
  set corridor [lindex $best 0]
  return [list [list $x0 $y0] [list $corridor $y0] [list $corridor $y1] [list $x1 $y1]]
}

# Repeater places along a way, one at each reach of its length. The count is
# made even, since the repeaters invert, by one more halfway along the longest net.
proc repeater_points {way {reach_um ""}} {
  if {$reach_um eq ""} {
    set reach_um $::clock_pair_reach
  }
  set reach [expr {$reach_um * $::dbu}]
  set legs {}
  set total 0.0
  foreach from [lrange $way 0 end-1] to [lrange $way 1 end] {
    set length [expr {double(abs([lindex $to 0] - [lindex $from 0]) + abs([lindex $to 1] - [lindex $from 1]))}]
    lappend legs [list $from $to $total $length]
    set total [expr {$total + $length}]
  }
  set marks {}
  for {set mark $reach} {$mark < $total} {set mark [expr {$mark + $reach}]} {
    lappend marks $mark
  }
  if {[llength $marks] % 2 == 1} {
    set bounds [concat 0.0 $marks $total]
    set longest 0
    for {set index 1} {$index < [llength $bounds] - 1} {incr index} {
      if {[lindex $bounds [expr {$index + 1}]] - [lindex $bounds $index] > \
          [lindex $bounds [expr {$longest + 1}]] - [lindex $bounds $longest]} {
        set longest $index
      }
    }
    lappend marks [expr {([lindex $bounds $longest] + [lindex $bounds [expr {$longest + 1}]]) / 2.0}]
    set marks [lsort -real $marks]
  }
  set points {}
  foreach mark $marks {
    foreach leg $legs {
      lassign $leg from to start length
      if {$mark <= $start + $length && $length > 0} {
        set share [expr {($mark - $start) / $length}]
        lappend points [list [expr {round([lindex $from 0] + $share * ([lindex $to 0] - [lindex $from 0]))}] \
                             [expr {round([lindex $from 1] + $share * ([lindex $to 1] - [lindex $from 1]))}]]
        break
      }
    }
  }
  return $points
}

set macro_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend macro_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

# Corridors across the bank rows: the middle of each bank gap and edge strip
set edges [list [$core xMin]]
foreach name $clock_corridor_row {
  set box [[$block findInst $name] getBBox]
  lappend edges [$box xMin] [$box xMax]
}
lappend edges [$core xMax]
set clock_corridors [lmap {left right} $edges {expr {($left + $right) / 2}}]

# Leaf buffers over compact clusters of sinks and inverting branches over
# compact groups of leaves. A lone sink, such as a far memory clock pin, hangs
# on its branch without a leaf, which brings the far ones in. Each pair of
# nearby branches gets an inverting root part of the way out from the driver,
# but no further than its reach from them, and each root a pair stage beside
# the driver, so that no net carries more than one long wire and two large
# inputs. Roots beyond the reach of a pair get an even number of inverting
# repeaters on the way, each driving one long net. Drivers with many roots
# reach their pairs through head buffers.
proc build_tree {driver} {
  # A tree may have reaches of its own (clock_tree_reach: name pattern, pair reach,
  # root reach), so that the trees which set the common arrival need fewer stages.
  set pair_reach $::clock_pair_reach
  set root_reach $::clock_root_reach
  if {[info exists ::clock_tree_reach]} {
    foreach {pattern reaches} $::clock_tree_reach {
      if {[string match $pattern [$driver getName]]} {
        lassign $reaches pair_reach root_reach
        break
      }
    }
  }
  set sinks {}
  set nested {}
  foreach iterm [[output_net $driver] getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    if {[is_nested_gate [$iterm getInst]]} {
      lassign [$iterm getAvgXY] ok x y
      lappend nested [list $x $y $iterm]
    } else {
      lappend sinks $iterm
    }
  }
  set loads {}
  set leaves 0
  if {[llength $sinks] > 0} {
    set span [expr {[is_flat_tree $driver] ? $::clock_flat_leaf_span : $::clock_leaf_span}]
    set size [expr {[is_flat_tree $driver] ? $::clock_flat_leaf_fanout : $::clock_leaf_fanout}]
    foreach cluster [cluster_sinks $sinks $size $span] {
      if {[llength $cluster] <= $::clock_leaf_minimum} {
        lappend loads {*}$cluster
      } else {
        lappend loads [drive_cluster $cluster $::clock_leaf_buffer clock_leaf]
        incr leaves
      }
    }
  }

  # A flat tree stops at its leaves, behind one buffer where there are several. The gate
  # moves beside that buffer, so that it drives a short net.
  if {[is_flat_tree $driver]} {
    if {[llength $loads] > 1} {
      set loads [list [drive_cluster $loads $::clock_flat_root_cell clock_flat_root]]
    }
    lassign [lindex $loads 0] x y
    $driver setLocation $x $y
    puts [format "cts: tree %-36s %5d sinks, %3d leaves" [$driver getName] [llength $sinks] $leaves]
    return
  }
  set branches {}
  if {[llength $loads] > 0} {
    foreach part [bisect $loads $::clock_branch_fanout $::clock_branch_span] {
      lappend branches [drive_cluster $part $::clock_branch_cell clock_branch]
    }
  }
  lassign [$driver getLocation] driver_x driver_y
  set roots {}
  if {[llength $branches] == 0} {
    set parts {}
  } else {
    set parts [bisect $branches $::clock_root_fanout $::clock_root_span]
  }
  foreach part $parts {
    set sum_x 0
    set sum_y 0
    foreach item $part {
      incr sum_x [lindex $item 0]
      incr sum_y [lindex $item 1]
    }
    set centre_x [expr {$sum_x / [llength $part]}]
    set centre_y [expr {$sum_y / [llength $part]}]
    set distance [expr {abs($centre_x - $driver_x) + abs($centre_y - $driver_y)}]
    set share $::clock_root_share
    if {$distance > 0} {
      set share [expr {max($share, 1.0 - $root_reach * $::dbu / $distance)}]
    }
    lassign [clear_of_macros $driver_x $driver_y $centre_x $centre_y $share] x y
    lappend roots [drive_cluster [lmap item $part {list $x $y [lindex $item 2]}] $::clock_root_cell clock_root]
  }
  set stages {}
  set repeaters 0
  foreach root $roots {
    lassign $root x y
    set distance [um [expr {abs($x - $driver_x) + abs($y - $driver_y)}]]
    set stage $root
    foreach point [lreverse [repeater_points [clock_way $driver_x $driver_y $x $y] $pair_reach]] {
      set stage [drive_cluster [list [list {*}$point [lindex $stage 2]]] $::clock_repeater_cell clock_repeater]
      incr repeaters
    }
    set offset [expr {min($::clock_pair_offset * $::dbu, 0.1 * $distance * $::dbu)}]
    set share [expr {$distance > 0 ? $offset / ($distance * $::dbu) : 0.0}]
    lappend stages [drive_pair [list $stage] [expr {round($driver_x + $share * ($x - $driver_x))}] \
      [expr {round($driver_y + $share * ($y - $driver_y))}] clock_root_pair]
  }

  # Nested gates take the place of a root and its branches: each compact group of them
  # hangs on a pair stage beside the driver, with repeaters where the way is long, so
  # that a gate and its leaves come no later than a root, branch and leaf.
  set groups 0
  if {[llength $nested] > 0} {
    foreach part [bisect $nested $::clock_nested_fanout $::clock_nested_span] {
      set sum_x 0
      set sum_y 0
      foreach item $part {
        incr sum_x [lindex $item 0]
        incr sum_y [lindex $item 1]
      }
      set x [expr {$sum_x / [llength $part]}]
      set y [expr {$sum_y / [llength $part]}]
      set distance [um [expr {abs($x - $driver_x) + abs($y - $driver_y)}]]
      set items $part
      foreach point [lreverse [repeater_points [clock_way $driver_x $driver_y $x $y] $pair_reach]] {
        set items [list [drive_cluster [lmap item $items {list {*}$point [lindex $item 2]}] $::clock_repeater_cell clock_repeater]]
        incr repeaters
      }
      set offset [expr {min($::clock_nested_pair_offset * $::dbu, 0.1 * $distance * $::dbu)}]
      set share [expr {$distance > 0 ? $offset / ($distance * $::dbu) : 0.0}]
      lappend stages [drive_pair $items [expr {round($driver_x + $share * ($x - $driver_x))}] \
        [expr {round($driver_y + $share * ($y - $driver_y))}] clock_nested_pair]
      incr groups
    }
    dict set ::nested_parents [$driver getName] $groups
  }
  # The nested groups' pairs hang on the driver itself, or share a head of their own
  # beside it where there are many. Whatever hangs on the driver counts against its
  # fanout, the nested head too, or a gate can end up driving two roots and the head.
  set heads 0
  set fanout [expr {[is_gate $driver] ? $::clock_gate_fanout : $::clock_head_fanout}]
  set headed [lrange $stages 0 end-$groups]
  set nested_loads $groups
  if {$groups > $::clock_nested_direct} {
    drive_cluster [lmap item [lrange $stages end-[expr {$groups - 1}] end] {list $driver_x $driver_y [lindex $item 2]}] \
      $::clock_head_buffer clock_nested_head
    incr heads
    set nested_loads 1
  }
  if {[llength $headed] > $fanout || ($groups > 0 && [llength $headed] + $nested_loads > $fanout)} {
    foreach part [bisect $headed $::clock_head_fanout] {
      drive_cluster [lmap item $part {list $driver_x $driver_y [lindex $item 2]}] $::clock_head_buffer clock_head
      incr heads
    }
  }
  puts [format "cts: tree %-36s %5d sinks, %3d leaves, %2d branches, %2d roots, %d repeaters, %d heads%s" \
    [$driver getName] [llength $sinks] $leaves [llength $branches] [llength $roots] $repeaters $heads \
    [expr {$groups > 0 ? ", $groups nested gate groups" : ""}]]
}

# Flat trees first, since their gates move, and the trees that they hang on group them by place
set nested_parents {}
set flat {}
set others {}
foreach inst $gates {
  if {[is_flat_tree $inst]} {
    lappend flat $inst
  } else {
    lappend others $inst
  }
}
foreach inst [concat $flat $heads $others] {
  build_tree $inst
}
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
  -clk_nets [lmap clock $scan_slow_clocks {string cat $clock _trunk_net}]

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
  set unbounded $latest
  set latest [ceiling $sinks $latest]
  dict for {leaf pins} $leaves {
    # Under a ceiling, a layout may hold each leaf's own latest sink to it, so that
    # near leaves rise to the ceiling while far ones keep their arrival.
    if {$::clock_leaf_ceilings} {
      set latest [ceiling $pins $unbounded]
    }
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
# A layout may exempt groups from setting the common arrival (clock_target_exempt): groups
# whose paths meet only divided sinks, which can come later than the rest without widening
# the alignment with clk_cir. They are still padded up to it.
set target 0.0
foreach group $groups {
  lassign $group inst sinks
  if {![matches $inst $clock_target_exempt]} {
    set target [expr {max($target, [mean_arrival $sinks])}]
  }
  puts [format "cts: group %-36s mean %.3f ns after the leaves" [$inst getName] [mean_arrival $sinks]]
}
set goals {}
foreach group $groups {
  lassign $group inst sinks
  set input [pin_of [$inst findITerm [expr {[is_gate $inst] ? "CLK" : "A"}]]]
  # A memory gate is padded behind its output, where the delay cells toggle only
  # in the cycles that the gate passes, or at the memory's clock pin where a
  # layout keeps the delay cells out of a crowded root. Its lone sink aims one
  # tolerance short, since no leaf averages out a delay cell's step.
  set goal [ceiling $sinks $target]

  # A flat tree is padded at its leaves, behind the gate, where the delay cells toggle
  # only on the edges that the gate passes, and so is a tree with nested gates, since
  # delay in front of the gate would reach them too.
  if {[is_flat_tree $inst] || [dict exists $nested_parents [$inst getName]]} {
    lappend goals $goal
    dict for {leaf pins} [by_driver $sinks] {
      if {[string match clock_leaf* $leaf]} {
        incr inserted [pad_to [get_pins $leaf/A] $pins $goal]
      } else {
        foreach pin $pins {
          incr inserted [pad_to $pin [list $pin] $goal]
        }
      }
    }
    continue
  }
  if {[is_memory_gate $inst]} {
    set input [pin_of [lindex [lmap load [net_loads [output_net $inst]] {lindex $load 2}] 0]]
    if {$clock_memory_pads_at_pin} {
      set input [lindex $sinks 0]
    }
    set goal [expr {$goal - $clock_tolerance}]
  }
  lappend goals $goal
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
