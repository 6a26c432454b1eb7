Release 6.1 status copy after hresetn
=====================================

Release 6.1 is the 6.0 design with the status copy after ``hresetn``
mended, made in metal alone on the routed 6.0 layout (``doc/plan.rst``,
release 6.1). This record gives the fault, the test that shows it, the
metal change and the sign-off. Power and IR figures rest on the SRAMs'
typical-only model and are estimates.

The fault
---------

In 6.0 the core end of the status handshake holds its request and its copy
until it sees the acknowledge, and ``hresetn`` clears the AHB end's
acknowledge. The copy that the core loaded just before or during
``hresetn`` is therefore held through the whole reset. After the release
the AHB end saw the request up on two edges and took that copy as its
first, with ``STATUS.VALID`` set, and compared the next copy with it, so a
completion or a flag set during the reset raised DONE or ERROR. 5.0 does not
have the fault, since its core end was cleared by ``hresetn`` too (the race
that 6.0 removed).

6.1 acknowledges the first request after ``hresetn`` without taking its
copy. A flag, ``status_closed``, is cleared by the AHB register reset and
set when the acknowledge falls, and a copy is taken only with it set. The
core end is unchanged, and ``hresetn`` still reaches no core flip-flop.

Test
----

The 6.1 bench patch adds ``reset_status``, run after ``reset_ahb`` and
``reset_arm`` in the ``+seed=3`` entry (twelve entries, as before). Each
``hresetn`` release is followed by ``STATUS`` reads back to back from the
first ``hclk`` edge, then ``ERROR`` and ``IRQ_STATUS``. Every read must be 0
with VALID low or the core as it is after the reset, the first copy must
come by the 15th edge, ``IRQ_STATUS`` must read 0 and ``irq`` must stay low.
The trials are two 40 us resets over a completion (from ``TRACK`` and from
``COMBINE``), ten short resets near a completion, 24 near an arm and eight
over a dropped window, and 36 arms and completions after a release timed
against the 15-cycle status bound, with DONE raised as usual.

============================== ============================ =========================================
run                            6.1                          6.0 (the 6.1 bench, ID 0x53540600)
============================== ============================ =========================================
``reset_status``, seeds 1 to   pass; first copy on the      fails every seed, in all four kinds of
12 and 21 to 28                14th or 15th edge; a later   trial (long resets 2 of 2, completions
                               change shown within 12.61    8 to 10 of 10, arms 2 to 6 of 24, dropped
                               ``hclk`` cycles              windows 7 to 8 of 8)
the whole ``+seed=3`` entry,   pass                         fails in ``reset_status`` alone
in the simulator and in
Verilator
``reset_status`` with          pass                         fails (seed 3)
``LANES`` 2, seed 3
============================== ============================ =========================================

The first failing line on 6.0, at seed 3, is the fault's own case::

  mismatch: hresetn for 40 us over a completion: 2 of 2 trials wrong, first hresetn for 40 us from TRACK:
  STATUS 0000000e at hclk edge 6 after the release, expected 0 or 00000018

The ``LANES`` 2 runs took a scratch copy of the patched sources with the
parameter set on the bench's instance, since the bench has no such option;
they are not part of any make target. Four broken copies of the bench (the
change bound at 12 cycles, the first-copy bound at 14 edges, the DONE
interrupt left out, and ``DROPPED`` left out of the expected flags) each
failed on 6.1. All twelve entries pass on the 6.1 RTL, and the twelve runs
took 8.1 to 8.5 s in Verilator, against 7.0 s with the 6.0 bench.

The metal change
----------------

``make status-layout THREADS=8 ROUTE_THREADS=8`` on the development build of
6.0 (whose final DEF is byte for byte that of the clean build of 50ea7f2)
took 1.5 minutes from the patched copy to the GDS::

  metal: 5 nets made, 1 left without pins and removed, 12 nets routed again
  metal: 0 router violations, 0 antenna violations
  finish: func_ss setup WNS 0.416 ns TNS 0.000 ns, hold WNS 0.709 ns TNS 0.000 ns
  finish: func_ff setup WNS 4.337 ns TNS 0.000 ns, hold WNS 0.175 ns TNS 0.000 ns
  finish: 176 SRAM address and mask pins at ss, worst slew 0.0386 ns, 0 over 0.04 ns
  finish: 0 violations after fill
  cones: 17645 common endpoints, 0 differ, 4096 vectors

The finish stage's slacks are 6.0's within a picosecond (6.0: setup
+0.417 ns, hold +0.708 ns at ss). The first attempt stopped in the connect
stage with ODB-0372: the stage rejoins one pin of each changed net to hand
it to the incremental router, and the ``hclk`` leaf that the spare
flip-flop joins is dont_touch, as clock nets are. The stage now releases
the net for that rejoin alone (181c826); the 1.2 connect stage run again
with it on the release build of 50ea7f2 gave the same database, so its
finish stage did not run again. ``eco/cones.py --check`` takes the spare
flip-flop as ``u_ahb.status_closed`` (``--alias``). Its bad case,
``tests/cases/status/wrong_connection.txt``, feeds the closed flag's AOI
with the acknowledge's next state in place of the acknowledge, and fails
with ``cones: differs cell u_ahb.status_closed D`` (``make
status-check-case``).

