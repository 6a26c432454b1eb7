Release 1.2 metal change
========================

Release 1.2 takes transfers in the first two ``hclk`` cycles after
``hresetn`` rises and reads ``ID`` as 0x53540101. It is made in metal alone
on the routed 1.1 layout (commit 8f2ebc4): ``metal/rtl.patch`` and
``metal/bench.patch`` hold the RTL and bench changes on top of the 1.1
patches, ``metal/connections.txt`` lists every pin that moves, and the stage
``metal/connect.tcl`` applies it to ``build/eco/layout/final.odb`` before the
1.0 finish stage and the GDS merge (``doc/plan.rst``, release 1.2). This
record follows the change from its first layout to the one that commit
1175e33 builds, and compares it with 1.1.

The run
-------

``make metal-layout THREADS=8`` on the 1.1 build took about a minute from the
patched copy to the GDS, of which the connect stage took 24 s. It prints::

  metal: 7 nets made, 1 left without pins and removed, 14 nets routed again
  metal: 0 router violations, 0 antenna violations
  finish: func_ss setup WNS 0.958 ns TNS 0.000 ns, hold WNS 0.568 ns TNS 0.000 ns
  finish: func_ff setup WNS 4.254 ns TNS 0.000 ns, hold WNS 0.168 ns TNS 0.000 ns
  finish: 176 SRAM address and mask pins at ss, worst slew 0.0388 ns, 0 over 0.04 ns
  finish: 0 violations after fill
  cones: 17582 common endpoints, 0 differ, 4096 vectors

The finish stage's slacks are those of 1.1 to the picosecond. ``eco/cones.py``
found ten endpoints that differ between the 1.1 and 1.2 netlists before the
change was drawn: the D inputs of ``write_q`` and ``hreadyout``, the reset
pins of ``hreadyout``, ``hresp``, ``write_q`` and the four ``lanes_q``, and
``hrdata[0]``. The connections cover exactly these, and the last line is the
finished netlist simulated against the 1.2 netlist.

The connections
~~~~~~~~~~~~~~~

Six spares of the second AHB cluster, which stands among the seven
flip-flops (within 90 um of each), carry the new logic, and the bit-0 revision tie turns over:

==================== ============================ ================================================
cell                 output net                   inputs
==================== ============================ ================================================
spare_ahb_nor2_2     ``u_ahb.waiting``            ``net3504`` (``hrst_n``), ``net7610``
                                                  (``hreadyout``)
spare_ahb_a21oi_1    ``u_ahb.write_next_n``       ``u_ahb.write_q``, ``u_ahb.waiting``,
                                                  ``net9112`` (accepted write, after its hold
                                                  buffer)
spare_ahb_inv_2      ``u_ahb.write_next``         to ``write_q``'s D
spare_ahb_o21ai_1    ``u_ahb.hreadyout_next_n``   ``u_ahb.write_next_n``, ``net3504``,
                                                  ``u_ahb.eco_2006_X`` (1.1 next ``hreadyout``)
spare_ahb_inv_3      ``u_ahb.hreadyout_next``     to ``hreadyout``'s D
spare_ahb_buf_1      ``hrst_bus_n``               ``_1649_`` (``hresetn | test_mode``), to the
                                                  seven reset pins
u_ahb.g_revision[0]  ``..u_cell_HI``              HI in place of LO, to ``u_ahb.eco_1042``
==================== ============================ ================================================

