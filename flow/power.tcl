source [file join [file dirname [info script]] load.tcl]

# Supply nets
foreach {net pins} [list $power_net {VPWR VPB vccd1} $ground_net {VGND VNB vssd1}] {
  foreach pin $pins {
    add_global_connection -net $net -inst_pattern {.*} -pin_pattern "^${pin}\$" \
      [expr {$net eq $power_net ? "-power" : "-ground"}]
  }
}
global_connect
set_voltage_domain -name CORE -power $power_net -ground $ground_net

# Core grid: met4 straps stop at the macros, met5 straps cross them
define_pdn_grid -name core -voltage_domains CORE -pins met5
add_pdn_stripe -grid core -layer met1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer met4 -width $strap4_width -pitch $strap4_pitch -offset [expr {$strap4_pitch / 2}]
add_pdn_stripe -grid core -layer met5 -width $strap5_width -pitch $strap5_pitch -offset [expr {$strap5_pitch / 2}]
add_pdn_connect -grid core -layers {met1 met4}
add_pdn_connect -grid core -layers {met4 met5}

# SRAM supply pins on met4, reached from the met5 straps
define_pdn_grid -name sram -macro -default -voltage_domains CORE -halo $macro_halo -grid_over_boundary
add_pdn_connect -grid sram -layers {met4 met5}

pdngen
save_stage
