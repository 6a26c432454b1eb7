Release 5.0 power recovery II
=============================

Release 5.0 is a new base layer with the function of 2.0 in which the 64
lane-table entries, the backward pass with the rotator, and the write
formatter's datapath are clock-gated (``doc/plan.rst``, release 5.0). This
record gives the 2.0 baseline, the 5.0 development layout against it, the
trees, what failed on the way and what limits further saving. The power
tables are printed by ``scripts/power_breakdown.py`` from sign-off's power
folders and the routed netlists. Every power figure rests on the SRAMs'
typical-only Liberty view, so all are estimates.

Baseline
--------

The 2.0 figures are those of the 2.0 sign-off in the clean release build of
3ddc7b3 (``build/signoff/power``): 60.635 mW on the workload, 8.399 mW of it
in the clock network. The tracker's gated clock drew 4.769 mW, 2.697 mW in
its 2,760 registers and 2.072 mW in its tree, and 2,240 of those registers
were the lane-table entries.

Release 5.0 against 2.0
-----------------------

The 5.0 figures are those of ``signoff run signoff/sts_combiner-gating.toml
--record`` on the development layout of 1930331 (**SIGNOFF PASS**, 30
checks), against 2.0's sign-off in the release build of 3ddc7b3. Each side
reproduces its own sign-off figures from its rows within 0.1%.

====================== ======== ======== ========= ==========
figure (mW)            2.0      5.0      change    goal of 5.0
====================== ======== ======== ========= ==========
power                  60.635   56.098   -4.536    57.0
internal               14.739   11.517   -3.223
switching              9.734    8.421    -1.314
leakage                0.161    0.161    0.000
clock network          8.399    6.356    -2.043    7.5
sequential             8.463    6.058    -2.405
combinational          5.242    5.153    -0.089
macro (with the fixed  38.531   38.532   0.000
36 mW)
====================== ======== ======== ========= ==========

By unit (the macros include their fixed power; the 20 memory gates draw the
same in both, 0.04 mW in all):

============================ ======== ======== ========
unit                         2.0      5.0      change
============================ ======== ======== ========
clock tree                   8.294    6.234    -2.060
``u_receiver``               5.626    5.754    +0.127
eight tap banks              33.984   33.984   0.000
``u_combiner``               3.514    1.337    -2.177
feature memory               2.486    2.486    0.000
state memory                 2.063    2.063    0.000
top level, repair buffers    2.144    1.836    -0.309
``u_ahb``                    0.744    0.747    +0.003
``u_tracker``                0.608    0.439    -0.169
``u_status_tx``              0.387    0.385    -0.001
top level, remap             0.169    0.065    -0.104
top level, slew repair       0.166    0.318    +0.152
SRAM pin drivers             0.151    0.151    0.000
new gates                               0.014    +0.014
other cells                  0.297    0.279    -0.018
total                        60.635   56.098   -4.536
============================ ======== ======== ========

By clock (registers, clock cells and macro ports together):

==================================== ======== ======== ========
clock                                2.0      5.0      change
==================================== ======== ======== ========
``clk_cir``                          5.288    4.151    -1.137
``clk_cir``, ``u_gate_format``                0.671    +0.671
``clk_cir``, ``u_gate_feat``         4.192    4.175    -0.018
``clk_cir``, memory port gates (9)   18.871   18.871   0.000
``clk_rot``                          0.347    0.412    +0.066
``clk_rot``, ``u_gate_rot``          0.875    0.833    -0.042
``clk_rot``, bank port 1 gates (8)   16.721   16.722   0.000
``clk_trk``                          0.061    0.048    -0.013
``clk_trk``, ``u_gate_trk``          4.769    0.747    -4.023
``clk_trk``, ``u_gate_backward``              0.037    +0.037
``clk_trk``, the 64 entry gates               0.005    +0.005
``clk_trk``, memory port gates (3)   3.096    3.096    0.000
``hclk``                             1.170    1.177    +0.007
other cells                          5.242    5.153    -0.089
total                                60.635   56.098   -4.536
==================================== ======== ======== ========

