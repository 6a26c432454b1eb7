Release 2.0 power recovery
==========================

Release 2.0 is a new base layer with the function of 1.2 in which every SRAM
clock pin is gated on its port's select (``doc/plan.rst``, release 2.0). This
record gives the 1.2 baseline, the 2.0 result side by side with it, what each
change saved, what failed on the way and what limits further saving. The
tables are printed by ``scripts/power_breakdown.py`` from sign-off's power
folders and the routed netlists, and every figure rests on the SRAMs'
typical-only Liberty view, so all are estimates.

Baseline
--------

``signoff run signoff/sts_combiner-metal.toml --only power`` on the clean
build of 1175e33 (the 1.2 release build), from commit 2fb2279, gave
``power_mw=89.583``, the same figure as the 1.2 release run. The rows of
``power/instances.tsv`` add up to every sign-off figure within 0.0000%, once
the fixed macro power of the limits (36 mW) is added to the total and the
macro figure. The clock-power goal of 2.0 is this run's ``clock_power_mw``,
9.486 mW.

Of the 30.53 mW that the macros' Liberty rows carry, 30.36 mW is clock-pin
energy: 13.8 pJ on each edge of a 512x32 port and 9.6 pJ on a 256x32 port,
whatever ``csb`` is. Over the workload a bank port is selected in 6.6 to 6.7%
of its cycles, the feature memory's port 0 in 28.5% and the other 256x32
ports in 5.0 to 6.7%. The rest of the block draws 23.1 mW, of which the clock
network is 9.5 mW, and the largest single cells are the ``clk_cir`` tree's
root pairs, roots and repeaters (0.04 to 0.05 mW each), which reach out to
the lone memory pins.

Release 2.0 against 1.2
-----------------------

The 2.0 figures are those of ``signoff run signoff/sts_combiner-power.toml
--only power`` on the clean build of c479cfd, the layout that the release run
signs off.

====================== ======== ======== =========
figure (mW)            1.2      2.0      change
====================== ======== ======== =========
power                  89.583   60.635   -28.949
internal               42.923   14.739   -28.184
switching              10.499   9.734    -0.765
leakage                0.161    0.161    0.000
clock network          9.486    8.399    -1.087
sequential             8.453    8.463    +0.010
combinational          5.116    5.242    +0.126
macro (with the fixed  66.529   38.531   -27.997
36 mW)
====================== ======== ======== =========

By unit (the macros include their fixed power):

============================ ======== ======== ========
unit                         1.2      2.0      change
============================ ======== ======== ========
eight tap banks              59.715   33.984   -25.731
feature memory               4.006    2.486    -1.520
state memory                 2.807    2.063    -0.744
clock tree                   9.447    8.294    -1.152
receiver                     5.831    5.626    -0.205
combiner                     3.515    3.514    -0.001
tracker                      0.609    0.608    -0.001
AHB slave and handshakes     1.139    1.143    +0.004
repair buffers (top level)   2.278    2.601    +0.323
20 memory clock gates        0        0.042    +0.042
everything else              0.236    0.276    +0.040
total                        89.583   60.635   -28.949
============================ ======== ======== ========

By clock (registers, clock-network cells and macro clock pins; the 20 gated
memory clocks are summed in one row each per root clock):

=============================== ======== ======== ========
clock                           1.2      2.0      change
=============================== ======== ======== ========
``clk_cir``                     42.965   5.288    -37.677
``clk_cir`` memory gates (9)    0        18.874   +18.874
``clk_cir``, ``u_gate_feat``    4.044    4.192    +0.149
``clk_rot``                     26.246   0.347    -25.900
``clk_rot`` memory gates (8)    0        16.721   +16.721
``clk_rot``, ``u_gate_rot``     0.860    0.875    +0.015
``clk_trk``                     4.370    0.061    -4.310
``clk_trk`` memory gates (3)    0        3.096    +3.096
``clk_trk``, ``u_gate_trk``     4.804    4.769    -0.035
``hclk``                        1.179    1.170    -0.009
combinational cells             5.116    5.242    +0.126
=============================== ======== ======== ========

A macro port's row carries its clock pin's Liberty power and half of the
macro's other power, fixed power included, which is why a gated bank clock
still shows about 2.1 mW.

Each change's saving
--------------------

=================================== ========== ==========
change (mW)                         estimate   measured
=================================== ========== ==========
bank clock pins gated (16)          -25.72     -25.73
feature memory clock pins (2)       -1.52      -1.52
state memory clock pins (2)         -0.74      -0.74
clock network                       about 0    -1.09
registers                           none       +0.01
combinational logic                 none       +0.13
total                               about -28  -28.95
=================================== ========== ==========

The macro savings equal the estimate of the specification to the microwatt,
because the gated clock toggles exactly as often as the select
falls: 11.11 million edges per second on a bank's port 0 against 166.39
million before. The clock network lost the long ``clk_cir`` and ``clk_rot``
branches that reached the lone memory pins (the ``clk_cir`` tree's clock
cells fell from 3.93 to 3.29 mW and ``clk_rot``'s from 0.91 to 0.27 mW), and
the trees behind the memory gates, their delay cells included, toggle only
in the selected cycles. Combinational cells drew 0.13 mW more: the new
placement's repair buffers took 0.32 mW more and the units' own logic less,
about as much as one placement differs from another. The 20 gates draw
0.04 mW.

Timing and clocks
-----------------

The clock report on the clean build at ss, tt and ff:

============================== ============ ============ ====================
figure at ss                   1.2          2.0          limit
============================== ============ ============ ====================
``clk_cir`` insertion          3.479 ns     3.340 ns     3.5 ns (goal 3.479)
``clk_rot``, ``clk_trk``       3.587,       3.644,       4.0 ns
insertion                      3.570 ns     3.623 ns
skew, worst domain             0.293 ns     0.327 ns     0.6 ns
alignment                      0.347 ns     0.479 ns     0.5 ns (target 0.4)
alignment at ff                0.103 ns     0.136 ns     0.5 ns
clock-network slew             185 ps       203 ps       210 ps
============================== ============ ============ ====================

The memory buffer on the ``clk_rot`` root mux makes that mux 0.04 ns later at
ss than in 1.2 and ``u_gate_rot``'s output 0.08 ns later (1.470 and 1.888 ns
against 1.429 and 1.804 ns), while ``clk_cir`` stays under its ceiling, so the
alignment grew by 0.13 ns. The
worst pair is a ``clk_rot`` queue register in the lane sum (3.6 ns) and a
``clk_cir`` result register (3.1 ns). It is within the limit but over the
0.4 ns target.

