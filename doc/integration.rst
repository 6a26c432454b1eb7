Integration notes
=================

``sts_combiner`` is delivered as a hard block. It has a fixed outline of
3,023.58 by 2,167.84 um with pins on all four edges, its own clock trees, and
its own power grid up to the supply pins on met5, so the top places it whole
and joins its pins and straps. The figures measured on the layout are kept in
``runs/views.rst``, which also names the layout that they come from.

Clocks
------

Only ``clk_cir`` and ``hclk`` enter the block. Every clocked port is timed on
one of them, and the divided clocks stay inside.

============ ========================= =========== ==================================
clock        source                    period (ns) ports timed on it
============ ========================= =========== ==================================
``clk_cir``  pin in the middle of the  12.0192     ``cir_*``, ``res_*``, ``scan_en``,
             south edge                            scan chains 0 to 6
``hclk``     pin on the north edge     26.0417     AHB ports, ``irq``, scan chain 7
``clk_rot``  ``clk_cir`` divided by 2  24.0385     none
``clk_trk``  ``clk_cir`` divided by 4  48.0769     none
============ ========================= =========== ==================================

``hclk`` is asynchronous to ``clk_cir``, and every crossing between them is
inside the block. The divider holds both divided clocks low while it is in
reset. Both then rise on the same ``clk_cir`` edge, the first one after
``rst_n`` has been released through its synchronizer, and after that on every
second and every fourth ``clk_cir`` edge. The three trees are balanced so that
on every path between two of these clocks the launch and capture edges arrive
within 0.5 ns of each other, and the alignment listing shows each pair. On the
release layout the worst pair is 0.347 ns apart at ss and 0.103 ns at ff. At
the boundary the divided clocks show up only in the cycle in which a result
tap leaves, never in the timing of a port. ``clk_cir`` must run whenever
``rst_n`` is released, because the divided clocks stop while the divider is
in reset.

On the release layout the trees add 3.19 to 3.59 ns from the ``clk_cir`` pin
to its registers and memory clock pins at ss and 1.16 to 1.30 ns at ff, and
1.30 to 1.32 ns and 0.50 to 0.51 ns on ``hclk``, without derates. The Liberty
views carry the extremes as clock tree paths of each clock pin, and
``runs/views.rst`` has the figures of each clock.

Resets
------

=========== ==================================================== ==================
reset       what it clears                                       minimum length
=========== ==================================================== ==================
``rst_n``   divider and the three core domains, and the AHB ends 100 ns
            of both handshakes (through a synchronizer on
            ``hclk``)
``hresetn`` every AHB flip-flop; from release 1.2 the AHB        2 ``hclk`` cycles
            slave's address-phase and response flip-flops
            directly, the rest through a synchronizer
=========== ==================================================== ==================

Both are active low and may be asserted at any time, together or apart, and
released in any order. Each is released through a two-stage synchronizer in
every domain that it clears, and the divided domains leave reset after the
divider restarts. ``rst_n`` alone disarms the block, keeps the AHB registers
and never sets ``IRQ_STATUS``. ``hresetn`` alone returns the AHB registers to
their reset values and cancels an arm that the core has not yet accepted; an
arm near it is either taken whole, with the configuration that software
wrote, or cancelled. In release 6.0 each asserts at once only in its own
domains and reaches the other only through a synchronizer (``plan.rst``,
Resets); up to 5.0, ``hresetn`` also cleared the core ends of the handshakes,
and ``rst_n`` the AHB ends, at once. The constraints treat
both as asynchronous. Their assertion must reach every synchronizer within
12 ns (10 ns in release 3.0), and no hold is checked. In scan, ``test_mode`` holds every synchronizer
released.

From release 1.2, seven flip-flops of the AHB slave leave reset with ``hresetn``
itself rather than through its synchronizer: ``write_q`` and ``lanes_q`` of the
address phase, and ``hreadyout`` and ``hresp``. This is what lets a transfer in
the first two ``hclk`` cycles after ``hresetn`` be taken (``interface.rst``).
Their data equal their reset values whenever no transfer is presented, so the
release needs no synchronizer provided that the master drives IDLE (or ``hsel``
is low) at the ``hclk`` edge next to the rise of ``hresetn``. An AHB-Lite master
drives IDLE while it is in reset, and one that is released by the same
``hresetn`` presents its first transfer one edge later at the earliest, so a
top needs nothing more than that. A master that could present a transfer
combinationally as ``hresetn`` rises must first meet the recovery time of these
flip-flops. The 12 ns bound on assertion covers them too, and ``test_mode``
holds them released in scan. The testbench fails a run whenever ``htrans`` is
not IDLE as ``hresetn`` rises.

