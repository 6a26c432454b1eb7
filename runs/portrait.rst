Release 4.0 portrait derivative
===============================

Release 4.0 puts the 3.0 function and clocks in a slot of 2,167.98 x
3,021.92 um, with the stream on the north edge, the result on the south, the
bus on the west and ``clk_cir`` and the test pins on the east
(``doc/plan.rst``, release 4.0). This record gives the floorplan as built,
each trial of the floorplan and the clock trees with what it showed and what
changed next, the first routed layout, and what limits the derivative now.
Power figures rest on the SRAMs' typical-only Liberty view and are estimates.

Floorplan
---------

``portrait/macros.tcl`` and ``portrait/pins.tcl`` place the macros and pins
from the outline and the macros' sizes (``make portrait-place``):

- Four bank rows of two in the east 1,580 um of the core, 24 um in from the
  east edge, with a 189.8 um gap between the columns. From the north: banks 0
  and 1 (MX), lane band A (350 um), banks 4 and 5 (MX), the middle channel
  (334 um), banks 2 and 3 (R0), lane band B, banks 6 and 7 (R0), and the
  south strip. Port 1 (``clk1`` and ``dout1``) of every bank faces a lane band
  or the middle channel, and port 0 of the outer rows faces the strips.
- The feature memory (MX) level with banks 4 and 5 above the middle channel,
  and the state memory (MX) level with banks 6 and 7, both 24 um in from the
  west edge.
- ``cir_*`` over the bank gap on the north edge, ``res_*`` over it on the
  south edge, the AHB over the middle 40% of the west edge, ``clk_cir`` at
  the middle of the east edge with the other east pins within 150 um of it.
- The clock root muxes, dividers and gates on ``clk_cir``'s axis where the
  bank gap meets the middle channel.
- Port 1 capture registers beside their ``dout1`` pins and the stream
  registers beside their pins (``flow/global_place.tcl``), and scan chains in
  strips from south to north whose ends face the east edge
  (``flow/scan_stitch.tcl``).

Trials
------

Each trial ran the flow to global route (``make portrait-groute``, 8 or 6
threads) and was judged by the global route's overflow and its tightest area,
the tree stage's figures and the clock report on the tree stage's estimate
(``scripts/clock_report.tcl`` at ss on ``10_cts.odb``). The tree stage's
estimate came within 0.03 ns of the routed figures in 3.0; its slews come
out about 15 ps lower than routed ones here (trial 25 below).

The first floorplan is the plan's: banks 0, 1, 2, 3 in R0 and 4, 5, 6, 7 in
MX, the memories in the west column's corners, the root at the die's centre,
and 3.0's tree rules. It routed globally with 106 overflowing tracks, the
tightest area at the middle channel's bank edges (109%), and no endpoint
failed after placement. The tree stage put the divided trees' common arrival
at 3.829 ns against 2.657 to 3.437 ns in 3.0: the ``clk_rot`` tree took 22
roots, 18 repeaters and 4 heads where 3.0 had 7, 0 and 1. Its far sinks are
the port 1 capture registers at the north and south strips and the bank
``clk1`` pins in the outer rows, 2,400 um from the root, and the lanes
between bank rows, which the trees reach round a bank through the gap or the
west channel.

===== ============================================ ========= =========== ========== =========
trial change                                       overflow  alignment   worst slew divided
                                                             (est., ns)  (est., ps) arrival
                                                                                    (ns)
===== ============================================ ========= =========== ========== =========
1     the plan's floorplan, 3.0's trees            106       about 0.59  n/a        3.829
2     port 1 of every bank faces a band or the     4,409     n/a         n/a        3.782
      middle channel (rows 0/1 and 4/5 MX, 2/3
      and 6/7 R0), both memories beside the
      middle channel
3     memories back in the corners, root on the    n/a       n/a         n/a        3.755
      bank gap's axis
5     capture registers at ``dout1``, divided      n/a       0.499       305        3.606
      trees reach 1,500 um without repeaters
