Hand-off views read back
========================

We built the hand-off views from the release layout of commit 917c242 and read
each one back as the top would. The run was made in a clean checkout of that
commit whose layout was complete, with the layout stages held back::

  make -o build/layout/15_finish.odb -o build/layout/final.gds \
    views views-check views-check-case layout-picture VIEW_THREADS=4

All four targets passed and took 79 s together. A dry run of the same targets
without ``-o`` lists synthesis and every layout stage, because each of them has
a checksum step that always runs and a dry run cannot see that the checksum is
unchanged. With ``-o`` the dry run lists none of them. We compared the
checksums by hand first, and synthesis and every stage from the floorplan to
the finish matched, with each output newer than its checksum.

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
func, ss     +0.960 ns     +1.170 ns        +0.637 ns    +0.637 ns
func, ff     +4.269 ns     +4.259 ns        +0.168 ns    +0.164 ns
scan, ss     +6.153 ns     +6.674 ns        +0.638 ns    +0.662 ns
scan, ff     +22.083 ns    +22.039 ns       +0.168 ns    +0.164 ns
============ ============= ================ ============ ===============

Neither constraint file gave a message while it was read, at either corner.
Sign-off extracts its own parasitics, and the largest gap, 0.52 ns in scan at
ss, is on the same endpoint in both, ``u_tracker.u_rotator.u_cordic.y[15]``.
Its data arrives at 45.38 ns on the delivered SPEF and at 44.87 ns on
sign-off's. In func at ss the views' worst path ends on
``u_receiver.u_feature_unit.prod_ii[1][20]`` (+1.193 ns in sign-off), while
sign-off's worst is the 12 ns ``hclk`` to ``clk_cir`` bound into
``u_receiver.u_sequencer.snapshot[130]``, which has +1.056 ns in the views.
165 drivers have no wires in the SPEF, and none of them drives a load.

The reference registers of the delivered constraints, with their distance
from the mean late arrival of the clock's registers:

=========== ============================================== ========= ========= =========
clock       register                                       ss        ff        registers
=========== ============================================== ========= ========= =========
``clk_cir`` ``u_receiver.u_write_formatter.peak_1024``     -0.029 ns +0.005 ns 1,124
``hclk``    ``u_ahb.blocks[0]``                            +0.005 ns +0.003 ns 410
=========== ============================================== ========= ========= =========

Sign-off's own ss session chose ``u_receiver.u_write_formatter.in_valid`` for
``clk_cir``. On the delivered SPEF its late arrival is 3.45 ns, against
3.41 ns for ours, so the delivered port delays count from a point about
0.04 ns earlier than sign-off's.

Each Liberty view in OpenSTA, inside a top of its own with the clocks at the
specification's periods and uncertainties, the budgets of the limits counted
from the reference register, and the constraints' derate. The largest delay is
the budget plus the setup slack, the most that the top may use. The last
column is the view's slack less the netlist's, at ss and ff:

========================= ======= ============== ============== ===============
ports                     budget  largest at ss  largest at ff  view - netlist
========================= ======= ============== ============== ===============
``cir_*`` inputs          5.4 ns  9.437 ns       10.959 ns      -0.021, -0.006
``res_ready``             5.4 ns  6.829 ns       10.119 ns      -0.022, -0.007
``res_*`` outputs         4.8 ns  9.701 ns       11.019 ns      -0.020, -0.007
AHB inputs                13.0 ns 21.161 ns      24.101 ns      +0.001, +0.000
AHB outputs and ``irq``   13.0 ns 20.441 ns      23.750 ns      +0.002, +0.000
========================= ======= ============== ============== ===============

Hold holds at every port with the budgets' zero minimum, by +0.609 ns at ss
and +0.205 ns at ff at the worst, both on ``cir_*``. The scan ports pass
too. On the ``clk_cir`` scan inputs the view is 0.51 ns better than the
netlist at ss and 0.85 ns better at ff (+5.718 against +4.867 ns), because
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
  pass instances: 494553 placed, 494553 in the netlist, 10 memories, 0 cells whose counts differ
  pass pins: 173 LEF pins (171 signal), 249 shapes, 0 not drawn as metal and pin, 0 without a label

Clock alignment
---------------

