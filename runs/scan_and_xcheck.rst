Scan shift on the final netlist and the four-state reset check
==============================================================

Both checks passed on the first run, and each failed on its bad input as it
must. ``make signoff-own`` ran the four targets in 14 s of wall time.

Scan shift
----------

The final netlist of the routed layout (``final.v``) was simulated with the
kit's cell models, without timing, from X. The testbench holds ``test_mode``
and ``scan_en`` at 1 and keeps ``rst_n`` and ``hresetn`` low throughout, so
the shift also shows that test mode holds every register out of reset. Both
clocks run at 50 ns, ``hclk`` a quarter period behind ``clk_cir``.

Each chain shifts, for its length plus 64, zeros to flush the X, then a
walking one in zeros, then 0101 and 0011, followed by its length of zeros.
Every bit on ``scan_out`` from shift L on, where L is the chain length, is
compared with what went in exactly L shifts earlier. The lengths were traced
in the final DEF through the buffers between flops, and the traced order
matched the stitching record of every chain.

===== ====== ======= ======
chain flops  shifts  result
===== ====== ======= ======
0     747    3,991   pass
1     747    3,991   pass
2     747    3,991   pass
3     747    3,991   pass
4     747    3,991   pass
5     747    3,991   pass
6     748    3,996   pass
7     410    2,306   pass
===== ====== ======= ======

Chains 0 to 6 shift on ``clk_cir`` and chain 7 on ``hclk``. The simulation
took about a second.

The bad input is a copy of the netlist with the scan inputs of flop 100 of
chain 2 and flop 300 of chain 5 swapped, and the scan input of flop 200 of
chain 7 tied low. Exactly those three chains failed::

  chain 2 shift 747: scan_out x, expected 0
  chain 5 shift 1358: scan_out 1, expected 0
  chain 7 shift 884: scan_out 0, expected 1
  scan-sim-case: chains 2 5 7 fail as they must

Chain 5 received the walking one 200 shifts early, which is the 547 flops
from ``scan_in[2]``. A run by hand with chain 0 given as 748 flops and chain
7 as 409 also failed on those two chains alone.

Reset check
-----------

The RTL ran in four states with both resets released for 300 ns. Then
``rst_n`` and ``hresetn`` were asserted together, ``hresetn`` for two
``hclk`` cycles (52.1 ns) and ``rst_n`` for 100 ns, with both clocks running
at their functional periods. From one ``clk_cir`` cycle after the assertion,
``res_valid``, ``res_last`` and ``scan_out`` were sampled in every
``clk_cir`` cycle, and ``hreadyout``, ``hresp`` and ``irq`` in every ``hclk``
cycle. Every register was read twice on the bus, 4 and about 80 ``hclk``
cycles after the release, and ``hrdata`` was checked in each data phase.
``res_i`` and ``res_q`` are checked only while ``res_valid`` is high, which
never happened because no packet was sent.

============================ ==========
figure                       value
============================ ==========
``clk_cir`` cycles checked   400
``hclk`` cycles checked      185
read data phases checked     26
unknown values               0
============================ ==========

The bad input removes the reset of ``irq_status`` in a copy of
``ahb_slave.sv``. The testbench reported 187 unknown values, all on ``irq``,
from the first sample during reset::

  321.2 ns: irq is x
  reset_xcheck: 400 clk_cir cycles, 185 hclk cycles, 26 read data phases, 187 unknown values

Not checked
-----------

The scan shift ran without timing, so it says nothing of hold between
neighbouring flops. That is left to the timing checks of the scan mode. No
capture cycle (``scan_en`` low) was simulated. The reset check covers the RTL
only, with no packet and no register write, and not the netlist.