Fourteen nets differ from 6.0: the twelve routed again, the old LO net of
revision bit 0, which went, and ``u_ahb._0035_``, a neighbour that the
router moved. The first ``frozen`` run failed on the clock tree, since the
spare flip-flop is a new sink of ``clknet_leaf_1_hclk_trunk_net``, and the
configuration now lists it under ``except``::

  fail clock_tree: 1 changes: spare_ahb_dfrtp_0 (was on spare_ahb_tie_0.LO, is on clkbuf_leaf_1_hclk_trunk_net.X)

Sign-off
--------

``signoff run signoff/sts_combiner-status.toml --record`` on the
development layout of 73a2af0 gave **SIGNOFF PASS** with 30 checks in 24
minutes, and ``record`` wrote the 16 rows of ``runs/signoff.csv`` (ac29e1e)::

  PASS  crossings    7 of 7 items passed, 74 s
  PASS  gatesim      24 of 24 items passed, 266 s
  PASS  frozen       9 of 9 items passed, 296 s
  PASS  power        4 of 4 items passed, 355 s
  PASS  mutants      2 of 2 items passed, 364 s
  PASS  lvs          11 of 11 items passed, 834 s
  PASS  rtl          7 of 7 items passed, 877 s
  PASS  drc          3 of 3 items passed, 1421 s
  figures: ... power_mw=56.363 period_ns=12.019 setup_slack_ns=0.62496 hold_slack_ns=0.1262 ...
  SIGNOFF PASS sts_combiner-status: 30 passed; not applicable: rebuilt, levels, faults, record

Two earlier runs were stopped before their verdict: the first once the
``frozen`` check above had failed, the second when the bench's first-copy
bound was cut from 18 to 15 edges, the figure that the documents give, while
it ran.

==================================== ============ ============ ===============
figure                               6.0          6.1          limit or goal
==================================== ============ ============ ===============
setup at ss, ``func``                +0.625 ns    +0.625 ns    >= 0
hold at ff, ``func`` / ``scan``      +0.172 /     +0.172 /     >= 0
                                     +0.126 ns    +0.126 ns
power on the workload                56.366 mW    56.363 mW    57.0 mW
clock-network power                  6.310 mW     6.309 mW     7.5 mW
static IR drop                       0.030%       0.030%       3%
cells added, removed, resized, moved new base     0, 0, 0, 0   0, 0, 0, 0
nets that differ from 6.0            new base     14           20
mutants caught (all, control)        29 of 30,    29 of 30,    26 of 30,
                                     19 of 20     19 of 20     14 of 20
lines and branches covered           99.6%,       99.6%,       90%
                                     97.9%        97.9%
compare points on random simulation  678 of       679 of       none bound
in ``rtl``                           17,644       17,650
==================================== ============ ============ ===============

The worst setup path at ss is still the configuration snapshot crossing.
The hand-off views show where the change costs time: the ``hclk`` minimum
period of the Liberty view rises from 7.93 to 8.72 ns at ss (the new take
term's wires to the spare cluster, against a 26.04 ns period), and
``hrdata[0]`` leaves up to 0.114 ns later at ss, since revision bit 0 now
comes over the HI net's new wire. The mutant survivors are 26 and 90, as in
6.0.

``make status-own`` on the same layout passed every own check: the clock
report at ss, tt and ff (``clk_cir`` insertion 3.415 ns, ``clk_rot`` and
``clk_trk`` 3.641 and 3.730 ns, worst skew 0.302 ns, alignment 0.469 and
0.123 ns, slew 201, 123 and 92 ps, all as in 6.0, with 416 ``hclk`` sinks
for 415), the edge count on sign-off's activity (192, 789 and 35,660 edges,
as expected), scan shift through all eight chains, the four-state reset with
0 unknown values, the floorplan rules against the 6.0 layout (+0.000 points
of utilization), SRAM pins at 0.0386, 0.0251 and 0.0191 ns, and the reset
assertion check on the 6.1 RTL (336 registers judged, no crossing).

A clean checkout of 71c3cae with an empty build folder rebuilt 1.0, 6.0 and
6.1 with ``make status-layout THREADS=4 ROUTE_THREADS=4`` in 18 minutes,
and the three final DEFs came out byte for byte those of the development
build (6.1: MD5 24c6eea5d702744cd1e37c94e51b7995). The clean ``make
signoff`` of ac29e1e then rebuilt all nine releases and passed every
sign-off and own check, ``status-check-case`` included, with the same 6.1
DEF. The ``--release`` run, that build and the views are in
``runs/release.rst``, ``runs/releases.rst`` and ``runs/views.rst``.