The 14 nets routed again are the seven new ones, the six that gained or lost
a pin (``net3504``, ``net7610``, ``net9112``, ``u_ahb.write_q``,
``u_ahb.eco_2006_X`` and ``_1649_``) and the cluster's tie net
``spare_ahb_tie_1_lo``, which lost nine pins. The old LO net of bit 0 was
removed. The detailed router had two violations after its first pass and
cleared them in the second, and two neighbours changed their wires on the
way, ``net3910`` (a read-select inverter's output) and ``net7530`` (an
``haddr`` input buffer's), so sign-off counts 17 nets that differ from 1.1,
within the bound of 30.

Sign-off
--------

``make signoff SIGNOFF_FLAGS=--record`` on a clean checkout of 1175e33, with
an empty build and 8 threads, rebuilt 1.0, 1.1 and 1.2 from synthesis to GDS
and ran the three configurations and every own check on the three layouts in
88 minutes. It gave ``SIGNOFF PASS sts_combiner: 28 passed`` and
``SIGNOFF PASS sts_combiner-eco: 29 passed``, both with the figures of
their earlier records, and for 1.2::

  PASS  crossings    7 of 7 items passed, 56 s
  PASS  equiv        6 of 6 items passed, 80 s
  PASS  frozen       7 of 7 items passed, 190 s
  PASS  rtl          7 of 7 items passed, 1731 s
  PASS  goals        7 of 7 items passed, 0 s
  SIGNOFF PASS sts_combiner-metal: 29 passed; not applicable: lock, rebuilt, levels, faults, record

The crossings table gives ``hresetn`` to each of the seven flip-flops under
the configuration's ``other`` entry (``other/hresetn``), and every other
crossing of ``hresetn`` still under the reset entry. The frozen figures
against the bounds of ``doc/plan.rst``:

================= ======= =========
figure            1.2     bound
================= ======= =========
cells_added       0       0
cells_removed     0       0
cells_resized     0       0
cells_moved       0       0
nets_rerouted     17      30
================= ======= =========

The configuration that these runs read, ``signoff/sts_combiner-metal.toml`` at
1175e33 and at a45c8ba, bounded ``nets_rerouted`` at 60, not at the 30 that
``doc/plan.rst`` derives. The clean sign-off and the release run therefore
checked 17 against 60. The figure is within 30 as well, and the configuration
now gives 30, which a run of the metal configuration checks from this change on.

Base layers, placement, clock tree, pins, outline, ports and the met5
wiring show 0 changes each, with no ``except`` entry. ``metal-own`` passed:
the clock report at ss, tt and ff (``clk_cir`` insertion 3.479 ns, worst
clock-network slew 185, 118 and 88 ps), scan shift through all eight chains,
the four-state reset check on the 1.2 RTL, the floorplan rules
(utilization 49.186% against 49.186%, +0.000 points, with a bound of 0) and
the SRAM pins (worst 0.0388 ns at ss). Coverage (99.6% of lines, 97.4% of
branches) and the mutants (27 of 30, control 18 of 20, survivors 9, 30 and
31 as before) are those of 1.0 and 1.1; no mutant survives in
``ahb_slave``. The 1.0 and 1.1 rows of ``runs/signoff.csv`` were written
again with the same values, and 16 rows for 1.2 were added.

The figures against 1.1
~~~~~~~~~~~~~~~~~~~~~~~

Sign-off figures come from the two records in ``runs/signoff.csv``, the port
slacks from ``make views-check`` on the 1.1 and 1.2 views (flat netlist with
the delivered SPEF and constraints), and the single pins from the timer on
each layout's final database and SPEF at ss (``report_checks``):

=================================== ============ ============ ===========
figure                              1.1          1.2          change
=================================== ============ ============ ===========
setup at ss, ``func`` (sign-off)    +1.1206 ns   +1.1198 ns   -0.0008 ns
hold at ff, ``func`` (sign-off)     +0.1638 ns   +0.1638 ns   0
``clk_cir`` insertion at ss         3.479 ns     3.479 ns     0
worst SRAM address pin at ss        0.0388 ns    0.0388 ns    0
AHB inputs, setup slack at ss       +7.895 ns    +7.098 ns    -0.797 ns
AHB inputs, setup slack at ff       +11.053 ns   +10.750 ns   -0.303 ns
AHB inputs, hold slack at ff        +0.212 ns    +0.212 ns    0
AHB outputs, setup slack at ss      +5.543 ns    +5.540 ns    -0.003 ns
AHB outputs, hold slack at ff       +0.339 ns    +0.339 ns    0
``hreadyout`` arrival at ss         2.933 ns     3.127 ns     +0.194 ns
``hrdata[0]`` arrival at ss         7.717 ns     7.993 ns     +0.276 ns
cells, utilization                  37,429,      37,429,      0
                                    49.186%      49.186%
=================================== ============ ============ ===========

Setup at ss lost 0.8 ps on the path that was already the worst,
``u_ahb.cfg_data[2]`` to ``u_receiver.u_sequencer.snapshot[130]`` under its
12 ns crossing bound. The wires routed again pass near ``cfg_data[2]``'s net
and add 0.07 fF to it (49.715 to 49.785 fF), which delays its clock-to-output
by 0.6 ps. Nothing else on the path changed.

The AHB inputs lost 0.797 ns at ss. The worst input path now runs from
``haddr[4]`` through the write decode and ``write_q``'s hold buffer into the
new ``o21ai`` and inverter to ``hreadyout``'s D, because in 1.2 the next
``hreadyout`` depends on the accepted write (a write waits while the
registers are held). That dependence matters only while ``hrst_n`` is low,
but the timer sees it always. It keeps 7.1 ns of the 13 ns budget.
``hreadyout`` now drives the new ``nor2`` about 80 um away as well as its output
buffer, which makes it leave 0.19 ns later. ``hrdata[0]`` leaves 0.28 ns
later because its revision bit is now 1, so the timer no longer holds the
``ID`` select's AND input at 0 and that path through the read multiplexer
counts. Both stay far inside the output budget. The worst output is
``hrdata[8]``, from ``word_q[5]`` through the read multiplexer, and it lost
3 ps: the last gate's output net gained 0.3 fF of coupling from the wires
routed again nearby, and the clock of ``word_q[5]`` arrives 0.6 ps later.

What failed on the way
----------------------

- The first name given to the bit-0 net, ``u_ahb.revision[0]``, came out of
  the netlist writer as bit 0 of a bus ``\u_ahb.revision``. The final check's
  netlist reader took the pin as unconnected and stopped. The net now takes
  the 1.1 ties' naming, ``u_ahb.g_revision\[0\].u_bit.u_cell_HI``.
- ``metal-own`` first handed the 1.2 constraints to the clock report as
  ``SDC``, which is also an input of synthesis, so make rebuilt 1.0 and 1.1
  from synthesis in the middle of the own checks (the layouts came out
  identical, the flow being deterministic). The clock report now takes
  ``CLOCK_SDC``.
- A sign-off of the first 1.2 layout, before the bench patch existed, passed
  every layout, timing, equivalence and crossing check and ``frozen`` (17
  nets routed again), and failed only where the 1.1 bench ran: it expected
  ``ID`` 0x53540100.

No trial was needed on the drawing itself: the first route had no violation,
and the slacks of the finish stage matched 1.1's.

``make metal-check-case`` builds the layout from
``tests/cases/metal/wrong_connection.txt``, which puts the ``o21ai``'s B1 on
the accepted write instead of the 1.1 next value of ``hreadyout``, in a
folder of its own. Its final check fails as it must::

  cones: differs cell u_ahb.hreadyout D
  cones: 17582 common endpoints, 1 differ, 4096 vectors

What was not done or checked
----------------------------

- The change rests on the master driving IDLE as ``hresetn`` rises. The
  bench asserts it, but only for the bench's own master; a top must meet it
  (``doc/integration.rst``).
- The count of wait states is not part of the contract, and the bench does
  not judge it, except that a write on the first edge must wait at least
  once.
- An arm on either edge is followed to RECEIVE and through a short window,
  but no packet with checked results follows it, since the snapshot holds
  reset values that no case file uses. ``IRQ_STATUS`` written there has
  nothing to clear, because ``hresetn`` has just cleared it.
- The remaining spares were not used or checked beyond the frozen check.
- The connect stage stops if any cell differs from 1.1 in master, place or
  orientation. No bad input has made it fail, since a connection list
  cannot move a cell; sign-off's ``frozen`` check is the one that counts.
