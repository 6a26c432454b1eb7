# Clock insertion, skew and alignment of a placed or routed layout at one corner
set ::clock_tree_built 1
source [file join [file dirname [info script]] .. flow load.tcl]

set_propagated_clock [all_clocks]
estimate_parasitics -placement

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

# Every register and memory pin of the related clocks counts, a superset of
# the pins on paths among them, so the spread bounds every such path.
if {[llength $related] == 0} {
  puts "alignment: no sinks of [dict keys $limits]"
  set failed 1
} else {
  set sorted [lsort -real -index 0 $related]
  set spread [expr {[lindex $sorted end 0] - [lindex $sorted 0 0]}]
  puts [format "alignment: %d sinks of %s within %.3f ns (limit %.1f, target %.1f)  %s" \
    [llength $sorted] [join [dict keys $limits] /] $spread $alignment_limit $alignment_target \
    [judge [expr {$spread <= $alignment_limit}]]]
}

if {$failed} {
  puts "clock_report: FAIL at $corner"
  exit 1
}
puts "clock_report: pass at $corner"