9     ``clk_cir`` ceiling 3.36 ns, roots within    58        0.497       278        3.607
      550 um of their branches
11    feature memory beside the middle channel,    1,975     0.346       250        3.519
      reach 1,250 um
12    as 11 with 3.0's reaches (1,000 um)          2,142     0.544       229        3.698
13    every tree 1,250 um, roots halfway           1,952     0.304       265        3.513
19    reaches 900 um, roots within 550 um          1,372     0.589       238        3.689
25    reaches 850 um, each leaf to the ``clk_cir`` 1,692     0.689       222        3.791
      ceiling, trunk 150 um in
28    25, trunk back at the pin, and the divided   45        0.231       224        3.294
      roots from clock gates on ``clk_cir``
29    28, repeaters within 650 um, divided reach   41        0.387       213        3.511
      700 um, a relay pair on the ``clk_cir``
      trunk
30    29, ``clk_cir`` ceiling 3.40 ns, heads of    53        0.372       210        3.492
      nine pairs
36    30, pairs 20 um from their heads             55        0.385       206        3.504
37    36, heads of eight pairs                     51        0.368       207        3.517
===== ============================================ ========= =========== ========== =========

Trials 4, 6 to 8, 10, 14 to 16, 20 to 22, 26 to 27, 31 to 35 and 38 to 39
varied one setting of the trial before them. They are left out of the table because they showed
nothing the table does not:

- Trial 4 turned the banks back to the plan's orientations, with the root on
  the gap's axis. The divided arrival was 0.115 ns later than in trial 3.
- Trials 7 and 8 replaced each repeater pair with one ``clkbuf_16``. The
  arrival was 0.16 ns later than with the pairs.
- Trials 15, 16, 21 and 22 gave each root one branch, and 21 and 22 also
  gave heads up to twelve pairs. Seven heads on a gate's output took 320 ps,
  and the twelve-pair heads took 259 ps.
- Trial 27 narrowed the bank block to 1,540 um, which widens the west
  channel to 104 um. It lowered the overflow of trial 25 from 1,692 to
  1,235, and the tightest area stayed at 133%. From trial 28 on, the overflow
  fell to 41 to 73 tracks with the block at 1,580 um, and the narrowing was
  not taken.
- Trial 31 let roots pair branches up to 600 um apart. Branch nets reached
  270 ps.
- Trials 32 to 35 tried repeaters within 600 um (0.357 ns, 209 ps), pairs 90
  um from their heads (221 ps), and ``clkinv_2`` pair inputs. The
  ``clkinv_2`` inputs left the pairs' ``clkinv_16`` with 294 ps at its input
  and 0.36 ns later.
- Trials 38 and 39 kept an area round the root free of logic during global
  placement. A partial blockage failed the detailed placement's check over
  the taps under it, and a soft one of 100 by 100 um left the heads' nets at
  217 ps. Neither was taken. Trial numbers 17, 18, 23 and 24 were not run.

What the trials showed
~~~~~~~~~~~~~~~~~~~~~~

The clock trees could not meet the slew limit and the alignment together
with the dividers as flip-flops:

- A clock net over about 700 um passes 210 ps at ss (0.207 ns at 704 um,
  0.245 ns at 1,009 um, 0.265 ns at 1,166 um on the estimate). The far sinks
  lie 1,400 to 2,000 um from the root. These are the stream registers on the
  north and south edges, the formatter and sequencer in the west column, the
  tracker, and the lanes at the bands' west ends. Reaching them in one stage
  breaks the slew limit (trials 5, 9, 11 and 13, 250 to 305 ps). Reaching
  them through a repeater pair costs 0.18 ns (trials 12, 19 and 25).
- The divided trees start 0.95 ns after ``clk_cir``'s. The divider
  flip-flop's clock-to-output is 0.77 ns (trial 25: ``CLK`` at 0.620 ns,
  ``Q`` at 1.387 ns), then the root mux and the gate follow. ``clk_cir``'s
  latest sink is held at its ceiling below the 3.5 ns limit. So every
  repeater on a divided path widens the alignment.