A simulation that starts from random state should run the clocks for about
300 ns before it asserts the resets, so that registers behind a closed clock
gate also see a reset edge. The top-level testbench does this.

Port timing
-----------

Each budget is the share of its clock period that the top may use, counted
from the mean clock arrival at the block's own registers rather than at the
pin. An input budget of 5.4 ns means that the top may let the input settle up
to 5.4 ns after that mean arrival, and the block meets timing with what is
left of the period. An output budget of 4.8 ns means that the top needs the
output 4.8 ns before the next edge at that mean arrival. Every budget starts
at 0, so an input must hold until the mean arrival, and an output may change
right after it.

.. list-table::
   :header-rows: 1

   * - ports
     - edge
     - clock
     - input (ns)
     - output (ns)
   * - ``cir_valid``, ``cir_first``, ``cir_last``, ``cir_data``
     - west
     - clk_cir
     - 5.4
     -
   * - ``res_ready``
     - east
     - clk_cir
     - 5.4
     -
   * - ``res_valid``, ``res_last``, ``res_i``, ``res_q``
     - east
     - clk_cir
     -
     - 4.8
   * - ``hsel``, ``haddr``, ``htrans``, ``hwrite``, ``hsize``, ``hwdata``, ``hready``
     - north
     - hclk
     - 13.0
     -
   * - ``hrdata``, ``hreadyout``, ``hresp``, ``irq``
     - north
     - hclk
     -
     - 13.0
   * - ``scan_en``, ``scan_in[6:0]``, ``scan_out[6:0]``
     - south
     - clk_cir
     - 4.81 (40%)
     - 4.81 (40%)
   * - ``scan_in[7]``, ``scan_out[7]``
     - south
     - hclk
     - 10.42 (40%)
     - 10.42 (40%)

In scan every port has 40% of the 50 ns period. ``rst_n`` (south) and
``hresetn`` (north) are asynchronous, and ``test_mode`` (south) is static.
Every input is characterized with a ``sky130_fd_sc_hd__buf_2`` driver
(``clkbuf_4`` on the clocks) and every output with a 20 fF load. The registers
on ``cir_*`` and ``res_*`` sit within 50 um of their pins. ``runs/views.rst``
lists, for each interface, the largest budget that the views leave.

Scan
----

Every flip-flop is a scan flip-flop in one of eight chains, from
``scan_in[i]`` to ``scan_out[i]``, stitched by location after placement. In
scan, ``test_mode`` and ``scan_en`` are 1, ``clk_cir`` and ``hclk`` run at
20 MHz, the divided roots carry ``clk_cir`` through their delay cells, the
clock gates pass and the resets are held released.

========== ============ =========================================== =================
chains     shift clock  registers                                   flops
========== ============ =========================================== =================
0 to 6     ``clk_cir``  ``clk_cir``, ``clk_rot`` and ``clk_trk``    747 each in 0 to
                        registers, balanced within 10%              5, 748 in 6
7          ``hclk``     ``hclk`` registers                          410
========== ============ =========================================== =================

The lengths are those of the layout in ``runs/views.rst``. Stitching follows
placement, so the lengths can change with a new layout, and
``scripts/scan_chains.py`` traces them in the final DEF. No chain ends on the
first stage of a synchronizer. The shift simulation of the final netlist is
recorded in ``runs/scan_and_xcheck.rst``.

Power
-----

The supply pins ``vccd1`` and ``vssd1`` are on met5, 39 horizontal straps for
each net, 3.2 um wide at a pitch of 54.4 um and running across the core from
x = 10.12 to 3,013.46 um. Below them, met4 straps run upright outside the
macros over the met1 rails, and the met5 straps reach the memories' met4
supply pins. The top joins its supply to these straps on met5.

The IR-drop analysis feeds each net over its met5 pins, so its figure is the
drop inside the block from the pins inward. Beside the cells' power on the
workload at the typical corner, it counts 4 mW for each 512x32 bank and 2 mW
for each 256x32 memory, 36 mW for the ten memories. The limit is 3% on each
rail, and the block's drop adds to the drop of the top's grid at the pins, so
the top must keep its own share within 3% less the block's. The figures are in
the README and in ``runs/signoff_final.rst``. They rest on the memories'
assumed power and typical-only model, so they are estimates.

