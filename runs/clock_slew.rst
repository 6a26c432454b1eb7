Clock slew on the routed layout
===============================

The clock tree below each root mux and clock gate is built by ``flow/cts.tcl``
as a shallow tree: a head buffer, inverting roots and branches, leaf buffers
over clusters of sinks, and delay cells that align the leaves and trees. The
routed layout passed every other sign-off check but failed the clock-pin slew
limit of 150 ps at tt, with 4,786 of 5,640 clock pins over and the worst at
476 ps.

Cause
-----

Leaf clusters held up to 48 sinks over a 250 um grid cell, so a ``clkbuf_16``
leaf drove about 200 fF, and the alignment step then traded many leaves down to
``clkbuf_8`` to add delay, which took them to 340 ps at tt. Clusters of fewer
than six sinks hung straight on a branch, so scattered sinks such as the SRAM
clock pins of the ``clk_trk`` head sat at the end of wires 2.5 mm long. The
clock report, run on the routed layout at tt before the change::

  slew: 6049 clock network pins, worst 589 ps, 5011 over the 150 ps limit at tt  FAIL
           clock pins of registers and memories: worst 589 ps, 4899 over
            589 ps  u_feature_mem.u_macro/clk1

Fix
---

Sinks are now cut into compact clusters by repeated halving across the longer
side, with at most 20 sinks and 200 um across, and every cluster has its own
``clkbuf_16`` leaf. Branches group at most eight leaves within 800 um, and
every tree with spread leaves gets branches, the ``clk_trk`` head with its five
SRAM pins too. Roots stand halfway between the driver and their branches, and
each has a buffer of its own beside the driver, because a ``clkinv_16`` input
is 38 fF and seven of them made 0.79 ns of slew at the ``clk_trk`` gate. Express
buffers start at 0.2 ns over the median leaf and hang on a trunk buffer of
their own. A leaf is trimmed to a smaller buffer only while its sinks stay
under 0.21 ns at ss. Tree nets are named apart from their cells, so the finish
stage now renames none (it renamed 199 before).

We tried a fully buffered tree built upward in levels, and repeaters on every
tree net over the target. Both reached 5.2 to 5.7 ns of insertion at ss, far
over the limits, so neither was kept.

The clock report now measures slew at every input of the clock network, from
the clock ports through dividers, muxes, gates and tree cells to the clock
pins, and reads a routed stage's SPEF when ``LAYOUT_SPEF`` names it. The limits
are 150 ps at tt, 210 ps at ss and 103 ps at ff. The ss and ff limits scale the
tt limit by the smallest ratio of corner to tt output slew in the clock cells'
tables (1.40 and 0.685), so a pass at ss holds at tt. The ff screen is not
exact, because the smaller wire RC at ff can hide a tt miss. The layout before
the tree still fails the report, slew included (5,667 of 5,671 pins over at ss).

Results
-------

Figures are from the clock report on ``15_finish`` with each corner's SPEF.
Sign-off's clocks check (``--only clocks``) on the new layout passes 28 of 28
items, and gives the clock slew as 133 ps::

  PASS  clocks       28 of 28 items passed, 147 s

Its slack and electrical checks also pass on it (setup slack 1.190 ns, hold
slack 0.160 ns)::

  PASS  electrical   19 of 19 items passed, 77 s
  PASS  slack        42 of 42 items passed, 77 s

================================== ================ ================
figure                             before           after
================================== ================ ================
clock pins over 150 ps at tt       4,899            0
worst clock pin slew at tt         589 ps           140 ps
tree inputs over 150 ps at tt      112              78
worst tree input slew at tt        not read         296 ps
clk_cir insertion at ss            not read         3.457 ns
clk_rot / clk_trk insertion at ss  not read         3.662 / 3.687 ns
largest skew in a domain at ss     not read         0.297 ns
alignment at ss / ff               0.45 / 0.11 ns   0.460 / 0.104 ns
setup / hold WNS after finish      1.235 / 0.180 ns 1.152 / 0.161 ns
router and antenna violations      0                0
cell area                          425,000 um2      437,152 um2
================================== ================ ================

The alignment figures before were read on the placement estimate when the
earlier tree was committed. Setup and hold are the worst over the six scenes
in the flow.

Open points
-----------

The report still fails at every corner on tree inputs. At tt, 78 of them are
over 150 ps, and the five worst (289 to 296 ps, ``clock_branch_89/A`` first)
are branch inputs at the far ends of long root nets.
At ss, 209 clock pins are over the 210 ps screen although they pass at tt (the
worst is 224 ps at ss and 140 ps at tt). A further level of buffers on the
root nets would clear the tree inputs, but at about 0.25 ns a stage at ss it
leaves the ``clk_cir`` insertion limit no room, so it needs the clk_cir trunk
or the divided roots to come earlier first. ``make layout-clocks``, which runs
the report on ``10_cts`` on the placement estimate, fails on slew alone (105
pins over at ss and 315 at ff), while insertion, skew and alignment pass there
(alignment 0.401 ns at ss and 0.069 ns at ff). The other
sign-off checks (DRC, LVS, antenna and the rest) were not run on this layout.
