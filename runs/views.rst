Hand-off views read back
========================

We built the hand-off views from a copy of the routed layout of commit
06317f5, the layout of the whole sign-off in ``runs/signoff_final.rst``, and
read each one back as the top would. The copy sat in ``build/handoff/`` with
the layout stages held back (``make BUILD=build/handoff -o .../15_finish.odb
-o .../final.gds``), and ``make views``, ``make views-check`` and ``make
views-check-case`` each took about 20 s on 4 threads. The clock tree and the
SRAM pin drivers are being reworked, so these figures belong to that layout,
and the release runs the same three targets on its own.

Cause and fix
-------------

The delivered constraints were copies of ``constraints/func.sdc`` and
``constraints/scan.sdc``. Both source the sign-off installation's procedure for
their port delays, and ``func.sdc`` reads an environment variable of the
layout flow, so neither loaded in a timer that has only the views. The timer now
writes each mode from the routed layout after reading the signed-off file with
the tree built. A first try with ss and ff loaded named the ss library on
every driving cell, which a timer holding only the ff library refused::

  Error 115: sts_combiner_func.sdc line 470, library 'sky130_fd_sc_hd__ss_100C_1v60' not found.

The constraints are therefore written with ss alone. Each port delay keeps the
register that the procedure found nearest the mean clock arrival at ss.

The Liberty views stated 1.8 V and 25 C at both corners, an SRAM view's
conditions. They now state their corner's, as its cell library does, and the
check fails on the earlier ss view::

  FAIL model ss conditions: view process 1.0 temperature 25.0 voltage 1.80 supply 1.80,
    cell library process 1.0000000000 temperature 100.00000000 voltage 1.6000000000

The first model check read the Liberty view with no derate and found the
outputs better than the flat netlist by 0.22 ns (``res_*``) and 0.31 ns (AHB)
at ss. The view holds the block's delays without the constraints' 5% derate.
With that derate set on the block, as a top sets it on every cell, the view
and the netlist agree within 0.02 ns, so the check now takes the derate from
the delivered constraints and fails where the view times a port more than
0.05 ns better than the netlist.

The earlier abstract was 21.9 MB. It held 486,000 obstruction rectangles on
the wells, only the block's own shapes, merged, on li1 to met4, and met5
closed over the strap span alone, so a top could route through the block. The
LEF check fails on it::

  FAIL obstructions: 495218 shapes, 0 outside the die, routing layers open over the core: li1 met1 met2 met3 met4 met5

The abstract now closes every layer in use over the whole die, in 71 kB and 8
rectangles.

``make views`` now also writes the alignment listings, and the picture target
draws the routed ``final.def`` at 800 by 573 px with the ten memories
named. The viewer draws labels only in its own mode (``GUI-0001 Command
add_label is not usable in non-GUI mode``), and in that mode it wrote no image
until the area was given (``GUI-0078 Failed to write image``).

Results
-------

The flat netlist with the SPEF and the delivered constraints, in OpenSTA with
the kit's Liberty files, against the sign-off of the same layout:

============ ============= ================ ============ ===============
mode, corner setup (views) setup (sign-off) hold (views) hold (sign-off)
============ ============= ================ ============ ===============
func, ss     +1.155 ns     +1.190 ns        +0.591 ns    +0.570 ns
func, ff     +4.311 ns     +4.290 ns        +0.161 ns    +0.160 ns
scan, ss     +7.837 ns     +8.288 ns        +0.622 ns    +0.664 ns
scan, ff     +22.209 ns    +22.146 ns       +0.161 ns    +0.160 ns
============ ============= ================ ============ ===============

Neither constraint file gave a message while it was read, at either corner.
Sign-off extracts its own parasitics. The largest gap, 0.45 ns in scan at ss,
comes from our worst path, the 40 ns carry chain into
``u_tracker.u_rotator.u_cordic.y[15]``, whose data arrives at 43.71 ns on the
delivered SPEF and at 43.25 ns on sign-off's.
The worst setup path (the ``hclk`` to ``clk_cir`` bound of 12 ns) and the worst
hold path (a pair of ``clk_cir`` registers) pass through no memory. 166
drivers have no wires in the SPEF, and none of them drives a load.

The reference registers of the delivered constraints, with their distance
from the mean arrival of the clock's registers:

=========== ============================================ ========= ========= =========
clock       register                                     ss        ff        registers
=========== ============================================ ========= ========= =========
``clk_cir`` ``u_receiver.u_write_formatter.in_data[9]``  -0.016 ns -0.013 ns 1,124
``hclk``    ``u_ahb.back_gain[0]``                       0.000 ns  0.000 ns  410
=========== ============================================ ========= ========= =========