- Moving the trunk pair 150 um in from the pin (trial 25) left the first
  150 um to the port's ``clkbuf_4`` driver. It made every tree 0.14 ns later
  and was dropped.
- The first routed layout (trial 25, below) confirmed the estimate. It had
  0.705 ns of alignment and 239 ps of slew.

This is the case the specification's fallbacks foresee. The bank
orientations that bring the outer ``clk1`` pins in were taken in trial 2.
The root was moved nearer the divided sinks in trial 3. Last, the divider
became a clock gate (trial 28, ``portrait/clock.patch``): each divided root
is ``clk_cir`` through a ``sdlclkp_4`` whose enable is the divider's next
rise. The rising edges and the cycle-level behaviour are the divided
clocks', and the high phase is ``clk_cir``'s. The divided trees' start moved
0.45 ns earlier, their arrival fell from 3.791 to 3.294 ns with the same tree
rules, and the alignment went from 0.689 to 0.231 ns. The bench passed all
twelve runs on that RTL at 10.016 ns (``signoff run
signoff/sts_combiner-portrait.toml --only lock,design,bench`` on the trial's
copy: design 14 of 14, bench 16 of 16). Trial 28's remaining slews are the
trunk's 800 um net into the root (224 ps, which now carries the two gates
too) and repeater and branch nets of 585 to 775 um (205 to 210 ps).

Trials 29 to 37 traded those slews against the alignment. A relay pair
halfway along the ``clk_cir`` trunk and repeaters within 650 um cleared the
long nets, but made the divided trees 0.22 ns later and the alignment 0.387
ns. A ``clk_cir`` ceiling of 3.40 ns took back 0.015 ns. The last nets near
the limit are in the crowded root area. These are the clock gates' nets into
their heads, and the heads' nets into up to nine pairs, 12 to 85 um away.
The pairs 20 um out and heads of eight pairs (trial 37) leave them at 206
and 207 ps on the estimate.

First routed layout
-------------------

Trial 25 was routed to the end (``make portrait-layout``) to see what the
floorplan does beyond the clock. Its figures, from the flow's own timing on
extracted wires:

==================================== ================ =====================
figure                               trial 25         limit
==================================== ================ =====================
router violations after ECO          0                0
setup, func, ss                      +0.669 ns        0
hold, func, ff                       +0.181 ns        0
hold, scan, ff                       +0.181 ns        0
worst SRAM address and mask pin, ss  0.0385 ns        0.04 ns
alignment, routed, ss                0.705 ns         0.5 (0.40)
clock-network slew, routed, ss       239 ps           210 ps
==================================== ================ =====================

The floorplan routes and closes timing with margin. Only the clock figures
fail, as the trials foresaw.

Trial 30 was routed too, with the divided roots from clock gates. Then
``signoff run signoff/sts_combiner-portrait.toml`` ran on it, on the trial's
own copy of the 4.0 RTL and constraints (the routed files saved in the trial
folder). Results:

- **SIGNOFF FAIL, 26 checks passed.** Among them: bench, gatesim (24 of 24 on
  the routed netlist), equiv, structure, crossings, routing, antenna, lvs,
  slack (setup +0.263 ns, hold +0.153 ns), electrical, power (73.827 mW),
  ir, grid, sdc and mutants.
- **Three checks failed:**

  - ``clocks``, on the port skew of one register. ``trk_div_q``, clocked
    from the trunk at 0.659 ns against a mean of 3.209 ns, ended a scan chain
    into ``scan_out``. The chains now neither start nor end on a divider
    flip-flop (``flow/scan_stitch.tcl``).
  - ``goals``, on ``clock_power_mw``: 10.383 mW against 10.1.
  - ``record``, since ``runs/signoff.csv`` has no portrait row yet.

The flow's own clock report on the routed trial 30:

============================= =========== =========== =========== ===========
figure                        ss          tt          ff          limit
============================= =========== =========== =========== ===========
``clk_cir`` insertion         3.363 ns    1.885 ns    1.287 ns    3.5
divided insertion             3.572 ns    1.934 ns    1.300 ns    4.0
alignment                     0.395 ns    0.157 ns    0.107 ns    0.5 (0.40)
skew, worst domain            0.322 ns    0.179 ns    0.127 ns    0.6
clock-network slew            217 ps      139 ps      106 ps      210/150/103
============================= =========== =========== =========== ===========

The routed slews came out 7 ps above the tree stage's estimate. That is why
trials 36 and 37 followed.

Development layout
------------------

Four more changes came out of the routed trial 30 and the builds after it:

- Scan chains no longer start or end on a divider flip-flop
  (``flow/scan_stitch.tcl``). This fixed sign-off's port skew.
- The pins now keep a fixed order, with control pins first and bus bits
  ascending along each edge (``portrait/pins.tcl``). The placer had scrambled
  the bits of every bus.
- The heads now drive up to eight pairs, each 20 um out (trial 37).
- The memory gates' delay cells stand at the memories' clock pins
  (``clock_memory_pads_at_pin``). The layout built at commit 4042682 had
  passed the clock report at tt and ff and every other own check. At ss it
  failed on ``clk_cir`` insertion, 3.605 ns at the feature memory's
  ``clk0``. That group had been padded to 3.393 ns at the tree stage, under
  its 3.40 ns ceiling. Legalizing then moved its delay cells, which stood
  behind the gate in the crowded root area, and the group ended at 3.499 ns.
  At the pin the group stays at 3.398 ns. The same build also passed its
  sign-off but for the record (29 checks, with power 4 of 4 and the goals 8
  of 8).

The development layout is what commit 98fdf73 builds with ``make
portrait-layout THREADS=8 ROUTE_THREADS=8``. Its figures come from the
flow's finish stage, the own checks (``make portrait-own``, with the chain
tracer of commit 89a220f, which follows the ``bufbuf_8`` that repair put on
``scan_in[7]``) and ``signoff run signoff/sts_combiner-portrait.toml``
without ``--record``:

=========================================== ================ =====================
figure                                      development      limit or goal
=========================================== ================ =====================
router violations after ECO                 0                0
setup at ss, ``func`` (finish stage)        +0.339 ns        0
hold at ff, ``func`` (finish stage)         +0.172 ns        0
setup and hold at ss and ff, ``scan``       +13.398, +0.159  0
``clk_cir`` insertion at ss                 3.420 ns         3.5 ns
divided insertion at ss                     3.557, 3.526 ns  4.0 ns
skew, worst domain, ss                      0.276 ns         0.6 ns
alignment at ss, tt, ff                     0.354, 0.168,    0.5 ns (0.40 at ss)
                                            0.111 ns
clock-network slew at ss, tt, ff            210, 130, 97 ps  210, 150, 103 ps
worst SRAM address and mask pin at ss       0.0394 ns        0.04 ns
scan shift, eight chains                    0 errors         0
reset in four states                        0 unknown values 0
floorplan rules                             10 of 10         all
=========================================== ================ =====================

Sign-off (``signoff run signoff/sts_combiner-portrait.toml``, no ``--record``,
in a worktree at 98fdf73, where there is no lock to compare) gave:

- **SIGNOFF FAIL, 28 checks passed.** Only ``record`` failed, since
  ``runs/signoff.csv`` has no portrait row. The checks that passed include
  ``bench``, ``gatesim`` (24 of 24 on the routed netlist), ``equiv``,
  ``rtl``, ``structure``, ``crossings`` and ``clocks`` (28 of 28, port skew
  included).