The alignment listings hold 7,417 launch and capture pairs at ss and 7,664 at
ff, from 28,293 paths. 112 endpoints reached the 200 paths that the report
follows for each. The worst pair of each pair of clocks:

=================== ========= ========= ================================================
launch, capture     gap at ss gap at ff worst pair at ss
=================== ========= ========= ================================================
clk_rot, clk_cir    0.347 ns  0.053 ns  ``u_combiner.u_scheduler.read_group[3]`` to
                                        ``u_bank4.u_macro/clk0``
clk_cir, clk_rot    0.332 ns  0.103 ns  ``u_receiver.u_sequencer.tag`` to
                                        ``u_combiner.u_counters.out_sat[14]``
clk_cir, clk_trk    0.300 ns  0.055 ns  ``u_receiver.u_sequencer.snapshot[2]`` to
                                        ``u_tracker.u_backward.block[4]``
clk_trk, clk_cir    0.243 ns  0.054 ns  ``u_tracker.u_rotator.track_done`` to
                                        ``u_receiver.u_sequencer.phase_age[0]``
clk_trk, clk_rot    0.197 ns  0.086 ns  ``u_combiner.g_lane[1].u_table.entry[6][32]`` to
                                        ``u_combiner.u_scheduler.far_tap[1][0]``
=================== ========= ========= ================================================

The clock report passes its alignment limit at both corners, at ss with::

  alignment: 28293 paths among clk_cir/clk_rot/clk_trk, launch and capture within 0.347 ns (limit 0.5, target 0.4)  pass
  clock_report: pass at ss

No pair lies over the 0.4 ns target at either corner. The worst pairs at ss
launch from the read scheduler's ``read_group`` registers at 3.53 ns and are
captured at 3.19 ns by bank 4's ``clk0`` pin, the earliest ``clk_cir`` sink.
At ff the worst gap is 0.103 ns, from the sequencer's ``snapshot[1]`` to the
read scheduler's ``far_read[2]``. The slews pass at both corners (185 ps
against 210 ps at ss, 86 ps against 103 ps at ff).

The clock arrivals in the same reports, without derates:

=========== ======= ================= =================
clock       sinks   ss                ff
=========== ======= ================= =================
``clk_cir`` 1,133   3.186 to 3.479 ns 1.161 to 1.289 ns
``clk_rot`` 1,350   3.335 to 3.587 ns 1.161 to 1.299 ns
``clk_trk`` 2,765   3.376 to 3.570 ns 1.184 to 1.270 ns
``hclk``    410     1.303 to 1.321 ns 0.502 to 0.511 ns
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

  FAIL model ss cir_* input: budget 10.50 ns against clk_cir, setup -1.063, hold +0.609
  FAIL model ss res_* input: budget 10.50 ns against clk_cir, setup -3.671, hold +1.282
  FAIL signal pins: 171 pins, 1 off the side or layer of the settings ...
  FAIL obstructions: 7 shapes, 0 outside the die, routing layers open over the core: met5
  FAIL pins: 173 LEF pins (171 signal), 249 shapes, 2 not drawn as metal and pin, 1 without a label

What is open
------------

The clock report was run here at ss and ff only, and passed at both. We did
not run ``layout-clocks``, which also judges the same report at tt, nor any
other part of the sign-off. The sign-off timing figures above were read while
the rest of that run was still going, and of its verdicts only the slack
check's is quoted here.

Paths through the memories and the memory clock-pin arrivals rest on the
SRAMs' typical-only model with a 10% derate, so they are estimates. Nothing
was placed, routed or timed at a top with these views, and no DRC or LVS used
the abstract. The GDS is a copy of the release ``final.gds`` and was not
checked again by DRC here.

Release 1.1
-----------

``make views`` now builds the views of the 1.1 layout (``build/eco/layout``),
and ``VIEW_SOURCE=build/layout/final`` with a ``VIEW_DIR`` of its own gives
1.0's. We ran ``make views views-check views-check-case THREADS=4`` on the
1.1 layout that commit 8f2ebc4 builds. All three passed, and both bad cases
failed as they must. The flat netlist with the delivered SPEF and
constraints gave the same slacks as on 1.0:

============ ============= ============
mode, corner setup (views) hold (views)
============ ============= ============
func, ss     +0.960 ns     +0.637 ns
func, ff     +4.269 ns     +0.168 ns
scan, ss     +6.153 ns     +0.638 ns
scan, ff     +22.083 ns    +0.168 ns
============ ============= ============

The ``h*`` and ``irq`` outputs, which now include the new read cones, keep
+5.535 ns of their 13 ns budget at ss (+7.441 ns on 1.0's views, made the
same way with ``VIEW_SOURCE=build/layout/final``), and the Liberty views
agree with the netlist within 0.022 ns on every functional port. The GDS
holds 494,794 placed instances, matching the netlist, with 532 cells under
the top. The LEF, pins and obstructions are those of 1.0.

Release 1.2
-----------

``make views`` now builds the views of the 1.2 layout (``build/metal/layout``)
with the constraints of the patched copy, and ``VIEW_SOURCE`` with
``VIEW_FUNC_SDC=constraints/func.sdc`` and a ``VIEW_DIR`` of its own gives
1.1's or 1.0's. We ran ``make views views-check views-check-case`` on the 1.2
layout that commit 1175e33 builds, and ``make views views-check`` on 1.1's
with ``VIEW_DIR=build/views_1.1``. All passed, and both bad cases failed as
they must. The flat netlist with the delivered SPEF and constraints gave the
same slacks as on 1.1 (setup +0.960 ns and hold +0.637 ns in ``func`` at ss,
+4.269 and +0.168 ns at ff).

The AHB ports are where 1.2 differs:

======================= ============ ============ ============ ============
AHB ports, worst slack  1.1 netlist  1.2 netlist  1.1 view     1.2 view
======================= ============ ============ ============ ============
inputs, setup at ss     +7.895 ns    +7.098 ns    +7.897 ns    +7.099 ns
inputs, setup at ff     +11.053 ns   +10.750 ns   +11.054 ns   +10.750 ns
outputs, setup at ss    +5.543 ns    +5.540 ns    +5.535 ns    +5.532 ns
outputs, hold at ss     +1.155 ns    +1.187 ns    +1.157 ns    +1.189 ns
======================= ============ ============ ============ ============

The input loss is the path from ``haddr`` through the write decode to
``hreadyout``'s D that the wait adds (``runs/metal.rst``). The Liberty views
agree with the netlist within 0.002 ns on the AHB ports and 0.022 ns on every
functional port, as before. The LEF, pins, obstructions and GDS cell counts
are those of 1.1 (494,794 placed instances).

Release 2.0
-----------

``make views`` now builds the views of the 2.0 layout (``build/power/layout``)
with the constraints of its patched copy, and ``VIEW_SOURCE`` and
``VIEW_FUNC_SDC`` give 1.2's or an earlier release's. We ran ``make views
views-check views-check-case`` on the 2.0 layout of the clean build of
c479cfd (with ``VIEW_SOURCE`` and ``VIEW_FUNC_SDC`` naming that build and a
``VIEW_DIR`` of its own). All passed, and both bad cases failed as they must.

======================= ============ ============ ============ ============
worst slack at ss       1.2 netlist  2.0 netlist  1.2 view     2.0 view
======================= ============ ============ ============ ============
``cir_*`` inputs, setup n/a          +4.062 ns    n/a          +4.041 ns
AHB inputs, setup       +7.098 ns    +7.666 ns    +7.099 ns    +7.667 ns
AHB outputs, setup      +5.540 ns    +6.995 ns    +5.532 ns    +6.988 ns
``res_*`` outputs,      n/a          +4.929 ns    n/a          +4.893 ns
setup
``func`` setup, hold    +0.960,      +1.421,      n/a          n/a
                        +0.637 ns    +0.599 ns
======================= ============ ============ ============ ============

The 1.2 figures are from the 1.2 section above, where a cell says n/a that
record does not give the figure. Every port keeps its timing within its
budget, and the Liberty views agree with the netlist within 0.024 ns at ss
and 0.008 ns at ff. The LEF's outline, pins and obstructions pass against the
floorplan settings and the netlist, as for 1.2, and the alignment listings
name all 20 memory clock pins at ss and ff. The GDS holds 493,830 placed
instances, matching the netlist, with 529 cells under the top.