Sign-off's own ss session chose ``u_receiver.u_feature_unit.tap_delay[3][6]``
for ``clk_cir``, whose late arrival is 3.385 ns against 3.395 ns for ours.

Each Liberty view in OpenSTA, inside a top of its own with the clocks at the
specification's periods and uncertainties, the budgets of the limits counted
from the reference register's arrival, and the constraints' derate. The
largest delay is the budget plus the setup slack, the most that the top may
use. The last column is the view's slack less the netlist's, at ss and ff:

========================= ======= ============== ============== ===============
ports                     budget  largest at ss  largest at ff  view - netlist
========================= ======= ============== ============== ===============
``cir_*`` inputs          5.4 ns  9.431 ns       10.943 ns      -0.020, -0.006
``res_ready``             5.4 ns  6.610 ns       10.091 ns      -0.020, -0.006
``res_*`` outputs         4.8 ns  9.831 ns       11.041 ns      -0.019, -0.006
AHB inputs                13.0 ns 20.843 ns      24.047 ns      +0.006, -0.001
AHB outputs and ``irq``   13.0 ns 19.792 ns      23.537 ns      +0.006, +0.001
========================= ======= ============== ============== ===============

Hold holds at every port with the budgets' zero minimum, by +0.596 ns at ss
and +0.181 ns at ff at the worst (``cir_*``). The scan ports pass too, but
there the view is 0.89 ns better than the netlist at ss (+3.498 against
+2.606 ns on ``scan_in``), because ``scan_in`` reaches registers of the
divided clocks, whose setup uncertainty of up to 1.44 ns the view cannot
carry. They are listed and not held to the 0.05 ns.

The LEF in OpenROAD against the floorplan settings, and the GDS in KLayout
against the LEF and the netlist::

  pass outline: class BLOCK, size 3023.58 x 2167.84 um, die of the frozen core 3023.58 x 2167.84 um
  pass signal pins: 171 pins, 0 off the side or layer of the settings (met3 west and east, met2 north and south) ...
  pass antenna areas: 170 of 171 signal pins carry a gate or diffusion area, unread inputs without one: {htrans[0]}
  pass supply vccd1: POWER, 39 shapes, 0 off met5 or outside the core
  pass obstructions: 8 shapes, 0 outside the die, routing layers open over the core: none
  pass cells drawn: 535 cells under the top, 0 empty
  pass instances: 485619 placed, 485619 in the netlist, 10 memories, 0 cells whose counts differ
  pass pins: 173 LEF pins (171 signal), 249 shapes, 0 not drawn as metal and pin, 0 without a label

The alignment listings hold 6,895 launch and capture pairs at ss and 7,323 at
ff, from 28,293 paths, with the worst gap 0.460 ns at ss
(``u_combiner.u_counters.out_sat[14]`` on ``clk_rot`` to
``u_status_tx.status_data[48]`` on ``clk_cir``) and 0.104 ns at ff, against
the limit of 0.5 ns. 112 endpoints reached the 200 paths that the report
follows for each. All 20 memory clock pins are listed. At ss each bank's
``clk0`` pin is in 41 pairs, and the ``clk1`` pins and both ports of the
feature and state memories are in none, since their paths stay within one
clock.

The scan chains traced in ``final.def`` by ``scripts/scan_chains.py`` hold 747
flops each in chains 0 to 5, 748 in chain 6 and 410 in chain 7.

Bad inputs
----------

``make views-check-case`` raises both 5.4 ns input budgets of the limits to
10.5 ns, and writes a copy of the LEF with ``cir_valid`` on met4 and met5 left
open. Every check fails where it must::

  FAIL model ss cir_* input: budget 10.50 ns against clk_cir, setup -1.069, hold +0.596
  FAIL model ss res_* input: budget 10.50 ns against clk_cir, setup -3.890, hold +1.192
  FAIL signal pins: 171 pins, 1 off the side or layer of the settings ...
  FAIL obstructions: 7 shapes, 0 outside the die, routing layers open over the core: met5
  FAIL pins: 173 LEF pins (171 signal), 249 shapes, 2 not drawn as metal and pin, 1 without a label

What is open
------------

Paths through the memories and the memory clock-pin arrivals in the listings
rest on the SRAMs' typical-only model with a 10% derate, so they are
estimates. The listings are taken whatever the clock report's verdicts, and
at ss that report still fails its own slew check inside the tree, which
``signoff/pending`` lists. Nothing was placed, routed or timed at a top with
these views, and no DRC or LVS used the abstract. The GDS is a copy of the
signed-off ``final.gds`` and was not checked again by DRC here. The released
layout has not yet been through these targets.
