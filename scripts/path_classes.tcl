# Setup paths at ss under PATH_SLACK ns (0, the failing ones, unless set), one per endpoint,
# sorted into classes by launch and capture clock, start and end unit, logic or wire (at least
# half the path's cells are buffers or inverters), and crossing or port. Reads LAYOUT_IN with SDC;
# with LAYOUT_SPEF the extracted wires of the slow corner, else the placement estimate.
# Writes a table to PATH_CLASSES (one row per class) and each path to PATH_CLASSES.paths.

set ::clock_tree_built [expr {[info exists ::env(LAYOUT_TREE)] && $::env(LAYOUT_TREE)}]
source [file join [file dirname [info script]] .. flow load.tcl]

if {[info exists ::env(LAYOUT_SPEF)] && $::env(LAYOUT_SPEF) ne ""} {
  read_spef $::env(LAYOUT_SPEF)
} else {
  set_wire_rc -signal -layer met2
  set_wire_rc -clock -layer met4
  estimate_parasitics -placement
}
if {$::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

proc unit_of {name} {
  set top [lindex [split $name ./] 0]
  if {[string match u_* $top]} {
    return $top
  }
  return port
}

# Each endpoint's worst path under the slack bound
set slack_bound [expr {[info exists ::env(PATH_SLACK)] ? $::env(PATH_SLACK) : 0.0}]
set paths [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max $slack_bound]
set classes [dict create]
set detail [open $::env(PATH_CLASSES).paths w]
foreach path $paths {
  set slack [get_property $path slack]
  set start [get_full_name [get_property $path startpoint]]
  set end [get_full_name [get_property $path endpoint]]
  set launch [get_full_name [get_property $path startpoint_clock]]
  set capture [get_full_name [get_property $path endpoint_clock]]

  # Cells along the data path, and how many of them only buffer a wire
  set cells 0
  set buffers 0
  set net_delay 0.0
  set cell_delay 0.0
  set previous ""
  set previous_arrival 0.0
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    set arrival [get_property $point arrival]
    if {$previous ne ""} {
      set step [expr {$arrival - $previous_arrival}]
      if {[get_property $pin direction] eq "input"} {
        set net_delay [expr {$net_delay + $step}]
      } else {
        set cell_delay [expr {$cell_delay + $step}]
        incr cells
        if {[regexp {__(buf|inv|clkbuf|clkinv|dly)} [get_property [get_cells -of_objects $pin] ref_name]]} {
          incr buffers
        }
      }
    }
    set previous $pin
    set previous_arrival $arrival
  }
  set kind [expr {2 * $buffers >= $cells ? "wire" : "logic"}]
  if {$launch ne $capture && ($launch eq "hclk" || $capture eq "hclk")} {
    set kind crossing
  } elseif {[unit_of $start] eq "port" || [unit_of $end] eq "port"} {
    set kind port
  }
  set key [list $launch $capture [unit_of $start] [unit_of $end] $kind]
  if {[dict exists $classes $key]} {
    lassign [dict get $classes $key] count worst depth example
    incr count
    if {$slack < $worst} {
      set worst $slack
      set depth $cells
      set example "$start -> $end"
    }
    dict set classes $key [list $count $worst $depth $example]
  } else {
    dict set classes $key [list 1 $slack $cells "$start -> $end"]
  }
  puts $detail [format "%8.3f %-7s %-7s %3d cells %3d buffers %6.2f ns on wires %-8s %s -> %s" $slack $launch \
    $capture $cells $buffers $net_delay $kind $start $end]
}
close $detail

set out [open $::env(PATH_CLASSES) w]
puts $out [format "%-7s %-7s %-14s %-14s %-8s %6s %8s %6s  %s" launch capture from to class paths worst cells "worst path"]
foreach key [lsort -command {apply {{a b} {
    expr {[lindex [dict get $::classes $a] 1] < [lindex [dict get $::classes $b] 1] ? -1 : 1}}}} [dict keys $classes]] {
  lassign $key launch capture from to kind
  lassign [dict get $classes $key] count worst depth example
  puts $out [format "%-7s %-7s %-14s %-14s %-8s %6d %8.3f %6d  %s" $launch $capture $from $to $kind $count $worst \
    $depth $example]
}
close $out
puts "path_classes: [llength $paths] endpoints under $slack_bound ns in [dict size $classes] classes"
