source [file join [file dirname [info script]] corners.tcl]

report_figures finish
foreach scene $scenes {
  report_check_types -max_slew -max_capacitance -max_fanout -violators -scene $scene
}

# SRAM address and mask pins on the extracted wires, at every corner
if {!$routed || [lsort $corners] ne [lsort {ss tt ff}]} {
  error "finish: the SRAM pin check needs extracted wires at ss, tt and ff"
}
set sram_pins [sram_slew_pins]
if {[llength $sram_pins] == 0} {
  error "finish: no SRAM address or mask pins found"
}
set summaries {}
foreach corner $corners {
  set worst 0.0
  set over 0
  foreach iterm $sram_pins {
    set name [pin_name $iterm]
    with_output_to_variable text {report_slews -scene func_$corner -digits 4 [get_pins $name]}
    if {![regexp {\^ [0-9.]+:([0-9.]+) v [0-9.]+:([0-9.]+)} $text match rise fall]} {
      error "finish: no slew at $name in func_$corner"
    }
    set slew [expr {max($rise, $fall)}]
    set worst [expr {max($worst, $slew)}]
    if {$slew > $sram_pin_slew} {
      puts [format "finish: %s slew %.4f ns at %s" $name $slew $corner]
      incr over
    }
  }
  lappend summaries [format "finish: %d SRAM address and mask pins at %s, worst slew %.4f ns, %d over %.2f ns" \
    [llength $sram_pins] $corner $worst $over $sram_pin_slew]
}
puts [join $summaries \n]

# Pins over the limit do not stop the layout: make layout-sram-pins fails on this
# record instead, so the GDS and the other checks still build while it is open.
set record [open $::env(LAYOUT_OUT).sram_pins.txt w]
puts $record [join $summaries \n]
close $record

# Fill, then a fresh check of the rules
filler_placement $fill_cells
check_placement
save_stage
drt::check_drc -output_file $::env(LAYOUT_OUT).drc.rpt
set markers 0
set report [open $::env(LAYOUT_OUT).drc.rpt]
while {[gets $report line] >= 0} {
  if {[string match "violation type:*" [string trim $line]]} {
    incr markers
  }
}
close $report
puts "finish: $markers violations after fill"

# A net named as an instance makes its SPEF nodes read as that instance's
# pins, so other tools drop its wires. Such nets take a suffix.
set renamed 0
foreach net [$block getNets] {
  if {[$block findInst [$net getName]] ne "NULL"} {
    $net rename [$net getName]_net
    incr renamed
  }
}
puts "finish: $renamed nets renamed"

# Final database, netlist and wires
set final $::env(LAYOUT_FINAL)
write_db $final.odb
write_def $final.def
write_verilog $final.v
foreach corner $corners {
  extract_parasitics -ext_model_file [dict get $rc_rules $corner]
  write_spef $final.$corner.spef
}
