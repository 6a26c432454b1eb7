Whole sign-off of the closed layout
===================================

``make signoff SIGNOFF_FLAGS=--record`` ran on a clean checkout of commit
917c242 with an empty ``build/``, so every stage from synthesis to the GDS
was rebuilt from the committed files, and then ``signoff run`` with
``--record`` and every own check of ``make signoff-own``. It took 39 minutes
on 8 threads and exited 0. The design, flow and constraint files of that
commit are those of the release; later commits change only documents and run
records.

The verdict::

  SIGNOFF PASS sts_combiner: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

``lock`` is not applicable in that checkout, which has no locked copy beside
it. ``record`` wrote ``runs/signoff.csv`` and so compared nothing. The
release run below compares both.

Sign-off figures
----------------

========================================= ================= =================
figure                                    06317f5           917c242
========================================= ================= =================
verdict                                   OPEN (mutants)    PASS
setup slack, func, ss                     +1.190 ns         +1.170 ns
hold slack, func, ff                      +0.160 ns         +0.164 ns
setup slack, scan, ss                     +8.288 ns         +6.674 ns
clock-pin slew at tt                      133 ps            114 ps
port skew                                 not read          0.106 ns
mutants caught (all, control)             80%, 90%          90%, 90%
placed cells                              36,234            37,022
cell area                                 437,152 um2       447,926 um2
utilization                               49.0%             49.1%
static IR drop, met5 pins                 0.05%             0.05%
power on the workload (estimate)          88.5 mW           89.6 mW
DRC markers, LVS                          0, clean          0, clean
========================================= ================= =================

Setup at ss moved by 0.02 ns. The worst path in ``func`` at ss is the
configuration snapshot's crossing from ``hclk`` under its 12 ns bound
(+1.170 ns, ``u_ahb.cfg_data[2]`` to ``snapshot[130]``), and the feature
unit's products follow (+1.193 ns), which synthesis already put close to the
clock. In ``scan`` at ss the tracker's CORDIC is the worst (+6.674 ns against
a 50 ns period), 1.6 ns less than before. Hold at ff improved by 0.004 ns.

The ``rtl`` check notes that 692 of its 17,579 compare points rest on 20,000
random cycles rather than a proof, and that it compares only with
``scan_en`` and ``test_mode`` at 0. ``drc`` did not check density.

Own checks
----------

Every target of ``make signoff-own`` passed, and each case that must fail
failed::

  chain 0: 747 flops, 3991 shifts, 0 errors      (and the same for chains 1 to 7)
  scan-sim-case: chains 2 5 7 fail as they must
  reset_xcheck: 400 clk_cir cycles, 185 hclk cycles, 26 read data phases, 0 unknown values
  xcheck-case: the RTL without that reset fails as it must
  clock_report: pass at ss
  clock_report: pass at tt
  clock_report: pass at ff
  check_floorplan: 7 passed, 0 failed
  layout-check-case: every expected failure seen
  finish: 176 SRAM address and mask pins at ss, worst slew 0.0388 ns, 0 over 0.04 ns
  layout-sram-pins-case: the record with pins over fails as it must

============================================ =========== ========== ========== ==========
clock report figure                          limit       ss         tt         ff
============================================ =========== ========== ========== ==========
insertion, ``clk_cir``                       3.5 ns      3.479 ns   1.911 ns   1.289 ns
insertion, ``clk_rot`` / ``clk_trk``         4.0 ns      3.587 /    1.938 /    1.299 /
                                                         3.570 ns   1.906 ns   1.270 ns
skew within a domain, largest                0.6 ns      0.293 ns   0.179 ns   0.138 ns
alignment on related-domain paths            0.5 ns      0.347 ns   0.148 ns   0.103 ns
slew at every clock-network input            see below   185 ps     117 ps     86 ps
SRAM address and mask pin slew               0.04 ns     0.0388 ns  0.0254 ns  0.0193 ns
============================================ =========== ========== ========== ==========

The clock report's slew limits are 210 ps at ss, 150 ps at tt and 103 ps at
ff (``doc/plan.rst``, clock budget). The ``clk_cir`` insertion keeps 0.021 ns
of its limit, which is the smallest margin of the closure. The alignment
keeps 0.053 ns below the report's 0.4 ns target at ss.

Release run
-----------

The release run's figures are in the README, which names its commit.