Release 3.0
-----------

``make fast-views`` builds the 3.0 views into ``build/views_fast`` with the
grade's constraints and reads them back against the grade's limits
(``LIMITS=signoff/sts_combiner-fast.limits.toml``), so the Liberty views and
both SDC files carry ``clk_cir`` at 10.016 ns. It ran on the 3.0 layout of
the working build, which is byte for byte the DEF of the clean build of
ff6d1a8, and passed:

======================= ============ ============ ====================
worst slack at ss       3.0 netlist  3.0 view     budget
======================= ============ ============ ====================
``cir_*`` inputs, setup +2.104 ns    +2.083 ns    5.4 ns
``res_ready``, setup    +0.552 ns    +0.529 ns    5.4 ns
AHB inputs, setup       +8.408 ns    +8.410 ns    13.0 ns
AHB outputs, setup      +6.802 ns    +6.789 ns    13.0 ns
``res_*`` outputs,      +2.968 ns    +2.933 ns    4.8 ns
setup
``func`` setup, hold    +0.136,      n/a
                        +0.637 ns
======================= ============ ============ ====================

The netlist figures come from the timer on the flow's extraction, so the
``func`` setup differs from sign-off's +0.273 ns. The Liberty views agree
with the netlist within 0.024 ns at ss and 0.009 ns at ff, the LEF and GDS
pass as for 2.0 (171 signal pins, 495,298 instances, 528 cells under the
top), and the alignment listings name all 20 memory clock pins (0.368 ns at
ss, 0.093 ns at ff). ``views-check-case`` on the 3.0 views failed both of
its bad inputs as it must: the input budgets raised to 10.5 ns, and the LEF
with ``cir_valid`` moved to met4 and met5 left open.

Release 4.0
-----------

``make portrait-views`` builds the 4.0 views into ``build/views_portrait``
with the grade's constraints, reads them back against the portrait limits
(``LIMITS=signoff/sts_combiner-portrait.limits.toml``, the settings of
``portrait/settings.tcl`` for the pin edges and layers) and runs the top
trial below on the portrait LEF. It ran at commit 952d559 on the clean build
of 3ddc7b3 and passed:

======================= ============ ============ ====================
worst slack at ss       4.0 netlist  4.0 view     budget
======================= ============ ============ ====================
``cir_*`` inputs, setup +1.747 ns    +1.726 ns    5.4 ns
``res_ready``, setup    +0.752 ns    +0.731 ns    5.4 ns
AHB inputs, setup       +8.887 ns    +8.888 ns    13.0 ns
AHB outputs, setup      +6.990 ns    +6.979 ns    13.0 ns
``res_*`` outputs,      +2.510 ns    +2.475 ns    4.8 ns
setup
``func`` setup, hold    +0.342,      n/a
                        +0.631 ns
======================= ============ ============ ====================

The Liberty views agree with the netlist within 0.021 ns at ss and 0.008 ns
at ff. The LEF is a BLOCK of 2,167.98 x 3,021.92 um with 171 signal pins, none
off the side or layer that the portrait settings give them (met2 on the north
and south edges, met3 on the west and east), and the supplies on met5 within
the core. The GDS holds 494,919 placed instances, matching the netlist, with
533 cells under the top, and the alignment listings name all 20 memory clock
pins (6,831 pairs at ss within 0.354 ns, 7,483 at ff within 0.111 ns).
``views-check-case``, which ``make portrait-views`` now runs too, failed on
the 4.0 views as it must: the input budgets raised to 10.5 ns fail the
``cir_*`` and ``res_ready`` inputs (setup -3.374 and -4.369 ns in the view),
and the LEF with ``cir_valid`` moved to met4 and met5 left open fails the LEF
check on one pin off its layer and on met5 open, and the GDS check on the
pin not drawn. Its LEF case first moved only a pin on met3, which the
portrait's north edge does not use, and so failed to make its bad LEF; it
now moves ``cir_valid`` from met2 or met3 and stops if the pin did not
move. On the 2.0 views the changed case failed both bad inputs as before.

Placed and routed at a top
--------------------------

