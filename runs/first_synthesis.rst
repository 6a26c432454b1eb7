First synthesis and the lane count
==================================

The first synthesis of the full RTL with four lanes gave 28,835 cells, 5,640
of them registers, and 337,415 um2 of standard cells beside the ten macros'
2,657,733 um2. The synthesis tool's layout estimate met the 12.02 ns clock
with 0.02 ns to spare; its own per-clock report with ideal clocks and no repair
was worse (clk_cir -2.29 ns in the feature unit's accumulator, clk_rot
-1.74 ns in a lane).

=============== ====== ==========
unit            cells  area um2
=============== ====== ==========
u_combiner      15,501 198,986
u_receiver       6,654  67,223
u_tracker        4,796  49,365
u_ahb            1,391  16,546
u_status_tx        194   3,222
top and glue       299   2,054
=============== ====== ==========

Placement with scan flip-flops, taps and repair buffers reached 33,266 cells
and the routed layout 35,554 placed cells (sign-off's count, without taps and
fill). Two lanes would give about 11,850 cells in the combiner instead of
16,174 and about 30,000 placed cells, further from the planned 38,000, so
LANES stays at 4. The rest of the difference from the plan's estimate is in
the lane tables and lanes, which came out smaller than the estimate of 18,500
cells; no logic was added to reach the size.
