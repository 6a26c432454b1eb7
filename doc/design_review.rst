Design review
=============

The plan was reviewed against the requirements by working concrete cases
through it: packets of awkward lengths, backpressure, resets in the middle of
transfers, the clock and alignment budgets, and the memories' pin limits.
Each row gives the failing case as found, how serious it was, what the
specification now does about it, and the test or run that shows the fix.
Rows S1 to S5 come from a second reading of the plan, rows E1 to E4 from
working the release 1.1 change through the plan and the routed 1.0 layout,
rows M1 to M6 from working the release 1.2 change through the 1.1 RTL
and its spare cells, rows P1 to P8 from the release 2.0 memory clock gates
and their first layouts, and rows G1 to G12 from the 99.84 MHz grade of
release 3.0: its baseline runs, a reading of its specification section
against the requirements alone, and its first layouts. The bench cases named
in M1 to M6 are tasks of the ``ahb`` run (``+test=ahb_release`` runs them
alone). The mutants named in P1 to P6 are in ``tests/cases/power``, and
``make power-check-cases`` runs each against the 2.0 bench; those named in G5
to G7 are in ``tests/cases/fast``, and ``make fast-check-cases`` runs each
against the 3.0 bench at 10.016 ns.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - shown by
   * - R1
     - With lanes owning adjacent banks and ceil(N/LANES) groups, N = 10
       never reads block 9, and N = 4 after a 64-block packet combines the
       stale blocks 4 and 6, whose parity and block number still pass.
     - high
     - Lane j owns the banks whose number mod LANES is j, group g gives lane
       j block LANES g + j, and blocks numbered N or more contribute zero
       without a read. Every tap word carries the packet tag.
     - bench run ``short_packets`` (N = 1, 4, 10, 13 right after N = 64)
   * - R2
     - Stopping reads only on a full two-entry queue leaves up to nine
       cycles of reads in flight. N = 8 with ``res_ready`` low loses four
       taps, and every N up to 36 loses some.
     - high
     - A tap's first read issues only against a free queue entry after every
       tap in flight (two credits).
     - bench run ``backpressure`` (N = 4, 8, 13, 64, ready low and random)
   * - R3
     - Divider, mux, trunk and a 2.8 ns tree put every clock at 4.3 to
       4.5 ns, over the 3.5 ns and 4.0 ns insertion limits.
     - high
     - The budget counts from the pin, the clock enters at the lane band's
       centre, and the divided trees are 1.8 ns at most. A clock gate on
       ``clk_cir`` with a toggling enable is the fallback divider.
     - trial clock tree, measured by ``scripts/clock_report.tcl`` at ss and ff
   * - R4
     - Roots matched to 0.1 ns plus 0.6 ns of skew in a domain let a bank
       clock pin and a lane register differ by 0.7 ns, over the 0.5 ns
       alignment limit.
     - medium
     - Every SRAM clock pin and every register on a related-domain path is
       balanced to within 0.4 ns of one arrival.
     - alignment report of ``scripts/clock_report.tcl`` at ss and ff
   * - R5
     - In scan the divided roots lose the divider's 0.76 ns while
       ``clk_cir`` keeps a delay, so shift paths from divided-clock flops
       into ``clk_cir`` flops break hold.
     - medium
     - The bypass inputs of the divided roots pass a delay cell matched to
       the divider, and ``clk_cir`` passes only the matching mux.
     - sign-off hold in ``scan`` at ff; alignment report in ``scan``
   * - R6
     - Taking the first window after idle as the preamble lets a dropped
       preamble or a reset in window 20 make an STS window the reference.
       The result leaves as valid.
     - high
     - Software arms each packet, the first window after arming is the
       preamble, and a reset or an abort disarms.
     - bench runs ``framing`` and ``reset_core``
   * - R7
     - Without a window count, ``cir_last`` on window 40 of N = 64 combines
       the previous packet's blocks 40 to 63, and a 65th window wraps every
       address.
     - high
     - Windows are counted and the framing rules abort the packet; the tag
       keeps old words out.
     - bench run ``framing``
   * - R8
     - Toggle handshakes reset on one side only create or lose transfers: an
       odd number of arms followed by ``hresetn`` alone looks like a new
       request, and ``rst_n`` during a write loses it after OKAY.
     - high
     - Four-phase handshakes idling at 0, each reset synchronized into the
       other side and clearing both ends, a snapshot taken at arm, status
       published again after either reset.
     - bench runs ``reset_core``, ``reset_ahb`` and ``reset_both``
   * - R9
     - Block-to-block phase is unambiguous only within 243.75 kHz (30.5 ppm
       on channel 9). Two 20 ppm crystals can be 40 ppm apart, and from a
       zero start the loop locks 487.5 kHz off.
     - medium
     - ``START_FREQ`` gives the loop its starting frequency from the
       preamble estimate.
     - model and bench cases ``ppm_plus40`` and ``ppm_minus40``
   * - R10
     - The macros' 0.04 ns limit on address and mask pins is the top of their
       slew index, and dout's 27.6 fF limit allows about 300 um of wire. (The
       first reading said that no cell meets 0.04 ns at ss. A ``clkinv_16``
       with a sharp input does, and the layout now shows it.)
     - medium
     - Each driven address and mask pin has a ``clkinv_16`` within about
       25 um, fed by a second one, and the corner banks stand 24 um in from
       the core edge so that their outer pins have rows. Capture registers sit
       at the dout pins.
     - ``make layout-sram-pins`` at ss, tt and ff; sign-off electrical
   * - R11
     - With about 5,100 core flip-flops and 250 on ``hclk``, an
       ``hclk``-only chain 7 cannot be within 10% of the others.
     - medium
     - Chains 0 to 6 are balanced within 10%, chain 7 is as long as the
       ``hclk`` domain.
     - ``scripts/check_floorplan`` in CI; scan shift simulation
   * - S1
     - At 40 ppm the path drifts 2.6 taps over 64 blocks, but lags fixed at
       -1, 0 and +1 cover only one tap each way. From about block 37 the
       phase and timing measurements are noise, yet they drive both loops.
     - high
     - The lags are centred on the smoother's predicted integer delay d_b,
       latched when window b starts, and the smoother adds d_b back to the
       timing error.
     - model and bench cases ``ppm_plus40``, ``ppm_minus40``, ``edges``
   * - S2
     - A window after the Nth during ``COMBINE`` is both a cause for abort
       and a window to drop. Aborting would cut the result after 20 taps.
     - high
     - The abort rules apply only in ``RECEIVE``. After ``cir_last`` any
       window is dropped and flagged, and the result completes.
     - bench run ``framing`` (window during ``COMBINE``)
   * - S3
     - A stream that stops after 31 of 64 windows leaves the packet open,
       and the next packet's preamble and 32 windows complete it with a
       correctly placed ``cir_last``.
     - high
     - ``TIMEOUT`` aborts an overdue window, ``LAST_MISSING`` aborts when
       window N-1 ends without ``cir_last``, an arm in ``RECEIVE`` restarts
       and an arm in later phases is refused.
     - bench runs ``framing`` and ``ahb`` (arm rules)
   * - S4
     - Clearing one end of a toggle handshake by reset can create a false
       arm or a false completion, depending on which synchronizer resolves
       first.
     - high
     - Four-phase level handshakes that idle at 0, with events only on a
       synchronized rising edge.
     - bench runs ``reset_core`` and ``reset_ahb`` (reset in every cycle of
       a transfer)
   * - S5
     - ``rst_n`` during an arm crossing gave two outcomes: re-sent (armed)
       or disarmed. ``hresetn`` during a packet likewise.
     - medium
     - ``rst_n`` disarms and cancels a crossing arm at both ends. ``hresetn``
       cancels an arm the core has not accepted and leaves an accepted one
       in force.
     - bench runs ``reset_core`` and ``reset_ahb``
   * - S6
     - (From the model, after the review.) At +40 ppm on channel 9 the offset
       is 0.655 turn per block. A 24-bit frequency state wraps it to -0.345,
       so the coupled drift has the wrong sign, the timing loop stalls and the
       phase loop breaks; no single coupling value serves both signs.
     - high
     - The frequency state, ``START_FREQ`` and ``FREQ_EST`` are 26 bits and
       keep two bits of whole turns per block; software loads the unwrapped
       estimate.
     - model check ``test_tracking_plus_minus_40_ppm``; cases ``ppm_plus40``
       and ``ppm_minus40`` at the default coupling
   * - S7
     - (From the first clock trees.) The tool's tree builder put the divided
       domains about 1 ns behind ``clk_cir`` at ss, because their roots start
       after the divider's clock-to-output.
     - high
     - The flow builds its own trees behind the root muxes and gates from
       inverters that each drive one long net, with repeaters on far roots,
       and aligns leaves and trees with delay cells (see the clock budget in
       ``plan.rst``).
     - ``scripts/clock_report.tcl`` at ss, tt and ff; sign-off ``clocks``
   * - S8
     - (From placement.) Confining each lane between its banks j and j+4 made
       timing, size and routing much worse than letting the placer gather the
       lanes at the band's centre, and bank gaps of 70 um overflowed.
     - medium
     - Lanes are placed freely in the lane band; bank gaps are 88, 87 and
       48 um beside 24 um edge strips, with soft blockages in the gaps and at
       their mouths.
     - sign-off ``electrical`` (dout loads), global route overflow in
       ``runs/runs.csv``
   * - E1
     - A read of ``ID`` in the first cycle after ``hresetn`` rises returned
       0x00000006 with OKAY: the AHB registers, the latched read address
       included, are held by their reset synchronizer for two ``hclk``
       edges, so 1.0 returns ``CTRL``'s reset value there for every address.
     - medium
     - The latched read address has no reset, so a read in those cycles
       returns the addressed register (its reset value, and ``ID`` its
       value). The six flip-flops keep their cells, with the reset pin tied
       inactive.
     - bench runs ``reset_core``, ``reset_ahb`` and ``reset_both`` judge the
       value of the first read after every reset; with the address still
       reset they fail (BLOCKS read as 0x00000006)
   * - E2
     - Mapping 0x38 for reads must not let a write through: in 1.0 the write
       was refused as unmapped, and a write-enable cone that changes would
       touch the configuration registers.
     - medium
     - Word 0x0E is read-only, so ``write_q`` keeps its function and only
       ``hrdata``, ``hresp`` and ``hreadyout`` change.
     - bench run ``ahb`` (writes of every size and lane, value read back);
       ``eco/cones.py`` lists exactly 25 changed endpoints
   * - E3
     - (From the first 1.1 sign-off.) Taking a net of the 1.0 synthesis
       netlist into the new cones by name picked ``u_ahb._0082_``, which the
       1.0 repair had left under the same name and driver but with the other
       polarity, and the 1.1 netlist read ``STATUS`` with bit 24 set.
     - high
     - Nets are reused only by their simulated values in the layout's own
       netlist, and the finished layout is simulated against the 1.1
       netlist before sign-off.
     - sign-off ``gatesim`` and ``equiv`` on 1.1; ``final.check`` of
       ``make eco-layout`` (it found the same nine ``hrdata`` bits)
   * - E4
     - Spare flip-flops with their clock tied off are plain flip-flops in no
       chain, which the floorplan and scan rules fail, and which sign-off's
       frozen clock tree counts as added sinks.
     - low
     - The rules skip instances named ``spare_*`` and still fail any other
       plain flip-flop; the 1.1 configuration names the spares in its
       ``except`` list.
     - ``scripts/check_floorplan.py`` on the 1.1 layout; sign-off ``frozen``
   * - M1
     - A write on the first ``hclk`` edge after ``hresetn`` rises: the
       address-phase flip-flops are still held, so 1.1 answers OKAY and the
       write is lost. Once they leave reset with ``hresetn``, the registers
       are still held at the second edge, where the data phase would end.
     - high
     - The write stays pending, and ``hreadyout`` stays low, until the
       registers have left reset; they take the data on the third edge and
       the transfer ends on the fourth.
     - ``window_writes`` (every writable register, size and lane on each
       edge, read back); fails on the 1.1 RTL and without the wait term
   * - M2
     - A write on the second edge: the registers leave reset right after it,
       so a write that did not wait would be taken, but only by chance of
       where ``hrst_n`` rises.
     - medium
     - The same rule gives it one wait state, decided from ``hrst_n`` at the
       edge of the address phase, with no flip-flop that may be metastable.
     - ``window_writes`` and ``window_sequences`` (a read on edge 1 and a
       write on edge 2, back to back)
   * - M3
     - Back-to-back transfers over the two edges: a transfer queued behind
       a waiting write, or a write behind a read of edge 1, must be taken
       once, in order, with the right data.
     - medium
     - ``write_q`` holds only while the registers are held and
       ``hreadyout`` is low, so each write is performed exactly once, and the
       next address phase waits for ``hreadyout`` as AHB requires.
     - ``window_sequences`` (five sequences, reads checked at once)
   * - M4
     - A refused write there (read-only or unmapped address, an arm while
       ``rst_n`` holds the core) got OKAY in 1.1, and would change nothing
       only by luck.
     - high
     - ``hreadyout`` and ``hresp`` leave reset with ``hresetn``, so the
       two-cycle ERROR is given on either edge; refused writes never set
       ``write_q``.
     - ``window_refused`` and ``window_core_reset``; 28 ERROR responses
       missing on the 1.1 RTL
   * - M5
     - ``hresetn`` asserted again during a waiting write's data phase.
     - medium
     - It clears the seven flip-flops and the registers together: the
       write is lost with everything else, ``hreadyout`` rises at once, and
       the next transfers after the release work.
     - ``window_reset_again`` (four trials, in each wait cycle)
   * - M6
     - Flip-flops released by ``hresetn`` without a synchronizer may go
       metastable if their data differ from their reset value at release.
     - high
     - Their data equal their reset values whenever no transfer is
       presented, and an AHB-Lite master drives IDLE in reset. The
       integration notes state it, the sign-off configuration declares the
       crossing with that reason, and the bench asserts it.
     - the bench's assertion on every rise of ``hresetn`` (fails a run that
       drives NONSEQ as ``hresetn`` rises); sign-off ``crossings``
   * - P1
     - A memory gate whose enable is registered, one cycle late, misses the
       edge of every single-cycle access and clocks the idle cycle after it.
       The port reads nothing and the lanes combine unknown words.
     - high
     - The enable is the port's select itself, settled from registers early
       in the cycle. The gates take it about 2 ns before the macro pin's edge
       and had at least 3.0 ns of slack when placed.
     - mutant ``late_enable`` (bank 0, port 0): the locked bench's result
       checks fail in 11 of 12 runs (``mismatch: result tap`` in the
       workload run), and the 2.0 check at the first edge
   * - P2
     - A new base layer built without its revision reads ID 0x53540101 and
       cannot be told from 1.2.
     - medium
     - ``REVISION`` is 16'h0200 in ``power/rtl.patch``, and the 2.0 bench
       expects 0x53540200.
     - mutant ``old_id``: every ID read fails (``read 53540101, expected
       53540200``)
   * - P3
     - A gate left open (enable at 1) keeps every function and loses the
       whole saving, and no data check can see it.
     - medium
     - The 2.0 bench checks at each macro clock pin that every rising edge
       in functional mode finds ``csb`` low.
     - mutant ``enable_stuck`` (feature memory, port 1); ``inverted_enable``
       fails the same check and 7 of 12 runs on data
   * - P4
     - A gate on the wrong port's select clocks one port on another's
       accesses and misses its own.
     - high
     - Each gate takes the select of the pin it drives. The equivalence
       folds each gate into its port's select, so a wrong select shows at
       that macro's ``csb``.
     - mutant ``wrong_select`` (11 of 12 runs fail on data);
       ``make power-equivalence-case`` (bank 3 gated on bank 2's select
       fails at ``u_bank3.u_macro.csb0``)
   * - P5
     - A gate whose test enable is low closes in scan and leaves the
       memories' clock pins still while the chains shift.
     - medium
     - ``test_mode`` is every memory gate's test enable, as for the unit
       gates.
     - mutant ``test_enable_low``: the 2.0 bench counts every pin's edges in
       test mode against ``clk_cir``'s
   * - P6
     - A plain AND gate in place of the latch cell passes a glitch when the
       select changes while the clock is high.
     - high
     - The gates are ``sdlclkp_4`` cells, whose latch holds the enable
       through the high phase.
     - mutant ``and_gate``: the 2.0 bench's phase check (``high phase of
       0.000 ns``); the gate proof of ``make power-equivalence`` fails on a
       cell without its latch
   * - P7
     - The flow's pin placer gives the 2.0 netlist other pin places than
       1.0's, so the first 2.0 layout was no drop-in for 1.2 (sign-off
       ``frozen`` failed on pins and pin order).
     - high
     - The 2.0 flow copies every signal pin, shape for shape, from the 1.0
       layout, which 1.1 and 1.2 keep, and the pin stage stops unless it
       copied one pin for every signal port.
     - sign-off ``frozen`` on the 2.0 layout against the 1.2 DEF
   * - P8
     - Twenty memory gates on the root muxes' outputs slowed the divided
       roots by 0.08 to 0.1 ns, and on the first routed 2.0 layout the clock
       report read an alignment of 0.514 ns at ss (limit 0.5).
     - high
     - The memory gates share one buffer per root mux, stand 40 um below
       the roots, and take their delay cells behind the gate. A ``clkbuf_4``
       there brought the alignment to 0.406 ns but gave the gates' clock
       pins 295 ps of slew at ss (limit 210 ps), so the buffer is a
       ``clkbuf_8``.
     - the clock report (``make power-own``) at ss, tt and ff: 0.479 ns at
       ss and 203 ps on the release layout, within the limits but over the
       0.4 ns target
   * - G1
     - The routed 2.0 layout timed with ``clk_cir`` at 10.016 ns fails setup
       at ss by 2.430 ns (133 endpoints at sign-off), in four classes: the
       rotator CORDIC, the lane interpolation, the snapshot crossing and the
       feature products.
     - high
     - 3.0 is a new synthesis and layout at the grade's clocks; the 2.0
       layout is not carried over with new constraints.
     - the baseline run (``runs/fast.rst``): ``signoff run
       signoff/sts_combiner-fast.toml --only timing`` on the 2.0 layout
   * - G2
     - The CORDIC at three iterations a ``clk_trk`` cycle, as 2.0 built it
       for 48 ns, fails setup at 40.064 ns by 2.896 ns.
     - high
     - Synthesized for 40.064 ns the same three iterations a cycle meet with
       3.944 ns to spare, so no pipeline stage is added and the lane-table
       entry still comes four cycles after its start.
     - the baseline run; sign-off ``slack`` on the 3.0 layout
   * - G3
     - Under the 83.2 MHz bounds of 12.0 ns, the snapshot crossing and the
       reset ports break their own reasons at 10.016 ns (each bound is one
       ``clk_cir`` period), while the timing checks still pass.
     - medium
     - ``constraints/fast.sdc`` derives each bound again from the
       handshake's edges: 10.0 ns for ``hclk`` into the core and for the
       resets, 26.0 ns towards ``hclk``. The 2.0 layout misses the new bound
       by 0.582 ns; the 3.0 layout meets it with 0.133 ns.
     - the baseline run; sign-off ``exceptions`` and ``slack`` on the 3.0
       layout
   * - G4
     - ``res_ready``'s path, estimated from the 2.0 views at 4.83 ns inside
       the block, would miss the 5.4 ns budget by about 0.5 ns.
     - low
     - Timed on the 2.0 layout itself with the grade's constraints, the path
       passes by 0.002 ns, and on the 3.0 layout by 0.501 ns, so no change
       is made to it.
     - the baseline run; ``scripts/path_classes.tcl`` on the 3.0 layout
   * - G5
     - A new pipeline stage whose valid is one cycle off, such as cos and
       sin registered at the CORDIC's output with ``valid`` unmoved or two
       cycles late, writes stale weights into the lane table.
     - high
     - No stage is added; any later one must move its valid with it.
     - mutants ``stage_valid_early`` and ``stage_valid_late``: the locked
       bench's result check from tap 0 of ``packet64``
   * - G6
     - An ``ID`` of 0x53540200 tells software it has the 83.2 MHz part.
     - medium
     - ``ID`` reads 0x53540300.
     - mutant ``old_id``: the 3.0 bench's ``ahb`` run
   * - G7
     - The locked bench's ``reset_ahb`` waits 4.5 ``clk_cir`` periods less
       the minimum ``hresetn`` pulse and 1 ns, which is -8.0 ns at
       10.016 ns: the sign-off bench stops with an error and the project's
       simulator never releases ``hresetn``.
     - high
     - The 3.0 bench patch moves the release on by whole cycles to the
       first tap edge that the pulse can reach (the sixth), which changes
       nothing at 83.2 MHz and removes no check.
     - mutant ``release_negative`` (the bench without the fix) fails on the
       watchdog; ``fast-check-release`` runs ``reset_ahb`` at 12.0192 ns
       with and without the fix and gets the same log
   * - G8
     - The first reading of the 3.0 section checked ``hresetn``'s two
       ``hclk`` cycles against two ``clk_cir`` periods, gave the status
       bound from the bus request rather than the launching edge, and left
       open which divided clocks cross with ``hclk``.
     - low
     - The section counts ``hresetn`` against ``hclk``, derives the status
       bound from the ``clk_cir`` edge that launches word and request, and
       states that only ``clk_cir`` registers cross with ``hclk`` (179 and
       96 endpoints).
     - the 3.0 bench's reset runs at 10.016 ns; the crossing count on the
       3.0 layout
   * - G9
     - The section's power margins were stated loosely: the goal leaves
       1.5 mW over the estimate, and the clock network only 0.02 mW over
       2.0's scaled figure.
     - medium
     - The section states both margins, and the clock trees were rebuilt
       until the clock network met its goal (G11).
     - sign-off ``goals`` on the 3.0 layout
   * - G10
     - A ``_4`` divider flip-flop, tried to bring the divided roots earlier,
       made them 0.07 ns later: its clock-to-output into the ``mux2_8``
       root multiplexer is 0.83 ns against 0.71 ns for the ``_2``.
     - low
     - The divider keeps the ``_2``; the root multiplexers are ``mux2_8``.
     - the tree-stage trial in ``runs/fast.rst``
   * - G11
     - The first 3.0 layouts drew 11.1 mW in the clock network against the
       goal of 10.1 mW: the 3.0 placement spread the ``clk_cir`` registers
       over 29 branches and 19 roots (22 and 13 in 2.0), each root with its
       own pair and long wire.
     - high
     - Branches of up to eight leaves within 500 um bring the roots back to
       12; the clock network draws 9.66 mW.
     - sign-off ``power`` and ``goals`` on the 3.0 layout
   * - G12
     - Longer repeater reaches for the trees that set the common arrival
       brought the alignment from 0.410 to 0.277 ns, but left two
       ``clk_trk`` root nets at 216 and 211 ps of slew at ss (limit 210 ps),
       and the same reach for every tree broke the limit by 43 ps.
     - high
     - The longer reach is kept for the divided trees alone, and the larger
       branches shorten their root nets: 208 ps, alignment 0.368 ns.
     - the clock report (``make fast-own``) at ss, tt and ff

