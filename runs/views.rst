Hand-off views read back
========================

We built the hand-off views from the release layout of commit 0cdb651 and read
each one back as the top would. The run was made in a clean checkout of that
commit whose layout was complete, with the layout stages held back::

  make -o build/layout/15_finish.odb -o build/layout/final.gds \
    views views-check views-check-case layout-picture VIEW_THREADS=4

All four targets passed and took 82 s together. A dry run of the same targets
without ``-o`` lists every layout stage, because each stage's checksum file has
a forced prerequisite and a dry run cannot see that the checksum is unchanged.
We compared the checksums by hand first, and every stage from the floorplan to
the finish matched, with each database newer than its checksum.

Cause and fix
-------------

The first delivered constraints were copies of ``constraints/func.sdc`` and
``constraints/scan.sdc``, which need a procedure of the sign-off installation
and an environment variable of the layout flow, so they did not load in a
plain timer. The timer now writes both modes from the routed layout at ss, and
each port delay names the register that was found nearest the mean clock
arrival. The Liberty views stated an SRAM view's 1.8 V and 25 C at both
corners and now state their own corner's conditions.

The model check first read the Liberty views without a derate and found them
up to 0.31 ns better than the netlist. It now takes the 5% derate from the
delivered constraints, as a top would, and fails where a view times a port
more than 0.05 ns better than the netlist. The abstract held 486,000 well
rectangles and left met5 open between the straps. It now closes every layer
in use over the whole die in 8 rectangles (71 kB). ``make views`` also writes
the alignment listings, and the picture target draws the routed ``final.def``.

Results
-------

The flat netlist with the delivered SPEF and constraints, in OpenSTA with the
kit's Liberty files, against the timing reports of the sign-off of the same
layout, whose slack check passed 42 of 42 items:

============ ============= ================ ============ ===============
mode, corner setup (views) setup (sign-off) hold (views) hold (sign-off)
============ ============= ================ ============ ===============
func, ss     +1.051 ns     +1.260 ns        +0.635 ns    +0.624 ns
func, ff     +4.346 ns     +4.320 ns        +0.171 ns    +0.165 ns
scan, ss     +7.188 ns     +7.651 ns        +0.706 ns    +0.691 ns
scan, ff     +22.068 ns    +22.032 ns       +0.171 ns    +0.165 ns
============ ============= ================ ============ ===============

Neither constraint file gave a message while it was read, at either corner.
Sign-off extracts its own parasitics, and the largest gap, 0.46 ns in scan at
ss, is on the same endpoint in both, ``u_tracker.u_rotator.u_cordic.x[14]``.
Its data arrives at 44.44 ns on the delivered SPEF and at 43.99 ns on
sign-off's. In func at ss the views' worst path ends on
``u_receiver.u_feature_unit.prod_ii[1][20]``, while sign-off's worst is the
12 ns ``hclk`` to
``clk_cir`` bound into ``u_receiver.u_sequencer.snapshot[16]``, which has
+1.170 ns in the views. 163 drivers have no wires in the SPEF, and none of
them drives a load.

The reference registers of the delivered constraints, with their distance
from the mean late arrival of the clock's registers:

=========== ============================================== ========= ========= =========
clock       register                                       ss        ff        registers
=========== ============================================== ========= ========= =========
``clk_cir`` ``u_receiver.u_feature_unit.acc_im[1][10]``    +0.074 ns +0.016 ns 1,124
``hclk``    ``u_ahb.blocks[0]``                            +0.006 ns +0.003 ns 410
=========== ============================================== ========= ========= =========

Sign-off's own ss session chose ``u_receiver.u_sequencer.snapshot[119]`` for
``clk_cir``. On the delivered SPEF its late arrival is 3.32 ns, against
3.43 ns for ours, so the delivered port delays count from a point about
0.1 ns later than sign-off's.

Each Liberty view in OpenSTA, inside a top of its own with the clocks at the
specification's periods and uncertainties, the budgets of the limits counted
from the reference register, and the constraints' derate. The largest delay is
the budget plus the setup slack, the most that the top may use. The last
column is the view's slack less the netlist's, at ss and ff:

========================= ======= ============== ============== ===============
ports                     budget  largest at ss  largest at ff  view - netlist
========================= ======= ============== ============== ===============
``cir_*`` inputs          5.4 ns  9.069 ns       10.861 ns      -0.021, -0.007
``res_ready``             5.4 ns  6.856 ns       10.161 ns      -0.022, -0.007
``res_*`` outputs         4.8 ns  9.884 ns       11.058 ns      -0.020, -0.007
AHB inputs                13.0 ns 21.114 ns      24.087 ns      +0.001, +0.000
AHB outputs and ``irq``   13.0 ns 20.405 ns      23.744 ns      +0.002, +0.000
========================= ======= ============== ============== ===============

Hold holds at every port with the budgets' zero minimum, by +0.811 ns at ss
(``cir_*``) and +0.213 ns at ff (AHB inputs) at the worst. The scan ports pass
too. On the ``clk_cir`` scan inputs the view is 0.36 ns better than the
netlist at ss and 0.84 ns better at ff (+5.668 against +4.828 ns), because
``scan_in`` reaches registers of the divided clocks, whose larger setup
uncertainty the view cannot carry, so the scan ports are not held to the
0.05 ns.

