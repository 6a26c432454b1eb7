Repair of both modes in one session
===================================

The first routed layout repaired functional timing in one session and scan
shift hold in a second session that read only ``constraints/scan.sdc``. In
scan shift ``hclk`` and ``clk_cir`` are timed as one 50 ns clock pair, so every
D pin that the configuration snapshot reaches from the AHB registers missed
hold by up to 1.3 ns at ss. Hold repair padded those pins with delay cells,
and the scan session could not see the 12 ns ``set_max_delay`` that the
functional constraints put on the same crossing::

  Startpoint: u_ahb.cfg_data[1]$_DFFE_PN0P_ (clocked by hclk)
  Endpoint: u_receiver.u_sequencer.snapshot[89]$_DFFE_PN0P_ (clocked by clk_cir)
  Path Group: path delay
     1.21   10.55 v hold6323/X (sky130_fd_sc_hd__dlygate4sd3_1)
     1.23   11.78 v hold6324/X (sky130_fd_sc_hd__dlygate4sd3_1)
     1.26   13.04 v hold6325/X (sky130_fd_sc_hd__dlygate4sd3_1)
     1.26   14.31 v hold6867/X (sky130_fd_sc_hd__dlygate4sd3_1)
                 -2.95   slack (VIOLATED)

We now load both constraint files as two modes, each with a scene at every
corner, so one repair sees all of them and places hold cells only where no
scene loses setup (``flow/corners.tcl``).

A second miss came from the scan chain itself: the clk_trk divider flip-flop
sits on the trunk (0.38 ns) and feeds the scan input of a lane register on a
leaf (3.76 ns). Its output is a held clock net, so repair could not pad it. A
delay cell beside the divider now takes the scan branch, and any miss that
repair leaves gets delay cells in front of the pin while setup keeps 2 ns.

======================== =============================== ===========================
figure                   separate scan session           both modes together
======================== =============================== ===========================
ss setup WNS             -2.953 ns (TNS -299.4 ns)       +1.106 ns
hold WNS, worst scene    +0.101 ns (ff)                  +0.171 ns (func_ff)
router violations        0                               0
cell area                422,909 um2                     426,527 um2
======================== =============================== ===========================

The right-hand column is the stage ``15_finish`` on extracted wires. The left
figures came from the older loader with one corner per SPEF and no scan scene.
