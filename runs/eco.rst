Release 1.1 engineering change
==============================

Release 1.1 adds the ``ID`` register at 0x38 and 336 spare cells to the
routed 1.0 layout (commit 917c242) as an engineering change. The frozen RTL,
bench, constraints and layout scripts are untouched, ``eco/rtl.patch`` and
``eco/bench.patch`` hold the change, and three stages on
``build/layout/15_finish.odb`` make the 1.1 layout (``doc/plan.rst``, release
1.1). This record follows the change from the first trial to the layout that
``make eco-layout`` now builds, and compares it with 1.0.

The run
-------

``make eco-layout THREADS=8`` on the 1.0 build of the release checkout took
about three minutes, from the patched copy to the GDS. The stages print::

  cones: 31 endpoints changed, 162 gates in their new cones, 16 new tie outputs, 49 nets of the layout reused, 65536 vectors
  eco: 31 endpoints moved to 162 new gates and 16 tie cells, 150 cells without loads removed
  spares: total 336 cells in 28 clusters, 2733 um2, utilization +0.042%
  eco: 550 new cells placed, largest move by legalizing 73.6 um
  eco: 408342 fillers, 407550 kept, 792 removed for new cells
  eco: 550 cells added, 942 removed (792 fillers), 525 nets to route again
  route: round 1, 0 router violations, 0 antenna violations, 7 cells added and 0 resized by repair
  route: round 2, 0 router violations, 0 antenna violations, 0 cells added and 0 resized by repair
  finish: 176 SRAM address and mask pins at ss, worst slew 0.0388 ns, 0 over 0.04 ns
  finish: 0 violations after fill
  cones: 17582 common endpoints, 0 differ, 4096 vectors

The 31 changed endpoints are ``hrdata`` bits 0 to 15, 18, 20, 22, 24, 25,
28 and 30, the D inputs of ``u_ahb.hresp`` and ``u_ahb.hreadyout``, and the
reset pins of the six ``u_ahb.word_q`` flip-flops, as the RTL change predicts
(``doc/plan.rst``). The 150 removed cells are 117 gates of the old read and
response cones and 33 buffers that the 1.0 repair had put on them
(``hold*``, ``rebuffer*``, ``remap*``). The 557 added cells are the new cone
gates with the tie of the reset pins, 16 revision ties, 336 spares, 36
buffers from the place stage's repair and 7 from the route stage's.

Sign-off
--------

``make signoff SIGNOFF_FLAGS=--record`` on a clean checkout of 8f2ebc4, with
an empty build and 8 threads, rebuilt 1.0 and 1.1 from synthesis to GDS and
ran both configurations and every own check on both layouts in 62 minutes.
It gave ``SIGNOFF PASS sts_combiner: 28 passed`` and::

  PASS  frozen       7 of 7 items passed, 207 s
          note: placement: frozen.except allows 150 changes
          note: clock_tree: frozen.except allows 28 changes
  PASS  goals        6 of 6 items passed, 0 s
  SIGNOFF PASS sts_combiner-eco: 29 passed; not applicable: lock, rebuilt, levels, faults, record

The frozen figures against the bounds of ``doc/plan.rst``:

================= ======= =========
figure            1.1     bound
================= ======= =========
cells_moved       0       0
cells_added       557     620
cells_removed     150     240
cells_resized     0       none
nets_rerouted     917     1,000
================= ======= =========

Placement, clock tree, pins, outline, ports and the met5 wiring show 0
changes each beyond the listed ones, and no ``except`` name is unused.
``eco-own`` passed: the clock report at ss, tt and ff, scan shift through
all eight chains, the four-state reset check on the patched RTL, the
floorplan rules (utilization 49.186% against 49.139%, +0.047 points) and the
SRAM pins. The 1.0 rows of ``runs/signoff.csv`` were written again with
equal figures, and the 1.1 rows were added.

What failed on the way
----------------------

The first carry copied the whole 1.1 cone of each endpoint: 215 gates, with
157 cells removed and 601 nets routed again (979 counted by sign-off). Its
sign-off failed ``electrical`` on two nets. The copied top-level gate that
forms the AHB slave's core reset took ``test_mode`` straight from the input
buffer, and the new load across the die gave its pin 3.51 ns of slew at ss.
Repair had not seen it, because ``test_mode`` is a constant in both modes, so
the timer left the net out. Repair now runs with the test ports freed, as in
the 1.0 flow, and the cone finder reuses any net that the 1.0 layout already
carries with the same values, which took that gate and 58 others out of the
carry. A second trial still had a new gate at 1.83 ns and 34 fF, because
repair had run on the unlegalized places with the flow's 10% margins. Repair
now runs after a first legalization, with 30% margins. After the change of
``word_q`` below, one new gate still reached 1.562 ns against the 1.5 ns
limit on its routed wire, so the route stage now extracts the routed wires
and repairs the changed nets again (7 buffers), and every electrical item
passes.

The configuration's ``except`` list first named the 157 cells of the first
carry. Sign-off failed ``frozen`` on the eight names that no longer matched,
so the list now names the removed cells of the layout exactly.