Hand-off views
--------------

``make views`` writes the views into ``build/views/`` from the final layout,
and ``make views-check`` reads each one back as the top would.

.. list-table::
   :header-rows: 1

   * - file
     - contents
   * - ``sts_combiner.gds``
     - the block with the kit's cells and the SRAMs merged, pins drawn in metal with their
       pin shapes and labels
   * - ``sts_combiner.lef``
     - abstract with 171 signal pins (met3 on the west and east edges, met2 on the north
       and south) and their antenna areas, ``vccd1`` and ``vssd1`` on met5, and every
       layer in use closed over the die
   * - ``sts_combiner_ss.lib``, ``sts_combiner_ff.lib``
     - timing model at ss (1.60 V, 100 C) and at ff (1.95 V, -40 C), each written with only
       its corner loaded, without derates
   * - ``sts_combiner.v``
     - final netlist with scan, fill and tap cells
   * - ``sts_combiner_ss.spef``, ``sts_combiner_ff.spef``
     - parasitics of the routed layout at ss and ff
   * - ``sts_combiner_func.sdc``, ``sts_combiner_scan.sdc``
     - constraints of both modes as the timer holds them on the routed layout
   * - ``sts_combiner_alignment_ss.txt``, ``sts_combiner_alignment_ff.txt``
     - launch and capture clock arrivals on every path among ``clk_cir``, ``clk_rot`` and
       ``clk_trk``, the worst pair for each pair of clocks, and every memory clock pin

At the top, load the cell Liberty of the corner and the block's view of the
same corner. The view holds the block's delays without the 5% derate, so the
top's early and late cell derate must apply to it as to every other cell,
which is what the block's constraints set. With that derate, the views' slack
at the functional ports came within 0.022 ns of the flat netlist's on the
release layout. The abstract goes after the technology LEF, and the GDS takes
its place at the merge.

To time the block flat, a plain timer needs only the views and the kit's
Liberty files, for example at ss::

  read_liberty $PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
  read_liberty $PDK_ROOT/sky130A/libs.ref/sky130_sram_macros/lib/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib
  read_liberty $PDK_ROOT/sky130A/libs.ref/sky130_sram_macros/lib/sky130_sram_1kbyte_1rw1r_32x256_8_TT_1p8V_25C.lib
  read_verilog sts_combiner.v
  link_design sts_combiner
  read_spef sts_combiner_ss.spef
  read_sdc sts_combiner_func.sdc

The two constraint files are the signed-off ``constraints/func.sdc`` and
``constraints/scan.sdc`` as the timer holds them after reading them on the
routed layout at ss with the tree built. Clocks, uncertainties, derates, case
analysis, exceptions, drivers and loads are the same, written out port by port
and pin by pin. The signed-off files find the reference of each port delay on
the layout itself, the register nearest the mean clock arrival, with a procedure
of the sign-off installation, and ``func.sdc`` also reads an environment
variable of the layout flow. The hand-off files name the register that was
found at ss and hold ``test_mode`` and ``scan_en`` at the values that sign-off
uses, so they need neither. Sign-off picks its register at each corner by the
same rule, and ``runs/views.rst`` gives how far the named register lies from
the mean at ss and ff. The SPEF files come from the layout flow's extraction,
and sign-off extracts again, so slacks from the views can differ a little from
those of sign-off.

Timing through the SRAMs rests on their typical-only model with a 10% derate
at both corners, so memory paths and the memory clock-pin arrivals are
estimates.

Releases and the ID register
----------------------------

Release 6.1 is the current 83.2 MHz layout, release 3.0 the 99.84 MHz speed
grade of 2.0, and release 4.0 the portrait derivative of 3.0.
Release 1.1 added the read-only ``ID`` register at 0x38: block code 0x5354 in
bits [31:16], the base-layer revision in [15:8] and the metal revision in
[7:0]. It reads 0x53540100 in 1.1, 0x53540101 in 1.2, 0x53540200 in 2.0,
0x53540300 in 3.0, 0x53540400 in 4.0, 0x53540500 in 5.0, 0x53540600 in 6.0
and 0x53540601 in 6.1. Release 1.0 answers ERROR at 0x38,
so driver software can read ``ID`` once after ``hresetn`` and treat an ERROR
response as release 1.0.

