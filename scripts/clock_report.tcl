# Clock insertion, skew and alignment of a placed or routed layout at one corner
set ::clock_tree_built 1
source [file join [file dirname [info script]] .. flow load.tcl]

# Arrivals are taken without the SDC's derates, which are margins of the
# timing checks rather than part of the tree.
set_propagated_clock [all_clocks]
foreach type {cell_delay net_delay} {
  set_timing_derate -early -$type 1.0
  set_timing_derate -late -$type 1.0
}
# Routed wires where the stage's SPEF is given, estimates from the placement
# otherwise
if {[info exists ::env(LAYOUT_SPEF)] && $::env(LAYOUT_SPEF) ne ""} {
  read_spef $::env(LAYOUT_SPEF).$corner.spef
} else {
  estimate_parasitics -placement
}

set limits {clk_cir 3.5 clk_rot 4.0 clk_trk 4.0}
set skew_limit 0.6
set alignment_limit 0.5
set alignment_target 0.4

# Clock pins of registers and memories, by clock. The divider flops belong to
# the clock network and are left out.
set arrivals [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[regexp {__s?dlclkp_} [$master getName]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [[$iterm getMTerm] getSigType] ne "CLOCK" && \
        !([$master isBlock] && [regexp {^clk[0-9]$} [[$iterm getMTerm] getName]])} {
      continue
    }
    if {[string match $clock_divider_flops [$inst getName]]} {
      continue
    }
    set pin [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]
    foreach clock [get_property $pin clocks] {
      dict lappend arrivals [get_name $clock] [list [get_property $pin arrival_max_rise] [get_full_name $pin]]
    }
  }
}

set failed 0
proc judge {ok} {
  if {!$ok} {
    set ::failed 1
    return FAIL
  }
  return pass
}

puts [format "%-8s %6s %9s %9s %7s  %s" clock sinks first_ns last_ns skew_ns verdict]
set related {}
foreach clock [lsort [dict keys $arrivals]] {
  set sorted [lsort -real -index 0 [dict get $arrivals $clock]]
  lassign [lindex $sorted 0] first first_pin
  lassign [lindex $sorted end] last last_pin
  set skew [expr {$last - $first}]
  set verdict [judge [expr {$skew <= $skew_limit}]]
  if {[dict exists $limits $clock]} {
    set verdict "$verdict, insertion [judge [expr {$last <= [dict get $limits $clock]}]]"
    lappend related {*}$sorted
  }
  puts [format "%-8s %6d %9.3f %9.3f %7.3f  %s" $clock [llength $sorted] $first $last $skew $verdict]
  puts "         earliest $first_pin, latest $last_pin"
}

# Launch against capture arrival on every path between two related clocks,
# memories included. A memory launches from the clock pin of the port that owns
# the data pin. Scan shift paths, which the functional constraints still show,
# enables of the clock gates at the tree roots and the divider flops are left out.
proc clock_pin_of {pin} {
  set cells [get_cells -quiet -of_objects $pin]
  if {[llength $cells] == 0 || [get_full_name $cells] eq ""} {
    return ""
  }
  set cell [string map {[ \\[ ] \\]} [get_full_name $cells]]
  if {[regexp {/[a-z]+([01])(\[[0-9]+\])?$} [get_full_name $pin] all port]} {
    return [get_pins $cell/clk$port]
  }
  return [get_pins $cell/CLK]
}

