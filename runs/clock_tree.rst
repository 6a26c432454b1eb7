Clock tree built from single-net stages
=======================================

The layout of commit 06317f5 met sign-off's clock-pin slew, but the clock
report failed inside the tree: 78 pins over 150 ps at tt (worst 296 ps), 316
over 210 ps at ss and 159 over 103 ps at ff. ``clk_cir`` reached 3.46 ns
against its 3.5 ns limit and the alignment 0.46 ns at ss against the report's
0.4 ns target, so nothing was left for either.

Cause
-----

We read every stage of the tree on that layout at ss (the router's timer on
the extracted wires, no derates). The misses were all on long nets that one
cell drove to several large inputs:

- Each root ``clkinv_16`` stood halfway to three branches and drove 0.17 to
  0.30 pF, so its output edge reached 0.48 ns and the far branch inputs
  0.49 ns.
- Each root had a ``clkbuf_16`` beside the driver that drove the long wire to
  it. At 0.15 pF a ``clkbuf_16`` gives 0.25 ns at ss where a ``clkinv_16``
  gives 0.16 ns, since its output stage is the weaker one.
- The ``clk_trk`` gate drove eight of those buffers (77 fF, 0.37 ns edge), and
  the trunk buffer at the pin 0.15 pF.
- The divided trees were late because of the divider flop upsized to ``_4``
  (0.86 ns against 0.73 ns for ``_2`` at that load) and the ``mux2_2`` (0.43 ns),
  not because of the tree's depth. ``clk_cir`` carried 0.75 ns of delay cells
  to wait for them.

Fix
---

``flow/cts.tcl`` now builds each tree from stages that drive one long net
each. Beside each driver, a pair (``clkinv_4`` into ``clkinv_16``) drives the
wire to one root. The root stands 60% of the way to a pair of branches at most
450 um apart. Gates reach their pairs through ``clkbuf_16`` heads of seven.
A root further than 750 um gets an even number of ``clkinv_16`` repeaters
on the way, and where a bank row lies between, the way turns up the nearest
bank gap or edge strip, so that no repeater lands on a macro and no net has
to go round one. Lone sinks, such as far memory clock pins, hang on their
branch without a leaf. The clock pins get a ``clkinv_4`` and ``clkinv_16``
trunk each (``hclk`` too, whose port drove its tree's root over a long wire),
the divider flops take the ``_2`` size and drive only their mux, the root
muxes become ``mux2_4``, and the bypass delay cells ``clkdlybuf4s50_2``. The
``clk_cir`` tree's latest sink is held to 3.36 ns on the placement estimate.
``doc/plan.rst`` gives the budget of each segment.

Trials
------

Each trial is a complete layout, read by ``scripts/clock_report.tcl`` at each
corner on its extracted wires. Slew columns give the pins over the report's
limit and the worst pin; insertion is the latest sink at ss.

===================================== ============ =========== =========== ===================== ===========
trial                                 ss, 210 ps   tt, 150 ps  ff, 103 ps  insertion cir/rot/trk alignment
                                                                           (ns)                  ss/ff (ns)
===================================== ============ =========== =========== ===================== ===========
06317f5                               316, 492 ps  78, 296 ps  159         3.46/3.66/3.69        0.46/0.10
pairs at the drivers, roots of two    48, 283 ps   10, 163 ps  36, 116 ps  3.55/3.75/3.67        0.37/0.09
buffer heads, small pair inputs       21, 263 ps   5, 154 ps   9, 113 ps   3.39/3.63/3.65        0.45/0.11
roots past the macros                 15, 237 ps   0, 137 ps   0, 98 ps    3.44/3.80/3.74        0.54/0.14
no leaf for lone sinks, repeaters     14, 283 ps   5, 168 ps   7, 120 ps   3.38/3.37/3.44        0.28/0.12
repeaters every 550 um                11, 271 ps   3, 161 ps   8, 115 ps   3.41/3.60/3.66        0.44/0.10
repeaters backed off the macros       7, 263 ps    2, 155 ps   5, 113 ps   3.44/3.50/3.55        0.29/0.10
repeaters up the bank gaps            0, 205 ps    0, 124 ps   0, 92 ps    3.33/3.45/3.47        0.28/0.09
roots within 150 um, centre fixed     0, 185 ps    0, 117 ps   0, 86 ps    3.48/3.59/3.57        0.35/0.10
same, ``clk_cir`` ceiling 3.34 ns     0, 184 ps    0, 117 ps   0, 86 ps    3.34/3.60/3.58        0.53/0.15
===================================== ============ =========== =========== ===================== ===========

The second row is the first with the new stages. The roots of the third row
stood where the legalizer put them, often back on the near side of a bank
row, with long nets up to the branches beyond; moving them past the macros
cured that but made the far trees later, and the alignment with them. The
repeaters of the fifth row brought the far trees in again, and the sixth
row's shorter reach made them later without curing the misses, which were
nets across a bank row that the router took 1,100 to 1,250 um round it. The
last two rows place the repeaters on either side of the crossing and then in
the gaps, where every net stays within its reach.

A trial that also dropped the leaf of clusters of two and three sinks needed
440 delay cells and took ``clk_cir`` to 3.65 ns, so only lone sinks lose it.

The gap routing left two branch inputs behind one root at 205 ps at ss, and
a rerun with other SRAM drivers took them to 216 ps, so each root now stands
within 150 um of its branches. That costs repeaters and made the divided trees
0.16 ns later, and the mux, divider and delay cells are fixed at the centre
before the tree cells are placed, which took a divider output from 220 ps to
under 185 ps. The eighth row is the release layout of commit 917c242, on
which sign-off's clocks check passes 28 of 28 items with 114 ps at the clock
pins (``runs/signoff_final.rst``). Its ``clk_cir`` insertion keeps 0.021 ns.
The last row shows why no lower ceiling was taken: the delay cells come in
steps of about 0.15 ns, and 0.02 ns less moved the whole ``clk_cir`` tree
0.16 ns earlier and the alignment over its limit.
