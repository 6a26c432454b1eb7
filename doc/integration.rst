Integration notes
=================

These notes are for the chip team that places ``sts_combiner`` at the top
level. The block is hard: a fixed outline with pins on all four edges, its own
clock trees and power grid up to met5, and timing views for both corners.

Hand-off views
--------------

``make views`` writes them under ``build/views/`` from the final layout:

================== =============================================================
view               contents
================== =============================================================
GDS                the block with the kit's cells and SRAM macros merged
LEF                abstract with pins, obstructions and met5 supply pins
Liberty            one view each for ss (1.60 V, 100 C) and ff (1.95 V, -40 C),
                   each written with only its corner loaded
netlist            the final Verilog netlist with scan
SPEF               parasitics at both corners
SDC                ``func.sdc`` and ``scan.sdc`` as signed off
================== =============================================================

Figures from the SRAM macros rest on their typical-only timing model, with a
10% derate on both corners, and are estimates.

Clocks and resets
-----------------

Only ``clk_cir`` and ``hclk`` enter the block. ``clk_rot`` and ``clk_trk`` are
divided inside, so the top never balances against them. ``clk_cir`` must be
free-running whenever ``rst_n`` is released, because the divided clocks stop
while the divider is in reset. ``hclk`` is asynchronous to ``clk_cir``, and
every crossing between them is inside the block.

``rst_n`` needs at least 100 ns low and ``hresetn`` at least 2 ``hclk``
cycles. Both may be asserted at any time and released in any order. A
simulation that starts with random state should first hold both resets high
for about 300 ns and then assert them, so that flip-flops behind a closed
clock gate also see a reset edge.

Port timing
-----------

Budgets count from the mean clock arrival at the block's registers. The top
gets the remainder of each period.

================ ====================== =========================================
ports            edge                   budget inside the block
================ ====================== =========================================
``cir_*``        west                   input delay up to 5.4 ns of 12.02 ns
``res_*``        east                   output delay up to 4.8 ns, ``res_ready``
                                        input delay up to 5.4 ns
AHB ``h*``       north                  13.0 ns in and out on ``hclk``
scan ports       south                  40% of the period in both modes
================ ====================== =========================================

Every input is characterized with a ``sky130_fd_sc_hd__buf_2`` driver
(``clkbuf_4`` on the clocks) and every output with a 20 fF load. Registers on
``cir_*`` and ``res_*`` sit within 50 um of their pins.

Software sequence
-----------------

For each packet, software writes the block count, the start frequency from
the preamble's frequency estimate and any gains it changes, then sets
``CTRL.ARM`` and waits until it reads 0 again. The correlator's preamble
window must come after that. The interrupt reports completion and errors, and
``FREQ_EST`` holds the packet's refined frequency once it completes. For
example, at +40 ppm on channel 9 the offset is 0.655 turn per block, so
``START_FREQ`` is round(0.655 x 2^24) = 0x0A7BBF2 (or the nearest estimate)
and ``TIMING_GAIN[31:16]`` keeps its reset value of 256.

Power
-----

The grid has met4 vertical and met5 horizontal straps, with the block's supply
pins on met5. The IR-drop figure counts 4 mW per 512x32 and 2 mW per 256x32
memory while active. The block's own drop adds to the top's, so the top must
leave the block its share of the 3% limit.

Scan
----

Eight chains, ``scan_in[i]`` to ``scan_out[i]``. Chains 0 to 6 hold the core
registers and shift on ``clk_cir``, chain 7 holds the ``hclk`` registers and
shifts on ``hclk``. In scan, ``test_mode`` and ``scan_en`` are 1, both clocks
run at 20 MHz, the dividers are bypassed and the resets are held released.