set worst 0.0
set worst_path ""
set pairs [dict create]
set counted 0
set capped 0
set clocks [dict keys $limits]
foreach from $clocks {
  foreach to $clocks {
    if {$from eq $to} {
      continue
    }
    set ends [dict create]
    foreach path [find_timing_paths -from [get_clocks $from] -to [get_clocks $to] \
        -group_path_count 1000000 -endpoint_path_count 200 -unique_paths_to_endpoint] {
      set launch [clock_pin_of [$path startpoint]]
      set capture [clock_pin_of [$path pin]]
      if {$launch eq "" || $capture eq "" || [regexp {/SC[DE]$} [get_full_name [$path pin]]] \
          || [regexp {__s?dlclkp_} [get_property [get_cells -of_objects $capture] ref_name]] \
          || [string match "$clock_divider_flops/*" [get_full_name $launch]] \
          || [string match "$clock_divider_flops/*" [get_full_name $capture]]} {
        continue
      }
      set gap [expr {abs([get_property $launch arrival_max_rise] - [get_property $capture arrival_max_rise])}]
      if {$gap > $worst} {
        set worst $gap
        set worst_path "[get_full_name $launch] ($from) to [get_full_name $capture] ($to)"
      }
      dict incr ends [get_full_name [$path pin]]
      incr counted
      set pair [list [get_full_name $launch] [get_full_name $capture]]
      if {![dict exists $pairs $pair]} {
        dict set pairs $pair [list $from $to [get_property $launch arrival_max_rise] \
          [get_property $capture arrival_max_rise] $gap]
      }
    }
    dict for {end count} $ends {
      if {$count >= 200} {
        incr capped
      }
    }
  }
}
if {$counted == 0} {
  puts "alignment: no paths among [join $clocks /]"
  set failed 1
} else {
  puts [format "alignment: %d paths among %s, launch and capture within %.3f ns (limit %.1f, target %.1f)  %s" \
    $counted [join $clocks /] $worst $alignment_limit $alignment_target [judge [expr {$worst <= $alignment_limit}]]]
  puts "         worst $worst_path"
  if {$capped > 0} {
    puts "alignment: $capped endpoints reached 200 paths, further paths to them are not counted"
  }
  set sorted [lsort -real -index 0 $related]
  puts [format "spread: every sink of %s within %.3f ns" [join $clocks /] \
    [expr {[lindex $sorted end 0] - [lindex $sorted 0 0]}]]
}

# Listing of every launch and capture pair, for the hand-off
if {[info exists ::env(ALIGNMENT_REPORT)] && $::env(ALIGNMENT_REPORT) ne ""} {
  set rows {}
  dict for {pair values} $pairs {
    lappend rows [concat $values $pair]
  }
  set rows [lsort -real -decreasing -index 4 $rows]
  set listing [open $::env(ALIGNMENT_REPORT).next w]
  puts $listing "Launch and capture clock arrivals among [join $clocks {, }] at $corner"
  puts $listing ""
  puts $listing "Arrivals are late rising arrivals at the clock pins, in ns from the clk_cir port edge,"
  puts $listing "without derates. A memory launches or captures at the clock pin of the port that owns"
  puts $listing [format "the data pin. %d pairs from %d paths, worst gap %.3f ns against the limit of %.1f ns." \
    [llength $rows] $counted $worst $alignment_limit]
  if {$capped > 0} {
    puts $listing "$capped endpoints reached 200 paths, and further paths to them are not listed."
  }

  puts $listing ""
  puts $listing "Worst pair for each pair of clocks"
  puts $listing [format "%-8s %-8s %6s %7s %9s %10s  %s" from to pairs gap_ns launch_ns capture_ns "launch pin, capture pin"]
  foreach from $clocks {
    foreach to $clocks {
      set group [lsearch -all -inline -exact -index 0 [lsearch -all -inline -exact -index 1 $rows $to] $from]
      if {[llength $group] == 0} {
        continue
      }
      lassign [lindex $group 0] - - launch_at capture_at gap launch capture
      puts $listing [format "%-8s %-8s %6d %7.3f %9.3f %10.3f  %s, %s" $from $to [llength $group] $gap \
        $launch_at $capture_at $launch $capture]
    }
  }

  # Every memory clock pin, whether or not a listed path reaches it
  puts $listing ""
  puts $listing "Memory clock pins"
  puts $listing [format "%-28s %-8s %10s %6s %7s  %s" pin clock arrival_ns pairs gap_ns "worst partner"]
  foreach clock $clocks {
    set sinks [expr {[dict exists $arrivals $clock] ? [dict get $arrivals $clock] : {}}]
    foreach sink [lsort -index 1 $sinks] {
      lassign $sink arrival pin
      if {![regexp {/clk[0-9]$} $pin]} {
        continue
      }
      set found 0
      set partner "no path to another of these clocks"
      set gap 0.0
      foreach row $rows {
        if {$pin eq [lindex $row 5] || $pin eq [lindex $row 6]} {
          if {$found == 0} {
            set gap [lindex $row 4]
            set partner [expr {$pin eq [lindex $row 5] ? [lindex $row 6] : [lindex $row 5]}]
          }
          incr found
        }
      }
      puts $listing [format "%-28s %-8s %10.3f %6d %7.3f  %s" $pin $clock $arrival $found $gap $partner]
    }
  }

  puts $listing ""
  puts $listing "Every pair, largest gap first"
  puts $listing [format "%7s %9s %10s %-8s %-8s %s" gap_ns launch_ns capture_ns from to "launch pin, capture pin"]
  foreach row $rows {
    lassign $row from to launch_at capture_at gap launch capture
    puts $listing [format "%7.3f %9.3f %10.3f %-8s %-8s %s, %s" $gap $launch_at $capture_at $from $to $launch $capture]
  }
  close $listing
  file rename -force $::env(ALIGNMENT_REPORT).next $::env(ALIGNMENT_REPORT)
  puts "alignment: [llength $rows] pairs listed in $::env(ALIGNMENT_REPORT)"
}

