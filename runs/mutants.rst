Mutant survivors
================

The sign-off mutants check caught 24 of the 30 mutants drawn over all modules,
against a bar of 26. The survivors were 9, 16, 28, 29, 30 and 31. The bench
now catches 16, 28 and 29, so 27 of 30 are caught (90%) and the pending row
is gone. The RTL is unchanged.

Mutant 16, the clk_trk divider
------------------------------

The earlier reading held that the check's insertion of this mutant had no
effect, because a hand copy failed the workload run. That copy
(``build/mut16/rtl/clock_reset.sv``) had replaced the toggle with
``trk_div_q <= 1'b0``, which stops ``clk_trk``. The check's own netlist
(``mutants/mutated.v``) does something else. It forces the hold arm of
``trk_div_q``, the one taken while ``rot_div_q`` is high, to 1. From the
second edge on ``trk_div_q`` is then the inverse of ``rot_div_q``, so
``clk_trk`` runs at half the ``clk_cir`` rate and rises as ``clk_rot`` falls.
Every crossing into and out of the tracker is a held level, so the tracker
works at twice its rate and all eleven runs passed. A hand copy of that
change (an ``else trk_div_q <= 1'b1``) fails only the new check below.

The workload run now checks that tap 0 leaves at least 16 N ``clk_cir``
cycles after the tap with ``cir_last``, because the backward pass alone takes
4 ``clk_trk`` cycles per block. The RTL gives 1,203 to 1,204 cycles for
N = 64 and the mutant 631 to 632::

  [177451.0 ns] mismatch: workload packet 0: tap 0 only 632 cycles after cir_last, under 1024 for the backward pass

Mutants 28 and 29, the scan bypass
----------------------------------

Both invert the bypass input of a divided root, so they act only with
``test_mode`` high, which no run had set. We first ran the six packets of
``short_packets`` in test mode on each of them and compared every port in
every cycle with the unchanged RTL. No value changes, and no bus output
either, but the result taps leave earlier, because every crossing into or
out of a root on the falling edge takes half a cycle. Mutant 29 moves every
tap one cycle earlier. Mutant 28 does the same on the 64-block packet and
more on the short ones, whose tap spacing the credit round trip sets.

The new run ``test_mode`` resets the block normally, raises ``test_mode`` in
``IDLE`` while ``clk_cir`` is low, and runs the 64-block packet of
``packet64`` with both resets pulsed inside an STS window. It checks that:

- the packet completes with 64 taps and ``res_last`` on tap 63 alone,
- the taps leave exactly G = 16 cycles apart with ``res_ready`` high,
- tap 0 leaves exactly 324 cycles after the tap with ``cir_last``,
- ``STATUS``, ``FREQ_EST``, the formatter saturations and ``ERROR`` (the
  ``CHECK`` flag aside) equal the model's values, and
- every configuration register keeps its value through the ``hresetn``
  pulse.

The 324 cycles are what the RTL gives with the roots aligned. The
specification sets no such count, so this figure is the RTL's own, and it is
the same on the synthesized and the final netlist from every start that
gate simulation uses.

Note that in test mode the result values do not match the model.
``port0_blank`` sees the ``clk_rot`` register toggle in every ``clk_cir``
cycle and blanks every bank port 0 read, so each far tap fails its check
(``CHECKS`` read 0xFBE after the first packet of ``short_packets``). The far
words then come from port 0 outputs that were never read, which the SRAM
model starts as X, so the four-state simulator gives X in every test-mode
tap. Scan capture does not need the combine, so the run leaves the tap
values and ``CHECKS`` alone, and the stream checker's assertion on known tap
bits is off for it (``res_last`` must still be known).

Random start
------------

The bench asserted both resets at time 0, which gives no reset edge in the
simulator. From a random start (seed 3) the registers behind closed clock
gates kept their values, and every one of the eleven runs failed on the
check's netlist with no mutant on, as here::

  [138.0 ns] mismatch: extra result tap 0: i 063e1 q 3016c last 0

The bench now runs the clocks for 300 ns before it asserts the resets, as
``doc/integration.rst`` asks. All 12 runs then pass on the RTL from random
starts with seeds 1 to 6, from zeros and from ones, and in the four-state
simulator from X. The check's gate simulation starts every run from three
random states and from ones.

Remaining survivors
-------------------

None of these three was caught from the random starts either.

====== ================================== ================================================
mutant change                             why no output shows it
====== ================================== ================================================
9      lane 2 table entries never reset   The rotator writes the entry of every block
                                          below N before ``COMBINE``. A lane never reads
                                          for a block of N or more, and that block counts
                                          as zero whatever its entry holds.
30     state memory write clock inverted  The write port samples address, data and enable
                                          that hold for the whole ``clk_trk`` cycle, so it
                                          writes the same word half a cycle early. The
                                          memory is read only in the backward pass, after
                                          the last write, so no zero-delay simulation
                                          can see it.
31     formatter ``write_index`` never    It loads ``tap_index`` on every ``clk_cir`` edge
       reset                              and drives only the bank address, while the
                                          bank's chip select is high.
====== ================================== ================================================

Bad inputs
----------

Each new check was run on a hand-changed copy of the RTL in
``build/mutants/hand`` and failed there, while every other run passed.

=========================================== ========================= =====================================
change in the copy                          failing run               message
=========================================== ========================= =====================================
``trk_div_q`` set to 1 while ``rot_div_q``  ``workload``              tap 0 only 632 cycles after
is high                                                               ``cir_last``, under 1024
``clk_rot`` bypass fed from ``~clk_cir``    ``test_mode``             tap 0 323 cycles after ``cir_last``,
                                                                      expected 324
``clk_rot`` bypass input tied to the        ``test_mode``             tap 1 left 32 cycles after tap 0,
divider                                                               expected 16
``reset_sync`` no longer held by            ``test_mode``             64 result taps missing, then
``test_mode``                                                         ``STATUS``, ``FREQ_EST`` and the
                                                                      registers wrong
=========================================== ========================= =====================================

Results
-------

The last run, ``signoff run signoff/sts_combiner.toml --only
lock,design,bench,coverage,mutants``, on the committed bench::

  PASS  bench        16 of 16 items passed, 52 s
  PASS  coverage     3 of 3 items passed, 53 s
  PASS  mutants      2 of 2 items passed, 234 s
          note: survivor 9 (all): rtl/lane_table.sv:27: u_combiner.g_lane[2].u_table.entry is never reset
          note: survivor 30 (all): rtl/sram_256x32.sv:16: u_clock_reset.u_rst_trk.u_sync.clk inverted at pin clk0 of u_state_mem.u_macro
          note: survivor 31 (all): rtl/write_formatter.sv:253: u_receiver.u_write_formatter.write_index is never reset
  SIGNOFF PARTIAL sts_combiner (not signed off): 5 passed; not run: gatesim, ...

Gate simulation ran on its own (``--only gatesim``) and passed 24 of 24, the
test-mode run included. The simulator's own runs of the bench (``make sim``)
passed all 12.

============================ ================ ================
figure                       before           after
============================ ================ ================
mutants over all modules     24 of 30 (80%)   27 of 30 (90%)
mutants in control logic     18 of 20 (90%)   18 of 20 (90%)
bench runs                   11               12
bench run time               2.95 s           3.09 s
line and branch coverage     99.6%, 97.4%     99.6%, 97.4%
gate simulation              passed           passed (24 of 24)
============================ ================ ================

The control survivors 90 and 105 were left as they are, since that draw is
over its 70% bar.
