# gatesyn script: sts_combiner at ss_100C_1v60
# gatesyn tools/synth.tcl NETLIST STAGES REPORTS THREADS SDC RTL...

set rtl [lassign $argv netlist stages reports threads sdc]
set_thread_count $threads
file mkdir $reports

# Libraries, macros last
set kit $::env(PDK_ROOT)/sky130A/libs.ref
set platform $::env(FLOW_HOME)/platforms/sky130hd
read_liberty $kit/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
read_liberty $kit/sky130_sram_macros/lib/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib
read_liberty $kit/sky130_sram_macros/lib/sky130_sram_1kbyte_1rw1r_32x256_8_TT_1p8V_25C.lib
read_lef -tech $platform/lef/sky130_fd_sc_hd.tlef
read_lef -library $platform/lef/sky130_fd_sc_hd_merged.lef

# Cells the layout must not meet. Scan flops come only from the swap after the floorplan,
# so synthesis may not use them as enable flops.
set_dont_use {sky130_fd_sc_hd__probe_* sky130_fd_sc_hd__probec_* sky130_fd_sc_hd__lpflow_*
              sky130_fd_sc_hd__sdf* sky130_fd_sc_hd__sedf*}

# Design
read_rtl -top sts_combiner {*}$rtl
set_keep_hierarchy {receiver tracker combiner ahb_slave config_receiver status_sender}
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers
read_sdc -read_dir /opt/signoff $sdc

# Synthesis builds just fast enough for its clock, so it aims with a late cell derate 5% over
# sign-off's to leave layout some room.
set_timing_derate -late -cell_delay 1.10

synthesize -stages $stages

# Reports
report_results > $reports/results.txt
report_estimate > $reports/estimate.txt
report_cell_usage > $reports/cells_by_module.txt
file delete $reports/clocks.txt
foreach clock {clk_cir clk_rot clk_trk hclk} {
    report_checks -to [get_clocks $clock] -path_count 3 -format end >> $reports/clocks.txt
}

# Cells and area by top-level instance
set units {}
set area {}
foreach cell [get_cells *] {
    set unit [lindex [split [get_full_name $cell] ./] 0]
    if {![string match u_* $unit]} {
        set unit (top)
    }
    if {![dict exists $units $unit]} {
        dict set units $unit 0
        dict set area $unit 0.0
    }
    dict incr units $unit
    dict set area $unit [expr {[dict get $area $unit] + [get_property $cell area]}]
}
set total_cells 0
set total_area 0.0
set out [open $reports/units.txt w]
puts $out [format "%-16s %8s %12s" unit cells area_um2]
foreach unit [lsort [dict keys $units]] {
    set cells [dict get $units $unit]
    set unit_area [dict get $area $unit]
    puts $out [format "%-16s %8d %12.1f" $unit $cells $unit_area]
    incr total_cells $cells
    set total_area [expr {$total_area + $unit_area}]
}
puts $out [format "%-16s %8d %12.1f" total $total_cells $total_area]
close $out

write_netlist -flat -paths $netlist
