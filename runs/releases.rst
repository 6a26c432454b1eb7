Releases
========

Release 1.0 of ``sts_combiner`` is the first layout, and each later release
changes one thing on it: 1.1 adds the ``ID`` register and spare cells as an
ECO on the routed 1.0 database, 1.2 takes AHB transfers right after
``hresetn`` in metal alone, 2.0 gates every SRAM clock pin on a new base
layer, 3.0 is the 99.84 MHz speed grade of 2.0, 4.0 the portrait
derivative of 3.0 for a tall slot, 5.0 gates more of 2.0's clocks on a
new base layer, a drop-in for 2.0 at 83.2 MHz, 6.0 mends 5.0's arming,
status, interrupt and reset faults on a new base layer, and 6.1 drops the
status copy held through ``hresetn`` in metal alone on the routed 6.0
layout. The README's picture is 6.1's (``doc/layout_6.1.png``), and 6.0's
and 5.0's are ``doc/layout_6.0.png`` and ``doc/layout_5.0.png``.

.. image:: ../doc/layout_3.0.png
   :width: 480

.. image:: ../doc/layout_4.0.png
   :width: 240

The routed layout of release 3.0, drawn by ``flow/picture.tcl`` (``make
fast-picture``) and scaled down: eight tap banks in two rows with the lane
band between them, the corner banks 24 um in from the core edges, and the
feature and state memories in the north band. At this scale it looks as the
earlier releases do; ``doc/layout.png`` is release 2.0 (``make
power-picture``). Beside it, at the same scale, the routed portrait layout of
4.0 (``make portrait-picture``, drawn from the development layout of
98fdf73, whose DEF the release build of 3ddc7b3 reproduced byte for byte):
four rows of two banks in the east part with a lane band inside each pair of
rows, the middle channel between the pairs, and the feature and state
memories in the west column.

Release 6.1
-----------

In 6.0 the core end of the status handshake holds a copy through
``hresetn``, so after the reset the status registers could show the core as
it was before it, and the next copy raised DONE or ERROR for what the core
did while the AHB side was held. 6.1 acknowledges the first status request
after ``hresetn`` without taking its copy (``doc/plan.rst``, release 6.1;
``runs/status.rst``). The first copy taken comes by the 15th ``hclk`` edge
after the rise and sets no ``IRQ_STATUS`` bit. ``ID`` reads 0x53540601.

The change is made in metal alone on the routed 6.0 database: five spares of
the first AHB cluster (a flip-flop for ``status_closed``, two inverters, an
AOI and a mux) and the bit-0 revision tie, connected by
``status/connections.txt`` through the 1.2 connect stage. Every cell keeps
its master and place, 14 nets differ from 6.0, and the clock tree's one new
sink is the spare flip-flop. The 6.1 bench adds ``reset_status``, which
fails on 6.0 at every seed and passes on 6.1.

====================================== ============ ============ ==================================================
figure                                 6.0          6.1          cause of the change
====================================== ============ ============ ==================================================
setup at ss, ``func``                  +0.625 ns    +0.625 ns    none; the worst path is still the snapshot
                                                                 crossing
hold at ff, ``func`` / ``scan``        +0.172 /     +0.172 /     none
                                       +0.126 ns    +0.126 ns
``hclk`` minimum period of the view    7.93 ns      8.72 ns      the take term's wires to the spare cluster
at ss                                                            (period 26.04 ns)
first status copy after ``hresetn``    6th edge,    14th or 15th the first request is acknowledged and dropped
                                       held copy    edge
power on the workload                  56.366 mW    56.363 mW    (goal 57.0 mW)
clock-network power                    6.310 mW     6.309 mW     (goal 7.5 mW)
====================================== ============ ============ ==================================================

Release 6.0
-----------