Release 4.0
-----------

Rows T1 to T10 come from the portrait derivative of release 4.0: a reading
of its specification section against the requirements alone, against the
budgets and at mode changes, its first floorplan and placement, and the
trials that led to the layout as built (``runs/portrait.rst``). The mutants
named in T6 and T9 are in ``tests/cases/portrait``, and ``make
portrait-check-cases`` runs each against the 4.0 bench at 10.016 ns, T9's as
a listed survivor that every run must pass. The bad layouts named in T4 and
T5 are in ``tests/cases/floorplan_portrait``.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - shown by
   * - T1
     - The first reading of the 4.0 section put ``clock_reset`` at the die's
       centre, where the middle channel meets the west column, which are
       380 um apart. From the east pin the trunk is then 1,084 or about
       1,450 um against 697 um in 3.0, which at 3.0's 0.35 ns per 650 um
       puts ``clk_cir`` at about 3.50 or 3.70 ns (limit 3.5 ns) and the
       divided clocks at about 3.81 or 4.01 ns (limit 4.0 ns) if the trees
       stayed as deep. The outer banks' ``clk1`` pins lie about 2,400 um from
       a central root against 2,040 um in 3.0, where those trees already set
       the common arrival with 208 of 210 ps of slew.
     - high
     - One root position, in the middle channel at half the core width on
       the pin's axis, (1,084, 1,511) um. The portrait clock budget counts
       from the east pin to each tree's farthest sink and sets the trial
       tree's targets. With 3.0's trees it misses by about 0.36 ns on the
       divided trees, so it lists the measures in order: the 1,000 um reach
       for the memory gates, a root nearer the divided trees' sinks, bank
       orientations that bring the outer ``clk1`` pins in, and last the
       divider as a clock gate, a netlist change stated with its report. The
       pin positions are held only once the trial tree meets the budget.

       Outcome. The trials took the fallbacks in another order. The bank
       orientations came first (trial 2: banks 0, 1, 4 and 5 MX, 2, 3, 6
       and 7 R0, so that port 1 of every bank faces a band or the channel),
       then the root on the bank gap's axis, nearer the divided sinks (trial
       3). The longer reach went the other way: every clock net over about
       700 um broke the slew limit (trials 5, 9, 11 and 13, 250 to 305 ps),
       so the trees now take repeaters every 650 um, and the repeaters that
       this costs widened the alignment (trials 12, 19 and 25). Trial 25,
       routed, had 0.705 ns of alignment and 239 ps of slew. Last, the
       divider became a clock gate on ``clk_cir`` (trial 28,
       ``portrait/clock.patch``), which brought the alignment to 0.231 ns at
       the tree stage. With a relay on the trunk, every ``clk_cir`` leaf held
       to the 3.40 ns ceiling and heads of nine pairs, trial 30 routed had
       ``clk_cir`` at 3.363 ns, ``clk_rot`` at 3.572 ns and ``clk_trk`` at
       3.548 ns, an alignment of 0.395 ns at ss, 217 ps of slew at ss and
       106 ps at ff, and 10.383 mW of clock power against the 10.1 mW goal.
       With heads of eight pairs 20 um out and the memory gates' delay
       cells at the memories' pins, the development layout (commit 98fdf73)
       meets every clock figure at ss, tt and ff: ``clk_cir`` 3.420 ns,
       divided 3.557 and 3.526 ns, alignment 0.354 ns at ss, and slew 210,
       130 and 97 ps, with no margin left at ss.
     - the trial tree on the first placement that passes global route
       (``make portrait-cts``, insertion and alignment at ss), then the own
       clock report of the routed portrait layout at ss, tt and ff (trials
       25, 28 and 30, and the development layout, ``runs/portrait.rst``)
   * - T2
     - A bank block 1,440 um wide leaves about 50 um between the two banks of
       a row once the east bank stands 24 um in for its drivers. Port 1 of two
       banks (68 signals) and band A's lane results (56) would pass there,
       more than two signals per um, where the landscape's first 70 um gaps
       overflowed (S8).
     - medium
     - The west column narrows to 567.74 um and the bank block widens to
       1,580 um, which leaves a gap of 189.80 um in every row. The
       specification names the passage of every bus and counts its signals
       against the tracks there. The busiest gap carries 179 signals, about
       41% of its usable tracks. As built, with the outer rows turned, the
       busiest gap of trial 30 carries 189 wires across its middle (43%),
       the west space of banks 4 and 5 carries 123 (82%), and the global
       route left 53 tracks over, half of its congested gcells at the south
       mouth of that west space and the rest in the middle channel. The
       detail router ended clean after the ECO stage.
     - the first global route's overflow and congestion map on the portrait
       floorplan (``make portrait-groute``), then sign-off's routing checks
       on the routed layout
   * - T3
     - A port 1 capture register allowed 300 um from its ``dout1`` pin: that
       wire is already ``dout``'s whole 27.6 fF, and a scan flip-flop's D pin
       adds about 1.6 fF at ss, so any of the 256 ``dout1`` pins would break
       the macro's maximum capacitance.
     - medium
     - 150 um. The landscape part kept its capture registers in the band
       behind a repair inverter at each pin, so the portrait layout places
       them itself (T7).
     - sign-off ``electrical`` (maximum capacitance) at every corner on the
       routed portrait layout; the floorplan check's capture rule
   * - T4
     - A port group on the wrong edge, such as ``cir_valid`` on the west
       edge where the landscape part has its stream, cannot reach its
       neighbour in the slot, and the landscape floorplan check would pass
       it.
     - high
     - The floorplan check takes each group's edge from the layout's
       settings (``cir_*`` north, ``res_*`` south, the AHB group west, the
       clock and test pins east) and fails any pin elsewhere.
     - ``make portrait-check-case``: ``bad_floorplan.def``, with
       ``cir_valid`` on the west edge, fails the pin-side rule
   * - T5
     - The 3.0 layout, 3,023.58 um wide and 2,167.84 um tall, meets every
       timing and power limit that the portrait part shares with it, yet does
       not fit the slot.
     - high
     - The portrait limits hold the slot as goals (width 2,160 to 2,168 um,
       height 3,016 to 3,024 um, area at most 6,554,700 um2), and the
       floorplan check wants a die taller than wide.
     - sign-off ``goals`` of ``signoff/sts_combiner-portrait.toml`` on the
       3.0 layout's DEF (width 3,023.58 um against at most 2,168 um); ``make
       portrait-check-case``: ``bad_slot.def``, the landscape die, fails the
       slot aspect
   * - T6
     - A 4.0 base layer built with 3.0's revision reads ``ID`` 0x53540300,
       and software takes the portrait part for the landscape one.
     - medium
     - ``REVISION`` is 16'h0400 in ``portrait/rtl.patch``, and the 4.0 bench
       expects 0x53540400.
     - mutant ``old_id``: the 4.0 bench's ``ahb`` run fails (``ID: read
       53540300, expected 53540400``)
   * - T7
     - (From the first placement.) Left to the placer, the port 1 capture
       registers of banks 0, 1, 2, 4, 6 and 7 stood in the bands and the
       channel, 420 to 760 um from their ``dout1`` pins, and only repair
       buffers would then meet ``dout``'s load.
     - high
     - The layout moves each capture register into the band or channel
       that its ``dout1`` pins face, as it moves the stream registers to
       their pins, and the floorplan check holds it within 150 um. Trial 30
       moved 540 capture registers and their buffers.
     - the floorplan check's capture rule on the portrait placement (``make
       portrait-check``); ``make portrait-check-case`` (bank 3's register
       200 um from its pin)
   * - T8
     - (From the first placement.) A lane sum beside the output queue in the
       south strip would put band A's lane results about 2,000 um from it.
       The path from a lane's result register through the sum is 17.7 ns of
       adders at ss in the 20.03 ns ``clk_rot`` cycle, and it kept only
       1.06 ns with the sum in the middle channel.
     - medium
     - The lane sum stays in the middle channel with the lanes and their
       tables. Only the output queue goes to the south strip, and its word
       crosses one ``clk_cir`` period with 5.67 ns to spare on the first
       placement.
     - ``scripts/path_classes.tcl`` on the portrait placement (the
       ``clk_rot`` class of ``u_combiner``), then sign-off ``slack`` on the
       routed layout
   * - T9
     - (From the clock change.) With the divided roots taken from clock
       gates on ``clk_cir``, each mode change acts on them differently. In
       scan the roots must still take the bypass delay cells. In reset the
       dividers, held at 0, open both gates, so the divided roots carry
       ``clk_cir`` through reset, where 3.0's stayed low, and have a real
       edge just as ``rst_cir_n`` releases. The memory ports on ``clk_rot``
       and ``clk_trk`` act on the falling edge, which now comes 5.008 ns
       after the rising edge instead of half the divided period later. A
       gate enabled one cycle off would make ``clk_rot`` rise on the other
       ``clk_cir`` edges, which no bench run sees, since every crossing among
       the core clocks is a level held until the slower clock samples it.
     - high
     - Scan: ``test_mode`` still selects the bypass delay cells in the root
       multiplexers, and the gates' outputs go unused. Reset: every register
       on the divided clocks is held by ``rst_rot_n`` or ``rst_trk_n``,
       which assert with ``rst_cir_n``, and every memory gate on them stays
       shut, since the port selects are inactive in reset. The release edge
       is timed by sign-off's removal check, for which the generated clocks
       have always placed a divided edge there. Falling edge: the generated
       clocks take ``-edges {1 2 5}`` and ``{1 2 9}``, so the timer sees the
       new edges. Read data gain 5.0 ns on ``clk_rot`` and 15.0 ns on
       ``clk_trk``, and the 5.008 ns high phase is the one port 0 already
       has. Edges: a proof against 3.0's dividers, not the bench.
     - scan: the sign-off bench's ``test_mode`` run (tap 0 324 cycles after
       ``cir_last``) and the scan shift check (``make portrait-own``);
       reset: ``make portrait-clock-proof`` (``rst_cir_n`` equal to 3.0's
       and the divided rises on 3.0's edges once the divider runs) and
       sign-off ``slack`` (hold and removal at ss and ff); falling edge: the
       sign-off bench, whose SRAM models act on it (all twelve runs), and
       sign-off ``slack`` on the new generated clocks; edges: ``make
       portrait-clock-proof``, and ``make portrait-clock-proof-case``, whose
       ``clk_rot`` part must fail on the mutant ``rot_gate_inverted``, which
       ``make portrait-check-cases`` requires to survive the bench; ``make
       portrait-equivalence`` against 3.0 with the same change
   * - T10
     - (From trial 30's sign-off.) Scan chain 3 ends on the divider
       flip-flop ``trk_div_q``. The divider flip-flops stand at the root and
       are clocked off the trunk ahead of every tree: 0.66 ns at ss, where
       the port registers average 3.21 ns.
       ``scan_out[3]``'s register then breaks sign-off's port skew limit,
       2.55 ns at ss against 0.5 ns in ``func`` and 1.5 ns in ``scan``.
     - high
     - No chain starts or ends on a divider flip-flop. The stitching keeps
       both inside a chain (``flow/scan_stitch.tcl``), as it already does for
       a synchronizer's first stage.
     - sign-off ``clocks`` (port skew at ss, tt and ff) on the next portrait
       layout

Release 5.0
-----------

Rows C1 to C4 and V1 to V10 come from the low-power base layer of release
5.0, from a reading of its specification section against the requirements
alone. Its cases were worked at the mode changes (arming after ``rst_n``,
packets back to back, re-arms, aborts, resets and test mode) and against the
clock, slew, power and area budgets, with cell delays and slews read from the
PDK's ss tables at 1.60 V and 100 C. The mutants named in C2, C3, V1 and V4
are in ``tests/cases/gating_mutants``, and ``make gating-check-cases`` runs
each against the 5.0 bench.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - shown by
   * - C1
     - A formatter gate around every ``clk_cir`` register of the receiver,
       open only around RECEIVE, stops the logic that works outside it. After
       ``rst_n`` the first arm crosses from ``hclk`` into a handshake end that
       takes no edge, so RECEIVE never starts. After packet 1 of a pair sent
       back to back, the framing state stays frozen at packet 1's end and
       packet 2 hangs at its first block start. A re-arm during RECEIVE
       reaches a stopped sequencer, and the new packet's first window is
       stored as the next STS block of the old one. A window after the Nth
       arrives with the framing state stopped and is never flagged.
     - high
     - The gate covers only the tap stage, the bank-write word and the peak
       and shift registers (75 registers). The pin registers, framing state,
       sequencer, saturation counter and handshake ends stay on the ungated
       ``clk_cir``, because each of them works in every phase.
     - the 5.0 bench on the cases in ``tests/cases/gating`` (arming from IDLE
       after ``rst_n``, two packets back to back with different frequency
       offsets, a re-arm during RECEIVE, a window after the Nth), on RTL and
       in sign-off's gate-level run on the routed netlist
   * - C2
     - A backward-pass and rotator gate that opens only after ``cir_last``
       misses the ``restart`` cycle early in RECEIVE. Packet 1 of a pair
       ends with ``active``, ``finished`` and ``track_done`` at 1, and they
       stay so through packet 2's RECEIVE. Packet 2 then enters TRACK with
       ``track_done`` already set, the lanes start on the table that packet
       1's pass wrote, and packet 2 is combined with packet 1's rotations.
     - high
     - The enable is the tracker running (``phase`` not IDLE) and one of the
       ``restart`` cycle, the cycle that starts the pass, the active pass or
       a busy CORDIC. These are exactly the cycles in which the 190
       registers change state.
     - mutant ``backward_no_restart``, which must fail the back-to-back run
       (``make gating-check-cases``), and ``make gating-equivalence`` against
       2.0 with the gate taken as an enable
   * - C3
     - A gate per lane, with the entries' hold multiplexers removed, passes
       each write to all 16 entries of the lane. The backward pass writes the
       blocks from N - 1 down to 0, so afterwards every entry of lane j holds
       the word of block j, the last one written, and every block of the lane
       is rotated as block j. An entry gate decoded from a neighbour's lane or
       index loses a block in the same way.
     - high
     - One gate per entry (64), each enabled by ``lt_we`` with its own
       ``lt_lane`` and ``lt_index``, so that it passes only the edge of its
       entry's write. A gate per lane would have to keep the 2,240
       multiplexers and would save little.
     - mutants ``lane_gate`` and ``entry_neighbour``, each of which must fail
       a bench run on a packet whose blocks have different rotations (``make
       gating-check-cases``)
   * - C4
     - A surplus edge, such as a backward gate left open through the whole
       tracker phase, changes no output because every gated register keeps
       its state on it, so every bench run passes. A monitor counting each
       gate's edges would have to be bound into the design, and sign-off's
       design check refuses monitors bound into the design.
     - medium
     - ``scripts/gate_edges.py`` counts each gate's output edges in the power
       workload's activity against the edges per packet that the
       specification gives, 192 for the entry gates and 789 for the backward
       gate on three packets of 64 blocks.
     - ``make gating-edges`` on the workload, and ``make gating-edges-case``,
       where a count with a surplus edge must fail
   * - V1
     - A 5.0 layout reads ``ID`` 0x53540200, because the revision change was
       lost from the patch or a 2.0 netlist was released under the 5.0 name.
       ``ID`` is the only thing that tells the two base layers apart, so
       software takes the part for 2.0.
     - medium
     - ``ID`` is 0x53540500 (base-layer revision 5, metal revision 0) in
       ``gating/rtl.patch``, and the 5.0 bench patch expects it.
     - the bench's ``ahb`` run on RTL and in sign-off's gate-level run on the
       routed netlist, and mutant ``old_id``, which must fail the ``ahb`` run
       (``make gating-check-cases``)
   * - V2
     - With ``test_mode`` at 1 every entry gate is forced open, and with the
       hold multiplexers gone every entry takes ``lt_data`` on every
       ``clk_trk`` edge. A packet whose blocks have different rotations ends
       its backward pass with all 64 entries holding the CORDIC's last
       output word, and every block is combined with that one rotation,
       where 2.0 keeps each entry's own word in test mode. The equivalence
       holds ``test_mode`` at 0, so nothing compares the two.
     - medium
     - The new gates keep ``test_mode`` as their test enable, as every 2.0
       gate does, so that shift and capture clock every register. The
       specification states that the result stream has no defined values
       with ``test_mode`` at 1 (Release 5.0, Verification), and the
       equivalence holds ``test_mode`` at 0 for that reason.
     - the specification's statement; the locked bench's ``test_mode`` run
       checks the result stream's framing and timing in test mode, not its
       values, and passes on 5.0
   * - V3
     - In scan capture ``test_mode`` is 1, so each entry gate's test enable
       overrides its enable, and the lane table's write decode (``lt_we``
       with ``lt_lane`` and ``lt_index``, 64 enables) drives nothing that a
       capture can observe. In 2.0 the same decode drove the hold
       multiplexers' selects and was observed through the entries. A defect
       that holds one entry's enable at 0 then passes every scan pattern,
       and in use block 4i + j is combined with a stale or reset word. The
       enables of ``u_gate_backward`` and ``u_gate_format`` are lost to
       capture in the same way.
     - medium
     - Accepted. The requirements ask for scan shift through every chain,
       which every register keeps. The specification states that the write
       decodes and unit enables are not observed in capture (Release 5.0,
       Verification). A stuck enable is found in use by the bench's result
       checks, and a stuck-open one by the edge count.
     - not shown by a scan run; scan shift through all eight chains on the
       final netlist (``make gating-own``)
   * - V4
     - A formatter gate that closes one cycle early, with ``format_open``
       cleared together with RECEIVE (mutant ``format_early_close``), is
       hidden by the pending-write term. Taps come one per ``clk_cir`` cycle
       within a window, so when RECEIVE ends the take before the last one
       still has its bank write pending in the cycle after RECEIVE, and that
       holds the gate open for the edge the mutant drops. The mutant acts
       only where a re-arm, or an abort that ends RECEIVE the same way,
       falls in the cycle of a window's first take. That tap's bank write is
       then lost, and the tap stays in the tap stage until the next packet's
       first open edge writes it into a bank, before any tap of that packet,
       which then writes the word again or never reads it. Both effects
       belong to the abandoned packet, so no bench run can fail the mutant.
     - medium
     - The run named for ``format_early_close`` is the edge count: the
       mutant passes one formatter edge fewer per RECEIVE span. A re-arm in
       the cycle of a take cannot be made from a case file, because the
       bench holds the stream quiet while an arm crosses.
     - ``make gating-edges-case``, where the mutant must fail at
       ``u_gate_format`` (3 edges short on the workload); ``make
       gating-check-cases`` lists it as left to the edge count
   * - V5
     - The edge count runs on the power workload alone, three packets of 64
       blocks, so a surplus edge that appears only in a short packet, an
       abort or a re-arm is found by no run. For example, a backward gate
       whose enable stays true until the slot count reaches 64 instead of N
       passes 263 edges on a 10-block packet, where 4N + 7 = 47 are due. It
       changes no state and still gives 789 on the workload. The table also
       gives no count for a packet that a re-arm or a framing abort ends in
       RECEIVE.
     - medium
     - The count also runs on the activity of each case in
       ``tests/cases/gating``, and the table gives each count: an entry edge
       for each of the N blocks, 4N + 7 backward edges for a packet that
       reaches its pass and only the ``restart`` edge for one ended in
       RECEIVE, and the formatter's open cycles as the union of the cycles
       around RECEIVE and the pending writes.
     - ``make gating-edges-rtl`` counts every gate's edges on eight bench
       runs: the workload and every run whose packets end in their pass,
       with packets of 1 to 64 blocks, 28 re-arms and windows after the
       Nth. The runs with a core reset cut packets short and are left out.
       ``make gating-edges`` counts the workload's edges on the routed
       netlist
   * - V6
     - The section says that nothing reads the formatter's registers outside
       RECEIVE, but two cases reach them there. The saturation counter stays
       ungated because it works in every phase, and it counts clamped taps.
       The last open edge, one cycle after RECEIVE, loads the tap stage from
       whatever the pins hold, so a full-scale input in that cycle leaves
       ``tap_clamped`` at 1 until the next packet, where 2.0 reloads it on
       the next edge. And a tap taken just before ``rst_n`` stays in the tap
       stage through the reset if ``tap_valid`` has no reset of its own,
       because the gate is closed in reset. The first open edge after the
       next arm then writes it into a bank.
     - low
     - Not a fault, as worked through. ``tap_clamped`` is loaded with a take,
       and no take happens outside RECEIVE, so the last open edge, one cycle
       after RECEIVE, leaves it at 0. Every formatter register keeps its
       asynchronous reset to ``rst_n``, so no tap survives a reset.
     - ``make gating-equivalence``, whose sequential check of the receiver
       starts from reset and has the saturation count among its outputs
   * - V7
     - The entry gate is set against a root and a branch at ss only, a gate
       with two leaves at about 0.30 ns against about 0.38 ns, so the entry
       groups come 0.08 ns early and are padded. In the PDK's ss tables
       ``sdlclkp_4`` takes 0.30 ns only up to about 7 fF of load. With two
       leaf inputs and their wire, about 20 fF, it takes 0.36 ns, and 0.40 ns
       with 200 ps at its clock pin, which the long ways to the lane band
       can reach. That is later than the root and branch it replaces. The
       smallest pads are coarse against 0.08 ns (``clkbuf_1`` about 0.18 ns,
       ``clkdlybuf4s15_1`` about 0.35 ns at ss), so one pad overshoots by
       0.1 ns or more. The entries launch into the lanes on ``clk_rot``, and
       2.0's alignment leaves 21 ps (0.479 of 0.5 ns). No figure is given at
       ff.
     - high
     - Confirmed at the tree stage: an entry's registers lie across the lane
       table by bit, so each gate drives a buffer over two to four leaves,
       and the entry groups came 0.1 to 0.4 ns after the other divided
       groups in thirteen trials (``runs/gating.rst``). Since their paths
       meet only divided sinks, they no longer set the common arrival, and
       the alignment with ``clk_cir`` came to 0.368 ns at the tree stage
       (2.0: 0.441 ns there) and to 0.467 ns at ss on the routed layout
       (2.0: 0.479 ns).
     - the tree stage (``make gating-cts``) with the clock report at ss, then
       the clock report at ss, tt and ff and sign-off ``clocks`` on the
       routed 5.0 layout
   * - V8
     - The entry groups are padded at their leaves with delay cells. A delay
       cell that stands in for a leaf and drives half an entry, 17 or 18 scan
       flip-flops at 2.3 fF of clock pin each plus their wire (about 45 fF),
       gives about 0.68 ns of slew at ss (``clkdlybuf4s15_1``) against a
       clock slew limit of 210 ps at ss, 150 ps at tt and 103 ps at ff. Even
       ``clkbuf_4`` there gives about 0.23 ns.
     - medium
     - A pad stands ahead of a leaf and drives only that leaf's input. The
       entry leaves were first allowed 18 registers over 250 um, which gave
       223 ps at the tree stage, and the buffer over six leaves of twelve
       within 200 um drove 278 ps at ss on the first routed layout; they now
       take at most twelve within 400 um, three per entry, and the routed
       layout's worst clock-network slew is 200 ps at ss. The clock report
       reads the slew at the 64 gates, their pads and the leaves behind
       them.
     - the clock report at ss, tt and ff on the routed 5.0 layout, and
       sign-off ``electrical``
   * - V9
     - The section sets the goals (57.0 mW in all, 7.5 mW in the clock
       network) but gives no expected 5.0 figure. Taken pro rata by register
       count from the 2.0 table, the most the three groups can save is
       5.05 mW: 2.189 mW of entry registers, 1.682 mW of tracker clock cells
       behind them, 0.328 mW for the backward group and 0.853 mW for the
       formatter. The total needs 3.635 mW of it, 72%. Against that, the 64
       gates, their pair stages and ways still take every open tracker edge
       (99% of the workload), the entries' share of register power is below
       pro rata because their data never moves while the smoother's
       registers switch, and the formatter stays clocked through every
       RECEIVE cycle. The clock cells in the table also add to only 7.906 of
       the 8.399 mW, and the rest is not placed.
     - medium
     - Taken: the entry gates hang behind ``u_gate_backward``, whose enable
       covers every write since ``lt_we`` is the CORDIC's valid, so that the
       gates and their ways take 789 edges on the workload instead of every
       tracker edge. The 5.0 figures are measured by sign-off power and
       broken down by unit and clock against 2.0 (``runs/gating.rst``).
     - sign-off ``power`` and ``goals`` (``signoff run
       signoff/sts_combiner-gating.toml``), an estimate on the SRAMs'
       typical-only model
   * - V10
     - At 2.0's fixed outline, 5.0 removes the 2,240 hold multiplexers
       (about 25,200 um2 at ``mux2_1``'s 11.26 um2) and adds 66 ``sdlclkp_4``
       (about 1,490 um2), 64 enable decoders and the pads. The placed cell
       count falls by about 2,000, some 5% of the 38,000, and the cell area
       by about 23,000 um2. The section gives neither figure, though the
       floorplan check holds the placed utilization.
     - low
     - The outline stays, because the part is a drop-in replacement for 2.0.
       The run record gives 5.0's placed cell count and utilization, which
       the floorplan rules and sign-off's placement check judge.
     - the floorplan check (``make gating-own``) and sign-off
       ``placement`` on the 5.0 layout (``runs/gating.rst``)
