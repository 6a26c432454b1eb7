# Spare cells for later metal-only changes, sourced by the ECO stage after the fillers go

# The body runs in a scope of its own, so that none of the stage's variables is
# overwritten. Only ::eco_new_cells is shared.
apply {{} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set dbu [$block getDbUnitsPerMicron]

  # Regions and the units whose cells define them
  set regions {
    lane     {u_combiner}
    receiver {u_receiver}
    tracker  {u_tracker u_feature_mem u_state_mem}
    ahb      {u_ahb u_config_rx u_status_tx}
  }

  # Cluster contents. Every register of the block has an asynchronous reset,
  # so the spare flop has one too.
  set kit {
    inv   sky130_fd_sc_hd__inv_2   2
    nand2 sky130_fd_sc_hd__nand2_2 2
    nor2  sky130_fd_sc_hd__nor2_2  2
    a21oi sky130_fd_sc_hd__a21oi_2 1
    o21ai sky130_fd_sc_hd__o21ai_2 1
    mux2  sky130_fd_sc_hd__mux2_2  1
    buf   sky130_fd_sc_hd__buf_4   1
    dfrtp sky130_fd_sc_hd__dfrtp_1 1
  }
  set tie_cell sky130_fd_sc_hd__conb_1
  foreach cell [list $tie_cell {*}[lmap {kind cell copies} $kit {set cell}]] {
    if {[$db findMaster $cell] eq "NULL"} {
      error "spares: no master $cell in the libraries"
    }
  }
  set tie_master [$db findMaster $tie_cell]
  # Reset and set pins are held inactive from HI, every other input goes to LO
  set high_pins {RESET_B SET_B}

  # Grid rule
  set logic_per_cluster 1000
  set least_clusters 2
  # A tile needs this many of the unit's cells, so that stray buffers get no cluster
  set least_in_tile 30
  set pitch_step [expr {round(5.0 * $dbu)}]

  # Logic cells of each region
  set cells {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ne "CORE" || [$master isFiller]} {
      continue
    }
    set unit [lindex [split [$inst getName] .] 0]
    dict for {region units} $regions {
      if {$unit in $units} {
        dict lappend cells $region $inst
      }
    }
  }

  set clusters {}
  set summary {}
  set total_cells 0
  set total_area 0.0
  foreach region [dict keys $regions] {
    if {![dict exists $cells $region]} {
      error "spares: no cells of [dict get $regions $region] in the block"
    }

    # Extent of the region and the centres of its cells
    set centres {}
    set x_low inf
    set y_low inf
    set x_high -inf
    set y_high -inf
    foreach inst [dict get $cells $region] {
      set box [$inst getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
      lappend centres [list $x $y $inst]
      set x_low [expr {min($x_low, $x)}]
      set y_low [expr {min($y_low, $y)}]
      set x_high [expr {max($x_high, $x)}]
      set y_high [expr {max($y_high, $y)}]
    }
    set logic [llength $centres]
    set wanted [expr {max($least_clusters, round(double($logic) / $logic_per_cluster))}]
    # A new base layer keeps the cluster counts of the layout that it replaces
    if {[info exists ::spare_clusters] && [dict exists $::spare_clusters $region]} {
      set wanted [dict get $::spare_clusters $region]
    }

    # Coarsest square grid over the extent with enough well-filled tiles
    set pitch [expr {max($x_high - $x_low, $y_high - $y_low) + $pitch_step}]
    while {1} {
      set pitch [expr {$pitch - $pitch_step}]
      if {$pitch <= 0} {
        error "spares: no grid gives $region $wanted clusters"
      }
      set tiles {}
      foreach centre $centres {
        lassign $centre x y
        dict lappend tiles [list [expr {($x - $x_low) / $pitch}] [expr {($y - $y_low) / $pitch}]] $centre
      }
      set full {}
      dict for {tile members} $tiles {
        if {[llength $members] >= $least_in_tile} {
          lappend full [list [llength $members] {*}$tile]
        }
      }
      if {[llength $full] >= $wanted} {
        break
      }
    }
    set full [lrange [lsort -integer -decreasing -index 0 $full] 0 [expr {$wanted - 1}]]
    set full [lsort -integer -index 2 [lsort -integer -index 1 $full]]

    # One cluster per chosen tile, on the unit cell nearest the tile's centroid
    set index [dict create]
    set number 0
    set count 0
    set area 0
    set points {}
    foreach entry $full {
      set members [dict get $tiles [lrange $entry 1 2]]
      set x_sum 0.0
      set y_sum 0.0
      foreach centre $members {
        set x_sum [expr {$x_sum + [lindex $centre 0]}]
        set y_sum [expr {$y_sum + [lindex $centre 1]}]
      }
      set x_mean [expr {$x_sum / [llength $members]}]
      set y_mean [expr {$y_sum / [llength $members]}]
      set best inf
      foreach centre $members {
        lassign $centre x y inst
        set distance [expr {abs($x - $x_mean) + abs($y - $y_mean)}]
        if {$distance < $best} {
          set best $distance
          set anchor $inst
          set point [list $x $y]
        }
      }
      lappend points $point
      lassign [$anchor getLocation] x y
      set orient [$anchor getOrient]

      set tie_name spare_${region}_tie_$number
      set tie [odb::dbInst_create $block $tie_master $tie_name]
      if {$tie eq "NULL"} {
        error "spares: $tie_name exists already"
      }
      set low [odb::dbNet_create $block ${tie_name}_lo]
      set high [odb::dbNet_create $block ${tie_name}_hi]
      [$tie findITerm LO] connect $low
      [$tie findITerm HI] connect $high
      set placed [list $tie]

      foreach {kind cell copies} $kit {
        set master [$db findMaster $cell]
        for {set copy 0} {$copy < $copies} {incr copy} {
          set name spare_${region}_${kind}_[expr {[dict exists $index $kind] ? [dict get $index $kind] : 0}]
          dict incr index $kind
          set inst [odb::dbInst_create $block $master $name]
          if {$inst eq "NULL"} {
            error "spares: $name exists already"
          }
          foreach iterm [$inst getITerms] {
            set mterm [$iterm getMTerm]
            if {[$mterm getSigType] in {POWER GROUND} || [$mterm getIoType] ne "INPUT"} {
              continue
            }
            $iterm connect [expr {[$mterm getName] in $high_pins ? $high : $low}]
          }
          lappend placed $inst
        }
      }

      foreach inst $placed {
        $inst setOrient $orient
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
        $inst setDoNotTouch 1
        lappend ::eco_new_cells [$inst getName]
        set area [expr {$area + [[$inst getMaster] getWidth] * [[$inst getMaster] getHeight]}]
      }
      $low setDoNotTouch 1
      $high setDoNotTouch 1
      incr number
      incr count [llength $placed]
    }
    dict set clusters $region $points
    dict set summary $region [list $number $count $logic $pitch $area]
    incr total_cells $count
    set total_area [expr {$total_area + $area}]
  }

  # Reach from every logic cell to the nearest cluster of any region
  set all_points [concat {*}[dict values $clusters]]
  set core [$block getCoreArea]
  set core_area [expr {double([$core dx]) * [$core dy]}]
  dict for {region figures} $summary {
    lassign $figures number count logic pitch area
    set reaches {}
    foreach inst [dict get $cells $region] {
      set box [$inst getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
      set best inf
      foreach point $all_points {
        set best [expr {min($best, abs($x - [lindex $point 0]) + abs($y - [lindex $point 1]))}]
      }
      lappend reaches $best
    }
    set reaches [lsort -real $reaches]
    puts [format "spares: %s %d cells in %d clusters, %d logic cells, grid pitch %.0f um, %.0f um2 (+%.3f%% of the core), every cell within %.0f um of a cluster and 95%% within %.0f um" \
      $region $count $number $logic [expr {double($pitch) / $dbu}] [expr {$area / $dbu / $dbu}] \
      [expr {100.0 * $area / $core_area}] [expr {[lindex $reaches end] / $dbu}] \
      [expr {[lindex $reaches [expr {int(0.95 * [llength $reaches])}]] / $dbu}]]
  }
  puts [format "spares: total %d cells in %d clusters, %.0f um2, utilization +%.3f%%" \
    $total_cells [llength $all_points] [expr {$total_area / $dbu / $dbu}] [expr {100.0 * $total_area / $core_area}]]
}}
