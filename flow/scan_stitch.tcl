source [file join [file dirname [info script]] load.tcl]

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# Clock root of a flop: the port or the first cell that is no buffer or gate
proc clock_root {inst} {
  set net [[$inst findITerm CLK] getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      return ""
    }
    set cell [$driver getInst]
    set name [[$cell getMaster] getName]
    if {[regexp {__s?dlclkp_} $name]} {
      set net [[$cell findITerm CLK] getNet]
    } elseif {[regexp {__(buf|clkbuf|inv|clkinv|clkdlybuf4s[0-9]+|dlygate4sd[0-9])_} $name]} {
      set net [[$cell findITerm A] getNet]
    } else {
      return [$cell getName]
    }
  }
  return ""
}

# Place of a flop as the strips see it. With the scan pins on the east edge the
# layout is read turned through 90 degrees, so that strips run east to west and
# chain ends face east.
proc strip_location {inst} {
  lassign [$inst getLocation] x y
  if {$::scan_end_edge eq "east"} {
    return [list $y [expr {-$x}]]
  }
  return [list $x $y]
}

# Snake through rows of flops, upwards or downwards
proc snake {flops upwards} {
  set keyed {}
  set pitch [expr {round(27.2 * $::dbu)}]
  foreach inst $flops {
    lassign [strip_location $inst] x y
    set row [expr {$y / $pitch}]
    if {!$upwards} {
      set row [expr {-$row}]
    }
    set key [expr {$row % 2 ? -$x : $x}]
    lappend keyed [list $row $key $inst]
  }
  set ordered {}
  foreach item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    lappend ordered [lindex $item 2]
  }
  return $ordered
}

# Up the west half of a strip and down its east half, so both ends lie south
# (or east, turned)
proc strip_order {flops} {
  set by_x [lsort -command {apply {{a b} {
    expr {[lindex [strip_location $a] 0] - [lindex [strip_location $b] 0]}
  }}} $flops]
  set half [expr {[llength $by_x] / 2}]
  return [concat [snake [lrange $by_x 0 [expr {$half - 1}]] 1] [snake [lrange $by_x $half end] 0]]
}

# Flops by clock
set core_flops {}
set slow_flops {}
set negative {}
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {![regexp {__s(e?)df} $name]} {
    continue
  }
  if {[regexp {df[a-z]*n_} $name]} {
    lappend negative [$inst getName]
  }
  if {[clock_root $inst] in $scan_slow_clocks} {
    lappend slow_flops $inst
  } else {
    lappend core_flops $inst
  }
}
if {[llength $negative] > 0} {
  puts "scan_stitch: falling-edge flops [llength $negative]: [lrange $negative 0 9]"
}

# Core flops in strips from west to east (south to north, turned), one chain a strip
set core_chains [expr {$scan_chains - 1}]
set by_x [lsort -command {apply {{a b} {
  expr {[lindex [strip_location $a] 0] - [lindex [strip_location $b] 0]}
}}} $core_flops]
set chains {}
set total [llength $by_x]
for {set chain 0} {$chain < $core_chains} {incr chain} {
  set first [expr {($chain * $total) / $core_chains}]
  set last [expr {(($chain + 1) * $total) / $core_chains - 1}]
  lappend chains [strip_order [lrange $by_x $first $last]]
}
lappend chains [strip_order $slow_flops]

# No chain may end on a synchronizer's first stage, and no chain may start or end on
# a divider flop, which is clocked from the trunk ahead of every tree and would set
# the skew of the scan ports' registers
proc divider_flop {inst} {
  return [string match $::clock_divider_flops [$inst getName]]
}

set ordered {}
foreach chain $chains {
  set end [expr {[llength $chain] - 1}]
  while {$end >= 0 && ([string match $sync_first_stage [[lindex $chain $end] getName]] \
      || [divider_flop [lindex $chain $end]])} {
    incr end -1
  }
  if {$end < [llength $chain] - 1} {
    set tail [lindex $chain $end]
    set chain [concat [lreplace $chain $end $end] [list $tail]]
  }
  set start 0
  while {$start < [llength $chain] && [divider_flop [lindex $chain $start]]} {
    incr start
  }
  if {$start > 0} {
    set head [lindex $chain $start]
    set chain [concat [list $head] [lreplace $chain $start $start]]
  }
  lappend ordered $chain
}

# Stitch: scan_in to SCD, Q to the next SCD, the last Q to scan_out
proc output_net {inst} {
  set q [$inst findITerm Q]
  if {[$q getNet] eq "NULL"} {
    set net [odb::dbNet_create $::block "[$inst getName]_scan_q"]
    $q connect $net
  }
  return [$q getNet]
}

set chain_file [open $::env(LAYOUT_OUT).chains w]
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set flops [lindex $ordered $chain]
  set in_port [$block findBTerm "scan_in\[$chain\]"]
  set out_port [$block findBTerm "scan_out\[$chain\]"]
  set net [$in_port getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_in\[$chain\]"]
    $in_port connect $net
  }
  foreach inst $flops {
    set scd [$inst findITerm SCD]
    $scd disconnect
    $scd connect $net
    set net [output_net $inst]
    puts $chain_file "$chain [$inst getName]"
  }

  # The RTL ties scan_out low; the tie goes once nothing else uses it.
  set old [$out_port getNet]
  if {$old ne "NULL"} {
    $out_port disconnect
    if {[llength [$old getBTerms]] == 0 && [llength [$old getITerms]] == 1} {
      set tie [[lindex [$old getITerms] 0] getInst]
      odb::dbNet_destroy $old
      set used 0
      foreach iterm [$tie getITerms] {
        if {[$iterm getSigType] eq "SIGNAL" && [$iterm getNet] ne "NULL"} {
          set used 1
        }
      }
      if {!$used} {
        odb::dbInst_destroy $tie
      }
    }
  }
  $out_port connect $net
  puts [format "scan_stitch: chain %d %5d flops, ends on %s" $chain [llength $flops] [[lindex $flops end] getName]]
}
close $chain_file

save_stage