The tracker's gated clock fell from 4.769 to 0.747 mW: its registers from
2.697 to 0.342 mW and its tree from 2.072 to 0.405 mW, as 2,430 of its 2,760
registers left it. Behind their gates the 2,240 entries take 0.005 mW and
the backward pass and rotator 0.037 mW, since they see 789 edges on the
workload. That is 4.0 mW, where the specification expected about 3.6 mW
from the entries and 0.35 mW from the backward pass. The formatter's 75
registers and their tree moved from the ungated ``clk_cir`` (5.288 to 4.151
mW) to ``u_gate_format`` (0.671 mW), which saved 0.47 mW, against "a few
tenths". ``u_combiner`` lost 2.18 mW with the entries' clock pins and their
2,240 hold multiplexers, and ``u_receiver`` gained 0.13 mW, the formatter's
registers counted under their new gate's clock but with more repair
buffers in the unit. In all, 5.0 draws 4.54 mW less than 2.0, and keeps
0.90 mW under the power goal and 1.14 mW under the clock-power goal.

The gates pass exactly the edges that they must (``make gating-edges`` on
the sign-off power run's activity of the routed netlist): 192 entry edges,
789 backward-pass edges and 35,662 formatter edges on the workload of three
64-block packets, as the specification derives them.

Trees
-----

The unit gates of 5.0, ``u_gate_backward`` on the ``clk_trk`` root and
``u_gate_format`` on the ``clk_cir`` root, stand at the band centre beside
the unit gates of 2.0 and get trees by 2.0's rules. The 64 entry gates are
clocked behind ``u_gate_backward`` and needed rules of their own, found at the
tree stage on one placement over thirteen trials (``make gating-cts``, and
the same stage run on its own into a scratch folder), each judged on the
groups' mean arrivals after padding and on the clock report at ss
(alignment and clock-network slew), against 2.0's tree stage, which gave a
common arrival of 3.545 ns, an alignment of 0.441 ns and a worst slew of
221 ps.

=== ====================================================== =========== ========= ========= ======================
run structure of the entry groups                          entry means common    alignment slew at ss
                                                           (ns)        arrival   at ss
=== ====================================================== =========== ========= ========= ======================
1   entry gates behind ``u_gate_trk``, on pairs behind its to 3.95     3.950               gate output 360 ps
    heads, each gate driving five or six leaves
2   behind ``u_gate_backward`` (RTL), one buffer over the  3.86-4.06   4.055
    leaves; the backward group padded at its gate's
    clock pin, which delayed every entry by 0.36 ns
3   pads at the leaves of a tree with nested gates; eight  3.60-3.73   3.733
    groups of eight behind a head of their own
4   four groups of 16 on the gate, pairs 40 um out         3.58-3.72                       gate output 375 ps
5   pairs 5 um out, leaves within 350 um                   3.54-3.64   3.643     0.583     entry leaves 229 ps,
                                                                                           gate output 331 ps
6   as 5, behind a head                                    3.58-3.70   3.701
7   two groups of 32 on the gate                           3.48-3.56   3.563     0.530     264 ps at the entry
                                                                                           gates' clock pins
8   as 7, leaves within 250 um                             3.49-3.58   3.575     0.565     266 ps
9   four groups of 16 on a ``clkbuf_16`` each              3.47-3.59   3.593     0.584     295 ps
10  as 9 with groups of 12                                 3.49-3.62   3.621     0.536     357 ps
11  as 3, leaves within 250 um, the entry groups exempt    3.62-3.75   3.499     0.368     entry leaves 223 ps
    from setting the common arrival
12  as 11 with groups of 16                                3.58-3.70   3.554     0.581     223 ps
13  each entry's registers placed as a block, two leaves   3.43-3.52   3.531     0.340     207 ps
    on the gate
=== ====================================================== =========== ========= ========= ======================

Two things decided it. An entry's 35 registers are placed by their data,
which runs by bit across the lane table, so one entry spreads over up to
360 um and its gate has to drive a buffer over three to six leaves; and
``sdlclkp_4`` is weak, so every gate output had to stay short. The entry
groups therefore come 0.1 to 0.25 ns after the other divided groups. Their
paths meet only divided sinks (the rotator, which writes them, and the lanes,
which read them), so run 11 exempted them from setting the common arrival
(``clock_target_exempt``), which brought the alignment with ``clk_cir`` back
under 2.0's.

Run 13 was the best tree, but its blocks of entry registers congested the
lane band: global route found 38,388 overflowing gcell edges, and 4,976 with
the rest of the logic placed again around the blocks (2.0: 46), with setup
at ``clk_rot`` 0.56 ns short before repair. The committed rules are run 11's
with leaves of up to twelve registers within 400 um, three per entry
(``gating/settings.tcl``).

Layouts
-------

Two 5.0 layouts were routed and signed off. Both route without a violation
and meet setup and hold at every corner.

The first, at a18735a, had each entry gate drive one buffer over up to six
leaves of at most twelve registers within 200 um. Sign-off passed every
check (30, once ``--record`` had written its rows): 56.088 mW, 6.359 mW in
the clock network. The project's clock report failed at every corner: the
buffers over six leaves spread across 355 by 100 um drove 0.17 pF at 278 ps
at ss (60 clock-network pins over 210 ps, 30 over the tt and ff limits).
The alignment was 0.456 ns at ss and the latest ``clk_trk`` sink, an entry,
came at 3.897 ns of its 4.0 ns. Every other own check passed, the edge count
included.

The second, the development layout of 1930331, takes leaves of up to twelve
registers within 400 um, three per entry, so that the buffer over them drives
a net a third as long. ``make gating-layout`` at 51d01c0, after an unused
tree option was removed, gave the same final DEF byte for byte, and the 1.0
layout's too. The clock report on the routed layout (``make
gating-own``):

