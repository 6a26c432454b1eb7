SRAM address and mask pin slew
==============================

The SRAM Liberty sets 0.04 ns on the address and mask pins, which no sky130hd
cell meets at ss, so the route stages read copies with 0.08 ns in its place
and repair aims at that. On the routed layout the sign-off timer still found
bank address pins at up to 0.144 ns at ss. On the layout rebuilt since then,
the router's timer on the extracted ss wires gives 0.182 ns, and 75 of the 176
driven pins are over 0.08 ns. All 40 ``wmask0`` pins are tied by ``conb_1``
cells and never switch, so they are left out of the count.

Cause
-----

The 0.08 ns view is loaded in every route stage, and repair reports the pins
against it::

  u_bank4.u_macro/addr1[2]                0.08    0.18   -0.10 (VIOLATED)
  [WARNING RSZ-9430] The slew limit, less the margin, is still not met at 98 driver(s) ...

The repair stage's estimate and the extracted wires agree to within about
0.01 ns on these pins, so the wires drawn after repair are not the cause.
Most of the failing pins are driven by an ``inv_16`` or ``clkinv_16`` placed
15 to 30 um away, as planned, but that inverter is itself fed by a
``clkbuf_1`` from about 90 um away::

  rebuffer1827/X (clkbuf_1) -> rebuffer1828/A (clkinv_16)   slew 0.951 ns
  rebuffer1828/Y -> u_bank4.u_macro/addr1[2]                slew 0.137 ns at the driver, 0.182 ns at the pin

An inverter passes much of its input edge on. At ss an ``inv_16`` with a
0.63 ns input gives 0.13 ns even into 10 fF, where a ``buf_12`` gives
0.058 ns. Repair judges each net against its own limit. The 0.95 ns net meets
the cells' 1.5 ns limit, and the pin net's driver is already the largest
inverter, so nothing was left for repair to mend.

Fix
---

The repair stage now puts a ``buf_12`` beside every driven address and mask
pin before design repair, 10 um out from the macro edge, and legalizes it with
the other cells. The buffer and the net to the pin are held with
``set_dont_touch``, so the later repairs, hold buffers included, work upstream
of it. The finish stage then checks every such pin on the extracted wires and
stops, before fill and the final views, when one is over 0.08 ns::

  finish: 176 SRAM address and mask pins, worst slew 0.1824 ns, 75 over 0.08 ns
  Error: finish.tcl, 32 finish: SRAM address and mask pins over 0.08 ns

That is the check on the layout as it was (``14_eco`` from ``build/layout``).

Results
-------

Both runs start from the same ``11_global_route.odb``, the one in
``build/layout``, and the new run took the route stages in
``build/srampins``. Slews are the router's timer on the ``14_eco`` SPEF at
ss, the worst over both modes.

=============================================== ============= =============
figure                                          before        after
=============================================== ============= =============
driven pins over 0.08 ns                        75 of 176     21 of 176
worst, 152 pins facing the lane band or channel 0.1824 ns     0.0655 ns
median, same pins                               0.0707 ns     0.0605 ns
worst, 24 pins on the corner banks' outer sides 0.1323 ns     0.1298 ns
setup WNS, func_ss                              +1.235 ns     +1.241 ns
hold WNS, func_ff                               +0.180 ns     +0.180 ns
router and antenna violations                   0 and 0       0 and 0
global route overflow                           5 on 5 edges  4 on 4 edges
cell area                                       425,000 um2   427,982 um2
=============================================== ============= =============

Every scene still meets setup and hold (``15_finish.log``). No other pin
shows up in the finish stage's slew, load or fanout reports.

What is open
------------

The 24 pins that fail or nearly fail are ``addr0[2]`` to ``addr0[8]`` of
banks 0 and 4 and ``addr1[2]`` to ``addr1[6]`` of banks 3 and 7. They sit on
the banks' outer sides, and those banks are placed against the core edge
(x = 10.12 and 3,013.46 um), so the nearest row is past the bank's corner,
90 to 227 um from the pin::

  repair: SRAM pin buffers at most 227.4 um from their pins, 24 beyond 30 um

With about 0.03 pF of wire, a ``buf_12`` there gives 0.08 to 0.13 ns at the
pin. A ``buf_16`` or ``clkbuf_16`` in its place gained at most 0.006 ns, and
routing these nets with three times the spacing gave 20 pins over in place of
21. These pins need rows beside the outer sides of the corner banks, about
22 um of core (the 8 um halo and a strip of rows), which is a floorplan change.
Until then the finish stage stops on these 21 pins and ``make layout-gds``
gives no GDS.

Not checked: the sign-off electrical run, because the sign-off configuration
reads ``build/layout/final.def`` and this run writes no final DEF; the slews
at tt and ff on their own; and the layout after the finish stage.
