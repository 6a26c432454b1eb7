Whole sign-off on the frozen RTL
================================

``make layout layout-gds`` rebuilt the layout from the floorplan on commit
06317f5, with the compact clock tree and a buf_12 beside every driven SRAM
address pin, and ``signoff run signoff/sts_combiner.toml --record`` ran every
check on it. The verdict is SIGNOFF OPEN: 28 checks pass and ``mutants`` is
open on its listed row.

The first whole run, on the layout of the earlier clock tree, had failed four
checks. ``clocks`` failed at tt on clock-pin slew (476 ps, 4,786 of 5,640 pins
over 150 ps), which the compact leaves cured (``runs/clock_slew.rst``).
``structure`` failed on ``htrans[0]``, which a zero-wait AHB-Lite slave never
needs and which is now listed with that reason. ``crossings`` failed on 1,496
unlisted crossings, before the handshake synchronizers, the two qualified
transfer registers and the resets were entered. ``record`` had no
``runs/signoff.csv``, which this run wrote.

======================== ===================== =====================
figure                   first whole run       this run
======================== ===================== =====================
setup slack, func ss     +1.247 ns             +1.190 ns
hold slack, worst corner +0.164 ns (ff)        +0.160 ns (ff)
clock-pin slew at tt     476 ps                133 ps
placed cells             35,554                36,234
cell area                426,527 um2           437,152 um2
utilization              48.8%                 49.0%
DRC markers, LVS         0, clean              0, clean
power (estimate)         85.6 mW               88.5 mW
failing checks           4 and mutants open    mutants open
======================== ===================== =====================

The own checks ran beside it (``make -k signoff-own``): the scan shift passes
on all eight chains and fails on its broken copy, the four-state reset check
passes and fails on its copy without a reset, the floorplan rules pass and
fail on their bad layout. The clock report on the routed layout passes
insertion (3.46, 3.66 and 3.69 ns at ss), skew (0.30 ns) and alignment
(0.46 ns at ss, 0.10 ns at ff) but fails on slew inside the tree, and 22 SRAM
address pins stay over 0.08 ns at ss; both stand in ``signoff/pending``. The
power and IR figures rest on the SRAMs' typical-only model and on the
macro power of the specification, so they are estimates.
