# Every corner and the previous stage, for repair and routing
source [file join [file dirname [info script]] settings.tcl]

# Repair and routing
set hold_margin 0.12
set slew_margin 10
set cap_margin 10
set scan_delay_cell sky130_fd_sc_hd__dlygate4sd3_1
set pad_setup_reserve 2.0
set diode_cell sky130_fd_sc_hd__diode_2
set antenna_margin 30
set macro_gate_area 0.06
set route_bottom_layer met1
set route_top_layer met4
set fill_cells {sky130_fd_sc_hd__fill_8 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1}

# SRAM address and mask pins, held to the kit's limit
set sram_pin_slew 0.04
set sram_pin_driver sky130_fd_sc_hd__clkinv_16
set sram_pin_reach 20.0
set sram_pin_feed sky130_fd_sc_hd__buf_12

foreach lef $lef_files {
  read_lef $lef
}
set corners [expr {[info exists ::env(CORNERS)] ? $::env(CORNERS) : "ss tt ff"}]
define_corners {*}$corners
foreach corner $corners {
  foreach lib [dict get $corner_libs $corner] {
    read_liberty -corner $corner $cell_lib_dir/$lib
  }
  foreach lib $macro_libs {
    read_liberty -corner $corner $lib
  }
}
read_db $::env(LAYOUT_IN)

# Functional and scan shift constraints, each timed at every corner. Port
# budgets count from the built tree.
set ::clock_tree_built 1
set modes [list func $::env(SDC)]
if {[info exists ::env(SCAN_SDC)] && $::env(SCAN_SDC) ne ""} {
  lappend modes scan $::env(SCAN_SDC)
}

# A routed stage hands on its extracted wires, one SPEF for each corner.
set routed [expr {[info exists ::env(LAYOUT_SPEF)] && $::env(LAYOUT_SPEF) ne ""}]
if {$routed} {
  foreach corner $corners {
    read_spef -name $corner $::env(LAYOUT_SPEF).$corner.spef
  }
}
set scenes {}
foreach {mode sdc} $modes {
  read_sdc -mode $mode $sdc
  set_mode $mode
  set_propagated_clock [all_clocks]
  foreach corner $corners {
    set libs [lmap lib [dict get $corner_libs $corner] {file join $cell_lib_dir $lib}]
    set parasitics [expr {$routed ? [list -spef $corner] : {}}]
    define_scene ${mode}_$corner -mode $mode -liberty [concat $libs $macro_libs] {*}$parasitics
    lappend scenes ${mode}_$corner
  }
}
set_scene func_[lindex $corners 0]

# Estimates follow the kit's extraction rules for the slow corner. Each
# corner's own rules are used once the wires are drawn and extracted.
set rc_rules_dir $::env(PDK_ROOT)/sky130A/libs.tech/openlane
dict set rc_rules ss $rc_rules_dir/rules.openrcx.sky130A.max.calibre
dict set rc_rules tt $rc_rules_dir/rules.openrcx.sky130A.nom.calibre
dict set rc_rules ff $rc_rules_dir/rules.openrcx.sky130A.min.calibre
source $platform/setRC.tcl
set_extraction_rules_file [dict get $rc_rules [lindex $corners 0]]

set_dont_use $dont_use
set route_threads [expr {min(8, [info exists ::env(THREADS)] ? $::env(THREADS) : 8)}]
set_thread_count $route_threads
set_routing_layers -signal $signal_layers -clock $clock_layers
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Cells added by a stage join the supplies before it is saved.
proc save_stage {} {
  if {[llength [$::block getGlobalConnects]] > 0} {
    global_connect
  }
  write_db $::env(LAYOUT_OUT).odb
  write_def $::env(LAYOUT_OUT).def
}

proc um {value} {
  return [expr {double($value) / $::dbu}]
}

# The clock tree keeps its balance. Every cell that carries a clock, from the
# ports through the dividers, muxes, gates and tree cells, is held as the tree
# stage left it, with the nets that it drives.
proc is_clock_input {iterm} {
  set master [[$iterm getInst] getMaster]
  set cell [$master getName]
  set pin [[$iterm getMTerm] getName]
  if {[regexp {__(clkbuf|buf|clkinv|inv|clkdlybuf4s[0-9]+|dlygate4sd[0-9]|dlymetal6s[0-9]s)_} $cell]} {
    return [expr {$pin eq "A"}]
  }
  if {[regexp {__mux2i?_} $cell]} {
    return [expr {$pin in {A0 A1}}]
  }
  if {[regexp {__s?dlclkp_} $cell]} {
    return [expr {$pin eq "CLK"}]
  }
  foreach pattern $::clock_divider_flops {
    if {[string match $pattern [[$iterm getInst] getName]]} {
      return [expr {$pin eq "CLK"}]
    }
  }
  return 0
}