The first reuse matched the 1.1 nets against the 1.0 netlist from synthesis
and took a net from the layout when its name and driver were still there.
Its sign-off failed ``gatesim``, ``power`` and ``ir`` on every run::

  fail final/test=workload: ... mismatch: STATUS after reset: read 01000008, expected 00000008

``hrdata[24]`` and eight other bits were wrong at other addresses. The 1.0
repair had moved the loads of ``u_ahb._0082_`` to a new inverter's output
``net1987`` and rewired the old inverter ``u_ahb._1041_`` to that net, so
``u_ahb._0082_`` kept its name and driver but now carried the other
polarity. The cone finder now simulates the layout's own netlist and matches
values, not names (it took ``net1987``), and a check after the finish stage
simulates the finished layout against the 1.1 netlist. On the faulty layout
that check reported the same nine ``hrdata`` bits, and on this one none of
17,582 common endpoints differs.

The layout of commit 0280b1e was signed off in a clean ``make signoff`` and
with ``--release``, but ``ID`` did not read in the first cycle after
``hresetn`` ends: the bench's first read there returned 0x00000006, the reset
value of ``CTRL``, whatever the address, because the latched read address
``word_q`` was held by the AHB reset synchronizer for two ``hclk`` edges, as
in 1.0. The bench had judged only that read's response. ``word_q`` now has no
reset, and the bench judges the value of the first read after every reset;
with the previous RTL patch it fails in every reset run (``AHB read of 04 in
the first cycle after a reset: read 00000006, expected 00000040``). The
patched synthesis maps ``word_q`` to ``edfxtp_1``, an enable flip-flop
without reset, and the cone finder first stopped on the reset pins that the
layout's ``sdfrtp`` still has. It now compares an enable flip-flop's next
state as its D behind the enable, which matches the layout's flip-flop with
its mux unchanged, and ties the lost reset pins to a new ``conb_1`` at HI.
The six flip-flops keep their cells, places, clock and scan connections.

Setup at ss
-----------

The worst setup path of 1.0 and 1.1 is the same: the 12 ns bound from
``u_ahb.cfg_data[2]`` to ``u_receiver.u_sequencer.snapshot[130]``. It loses
0.050 ns in 1.1 (+1.170 to +1.121 ns). No cell or wire of the path changed.
Two of its nets, ``net3890`` and the snapshot enable behind
``u_receiver._06391_`` (52 loads), gained coupling (``net3890`` from 65.5 to
72.3 fF), from AHB register nets such as ``u_ahb.back_gain_t[4]`` that were
routed again because the new read cones load them, from new cone and tie
nets, and from a spare tie; the path's last three delay cells sit a few
microns from new cone gates. On an earlier carry, a trial without spares gave
+1.140 ns against +1.124 ns with them, so the spares account for about
16 ps and the cones for the rest. A trial that gave every changed net double
spacing did not converge in detailed routing (5,249 violations after three
minutes) and was stopped. The loss is left as it is and recorded.

Before and after
----------------

========================================= ================== ==================
figure                                    1.0 (917c242)      1.1 (8f2ebc4)
========================================= ================== ==================
setup at ss, ``func``                     +1.170 ns          +1.121 ns
hold at ss and ff, ``func``               +0.637, +0.164 ns  +0.637, +0.164 ns
setup and hold, ``scan``                  +6.674, +0.164 ns  +6.674, +0.164 ns
``h*`` and ``irq`` outputs at ss (views)  +7.441 ns          +5.535 ns
``clk_cir`` insertion at ss               3.479 ns           3.479 ns
``clk_rot``, ``clk_trk`` insertion at ss  3.587, 3.570 ns    3.587, 3.570 ns
skew at ss                                0.293 ns           0.293 ns
alignment at ss and ff                    0.347, 0.103 ns    0.347, 0.103 ns
clock-network slew at ss, tt, ff          185, 117, 86 ps    185, 118, 88 ps
clock-pin slew at tt (sign-off)           114.1 ps           115.8 ps
worst SRAM address pin at ss              0.0388 ns          0.0388 ns
placed cells                              37,022             37,429
cell area                                 447,926 um2        450,955 um2
power on the workload (estimate)          89.57 mW           89.58 mW
IR drop                                   0.05%              0.05%
========================================= ================== ==================

The new read cones are built from the small gates that synthesis chose and
drive long wires to the north edge, so ``hrdata`` leaves about 1.9 ns later
at ss than in 1.0. It still has 5.5 ns of its 13 ns budget. The clock trees
are unchanged. The clock-network slew at tt and ff and the clock-pin slew
rose by 1 to 2 ps, all well inside their limits; we put that down to
coupling from nets routed again, without tracing each pin.

What was not checked
--------------------

A write in the two ``hclk`` cycles after ``hresetn`` rises still gets OKAY
and is lost, in 1.0 and 1.1 alike (``interface.rst``). The cone finder's
random simulation only chooses what to carry, and the final check's random
vectors only screen the layout; the proof of the result is sign-off's
``equiv`` and ``rtl`` checks. No metal revision has been made with the spares
yet.