- Also passed: ``slack`` (setup +0.474 ns, hold +0.168 ns), ``electrical``,
  ``power`` (73.369 mW, clock network 9.971 mW), ``ir`` (0.03%),
  ``routing``, ``drc`` (density not checked), ``lvs``, ``mutants``, and
  ``goals`` (8 of 8: power 74.0 and clock power 10.1 mW, the slot's width,
  height and area, the tap rate).

The layout built at 4042682 passed the same checks with 73.409 mW. The 83.2
MHz configuration on that layout (``signoff/sts_combiner-portrait83.toml``)
also failed ``record`` alone, with 29 checks passing, 61.444 mW and setup
+2.454 ns at ss. ``make portrait-views`` on the development layout wrote the
views and read them back (``views-check`` passes). ``views-top`` routed the
portrait LEF at a top of its own: 171 pins reached, 26,248 um of wire, no
violation. ``views-top-case`` failed its two bad LEFs as it must.

Against 3.0, power rose from 72.108 to 73.369 mW and the clock network from
9.662 to 9.971 mW. The trees take 517 delay cells and 43 more after
legalizing, against 360 in 3.0, and the divided trees take 30 repeaters, from
their far sinks in the bands' west ends and the west column.

What limits the derivative:

- The clock-network slew at ss, 210 ps against the 210 ps limit, on root
  pairs' inputs in the crowded root area.
- The alignment, 0.354 ns against the 0.40 ns target.
- Setup at ss, +0.474 ns at sign-off, on the configuration snapshot crossing
  as in 3.0.

Release build
-------------

``make -j2 signoff SIGNOFF_FLAGS=--record THREADS=8 ROUTE_THREADS=8`` ran on
a clean checkout of commit 3ddc7b3 with an empty build folder. It rebuilt
1.0, 1.1, 1.2, 2.0, 3.0 and 4.0 from synthesis to GDS, ran the six sign-off
configurations two at a time, and ran every own check on the six layouts, in
109 minutes. Every configuration gave **SIGNOFF PASS**::

  SIGNOFF PASS sts_combiner: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
  SIGNOFF PASS sts_combiner-eco: 29 passed; not applicable: lock, rebuilt, levels, faults, record
  SIGNOFF PASS sts_combiner-metal: 29 passed; not applicable: lock, rebuilt, levels, faults, record
  SIGNOFF PASS sts_combiner-power: 29 passed; not applicable: lock, rebuilt, levels, faults, record
  SIGNOFF PASS sts_combiner-fast: 29 passed; not applicable: lock, rebuilt, levels, faults, record
  SIGNOFF PASS sts_combiner-portrait: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

``lock`` is not applicable in a checkout outside the project's own folder,
and ``record`` wrote the rows rather than comparing them: the 16 portrait
rows were new, and the other rows came out with the figures they had. The
own checks all passed, on 4.0 with the figures of the development layout
above (``make portrait-own``: clock report at ss, tt and ff, scan shift
through 747 x6, 748 and 410 flops with 0 errors, reset in four states with 0
unknown values, floorplan rules 10 of 10, SRAM pins 0.0394 / 0.0258 /
0.0195 ns at ss / tt / ff). The final DEF of 4.0 is byte-identical to that
of the development layout of 98fdf73, and that of 3.0 to the clean build of
ff6d1a8.

On that build, in the working checkout:

- ``signoff run signoff/sts_combiner-portrait.toml --release`` at commit
  952d559 (the 4.0 rows committed) gave **SIGNOFF PASS**, 30 checks passing
  and nothing open, with the clean run's figures: setup +0.474 ns at ss,
  hold +0.168 ns, power 73.369 mW, clock network 9.971 mW, IR drop 0.034%
  (``runs/release.rst``).
- ``make portrait-signoff-83 SIGNOFF_FLAGS=--record`` at 952d559, with the
  83.2 MHz constraints carrying 4.0's divided clock definitions (commit
  0910301), gave **SIGNOFF PASS** with 28 checks: setup +2.289 ns at ss,
  61.409 mW. Its ``--release`` run is in ``runs/release.rst``.