proc hold_clock_tree {} {
  set queue {}
  foreach port {clk_cir hclk} {
    lappend queue [[$::block findBTerm $port] getNet]
  }
  set held [dict create]
  set nets 0
  while {[llength $queue] > 0} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    set_dont_touch [get_nets [$net getName]]
    incr nets
    # A divider output carries its clock into the root mux alone.
    set divider 0
    foreach pattern $::clock_divider_flops {
      set driver [$net getFirstOutput]
      if {$driver ne "NULL" && [string match $pattern [[$driver getInst] getName]]} {
        set divider 1
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal] || ![is_clock_input $iterm]} {
        continue
      }
      if {$divider && ![regexp {__mux2i?_} [[[$iterm getInst] getMaster] getName]]} {
        continue
      }
      set inst [$iterm getInst]
      if {[dict exists $held [$inst getName]]} {
        continue
      }
      dict set held [$inst getName] 1
      set_dont_touch [get_cells [$inst getName]]
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend queue [$output getNet]
        }
      }
    }
  }
  return "[dict size $held] cells, $nets nets"
}

# Worst slacks and cell area, one line for each scene
proc report_figures {stage} {
  foreach scene $::scenes {
    puts [format "%s: %s setup WNS %.3f ns TNS %.3f ns, hold WNS %.3f ns TNS %.3f ns" $stage $scene \
      [worst_slack -max -scene $scene] [total_negative_slack -max -scene $scene] \
      [worst_slack -min -scene $scene] [total_negative_slack -min -scene $scene]]
  }
  set area 0.0
  foreach inst [$::block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] in {CORE CORE_ANTENNACELL}} {
      set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
    }
  }
  puts [format "%s: cell area %.0f um2, %d instances" $stage $area [llength [$::block getInsts]]]
}

# Hold misses that repair leaves, such as a scan chain leaving a divider at the
# trunk for a leaf 3 ns later, get delay cells in front of the pin until they
# meet the margin at every corner.
proc pad_hold {stage} {
  set padded 0
  for {set round 0} {$round < 40} {incr round} {
    set worst {}
    foreach scene $::scenes {
      foreach path [find_timing_paths -path_delay min -scene $scene -sort_by_slack -group_path_count 1] {
        set slack [get_property $path slack]
        if {$slack < $::hold_margin && ($worst eq "" || $slack < [lindex $worst 0])} {
          set worst [list $slack [get_property $path endpoint] $scene]
        }
      }
    }
    if {$worst eq ""} {
      break
    }
    lassign $worst slack pin scene
    set name [get_full_name $pin]
    set setup 1e9
    foreach other $::scenes {
      foreach path [find_timing_paths -path_delay max -to $pin -scene $other] {
        set setup [expr {min($setup, [get_property $path slack])}]
      }
    }
    if {$setup < $::pad_setup_reserve} {
      puts "$stage: $name misses hold by [format %.3f $slack] ns in $scene, setup slack [format %.3f $setup] ns, not padded"
      break
    }
    set inst [$::block findInst [get_full_name [get_cells -of_objects $pin]]]
    lassign [$inst getLocation] x y
    insert_buffer -buffer_cell $::scan_delay_cell -load_pins $pin -location [list [um $x] [um $y]] \
      -buffer_name hold_pad -net_name hold_pad_net
    puts [format "%s: delay cell before %s, hold %.3f ns in %s" $stage $name $slack $scene]
    incr padded
  }
  return $padded
}

# scan_en and test_mode are constants in both modes, so the timer leaves their
# buffer trees out of its slew checks, which sign-off does not. Design repair
# sees them free, and the constants then return as the constraints set them.
set test_constants {func {test_mode 0 scan_en 0} scan {test_mode 1 scan_en 1}}
proc repair_design_free {} {
  foreach {mode sdc} $::modes {
    set_mode $mode
    unset_case_analysis [get_ports [dict keys [dict get $::test_constants $mode]]]
  }
  repair_design -case_ports -slew_margin $::slew_margin -cap_margin $::cap_margin
  foreach {mode sdc} $::modes {
    set_mode $mode
    dict for {port value} [dict get $::test_constants $mode] {
      set_case_analysis $value [get_ports $port]
    }
  }
  set_scene [lindex $::scenes 0]
}

# Address and mask pins of every macro that a logic cell drives. Pins tied by a
# constant cell never switch and are left out.
proc sram_slew_pins {} {
  set pins {}
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] getType] ne "BLOCK"} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {![regexp {^(addr0|addr1|wmask0)\[} [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} {
        continue
      }
      set driver [[$iterm getNet] getFirstOutput]
      if {$driver ne "NULL" && ![string match *__conb_* [[[$driver getInst] getMaster] getName]]} {
        lappend pins $iterm
      }
    }
  }
  return $pins
}

proc pin_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}