============================== ============ ============= ====================
figure at ss                   2.0          5.0           limit
============================== ============ ============= ====================
``clk_cir`` insertion          3.340 ns     3.431 ns      3.5 ns
``clk_rot``, ``clk_trk``       3.644,       3.564,        4.0 ns
insertion                      3.623 ns     3.787 ns
skew, worst domain             0.327 ns     0.433 ns      0.6 ns
                                            (``clk_trk``)
alignment                      0.479 ns     0.467 ns      0.5 ns (target 0.4)
alignment at ff                0.136 ns     0.134 ns      0.5 ns
clock-network slew at ss,      203, 128,    200, 119,     210, 150, 103 ps
tt, ff                         96 ps        88 ps
============================== ============ ============= ====================

The alignment keeps 0.033 ns under its limit, 0.012 ns more than 2.0, and is
0.067 ns over the 0.4 ns target, as 2.0's was. The ``clk_trk`` skew is the
entry groups' lateness: they do not set the common arrival, and the latest
entry registers come 0.2 ns after the tracker group. The worst alignment
pair is a ``clk_cir`` and a ``clk_rot`` register, as in 2.0.

Sign-off and own checks
-----------------------

``signoff run signoff/sts_combiner-gating.toml --record`` on the development
layout of 1930331 gave::

  PASS  bench        16 of 16 items passed
  PASS  equiv        6 of 6 items passed
  PASS  gatesim      24 of 24 items passed
  PASS  frozen       4 of 4 items passed
  PASS  slack        42 of 42 items passed
  PASS  clocks       28 of 28 items passed
  PASS  mutants      2 of 2 items passed
  PASS  goals        4 of 4 items passed
  figures: ... power_mw=56.098 period_ns=12.019 setup_slack_ns=0.95772 hold_slack_ns=0.17758 ...
  SIGNOFF PASS sts_combiner-gating: 30 passed; not applicable: rebuilt, levels, faults, record