``make views-top`` places the hand-off LEF at a top of its own and routes
it (``scripts/top_trial.tcl``, with the router): the block in the middle of
a 3325.34 x 2477.92 um die with 150 um of rows round it, each of its 171
signal pins joined through a ``buf_2`` to a port of the top on the die's
edge, ports and buffers placed, and all 342 nets routed on met1 to met4. It
judges the placement, congestion at global route, the detailed router's
violations, that a wire of each block pin's net ends on the pin's shape and
layer, and that no net is left without wires. ``make views views-check
views-top views-top-case`` (2.0) and ``make fast-views`` (3.0) ran on the
clean build of ff6d1a8 and passed, for each release::

  pass placement: 171 buffers legal in the ring
  pass global route: 0 congested places in .../top/congestion.rpt
  pass routing violations: 0 in .../top/route_drc.rpt
  pass block pins reached: 171 of 171 signal pins on a routed net
  pass nets routed: 0 of 342 nets without wires
  top_trial: 26290 um of signal wire

The two LEFs have the same outline, pins and obstructions, and gave the same
result. ``make views-top-case`` ran the trial on two bad copies of each LEF
(``tests/cases/top_trial``) and both failed as they must: ``cir_valid``'s
pin buried 40 um under the obstruction gave 6 congested places and one
routing violation, and the same pin on met5 stopped global routing
(GRT-0029), leaving all 342 nets without wires.

The trial shows that a top can place the abstract, reach every signal pin
from outside the block on the block's pin layers, and route round it
without crossing its obstructions. It builds no power grid (the LEF check
holds the supply pins on met5, open from above), times nothing (the Liberty
views are read back in a top of their own, above), puts each port beside its
pin, so that no net runs round the block, and streams no GDS, so no DRC or
LVS of a top was run.

Release 5.0 views
-----------------

``make gating-views`` wrote the views of the 5.0 development layout of
1930331 into ``build/views_gating`` and read them back against the 83.2 MHz
limits. ``views-check`` passed: the flat netlist with the delivered SPEF and
constraints met setup and hold in ``func`` and ``scan`` at ss and ff
(``func`` at ss +0.834 ns and +0.722 ns, at ff hold +0.180 ns), and each
Liberty view, in a top of its own, came within 0.023 ns of the netlist's
slack on every interface. The alignment listings give 0.467 ns at ss and
0.134 ns at ff. ``views-check-case`` failed on its raised input budgets and
its bad LEF as it must. ``views-top`` placed and routed the 5.0 LEF at a top
of its own with all 171 signal pins reached and no violation, and
``views-top-case`` failed on the buried pin and the pin on met5 as it must.

On the release build of 77d5f69 (``runs/release.rst``), ``make
gating-views`` wrote the 5.0 views again: the LEF, both Liberty views, both
constraints files, the netlist, the ss SPEF and the ss alignment listing
came out byte for byte those of the development build, and
``views-check``, ``views-check-case``, ``views-top`` and ``views-top-case``
gave the same results. These are the views that a top of the landscape
part at 83.2 MHz takes (``doc/integration.rst``). That run first showed
that ``gating-views`` judged the 1.0 stages after global route again with
the 5.0 settings in their inputs, and routed 1.0 again (to the same
databases, byte for byte); from then on the inner make of ``gating-views``
holds the 1.0 final DEF as made (``-o``).


Release 6.0 views
-----------------

``make control-views`` wrote the views of the 6.0 development layout of
c80ddbd into ``build/views_control`` and read them back against the 83.2 MHz
limits. ``views-check`` passed: the flat netlist with the delivered SPEF and
constraints met setup and hold in ``func`` and ``scan`` at ss and ff
(``func`` at ss +0.420 ns and +0.730 ns, at ff hold +0.175 ns), and each
Liberty view, in a top of its own, came within 0.022 ns of the netlist's
slack on every interface. The alignment listings give 0.469 ns at ss and
0.123 ns at ff. ``views-check-case`` failed on its raised input budgets and
its bad LEF as it must. ``views-top`` placed and routed the 6.0 LEF at a top
of its own with all 171 signal pins reached and no violation, and
``views-top-case`` failed on the buried pin and the pin on met5 as it must.
The LEF's pins are those of 2.0 and 5.0, which sign-off's ``frozen`` check
holds.