# Slew at every input of the clock network, from the clock ports through the
# dividers, muxes, gates and tree cells to the clock pins. A divider output is
# followed into its root mux only. The tt limit is sign-off's. The ss limit is
# 150 ps times 1.40, the smallest ratio of ss to tt output slew in the tables
# of the clock cells, so that a pass at ss with its larger wire RC holds at tt.
# The ff limit is 150 ps times 0.685, the smallest ratio of ff to tt. The
# smaller wire RC at ff can hide a tt miss, so only tt and ss bind.
set slew_limits {tt 0.150 ss 0.210 ff 0.103}
proc carries_clock {iterm} {
  set inst [$iterm getInst]
  set cell [[$inst getMaster] getName]
  set pin [[$iterm getMTerm] getName]
  if {[regexp {__(clkbuf|buf|clkinv|inv|clkdlybuf4s[0-9]+|dlygate4sd[0-9]|dlymetal6s[0-9]s)_} $cell]} {
    return [expr {$pin eq "A"}]
  }
  if {[regexp {__mux2i?_} $cell]} {
    return [expr {$pin in {A0 A1}}]
  }
  if {[regexp {__s?dlclkp_} $cell] || [string match $::clock_divider_flops [$inst getName]]} {
    return [expr {$pin eq "CLK"}]
  }
  return 0
}

set queue [lmap port {clk_cir hclk} {[$block findBTerm $port] getNet}]
set visited [dict create]
set slews {}
while {[llength $queue] > 0} {
  set net [lindex $queue 0]
  set queue [lrange $queue 1 end]
  set driver [$net getFirstOutput]
  set divider [expr {$driver ne "NULL" && [string match $clock_divider_flops [[$driver getInst] getName]]}]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [$inst getMaster]
    set pin_name [[$iterm getMTerm] getName]
    set sink [expr {[[$iterm getMTerm] getSigType] eq "CLOCK" || ([$master isBlock] && [regexp {^clk[0-9]$} $pin_name])}]
    set inner [carries_clock $iterm]
    if {$divider && ![regexp {__mux2i?_} [$master getName]]} {
      continue
    }
    if {!$sink && !$inner} {
      continue
    }
    set pin [get_pins "[$inst getName]/$pin_name"]
    lappend slews [list [get_property $pin slew_max] [get_full_name $pin] $sink]
    if {$inner && ![dict exists $visited [$inst getName]]} {
      dict set visited [$inst getName] 1
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend queue [$output getNet]
        }
      }
    }
  }
}
set slew_limit [dict get $slew_limits $corner]
if {[llength $slews] == 0} {
  puts "slew: no pins found on the clock network"
  set failed 1
} else {
  set slews [lsort -real -decreasing -index 0 $slews]
  set over 0
  set sinks_over 0
  set sink_worst 0.0
  foreach item $slews {
    lassign $item slew pin sink
    if {$sink} {
      set sink_worst [expr {max($sink_worst, $slew)}]
    }
    if {$slew > $slew_limit} {
      incr over
      incr sinks_over $sink
    }
  }
  lassign [lindex $slews 0] worst worst_pin
  puts [format "slew: %d clock network pins, worst %.0f ps, %d over the %.0f ps limit at %s  %s" \
    [llength $slews] [expr {$worst * 1e3}] $over [expr {$slew_limit * 1e3}] $corner [judge [expr {$over == 0}]]]
  puts [format "         clock pins of registers and memories: worst %.0f ps, %d over" [expr {$sink_worst * 1e3}] $sinks_over]
  foreach item [lrange $slews 0 4] {
    puts [format "         %4.0f ps  %s" [expr {[lindex $item 0] * 1e3}] [lindex $item 1]]
  }
}

if {$failed} {
  puts "clock_report: FAIL at $corner"
  exit 1
}
puts "clock_report: pass at $corner"