The LEF in OpenROAD against the floorplan settings, and the GDS in KLayout
against the LEF and the netlist::

  pass outline: class BLOCK, size 3023.58 x 2167.84 um, die of the frozen core 3023.58 x 2167.84 um
  pass signal pins: 171 pins, 0 off the side or layer of the settings (met3 west and east, met2 north and south) ...
  pass antenna areas: 170 of 171 signal pins carry a gate or diffusion area, unread inputs without one: {htrans[0]}
  pass supply vccd1: POWER, 39 shapes, 0 off met5 or outside the core
  pass obstructions: 8 shapes, 0 outside the die, routing layers open over the core: none
  pass cells drawn: 530 cells under the top, 0 empty
  pass instances: 494543 placed, 494543 in the netlist, 10 memories, 0 cells whose counts differ
  pass pins: 173 LEF pins (171 signal), 249 shapes, 0 not drawn as metal and pin, 0 without a label

Clock alignment
---------------

The alignment listings hold 7,403 launch and capture pairs at ss and 7,884 at
ff, from 28,293 paths. 112 endpoints reached the 200 paths that the report
follows for each. The worst pair of each pair of clocks:

=================== ========= ========= ================================================
launch, capture     gap at ss gap at ff worst pair at ss
=================== ========= ========= ================================================
clk_cir, clk_rot    0.527 ns  0.151 ns  ``u_receiver.u_sequencer.tag`` to
                                        ``u_combiner.u_counters.out_sat[14]``
clk_cir, clk_trk    0.497 ns  0.119 ns  ``u_receiver.u_sequencer.snapshot[2]`` to
                                        ``u_tracker.u_backward.block[4]``
clk_rot, clk_cir    0.483 ns  0.113 ns  ``u_combiner.u_scheduler.far_read[1]`` to
                                        ``u_bank1.u_macro/clk0``
clk_trk, clk_cir    0.439 ns  0.093 ns  ``u_tracker.u_rotator.track_done`` to
                                        ``u_receiver.u_sequencer.phase_age[0]``
clk_trk, clk_rot    0.198 ns  0.085 ns  ``u_combiner.g_lane[1].u_table.entry[15][32]`` to
                                        ``u_combiner.u_scheduler.far_tap[1][0]``
=================== ========= ========= ================================================

At ss the clock report fails its alignment limit::

  alignment: 28293 paths among clk_cir/clk_rot/clk_trk, launch and capture within 0.527 ns (limit 0.5, target 0.4)  FAIL
  clock_report: FAIL at ss

23 pairs lie over 0.5 ns, all from ``clk_cir`` to ``clk_rot``. They launch
from the sequencer's ``tag``, ``phase`` and ``snapshot`` registers at about
3.04 ns and are captured at 3.55 to 3.57 ns by the combiner's saturation and
check counters and by the read scheduler's ``far_read`` and ``near_read``.
205 pairs lie over the 0.4 ns target. At ff the worst gap is 0.151 ns and the
report passes. The slews pass at both corners (184 ps against 210 ps at ss,
86 ps against 103 ps at ff).

The clock arrivals in the same reports, without derates:

=========== ======= ================= =================
clock       sinks   ss                ff
=========== ======= ================= =================
``clk_cir`` 1,133   3.021 to 3.341 ns 1.122 to 1.227 ns
``clk_rot`` 1,350   3.336 to 3.601 ns 1.161 to 1.295 ns
``clk_trk`` 2,765   3.373 to 3.579 ns 1.185 to 1.266 ns
``hclk``    410     1.303 to 1.323 ns 0.502 to 0.512 ns
=========== ======= ================= =================

All 20 memory clock pins are listed. Each bank's ``clk0`` pin is in 41 pairs
at both corners, and the ``clk1`` pins and both ports of the feature and state
memories are in none, since their paths stay within one clock.

The scan stitch wrote 747 flops in each of chains 0 to 5, 748 in chain 6 and
410 in chain 7, and ``scripts/scan_chains.py`` traces the same lengths in
``final.def``.

The picture target drew ``final.def`` at 800 by 573 px into
``build/layout/layout.png``, which is copied to ``doc/layout.png``.

Bad inputs
----------

``make views-check-case`` raises both 5.4 ns input budgets of the limits to
10.5 ns, and writes a copy of the LEF with ``cir_valid`` on met4 and met5 left
open. Every check fails where it must::

  FAIL model ss cir_* input: budget 10.50 ns against clk_cir, setup -1.431, hold +0.811
  FAIL model ss res_* input: budget 10.50 ns against clk_cir, setup -3.644, hold +1.460
  FAIL signal pins: 171 pins, 1 off the side or layer of the settings ...
  FAIL obstructions: 7 shapes, 0 outside the die, routing layers open over the core: met5
  FAIL pins: 173 LEF pins (171 signal), 249 shapes, 2 not drawn as metal and pin, 1 without a label

What is open
------------

The clock alignment at ss is 0.527 ns against the 0.5 ns limit, and
``views`` takes its listing whatever the verdict, so the target passed. We did
not run ``layout-clocks``, which judges the same report, nor any other part
of the sign-off. The sign-off timing figures above were read while the rest of
that run was still going, and no verdict of it is quoted here.

Paths through the memories and the memory clock-pin arrivals rest on the
SRAMs' typical-only model with a 10% derate, so they are estimates. Nothing
was placed, routed or timed at a top with these views, and no DRC or LVS used
the abstract. The GDS is a copy of the release ``final.gds`` and was not
checked again by DRC here.