Sign-off
--------

``make -j2 signoff SIGNOFF_FLAGS=--record THREADS=8`` on a clean checkout of
c479cfd, with an empty build, rebuilt 1.0, 1.1, 1.2 and 2.0 from synthesis to
GDS, ran the four configurations two at a time and every own check on the
four layouts in 76 minutes. It gave ``SIGNOFF PASS sts_combiner: 28
passed``, ``SIGNOFF PASS sts_combiner-eco: 29 passed``, ``SIGNOFF PASS
sts_combiner-metal: 29 passed`` and, for 2.0::

  PASS  bench        16 of 16 items passed, 46 s
  PASS  gatesim      24 of 24 items passed, 297 s
  PASS  frozen       4 of 4 items passed, 294 s
  PASS  power        4 of 4 items passed, 353 s
  PASS  mutants      2 of 2 items passed, 393 s
  PASS  drc          3 of 3 items passed, 1280 s
  PASS  goals        4 of 4 items passed, 0 s
  figures: ... power_mw=60.635 period_ns=12.019 setup_slack_ns=1.4876 hold_slack_ns=0.17741 ...
  SIGNOFF PASS sts_combiner-power: 29 passed; not applicable: lock, rebuilt, levels, faults, record

The 1.0, 1.1 and 1.2 rows of ``runs/signoff.csv`` came out unchanged. The
frozen check found the die and core outline, every pin and the pin order, and
the ports equal to the 1.2 layout's. The goals passed at 60.635 mW against
76.0 and 8.399 mW of clock power against 9.486. Coverage is 99.6% of lines
and 97.4% of branches, and mutants 28 of 30 (survivors 9 and 31) and 18 of
20; IR drop is 0.04% per rail. ``power-own`` passed: the clock report above,
scan shift through all eight chains (747 x6, 748 and 410 flops), the
four-state reset check on the 2.0 RTL, the floorplan rules (utilization
48.51%, 28 spare flops outside the chains) and the SRAM pins (0.0389 ns at
ss, 0.0255 at tt, 0.0193 at ff).

What failed on the way
----------------------

The first placement added the spares by the grid rule alone, which gave 30
clusters (lane 16, receiver 7) because the 2.0 units have a few more cells
than 1.1's. ``power/spares.tcl`` now gives the 1.1 counts (lane 15, receiver
6, tracker 5, AHB 2), and the same rule spreads them.

The first clock tree hung the 20 memory gates on the root muxes' outputs at
the band centre. The muxes then carried up to eleven loads, and the crowd of
gates and their delay cells pushed the unit gates up to 50 um from their
muxes. Every group came out later before its delay cells, ``u_gate_rot`` by
0.27 ns (3.730 ns against 1.2's 3.464 ns), and the lone ``clk_cir`` memory
pins ended up to 0.07 ns over the ceiling. Three changes followed, each
judged at the tree stage: one buffer per root mux for its memory gates, the
gates placed 40 um below the roots, and the delay cells behind each gate,
aimed one tolerance (0.03 ns) short of the goal.

The first routed 2.0 layout failed three checks. Sign-off ``frozen`` found
other pin places than 1.2's, since the flow's pin placer follows the netlist.
The pin stage now copies every signal pin from the 1.0 layout and stops
unless it copied one for each signal port. The clock report read an
alignment of 0.514 ns at ss (limit 0.5), from the ``clk_cir`` reset
synchronizer to the ``clk_trk`` one, because the memory buffers' ``clkbuf_16``
inputs had made the divided muxes 0.08 ns slower. A ``clkbuf_4`` there gave
0.406 ns but 295 ps of slew at the gates' clock pins (limit 210 ps at ss), so
the buffer is a ``clkbuf_8``. Sign-off ``design`` refused the bench's first
clock monitors, which were bound into the SRAM models from the bench (the
bench may not reach inside the design), so the 2.0 bench patch now puts them
into its copies of the models, which the 2.0 configuration names. The
equivalence's gate proof then stopped on those monitors, and it now copies
the frozen SRAM models.

What limits further saving
--------------------------

The fixed macro power of the limits, 36 mW, is 59% of 2.0's 60.6 mW, and no
design change reaches it. Of the rest, the largest items are the clock
network (8.4 mW), the registers' own clock power (8.5 mW) and the
combinational logic (5.2 mW). The tracker's gate is open outside IDLE, 99%
of the workload, and its tree and registers draw 4.8 mW while the tracker
works on a block for a few cycles in each; a finer enable would change the
tracker's control. The ungated ``clk_cir`` registers and tree draw 5.3 mW in
every phase, and ``hclk`` 1.2 mW.

Not checked
-----------

The power figures rest on the SRAMs' typical-only model and on activity
without cell delays, so glitches are not counted. The gated memory clocks
were not simulated with delays, so the gates' behaviour with real clock
skew rests on static timing of their enables and on the clock report.
