Sign-off slack and electrical checks on the first routed layout
===============================================================

The first routed layout met every scene in the flow, but the sign-off slack
and electrical checks failed on four counts.

Hold at tt and ff missed by up to 0.116 ns at one scan input,
``u_combiner.u_counters.packet_tag`` to the second stage of the clk_trk reset
synchronizer. The sign-off timer saw the launching leaf 0.39 ns earlier than
the flow did, because it dropped the wires of 180 clock nets::

  [WARNING STA-1652] ff_n40C_1v95.spef line 540808, pin clock_branch_26:240 not found.

The tree builder names each net after the cell that drives it, so a SPEF node
such as ``clock_branch_26:240`` reads as a pin of that instance. The stage
``15_finish`` now gives every net whose name is also an instance name a
``_net`` suffix. The flow also repaired only ss and ff, and sign-off times tt
too, so every stage now loads all three corners.

Slew on scan enable reached 2.349 ns at the SCE pins of the stream registers.
``scan_en`` and ``test_mode`` are constants in both modes, so the flow's timer
left their buffer trees out of its slew checks. Design repair now runs with
both ports free and 10% kept in hand, since without that margin one pin still
came out at 1.501 ns.

Forty-eight AHB ports met logic with no buffer between. Repair now starts with
a buffer on every input and output port.

============================= ============================ =====================
check                         first layout                 after the fixes
============================= ============================ =====================
setup slack                   1.173 ns                     1.247 ns
hold slack                    -0.116 ns (scan, tt)         +0.164 ns
slew over the limit           22 pins, worst 2.349 ns      none
ports without a buffer        48                           0
============================= ============================ =====================

Only the slack and electrical checks ran (``--only slack,electrical``).
