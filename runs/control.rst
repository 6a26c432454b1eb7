Release 6.0 arming, status, interrupt and reset mends
=====================================================

Release 6.0 is the 5.0 design with five faults mended, laid out again from
synthesis on the 5.0 flow (``doc/plan.rst``, release 6.0). This record gives
each fault with its cause and the test that shows it, the reset assertion
check, the layout runs and the sign-off. Power and IR figures rest on the
SRAMs' typical-only model and are estimates.

Faults and mends
----------------

================================ ====================================== ===========================================
fault in 5.0                     cause                                  6.0
================================ ====================================== ===========================================
ERROR interrupt lost when a      the bus side compared each copy's      the core counts flag-setting cycles and the
packet aborts soon after its arm flags with the previous copy's; the    bus side compares the counts, as DONE does
                                 arm clears the flags and the new       with the packet count
                                 packet sets the same flag between two
                                 copies
``hresetn`` races the core's     ``hresetn`` cleared the snapshot and   the snapshot has no reset and changes only
acceptance of an arm             the core end of the request at once,   with the next arm; the core end has no
                                 with nothing to order them at the      ``hresetn`` reset; the core takes a request
                                 ``clk_cir`` edge                       seen on two edges in a row
``rst_n`` reaches ``hclk``       ``rst_n``'s synchronizer cleared the   ``rst_n`` reaches ``hclk`` through a plain
registers that only ``hresetn``  bus end of the status handshake at     two-stage synchronizer and clears the bus
resets                           once, under ``IRQ_STATUS``, and fed    ends at an ``hclk`` edge; the bus side takes
                                 the address-phase refusal as data      a copy seen on two edges; the core's copy
                                                                        loads from a flag that ``rst_n`` can only
                                                                        clear
``STATUS.armed`` 0 while an      armed was ``phase != IDLE``            armed is a pending start, or a phase other
accepted arm waits in ``IDLE``                                          than ``IDLE`` with no abort flag
A restart leaves the new         the tap taken in the restart's cycle   a clamped tap counts only with the open
packet's saturation count at 1   was counted after the count cleared    packet's tag
================================ ====================================== ===========================================

Tests
-----

The 6.0 bench patch adds two tests, which run in the ``ahb`` and
``reset_ahb`` entries of the design description, since sign-off takes twelve
runs at most. Each was run on the 6.0 RTL and, with the 6.0 bench, on the
5.0 RTL (seeds 1 to 12 for ``control``):

============= ================================================= ================ ==============================
test          what it does                                      6.0              5.0
============= ================================================= ================ ==============================
``control``   the early abort after an arm at 24 offsets of     pass             fails at each of the first
              the second preamble; 24 restarts in the gap                        three: ERROR lost at 7 of 24
              after window 0 with STATUS read back to back;                      offsets, armed 0 in 32 reads,
              three restarts inside a window 0 that clamps at                    SATURATION 1 after the
              every tap, then an N = 1 packet checked against                    restart; the fourth passes
              its case; a tap word failing its parity check
              (through ``+sram_flip`` in the SRAM models)
              raises ERROR