Setup at ss is +0.958 ns in ``func`` and +6.800 ns in ``scan``, hold +0.731 ns
at ss and +0.178 ns at ff. The frozen check found the outline, every pin, the
pin order and the ports equal to 2.0's. 34,293 cells are placed, 9.8% fewer
than 2.0's 37,497 and the plan's 38,000, since the 2,240 hold multiplexers
went, at 48.85% utilization of the 2.0 outline (48.14% at placement in the
floorplan check). Coverage is 99.6% of lines and 97.6% of branches, mutants
28 of 30 and 18 of 20; the two new survivors are gate enables stuck open
(``receive_soon`` and the pending bank write), which only add clock edges and
which the edge count catches in kind. IR drop is 0.030% on ``vccd1``, and the
SRAM pins' slew 0.0384 ns at ss. ``make gating-own`` passed: the clock report
above at ss, tt and ff, the edge count on the sign-off activity and its bad
cases, scan shift through all eight chains (747 x5, 748 x2 and 410 flops),
the four-state reset check on the 5.0 RTL, the floorplan rules and the SRAM
pins (0.0389, 0.0254 and 0.0192 ns at ss, tt and ff). ``make gating-views``
wrote the 5.0 views and read them back, and routed the 5.0 LEF at a top of
its own with all 171 pins reached (``runs/views.rst``).

Release
-------

The clean ``make -j2 signoff SIGNOFF_FLAGS=--record THREADS=8
ROUTE_THREADS=8`` of 77d5f69 rebuilt 5.0 with the six releases before it in
137 minutes. Its 5.0 final DEF is byte for byte the development layout's
above, its sign-off gave **SIGNOFF PASS** (29 checks, with ``lock`` and
``record`` not applicable there) with the same figures, and ``make
gating-own`` in the same run passed with the clock report, edge count, scan
shift, reset, floorplan and SRAM pin figures above. ``signoff run
signoff/sts_combiner-gating.toml --release`` on that build gave **SIGNOFF
PASS** with 31 checks and nothing open (``runs/release.rst``), and ``make
gating-views`` on it wrote views byte for byte those of the development
build, which passed their read-back and the top trial (``runs/views.rst``).

What failed on the way
----------------------

The first RTL put the backward gate and the formatter gate inside their
units, behind ``u_gate_trk`` and on ``clk_cir`` inside the receiver. Their
groups would then have had a gate's delay on top of the tracker tree's, so
both moved to the top beside the unit gates, and the backward gate took the
tracker's phase enable as a factor. The entry gates first hung behind
``u_gate_trk``; behind ``u_gate_backward``, whose enable covers every write,
their inputs toggle only while the backward pass works.

A call of the layout's clock report target with only the build folder set
(``make layout-clocks BUILD=build/gating``) ran the stages again with the
1.0 constraints and settings, and was stopped at the tree stage; the 5.0
stages were then built again by ``make gating-layout``, with the final DEF
byte-identical to the one before.

What limits further saving
--------------------------

The fixed macro power of the limits, 36 mW, is 64% of 5.0's 56.1 mW. Of the
20.1 mW left, the macros' own Liberty rows take 2.5 mW and cannot fall
further, since every memory port is already gated on its select. The
ungated ``clk_cir`` registers and tree (the pin registers, framing state,
sequencer and handshake ends, which work in every phase) draw 4.15 mW, the
feature unit's gated clock, open through RECEIVE, 4.18 mW, and the
combinational logic 5.15 mW. The feature unit works on every tap of every
window, so its gate is open whenever it has work. The tracker group keeps
330 registers (the smoother, the shared multiplier, the tag and phase
samples and the state memory's capture register) on a clock open outside
IDLE, 0.75 mW in all; a finer enable for the smoother would change the
tracker's control. The ``clk_rot`` gate is open through COMBINE, where the
lanes work on every cycle.