Release 5.0 lost the ERROR interrupt of an abort soon after its arm, could
start a packet with a configuration that software never wrote when
``hresetn`` fell near the core's acceptance of an arm, let ``rst_n``'s
assertion reach ``hclk`` registers that only ``hresetn`` clears (a spurious
``IRQ_STATUS.ERROR``, or a response that did not match the write's effect),
read ``STATUS.armed`` 0 in the idle cycles of a restart, and counted one tap
of an aborted packet in the restarted packet's saturation count. 6.0 mends
each cause (``doc/plan.rst``, release 6.0; ``runs/control.rst``):

- The core counts error events and the bus side compares the counts, as it
  does the packet count for DONE.
- Each reset asserts at once only where it clears every flip-flop that
  samples what it clears. The snapshot and the status copy lost their
  resets, ``rst_n`` reaches ``hclk`` through a plain two-stage
  synchronizer, and each side takes a request only once it has seen it on
  two edges in a row. ``scripts/reset_domains.py`` finds 11 crossings of a
  reset assertion in 5.0 and none in 6.0.
- ``STATUS.armed`` follows a pending start too, and the formatter counts a
  clamped tap only with the open packet's tag.

``ID`` reads 0x53540600. 6.0 is a new base layer from synthesis on the 5.0
flow, with 5.0's settings and 2.0's outline, pins and ports, so it replaces
2.0 or 5.0 at a top at 83.2 MHz. The only flow change is the tree builder's
fanout rule, which now counts the nested groups' head (c80ddbd); the 1.0,
2.0 and 5.0 layouts come out byte for byte as before. The 6.0 bench adds the
``control`` and ``reset_arm`` tests and a fault hook in its SRAM models.
The two reset faults are races in the reset tree, which a zero-delay
simulation cannot show, so the reset assertion check is their failing test
on 5.0.

====================================== ============ ============ ==================================================
figure                                 5.0          6.0          cause of the change
====================================== ============ ============ ==================================================
setup at ss, ``func``                  +0.958 ns    +0.625 ns    a new placement; the worst path is the
                                                                 configuration snapshot crossing
                                                                 (``cfg_data[1]`` to ``snapshot[94]``)
hold at ff, ``func``                   +0.178 ns    +0.172 ns    a new placement
alignment at ss                        0.467 ns     0.469 ns     (limit 0.5 ns, target 0.4 ns)
worst skew at ss (``clk_trk``)         0.433 ns     0.302 ns     the backward gate's roots behind a head
clock-network slew at ss               200 ps       201 ps       (limit 210 ps)
power on the workload                  56.098 mW    56.366 mW    not analysed (goal 57.0 mW)
clock-network power                    6.356 mW     6.310 mW     (goal 7.5 mW)
placed cells                           34,293       34,329       the error-event count, filters and load flag
====================================== ============ ============ ==================================================

Builds and release runs
-----------------------

Release 6.1 is the layout that commit 71c3cae and later build on the 6.0
layout. A clean checkout of 71c3cae with an empty build folder rebuilt 1.0,
6.0 and 6.1 with ``make status-layout THREADS=4 ROUTE_THREADS=4`` in 18
minutes, and the three final DEFs came out byte for byte those of the
development build. On that build ``signoff run
signoff/sts_combiner-status.toml --record`` gave **SIGNOFF PASS** with 30
checks (the rows committed in ac29e1e), the ``--release`` run at ac29e1e
**SIGNOFF PASS** with 31 checks and nothing open, and ``make status-own``
and ``make status-views`` passed (``runs/status.rst``, ``runs/release.rst``,
``runs/views.rst``). The connect stage's change for dont_touch nets
(181c826) left the 1.2 database as it was, which a run of the 1.2 connect
stage on the release build of 50ea7f2 showed.

Release 6.0 is the layout that commit 50ea7f2 builds, and 1.0 to 5.0 the
layouts that it rebuilds unchanged: ``make -j2 signoff SIGNOFF_FLAGS=--record
THREADS=8 ROUTE_THREADS=8`` on a clean checkout of 50ea7f2 rebuilt all eight
releases from synthesis to GDS, ran the eight sign-off configurations two at
a time and every own check on the eight layouts in 155 minutes, and gave
**SIGNOFF PASS** on each. The 1.0, 2.0 and 5.0 final DEFs came out byte for
byte those of this machine's first builds of the session, made before the
tree builder's change, and the 6.0 final DEF that of the development build
of c80ddbd; the recorded rows of ``runs/signoff.csv`` came out unchanged.
ba62412 changed two comments of the 6.0 RTL patch only, and its netlist is
byte for byte that of 50ea7f2. The release run of ``signoff run signoff/sts_combiner-control.toml
--release`` at 50ea7f2, on the development build, gave **SIGNOFF PASS**
with 31 checks and nothing open, and ``make control-views`` wrote the 6.0
views and passed their read-back and top trial (``runs/control.rst``,
``runs/release.rst``, ``runs/views.rst``).

Release 5.0 is the layout that commit 77d5f69 builds, and 1.0 to 4.0 the
layouts that it rebuilds unchanged. ``make -j2 signoff SIGNOFF_FLAGS=--record
THREADS=8 ROUTE_THREADS=8`` on a clean checkout of 77d5f69 rebuilt all seven
releases from synthesis to GDS, ran the seven sign-off configurations (the
first six two at a time, then ``-gating`` alone) and every own check on the
seven layouts in 137 minutes, and gave **SIGNOFF PASS** on each: 28 checks
for ``signoff/sts_combiner.toml`` and ``-portrait``, 29 for ``-eco``,
``-metal``, ``-power``, ``-fast`` and ``-gating``. The 1.0 to 4.0 final DEFs
came out byte for byte those of the 4.0 release build of 3ddc7b3, the 5.0
final DEF that of its development build of 1930331, and the recorded rows
unchanged. The release run of ``signoff run signoff/sts_combiner-gating.toml
--release`` at 77d5f69, on that build, gave **SIGNOFF PASS** with 31 checks
and nothing open, and ``make gating-views`` wrote the 5.0 views, byte for
byte the development build's, and passed their read-back and top trial
(``runs/gating.rst``, ``runs/release.rst``, ``runs/views.rst``).

Release 4.0 is the layout that commit 3ddc7b3 builds, and 1.0 to 3.0 the
layouts that it rebuilds unchanged (the 3.0 and 4.0 DEFs came out byte for
byte those of ff6d1a8 and of the 4.0 development build). ``make -j2 signoff
SIGNOFF_FLAGS=--record THREADS=8 ROUTE_THREADS=8`` on a clean checkout of
3ddc7b3 rebuilt all six releases from synthesis to GDS, ran the six sign-off
configurations two at a time and every own check on the six layouts in 109
minutes, and gave **SIGNOFF PASS** on each: ``signoff/sts_combiner.toml``
(28 checks), ``-eco`` (29), ``-metal`` (29), ``-power`` (29), ``-fast`` (29)
and ``-portrait`` (28, at 99.84 MHz in the portrait slot). The release run
of ``signoff run signoff/sts_combiner-portrait.toml --release`` at commit
952d559, on that build, gave **SIGNOFF PASS** with 30 checks and nothing
open, and ``make portrait-signoff-83`` with ``--record`` and then
``--release`` (at ef52c73) gave **SIGNOFF PASS** at 83.2 MHz
(``runs/portrait.rst``, ``runs/release.rst``). Later commits change
documents, run records, the 83.2 MHz constraints of 4.0 (0910301) and a
bad case of the views check, and rebuild nothing.

Release 3.0 is the layout that commit ff6d1a8 builds, and 2.0 the layout
that it rebuilds unchanged. The commits after it up to 3.0's release runs
changed documents and run records, and added the 83.2 MHz configuration of
3.0 with its make target, which build nothing new. ``make signoff SIGNOFF_FLAGS=--record`` on a clean checkout of ff6d1a8
rebuilt all five releases from synthesis to GDS and ran the five sign-off
configurations, two at a time, and every own check on the five layouts in 118
minutes on 8 threads. It gave **SIGNOFF PASS** for
``signoff/sts_combiner.toml`` (28 checks), ``signoff/sts_combiner-eco.toml``
(29 checks), ``signoff/sts_combiner-metal.toml`` (29 checks),
``signoff/sts_combiner-power.toml`` (29 checks) and
``signoff/sts_combiner-fast.toml`` (29 checks, at 99.84 MHz), with the 1.0
to 2.0 figures equal to their records (``runs/fast.rst``,
``runs/signoff.csv``). The release run of ``signoff run
signoff/sts_combiner-fast.toml --release`` at commit 4fb7cbd, on that build,
gave **SIGNOFF PASS** with 31 checks passing and nothing open
(``runs/release.rst``). On the same build, ``make fast-signoff-83`` judged
the 3.0 layout at 83.2 MHz against the 83.2 MHz locked limits and 2.0's
constraints: **SIGNOFF PASS** with 30 checks and ``--record``, and with 31
checks and ``--release`` at commit 079be08 (``runs/fast.rst``,
``runs/release.rst``). The default hand-off views are those of 2.0 (``make
views``); ``make fast-views`` builds and reads back those of 3.0
(``runs/views.rst``), and the integration notes say how to build 1.2's.

Release 2.0 was built by commit c479cfd and signed off there in one clean
``make signoff`` of the four releases of the time (76 minutes) and with
``--release`` at e51d2b0 (``runs/power.rst``).

Release 1.2 was built by commit 1175e33 and signed off there in one clean
``make signoff`` of the three releases of the time (88 minutes) and with
``--release`` at a45c8ba (``runs/metal.rst``). The metal configuration then
bounded ``nets_rerouted`` at 60, where the specification derives 30; it now
gives 30, and the 1.2 figure of 17 is within both.

Release 5.0
-----------

After 2.0's memory gates the block drew 60.6 mW on the workload, 36 mW of
it the macros' fixed power, and the largest item left was the tracker's
gated clock, open 99% of the workload: 4.8 mW across 2,760 registers and
their tree, 2,240 of them lane-table entries written 64 times a packet.
Release 5.0 is a new base layer from synthesis on 2.0's outline, grid, macro
places and pins, with 2.0's function, latencies and throughput and ``ID``
0x53540500 (``gating/rtl.patch`` on the 1.1, 1.2 and 2.0 patches). One clock
gate per lane-table entry, enabled by its own write, replaces the entries'
hold multiplexers; the 64 hang behind ``u_gate_backward``, which opens the
backward pass and rotator for their work after ``cir_last`` and the
``restart`` cycle; ``u_gate_format`` opens the write formatter's datapath
from one cycle before RECEIVE to one after it, or for a pending bank write.
The pin registers, framing state, sequencer and handshake ends stay
ungated. The specification is ``doc/plan.rst``, release 5.0, with review
rows C1 to C4 and V1 to V10 in ``doc/design_review.rst``.

The bench is the locked one with the 1.1, 1.2 and 2.0 patches and
``gating/bench.patch``, which changes the ``ID`` and puts model-generated
cases (``tests/cases/gating``) at the head of the existing case and
backpressure runs; all twelve runs pass on the RTL and on the routed
netlist. ``make gating-equivalence`` proves the RTL equal to 2.0's with the
66 gates as enables but for the ``ID`` bits, and the formatter registers by
a receiver proof. Each of four mutants (an entry gate on its neighbour's
write, the backward gate without ``restart``, a gate per lane without hold
multiplexers, the 2.0 ``ID``) fails a named bench run; the formatter gate
closing a cycle early passes the bench and fails the edge count
(``scripts/gate_edges.py``, 192, 789 and 35,662 edges on the workload) and
the receiver proof. The trees took thirteen trials at the tree stage and two
routed layouts (``runs/gating.rst``).

=================================== ================== ==================
figure                              2.0 (release)      5.0 (release)
=================================== ================== ==================
power on the workload (estimate)    60.635 mW          56.098 mW (goal 57.0)
clock-network power (estimate)      8.399 mW           6.356 mW (goal 7.5)
setup at ss, ``func``               +1.488 ns          +0.958 ns
hold at ff                          +0.180 ns          +0.178 ns
alignment at ss / ff                0.479 / 0.136 ns   0.467 / 0.134 ns
skew at ss (worst domain)           0.327 ns           0.433 ns (``clk_trk``)
clock-network slew at ss, tt, ff    203, 128, 96 ps    200, 119, 88 ps
placed cells                        37,497             34,293
=================================== ================== ==================

Release 4.0
-----------

A second receiver puts the block in a tall slot: the correlator above it, the
first-path detector below it, the AHB interconnect to its west and the clock
and test controller to its east. Release 4.0 is that derivative of 3.0: the
same function, ports, port budgets, clocks, memories and latencies, ``ID``
0x53540400, in a die of 2,167.98 x 3,021.92 um with ``cir_*`` on the north
edge, ``res_*`` on the south, the AHB and ``irq`` on the west, and
``clk_cir`` at the middle of the east edge with the test pins beside it
(``signoff/sts_combiner-portrait.toml``, ``make portrait-layout``). It is
not a drop-in for 2.0 or 3.0. It is signed off at 99.84 MHz against the
portrait limits, and at 83.2 MHz against the 83.2 MHz limits with 2.0's
constraints (``signoff/sts_combiner-portrait83.toml``, ``make
portrait-signoff-83``), whose divided clocks take 4.0's definitions.

The floorplan has four rows of two banks in the east 1,580 um of the core,
with a lane band inside each pair of rows and a middle channel between the
pairs. It came out of 35 trials judged at placement and global route
(``runs/portrait.rst``, ``doc/plan.rst``). Port 1 of every bank faces a band
or the middle channel, the feature memory stands beside the middle channel
and the state memory in the south-west corner. The clock root sits where the
bank gap meets the middle channel, on ``clk_cir``'s axis. The trials showed
that at the portrait's distances (far sinks 1,400 to 2,000 um from the root)
the clock trees could not keep every clock net under the 210 ps slew limit
and the alignment under 0.5 ns while the divided clocks came from the divider
flip-flops, whose clock-to-output alone is 0.77 ns. So the divided roots are
now ``clk_cir`` through clock gates whose enable is the divider's next rise
(``portrait/clock.patch``). This is the one RTL change besides ``ID``. The
rising edges and the cycle-level behaviour are unchanged, and the divided
clocks' high phase is ``clk_cir``'s. The locked bench passes all twelve runs
on it at 10.016 and 12.0192 ns. ``make portrait-equivalence`` proves the RTL
equal to 3.0's with this change but for ``ID`` bits 8 to 10, and, against
plain 3.0, different only at the two root muxes' divided inputs. ``make
portrait-clock-proof`` proves that the gated roots rise on exactly the
``clk_cir`` edges where 3.0's dividers rise. The mutant that moves the
``clk_rot`` gate by one edge passes the bench and is a listed survivor.

The release layout is what commit 3ddc7b3 builds with ``make
portrait-layout``; its final DEF is byte for byte that of the development
layout of 98fdf73, from which the trials' record takes its figures
(``runs/portrait.rst``). The figures below come from the clean ``make
signoff SIGNOFF_FLAGS=--record`` of 3ddc7b3: sign-off of the portrait
configuration, and the own checks (``make portrait-own``) in the same run.
Power and IR figures are estimates on the SRAMs' typical-only model.

=================================== ================== ==================
figure                              3.0 (release)      4.0 (release)
=================================== ================== ==================
setup at ss, ``func``, sign-off     +0.273 ns          +0.474 ns
hold at ff, ``func``, sign-off      +0.165 ns          +0.170 ns
``clk_cir`` insertion at ss         3.292 ns           3.420 ns
divided insertion at ss             3.534, 3.604 ns    3.557, 3.526 ns
skew, worst domain, ss              0.284 ns           0.276 ns
alignment at ss (ff)                0.368 (0.093) ns   0.354 (0.111) ns
clock-network slew, ss, tt, ff      208, 126, 95 ps    210, 130, 97 ps
worst SRAM address pin at ss        0.0388 ns          0.0394 ns
power on the workload               72.108 mW          73.369 mW
clock-network power                 9.662 mW           9.971 mW
IR drop                             0.036%             0.034%
=================================== ================== ==================

Sign-off of the portrait configuration passed in the clean run (28 checks,
``record`` writing the rows) and again with ``--release`` at commit 952d559
(30 checks, nothing open; ``runs/release.rst``). Every own check passes on
the layout: the clock report at ss, tt and ff, scan shift through all eight
chains, reset in four states (0 unknown values), the ten portrait floorplan
rules (among them the 65 stream registers within 50 um of their pins and the
240 port 1 capture registers within 150 um of their ``dout1`` pins) and the
SRAM pins. The goals hold: power at most 74.0 mW, clock power at most
10.1 mW, and the slot's width, height and area. At 83.2 MHz the same layout
passed with ``--record`` (28 checks, 61.409 mW, setup +2.289 ns at ss) and
with ``--release`` at commit ef52c73 (30 checks, nothing open). ``make
portrait-views`` wrote the 4.0 views and read them back (``views-check`` and
its bad case pass), and the top trial routed the portrait LEF at a top of
its own with every one of the 171 pins reached and no violation
(``runs/views.rst``).

What limits release 4.0:

- The clock-network slew at ss sits at the 210 ps limit, with no margin, on
  root pairs in the crowded root area.
- The alignment at ss, 0.354 ns, keeps 0.046 ns under the 0.40 ns target.
- The mutant that moves the ``clk_rot`` gate by one ``clk_cir`` edge passes
  the locked bench. ``make portrait-clock-proof`` catches it, and its bad
  case runs in CI.

Release 3.0
-----------

A receiver whose correlator streams its taps at the chip rate divided by 5
needs the block at 99.84 MHz: ``clk_cir`` at 10.016 ns, ``clk_rot`` at 20.032
and ``clk_trk`` at 40.064 ns, with ``hclk`` and scan shift as before. A
64-block packet then combines in 20.5 us instead of 24.6 us. Release 3.0 has
the function of 2.0 and ``ID`` 0x53540300, and its release is signed off at
99.84 MHz, against the grade's locked limits
(``signoff/sts_combiner-fast.toml``). A separate run judges the same layout
at 83.2 MHz against the 83.2 MHz locked limits, as a drop-in for 2.0 there
(``signoff/sts_combiner-fast83.toml``, ``make fast-signoff-83``): **SIGNOFF
PASS**, setup +2.273 ns at ss, 60.353 mW (``runs/fast.rst``). 2.0 stays the
83.2 MHz part and the default views.

The routed 2.0 layout timed at the new clocks missed setup by 2.43 ns in four
classes: the rotator CORDIC, the lane interpolation, the configuration
snapshot crossing and the feature products (``runs/fast.rst``). The same RTL
synthesized at the grade's clocks and placed missed nothing, since synthesis
had built 2.0 just fast enough for 48 ns in ``clk_trk``. So 3.0 adds no
pipeline stage and keeps every latency of 2.0; its RTL change is ``ID``
alone (``fast/rtl.patch``). The crossing and reset bounds were derived again
from the handshakes' edges and are one ``clk_cir`` period, 10.0 ns
(``constraints/fast.sdc``, ``doc/plan.rst``). The locked bench runs its
twelve runs at 10.016 ns with one change in ``fast/bench.patch``: its
``reset_ahb`` wait for the ``hresetn`` release was -8.0 ns at the new period,
and now moves on by whole cycles (``make fast-check-cases`` keeps the bench
without the fix as a failing case). ``make fast-equivalence`` proves the 3.0
RTL equal to 2.0's but for ``ID`` bit 8.

3.0 is a new base layer from synthesis on 2.0's outline, grid, macro places
and pins, with the 1.1 spares and the memory clock gates. The clock trees
were rebuilt three times (``runs/fast.rst``). The divided trees set the
arrival that every other tree is padded to, so they reach 1,000 um without
repeaters, and branches of up to eight leaves within 500 um keep the number
of long root wires at 2.0's, which brought the clock power under its goal.
``fast/settings.tcl`` holds the grade's layout settings.

Power on the workload with the clocks at the grade's periods, by sign-off
power (estimates on the SRAMs' typical-only model):

=============================== ========= ========= =========
group (mW)                      2.0       3.0       2.0 x 1.2
=============================== ========= ========= =========
macros, with the fixed figure   38.53     46.20     46.24
registers                       8.46      10.04     10.16
clock network                   8.40      9.66      10.08
combinational logic             5.24      6.20      6.29
total                           60.64     72.11     72.76
=============================== ========= ========= =========

The goals were at most 74.0 mW and 10.1 mW of clock power. Sign-off's frozen
check on 3.0, against the 2.0 layout:

============================================= ==========================================
frozen item (3.0 against 2.0)                 result
============================================= ==========================================
die and core outline                          0 changes
pins (shape, layer, place) and pin order      0 changes each
ports                                         0 changes
placement, clock tree, wiring                 new (a new base layer)
============================================= ==========================================

The clock figures against 2.0 at ss (``make fast-own``):

=============================== ============ ============ ==============================================
figure                          2.0          3.0          cause of the change
=============================== ============ ============ ==============================================
``clk_cir`` insertion           3.340 ns     3.292 ns     its ceiling lowered from 3.36 to 3.30 ns
divided insertion               3.644,       3.534,       the divided trees' farthest roots without
                                3.623 ns     3.604 ns     repeaters
alignment                       0.479 ns     0.368 ns     as above (limit 0.5 ns, target 0.40 ns)
clock-network slew              203 ps       208 ps       longer root wires (limit 210 ps)
worst SRAM address pin          0.0389 ns    0.0388 ns    a new placement (limit 0.04 ns)
=============================== ============ ============ ==============================================

Release 2.0
-----------

The macros' typical Liberty charges each SRAM port's clock pin on every edge,
selected or not, and in 1.2 that was 30.4 of the block's 89.6 mW, for ports
that are selected in about one cycle in fifteen. Release 2.0 puts a clock
gate (``clock_gate``, test enable on ``test_mode``) in front of each of the
20 memory clock pins, enabled by that port's select, so that a port is
clocked only in the cycles in which it acts. Nothing else in the function
changes, and ``ID`` reads 0x53540200. 2.0 is a new base layer from synthesis
on the 1.2 outline, grid and macro places, with 1.2's pins copied shape for
shape, the 1.1 spare clusters (336 cells) and the revision ties
(``doc/plan.rst``, release 2.0; ``runs/power.rst``).

Each gate stands at the band centre, behind a ``clkbuf_8`` on its root mux,
and drives a tree of one sink to its pin, with the delay that matches it to
the other groups behind the gate. ``power/rtl.patch`` and
``power/bench.patch`` hold the change on top of the 1.1 and 1.2 patches. The
2.0 bench (the locked bench with the new ``ID``) adds clock monitors in its
copies of the SRAM models, which fail a run on any edge that clocks an idle
port, a lost select, a glitch or a missing edge in test mode. ``make
power-check-cases`` shows seven mutants of the gates failing it, among them an
enable one cycle late, which the locked bench's own result checks fail, and
``make power-equivalence`` proves 2.0 equal to 1.2 with the gates folded into
the selects, the three ID bits apart, and the gate cell equal to an enable on
small copies of both SRAM models.

Power on the workload, by sign-off power (estimates on the SRAMs'
typical-only model):

=============================== ========= ========= =========
group (mW)                      1.2       2.0       change
=============================== ========= ========= =========
SRAM clock pins (Liberty)       30.36     2.36      -28.00
SRAM fixed figure of the limits 36.00     36.00     0
clock network                   9.49      8.40      -1.09
registers                       8.45      8.46      +0.01
combinational logic             5.12      5.24      +0.13
SRAM data and leakage (Liberty) 0.17      0.17      0
total                           89.58     60.63     -28.95
=============================== ========= ========= =========

The goals were at most 76.0 mW (15% below 1.2) and no more clock power than
1.2's 9.486 mW. Sign-off's frozen check on 2.0, against the 1.2 layout:

============================================= ==========================================
frozen item (2.0 against 1.2)                 result
============================================= ==========================================
die and core outline                          0 changes
pins (shape, layer, place) and pin order      0 changes each
ports                                         0 changes
placement, clock tree, wiring                 new (a new base layer)
============================================= ==========================================

The figures that a new base layer had to keep:

=============================== ============ ============ ==============================================
figure                          1.2          2.0          cause of the change
=============================== ============ ============ ==============================================
setup at ss, ``func``           +1.120 ns    +1.488 ns    a new placement; the worst path is still the
                                                          configuration snapshot crossing
                                                          (``cfg_data[2]`` to ``snapshot[116]``)
hold at ff, ``func``            +0.164 ns    +0.180 ns    a new placement
``clk_cir`` insertion at ss     3.479 ns     3.340 ns     the lone memory pins left the ``clk_cir`` tree
divided insertion at ss         3.587 ns     3.644 ns     the memory buffers load the divided root muxes
alignment at ss                 0.347 ns     0.479 ns     as above, with ``clk_cir`` held under its
                                                          ceiling (limit 0.5 ns, target 0.4 ns)
worst SRAM address pin at ss    0.0388 ns    0.0389 ns    a new placement (limit 0.04 ns)
=============================== ============ ============ ==============================================

Release 1.2
-----------

In 1.0 and 1.1 the whole AHB slave leaves reset two ``hclk`` edges after
``hresetn`` rises, so a transfer whose address phase falls on either edge
gets OKAY whatever it is, and a write there is lost. An AHB-Lite master may
start a transfer on the first edge after reset. From 1.2 such a transfer gets
the response and the effect that it gets at any later time: a write is
performed with one or two wait states while the registers are still held, a
refused write gets the two-cycle ERROR, and a read returns the addressed
register (``doc/interface.rst``). The seven address-phase and response
flip-flops leave reset with ``hresetn`` itself. That rests on the master
driving IDLE as ``hresetn`` rises, which the integration notes state, the
sign-off configuration declares as the crossing's reason and the bench
asserts. ``ID`` reads 0x53540101, metal revision 1.

The change is made in metal alone on the routed 1.1 database, as after a
base-layer tape-out: six spare cells of the AHB cluster beside the slave
and the bit-0 revision tie take the connections of
``metal/connections.txt``, and only the 14 nets whose pins changed are
routed again on met1 to met4 (``doc/plan.rst``, release 1.2;
``runs/metal.rst``). ``metal/rtl.patch`` and ``metal/bench.patch`` hold the
RTL and bench changes on top of the 1.1 patches, and make applies all four
to a copy. Sign-off's frozen check on 1.2, against the 1.1 layout:

============================================= ==========================================
frozen item (1.2 against 1.1)                 result
============================================= ==========================================
base layers (same cells in the same places,   0 changes
fill included)
placement, clock tree, pins, outline, ports   0 changes each
met5 wiring                                   0 changes
cells added, removed, resized, moved          0, 0, 0, 0 (bounds 0 each)
nets routed again                             17 (bound 30; the 1.2 runs checked 60)
============================================= ==========================================

The figures that the change had to keep:

=============================== ============ ============ ==============================================
figure                          1.1          1.2          cause of the change
=============================== ============ ============ ==============================================
setup at ss, ``func``           +1.121 ns    +1.120 ns    wires routed again add 0.07 fF to
                                                          ``cfg_data[2]``'s net on the same crossing path
hold at ff, ``func``            +0.164 ns    +0.164 ns    none
``clk_cir`` insertion at ss     3.479 ns     3.479 ns     none (limit 3.5 ns)
worst SRAM address pin at ss    0.0388 ns    0.0388 ns    none (limit 0.04 ns)
AHB inputs, setup slack at ss   +7.895 ns    +7.098 ns    ``hreadyout``'s next value now depends on the
                                                          write decode, through three spare gates
AHB outputs, setup slack at ss  +5.543 ns    +5.540 ns    wires routed again couple onto ``hrdata[8]``'s
                                                          read path
=============================== ============ ============ ==============================================

Release 1.1
-----------

Software could not tell one release from another, so 1.1 adds a read-only
identification register. Release 1.0 answers ERROR at 0x38.

========== ======== ====== ============ =========================================================
address    name     access value        fields
========== ======== ====== ============ =========================================================
0x38       ``ID``   RO     0x53540100   [31:16] block code 0x5354, [15:8] base-layer revision (1),
                                        [7:0] metal revision (0)
========== ======== ====== ============ =========================================================

A read returns the value in every phase, while ``rst_n`` holds the core in
reset too, and from the first cycle after ``hresetn`` ends: the latched read
address has no reset in 1.1, so a read there returns the addressed register
while the others still leave reset. Each revision bit comes from a
``conb_1`` of its own, so a later metal revision moves a bit's net from one
output of its tie cell to the other (``doc/integration.rst``). The 1.0 RTL, bench, constraints and layout scripts
are unchanged, and ``make`` still rebuilds the 1.0 database and GDS from
them. ``eco/rtl.patch`` and ``eco/bench.patch`` hold the change, which make
applies to a copy. Three scripted stages on the routed 1.0 database carry in
the changed cones, place only new cells around the locked 1.0 cells, route
only the nets whose pins changed, and finish as 1.0 does
(``doc/plan.rst``, release 1.1; ``runs/eco.rst``). 336 spare cells in 28
clusters let the next functional change be made in metal alone.

The 1.1 configuration ``signoff/sts_combiner-eco.toml`` includes the same
locked limits, starts ``[frozen]`` from the 1.0 layout and bounds the
change. Sign-off's frozen check on 1.1:

============================================= ==========================================
frozen item (1.1 against 1.0)                 result
============================================= ==========================================
placement (no 1.0 cell moved or removed)      0 changes, 150 listed removals allowed
clock tree (cells, places, sinks)             0 changes, 28 spare flip-flops allowed
pins, outline, ports                          0 changes each
met5 wiring                                   0 changes
``except`` names that match no change         0
cells added, removed, resized, moved          557, 150, 0, 0 (bounds 620, 240, -, 0)
nets routed again                             917 (bound 1,000)
============================================= ==========================================

The four figures that the change had to keep:

=============================== ============ ============ ==============================================
figure                          1.0          1.1          cause of the change
=============================== ============ ============ ==============================================
setup at ss, ``func``           +1.170 ns    +1.121 ns    coupling from AHB nets routed again onto the
                                                          snapshot crossing path (``runs/eco.rst``)
hold at ff, ``func``            +0.164 ns    +0.164 ns    none
``clk_cir`` insertion at ss     3.479 ns     3.479 ns     none (limit 3.5 ns)
worst SRAM address pin at ss    0.0388 ns    0.0388 ns    none (limit 0.04 ns)
=============================== ============ ============ ==============================================

Status in detail
----------------

All eight releases are signed off, each by a whole sign-off in the same clean
``make signoff`` of 50ea7f2, as the first six were in that of 3ddc7b3 and the
first seven in that of 77d5f69, and every own check passes on the eight
layouts:
scan shift through all eight chains (747 x6, 748 and 410 flops), the
four-state reset check (on the patched RTL for 1.1, 1.2, 2.0, 3.0 and 4.0),
the floorplan rules (for 1.1 against the 1.0 layout and for 1.2 against 1.1,
with the spares named, and the portrait's own rules for 4.0), the clock
report at ss, tt and ff, and the SRAM pin slew at ss, tt and ff. Release 4.0
also passes its ``--release`` run, and at 83.2 MHz its ``--record`` and
``--release`` runs, on the same build. The 2.0 bench passes on the 2.0 RTL
and fails on each of its seven mutants, and the 2.0 RTL is proven equal to
1.2's with the gates as enables. The 3.0 bench passes on the 3.0 RTL at
10.016 ns and fails on each of its five mutants, and the 3.0 RTL is proven
equal to 2.0's but for ``ID`` bit 8. The 4.0 bench passes on the 4.0 RTL at
10.016 and 12.0192 ns and fails on five of its six mutants, the sixth being
a listed survivor that the proof of the divided roots catches; the 4.0 RTL
is proven equal to 3.0's with the divided-root change but for ``ID`` bits 8
to 10. The 3.0 layout also passes sign-off at 83.2 MHz as a drop-in for 2.0,
in a run of its own. Release 5.0 passes its sign-off in the clean
``make signoff`` of 77d5f69 and its ``--release`` run, and every own check
on its layout (the clock report at ss, tt and ff, the edge count and its bad
cases, scan shift, the four-state reset, 2.0's floorplan rules and the SRAM
pins). Release 6.0 passes its sign-off in the clean ``make signoff`` of
50ea7f2 and its ``--release`` run, and every own check on its layout, the
reset assertion check with its bad case on the 5.0 RTL among them; the 6.0
bench fails on 5.0 at each fault that the ports can show. No sign-off item is
open, and the project has no pending list.

Margins and known weaknesses:

- Setup at ss lost 0.050 ns in 1.1 through coupling onto the configuration
  snapshot crossing. A trial without spares recovered 16 ps, and double
  spacing on the changed nets did not route (``runs/eco.rst``). The new read
  cones are built of small gates, so ``hrdata`` leaves about 1.9 ns later at
  ss than in 1.0, still 5.5 ns inside its 13 ns budget.
- Release 1.2 takes transfers in the two ``hclk`` cycles after ``hresetn``
  only because the master drives IDLE as ``hresetn`` rises. The bench
  asserts it for its own master; a top must meet it
  (``doc/integration.rst``). In 1.0 and 1.1 a write there gets OKAY and is
  lost.
- The 1.2 wait adds a path from ``haddr`` to ``hreadyout``'s D that counts
  only while the registers are held, and the AHB inputs keep 7.1 ns of their
  13 ns budget at ss where 1.1 kept 7.9. ``hreadyout`` and ``hrdata[0]``
  leave 0.19 and 0.28 ns later than in 1.1 (``runs/metal.rst``). The bench
  follows an arm made on those edges to RECEIVE and a short window, but no
  packet with checked results.
- The cone finder chooses what to carry by random simulation; sign-off's
  ``equiv`` and ``rtl`` checks are the proof. The configuration's ``except``
  list names the 150 removed cells of this layout by name, so any other
  removal fails ``frozen``.
- Release 1.2 uses six of the 336 spare cells; the other 330 have not been
  connected or checked beyond sign-off's frozen check.
- The 1.2 connect stage's own stop on a changed cell has never been seen to
  fail, since a connection list cannot move a cell. Sign-off's ``frozen``
  check compares every cell and filler with 1.1 and passed.
- Release 2.0's alignment at ss is 0.479 ns, within the 0.5 ns limit but
  over the 0.4 ns target and 0.13 ns above 1.2's: the memory gates' buffers
  load the divided root muxes, and ``clk_cir`` stays under its ceiling
  (``runs/power.rst``). Its divided insertion grew from 3.587 to 3.644 ns.
- The memory gates are proven equal to enables on 16-word copies of the SRAM
  models, and simulated only without delays. The 2.0 bench's clock monitors
  sit in its copies of the SRAM models, since sign-off does not let a bench
  reach inside the design, and their lost-select check assumes that a select
  changes just after its own port's edge, which held in every run.
- ``clk_cir`` insertion keeps 0.021 ns of its 3.5 ns limit, and the worst
  SRAM pin 0.0012 ns of its 0.04 ns, in 1.0 to 1.2. In 2.0 they keep
  0.160 ns and 0.0011 ns, and in 3.0 0.208 ns and 0.0012 ns. The clock tree's
  delay cells come in steps of about 0.15 ns, and a 0.02 ns lower ceiling for
  ``clk_cir`` took the alignment to 0.53 ns (``runs/clock_tree.rst``).
- The test-mode run holds tap 0 to exactly 324 cycles after ``cir_last``.
  That count is the RTL's own, measured and not derived from the
  specification (``doc/plan.rst``, modes).
- Survivors 9, 30 and 31 (and 90 and 105 of the control draw) remain in 1.0
  to 1.2: two registers that are always written before they are read, and
  the state memory's write-only port on the other ``clk_trk`` edge, which no
  port and no zero-delay simulation shows. In 2.0 mutant 30 inverts the
  gated clock at the same pin and the test-mode run catches it, so 2.0
  leaves 9 and 31 (28 of 30).
- Sign-off's ``rtl`` check rests 694 of 17,617 compare points in 2.0 (702
  of 17,579 in 1.2, 700 of 17,582 in 1.1, 692 of 17,579 in 1.0) on random
  simulation rather than a
  proof, and compares only with ``scan_en`` and
  ``test_mode`` at 0. Its ``drc`` leaves density unchecked.
- The ss and ff slew limits of the clock report are derived from the tt
  limit by the clock cells' tables; only tt is sign-off's.
- Release 3.0's clock-network slew at ss is 208 ps against the 210 ps limit,
  on root nets that reach far without repeaters, and its setup margin at ss
  is 0.273 ns, on the configuration snapshot crossing under its 10.0 ns
  bound. Both are deterministic results of the committed flow, but leave
  little room for a change of placement (``runs/fast.rst``).
- The 3.0 bench patch changes one wait of the locked bench's ``reset_ahb``,
  which was negative at 10.016 ns. It removes no check and leaves the
  83.2 MHz runs as they were, which ``make fast-check-cases`` shows; the
  release moves from the fifth to the sixth tap after the hook.
- The 3.0 equivalence with 2.0 proves every point with the 2.0 revision put
  back, and shows the difference at ``hrdata[8]`` alone in a second run; a
  run that reports a difference proves nothing about the points after it,
  so the first run is the proof.
- Release 3.0's power and IR figures at 99.84 MHz count the memories at the
  grade's 4.8 and 2.4 mW. Its run at 83.2 MHz is a separate target, not part
  of ``make signoff``, and ran on the clean build of ff6d1a8 after the
  release run.
- Release 4.0's clock-network slew at ss is 210 ps, at the 210 ps limit
  with no margin, on root pairs in the crowded root area, and its alignment
  at ss is 0.354 ns, 0.046 ns under the 0.40 ns target. Its setup margin at
  ss is 0.474 ns, on the configuration snapshot crossing as in 3.0
  (``runs/portrait.rst``).
- In 4.0 the mutant that enables the ``clk_rot`` gate on ``rot_div_q``
  instead of its complement, which moves every ``clk_rot`` edge by one
  ``clk_cir`` period, passes all twelve runs of the locked bench: no port
  shows the phase of the divided clocks in a simulation without delays. Only
  ``make portrait-clock-proof`` catches it, and ``portrait-clock-proof-case``
  runs that in CI (``tests/cases/portrait``).
- The 4.0 divided roots are high for ``clk_cir``'s high phase, so the timer
  needs 4.0's ``-edges`` clock definitions. The 83.2 MHz configuration of
  4.0 has them from commit 0910301 on (``func_83.sdc``); the release build
  of 3ddc7b3 ran only the 99.84 MHz configuration, which always had them.
- Release 5.0's alignment at ss is 0.467 ns, 0.033 ns under the 0.5 ns
  limit (2.0 kept 0.021 ns) and 0.067 ns over the 0.4 ns target. Its
  ``clk_trk`` skew, 0.433 ns, is the lane-table entries' lateness: an
  entry's registers spread by bit across the lane table, each entry gate
  drives a buffer over three leaves, and the entry groups, which meet only
  divided sinks, are exempt from setting the common arrival
  (``runs/gating.rst``).
- Release 5.0 places 34,293 cells, 9.8% under the plan's 38,000, since its
  2,240 hold multiplexers went.
- In 5.0 the formatter gate that closes a cycle early passes every bench run
  and the point-by-point part of the equivalence; the edge count and the
  receiver proof catch it. Sign-off's two new surviving mutants (17 and 26)
  hold a gate enable open, which adds clock edges where the bench sees no
  wrong value; only the edge count sees that kind of fault.
- A re-arm in the very cycle of a take cannot be made from the bench's case
  files, so the edge count's rule for it was checked on a scratch copy of
  the bench only.
- The 5.0 equivalence holds ``test_mode`` and ``scan_en`` at 0; in test
  mode the entries take a new word on every tracker edge, so 5.0's result
  stream has no defined values there. Sign-off's ``rtl`` check rests 725 of
  17,672 compare points of 5.0 on random simulation.
- The hand-off LEF has been placed and routed only at a small top of its own
  (``make views-top``: every signal pin reached through a buffer beside it,
  no routing violation), with no power grid and no timing at that top, and
  no top-level DRC or LVS has used the abstract (``runs/views.rst``).

The RTL and the outline are frozen (``doc/plan.rst``, RTL freeze). Release
1.1 changes the RTL only through ``eco/rtl.patch``, 1.2 through
``metal/rtl.patch`` on top of it, and 2.0 through ``power/rtl.patch`` on top
of both. Release 3.0 changes it through ``fast/rtl.patch`` on top of the 2.0
patches, and times it with ``constraints/fast.sdc``. Release 4.0 changes
it through ``portrait/rtl.patch`` (``ID``) and ``portrait/clock.patch`` (the
divided roots, and their definitions in the constraints) on top of 3.0's.
Release 5.0 changes it through ``gating/rtl.patch`` on top of the 2.0
patches.

Layout of the repository
------------------------

================ ============================================================
folder           contents
================ ============================================================
``doc/``         specification (``plan.rst``), ports and registers
                 (``interface.rst``), design review, integration notes
``rtl/``         SystemVerilog, one module per file, top ``sts_combiner``
``model/``       bit-exact reference model, channel generator, case generator
``tb/``          self-checking top-level testbench, scan and reset benches,
                 simulation models
``tests/``       generated bench cases, bad inputs of the own checks
``constraints/`` SDC for the ``func`` and ``scan`` modes
``flow/``        layout stages (floorplan to GDS) and hand-off views
``scripts/``     floorplan, clock and scan-chain checks of the project's own
``signoff/``     sign-off configurations of 1.0, 1.1, 1.2, 2.0, 3.0 and 4.0,
                 locked limits of both grades and of the portrait
``eco/``         release 1.1: RTL and bench patches, the cone finder, the
                 stages on the 1.0 database and the spare cells
``metal/``       release 1.2: RTL and bench patches, the connection list and
                 the metal stage on the 1.1 database
``power/``       release 2.0: RTL and bench patches, its make include, the
                 spare counts, the mutant cases and the equivalence scripts
``fast/``        release 3.0: RTL and bench patches, its make include, the
                 grade's layout settings and the mutant cases
``portrait/``    release 4.0: RTL, clock and bench patches, its make includes,
                 the portrait settings, macro and pin scripts, the mutant
                 cases and the proof of the divided clock roots
``runs/``        run table and records of the runs that decided something
``tools/``       tool commands, synthesis script, versions (see
                 ``tools/README.rst``)
================ ============================================================