Release 3.0 is a new base layer with the function of 2.0, closed and
released with ``clk_cir`` at 99.84 MHz (10.016 ns). A separate sign-off run
judges the same layout at 83.2 MHz against the 83.2 MHz limits with 2.0's
constraints, and passes (``signoff/sts_combiner-fast83.toml``; setup slack
2.273 ns at ss, 60.4 mW on the workload, an estimate). 2.0 was the
83.2 MHz part, and its views the default, until 5.0; 3.0's views are
written with the grade's constraints. In a top whose correlator streams at the chip rate
divided by 5, 3.0 takes the place of 2.0:

- the die, the core outline, every pin's shape, layer and place, and the
  ports are those of 2.0, which sign-off checks against the 2.0 layout;
- ``clk_cir`` runs at 10.016 ns, so ``clk_rot`` is 20.032 ns and ``clk_trk``
  40.064 ns; ``hclk`` stays at 38.4 MHz and scan shift at 20 MHz;
- the port budgets keep their nanoseconds (``cir_*`` and ``res_ready`` 5.4 ns,
  ``res_*`` outputs 4.8 ns, AHB 13.0 ns), so the neighbours' clock-to-output
  and wire delays need not shrink;
- a packet of 64 blocks combines in 20.5 us instead of 24.6 us, in the same
  1,024 ``clk_rot`` cycles, and every latency in cycles is that of 2.0;
- ``ID`` reads 0x53540300;
- the block draws about a fifth more power on the workload, and the
  IR-drop analysis counts 43.2 mW for the memories (4.8 mW for each 512x32,
  2.4 mW for each 256x32); the README gives the figures.

The 3.0 views are built by ``make fast-views`` into ``build/views_fast``, with
the Liberty views and constraints at the grade's clocks, and read back there.
``make views`` still builds 2.0's.

Release 4.0 is the portrait derivative of 3.0 for a tall slot, with the correlator above the block, the first-path
detector below it, the AHB interconnect to its west and the clock and test
controller to its east. Against 3.0, a top sees:

- a die of 2,167.98 x 3,021.92 um (the 3.0 die turned through 90 degrees,
  the same area), with its own power grid up to the supply pins on met5;
- the same ports, on new edges: ``cir_*`` on the north edge and ``res_*`` on
  the south, both over the gap between the bank columns; the AHB, ``hclk``,
  ``hresetn`` and ``irq`` over the middle of the west edge; ``clk_cir`` at the
  middle of the east edge and ``rst_n``, ``test_mode``, ``scan_en``,
  ``scan_in`` and ``scan_out`` just south of it;
- a fixed pin order on each edge, control pins first and bus bits ascending,
  west to east on the north and south edges and south to north on the west
  and east edges (below), so that each bus reaches its neighbour without
  crossings;
- the same clocks, port budgets in ns, throughput and latencies as 3.0, and
  ``ID`` 0x53540400;
- divided clocks whose rising edges are those of 3.0 and whose high phase is
  ``clk_cir``'s; they stay inside the block, so a top sees no change at any
  port;
- power and IR-drop figures of the same order as 3.0's: 73.4 mW on the
  workload at 10.016 ns against 3.0's 72.1 mW, and 61.4 mW at 83.2 MHz, with
  0.034% of IR drop (sign-off of the release build; estimates on the SRAMs'
  typical-only model, the README gives the rest);
- at 83.2 MHz, a separate sign-off run judges the same layout against the
  83.2 MHz limits with 2.0's constraints and 4.0's definitions of the
  divided clocks, and passes (``signoff/sts_combiner-portrait83.toml``);
- not a drop-in: the outline, the pins and the abstract are new.

The 4.0 views are built by ``make portrait-views`` into
``build/views_portrait``, with the Liberty views and constraints at the
grade's clocks, read back there and placed and routed at a top of their own
(``runs/views.rst``).

Release 5.0 is a new base layer with the function of 2.0 and more of its
clocks gated: the lane-table entries, the backward pass and rotator, and the
write formatter's datapath. It is a drop-in replacement for 2.0 at 83.2 MHz
in the landscape slot, and a top sees no difference but these:

- the die, the core outline, every pin's shape, layer and place, and the
  ports are those of 2.0, which sign-off checks against the 2.0 layout, and
  the port budgets, clocks, latencies and throughput are 2.0's;
