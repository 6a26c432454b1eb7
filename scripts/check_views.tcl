# Hand-off views read back in a plain timer, one corner a session
set view_dir $::env(VIEW_DIR)
set check_dir $::env(CHECK_DIR)
set corner $::env(CORNER)
set part $::env(PART)
set failed 0

proc judge {name ok detail} {
  puts [format "%s %s: %s" [expr {$ok ? "pass" : "FAIL"}] $name $detail]
  if {!$ok} {
    set ::failed 1
  }
}

# Kit files and limits
source [file join [file dirname [info script]] .. flow settings.tcl]
source $::env(BUDGETS)

proc matches {name patterns} {
  foreach pattern $patterns {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

# First matching entry with the key
proc port_limit {port key} {
  foreach {patterns fields} $::port_limits {
    if {[dict exists $fields $key] && [matches $port $patterns]} {
      return [dict get $fields $key]
    }
  }
  return ""
}

proc read_text {path} {
  set file [open $path]
  set text [read $file]
  close $file
  return $text
}

# Nominal conditions of a Liberty file
proc nominal_conditions {path} {
  set found {}
  foreach line [split [read_text $path] \n] {
    if {[regexp {^\s*nom_(process|voltage|temperature)\s*:\s*([-0-9.]+)} $line all name value]} {
      dict set found $name $value
    } elseif {[regexp {^\s*voltage_map\("?vccd1"?,\s*([0-9.]+)\)} $line all value]} {
      dict set found supply $value
    } elseif {[regexp {^\s*cell\s*\(} $line]} {
      break
    }
  }
  return $found
}

proc format_slack {slack} {
  if {$slack eq ""} {
    return none
  }
  return [format %+.3f $slack]
}

# Port delays of a constraint file
proc port_clocks {sdc} {
  set found [dict create]
  set file [open $sdc]
  while {[gets $file line] >= 0} {
    if {[regexp {^set_(input|output)_delay .*-clock \[get_clocks \{([^\}]+)\}\].* \[get_ports \{([^\}]+)\}\]$} \
        $line all kind clock port]} {
      dict set found $port [list $kind $clock]
    }
  }
  close $file
  return $found
}

# Worst slack at ports, empty if untimed
proc port_slack {ports kind delay} {
  set where [expr {$kind eq "input" ? "-from" : "-to"}]
  set worst ""
  foreach path [find_timing_paths $where $ports -path_delay $delay -group_path_count 1 -sort_by_slack] {
    set slack [get_property $path slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

# Budgeted ports by entry, direction and clock
proc budget_groups {ports clocks} {
  set groups {}
  foreach port $ports {
    set name [get_full_name $port]
    if {![dict exists $clocks $name]} {
      continue
    }
    lassign [dict get $clocks $name] kind clock
    set budget [port_limit $name $kind]
    if {$budget eq ""} {
      continue
    }
    foreach {patterns fields} $::port_limits {
      if {[dict exists $fields $kind] && [matches $name $patterns]} {
        dict lappend groups [list $patterns $kind $clock] $name
        break
      }
    }
  }
  return $groups
}

set clocks [port_clocks $view_dir/sts_combiner_func.sdc]

if {$part eq "netlist"} {
  set mode $::env(MODE)
  read_liberty $cell_lib_dir/[dict get $corner_libs $corner]
  foreach lib {sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib sky130_sram_1kbyte_1rw1r_32x256_8_TT_1p8V_25C.lib} {
    read_liberty $sram_dir/lib/$lib
  }
  read_verilog $view_dir/sts_combiner.v
  link_design sts_combiner
  read_spef $view_dir/sts_combiner_$corner.spef

  # The make rule fails on any message between these two lines.
  puts "check_views: reading the constraints"
  read_sdc $view_dir/sts_combiner_$mode.sdc
  puts "check_views: constraints read"

  # Wires of loaded nets
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set text [sta::redirect_string_end]
  set bare 0
  set loaded 0
  foreach line [split $text \n] {
    set name [string trim $line]
    if {$name eq "" || [string match Found* $name]} {
      continue
    }
    incr bare
    set pin [get_pins -quiet $name]
    if {$pin ne "" && [$pin net] ne "NULL" && \
        [llength [get_pins -quiet -of_objects [$pin net] -filter "direction == input"]] > 0} {
      incr loaded
      puts "check_views: $name drives a load but has no wires"
    }
  }
  judge "$mode $corner parasitics" [expr {$loaded == 0}] \
    "$bare drivers without wires, $loaded of them with a load"

  # The design is timed here, ahead of the arrivals asked for below: this
  # timer crashes on an arrival asked for before it has timed the design.
  set setup [worst_slack -max]
  set hold [worst_slack -min]
  judge "$mode $corner slack" [expr {$setup >= 0 && $hold >= 0}] [format \
    "setup %+.3f ns (TNS %.3f), hold %+.3f ns (TNS %.3f)" $setup [total_negative_slack -max] \
    $hold [total_negative_slack -min]]

  # Slack by budget, for the model part
  set record [open $check_dir/netlist_${mode}_$corner.tcl w]
  dict for {key names} [budget_groups [get_ports *] [port_clocks $view_dir/sts_combiner_$mode.sdc]] {
    lassign $key patterns kind clock
    set ports [get_ports $names]
    set late [port_slack $ports $kind max]
    set early [port_slack $ports $kind min]
    puts [format "check_views: %s %s %-8s %-6s on %-7s %3d ports, setup %s ns, hold %s ns" $mode $corner \
      $patterns $kind $clock [llength $names] [format_slack $late] [format_slack $early]]
    puts $record [list dict set port_slacks $key [list setup $late hold $early]]
  }
  set text [read_text $view_dir/sts_combiner_$mode.sdc]
  set references {}
  foreach {all clock pin} [regexp -all -inline -- {-clock \[get_clocks \{([^\}]+)\}\] [^\[]*-reference_pin \[get_pins \{([^\}]+)\}\]} $text] {
    if {[dict exists $references $clock]} {
      continue
    }
    set reference [get_pins $pin]
    set late [get_property $reference arrival_max_rise]
    set early [get_property $reference arrival_min_rise]
    dict set references $clock [list pin $pin late $late early $early]
    puts $record [list dict set references $clock [list pin $pin late $late early $early]]

    # Offset from the mean arrival. Memories and the divider flops are left
    # out, as the constraints leave them out of the mean.
    set sum 0.0
    set count 0
    foreach sink [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
      set cell [get_property [get_cells -of_objects $sink] ref_name]
      if {[string match sky130_sram_* $cell] || [string match $clock_divider_flops [get_full_name [get_cells -of_objects $sink]]] \
          || $clock ni [lmap other [get_property $sink clocks] {get_name $other}]} {
        continue
      }
      set sum [expr {$sum + ([get_property $sink arrival_max_rise] + [get_property $sink arrival_min_rise]) / 2.0}]
      incr count
    }
    set mean [expr {$sum / $count}]
    puts [format "check_views: %s %s %-7s reference %s, late %.3f ns, early %.3f ns, %+.3f ns from the mean of %d registers" \
      $mode $corner $clock $pin $late $early [expr {($late + $early) / 2.0 - $mean}] $count]
  }
  close $record
  judge "$mode $corner reference pins" [expr {[dict size $references] > 0}] \
    "[dict size $references] clocks with a reference pin in the constraints"
} elseif {$part eq "model"} {
  set port_slacks {}
  set references {}
  source $check_dir/netlist_func_$corner.tcl
  read_liberty $cell_lib_dir/[dict get $corner_libs $corner]
  read_liberty $view_dir/sts_combiner_$corner.lib

  # Corner conditions
  set kit [nominal_conditions $cell_lib_dir/[dict get $corner_libs $corner]]
  set view [nominal_conditions $view_dir/sts_combiner_$corner.lib]
  set same [expr {[dict size $kit] == 3 && [dict exists $view supply] && [dict get $view supply] == [dict get $kit voltage]}]
  foreach name {process voltage temperature} {
    if {![dict exists $kit $name] || ![dict exists $view $name] || [dict get $view $name] != [dict get $kit $name]} {
      set same 0
    }
  }
  judge "model $corner conditions" $same "view $view, cell library $kit"

  # Top around the view
  set cell [get_lib_cells */sts_combiner]
  set buses {}
  set scalars {}
  foreach pin [get_lib_pins -of_objects $cell] {
    set name [get_full_name $pin]
    set direction [get_property $pin direction]
    if {[regexp {^(.+)\[([0-9]+)\]$} $name all bus bit]} {
      dict lappend buses $bus $bit
    } elseif {$direction in {input output}} {
      dict set scalars $name $direction
    }
  }
  set declarations {}
  set connections {}
  foreach {name direction} $scalars {
    if {[dict exists $buses $name]} {
      set bits [lsort -integer [dict get $buses $name]]
      lappend declarations "  $direction \[[lindex $bits end]:[lindex $bits 0]\] $name;"
    } else {
      lappend declarations "  $direction $name;"
    }
    lappend connections ".$name\($name\)"
  }
  set wrapper [open $check_dir/model_top_$corner.v w]
  puts $wrapper "module model_top([join [dict keys $scalars] {, }]);"
  puts $wrapper [join $declarations \n]
  puts $wrapper "  sts_combiner u_block([join $connections {, }]);"
  puts $wrapper "endmodule"
  close $wrapper
  read_verilog $check_dir/model_top_$corner.v
  link_design model_top

  # Clocks of the limits
  foreach {name values} $clock_limits {
    if {[llength [get_ports -quiet $name]] == 0} {
      continue
    }
    create_clock -name $name -period [dict get $values period] [get_ports $name]
    set_clock_uncertainty -setup [dict get $values setup] [get_clocks $name]
    set_clock_uncertainty -hold [dict get $values hold] [get_clocks $name]
  }
  set_propagated_clock [all_clocks]

  # The view holds delays without the derates, which the upper level sets for
  # every cell as the constraints do here.
  foreach {all edge factor} [regexp -all -inline -line {^set_timing_derate -(early|late) ([0-9.]+)$} \
      [read_text $view_dir/sts_combiner_func.sdc]] {
    set_timing_derate -$edge $factor
    puts "check_views: derate $edge $factor on the block"
  }

  foreach port [get_ports *] {
    set name [get_full_name $port]
    set driver [port_limit $name driver]
    if {$driver ne "" && [get_property $port direction] eq "input"} {
      set_driving_cell -lib_cell $driver [get_ports $name]
    }
    set load [port_limit $name load]
    if {$load ne "" && [get_property $port direction] eq "output"} {
      set_load $load [get_ports $name]
    }
  }

  # Budgets count from the clock's arrival at the reference register, late
  # for setup and early for hold, as the constraints' reference pins do.
  set budgets {}
  set groups [budget_groups [get_ports *] $clocks]
  if {[dict size $groups] == 0} {
    judge "model $corner budgets" 0 "no port of the limits has a delay in the constraints"
  }
  dict for {key names} $groups {
    lassign $key patterns kind clock
    lassign [port_limit [lindex $names 0] $kind] unit low high
    if {$unit eq "pct"} {
      set period [dict get $clock_limits $clock period]
      set low [expr {$low * $period / 100.0}]
      set high [expr {$high * $period / 100.0}]
    }
    set late [dict get $references $clock late]
    set early [dict get $references $clock early]
    set ports [get_ports $names]
    if {$kind eq "input"} {
      set_input_delay -clock $clock -max [expr {$late + $high}] $ports
      set_input_delay -clock $clock -min [expr {$early + $low}] $ports
    } else {
      set_output_delay -clock $clock -max [expr {$high - $late}] $ports
      set_output_delay -clock $clock -min [expr {$low - $early}] $ports
    }
    dict set budgets $key [list $low $high [llength $names]]
  }

  # Budgets against the view and the netlist. A view that times a port
  # better than the netlist hides that much at the upper level.
  set agreement 0.05
  puts [format "%-10s %-6s %-7s %5s %11s %11s %10s %10s %11s %11s" ports kind clock count budget_ns \
    allowed_ns setup_ns hold_ns netlist_set netlist_hold]
  dict for {key values} $budgets {
    lassign $key patterns kind clock
    lassign $values low high count
    set ports [get_ports [dict get $groups $key]]
    set setup [port_slack $ports $kind max]
    set hold [port_slack $ports $kind min]
    set netlist [expr {[dict exists $port_slacks $key] ? [dict get $port_slacks $key] : {setup {} hold {}}}]
    set allowed none
    if {$setup ne ""} {
      set allowed [format %.3f [expr {$high + $setup}]]
    }
    puts [format "%-10s %-6s %-7s %5d %5.2f-%-5.2f %11s %10s %10s %11s %11s" $patterns $kind $clock $count \
      $low $high $allowed [format_slack $setup] [format_slack $hold] \
      [format_slack [dict get $netlist setup]] [format_slack [dict get $netlist hold]]]
    # Untimed in both
    if {$setup eq "" && $hold eq "" && [dict get $netlist setup] eq "" && [dict get $netlist hold] eq ""} {
      puts "check_views: $patterns $kind on $clock is timed in neither the netlist nor the model in this mode"
      continue
    }
    judge "model $corner $patterns $kind" [expr {$setup ne "" && $hold ne "" && $setup >= 0 && $hold >= 0}] \
      [format "budget %.2f ns against %s, setup %s, hold %s" $high $clock [format_slack $setup] [format_slack $hold]]

    # On the fixed budgets the view must not time better than the netlist.
    # Scan ports reach registers of the divided clocks, whose larger
    # uncertainty the view cannot carry, so they are only listed.
    if {[lindex [port_limit [lindex [dict get $groups $key] 0] $kind] 0] eq "ns"} {
      set gaps {}
      foreach check {setup hold} value [list $setup $hold] {
        set reference [dict get $netlist $check]
        if {$value ne "" && $reference ne ""} {
          lappend gaps [expr {$value - $reference}]
        }
      }
      set gain none
      if {[llength $gaps] > 0} {
        set gain [format %+.3f [tcl::mathfunc::max {*}$gaps]]
      }
      judge "model $corner $patterns $kind against the netlist" \
        [expr {[llength $gaps] == 2 && $gain <= $agreement}] \
        "slack of the view less the netlist's at most $gain ns, limit $agreement ns"
    }
  }
  foreach key [dict keys $port_slacks] {
    if {![dict exists $budgets $key]} {
      judge "model $corner [lindex $key 0] [lindex $key 1]" 0 "timed in the netlist, but no such port in the model"
    }
  }
} else {
  judge "part $part" 0 "PART must be netlist or model"
}

if {$failed} {
  puts "check_views: FAIL at $corner"
  exit 1
}
puts "check_views: pass at $corner"
