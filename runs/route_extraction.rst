Timing on extracted wires
=========================

Repair runs on global-route estimates made with the kit's max extraction rules
for every corner. After detailed routing the same layout, extracted with each
corner's own rules, lost 2.5 ns of setup at ss on one stream input::

  cir_data[11] (in)                            8.88
  rebuffer354/Y (sky130_fd_sc_hd__inv_2)   0.36 pF  2.52 slew   10.71
  rebuffer355/Y (sky130_fd_sc_hd__inv_1)   0.34 pF  2.98 slew   14.23
  u_receiver.u_write_formatter.in_data[11]$_DFF_PN0_/D          15.57
                                                      -1.48   slack (VIOLATED)

The estimate had the pin wire short. Hold at ff also came out 0.02 ns under
the margin. We added the stage ``14_eco``, which reads the router's
SPEF for each corner, repairs design limits, setup and hold, and routes the
changed nets again.

Reading the SPEF with ``read_spef -corner`` did not reach scenes defined with
``define_scene``. Those scenes were timed without wires, with clock arrivals of
2.55 ns in place of 3.43 ns, and looked better than they were. The SPEF files
are now read by name and given to each scene.

====================== ==================== ====================
func_ss figure         before ECO           after ECO
====================== ==================== ====================
setup WNS              +0.086 ns            +1.106 ns
hold WNS (func_ff)     +0.097 ns            +0.171 ns
hold buffers added     -                    443
router violations      0                    0
cell area              424,201 um2          426,527 um2
====================== ==================== ====================

The figures are from the current run (``build/layout/14_eco.log`` and
``15_finish.log``). In the trial run above, the worst ss setup slack went from
-1.483 ns before the ECO to +1.206 ns after it.