- ``ID`` reads 0x53540500;
- the block draws about 4.5 mW less on the workload (56.1 mW against
  60.6 mW, estimates on the SRAMs' typical-only model);
- in test mode the lane-table entries take a new word on every tracker
  edge, so the result stream has no defined values with ``test_mode`` at 1.

5.0's views are built by ``make gating-views`` into ``build/views_gating``,
with the 83.2 MHz constraints, read back there and placed and routed at a top
of their own (``runs/views.rst``). 5.0 is released (the clean ``make
signoff`` of 77d5f69 and its ``--release`` run, ``runs/release.rst``), and a
top that keeps 5.0 takes its views from ``make gating-views``: the GDS, the
LEF, the Liberty views at ss and ff, the netlist, the SPEF at ss and ff, the
constraints of ``func`` and ``scan`` and the alignment listings at ss and
ff. They fit 2.0's place, pins and budgets, so 2.0's views (``make views``)
are needed only by a top that keeps 2.0.

Release 6.0 is a new base layer with the 5.0 design and its arming, status,
interrupt and reset faults mended. It is a drop-in replacement for 2.0 or
5.0 at 83.2 MHz in the landscape slot, and a top sees no difference but
these:

- the die, the core outline, every pin's shape, layer and place, and the
  ports are those of 2.0 and 5.0, which sign-off checks against the 2.0
  layout, and the port budgets and clocks are 5.0's;
- ``ID`` reads 0x53540600;
- the interrupt, ``STATUS.armed``, the saturation count after a restart and
  the reset rules of ``interface.rst`` and ``plan.rst`` (Resets), and the
  core takes an arm one ``clk_cir`` cycle later;
- the block draws 56.4 mW on the workload (estimate on the SRAMs'
  typical-only model).

6.0's views are built by ``make control-views`` into ``build/views_control``
with the 83.2 MHz constraints, read back there and placed and routed at a
top of their own (``runs/views.rst``). 6.0 is released (the clean ``make
signoff`` of 50ea7f2 and its ``--release`` run, ``runs/release.rst``), and a
top that keeps 6.0 takes its views from ``make control-views``, the same set
as 5.0's.

Release 6.1 is 6.0 with the status copy after ``hresetn`` mended in metal
alone, and a top sees no difference from 6.0 but these:

- ``ID`` reads 0x53540601;
- after ``hresetn`` alone the status registers read 0 with ``STATUS.VALID``
  low until the first copy, which is taken by the 15th ``hclk`` edge after
  the rise, shows the core as it is after the release and sets no
  ``IRQ_STATUS`` bit. 6.0 can show a copy from before the reset there and
  raise DONE or ERROR for what the core did while the AHB side was held;
- the Liberty views' ``hclk`` minimum period is 8.72 ns at ss (7.93 ns in
  6.0), and their other arcs are within 0.114 ns of 6.0's. The LEF and the
  ``func`` constraints are byte for byte 6.0's.

6.1's views are built by ``make status-views`` into ``build/views_status``,
read back there and placed and routed at a top of their own
(``runs/views.rst``). 6.1 is released (the clean ``make signoff`` of ac29e1e
and its ``--release`` run, ``runs/release.rst``), so a top of the landscape part at 83.2 MHz takes
6.1's views from ``make status-views``.

Pins of the release layout by edge and order, as ``scripts/pin_order.py``
lists them from its DEF (positions along the edge in um)::

  north edge, 27 pins, west to east, x in um:
    cir_first                1264.31
    cir_last                 1268.45
    cir_valid                1272.59
    cir_data[0:23]           1276.73 to 1371.95
  south edge, 39 pins, west to east, x in um:
    res_last                 1198.07
    res_ready                1202.21
    res_valid                1206.35
    res_i[0:17]              1210.49 to 1280.87
    res_q[0:17]              1285.01 to 1355.39
  west edge, 85 pins, south to north, y in um:
    hclk                     1164.50
    hresetn                  1168.58
    hsel                     1172.66
    haddr[0:7]               1176.74 to 1205.30
    htrans[0:1]              1209.38 to 1213.46
    hwrite                   1217.54
    hsize[0:2]               1221.62 to 1229.78
    hwdata[0:31]             1233.86 to 1360.34
    hready                   1364.42
    hrdata[0:31]             1368.50 to 1494.98
    hreadyout                1499.06
    hresp                    1503.14
    irq                      1507.22
  east edge, 20 pins, south to north, y in um:
    rst_n                    1429.70
    test_mode                1433.78
    scan_en                  1437.86
    scan_in[0:7]             1441.94 to 1470.50
    scan_out[0:7]            1474.58 to 1503.14
    clk_cir                  1511.30

