Release 3.0 speed grade
=======================

Release 3.0 is the 2.0 function closed with ``clk_cir`` at 10.016 ns
(``doc/plan.rst``, release 3.0). This record gives the baseline that showed
what the grade breaks, the fix of each path class and what it gained, the
clock trees, power by group against 2.0, what failed on the way and what
limits the grade now. Power figures rest on the SRAMs' typical-only Liberty
view and are estimates.

Baseline
--------

Two runs were read before any change. Both use ``constraints/fast.sdc`` and
the grade's limits. ``scripts/path_classes.tcl`` sorts the failing endpoints
of each into classes, one path per endpoint; a path counts as a wire when at
least half its cells are buffers or inverters.

**The routed 2.0 layout at the grade's constraints.** ``signoff run
signoff/sts_combiner-fast.toml --only timing -D build=build/fast_base -D
layout=build/power/layout/final`` (``build/fast_base`` holds the 2.0 RTL with
the grade's constraints, ``make fast-src FAST_OWN_PATCHES=``) failed setup at
ss::

  FAIL  slack        41 of 42 items passed, 81 s
        fail setup/func/ss_100C_1v60: -2.4298 ns (at least 0), u_tracker.u_rotator.u_cordic.stage[0]$_DFFE_PN0P_/Q to u_tracker.u_rotator.u_cordic.y[14]$_DFFE_PN0P_/D; 133 of 11812 endpoints miss, by 49.12 ns in all

Hold passed (+0.177 ns at ff). On the flow's own extraction of the same
layout the classes are:

============ ============ ================== ======== ========= ======== =====
launch       capture      from, to           class    endpoints worst    cells
                                                                (ns)
============ ============ ================== ======== ========= ======== =====
``clk_trk``  ``clk_trk``  tracker, tracker   logic    11        -2.896   52
``clk_rot``  ``clk_rot``  combiner, combiner logic    77        -1.506   32
``hclk``     ``clk_cir``  AHB, receiver      crossing 21        -0.582   14
``clk_cir``  ``clk_cir``  receiver, receiver logic    101       -0.518   27
============ ============ ================== ======== ========= ======== =====

The ``clk_trk`` class is the rotator's CORDIC, from its stage counter to
``y``, three iterations deep. The ``clk_rot`` class runs from the
scheduler's ``weight_group`` through a lane table's read multiplexer, the
interpolation product and its sum to ``y_i`` and ``y_q``. The crossing is the
configuration snapshot, ``u_ahb.cfg_data`` to ``snapshot``, whose 14 cells
hold 8 buffers on the way across the die. The ``clk_cir`` class is the
feature unit's products. No port path failed: ``res_ready`` reaches the
output register with +0.002 ns.

**The 2.0 RTL synthesized and placed at the grade's clocks.** ``make
fast-place FAST_OWN_PATCHES= FAST_BUILD=build/fast_base`` synthesized 29,916
cells (28,999 for 2.0) with 0.03 ns to spare by synthesis's own estimate, and
placed them on the 2.0 floorplan and pins. No endpoint failed after detailed
placement. Those within 1.5 ns:

============ ============ ================== ======== ========= ======== =====
launch       capture      from, to           class    endpoints worst    cells
                                                                (ns)
============ ============ ================== ======== ========= ======== =====
``clk_cir``  ``clk_cir``  receiver, receiver logic    154       +0.694   23
``clk_cir``  ``clk_cir``  ``res_ready``,     port     39        +0.893   10
                          combiner
``clk_rot``  ``clk_rot``  combiner, combiner logic    19        +1.009   26
============ ============ ================== ======== ========= ======== =====

The CORDIC and the snapshot crossing are not among them. Synthesis builds
just fast enough for its clock, and the 2.0 netlist had been built for 48 ns
in ``clk_trk``: at 40.064 ns it maps the same three iterations a cycle with
faster adders. Since the implementation closes every class without a new
stage, the RTL change of 3.0 is the ``ID`` revision alone.

Fixes and gains
---------------

The 3.0 copy (``make fast-src``) differs from 2.0 in ``ID`` alone, and the
flow synthesized it at the grade's clocks into 29,859 cells. Each class of
the baseline on the routed 3.0 layout, by ``scripts/path_classes.tcl`` on
the flow's extraction at ss (worst endpoint of each class):

======================================== =========== =========== ======================
class                                    2.0 layout  3.0 layout  fix
                                         at 3.0 (ns) (ns)
======================================== =========== =========== ======================
rotator CORDIC (``clk_trk``)             -2.896      +3.944      synthesis at 40.064 ns
lane interpolation (``clk_rot``)         -1.506      +1.046      synthesis, repair
snapshot crossing (``hclk`` to           -0.582      +0.133      repair to the 10.0 ns
``clk_cir``)                                                     bound
feature products (``clk_cir``)           -0.518      +0.317      synthesis
``res_ready`` to the output register     +0.002      +0.501      repair
whole block, sign-off setup at ss        -2.430      +0.273
======================================== =========== =========== ======================

The snapshot crossing is now the tightest class on the flow's extraction:
12 cells across the die under the 10.0 ns bound, where 2.0's 14 cells took
about 10.5 ns. The lane interpolation read -0.20 ns after placement and -1.25 ns
at global route, and the repair after the tree and the repair on extracted
wires brought it to +1.046 ns.

Clock trees
-----------

The grade's trees were rebuilt three times on the same placement, each judged
by the clock report and by sign-off's power on the routed layout. The tree
stage's estimate was used to choose among variants before routing.

================================ =========== =========== =========== ==========
figure at ss                     first       second      third       limit or
                                 (mux2_8)    (reaches)   (branches)  goal
================================ =========== =========== =========== ==========
alignment                        0.410 ns    0.277 ns    0.368 ns    0.5 (0.40)
``clk_cir`` insertion            3.478 ns    3.488 ns    3.292 ns    3.5
divided insertion                3.679 ns    3.556 ns    3.604 ns    4.0
clock-network slew               205 ps      216 ps      208 ps      210
clock tree cells                 1,394       1,267       1,156
delay cells at the tree stage    531         379         360
clock power                      11.106 mW   11.031 mW   9.662 mW    10.1
power                            73.937 mW   73.701 mW   72.108 mW   74.0
setup, sign-off                  +0.187 ns   +0.176 ns   +0.273 ns   0
================================ =========== =========== =========== ==========

**First.** 2.0's tree with ``mux2_8`` root multiplexers. A ``_4`` divider
flip-flop had been tried at the tree stage and made the gated divided roots
0.07 ns later (its clock-to-output into the ``mux2_8`` is 0.83 ns against
0.71 for the ``_2``), so the divider keeps the ``_2``. The divided gated
trees set the common arrival at 3.546 ns, and the alignment came to 0.410 ns.
The clock network drew 11.1 mW, against 10.08 mW for 2.0's scaled by the
clock.

**Second.** The divided trees' slowest leaves, which set the arrival that
every other tree is padded to, were those whose roots lay beyond the pair's
reach of 750 um and came through two inverting repeaters (0.33 ns). At the
tree stage, a reach of 1,100 um for every tree brought the common arrival to
3.460 ns and the alignment estimate to 0.234 ns, but long nets of the
``clk_cir`` and memory trees broke the slew limit (253 ps), and 1,500 um
broke it further (337 ps). Longer reaches for the divided trees alone
(``clock_tree_reach``, 1,000 um, roots within 350 um of their branches)
gave 3.434 ns, 150 fewer delay cells and 0.277 ns routed. Two root nets of
the ``clk_trk`` tree came out at 216 and 211 ps, and the clock power fell by
only 0.08 mW, since the delay cells are small.

**Third.** sign-off's power by cell showed where the clock power went: the
root pairs, roots and repeaters switched 3.29 mW against 2.16 mW in 2.0, or
2.59 mW scaled. The 3.0 placement spreads the ``clk_cir`` registers wider,
and their tree took 29 branches and 19 roots where 2.0 had 22 and 13, each
root with its own pair and long wire from the centre. Branches of up to eight
leaves within 500 um (six within 400 before) gave 22 branches and 12 roots,
as in 2.0. At the tree stage, roots of fanout 3 or 4 had cut the estimated
clock power less (5% and 8%, with branch slews of 244 and 265 ps), and the
larger branches cut it by 10% with the slew at 210 ps. The routed ``clk_cir``
tree had also come out 0.09 ns later than its estimate, up to 3.488 ns, so
its ceiling went from 3.36 to 3.30 ns. The third tree meets every figure:
alignment 0.368 ns, clock power 9.662 mW, slew 208 ps.

Power against 2.0
-----------------

``signoff run signoff/sts_combiner-fast.toml --only timing,power,ir`` on the
third layout, split by ``scripts/power_breakdown.py``, against the 2.0
release run (mW; the memory-gate rows sum each root clock's gated ports):

================================== ======== ======== ==============
group                              2.0      3.0      2.0 x 1.2
================================== ======== ======== ==============
``clk_cir``                        5.288    6.295    6.346
``clk_cir`` memory gates (9)       18.874   22.629   22.649
``clk_cir``, ``u_gate_feat``       4.192    4.952    5.030
``clk_rot``                        0.347    0.384    0.416
``clk_rot`` memory gates (8)       16.721   20.050   20.065
``clk_rot``, ``u_gate_rot``        0.875    1.004    1.050
``clk_trk``                        0.061    0.060    0.073
``clk_trk`` memory gates (3)       3.096    3.714    3.715
``clk_trk``, ``u_gate_trk``        4.769    5.650    5.723
``hclk``                           1.170    1.167    1.170 (fixed)
combinational cells                5.242    6.202    6.290
total                              60.635   72.108   72.528
================================== ======== ======== ==============

The macro rows carry the grade's fixed figure (43.2 mW against 36), which is
why they scale exactly. The registers drew 10.04 mW (8.46 in 2.0), the clock
network 9.66 mW (8.40) and combinational cells 6.20 mW (5.24). The
combinational logic is 1.3% below 2.0's scaled figure and the clock network
4% below, since the third tree has fewer cells than 2.0's. IR drop is
0.036% per rail.

Sign-off
--------

``make -j2 signoff SIGNOFF_FLAGS=--record THREADS=8`` on a clean checkout of
ff6d1a8, with an empty build, rebuilt 1.0, 1.1, 1.2, 2.0 and 3.0 from
synthesis to GDS, ran the five configurations two at a time and every own
check on the five layouts in 118 minutes (other runs shared the machine for
part of it). It gave ``SIGNOFF PASS sts_combiner: 28 passed``, ``SIGNOFF PASS
sts_combiner-eco: 29 passed``, ``SIGNOFF PASS sts_combiner-metal: 29 passed``,
``SIGNOFF PASS sts_combiner-power: 29 passed`` and, for 3.0::

  PASS  bench        16 of 16 items passed, 40 s
  PASS  slack        42 of 42 items passed, 123 s
  PASS  clocks       28 of 28 items passed, 215 s
  PASS  frozen       4 of 4 items passed, 220 s
  PASS  gatesim      24 of 24 items passed, 224 s
  PASS  mutants      2 of 2 items passed, 256 s
  PASS  power        4 of 4 items passed, 297 s
  PASS  drc          3 of 3 items passed, 1414 s
  PASS  goals        4 of 4 items passed, 0 s
  figures: ... power_mw=72.108 period_ns=10.016 setup_slack_ns=0.27291 hold_slack_ns=0.1648 ...
  SIGNOFF PASS sts_combiner-fast: 29 passed; not applicable: lock, rebuilt, levels, faults, record

The 1.0, 1.1, 1.2 and 2.0 rows of ``runs/signoff.csv`` came out unchanged,
and the 1.0, 2.0 and 3.0 DEFs equal those of the working builds byte for
byte. The frozen check found the die and core outline, every pin and the pin
order, and the ports equal to the 2.0 layout's. The goals passed at
72.108 mW against 74.0 and 9.662 mW of clock power against 10.1. Coverage is
99.6% of lines and 97.4% of branches, mutants 28 of 30 (survivors 9 and 31,
as in 2.0) and 18 of 20, IR drop 0.036% per rail, 38,432 placed cells.
``fast-own`` passed: the clock report at ss, tt and ff (above; alignment
0.368, 0.151 and 0.093 ns), scan shift through all eight chains (747 x6, 748
and 410 flops), the four-state reset check on the 3.0 RTL, the floorplan
rules (utilization 48.54%, 28 spare flops outside the chains) and the SRAM
pins (0.0388, 0.0253 and 0.0192 ns at ss, tt and ff).

The flow's ECO stage on the routed database (repair on the extracted wires,
then an incremental route) left no violation to fix: the finish stage read
+0.133 ns of setup at ss on the flow's extraction and +0.170 ns of hold at
ff.

3.0 at 83.2 MHz
---------------

The release is signed off at its own clocks. A top that replaces 2.0 by 3.0
and still clocks the block at 83.2 MHz asks whether the same layout holds
there too, so ``signoff/sts_combiner-fast83.toml`` judges the 3.0 layout
against the 83.2 MHz locked limits: the 3.0 RTL, bench, netlist, DEF and GDS
of the ``-fast`` configuration, the design description with ``clk_cir`` at
12.0192 ns (``build/fast/design_83.json``, made by ``fast/fast.mk``), 2.0's
constraints (the 3.0 netlist keeps every name they use), the frozen table
against the 2.0 layout and 2.0's power goals. Nothing is built again for it.
``make fast-signoff-83 SIGNOFF_FLAGS=--record``, run in the working checkout
of 8075f1a with the configuration and target that commit 079be08 then added,
on the clean build of ff6d1a8, took 20 minutes::

  PASS  bench        16 of 16 items passed, 30 s
  PASS  slack        42 of 42 items passed, 124 s
  PASS  frozen       4 of 4 items passed, 175 s
  PASS  gatesim      24 of 24 items passed, 177 s
  PASS  clocks       28 of 28 items passed, 188 s
  PASS  power        4 of 4 items passed, 241 s
  PASS  drc          3 of 3 items passed, 1201 s
  PASS  goals        4 of 4 items passed, 0 s
  figures: ... power_mw=60.353 period_ns=12.019 setup_slack_ns=2.2729 hold_slack_ns=0.1648 ...
  SIGNOFF PASS sts_combiner-fast83: 30 passed; not applicable: rebuilt, levels, faults, record

======================================= ============ ============ ============
figure (sign-off)                       2.0          3.0 at       3.0 at
                                        83.2 MHz     83.2 MHz     99.84 MHz
======================================= ============ ============ ============
setup at ss, ``func``                   +1.488 ns    +2.273 ns    +0.273 ns
hold and removal at ss / ff, ``func``   +0.598 /     +0.667 /     +0.667 /
                                        +0.180 ns    +0.165 ns    +0.165 ns
power_mw (goal 76.0; 3.0: 74.0)         60.635       60.353       72.108
clock_power_mw (goal 9.486; 3.0: 10.1)  8.399        8.132        9.662
IR drop, worst rail                     0.04%        0.030%       0.036%
======================================= ============ ============ ============

The worst setup path at ss is the same configuration snapshot crossing as
at 99.84 MHz (``u_ahb.cfg_data[2]`` to ``snapshot[86]``), now under 2.0's
12.0 ns bound, and it gains the 2.0 ns by which that bound is longer. Hold
and the clock figures do not depend on the period: the same edges meet, and
the clock report of ``make fast-own`` holds at either clock. The bench's
twelve runs passed at 12.0192 ns with the 3.0 bench patch, whose
``reset_ahb`` change leaves 83.2 MHz runs as they were. CI runs ``lock``,
``design`` and ``bench`` of this configuration. ``make signoff`` still runs
the five release configurations; this one is a separate target.

What failed on the way
----------------------

- The locked bench's ``reset_ahb`` waits ``cir_period * 4.5 - ahb_reset_ns -
  1.0`` ns, which is -8.0 ns at 10.016 ns. Verilator stopped the first bench
  run (``Encountered process that should've been resumed at an earlier
  simulation time``), and the project's simulator never released
  ``hresetn`` and ended on the watchdog. The 3.0 bench patch moves the
  release on by whole cycles; ``make fast-check-cases`` keeps the bench
  without the fix as a failing case and shows the fixed bench unchanged at
  12.0192 ns.
- A ``_4`` divider flip-flop, slower than the ``_2`` (above).
- Longer reaches for every tree: slew over the limit.
- The second tree: slew over the limit on two ``clk_trk`` root nets, and the
  clock power goal missed.
- A ``make layout-clocks BUILD=build/fast`` by hand, without the grade's make
  variables, started synthesis of the unpatched RTL into the 3.0 folder and
  was stopped; ``make fast-own`` is the way to run the own checks.

What limits the grade
---------------------

The clock-network slew is 2 ps under its limit on the third tree, on root
nets that reach far without repeaters. Setup is closest on the snapshot
crossing, a wire across the die from the AHB slave at the north edge to the
sequencer, and on the feature unit's products. A faster grade would need the
snapshot taken one ``clk_cir`` period later (its handshake leaves a second
period), a register in the feature products, and repeaters or wider wires on
the trees' longest nets, which would bring back part of the alignment that
the longer reach gained.