``reset_arm`` ``hresetn`` at 2 ``hclk`` cycles, 0.25 ns either  pass (26 taken,  pass (23 taken, 14
              side of each edge of an arm's crossing (37        11 cancelled)    cancelled): the races need
              trials), taken whole and completing as                             delays that a zero-delay
              undisturbed, or cancelled; ``rst_n`` at 100 ns                     simulation lacks
              around an arm and a status copy (60 trials), no
              ``IRQ_STATUS`` and responses that match the
              write's effect
============= ================================================= ================ ==============================

``reset_arm`` was seen to fail on four mutants of the 6.0 RTL (snapshot
cleared by ``hresetn``, status copy not cleared by ``rst_n``, a refused
``CTRL`` write still writing the enables, ``cfg_req`` ignoring ``hresetn``).
The two reset faults are races in the reset tree, so the test that fails on
5.0 is the reset assertion check below. All twelve entries pass on the 6.0
RTL in the simulator and in Verilator.

Reset assertion check
---------------------

``scripts/reset_domains.py`` reads the RTL as Yosys elaborates it and, for
every flip-flop with an asynchronous reset, compares the outside resets that
can assert it at once with those of every flip-flop in its data cone. A
reader that a source's reset does not also clear is a crossing of a reset
assertion. First stages of synchronizers, registers without a reset and the
kit's cells and memories are not judged. ``make control-reset-domains``::

  reset-domains: 348 register cells; 335 with an asynchronous reset judged; 8 synchronizer first stages
  and 5 registers without an asynchronous reset not judged; 122 black boxes not judged; 0 crossings of a
  reset assertion
  RESET DOMAINS PASS

On the 5.0 RTL (``make control-reset-domains-case``) it finds 11 crossings,
among them::

  crossing: hresetn asserts at once at u_ahb but not at u_receiver.u_sequencer: ... u_ahb.cfg_data -> ...
  crossing: hresetn asserts at once at u_config_rx.u_req_sync but not at u_receiver.u_sequencer: ...
  crossing: rst_n asserts at once at u_ahb.u_status_req_sync but not at u_ahb: ... -> u_ahb.irq_status
  crossing: rst_n asserts at once at u_status_tx but not at u_ahb: ... u_status_tx.status_data -> u_ahb.irq_status
  crossing: rst_n asserts at once at u_clock_reset.u_rst_hclk_core.u_sync but not at u_ahb: ...
            -> u_ahb.hreadyout, u_ahb.hresp, u_ahb.write_q

The case passes only when the 5.0 run fails and its report holds each of the
six places in ``tests/cases/reset_domains/expected.txt``; with a seventh,
false place added it failed as it must.

Timing of the handshakes
------------------------

A probe on the RTL (not committed) timed the handshakes on the workload:

=========================================== ============ ============ =====================
figure                                      5.0          6.0          bound in 6.0
=========================================== ============ ============ =====================
core edge that takes an arm, after the      3rd          4th
write's last ``hclk`` edge
``CTRL.ARM`` back to 0                      8.0 hclk     8.0 hclk     5 hclk + 7 clk_cir
a core change seen in the status registers  11.6 hclk    12.6 hclk    11 hclk + 7 clk_cir
                                                                      (14.2 hclk)
=========================================== ============ ============ =====================

Layout
------

The first run (24d5916) routed clean with setup +0.102 ns at ss in the
finish stage, but the clock report failed at ss and ff: the backward gate's
own sinks had spread into 13 leaves, three branches and two roots, and both
roots hung on the gate beside the nested groups' head, so the gate drove
three loads::

  slew: 6869 clock network pins, worst 253 ps, 3 over the 210 ps limit at ss  FAIL
          253 ps  clock_root_pair_in_425/A
          253 ps  clock_root_pair_in_429/A
          253 ps  clock_nested_head_447/A

The tree builder's fanout rule did not count the nested head. With it
counted (c80ddbd), the two roots go behind a head of their own and only the
6.0 stages from the tree onward ran again. The 1.0, 2.0 and 5.0 trees came
out unchanged, and so did their final DEFs.

=================================== ============ ============ ============
figure (clock report, ss)           5.0          6.0 first    6.0
=================================== ============ ============ ============
``clk_cir`` insertion               3.431 ns     3.494 ns     3.415 ns
``clk_rot``, ``clk_trk`` insertion  3.564,       3.604,       3.641,
                                    3.787 ns     3.905 ns     3.730 ns
worst skew (``clk_trk``)            0.433 ns     0.463 ns     0.302 ns
alignment                           0.467 ns     0.470 ns     0.469 ns
slew at every clock-network pin     200 ps       253 ps       201 ps
finish-stage setup at ss            +0.831 ns    +0.102 ns    +0.417 ns
=================================== ============ ============ ============

Sign-off
--------

``signoff run signoff/sts_combiner-control.toml --record`` on the
development layout of c80ddbd (the bench of 24d5916) gave **SIGNOFF PASS**
with 30 checks in 44 minutes, 44 of them in ``rtl``; ``record`` wrote the
16 rows of ``runs/signoff.csv`` (50ea7f2)::

  PASS  crossings    7 of 7 items passed, 81 s
  PASS  equiv        6 of 6 items passed, 136 s
  PASS  frozen       4 of 4 items passed, 237 s
  PASS  gatesim      24 of 24 items passed, 260 s
  PASS  clocks       28 of 28 items passed, 270 s
  PASS  power        4 of 4 items passed, 307 s
  PASS  mutants      2 of 2 items passed, 314 s
  PASS  lvs          11 of 11 items passed, 765 s
  PASS  drc          3 of 3 items passed, 1634 s
  PASS  rtl          7 of 7 items passed, 2612 s
  figures: ... power_mw=56.366 period_ns=12.019 setup_slack_ns=0.62484 hold_slack_ns=0.1262 ...
  SIGNOFF PASS sts_combiner-control: 30 passed; not applicable: rebuilt, levels, faults, record

==================================== ============ ============ ===============
figure                               5.0          6.0          limit or goal
==================================== ============ ============ ===============
setup at ss, ``func``                +0.958 ns    +0.625 ns    >= 0
hold at ff, ``func`` / ``scan``      +0.178 ns    +0.172 /     >= 0
                                                  +0.126 ns
power on the workload                56.098 mW    56.366 mW    57.0 mW
clock-network power                  6.356 mW     6.310 mW     7.5 mW
static IR drop                       0.03%        0.030%       3%
placed cells                         34,293       34,329       about 38,000
utilization at placement             48.9%        48.9%        48%
mutants caught (all, control)        28 of 30,    29 of 30,    26 of 30,
                                     18 of 20     18 of 20     14 of 20
lines and branches covered           99.6%,       99.6%,       90%
                                     97.6%        97.9%
==================================== ============ ============ ===============

The 6.0 cells on 5.0's are the error-event count, the request filters and
the status load flag; the snapshot and the status copy lost their resets.
The worst setup path at ss is the configuration snapshot crossing, from
``u_ahb.cfg_data[1]`` through the block-count check to the snapshot's load
enable, with 0.625 ns left of its 12.0 ns bound (``setup.rpt`` of the run;
the core samples the word on the fourth ``clk_cir`` edge after the request
rises). Power rises by 0.27 mW, 0.21 mW of it in switching power; that
difference was not analysed further.

Sign-off's mutants left three survivors in that run: 26 and 90, which also
survive in 5.0 (the formatter gate's write term held open, caught by the
edge count, and the forward pass's wait state), and 103, ``check_flag``
stuck at 0 at the sequencer, new with the error-event count. No bench run
made a tap word fail its check in functional mode, so 6a5a46f gave the 6.0
SRAM models a fault hook (``+sram_flip``) and the ``control`` test a packet
whose word fails its parity check; the run with mutant 103 applied then
fails with ``tap check failure raised no ERROR interrupt``.

``make control-own`` on the same layout passed every own check: the clock
report at ss, tt and ff (above), the edge count on sign-off's activity
(192, 789 and 35,659 edges, each as expected), scan shift through all eight
chains, the four-state reset with 0 unknown values, 2.0's floorplan rules,
SRAM pins at 0.0386, 0.0251 and 0.0191 ns, and the reset assertion check
with its bad case.

The ``--release`` run at 50ea7f2 (31 checks, mutants 29 of 30 and 19 of 20
with 103 caught) and the clean ``make signoff`` of 50ea7f2, which rebuilt
the 6.0 final DEF byte for byte, are in ``runs/release.rst``.