Release 2.0 is a new base layer with the function of 1.2 that draws less
power, and it replaces 1.2 at a top without other changes:

- the die, the core outline, every pin's shape, layer and place, and the
  ports are those of 1.2, which sign-off checks against the 1.2 layout;
- the port budgets and constraints are those of 1.2, and every port keeps
  its timing within them (the README gives the slacks);
- ``ID`` reads 0x53540200;
- each SRAM clock pin passes through a clock gate that is open only in the
  cycles in which that port is selected, and in scan every gate passes;
- the block draws less power on the workload (the README and
  ``runs/power.rst`` give the figures, estimates on the SRAMs' typical-only
  model), and the IR-drop analysis counts the same 36 mW for the memories.

The 2.0 views are built by ``make views``. Release 1.2's views can still be
built with ``make views VIEW_SOURCE=build/metal/layout/final
VIEW_FUNC_SDC=build/metal/src/constraints/func.sdc VIEW_DIR=build/views_1.2``
after ``make metal-layout``.

Release 1.2 changes only metal: it takes transfers in the first two ``hclk``
cycles after ``hresetn`` rises, where 1.1 and 1.0 answered OKAY and lost every
write (``interface.rst``). For a top that had the 1.1 views, the 1.2 views
differ in these points only:

- ``ID`` reads 0x53540101;
- a write in those two cycles sees one or two wait states, so a master must
  follow ``hreadyout`` there as anywhere else;
- ``hresetn`` now also clears the seven flip-flops above directly, and the
  master must drive IDLE as ``hresetn`` rises;
- at ss, ``hreadyout`` leaves about 0.19 ns later and ``hrdata[0]`` about
  0.28 ns later than in 1.1, both far inside their budgets (``runs/metal.rst``).

Outline, pins, power grid, cells and fill are those of 1.1. Release 1.1's
views can still be built with ``make views VIEW_SOURCE=build/eco/layout/final
VIEW_FUNC_SDC=constraints/func.sdc VIEW_DIR=build/views_1.1``, and 1.0's with
``VIEW_SOURCE=build/layout/final`` in the same way.

Release 1.1 also carries 336 spare cells in 28 clusters over the logic
(inverters, NAND, NOR, AOI, OAI, mux, buffer and a resettable flip-flop in
each, with a ``conb_1`` that ties their inputs). A functional fix can then be
made in metal: the spare's inputs move from the tie net to the signals that
the fix needs, and its output joins the load. Release 1.2 was made so and
uses six of them, all in the second AHB cluster (``doc/plan.rst`` lists them
and those left).

A metal revision
~~~~~~~~~~~~~~~~

Each revision bit is driven by a ``conb_1`` of its own,
``u_ahb.g_revision[N].u_bit.u_cell``, placed beside the read logic and set
dont_touch. The bit is 1 when its net leaves the HI output and 0 when it
leaves the LO output. A metal revision is made as follows:

1. The fix itself is made with the spare cells, on met1 to met4 and their
   vias only, and the base layers stay as in the release.
2. The metal revision field [7:0] is raised by one. For every bit that
   changes, the net of that bit is disconnected from one output of its tie
   cell and connected to the other, and the net is routed again. The HI and
   LO pins lie on li1 inside the cell, so only the contact to met1 and the
   wires above it change.
3. The RTL gets the same change as a patch (``REVISION`` in ``ahb_slave``),
   and the layout is signed off against it with a ``[frozen]`` table that
   keeps ``base_layers``, which proves that the cells and fill are unchanged.

A base-layer revision raises [15:8], clears [7:0], and may move any cell.

What was run and what was not
-----------------------------

``runs/views.rst`` records ``make views``, ``make views-check`` and the bad
cases of ``make views-check-case`` on the layout that it names, and
``runs/signoff_final.rst`` the whole sign-off. ``make views-top`` places
and routes the LEF at a small top of its own, each signal pin joined through
a buffer to a port, and reaches all 171 pins without a routing violation
(``runs/views.rst``). Nothing has yet been timed at a top with these views
beyond their read-back, no top with a power grid has been built, and no
top-level DRC or LVS has used the abstract. The views were read back with OpenSTA, OpenROAD's LEF
reader and KLayout only. The Liberty views carry no power tables.