- ``make portrait-views`` wrote the views and read them back
  (``views-check`` passes), and ``views-top`` routed the portrait LEF at a
  top of its own (``runs/views.rst``).

What limits the derivative in the release is what limited the development
layout, above: the clock-network slew at ss at its limit, the alignment
0.046 ns under its target, and setup at ss on the snapshot crossing.

Power of the release layout against 3.0
---------------------------------------

``signoff run signoff/sts_combiner-portrait.toml --only power --out
build/signoff/portrait_power`` on the release build of 3ddc7b3 gave 73.369 mW,
the release run's figure. ``scripts/power_breakdown.py`` set it against the
3.0 sign-off of the same build (``build/signoff/fast``), both with the
99.84 MHz limits' fixed macro power, and each side reproduced its own
sign-off figures from its rows within 0.1%. All figures are estimates on the
SRAMs' typical-only model.

By unit (mW; the macros include their fixed power; the clock gates, 0.064
and 0.070 mW in all, are counted with the other top-level cells):

============================ ======== ======== ========
unit                         3.0      4.0      change
============================ ======== ======== ========
clock tree                   9.512    9.746    +0.234
``u_receiver``               7.109    7.220    +0.111
eight tap banks              40.746   40.744   -0.001
``u_combiner``               4.220    4.240    +0.020
feature memory               2.980    2.979    -0.001
state memory                 2.474    2.474    0.000
top level, repair buffers    1.859    3.114    +1.255
top level, slew repair       0.632    0.294    -0.338
``u_ahb``                    0.747    0.748    +0.001
``u_tracker``                0.732    0.734    +0.002
``u_status_tx``              0.463    0.456    -0.007
SRAM pin drivers             0.181    0.181    0.000
``u_clock_reset``            0.141    0.158    +0.017
other cells and gates        0.310    0.282    -0.028
total                        72.108   73.369   +1.261
============================ ======== ======== ========

By clock (mW; registers, clock cells and macro ports together; 4.0's divided
clocks come from gates on ``clk_cir``, so the script names them ``clk_cir
gated by u_clock_reset``):

====================================== ======== ======== ========
clock                                  3.0      4.0      change
====================================== ======== ======== ========
``clk_cir``                            6.295    6.356    +0.061
``clk_cir``, ``u_gate_feat``           4.952    5.090    +0.138
``clk_cir``, bank port 0 gates (8)     20.831   20.844   +0.013
``clk_cir``, feature port 0 gate       1.798    1.815    +0.017
ungated divided roots [#roots]_        0.444    0.497    +0.053
bank port 1 gates (8)                  20.050   20.041   -0.009
``u_gate_rot``                         1.004    1.271    +0.267
``u_gate_trk``                         5.650    5.503    -0.147
``clk_trk`` memory port gates (3)      3.714    3.715    +0.001
``hclk``                               1.167    1.212    +0.045
other cells                            6.202    7.024    +0.822
total                                  72.108   73.369   +1.261
====================================== ======== ======== ========

.. [#roots] 3.0's ``clk_rot`` and ``clk_trk`` roots, and 4.0's behind the
   gates of ``u_clock_reset``.

Of the 1.26 mW that 4.0 draws more, the repair buffers on the tall slot's
longer data ways take 1.26 mW, less 0.34 mW of load and slew repair, and
show as 0.82 mW more in cells that no clock reaches. The clock network adds
0.31 mW, most of it in the ``u_gate_rot`` tree (+0.27 mW), which has 22 roots
and 24 repeaters where 3.0's had 7 and none, while the tracker's tree draws
0.15 mW less.

Earlier releases
----------------

The flow changes that the portrait needed default to the landscape
behaviour. ``make fast-layout THREADS=8 ROUTE_THREADS=8`` at commit 2194b3d
rebuilt the 1.0 and 3.0 layouts from synthesis in a build folder of their
own. Both final DEFs came out byte-identical to those of the clean build of
ff6d1a8. The 1.1, 1.2 and 2.0 layouts were not rebuilt.
