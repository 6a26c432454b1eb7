sts_combiner specification
==========================

``sts_combiner`` is the STS phase tracker and coherent combiner of a UWB
secure-ranging receiver. The STS correlator delivers one 64-tap complex CIR
window for each 1,024-chip block of an 802.15.4z HRP STS. The block tracks the
carrier phase and the sampling drift across the STS, then rotates, delays and
sums up to 64 windows into one 64-tap CIR for the first-path detector. It is
one flat sky130hd level with eight 512x32 tap banks, a 256x32 feature memory
and a 256x32 state memory, clocked at 83.2 MHz with on-block divide-by-2 and
divide-by-4 clocks.

This page is the specification. Ports, registers and results are tabled in
``interface.rst``; the review findings are in ``design_review.rst``. The
bit-exact reference model in ``model/`` follows this page, and where the two
disagree this page is right.

Packet flow
-----------

A packet is one preamble window followed by N STS windows, where N (1 to 64)
is the AHB block count. Software arms the block once for each packet, and the
first window after arming is the preamble. Every window is 64 taps on 64
consecutive ``clk_cir`` cycles with ``cir_valid`` high, tap 0 marked by
``cir_first``. ``cir_last`` marks the last tap of STS window N-1 and nothing
else. Windows start every 1,024 chips (170.67 ``clk_cir`` cycles), and the
shortest start-to-start spacing that the block accepts is 160 ``clk_cir``
cycles.

The block moves through four phases, which the status register shows:

============ ==================================================================
phase        what runs
============ ==================================================================
``IDLE``     nothing; windows are dropped and flagged
``RECEIVE``  formatter writes STS windows to the banks, feature unit
             correlates them, smoother tracks each block as it arrives
``TRACK``    smoother finishes the last block, backward pass and rotator fill
             the lane tables
``COMBINE``  lanes read the banks, rotate, interpolate and sum; result taps
             leave on ``res_*``
============ ==================================================================

An accepted arm enters ``RECEIVE``. Window N-1 ending on ``cir_last`` enters
``TRACK``. The rotator's last lane-table write enters ``COMBINE``, and the
transfer of result tap 63 returns to ``IDLE`` and counts one completed packet.
A framing error in ``RECEIVE`` aborts the packet: the block returns to
``IDLE`` with an error flag, no result leaves, and the block is disarmed.

1. Receive (``clk_cir``). The write formatter writes STS window b to bank
   b mod 8 at word 64 (b div 8) + k, one tap per word. The feature unit stores
   the preamble in feature memory words 192 to 255, then correlates each STS
   window at three lags centred on the smoother's predicted integer delay and
   writes three words per block to words 3b to 3b+2.
2. Forward tracking (``clk_trk``), while windows arrive. For each block the
   smoother reads its three features, measures the phase and the early-late
   timing error, and updates a second-order phase loop and a first-order
   timing loop whose drift is the frequency estimate times a programmable
   coupling. Filtered and predicted states go to the state memory, four words
   per block. A block takes at most 36 ``clk_trk`` cycles, inside the
   40-cycle minimum spacing.
3. Backward pass and rotator (``clk_trk``), after ``cir_last``. The fixed-gain
   backward pass runs from block N-1 down to 0 at one block per 4 ``clk_trk``
   cycles. The rotator turns each smoothed state into cos and sin, an integer
   tap offset and an 8-bit fraction, and writes that entry into the lane table
   of the lane that owns the block.
4. Combine (``clk_rot``). For output tap k = 0 to 63 and group g = 0 to
   G-1, with G = ceil(N / LANES), lane j takes block b = LANES g + j and reads
   its taps k+d and k+d+1. A block numbered N or higher contributes zero. With
   four lanes a 64-block packet takes exactly 1,024 ``clk_rot`` cycles of
   reads, and in general 64 G.
5. Output (``clk_cir``). Each finished tap enters a two-entry output queue and
   leaves on ``res_*``.

Block b lives in bank b mod 8, and lane j owns the banks whose number mod
LANES is j, so block LANES g + j is always in one of lane j's banks. LANES is
4 and may be set to 2; it must divide 8.

Framing rules
~~~~~~~~~~~~~

The formatter checks every window against these rules. In ``RECEIVE`` a
failure aborts the packet with the listed error flag. Outside ``RECEIVE`` a
window is never checked; it is dropped whole and sets ``DROPPED``.

================ ==============================================================
flag             condition (in ``RECEIVE``)
================ ==============================================================
``SHORT``        ``cir_valid`` low on any of taps 1 to 63 of a window
``FIRST_INSIDE`` ``cir_first`` on any of taps 1 to 63 of a window
``LAST_EARLY``   ``cir_last`` on any tap other than tap 63 of STS window N-1
``LAST_MISSING`` tap 63 of STS window N-1 without ``cir_last``
``SPACING``      a window starting less than 160 cycles after the previous
                 window's start in the same packet (preamble included)
``TIMEOUT``      no STS window 0 within 16,384 cycles of the preamble's start,
                 or no window b+1 within 512 cycles of window b's start
================ ==============================================================

A valid tap outside a window (``cir_valid`` without ``cir_first`` and no
window open) is ignored. Once ``cir_last`` on window N-1 has been accepted,
the packet can no longer abort on the stream: any further window arrives
outside ``RECEIVE``, is dropped and flagged, and the result completes.
Because the banks are still being read, a window is never written outside
``RECEIVE``.

Arming
~~~~~~

An arm carries a snapshot of every configuration register, taken when
software writes ``CTRL.ARM``. The core keeps that snapshot to the end of the
packet.

=============== ===============================================================
phase at arm    outcome
=============== ===============================================================
``IDLE``        accepted; the packet tag toggles and ``RECEIVE`` starts
``RECEIVE``     accepted as an abort and restart: flag ``RESTART``, the core
                holds ``IDLE`` for 4 ``clk_cir`` cycles, then ``RECEIVE``
                starts with the new snapshot and a toggled tag
``TRACK``       refused: flag ``REFUSED``; the packet goes on
``COMBINE``     refused: flag ``REFUSED``; the packet goes on
=============== ===============================================================

A block count outside 1 to 64 is refused in every phase with flag
``CONFIG``. The error flags and the per-packet counters clear when an arm is
accepted.

Every phase lasts at least 4 ``clk_cir`` cycles, so the ``clk_trk`` units
always sample it. The tag bit toggles with each accepted arm; units whose
clock is gated detect a new packet by a change of the tag, since they may not
have been clocked while the phase passed through ``IDLE``.

Formats
-------

Correlator stream
~~~~~~~~~~~~~~~~~

``cir_data[11:0]`` is I and ``cir_data[23:12]`` is Q, each a 12-bit two's
complement number, sampled on the rising edge of ``clk_cir`` when
``cir_valid`` is high.

Tap word (banks)
~~~~~~~~~~~~~~~~

======= ============================================================
bits    field
======= ============================================================
[9:0]   I, 10-bit two's complement, after the shift
[19:10] Q, 10-bit two's complement, after the shift
[21:20] shift s (0, 1 or 2) of this window
[27:22] block number b
[28]    packet tag
[29]    parity: bits [29:0] hold an even number of ones
[31:30] zero
======= ============================================================

The shift of window b is chosen from the peak of the window before it (the
preamble for b = 0). The peak p is the largest max(\|I\|, \|Q\|) over its 64
raw 12-bit taps, and s = 0 for p < 512, 1 for p < 1,024, and 2 otherwise. Each
stored value is (x >>> s) clamped to -512..511, where >>> is an arithmetic
shift. A tap in which I or Q is clamped adds one to the formatter saturation
count. For example a raw tap of I = 1,500 in a window whose predecessor peaked
at 700 is stored as 750, clamped to 511, and counted.

Feature memory
~~~~~~~~~~~~~~

Words 192 + k hold preamble tap k as {8'b0, Q[11:0], I[11:0]}, raw and
unshifted. Words 3b, 3b+1 and 3b+2 hold block b's correlation at lags
d_b - 1, d_b and d_b + 1 as {Q[15:0], I[15:0]}.

For lag m, with x the stored 10-bit taps of the window and r the preamble,

    C(m) = sum over k = 0..63 of x[k] * conj(r[k - m]),  r[i] = 0 outside 0..63

computed exactly (Re = xI rI + xQ rQ, Im = xQ rI - xI rQ), and each part is
stored as sat16(C >>> 11).

The lag centre d_b is the smoother's predicted integer delay for block b,
latched by the feature unit when window b starts. It is 0 for blocks 0 and 1.
For b of 2 or more it is the offset that the smoother published after
finishing block b-2. The spacing rule guarantees that block b-2 is finished
before window b starts (about 220 of the 320 cycles are needed).

State memory
~~~~~~~~~~~~

==== ================================================
word contents for block b
==== ================================================
4b   phi_f(b) [23:0]
4b+1 omega_f(b) [25:0]
4b+2 {tau_p(b) [31:16], tau_f(b) [15:0]}
4b+3 phi_p(b) [23:0]
==== ================================================

Unused upper bits are written as zero.

Lane-table entry
~~~~~~~~~~~~~~~~

======= ======================================================
bits    field
======= ======================================================
[11:0]  sin, Q1.11 two's complement
[23:12] cos, Q1.11 two's complement
[31:24] fraction f, 0..255 (units of 1/256 tap)
[34:32] integer offset d, -4..3
======= ======================================================

Lane j holds the entries of blocks j, LANES + j, 2 LANES + j and so on, at
index b div LANES.

Tracking arithmetic
-------------------

All quantities are two's complement unless stated. ``>>>`` is an arithmetic
shift (rounding toward minus infinity), ``sat_n`` clamps to n-bit signed, and
``wrap_n`` keeps the low n bits as a signed number.

======== =========================== ===========================
state    format                      unit
======== =========================== ===========================
phi      24-bit, modular             2^-24 turn
omega    26-bit signed               2^-24 turn per block
tau      16-bit signed (Q4.12)       2^-12 tap
theta    16-bit, modular             2^-16 turn
======== =========================== ===========================

Gains are 16-bit unsigned fractions (Q0.16): K_p, K_i, K_t, G_phi, G_omega
and G_tau. The coupling kappa is 16-bit signed Q4.12, in taps per turn
(256, that is 1/16, on channel 9, where the carrier is 16 times the chip
rate). The start frequency omega_0 is 26-bit signed.

The frequency keeps two bits of whole turns per block (plus or minus 2 turns,
about 122 ppm on channel 9). The phase measurement only sees the frequency
modulo one turn per block (243.75 kHz), but the drift must follow the true
offset: at +40 ppm the offset is 0.655 turn per block, which a 24-bit value
would wrap to -0.345 and so drive the timing loop the wrong way. Software
loads the unwrapped preamble estimate into ``START_FREQ``, and the loop keeps
the whole turns while it corrects the fraction.

Phase measurement (vectoring CORDIC)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

From the lag-0 feature (I, Q), with x, y held in 20 bits and z in 16::

    if I < 0:  x = -I; y = -Q; z = 0x8000
    else:      x =  I; y =  Q; z = 0
    for i in 0..13:
        if y >= 0: x, y, z = x + (y >>> i), y - (x >>> i), z + A[i]
        else:      x, y, z = x - (y >>> i), y + (x >>> i), z - A[i]
    theta = z mod 2^16

with A = 8192, 4836, 2555, 1297, 651, 326, 163, 81, 41, 20, 10, 5, 3, 1
(round(65536 atan(2^-i) / 2 pi)).

Timing measurement
~~~~~~~~~~~~~~~~~~

The magnitudes of the early and late features are estimated as
``mag = max(|I|, |Q|) + (min(|I|, |Q|) >> 2) + (min(|I|, |Q|) >> 3)``.
With ``m_e`` at lag d_b - 1 and ``m_l`` at lag d_b + 1, the half-tap error is::

    diff = m_l - m_e;  sum = m_l + m_e
    e_half = 0                                   if sum == 0
    e_half = sign(diff) * ((|diff| << 11) / sum) otherwise (integer division)

so e_half lies in -2048..2048 (half a tap each way, Q.12).

Forward loop, block b
~~~~~~~~~~~~~~~~~~~~~

Predictions for block 0 are phi_p = theta_0 << 8 (so its phase error is zero),
omega_p = omega_0 and tau_p = 0. For each block::

    e_phi  = wrap16(theta - (phi_p >> 8))
    phi_f  = (phi_p + ((e_phi * K_p) >>> 8)) mod 2^24
    omega_f = sat26(omega_p + ((e_phi * K_i) >>> 8))
    eps    = (d_b << 12) + e_half - tau_p            (18-bit)
    tau_f  = sat16(tau_p + ((eps * K_t) >>> 16))
    drift  = (omega_f * kappa) >>> 24                (18-bit, Q.12 taps per block)
    phi_p(b+1)   = (phi_f + omega_f) mod 2^24
    omega_p(b+1) = omega_f
    tau_p(b+1)   = sat16(tau_f + drift)
    ahead  = tau_f + 2 * drift                       (20-bit)
    d_(b+2) = clamp((ahead + 2048) >>> 12, -4, 3)

The smoother writes block b's four state words and publishes d_(b+2) with its
block number. One shared 27x17 signed multiplier serves all four products.

Backward pass
~~~~~~~~~~~~~

For b = N-1 the smoothed state equals the filtered one. For b = N-2 down to
0, with the smoothed state of block b+1 and its predictions::

    d_phi   = wrap24(phi_s(b+1) - phi_p(b+1))
    phi_s   = (phi_f + ((d_phi * G_phi) >>> 16)) mod 2^24
    d_omega = omega_s(b+1) - omega_f(b)              (27-bit)
    omega_s = sat26(omega_f + ((d_omega * G_omega) >>> 16))
    d_tau   = tau_s(b+1) - tau_p(b+1)                (17-bit)
    tau_s   = sat16(tau_f + ((d_tau * G_tau) >>> 16))

omega_p(b+1) equals omega_f(b), so the pass reads exactly block b's four
words for each block. omega_s(0) is published in ``FREQ_EST`` as the packet's
refined frequency.

Rotator
~~~~~~~

Each smoothed state (phi_s, tau_s) becomes one lane-table entry. The
rotation angle is alpha = (-(phi_s >> 8)) mod 2^16, which removes the
block's phase. With x, y held in 18 bits and z in 17::

    z = wrap16(alpha); flip = 0
    if z >= 0x4000 or z < -0x4000: z = wrap16(z - 0x8000); flip = 1
    x = 9949; y = 0
    for i in 0..13:
        if z >= 0: x, y, z = x - (y >>> i), y + (x >>> i), z - A[i]
        else:      x, y, z = x + (y >>> i), y - (x >>> i), z + A[i]
    if flip: x = -x; y = -y
    cos = sat12((x + 4) >>> 3);  sin = sat12((y + 4) >>> 3)

The delay is split as ``tc = clamp(tau_s, -16384, 16383)``,
``d = tc >>> 12`` and ``f = tc[11:4]``.

Combining arithmetic
--------------------

For output tap k, lane j and group g, block b = LANES g + j with entry
(d, f, cos, sin):

1. Taps t0 = k + d (bank port 1) and t1 = k + d + 1 (bank port 0) are read.
   A tap outside 0..63 is not read and counts as zero.
2. Each word read is checked: even parity over [29:0], block field equal to
   b, tag equal to the packet's. A word that fails counts as zero and adds
   one to the tap check count.
3. Each value is restored as v = x << s (12-bit).
4. Interpolation: ``y = v0 + (((v1 - v0) * f) >>> 8)`` for I and Q.
5. Rotation: ``zI = (yI cos - yQ sin) >>> 11`` and
   ``zQ = (yI sin + yQ cos) >>> 11``.
6. The lane sum adds z over every lane and group into a 21-bit accumulator
   for the tap, and the result is sat18 of it. A tap whose I or Q saturates
   adds one to the output saturation count.

A block with b >= N contributes zero and its lane does not read.

Read schedule and output queue
------------------------------

The read scheduler issues one read pair per lane in each ``clk_rot`` cycle,
in the order k outer, g inner. Port 1 samples its address on the next
``clk_rot`` edge and its data is captured on the edge after that; port 0
samples on the ``clk_cir`` edge in the middle of the ``clk_rot`` cycle and is
captured on the next ``clk_rot`` edge, then held one cycle to align with port
1. From a tap's last read to the output register takes at most 9 ``clk_rot``
cycles.

The output queue has two entries. The first read of tap k issues only when a
queue entry is free for it after every tap already in flight (a credit
count of two, returned when ``res_valid`` and ``res_ready`` are both high), so
backpressure never drops a tap. With ``res_ready`` held high a 64-block packet
reads without a stall: tap k+1's reads start the cycle after tap k's last.
With ``res_ready`` held high, tap 63 transfers between 16 N + 128 G and
600 + 32 N + 128 G ``clk_cir`` cycles after ``cir_last``.

Memories and collisions
-----------------------

.. list-table::
   :header-rows: 1

   * - instance
     - port 0 (clk0)
     - port 1 (clk1)
   * - bank0 to bank7
     - ``clk_cir``: formatter writes in ``RECEIVE``, lane reads tap k+d+1 in ``COMBINE``
     - ``clk_rot``: lane reads tap k+d
   * - feature memory
     - ``clk_cir``: preamble writes, reference reads, feature writes
     - ``clk_trk``: smoother reads
   * - state memory
     - ``clk_trk``: smoother writes
     - ``clk_trk``: backward pass reads

Read data changes after the port's falling edge, so a read gets half a cycle
of its port's clock. No port pair ever reads and writes one address in the
same cycle:

- Banks. Port 0 writes only in ``RECEIVE`` and both ports read only in
  ``COMBINE``, and windows outside ``RECEIVE`` are dropped.
- Feature memory. Port 0 writes block b's words after window b ends, and the
  smoother reads them only after the ready count includes b. The preamble
  words are read only by port 0, during the next windows.
- State memory. Port 0 writes only in the forward pass and port 1 reads only
  in the backward pass, which starts after the last write.

A packet tag bit toggles with each accepted arm and is stored in every tap
word, so a lane that reads a word left by an earlier packet counts a check
failure instead of combining it.

Clocks
------

============ ==================================== ============= ===================
clock        source                               period (ns)   setup uncertainty
============ ==================================== ============= ===================
``clk_cir``  port, mid-south                      12.0192       0.3606
``clk_rot``  ``clk_cir`` divided by 2             24.0385       0.7212
``clk_trk``  ``clk_cir`` divided by 4             48.0769       1.4424
``hclk``     port, north; asynchronous            26.0417       0.7813
============ ==================================== ============= ===================

Hold uncertainty is 50 ps on every clock. ``clock_reset`` holds the divider
(two flip-flops on ``clk_cir``), a bypass mux on each divided clock and a
matching mux on ``clk_cir``, so that every root passes one mux of the same
cell. The ``clk_rot`` flip-flop toggles every cycle and the ``clk_trk``
flip-flop toggles when the ``clk_rot`` flip-flop is low, so both rise on the
same ``clk_cir`` edge. In scan the divided roots take ``clk_cir`` through a
delay cell matched to the divider flip-flop's clock-to-output, and the roots
stay aligned in both modes.

Every path among ``clk_cir``, ``clk_rot`` and ``clk_trk`` is timed in both
directions without exception. A control signal from a faster to a slower of
these clocks is a level held until the slower clock has sampled it. Crossings
with ``hclk`` use ``sync_2ff`` and four-phase handshakes whose request and
acknowledge idle at 0, with an event only on a synchronized rising edge, so
clearing either end by reset never creates an event.

Clock gates (``clock_gate``, test enable on ``test_mode``) stop the lanes
outside ``COMBINE``, the feature unit outside ``RECEIVE`` and the tracker in
``IDLE``. Memory clock pins are never gated.

Resets
------

=========== ================================================ =================
reset       what it clears                                   minimum length
=========== ================================================ =================
``rst_n``   divider and the three core domains at once, and  100 ns
            the AHB ends of both handshakes at an ``hclk``
            edge (through a synchronizer in ``hclk``)
``hresetn`` every AHB flip-flop at once                      2 ``hclk`` cycles
=========== ================================================ =================

Each reset asserts at once only in the domains whose every flip-flop it
clears, and releases there through a two-stage synchronizer; the divided
domains release after the divider restarts. ``rst_n`` reaches ``hclk`` as
data, through a two-stage synchronizer that asserts and releases at ``hclk``
edges, and ``hresetn`` reaches the core only through the handshakes. A
reset therefore never clears a flip-flop at once while another flip-flop
that it does not clear samples it. The minimum lengths cover two periods of
the slowest clock that each reset clears, so every synchronizer is loaded
with the reset value.

``rst_n`` alone disarms the block and cancels any arm still crossing, at both
ends: the AHB end drops the request within 3 ``hclk`` cycles, long before the
core leaves reset. The AHB registers keep their values. A status copy already
on its way may still arrive in that time, and then the status registers read 0
with ``STATUS.VALID`` low until the first copy after the core leaves reset,
which sets no ``IRQ_STATUS`` bit, so a core reset never sets ``IRQ_STATUS``. A
write to ``CTRL`` byte 0 whose address phase falls on the first or second
``hclk`` edge after ``rst_n`` falls is still performed with OKAY, and the arm
that it starts is cancelled. From the third edge until the core leaves reset,
such a write gets ERROR. While the core is in reset, ``res_valid`` is low and
the stream is ignored. The core samples the stream from the third ``clk_cir``
edge after ``rst_n`` rises. A write to ``CTRL`` byte 0 whose address phase
falls on the first or second ``hclk`` edge after the rise still gets ERROR.
Every response is OKAY, or the two-cycle ERROR for a write that is not
performed.

``hresetn`` alone returns every AHB register to its reset value, clears the
status copies and ``IRQ_STATUS``, and cancels an arm that the core has not yet
accepted by dropping its request. The core takes a request only once its
synchronizer has shown it on two ``clk_cir`` edges in a row, so a request that
``hresetn`` cuts short is never taken. The snapshot register has no reset and
changes only with the next arm, so an arm near ``hresetn`` is either taken
whole, with the configuration that software wrote, or cancelled with no flag
and no change of the tag. An accepted arm stays in force: a packet in progress
finishes with its snapshot and its result leaves. The core end of the status
handshake is not reset and holds its request until it sees the acknowledge, so
the first request that the AHB end sees after ``hresetn`` may carry a copy
loaded before or during the reset. The AHB end acknowledges that request
without taking the copy, and takes copies from the second request on. The
first copy taken is loaded after the release and arrives by the 15th ``hclk``
edge after ``hresetn`` rises. It sets no ``IRQ_STATUS`` bit, so ``hresetn``
never sets ``IRQ_STATUS`` for what the core did while the AHB side was held.
Where ``rst_n`` is still low as ``hresetn`` rises, the first request after
the core leaves reset is the one that is not taken, and the status registers
show the core one handshake later.

Modes
-----

``func`` is normal operation with ``test_mode`` and ``scan_en`` at 0. In
``scan`` both are 1, ``clk_cir`` and ``hclk`` run at 20 MHz, the divided roots
carry ``clk_cir`` through the delay cell, clock gates pass and resets are held
off. Every flip-flop (but the spares of release 1.1, one of which holds
``status_closed`` in 6.1) is a scan flip-flop in one of eight chains stitched
by location: chains 0 to 6 hold the ``clk_cir``, ``clk_rot`` and ``clk_trk``
registers, balanced within 10%, and chain 7 holds the ``hclk`` registers. No
chain ends on a synchronizer's first stage.

With ``test_mode`` at 1 and ``scan_en`` at 0 (scan capture) every root runs at
the ``clk_cir`` rate, the clock gates pass and the resets are held off. The
block still takes a packet and sends 64 taps G cycles apart, and the tracker's
status and frequency estimate match the model, but the combined values are not
defined, and neither are ``CHECKS``, ``ERROR.CHECK``, the ERROR interrupt
that it raises, and the output saturation count, because ``port0_blank`` sees
``clk_rot`` toggle in every cycle and blanks every bank port 0 read. A
test-mode packet starts from the state of a functional reset, with
``test_mode`` changed while the clocks are stopped. With the roots aligned,
tap 0 leaves 324 cycles after ``cir_last`` (N = 64, four lanes). That count is the RTL's own, measured and not derived, and
the bench's ``test_mode`` run holds the block to it, so that a change in the
bypass clocks shows.

Corner cases
------------

These rules settle what the sections above leave open. The model and the RTL
follow them, and the bench checks the ones that the ports can show.

- ``TRACK`` starts when the features of block N-1 are written, about 11
  cycles after ``cir_last``. In that gap the block already behaves as in
  ``TRACK``: arms are refused and windows are dropped.
- One abort sets one flag. Inside a window the order is ``SHORT``,
  ``FIRST_INSIDE``, ``LAST_EARLY``, ``LAST_MISSING``; at a window start it is
  ``TIMEOUT``, ``SPACING``, ``LAST_EARLY``. A timeout needs more than 512 (or
  16,384) cycles since the last window start. The tap that breaks a rule
  ends the window and is neither stored nor counted in the formatter
  saturations, and taps already taken may still be written in the next two
  cycles with their own packet's tag. The formatter saturations count the
  taps of the open packet alone, so a tap taken in the cycle of a restart is
  written with the old tag and not counted.
- An arm during the 4 idle cycles of a restart is a plain accept without
  ``RESTART``. A window whose tap 0 arrives in the cycle of an accepted arm in
  ``IDLE`` is dropped, and since the arm clears the flags in that cycle, it
  sets no flag.
- An arm that the core takes on the ``clk_cir`` edge after the one that
  samples the last window's ``cir_last`` still meets ``RECEIVE`` and restarts
  the packet.
- A block count outside 1 to 64 sets ``CONFIG`` only, in every phase.
- ``STATUS.armed`` is 1 from an accepted arm until the packet completes or
  aborts, through the idle cycles of a restart too. ``CHECK`` is 1 while the packet's tap check count is not zero.
  ``FREQ_EST`` is loaded when the backward pass finishes and holds until the
  next packet's pass; after an abort it keeps the last value. Register bits
  outside the listed fields read 0, so ``START_FREQ`` and ``FREQ_EST`` are
  zero-extended and software sign-extends bit 25.
- An ``hsize`` above 2 is taken as a word, and a halfword at an odd address
  uses ``haddr[1]`` only.
- ``combine_done`` pulses in the cycle after tap 63 transfers, and COMBINE
  ends with it, so an arm that the core takes on the ``clk_cir`` edge after
  the transfer is still refused.
- The restored value ``x << s`` is kept to 12 bits. The formatter never writes
  s = 3, so the wrap cannot act on a word that passes its checks.
- Two saturations cannot act and are kept because the arithmetic is defined
  with them: ``sat26`` of the smoothed frequency (with G_omega below 1 the
  result lies between its two inputs) and the 0xFFFF limit of the formatter
  count, which clears at every arm and sees at most 4,096 taps.
- The rotation CORDIC may hold x and y in 16 bits and z in 15: over every
  angle the values stay within 16,388 and 16,384, so the result is the same.

Unit boundaries
---------------

The RTL is one module per file under ``rtl/``. The units and the signals that
cross between them:

=================== ========== =========================================================
unit                clock      role
=================== ========== =========================================================
``clock_reset``     clk_cir    divider, bypass and matching muxes, delay cells, reset
                               synchronizers
``ahb_slave``       hclk       registers, AHB ends of the configuration and status
                               handshakes
``config_receiver`` clk_cir    core end of the configuration handshake
``status_sender``   clk_cir    core end of the status handshake
``sequencer``       clk_cir    phase, arming, snapshot, packet tag, error flags
``write_formatter`` clk_cir    framing checks, peak and shift, bank writes
``feature_unit``    clk_cir    preamble store, three-lag correlation, feature writes
``tracker``         clk_trk    ``smoother``, ``backward_pass``, ``rotator`` and their
                               CORDICs
``combiner``        clk_rot    ``read_scheduler``, ``lane_table``, ``combiner_lane``,
                               ``lane_sum``; ``result_output`` on clk_cir
=================== ========== =========================================================

================== ============ =============== ================================================
signal             from         to              meaning
================== ============ =============== ================================================
phase[1:0]         sequencer    all             0 IDLE, 1 RECEIVE, 2 TRACK, 3 COMBINE
tag                sequencer    all             packet tag, toggles per accepted arm
cfg_*              sequencer    all             the snapshot (see ``interface.rst``)
feat_ready[6:0]    feature unit tracker         STS blocks whose features are written
pred_offset[2:0]   tracker      feature unit    published d for block pred_block
pred_block[6:0]    tracker      feature unit    block number that pred_offset is for
track_done         tracker      sequencer       lane tables complete; held while TRACK
lt_we, lt_lane,    tracker      combiner        lane-table write (lane b mod LANES, index
lt_index, lt_data                               b div LANES, 35-bit entry)
freq_est[25:0]     tracker      status_sender   omega_s(0)
combine_done       combiner     sequencer       result tap 63 transferred (clk_cir pulse)
check_count[15:0]  combiner     status_sender   tap check failures, cleared in RECEIVE
out_sat[15:0]      combiner     status_sender   output saturations, cleared in RECEIVE
fmt_sat[15:0]      formatter    status_sender   formatter saturations, cleared at arm
================== ============ =============== ================================================

Bank port 0 is shared: the top-level multiplexer gives it to the formatter
except in ``COMBINE``, where the lanes have it.

Floorplan
---------

Utilization counts standard cells, taps and macros over the core. The macros
take 2.658 mm2 (8 x 284,540 and 2 x 190,713 um2). At the trial count of about
0.45 mm2 of cells, 48% gives a core of about 6.5 mm2, 3,010 by 2,150 um at
1.4:1; the outline is recomputed from the trial netlist and frozen at RTL
freeze.

- Banks 0 to 3 form the upper row (R0, port 0 edge facing down) and banks 4
  to 7 the lower row (MX, port 0 edge facing up), bank j directly above bank
  j+4. The lane band between the rows, about 350 um tall, faces every din0 and
  dout0 pin.
- The lanes and their tables sit in the lane band, gathered at its centre by
  the placer: confining lane j between banks j and j+4 made timing, size and
  routing worse. The input registers sit beside the stream pins on the west
  edge and the output registers beside the result pins on the east edge.
- The corner banks stand 24 um in from the west and east core edges, and
  the bank gaps are 88, 87 and 48 um. The edge strips hold the drivers of the
  corner banks' outer address pins, and soft blockages keep other logic out of
  them and out of the gaps, whose mouths overflowed in the first global route.
- Every driven SRAM address and mask pin has a ``clkinv_16`` within about
  25 um, fed by a second ``clkinv_16`` and a ``buf_12`` beside it, because the macros' 0.04 ns limit is the top of
  their slew index and no buffer reaches it at ss (a ``buf_16`` gives about
  0.05 ns into the pin). The macro keep-outs are 4 um, so that the driver
  stands close.
- Port 1's pins face the north and south channels, where port 1's capture
  registers and address drivers sit.
- The north band holds the feature and state memories, the feature unit, the
  tracker and the AHB slave under the AHB pins.
- ``clk_cir`` enters mid-south and climbs the lower row's middle gap to
  ``clock_reset``, so all three trees start from the band's centre.
- Power: met1 rails, met4 vertical straps outside the macros, met5 horizontal
  straps over the core reaching the macros' met4 supply pins, and supply pins
  on met5. Signals route on met1 to met4.

RTL freeze
~~~~~~~~~~

The RTL is frozen at commit 904233a, and the outline with it. The die is
3,023.58 by 2,167.84 um (6,554,638 um2) and the core 3,003.34 by 2,146.08 um
(6,445,408 um2), which ``frozen_core`` in ``flow/settings.tcl`` now fixes. The
synthesized netlist fills 47.0% of the core before taps, and the released
layout 49.1% (cells, taps and macros over the core). A later RTL change needs its
reason from a report, a review or a failing test.

Clock budget
~~~~~~~~~~~~

Each clock tree is built from stages that drive one long net each, with at
most two large inputs on it, so that every stage's output edge stays under
about 0.17 ns at ss on the placement estimate. The table gives each segment's
budget at ss without derates, counted from the ``clk_cir`` pin, for a sink of
the ``clk_trk`` gate's tree, which is the latest group.

===================== ================================================ ========
segment               cells                                            budget
===================== ================================================ ========
pin and trunk         ``clkinv_4`` and ``clkinv_16`` at the pin, about  0.40 ns
                      700 um up the middle gap to the band's centre
divider               ``sdfrtp_2`` clock to output, driving its mux     0.75 ns
                      alone (other loads sit behind a ``buf_2``)
root mux              ``mux2_4``                                         0.40 ns
clock gate            ``sdlclkp_4`` driving at most three heads          0.45 ns
head                  ``clkbuf_16`` driving at most seven pairs          0.35 ns
pair                  ``clkinv_4`` and ``clkinv_16``, up to 750 um       0.35 ns
root                  ``clkinv_16`` at 60% of the way to two branches,   0.20 ns
                      and within 150 um of them
branch                ``clkinv_16`` over at most six leaves in 400 um    0.18 ns
leaf                  ``clkbuf_16`` over at most 20 sinks in 200 um      0.30 ns
===================== ================================================ ========

That adds up to 3.38 ns. A root beyond a pair's 750 um gets an even number of
``clkinv_16`` repeaters at 0.18 ns each, and where a bank row lies in the
way, the repeaters run up the bank gap or edge strip between. Lone sinks,
such as a far memory clock pin, hang on their branch without a leaf. The
``clk_cir`` tree has no divider and no gate, so it is 1.2 ns shorter, and the
divided trees without a gate 0.45 ns shorter. Delay cells in front of the
leaves bring every group of sinks to the latest group's mean, and the
``clk_cir`` tree's latest sink to no more than 3.36 ns, which leaves 0.14 ns
of its 3.5 ns limit for the routed wires and the divided clocks 0.5 ns of
their 4.0 ns. Every SRAM clock pin and every register on a path between
related domains then lies within about 0.35 ns at ss, under the clock
report's 0.4 ns target and the 0.5 ns alignment limit.

The clock report (``scripts/clock_report.tcl``) holds every input of the
clock network, from the ports through the dividers, muxes, gates and tree
cells to the clock pins, to 150 ps at tt, which is sign-off's clock-pin
limit, to 210 ps at ss and to 103 ps at ff. The ss and ff limits scale the tt
one by the smallest ratio of corner to tt output slew in the clock cells'
tables (1.40 and 0.685).

Release 1.1
-----------

Release 1.1 adds the read-only ``ID`` register at 0x38 (``interface.rst``),
so that software can tell one release from another. It returns 0x53540100:
the block code 0x5354, base-layer revision 1 and metal revision 0. Release
1.0 stays as it was built, and 1.1 is made as an engineering change on its
routed database, as a production block would be, so that every 1.0 cell
keeps its place and every 1.0 wire that the change does not touch keeps its
shape.

The change
~~~~~~~~~~

The RTL change is small. ``ahb_slave`` maps word 0x0E as read-only, which
moves it out of the unmapped range for reads and gives writes the usual
ERROR, and its read multiplexer returns the block code and the sixteen
revision bits there. Each revision bit comes from a ``conb_1`` tie cell of its
own behind the ``revision_bit`` wrapper, and the parameter picks the HI or the
LO output. A later revision then changes only metal: the bit's net moves from
one output of its tie cell to the other. The register has no flip-flops, so
the clock trees and the scan chains stay as they are.

``ID`` must read correctly from the first cycle after ``hresetn`` ends, but
the AHB registers leave reset two ``hclk`` edges later, through their
synchronizer, and in 1.0 the latched read address ``word_q`` was held at 0
with them. Release 1.1 takes the reset off ``word_q`` alone. A read in those
two cycles then returns the addressed register, which is still at its reset
value, and the six flip-flops keep their cells with the reset pin tied
inactive. Writes in those cycles are still lost, as in 1.0, because
``write_q`` stays in reset.

The frozen RTL, bench, constraints and layout scripts are not edited.
``eco/rtl.patch`` and ``eco/bench.patch`` hold the change and the bench's
new checks, and make applies them to a copy in ``build/eco/src``.

How the change is made
~~~~~~~~~~~~~~~~~~~~~~

No tool computes a functional patch, so we derive it from the netlists.
The patched copy is synthesized with the 1.0 script. ``eco/cones.py`` then
simulates the 1.0 and 1.1 netlists side by side on 65,536 random vectors,
with registers, ports and macros as the common leaves, and lists every
endpoint whose value differs or which reads a new tie cell. An enable
flip-flop's next state is compared as its D behind the enable, and a
register that lost its reset keeps its cell with the reset pin tied. For
1.1 the endpoints are 31: ``hrdata`` bits 0 to 15 (the revision bits), bits
18, 20, 22, 24, 25, 28 and 30 (the ones of the block code), the D inputs of
``hresp`` and ``hreadyout``, and the reset pins of the six ``word_q``
flip-flops. ``write_q`` is not among them, because a write to 0x38 was
refused before and still is. The script writes the 1.1 fan-in cones of
those endpoints. A cone net whose values equal those of a net of the 1.0
layout's own netlist is taken from the layout instead, which reuses 49 nets
and leaves 162 new gates. The layout's netlist is simulated rather than the
synthesized one, because repair can leave a net's name in place while moving
its function (``runs/eco.rst``). The simulation only chooses what to carry,
and the equivalence checks of sign-off prove the result.

The layout stages run on ``build/layout/15_finish.odb``:

=========== ================================================================
stage       what it does
=========== ================================================================
place       creates the tie cells and the new gates, moves each changed
            endpoint to its new cone (an output port keeps its buffer),
            removes the cells left without loads, takes out the fillers,
            adds the spare cells, places the new cells at the mean of what
            they connect to and legalizes them with every 1.0 cell locked,
            repairs the new nets, and puts back every filler that no new
            cell overlaps, under its 1.0 name
route       removes the wires of the nets whose pins changed, routes them
            again globally and in detail, repairs the changed nets on their
            extracted wires and routes what the repair added, with diodes
            where a new wire breaks the antenna rule
finish      the 1.0 finish stage: SRAM pin slews, fill, DRC, final netlist
            and parasitics, then the GDS merge and a simulation of the final
            netlist against the 1.1 netlist, which fails on any endpoint that
            differs (scan outputs aside)
=========== ================================================================

Repair sees only the changed nets, since every 1.0 cell and net is held.
Its slew and capacitance margins are 30% rather than the flow's 10%, because
the new nets are routed around a finished layout and detour more than the
placement estimate expects, and a second repair on the extracted wires of
the route stage catches what the estimate still missed.

Bounds of the change
~~~~~~~~~~~~~~~~~~~~

The 1.1 sign-off configuration holds the layout to bounds derived here.

- Cells moved: none. Every 1.0 cell is locked while new cells are placed.
- Cells added: at most 620. The new cones are at most the 215 gates that
  synthesis gives for the changed endpoints, with 16 revision ties, one tie
  for the reset pins and 336 spares (568), and repair may add about one
  buffer for every four cone cells. Release 1.1 adds 557.
- Cells removed: at most 240. Only cells of the 1.0 cones of the changed
  endpoints can lose every load, which are 202 gates in the 1.0 netlist plus
  the buffers that the 1.0 repair put on them (33). Fillers are not counted.
  Release 1.1 removes 150, and each is named in the configuration's
  ``except`` list.
- Nets routed again: at most 1,000. About 530 nets have a pin that changed,
  and the global router may move as many neighbours out of crowded cells.
  Release 1.1 routes 917 again.
- Utilization: at most 0.1 points over the 1.0 layout's, fill aside. The
  spares take 0.042 points and the cones about 0.01. The floorplan check
  holds the 1.1 layout to this instead of the placement target, because the
  change keeps the 1.0 placement that met that target.

The met5 supply wiring, the pins, the outline, the ports and the clock tree
(cells, places and sinks) are frozen, and sign-off compares them with the
1.0 layout. The spare flip-flops are not clock sinks, and the configuration
names them.

Spare cells
~~~~~~~~~~~

The 1.1 base layers change anyway, so 336 spare cells are added now, and
the next functional change can be made in metal alone. Each of the 28
clusters holds eleven spare gates and a ``conb_1``, whose LO output ties every
spare input (flip-flop data and clock too) and whose HI output holds the
flip-flop's reset inactive. Outputs stay open. The cells are named
``spare_<region>_<kind>_<n>``, are set dont_touch and are created by
``eco/spares.tcl``.

The mix follows what a small fix tends to need: gates of the commonest kinds,
an inverter to flip a value, and now and then a register. Of the 28,232 logic cells of 1.0, AOI and
OAI gates make up 22%, flip-flops 20%, NAND gates 12%, and inverters, NOR, AND
and OR gates 14%. Adders and XOR gates (15%) are left out, because NAND gates
can stand in. Synthesis maps muxes into AO gates, but a spare ``mux2`` makes the
commonest fix in one cell. All 5,626 registers have an asynchronous reset or
set, so the spare flip-flop is a ``dfrtp_1`` rather than a ``dfxtp_1``, and its
reset pin moves from HI to the domain's reset when it is used. The ``buf_4``
drives the longer routes.

========== ============ =========== ====== ======== ======= ===== =====
kind       cell         per cluster lane   receiver tracker ahb   total
========== ============ =========== ====== ======== ======= ===== =====
inverter   ``inv_2``    2           30     12       10      4     56
NAND       ``nand2_2``  2           30     12       10      4     56
NOR        ``nor2_2``   2           30     12       10      4     56
AOI        ``a21oi_2``  1           15     6        5       2     28
OAI        ``o21ai_2``  1           15     6        5       2     28
mux        ``mux2_2``   1           15     6        5       2     28
buffer     ``buf_4``    1           15     6        5       2     28
flip-flop  ``dfrtp_1``  1           15     6        5       2     28
tie        ``conb_1``   1           15     6        5       2     28
all                     12          180    72       60      24    336
========== ============ =========== ====== ======== ======= ===== =====

A region gets one cluster for every 1,000 of its logic cells, rounded, and at
least two. Its extent is the box around the cells whose names begin with its
units' names. The script lays over it the coarsest square grid (in 5 um steps)
in which as many tiles as the region has clusters hold 30 of its cells or more.
The fullest of these tiles get a cluster each, at the region's cell nearest the
centroid of the tile's cells. The reach is the x plus y distance from a logic
cell to the nearest cluster of any region. The receiver's grid is the coarsest,
because its cells lie mostly in the north band west of the feature memory and
partly by the west edge.

========== ============================================ ============ ======== ========== ===================
region     units                                        logic cells  clusters grid pitch reach, all and 95%
========== ============================================ ============ ======== ========== ===================
lane       ``u_combiner``                               15,458       15       313 um     386 and 211 um
receiver   ``u_receiver``                               6,495        6        726 um     515 and 190 um
tracker    ``u_tracker``, ``u_feature_mem``,            4,701        5        553 um     448 and 190 um
           ``u_state_mem``
ahb        ``u_ahb``, ``u_config_rx``, ``u_status_tx``  1,639        2        365 um     232 and 115 um
========== ============================================ ============ ======== ========== ===================

The AHB region counts the new cone cells too, since the spares are placed
after them. The spares take 2,733 um2, or 0.042% of the core. The spare
flip-flops stay out of the scan chains, because their clock is tied off and
they hold nothing to test, and the floorplan and chain checks skip
instances whose names begin with ``spare_`` for that reason alone.

Release 1.2
-----------

Release 1.2 takes transfers in the first two ``hclk`` cycles after
``hresetn`` rises, which 1.0 and 1.1 answered with OKAY while losing every
write (``interface.rst``). It is made in metal alone on the routed 1.1
layout, as a change after the base layers are taped out would be: every
cell, filler and spare keeps its master and place, and only wires and vias
on met1 to met4 change. ``ID`` becomes 0x53540101, metal revision 1.

The change
~~~~~~~~~~

In 1.1 the whole slave leaves reset two ``hclk`` edges after ``hresetn``
rises, through its synchronizer, so an address phase on either edge is never
seen. In 1.2 the seven flip-flops of the address phase and the response
(``write_q``, ``lanes_q``, ``hreadyout``, ``hresp``) take ``hresetn`` itself,
released by ``test_mode`` in scan as the synchronizers are. ``word_q`` has had
no reset since 1.1. With no transfer presented, each of the seven has its
reset value at its D input, so it does not matter at which edge it leaves
reset. That holds whenever the master drives IDLE as ``hresetn`` rises, which
an AHB-Lite master does in reset. The integration notes state it, the
crossing entry of the sign-off configuration gives it as the reason, and the
testbench asserts it at every rise.

The slave then sees the transfer, but the registers are still held. A read
needs nothing more, since the registers show their reset values. A refused
transfer gets the usual two-cycle ERROR. An accepted write must wait, so its
data phase is stretched with ``hreadyout`` low until the registers can take
it:

.. code-block:: text

   waiting      = ~hrst_n & ~hreadyout
   write_next   = (select & hwrite & ~refused) | (write_q & waiting)
   write_q     <= write_next
   hreadyout   <= ~(select & refused) & ~(write_next & ~hrst_n)
   hresp       <= (select & refused) | (hresp & ~hreadyout)

``hrst_n`` is the synchronized reset of the registers, high from the third
edge. A write on the first edge sets ``write_q`` and clears ``hreadyout``,
both stay so through the second edge, the registers take the data on the
third, and the data phase ends on the fourth (two wait states). A write on the second edge gets
one. Each write is performed once, since ``write_q`` drops as the registers
leave reset. Once ``hrst_n`` is high, ``waiting`` is 0 and every next-state
function is that of 1.1, so nothing changes in normal operation. If
``hresetn`` falls again before the third edge, it clears the seven flip-flops
and the registers together and the write is lost with everything else. From
the third edge the write has been performed, and an arm that it started is
cancelled only if the core has not yet accepted it.

Other ways were weighed against the spares. Releasing the registers
themselves one edge earlier would need a second synchronizer and changes
hundreds of reset pins. Predicting the release from the synchronizer's first
stage would save a wait state but reads a flip-flop that may be metastable,
which the crossing rules forbid (only a synchronizer's last stage may feed
logic). The chosen logic needs five gates
and a buffer, all in one spare cluster beside the slave.

``metal/rtl.patch`` holds the RTL change on top of the 1.1 patch, with the
revision parameter and a comment-only change to the constraints' reason for
the reset exceptions. ``metal/bench.patch`` holds the bench's new checks.
Make applies the 1.1 and 1.2 patches in turn to a copy in
``build/metal/src``, and synthesizes it with the frozen script.

How the change is made
~~~~~~~~~~~~~~~~~~~~~~

``eco/cones.py`` compares the 1.1 and 1.2 netlists as for 1.1 and finds ten
changed endpoints: the D inputs of ``write_q`` and ``hreadyout``, the reset
pins of the seven flip-flops, and ``hrdata[0]``. The gates were then mapped
by hand onto the spares of the AHB cluster next to those flip-flops, and
``metal/connections.txt`` lists every pin that moves:

====================== ========================== ==============================================
spare                  function                   inputs
====================== ========================== ==============================================
``spare_ahb_nor2_2``   ``waiting``                ``hrst_n`` (buffer ``rebuffer3504``),
                                                  ``hreadyout``
``spare_ahb_a21oi_1``  ``~write_next``            ``write_q``, ``waiting``, the 1.1 D of
                                                  ``write_q`` (after its hold buffer)
``spare_ahb_inv_2``    ``write_next``             to ``write_q``'s D
``spare_ahb_o21ai_1``  ``~hreadyout`` next        ``~write_next``, ``hrst_n``, the 1.1 D of
                                                  ``hreadyout`` (``~(select & refused)``)
``spare_ahb_inv_3``    ``hreadyout`` next         to ``hreadyout``'s D
``spare_ahb_buf_1``    ``hrst_bus_n``             the ``hresetn | test_mode`` net of the
                                                  ``hclk`` synchronizer, to the seven reset pins
====================== ========================== ==============================================

Bit 0 of ``ID`` moves from the LO to the HI output of its own tie cell. The
stage ``metal/connect.tcl`` runs on the routed 1.1 database
(``build/eco/layout/final.odb``). It applies the list, releasing the
dont_touch of each spare only for its own edits, removes the net left
without pins, takes the wires off the nets whose pins changed, routes them
again globally and in detail on met1 to met4, and stops if any cell differs
from 1.1 in master, place or orientation, or if the router or the antenna
check reports a violation. No repair runs, because no cell may be added. The
1.0 finish stage, the GDS merge and the random-vector check of the final
netlist against the 1.2 netlist follow, as for 1.1.

Bounds of the change
~~~~~~~~~~~~~~~~~~~~

The 1.2 sign-off configuration keeps ``base_layers`` (the same cells in the
same places, fill included), placement, clock tree, pins, outline, ports and
met5, all against the 1.1 layout, with no exception.

- Cells added, removed, resized and moved: none.
- Nets routed again: at most 30. Fourteen nets have a pin that changes: the
  seven new ones (``waiting``, ``write_next``, its complement, the two of
  ``hreadyout``'s next value, ``hrst_bus_n`` and ``revision`` bit 0), the six
  that gain or lose a pin (``hrst_n``'s buffer net, ``hreadyout``,
  ``write_q``, the two old D nets, and the ``hresetn | test_mode`` net), and
  the spare cluster's tie net, which loses nine. The old LO net of bit 0 goes.
  The detailed router may push a few neighbours aside where the new wires
  cross them, and the bound allows as many again.

Spares left
~~~~~~~~~~~

Release 1.2 uses six spares, all in the second AHB cluster. Of the 336, 330
are left:

========== ============ ====== ======== ======= ===== =====
kind       cell         lane   receiver tracker ahb   total
========== ============ ====== ======== ======= ===== =====
inverter   ``inv_2``    30     12       10      2     54
NAND       ``nand2_2``  30     12       10      4     56
NOR        ``nor2_2``   30     12       10      3     55
AOI        ``a21oi_2``  15     6        5       1     27
OAI        ``o21ai_2``  15     6        5       1     27
mux        ``mux2_2``   15     6        5       2     28
buffer     ``buf_4``    15     6        5       1     27
flip-flop  ``dfrtp_1``  15     6        5       2     28
tie        ``conb_1``   15     6        5       2     28
all                     180    72       60      18    330
========== ============ ====== ======== ======= ===== =====

The second AHB cluster keeps two NAND gates, a mux and its flip-flop, and
the first is untouched, so a further fix in the slave still has a full
cluster within about 150 um.

Release 2.0
-----------

Release 2.0 is a new base layer with the function of 1.2 that draws less
power. The receive current counts the clock trees and the memories' clock
pins, and the memory clock pins are the largest item. 2.0 stops each of them
in every cycle in which its port is not used. It is a drop-in replacement for
1.2: the die, core outline, pin shapes and order, ports and port budgets are
those of 1.2, and only ``ID`` (0x53540200, base-layer revision 2, metal
revision 0) tells them apart. Where this section and the clocks section
differ, this section holds for 2.0 and the clocks section for 1.0 to 1.2.

Where the power goes
~~~~~~~~~~~~~~~~~~~~

Sign-off power on the 1.2 layout gives 89.58 mW on the workload
(``runs/power.rst``, an estimate on the SRAMs' typical-only model). The
macros take 66.53 mW of it: the fixed 36 mW of the limits (4 mW for each
512x32, 2 mW for each 256x32) and 30.53 mW from their Liberty view. That view
charges 13.8 pJ on each edge, rising and falling, of a 512x32 port's clock
pin and 9.6 pJ on a 256x32's, whatever ``csb`` is, which accounts for 30.36 mW.
Yet over the workload a bank port is selected in about one cycle in fifteen.

=============================== ========== =========== ============= ==========
clock                           registers  registers   clock network macro pins
                                           (mW)        (mW)          (mW)
=============================== ========== =========== ============= ==========
``clk_cir``                     465        1.98        3.93          19.98
``clk_cir``, ``u_gate_feat``    661        2.42        1.63          0
``clk_rot``                     37         0.07        0.91          9.18
``clk_rot``, ``u_gate_rot``     1,305      0.54        0.32          0
``clk_trk``                     2          0.00        0.16          1.20
``clk_trk``, ``u_gate_trk``     2,760      2.70        2.11          0
``hclk``                        410        0.74        0.44          0
=============================== ========== =========== ============= ==========

The rest is 5.12 mW of combinational logic and the fixed macro figure.

Memory ports
~~~~~~~~~~~~

Each port acts only on a rising clock edge at which its ``csb`` is 0: it
registers ``csb``, address and data on that edge and reads or writes on the
falling edge after it. An edge with ``csb`` at 1 changes nothing, so a gate
whose enable is the inverse of ``csb`` passes exactly the edges that matter.
Every select comes from a register of the port's own clock domain, or through
the COMBINE multiplexer of bank port 0, so the enable is settled early in the
cycle before the edge. The share of cycles is that of the workload.

=================== ======= ============================== ======================== ========
port                clock   accessed                       enable                   share
=================== ======= ============================== ======================== ========
bank b, port 0      clk_cir formatter writes in RECEIVE,   ``~bank_csb0[b]``        6.7%
                            lane reads in COMBINE
bank b, port 1      clk_rot lane reads in COMBINE          ``~p1_csb[b]``           6.6%
feature, port 0     clk_cir preamble and feature writes,   ``~feat_csb0``           28.5%
                            reference reads in RECEIVE
feature, port 1     clk_trk smoother reads                 ``~feat_csb1``           5.0%
state, port 0       clk_trk smoother writes                ``~state_csb0``          6.7%
state, port 1       clk_trk backward-pass reads            ``~state_csb1``          6.7%
=================== ======= ============================== ======================== ========

The gates
~~~~~~~~~

Each of the 20 clock pins has its own ``clock_gate`` (``u_gate_bank0_p0`` to
``u_gate_state_p1``), with ``test_mode`` as its test enable, so that every
gate passes in scan as the unit gates do. The macros' inputs are timed
against the gated clock.

In 1.2 the memory pins hang as lone sinks on branches of the ungated trees,
and the delay that brings those trees up to the gated ones sits in front of
their head buffers and of the lone pins. In 2.0 each memory gate is a group
of its own, like a unit gate. The gates stand 40 um below the roots at the
band centre, behind one buffer per root mux, which keeps each mux's load to
its head and unit gate. Each gate drives a tree of one sink, built like the
others (pair, repeaters where the way is long, root and branch), and the
delay cells that bring its pin to the latest group go behind the gate, where
they toggle only when the port is used. Their goal is one tolerance (0.03 ns)
short of the others, because a lone sink has no leaves to average out a delay
cell's step. The clock budget is otherwise unchanged, and ``clk_cir`` keeps
its 3.36 ns ceiling.

A gate at the centre takes its enable about 2 ns before the macro pin's edge,
which costs the select paths that much. They start at registers and had
3.0 ns or more left at ``clk_cir`` and 16 ns at ``clk_rot`` when placed.

Other clocked logic
~~~~~~~~~~~~~~~~~~~

No other gate is added. Over the workload the block is in RECEIVE 78% of the
time, in COMBINE 13% and in IDLE about 1%. The ungated ``clk_cir`` registers
(stream input, sequencer, formatter, handshake ends) work in every phase, and
a gate outside RECEIVE could save at most a fifth of their 5.9 mW. ``hclk``
costs 1.2 mW in all. The tracker's gate is open outside IDLE, 99% of the
workload, and its 4.8 mW is the largest item left; a finer enable would
change the tracker's control and is left for a later release.

Expected saving
~~~~~~~~~~~~~~~

================================= ============ ===========
change                            1.2 (mW)     2.0 (mW)
================================= ============ ===========
bank clock pins (16)              27.55        1.83
feature memory clock pins (2)     2.00         0.47
state memory clock pins (2)       0.80         0.05
clock network                     9.49         about 9.5
total                             89.58        about 62
================================= ============ ===========

The macro figures scale each pin's 1.2 power by its share of accessed
cycles. The clock network gains 20 gates, two buffers and the trees behind
the gates, which run at the same shares, and loses the lone pins' delay
cells, so its power should stay near 1.2's. The goal of 76.0 mW, 15% below
1.2, leaves room for the estimate.

Layout
~~~~~~

2.0 runs the 1.0 flow from synthesis on the patched copy, with the
floorplan, power grid, macro places and pins of 1.0, which 1.1 and 1.2 kept.
The spares of 1.1 are added at detailed placement in the same clusters per
region (lane 15, receiver 6, tracker 5, AHB 2, 336 cells) by the same grid
rule, and the 16 revision bits keep their own tie cells. ``power/rtl.patch``
and ``power/bench.patch`` hold the change on top of the 1.1 and 1.2 patches,
and make builds the copy in ``build/power/src``.

Release 3.0
-----------

Release 3.0 is the 99.84 MHz speed grade: ``clk_cir`` runs at the chip rate
divided by 5 instead of 6, for a correlator that streams its taps at that
rate. It is a new base layer with the function of 2.0. In a top whose
``clk_cir`` runs at 99.84 MHz it takes the place of 2.0 with the same die,
core outline, pin shapes and order, ports and port budgets in nanoseconds, and
draws about a fifth more current at its supply pins. Only ``ID`` (0x53540300, base-layer revision
3, metal revision 0) tells them apart in software. A 64-block packet combines
in the same 1,024 ``clk_rot`` cycles, 20.5 us instead of 24.6 us. 2.0 stays the
83.2 MHz part, and 3.0 is timed, closed and released at 99.84 MHz; a
separate sign-off run judges its layout at 83.2 MHz against the 83.2 MHz
limits (``runs/fast.rst``). Where this section and the clocks section
differ, this section holds for 3.0.

Clocks and budgets
~~~~~~~~~~~~~~~~~~

============ ============= =================== =============================
clock        period (ns)   setup uncertainty   change from 2.0
============ ============= =================== =============================
``clk_cir``  10.0160       0.3005              2.00 ns shorter
``clk_rot``  20.0321       0.6010              4.01 ns shorter
``clk_trk``  40.0641       1.2019              8.01 ns shorter
``hclk``     26.0417       0.7813              none
scan shift   50.0          1.5                 none
============ ============= =================== =============================

The locked period is a ceiling, so the constraints use 10.0160 ns. The
correlator's and the detector's clock-to-output and wire delays do not shrink
with the clock, so the port budgets keep their nanoseconds and the block
loses the time instead:

================================ ============= ====================================
ports                            budget (ns)   left inside the block at ss (ns)
================================ ============= ====================================
``cir_*``, ``res_ready`` inputs  5.4           10.016 - 0.3005 - 5.4 = 4.32, less setup
``res_*`` outputs                4.8           4.92, less clock-to-output
AHB inputs and outputs           13.0          as in 2.0
scan ports in ``func``           40% of period 4.0064 ns on ``clk_cir``, 10.4167 on ``hclk``
================================ ============= ====================================

Port delays count from the mean ``clk_cir`` arrival at the registers, so the
tree's insertion is not part of the figures above. Inside the block, a path
between two of the core clocks has one ``clk_cir`` period, 10.016 ns, less
the alignment of its two ends, and the lanes take a bank's port 0 data half a
``clk_rot`` period after the read, now 10.016 ns. Paths through the SRAMs are
timed on their typical-only view with twice the cells' derate, so their
slack is an estimate.

Windows now start every 204.8 ``clk_cir`` cycles, well above the shortest
spacing of 160 cycles that the sequencer accepts. The reset lengths still
cover two periods of the slowest clock that each clears: ``rst_n`` (100 ns)
against two ``clk_trk`` periods of 80.1 ns, and ``hresetn`` (two ``hclk``
cycles) against ``hclk`` itself, the slowest of the ``hclk`` registers and the
core ends of the handshakes in ``clk_cir`` that it clears.

Crossing and reset bounds
~~~~~~~~~~~~~~~~~~~~~~~~~

Each bound of the 83.2 MHz constraints was one period of the clock that
receives, and is derived again here from the handshake's edges:

=========================== ========= =============================================
path                        bound     reason
=========================== ========= =============================================
``hclk`` to ``clk_cir``,    10.0 ns   The word and the request leave on one
``clk_rot``, ``clk_trk``              ``hclk`` edge. The core's first synchronizer
                                      stage can take the request at the first
                                      ``clk_cir`` edge after it, the second stage
                                      one edge later, and the snapshot loads on
                                      the edge after that, so the word has two
                                      ``clk_cir`` periods. The bound keeps one,
                                      and leaves the other for the difference in
                                      clock arrival at the two ends and for setup.
``clk_cir``, ``clk_rot``,   26.0 ns   The status word and its request leave on one
``clk_trk`` to ``hclk``               ``clk_cir`` edge, and the word is held until
                                      the bus side has acknowledged. The bus
                                      side's first synchronizer stage can take the
                                      request at the first ``hclk`` edge after it,
                                      and the copy loads two edges later, so the
                                      word has two ``hclk`` periods. The bound
                                      keeps one, as in 2.0, since ``hclk`` is
                                      unchanged.
``rst_n``, ``hresetn`` to   10.0 ns   Assertion must reach every synchronizer
every synchronizer                    within one ``clk_cir`` period, so that every
                                      domain is in reset by the second ``clk_cir``
                                      edge after the pin falls.
=========================== ========= =============================================

Only ``clk_cir`` registers receive from ``hclk`` (179 endpoints in the 3.0
layout) and only ``clk_cir`` registers send to it (96); the divided clocks
have no path to or from ``hclk``, and the bounds name them so that any such
path added later is bounded too. Keeping 12.0 ns at 10.016 ns would still
leave the snapshot inside its two periods, but it breaks the rule that each
bound is the receiving clock's period, and the reset reason outright. Hold
stays false on the same paths, as the receiving side samples only after its
synchronizer.

What breaks first
~~~~~~~~~~~~~~~~~

Two runs at the grade's clocks show which paths the grade breaks
(``runs/fast.rst``). The first times the routed 2.0 layout with the 3.0
constraints; the second synthesizes the 2.0 RTL with the 3.0 constraints and
places it with the 2.0 floorplan and pins.

======================================== ============ ======== =========== ==================
class                                    clocks       2.0 at   2.0 RTL     fix
                                                      3.0 (ns) placed (ns)
======================================== ============ ======== =========== ==================
rotator CORDIC, three iterations a cycle ``clk_trk``  -2.896   met         synthesis
(11 endpoints)                                                             at the grade
lane interpolation, table read to the    ``clk_rot``  -1.506   +1.009      synthesis,
product (77)                                                               repair
configuration snapshot from ``hclk``     crossing     -0.582   met         repair to
(21)                                                                       the 10.0 ns bound
feature unit products (101)              ``clk_cir``  -0.518   +0.694      synthesis
``res_ready`` to the output register     port         +0.002   +0.893      repair
======================================== ============ ======== =========== ==================

The 2.0 netlist was built for 48 ns in ``clk_trk`` and 24 ns in
``clk_rot``, and synthesis builds just fast enough for its clock: the
CORDIC's adders are ripple chains there. Synthesized for 40.064 ns, the same
three iterations a cycle meet with more than 1.5 ns to spare after
placement, and the feature products and the lane interpolation gain more
than 1 ns each, for 3% more cells (29,916 against 28,999) and 1.1% more
logic area (341,980 against 338,366 um2 without the macros). The snapshot crossing in 2.0 is a long wire that the repair left
unbuffered because it met 12.0 ns; under 10.0 ns the repair buffers it.
``res_ready`` reaches 45 enables of the output register, which sit at the
east pins, and passes with its budget as it is (+0.002 ns on the 2.0
layout, +0.154 ns on the first 3.0 layout).

No pipeline stage is added, so every latency is that of 2.0: a tap reaches
the output register at most 9 ``clk_rot`` cycles after its last read, the
backward pass takes one block per 4 ``clk_trk`` cycles, and the CORDIC still
gives a lane-table entry four cycles after its start. A stage would have
needed the matching shift of its valid and, in the lanes, of the credit count
that the scheduler keeps for the output queue (``design_review.rst``).

Clock tree
~~~~~~~~~~

The trees keep 2.0's structure. The divided trees start behind the divider
flip-flop and their root multiplexer, and their gated trees are the largest,
so they set the arrival that every other tree is padded to, about 3.55 ns at
ss. ``clk_cir``'s latest sink is held below its 3.5 ns insertion limit, so
the gap between the two families sets the alignment: 0.479 ns in 2.0, where
the memory buffer's load made the ``clk_rot`` multiplexer 0.04 ns later and
``u_gate_rot``'s output 0.08 ns later. 3.0 aims at the specification's
0.40 ns target, and at no more clock power than 2.0's scaled by the clock.

- The root multiplexers are ``mux2_8``, which takes the head, unit gate and
  memory buffer 0.03 ns sooner than the ``mux2_4``. A ``_4`` divider
  flip-flop is 0.12 ns slower into that load than the ``_2``, so the divider
  keeps the ``_2``.
- The slowest leaves of the divided trees, which set the common arrival, are
  those whose roots lie beyond the pair's reach of 750 um and come through
  two inverting repeaters (0.33 ns). The divided trees alone reach 1,000 um
  without repeaters, with their roots within 350 um of their branches. The
  other trees keep 750 um, since their long nets are the ones nearest the
  slew limit.
- Every tree takes branches of up to eight leaves within 500 um. The 3.0
  placement spreads the ``clk_cir`` registers wider than 2.0's, and with
  six leaves within 400 um their tree took half as many roots again, each
  with a pair and a long wire from the centre.
- ``clk_cir``'s latest sink aims at 3.30 ns at the tree stage, since the
  routed tree came out 0.09 ns later than its estimate.

The run record (release 3.0) gives the three trees that led to these rules
and their figures at ss, tt and ff.

Power
~~~~~

Dynamic power scales with the clock. Of 2.0's 60.63 mW on the workload, the
fixed macro figure is 36 mW and ``hclk``'s registers and tree 1.17 mW, which
do not scale; the rest, 23.46 mW, scales by 1.2 to 28.15 mW. With the grade's
fixed macro figure of 43.2 mW (4.8 mW for each 512x32 and 2.4 mW for each
256x32) that gives about 72.5 mW. The goal of 74.0 mW scales all of 2.0's
24.6 mW above its fixed figure and adds 1.2 mW for stronger cells, so it
leaves 1.5 mW over the estimate. The clock network's 8.40 mW scales to
10.08 mW against the goal of 10.1 mW, a margin of 0.02 mW, so the trees may
not gain delay cells or wire beyond 2.0's share, and the stronger root
multiplexers must be paid for there. These figures rest on the SRAMs'
typical-only model and are estimates. The static drop, 0.04% in 2.0, stays
far inside the 3% limit with the grade's macro figures.

Layout
~~~~~~

3.0 runs the 1.0 flow from synthesis on its patched copy (``fast/``), with
the grade's constraints (``constraints/fast.sdc``), the floorplan, grid and
macro places of 1.0 and the pins of the 1.0 layout, which 2.0 kept. The 1.1
spares are added in the same clusters per region, the 16 revision bits keep
their tie cells and the 20 memory clock gates keep their places below the
roots. ``fast/settings.tcl`` holds the settings in which the grade differs
from the flow's. The sign-off configuration ``signoff/sts_combiner-fast.toml``
holds the grade's locked limits and checks the drop-in with ``[frozen]``
against the 2.0 layout's DEF (pins, pin order, outline and ports).

Bench at the grade's clock
~~~~~~~~~~~~~~~~~~~~~~~~~~

The locked bench runs unchanged at ``+period_ns=10.0160`` but for one
delay. ``reset_ahb`` releases ``hresetn`` half a cycle before the edge that
samples the fifth tap after a hook, by waiting 4.5 ``clk_cir`` periods less
the minimum ``hresetn`` pulse (two ``hclk`` cycles and 10 ps) and 1 ns. At
10.016 ns that wait is -8.0 ns. The sign-off bench's simulator stops on it
with an error, and the project's simulator never releases ``hresetn``, so the
run ends on the watchdog. The 3.0 bench
patch moves the release on by whole cycles to the first such edge that the
pulse can reach (the sixth tap at 10.016 ns), which leaves the 83.2 MHz runs
as they were and removes no check.

Release 4.0
-----------

Release 4.0 is the portrait derivative. A second receiver has a tall slot for
the block in its digital column, with the correlator above it, the first-path
detector below it, the AHB interconnect along its west side and the clock and
test controller to its east. 4.0 keeps the function, ports, port budgets in
nanoseconds, clocks, memories, latencies and throughput of 3.0, and runs at
99.84 MHz (``clk_cir`` at 10.016 ns). Its outline, pin edges, floorplan, power
grid, clock trees and closure are new, built from synthesis, and its divided
clocks come from clock gates on ``clk_cir`` instead of the divider flip-flops
(clock trees, below). ``ID`` reads 0x53540400 (base-layer revision 4), and
``LANES`` stays 4. It is no drop-in for 2.0 or 3.0. 2.0 stays the 83.2 MHz
landscape part and 3.0 the 99.84 MHz one. The same 4.0 layout is also judged
at 83.2 MHz against the 83.2 MHz limits, as 3.0 is. Where this section and the
sections before it differ, this section holds for 4.0.

The layout was found in a series of trials, each run to global route and
judged on its overflow and clock figures (``runs/portrait.rst``). The
figures below are those of trial 30, the committed settings, at the tree
stage and routed to the end, unless the text names another trial. Trial 30
routes clean and meets setup and hold at every corner, but three figures are
still open: the clock-network slew at ss and ff, the clock power goal, and
the port skew of one scan register, which a later change of the stitching
addresses (clock trees, scan chains and power, below).

The slot and its pins
~~~~~~~~~~~~~~~~~~~~~

The slot is the landscape die turned through 90 degrees, with the same area,
the same aspect of 1.4:1 and, with the same netlist, 48% utilization. The
flow's grid makes it 4,669 sites by 1,103 rows, so the core is 2,147.74 by
3,000.16 um (6,443,564 um2) and the die, with margins of 10.12 and 10.88 um,
2,167.98 by 3,021.92 um (6,551,462 um2, 1.39:1). The locked goals bound the
width to 2,160 to 2,168 um, the height to 3,016 to 3,024 um and the area to
6,554,700 um2. The layout fills 47.10% of the core before taps, 47.51% with
them and 48.62% at detailed placement.

Every port group faces its neighbour in the slot. Pins are on met2 along the
north and south edges and on met3 along the west and east edges, as in the
landscape part.

====== ======================== ===============================================
edge   ports (171)              place
====== ======================== ===============================================
north  ``cir_*`` (27)           Over the gap between the bank columns, within
                                160 um of its axis (x = 1,355.86 um). The pins
                                take x = 1,264.3 to 1,372.0 um.
south  ``res_*`` (39)           Over the same gap, within 160 um of its axis.
                                The pins take x = 1,198.1 to 1,355.4 um.
west   AHB-Lite, ``hclk``,      Within the middle 40% of the edge (y = 906.6
       ``hresetn``, ``irq``     to 2,115.3 um). The pins take y = 1,164.5 to
       (85)                     1,507.2 um, level with the slave.
east   ``clk_cir``, ``rst_n``,  ``clk_cir`` at the middle of the edge
       ``test_mode``,           (y = 1,511.30 um, on the met3 track nearest the
       ``scan_en``,             die's axis), the others within 150 um of it
       ``scan_in[7:0]``,        (y = 1,429.7 to 1,503.1 um).
       ``scan_out[7:0]`` (20)
====== ======================== ===============================================

The stream pins sit over the gap because the gap is the passage from both
strips into the bank block, and their registers stand within 50 um of them.
The slave's registers gather in the middle of the west column, and the AHB
pins take the part of their region that faces them. ``clk_cir`` enters on the
middle channel's axis, along which its trunk runs straight to the clock root.
``rst_n``, ``test_mode`` and ``scan_en`` stand beside it because each feeds a
tree of its own that starts near the root: the reset synchronizers, the test
enables of the root multiplexers and clock gates, and the scan enable of
every flip-flop.

Each group keeps a fixed order, so that a top routes each bus to its
neighbour without crossings and the abstract reads as the port list does.
The control pins come first, in name order, then each bus with its bits
ascending: west to east on the north and south edges (``cir_first``,
``cir_last``, ``cir_valid``, ``cir_data[0]`` to ``[23]``; ``res_last``,
``res_ready``, ``res_valid``, ``res_i[0]`` to ``[17]``, ``res_q[0]`` to
``[17]``), and south to north on the west and east edges (``hclk`` first and
``irq`` last; ``rst_n``, ``test_mode``, ``scan_en``, ``scan_in``,
``scan_out``, then ``clk_cir``). The registers behind the pins are placed
after the pins, within 50 um of them, so the order costs no timing. Earlier
trials left the order to the pin placer, which scrambled the bits of each bus.

Floorplan
~~~~~~~~~

The data flow sets the floorplan. The stream comes down from the north edge,
the formatter writes it into the eight banks through port 0, the lanes read
the banks through both ports, and the lane sum sends the result down to the
south edge. The feature unit and the tracker work beside this on the feature
and state memories, and the AHB slave talks to the sequencer.

The memories keep their pin edges. In R0 a bank has port 0 data, mask and
``addr0[1:0]`` on its south edge, port 0 control and address on its west edge
(``clk0`` 41.7 um up), port 1 data on its north edge with ``clk1`` near the
north-east corner, and port 1 control and address on its east edge. MX turns
the data edges over and keeps the control edges. The memories are placed in
R0, MX, MY or R180 only, so no bank can turn its port 0 data towards a
vertical band. The lane bands therefore stay horizontal, and the tall core
takes four bank rows of two with two lane bands and a middle channel:

- The bank block fills the east 1,580 um of the core. Each row has a west
  bank, a gap of 189.80 um and an east bank, which stands 24 um in from the
  east core edge, so that its outer address pins have rows for their drivers.
- From the north the rows are banks 0 and 1 (MX), banks 4 and 5 (MX), banks
  2 and 3 (R0) and banks 6 and 7 (R0). Lane band A lies between the first two
  rows, the middle channel between the second and third, and lane band B
  between the last two. Lane j keeps banks j and j+4.
- Port 1 (``clk1`` and ``dout1``) of every bank faces a band or the channel.
  Banks 0 and 1 turn it to band A, banks 4, 5, 2 and 3 to the channel, and
  banks 6 and 7 to band B. Port 0 of banks 4 and 5 faces band A and of banks
  2 and 3 band B, and port 0 of the outer rows faces the strips.
- The west column, 567.74 um wide, holds the 1 kbyte memories, each 24 um in
  from the west core edge. The feature memory (MX) stands beside the middle
  channel, level with banks 4 and 5, with port 1 facing the channel and port
  0 facing north to the feature unit. The state memory (MX) stands level with
  banks 6 and 7, its port 0 facing north to the smoother.

The first floorplan turned port 0 of every bank to its band. Port 1 then
faced the strips in the outer rows, so the ``clk1`` pins of banks 0, 1, 6
and 7 and their port 1 capture registers lay about 2,400 um from the root.
On that floorplan the ``clk_rot`` tree took 22 roots, 18 repeaters and 4
heads where 3.0's took 7, 0 and 1, and the divided trees' common arrival
came to 3.829 ns (trial 1). Port 1 is on ``clk_rot`` and port 0 on
``clk_cir``, which has room under its insertion limit, so the outer rows were
turned over (trial 2) to bring port 1 in and leave port 0 to the strips.
Turned back, with the root already on the gap's axis, the divided arrival
came out 0.115 ns later (trial 4). The feature memory moved beside the
channel (trial 11) because the smoother reads it and writes the state
memory, and with the feature memory in the north-west corner the tracker
spread between the two memories and set the divided trees' arrival.

The macros' places, from the macro stage:

================== ====== =================== =================== =================================
macro              orient x (um)              y (um)              faces
================== ====== =================== =================== =================================
``u_bank0``        MX     577.86 - 1,260.96   2,461.56 - 2,878.10 port 0 north strip, port 1 band A
``u_bank1``        MX     1,450.76 - 2,133.86 2,461.56 - 2,878.10 port 0 north strip, port 1 band A
``u_bank4``        MX     577.86 - 1,260.96   1,688.76 - 2,105.30 port 0 band A, port 1 channel
``u_bank5``        MX     1,450.76 - 2,133.86 1,688.76 - 2,105.30 port 0 band A, port 1 channel
``u_bank2``        R0     577.86 - 1,260.96   936.66 - 1,353.20   port 0 band B, port 1 channel
``u_bank3``        R0     1,450.76 - 2,133.86 936.66 - 1,353.20   port 0 band B, port 1 channel
``u_bank6``        R0     577.86 - 1,260.96   163.86 - 580.40     port 0 south strip, port 1 band B
``u_bank7``        R0     1,450.76 - 2,133.86 163.86 - 580.40     port 0 south strip, port 1 band B
``u_feature_mem``  MX     34.12 - 513.90      1,694.00 - 2,091.50 port 0 north, port 1 channel
``u_state_mem``    MX     34.12 - 513.90      169.10 - 566.60     port 0 north, port 1 south
================== ====== =================== =================== =================================

The spaces between the rows take the logic that the data flow puts there, as
the placer spread it. The bank rows snap to the 6.9 um routing grid, so the
middle channel's axis (y = 1,520.98 um) lies 10 um above the core's.

================ =================== ============ ===============================================
region           y (um)              height (um)  holds
================ =================== ============ ===============================================
north strip      2,878.10 - 3,011.04 132.94       the stream's input register under its pins,
                                                  the port 0 pins of banks 0 and 1 with their
                                                  drivers
band A           2,105.30 - 2,461.56 356.26       port 1 capture registers of banks 0 and 1,
                                                  port 0 of banks 4 and 5, lane 0 and part of
                                                  lane 1, most of the formatter
middle channel   1,353.20 - 1,688.76 335.56       the clock root and every clock gate, the read
                                                  scheduler, the rest of lane 1, the lane
                                                  tables, the lane sum, port 1 capture
                                                  registers of banks 4, 5, 2 and 3
band B           580.40 - 936.66     356.26       port 0 of banks 2 and 3, port 1 capture
                                                  registers of banks 6 and 7, lanes 2 and 3
south strip      10.88 - 163.86      152.98       the output queue and result register under
                                                  their pins, the port 0 pins of banks 6 and 7
                                                  with their drivers
west column      x = 10.12 - 577.86  width 567.74 the feature unit over the feature memory, the
                                                  AHB slave, configuration receiver, status
                                                  sender and sequencer at the middle, the
                                                  tracker above the state memory
================ =================== ============ ===============================================

The bands, the channel and the strips span the bank block, from x = 577.86 um
to the east core edge. The gaps and the east edge strips carry soft
blockages, so that only buffers and the SRAM pin drivers are placed there.

The lane sum stays in the middle channel, which every lane reaches through a
single bank row, because its path from a lane's result register is 17.7 ns
of adders at ss in a 20.03 ns ``clk_rot`` cycle and had 1.06 ns to spare on
the first placement. The 2,000 um to the south strip would break it. Only the
output queue goes to the south strip, and its word crosses one ``clk_cir``
period with 5.7 ns to spare.

Port 1 capture registers stand within 150 um of their ``dout1`` pins, since
300 um of wire is already ``dout``'s whole 27.6 fF before the register's pin.
Left to the placer, they stood 420 to 760 um from their pins on the first
placement, so the layout moves each one to the band or channel that its
``dout1`` pins face, just outside the macro's keep-out
(``flow/global_place.tcl``, ``macro_capture_pins``). In trial 30 it moved 540
capture registers and their buffers, and the floorplan check holds them to
150 um. The stream registers move to their pins the same way (186 registers
and buffers). Port 0 words of banks 0, 1, 6 and 7 leave the strips through an
inverter that the repair places at each ``dout0`` pin and cross one bank row
to their capture registers in the bands. That wire lies behind the inverter,
so the pin's load stays small, and sign-off's electrical check passes on
trial 30.

Passages
~~~~~~~~

The macros block met1 to met4, so every bus that crosses a bank row takes one
of three passages: the gap between the row's banks, the west side of the row,
or the east edge strip, which is kept for the drivers of the east banks' outer
pins. On the west side, rows 4/5 and 6/7 leave a space of 63.96 um between the
1 kbyte memory and the bank and a strip of 24 um west of the memory, kept
for its drivers, and rows 0/1 and 2/3 open onto the whole west column, whose
own logic shares it. A vertical passage's tracks are those of
met2 (0.46 um pitch) and met4 (0.92 um pitch) across its width. The met4
supply straps take about three tracks each, and the global router keeps back
35% of met2 and 10% of met4. Its met1 and met3 tracks (0.34 and 0.68 um
pitch) run across the passage and carry only the turns into the bands and the
pins.

============== ========== =============== ========== =========================
passage        width (um) met2 / met4     straps     usable tracks
============== ========== =============== ========== =========================
gap            189.80     412 / 206       6          about 440 (268 + 170)
west space     63.96      139 / 69        2          about 150 (90 + 57)
edge strip     24.00      52 / 26         2          about 50, for drivers
west column    567.74     1,234 / 617     22         about 1,300, shared
============== ========== =============== ========== =========================

The turned outer rows change the buses in every passage. Port 0 of banks 0,
1, 6 and 7 now faces the strips, so their words cross the outer rows to the
lanes in the bands, and the formatter in band A writes every row's port 0, so
its write bus runs the whole height of the block. Port 1 words leave their
capture registers in the channel and cross one row to the lanes. The table
counts the nets whose met2 or met4 wires cross the middle of each row in each
passage on the routed layout, against the passage's usable tracks, and names
the main buses among them, each signal traced back through its buffers to the
bus it belongs to.

========= ============ ======= ========== ===============================================
bank row  passage      wires   share of   main buses (signals)
                               tracks
========= ============ ======= ========== ===============================================
0 and 1   west column  50      4%         the formatter's writes (22), bank 0's port 0
                                          words (15) and address (10)
0 and 1   gap          100     23%        the formatter's writes (23), port 0 words of
                                          banks 0 and 1 (28), bank 1's port 0 address
                                          (10), port 1 address (7), scan (24)
0 and 1   east strip   18      36%        bank 1's port 0 words (13), port 1 address (5)
4 and 5   west strip   19      38%        the feature memory's port 0 controls (10),
                                          scan (6)
4 and 5   west space   123     82%        scan (54), the combiner's own logic (29), the
                                          formatter's writes (12), port 0 and port 1
                                          address (11), the feature memory's port 1
                                          controls (4)
4 and 5   gap          158     36%        scan (45), the combiner's own logic and lane
                                          words (51), the formatter's writes (20), port
                                          1 address (9), clock (19)
4 and 5   east strip   5       10%        port 1 address of banks 1 and 5 (2), scan
2 and 3   west column  571     44%        the tracker's and sequencer's own logic
                                          (222), scan (219), clock (16), the
                                          formatter's writes (13)
2 and 3   gap          189     43%        scan (92), the combiner's own logic and lane
                                          words (38), the formatter's writes (21),
                                          clock (16)
2 and 3   east strip   16      32%        scan (10), lane 3's words (5)
6 and 7   west strip   13      26%        the state memory's port 1 data (13)
6 and 7   west space   57      38%        the state memory's port 1 data (19), bank 6's
                                          port 0 words (15), the formatter's writes
                                          (12), port 0 address (9)
6 and 7   gap          158     36%        the result word and credits to the output
                                          queue (79), the formatter's writes (26), port
                                          0 words of banks 6 and 7 (30), port 0 address
                                          (10)
6 and 7   east strip   18      36%        bank 7's port 0 words (13), port 1 address (5)
========= ============ ======= ========== ===============================================

The busiest passage is the west space of banks 4 and 5, about 1.9 wires per
um, because the feature memory's port 1 controls and bank 4's port 0 controls
both face it, and scan and the combiner's logic fill the rest. The gaps
carry at most one wire per um, spread over 189.80 um where the landscape's
first gaps, which overflowed at their mouths, were 70 um wide
(``design_review.rst``, S8). The east strips, meant for drivers, carry the
port 0 words of the east banks of the outer rows as well. The global route of
trial 30 left 53 tracks over on 47 gcell edges, all with free tracks. Of the
46 entries in its congestion report, 22 lie at the south mouth of the west
space of banks 4 and 5 (x = 510 to 580 um, y = 1,690 to 1,711 um), up to three
tracks over, and 22 in the middle channel, where the tightest area (103%)
lies beside the clock gates at the root. The detail router ended with no
violation after the ECO stage.

Power grid
~~~~~~~~~~

The grid keeps the landscape part's rules (``flow/power.tcl``) and its
settings, laid over the new outline. Rails of 0.48 um run on met1 along every
row. Vertical met4 straps, 1.6 um wide at a pitch of 54.28 um for each net,
so that ``vccd1`` and ``vssd1`` alternate every 27.14 um, stop at the macros'
4 um keep-outs. Horizontal met5 straps, 3.2 um wide at 54.4 um for each net,
cross the core and the macros, reach every macro's met4 supply pins through
met4 to met5 vias, and end in supply pins on met5. Signals stay on met1 to
met4.

Turned, the grid has 82 met4 strap positions across the 2,147.74 um width and
110 met5 straps up the 3,000.16 um height. The met5 straps, which the landscape
part ran 3,003 um between the short edges, now run 2,148 um between the long
west and east edges, so a top feeds the supply pins on those two edges. Every
bank is crossed by 15 met5 straps. Sign-off's static IR check reads 0.03% on
each rail (a worst drop of 0.61 mV on ``vccd1`` and 0.62 mV on ``vssd1``)
against the 3% limit and 3.0's 0.036%.

The grid generator leaves 27 met4 to met5 vias out where a met5 strap only
grazes the end of a met4 strap, or of a macro's met4 supply pin: 21 at band
A's north edge (y = 2,457.3 um), 4 at its south edge (y = 2,103.7 um) and 2 at
the foot of the feature memory's supply pins (y = 1,698.8 um). Each of those
met4 pieces meets other met5 straps along its length, and sign-off's grid
check passes.

Clock trees
~~~~~~~~~~~

Every tree starts at one root position. ``clock_reset``'s root multiplexers
and divider gates, the head buffers and the unit and memory clock gates stand
in the middle channel where the bank gap's axis meets the ``clk_cir`` pin's,
at about (1,356, 1,511) um. The ``clk_cir`` trunk runs about 810 um west
along the channel from the pin pair at the east edge, with a relay pair
halfway. From the root the bands are reached up and down the gap without
turning round a bank, and every sink lies across at most two bank rows.
``hclk`` enters beside the slave's 410 registers, and its tree stays the
tool's own as in 3.0. The crossing bounds ignore clock latency, so its
insertion sets no budget.

Divided clocks from clock gates
...............................

In 3.0 each divided root is the divider flip-flop's output through its root
multiplexer. In 4.0 it is ``clk_cir`` through a clock gate (``sdlclkp_4``)
beside the multiplexer (``portrait/clock.patch``). The ``clk_rot`` gate is
enabled by ``~rot_div_q`` and the ``clk_trk`` gate by
``~rot_div_q & ~trk_div_q``. Each enable is 1 exactly in the ``clk_cir`` cycle
before its divider flip-flop rises, so each gate passes the ``clk_cir`` pulse
whose rising edge is the divider's next rise. The divider flip-flops stay and
drive only the enables. The grade's constraints change with the RTL: the
generated clocks on the root multiplexers' outputs take ``-edges {1 2 5}`` for
``clk_rot`` and ``-edges {1 2 9}`` for ``clk_trk``, so that each rises on
every second or fourth rising edge of ``clk_cir`` and falls on the falling
edge after it.

This is the last of the fallbacks that the first clock budget named
(``design_review.rst``, T1), taken only after the trials showed that the trees
could not meet the slew limit and the alignment together with the dividers as
flip-flops. The far sinks lie 1,400 to 2,000 um from the root, and a clock net
over about 700 um passes 210 ps at ss. Reaching them in one stage broke the
slew limit (trials 5, 9, 11 and 13, 250 to 305 ps), and each repeater pair
cost 0.18 ns (trials 12, 19 and 25). The divided trees started 0.95 ns after
``clk_cir``'s, since the divider flip-flop's clock-to-output was 0.77 ns
(trial 25) before the root multiplexer and the unit gate, while ``clk_cir``'s
latest sink is held under its ceiling. Every repeater on a divided path
therefore widened the alignment, and trial 25, routed, had 0.705 ns of
alignment and 239 ps of slew. Through the gates the divided trees start
0.45 ns earlier, and with the same tree rules their arrival fell from 3.791
to 3.294 ns and the alignment from 0.689 to 0.231 ns (trial 28, tree stage).

What the change keeps and what it moves:

- The rising edges and the cycle-level behaviour are 3.0's. Each divided
  clock rises on the same ``clk_cir`` edge as before, a gate's delay after it
  instead of a flip-flop's clock-to-output.
- The high phase of ``clk_rot`` and ``clk_trk`` is now ``clk_cir``'s, 5.008 ns,
  where 3.0's lasted half their own periods (10.016 and 20.032 ns). No
  register acts on a falling edge, but the memory ports do: a port registers
  ``csb``, address and data on the rising edge and reads or writes on the
  falling edge after it. Reads of bank port 1 (``clk_rot``), reads of the
  feature memory's port 1, and the state memory's writes (port 0) and reads
  (port 1), all on ``clk_trk``, now act 5.008 ns after the rising edge. Read
  data then have 15.024 ns to their capture register on ``clk_rot`` (10.016 ns
  in 3.0) and 35.056 ns on ``clk_trk`` (20.032 ns). A write lands earlier in
  its own cycle, and no port pair reads and writes one address in a cycle
  (memory ports, above), so no word changes. The high phase is the one that
  port 0 of every bank and of the feature memory already gets from
  ``clk_cir``, far above the macros' minimum pulse width of 0.978 ns.
- In scan, ``test_mode`` selects the bypass delay cells in the root
  multiplexers as in 3.0, so shift and capture see the same clocks and the
  gates' outputs go unused. The gates' own test enables are tied low.
- In reset, ``rst_cir_n`` holds both divider flip-flops at 0, which holds
  both enables at 1, so the divided roots carry ``clk_cir`` while the core is
  in reset, where 3.0's stayed low. Those edges reach only registers that are
  held: ``rst_rot_n`` and ``rst_trk_n`` assert with ``rst_cir_n``, and the
  memory gates stay shut because every port select on the divided clocks is
  inactive in reset. ``rst_cir_n`` releases just after a ``clk_cir`` edge
  that the gates still pass, so the divided synchronizers see a real edge as
  their clear lifts. The generated clocks have always placed a divided edge
  there, so sign-off's removal check from the ``clk_cir`` synchronizer to the
  divided ones already times it, and on trial 30 every removal check passes
  (+0.221 ns at ff at worst). With removal met, the divided domains leave
  reset on 3.0's edge, and from the divider's first rise on the gates pass
  exactly 3.0's edges.
- The 83.2 MHz configuration takes 2.0's constraints with 4.0's definitions
  of the divided clocks (``func_83.sdc``, which ``portrait/ci.mk`` makes by
  applying the constraints hunk of ``portrait/clock.patch`` to 2.0's
  ``func.sdc`` without fuzz). With 2.0's ``-divide_by 2`` and ``-divide_by
  4`` the timer would put the divided clocks' falling edges at 12.02 and
  24.04 ns, where the gated roots have them at 6.01 ns: paths from a rising
  to a falling edge would get more time than the layout gives, and those
  from a falling to a rising edge less. With ``-edges {1 2 5}`` and ``{1 2
  9}`` both kinds are timed at the layout's edges. On the development layout
  of 98fdf73 the timing checks of that configuration (``--only
  lock,design,clocks,slack,crossings,electrical``) all passed with them,
  setup +2.289 ns at ss and hold +0.170 ns at ff in ``func``, and the
  narrowest memory clock pulse 4.744 ns above its minimum.

The change needs no bench change, since the SRAM models act on the falling
edge and every run exercises the earlier reads and writes. Four checks cover
it:

- The locked bench passed all twelve runs at 10.016 ns on the RTL with the
  gates (trial 28's copy, design 14 of 14 and bench 16 of 16 items), and
  sign-off's bench and gate-level runs pass on trial 30.
- The equivalence check proves the 4.0 RTL equal to 3.0's with the same
  change applied to 3.0's ``clock_reset``, but for the ``ID`` bits, and the
  change must touch
  ``clock_reset.sv`` alone (``make portrait-equivalence``). Against 3.0 as it
  stands, with the root multiplexers kept as boxes, exactly the two divided
  roots' ``clk0`` inputs differ. A run passes only with every compare point
  compared and none undecided.
- A formal proof of the edges (``make portrait-clock-proof``) runs 3.0's and
  4.0's ``clock_reset`` side by side on one ``clk_cir`` and one set of resets
  in ``func``, with the gate as the kit cell's latch model. Once ``rst_n`` has
  been low, ``rst_cir_n`` and the ``clk_cir`` root must be equal, every 4.0
  divided rise must fall on a ``clk_cir`` rise with its root high only while
  ``clk_cir`` is high, and once the divider runs the divided rising edges must
  be 3.0's. Both parts are proved, and its covers are reached. The proof has
  no delays, so the removal at the release is left to sign-off's timing.
- The mutant ``rot_gate_inverted`` (``tests/cases/portrait``) enables the
  ``clk_rot`` gate with ``rot_div_q`` itself, so that ``clk_rot`` rises one
  ``clk_cir`` cycle off 3.0's edges. It passes all twelve bench runs, because
  every crossing among the core clocks is a level held until the slower clock
  samples it, so a simulation without delays gives the same results. In
  silicon it would break timing, since ``clk_rot`` and ``clk_trk`` no longer
  rise together. ``make portrait-check-cases`` requires it to survive the
  bench, so that a bench which starts to catch it shows, and ``make
  portrait-clock-proof-case`` requires the ``clk_rot`` proof to fail on it
  while the ``clk_trk`` proof passes. The edges are therefore the proof's to
  show, not the bench's.

Tree rules
..........

The trees keep 3.0's structure where it still serves: ``mux2_8`` root
multiplexers, leaves of up to 20 sinks within 200 um, branches of up to eight
leaves within 500 um, and repeaters and root pairs of ``clkinv_16``
inverters. These rules changed for the portrait distances, each set in
``portrait/settings.tcl``:

======================== ================ =================== =========================================
rule                     3.0              4.0                 reason
======================== ================ =================== =========================================
repeaters                every 750 um     every 650 um        a clock net over about 700 um passes
                                                              210 ps at ss once routed
divided trees' reach     1,000 um, roots  700 um, roots       the same, for the ``clk_rot`` and
                         within 350 um    within 350 um       ``clk_trk`` gates and the divided heads
roots                    0.6 of the way   halfway to their    the same, for the nets from the root
                         to their         branches            pairs to the roots
                         branches
``clk_cir`` trunk        a pair at the    and a relay pair    the 800 um trunk reached 224 ps at the
                         pin              halfway             root (trial 28)
``clk_cir`` ceiling      3.30 ns on the   3.40 ns on every    ``clk_cir``'s earliest sinks set the
                         latest sink      leaf                alignment, so every leaf rises to the
                                                              ceiling, not only the latest one
heads                    up to seven      up to eight pairs,  the ``clk_rot`` gate drove four heads
                         pairs, 40 um out 20 um out           at 213 ps (trial 29); heads of nine
                                                              pairs reached 210 ps on the estimate
                                                              and 217 ps routed (trial 30); pairs
                                                              90 um out, 221 ps (trial 33)
memory gates' delay      behind the gate  at the memory's     behind the gates they crowded the root,
cells                                     clock pin           and legalizing moved the feature
                                                              memory's ``clk0`` 0.11 ns past the
                                                              ceiling (3.605 ns routed)
divided roots            divider          clock gates on      above
                         flip-flops       ``clk_cir``
======================== ================ =================== =========================================

The development layout (commit 98fdf73, ``make portrait-layout THREADS=8
ROUTE_THREADS=8``) built the ``clk_rot`` gate's tree with 152 leaves, 40
branches, 22 roots, 24 repeaters and 3 heads for 1,305 sinks, the ``clk_trk``
gate's with 146 leaves, 19 branches, 10 roots, 6 repeaters and 2 heads for
2,760 sinks, and ``clk_cir``'s head with 47 leaves, 16 branches, 10 roots, 10
repeaters and 2 heads for 463 sinks. It padded the trees with 517 delay cells
to a target arrival of 3.500 ns, and 43 more after legalizing.

Measured figures
................

The clock report (``scripts/clock_report.tcl``) of the development layout,
on the tree stage's estimate and on the routed layout's extracted wires,
against the targets of the requirements:

=============================== ============== ============== ============== ============== ==============
figure                          limit          tree stage, ss routed, ss     routed, tt     routed, ff
=============================== ============== ============== ============== ============== ==============
``clk_cir`` insertion, latest   3.5 ns         3.398 ns       3.420 ns       1.887 ns       1.276 ns
``clk_rot`` insertion, latest   4.0 ns         3.594 ns       3.557 ns       1.937 ns       1.303 ns
``clk_trk`` insertion, latest   4.0 ns         3.542 ns       3.526 ns       1.921 ns       1.294 ns
skew (``clk_cir``, ``clk_rot``, 0.6 ns         0.185, 0.211,  0.276, 0.233,  0.123, 0.134,  0.086, 0.099,
``clk_trk``)                                   0.198 ns       0.207 ns       0.107 ns       0.081 ns
alignment with every SRAM clock 0.5 ns, and    0.344 ns       0.354 ns       0.168 ns       0.111 ns
pin                             0.40 ns at ss
clock-network slew              210 / 150 /    200 ps         210 ps         130 ps         97 ps
                                103 ps
=============================== ============== ============== ============== ============== ==============

Every figure meets the requirements at every corner, and the alignment at ss
keeps 0.046 ns under the 0.40 ns target. The routed slew at ss sits at the
limit, on the inputs of root pairs near the crowded root. Trial 30 with heads
of nine pairs had reached 217 ps there, and the development layout's earlier
build at 4042682 reached 3.605 ns on the feature memory's ``clk0``. Both are
fixed by the rules above, but the slew keeps no margin (open).

Sign-off's clock check on trial 30 failed on port skew through one register,
since chain 3 ended on ``trk_div_q`` (scan chains, below). It passes on the
development layout.

Scan chains
~~~~~~~~~~~

The chain rules are those of the landscape part. Chains 0 to 6 hold the
``clk_cir``, ``clk_rot`` and ``clk_trk`` flip-flops, balanced within 10%, and
chain 7 the ``hclk`` flip-flops. No chain ends on a synchronizer's first
stage, and the spare flip-flops stay out. With the scan pins on the east edge,
the stitching reads the layout turned through 90 degrees (``scan_end_edge``):
the core flip-flops are cut into seven strips from south to north, one chain
a strip, and each chain snakes westwards and back east, so that both its ends
face the east edge. Chain 7 snakes the same way through the slave in the west
column.

The chains hold 747 flip-flops each (chain 6 748) and chain 7 410. On the
routed layout the farthest core chain end lies about 1,650 um (x plus y) from
its pin (the first flip-flop of chain 1, in lane 2's table at the west
column's edge), and chain 7's ends lie about 2,300 um from theirs. Scan shift
runs at 20 MHz with 40% of the period at the ports, 20 ns. In ``func`` the
last flip-flop of each core chain drives its ``scan_out`` within
10.016 - 4.006 - 0.301 = 5.71 ns, and chain 7's within
26.042 - 10.417 - 0.781 = 14.84 ns, and the routed layout meets both
(timing, below).

A divider flip-flop must neither start nor end a chain. It stands at the
root multiplexers and is clocked off the trunk ahead of every tree, 0.66 ns
at ss where the port registers average 3.21 ns. In trial 30 chain 3 ends on
``trk_div_q``, and sign-off's port skew check reads 2.55 ns at ss against at
most 0.5 ns in ``func`` and 1.5 ns in ``scan``. 3.0's chains did not end
there. The stitching now keeps both divider flip-flops inside a chain
(``flow/scan_stitch.tcl``), and sign-off's clock check passes on the
development layout, port skew included.

Timing at the new distances
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The portrait part moves every bus that the grade's closure counted on. The
first table gives each path class that the new distances touch, with the time
it has, its distance in the layout as built, and its worst slack on the first
placement (trial 1, the first floorplan, placement estimate, ideal clocks,
``scripts/path_classes.tcl`` and the same timer on the named paths). The
first placement had 3.0's dividers, port 0 of every bank facing its band and
the capture registers left to the placer, so its figures are estimates for
the classes, and the routed figures of the development layout below replace
them.

=============================== =================== =================== =========== ==================
path                            time                distance as built   first       verdict
                                                                        placement
=============================== =================== =================== =========== ==================
formatter's writes (``din0``,   one ``clk_cir``     from band A to the  +3.97 to    holds
``addr0``, ``csb0``, ``web0``)  period, 10.016 ns   north strip and,    +4.80 ns
                                                    across three bank
                                                    rows, to the south
                                                    strip
bank select to its memory gate  about 2 ns before   up to 1,500 um to   +3.74 ns    holds
at the root                     the pin's edge      the channel
port 1 data to its capture      from the port's     within 150 um       +7.0 to     holds, with 5.0 ns
register                        falling edge to the                     +8.1 ns     more than 3.0's
                                next ``clk_rot``                        (10.016 ns) dividers gave
                                edge, 15.024 ns
port 1 capture register to the  one ``clk_rot``     at most one bank    +2.27 to    holds
lane's checks and interpolation period, 20.03 ns    row, from the band  +3.56 ns
                                                    or channel that the
                                                    ``dout1`` pins face
port 0 data to its capture      half a ``clk_rot``  across one bank row +2.36 to    holds
register                        period              from the strips for +2.59 ns
                                                    banks 0, 1, 6 and
                                                    7, in the bands for
                                                    the others
band A's words to the lanes and one ``clk_rot``     one bank row to     +1.06 to    holds with the
the lanes' results to the lane  period              the channel         +2.20 ns    sum in the channel
sum
lane sum to the output queue    one ``clk_cir``     about 1,500 um to   +5.67 ns    holds
                                period              the south strip
lane interpolation (table read  one ``clk_rot``     lanes in the bands, -0.10 ns    repair, as in 3.0
to the product)                 period              tables in the                   (-0.20 ns placed)
                                                    channel
configuration snapshot          10.0 ns bound       slave and sequencer +2.26 ns    holds, +0.263 ns
(``hclk`` to ``clk_cir``)                           both in the west                at sign-off
                                                    column                          (below)
``res_ready`` to the output     5.4 ns budget       registers under the +0.94 ns    holds
register                                            group
``cir_*`` inputs                5.4 ns budget       within 50 um        +3.38 ns    holds
``res_*`` outputs               4.8 ns budget       within 50 um        +3.32 ns    holds
=============================== =================== =================== =========== ==================

The routed development layout (commit 98fdf73) replaces these estimates.
The flow's finish stage, on extracted wires with 5% OCV and the grade's
uncertainties, reads:

============ ============ ============ ============ ============ ============ ============
figure       ``func`` ss  ``func`` tt  ``func`` ff  ``scan`` ss  ``scan`` tt  ``scan`` ff
============ ============ ============ ============ ============ ============ ============
setup        +0.339 ns    +2.395 ns    +3.101 ns    +13.398 ns   +21.522 ns   +22.157 ns
hold         +0.631 ns    +0.317 ns    +0.172 ns    +0.632 ns    +0.289 ns    +0.159 ns
============ ============ ============ ============ ============ ============ ============

Every class therefore holds with at least +0.339 ns at ss. The repair stage
found the layout at +0.246 ns at ss on the global route's wires. The worst
SRAM address and mask pin reaches 0.0394 ns at ss (limit 0.04 ns), and the
router ends with no violation after the ECO stage. Sign-off's own timer
gives +0.474 ns of setup and +0.168 ns of hold.

On trial 30, sign-off's tightest path was the configuration snapshot, from
``u_ahb.cfg_data`` into the sequencer's ``snapshot`` register (+0.263 ns),
which had +2.26 ns on the first placement. The slave and the sequencer both
stand in the west column, so the wire is short, but the hold repair put about
4 ns of delay cells on the way into the snapshot register's ``D`` pin. 3.0
read +0.273 ns of setup at ss at sign-off, so the portrait part closes with
at least the grade's margin, and the snapshot is the class to watch.

Each exception of ``constraints/fast.sdc`` whose reason counts distance or
clock edges was worked through again for the new places. None counts a
divided clock's falling edge, so the clock gates move none of them.

=========================== ========= ===============================================
exception                   bound     in 4.0
=========================== ========= ===============================================
``rst_n``, ``hresetn`` to   10.0 ns   holds. The reason counts one ``clk_cir``
every synchronizer                    period, which is unchanged. ``rst_n`` now
                                      enters at the east edge's middle and reaches
                                      the synchronizers in the west column about
                                      2,100 um away, against 1,970 um from 3.0's
                                      south pin, and ``hresetn`` enters beside
                                      them.
``hclk`` to ``clk_cir``,    10.0 ns   holds. The handshake's edges are unchanged
``clk_rot``, ``clk_trk``              (two ``clk_cir`` periods, one kept), and the
                                      wire is shorter.
``clk_cir``, ``clk_rot``,   26.0 ns   holds. Two ``hclk`` periods, one kept, and
``clk_trk`` to ``hclk``               the status sender stands beside the slave.
hold on the crossings and   false     holds. The receiving side samples after its
the resets                            synchronizer, which no distance changes.
=========================== ========= ===============================================

No pipeline stage is added, so every latency is that of 3.0. The RTL differs
from 3.0's in ``ID`` and in the divided roots (``portrait/clock.patch``),
which the trials up to 25 showed the floorplan and the clock trees could not
do without (clock trees, above).

Power
~~~~~

4.0 runs 3.0's workload at 10.016 ns with 3.0's function, so its power
differs from 3.0's by wire and by the clock trees. Sign-off's power run, on
the SRAMs' typical-only model as 3.0's, gives:

=========================== ============ ============ ============ ============
figure                      3.0          4.0, trial   4.0,         goal
                                         30           development
=========================== ============ ============ ============ ============
``power_mw``                72.108       73.827       73.369       74.0
``clock_power_mw``          9.662        10.383       9.971        10.1
=========================== ============ ============ ============ ============

The development layout keeps 0.631 mW under the power goal and 0.129 mW
under the clock power goal. The first floorplan's estimate expected about
0.4 to 0.5 mW more than 3.0 in all and 0.08 to 0.11 mW more in the clock
network, from a trunk 387 um longer with one repeater pair, the strips'
longer clock ways and the formatter's longer write bus. The trees as built
are deeper than that. The ``clk_cir`` trunk takes a relay pair, every tree
takes repeaters every 650 um, and the ``clk_rot`` gate's tree has 22 roots,
24 repeaters and 3 heads where 3.0's had 7, 0 and 1. Trial 30 drew 0.41 mW
more in the clock network than the development layout. It had heads of nine
pairs 40 um out and the memory gates' delay cells behind the gates in the
crowded root. Any change that gives the slew margin must not add clock power
beyond the 0.129 mW left.

Layout
~~~~~~

4.0 runs the flow from synthesis on its patched copy (``portrait/``, the 1.1,
1.2, 2.0 and 3.0 patches, ``portrait/rtl.patch`` for ``ID`` and
``portrait/clock.patch`` for the divided roots), with the grade's constraints
(``constraints/fast.sdc`` with 4.0's generated clocks) and the 99.84 MHz
settings of ``fast/settings.tcl``. ``portrait/settings.tcl`` holds what the
slot changes: the frozen core, the bank rows and their orientations, the bank
block, band and strip sizes, the pin edges, the capture pins, the scan end
edge, the root place and the tree rules. ``portrait/macros.tcl`` and
``portrait/pins.tcl`` find the macros and ports by query and derive every
place from the outline and the macros' sizes. ``flow/global_place.tcl``
moves the stream registers and the port 1 capture registers to their pins.
The 1.1 spares are added in the same clusters per region, the 16 revision
bits keep their tie cells, and the memory clock gates, SRAM pin drivers and
the finish stage are those of 3.0. ``make portrait-place`` builds the layout
through detailed placement, ``make portrait-cts`` and ``make
portrait-groute`` run the trial stages, and ``make portrait-layout`` builds it
to the GDS.

``signoff/sts_combiner-portrait.toml`` judges the layout against the portrait
limits at 99.84 MHz, with the goals of 74.0 mW of power and 10.1 mW in the
clock network on 3.0's workload. ``signoff/sts_combiner-portrait83.toml``
judges the same layout at 83.2 MHz against the 83.2 MHz limits with 2.0's
constraints and goals, as ``sts_combiner-fast83`` does for 3.0.

Bench
~~~~~

The locked bench runs with the 2.0 and 3.0 patches and a 4.0 patch that
changes only the expected ``ID`` (``portrait/bench.patch``), at 10.016 ns and
at 12.0192 ns. The bench and its cases are otherwise those of 3.0, and the
clock gates need no change to them (clock trees, above).

Release 5.0
-----------

Release 5.0 is a new base layer with the function of 2.0 that draws less
power. It stops the clock of three more groups of registers in the cycles in
which they do no work: the 64 lane-table entries, the backward pass with the
rotator, and the write formatter's datapath. It is a drop-in replacement for
2.0 at 83.2 MHz: the die, core outline, pin shapes and order, ports, port
budgets, latencies and throughput are those of 2.0, ``LANES`` stays 4, and
only ``ID`` (0x53540500, base-layer revision 5, metal revision 0) tells them
apart. The 336 spare cells of 1.1 and the 16 revision ties are kept. Where
this section and the sections before it differ, this section holds for 5.0.

Where the power goes
~~~~~~~~~~~~~~~~~~~~

Sign-off power on the 2.0 release layout gives 60.635 mW on the workload,
8.399 mW of it in the clock network (``runs/power.rst``, an estimate on the
SRAMs' typical-only model). The fixed macro power of the limits is 36 mW of
the total, and no design change reaches it. The largest item left is the
tracker's gated clock, open outside IDLE, which is 99% of the workload:

=================================== ========== =========== =========== =======
clock (2.0 release layout)          registers  registers   clock cells total
                                               (mW)        (mW)        (mW)
=================================== ========== =========== =========== =======
``clk_cir``                         465        1.995       3.293       5.288
``clk_cir``, ``u_gate_feat``        661        2.410       1.782       4.192
``clk_rot``, ``u_gate_rot``         1,305      0.544       0.331       0.875
``clk_trk``, ``u_gate_trk``         2,760      2.697       2.072       4.769
``hclk``                            410        0.742       0.428       1.170
=================================== ========== =========== =========== =======

Of the tracker's 2,760 registers, 2,240 are the lane-table entries (64
entries of 35 bits). The rotator writes each entry once per packet, during
the backward pass after ``cir_last``, and the lanes read them
combinationally on ``clk_rot``. So about 80% of the tracker's clocked
registers take an edge 20.8 million times a second to store 64 words per
packet, and each of them carries a hold multiplexer besides.

The gates
~~~~~~~~~

Every new gate is a ``clock_gate`` (``sdlclkp_4``) with ``test_mode`` as its
test enable, so that in scan every register is clocked, as in 2.0. Each
enable is decoded from registers of the gate's own clock domain, or of
``clk_cir`` for the tracker's phase, so it is settled early in the cycle.

========================= =================== ========================================= =========
gate                      clock in            enable                                    registers
========================= =================== ========================================= =========
entry gates (64)          ``clk_trk`` behind  ``lt_we`` and ``lt_lane`` = j and         35 each
                          ``u_gate_backward`` ``lt_index`` = i (block 4i + j)
``u_gate_backward``       ``clk_trk`` root    tracker running (``phase`` not IDLE) and  190
                                              (``restart``, or the backward pass
                                              active or starting, or the CORDIC busy)
``u_gate_format``         ``clk_cir`` root    ``format_open``, or a bank write pending  75
                                              (``bank_wr_csb`` not all ones)
========================= =================== ========================================= =========

The entry gate of lane j, index i is ``u_combiner.g_lane[j].u_table.g_entry[i].u_gate``.

Lane-table entries
   ``lt_we`` is the CORDIC's valid register and ``lt_lane`` and ``lt_index``
   come from the rotator's block register, so each gate passes exactly the
   edge of its entry's write. The entries then lose their hold multiplexers
   and take ``lt_data`` on every edge that reaches them. A gate per lane
   would clock all 16 entries of the lane on each write to it, so it would
   have to keep the multiplexers. The entries keep their asynchronous reset.
   The gates take their clock behind ``u_gate_backward``, which is open in
   every cycle of a write, since ``lt_we`` is the CORDIC's valid register
   and a busy CORDIC opens that gate. Their inputs then toggle only while
   the backward pass works, not on every tracker edge.

Backward pass and rotator
   The backward pass's slot sequence and smoothed state, the rotator's
   delay, block and ``track_done`` registers and the CORDIC change state
   only while the pass is active, in the cycle that starts it (``in_track``,
   ``forward_done`` and not ``finished``), while the CORDIC works on the last
   blocks (stage not 0, or ``valid``), and in the ``restart`` cycle, the tag
   change early in RECEIVE that clears ``active``, ``finished`` and
   ``track_done`` for the next packet. The enable is exactly that set, so a
   closed gate never holds back a change of state. The capture register at
   the state memory's read port stays on the tracker's gated clock, like the
   other registers at memory pins.

Formatter datapath
   The tap stage (``tap_valid``, ``tap_clamped``, ``tap_tag``, ``tap_data``),
   the bank-write word (``bank_wr_csb``, ``write_index``, ``tap_word``) and
   the peak and shift registers do work only in RECEIVE. ``format_open`` is
   a ``clk_cir`` register in the sequencer, set one cycle before RECEIVE and
   cleared one cycle after it. RECEIVE follows an arm in IDLE once the phase
   has settled, so the sequencer knows it two cycles ahead. A re-arm can end
   RECEIVE in the cycle of a take, and the bank write of that tap comes two
   cycles later, so the gate also stays open while a bank write is pending.
   The pin registers, framing state, sequencer, saturation counter and
   handshake ends stay ungated, because they work in every phase: arming from
   IDLE, a window after the Nth, a re-arm during RECEIVE and status after
   ``hresetn``.

The two unit gates stand at the band centre beside the unit gates of 2.0, on
the ``clk_cir`` and ``clk_trk`` roots. The entry gates stand among their
entries' registers in the lane band.

Edges per packet
~~~~~~~~~~~~~~~~

A missing edge loses a write or a change of state, and the bench and the
equivalence find it. A surplus edge changes no output, since every gated
register that keeps its state in 2.0 keeps it in 5.0 as well, and costs only
power. It is found by counting each gate's output edges in the power
workload's activity (``scripts/gate_edges.py``) against the edges that the
gate must pass in functional mode:

============================ =================================================
gate                         rising edges per packet of N blocks
============================ =================================================
entry (j, i)                 one if block 4i + j is below N, else none
``u_gate_backward``          4N + 7: the restart cycle, the cycle that starts
                             the pass, 4N + 2 active cycles (N slots of four
                             beats and the tail slot's first two), and three
                             while the CORDIC finishes block 0
``u_gate_format``            the RECEIVE cycles and one either side of them,
                             and one more where a re-arm ends RECEIVE in the
                             cycle of an STS take
============================ =================================================

The restart edge comes once per RECEIVE span, since the tracker's clock is
stopped in IDLE and two arms in one IDLE span give a single RECEIVE span
(the register test's run has 38 arms in 36 spans). A packet that a re-arm or
an abort ends in RECEIVE passes its restart edge alone. A
preamble take writes no bank, so a re-arm in its cycle adds no formatter edge.

The tracker group keeps 330 registers (the smoother, the multiplier, the
tag and phase samples and the capture register). On the workload (three
packets of 64 blocks) the entry gates are expected to pass 192 edges in all
and the backward gate 789.

Verification
~~~~~~~~~~~~

The locked bench runs with the 1.1, 1.2 and 2.0 bench patches and a 5.0
patch (``gating/bench.patch``). The patch changes the expected ``ID`` and
puts cases that the model writes into ``tests/cases/gating/``
(``model/gen_gating_cases.py``) at the head of the case and backpressure
runs, since sign-off takes at most twelve bench runs and the locked bench
has twelve. The cases start each gated unit from every phase: six packets
back to back at different frequency offsets and block counts, arming from
IDLE after the resets at the start of each case file, four re-arms during
RECEIVE, and windows after the Nth that land in TRACK, COMBINE and IDLE. No
check is removed or weakened. The same runs pass on the routed netlist in
sign-off's gate-level run. A re-arm in the very cycle of a take cannot be
made from a case file, because the bench holds the stream quiet while an arm
crosses; the edge count's rules for it were checked on a scratch copy of the
bench only.

In test mode every new gate is open, as every 2.0 gate is, so scan shift
clocks every register. A capture then loads each entry with ``lt_data``
where 2.0's hold multiplexers kept its word, and the 64 write decodes and
the two unit enables drive nothing that a capture observes. The result
stream has no defined values with ``test_mode`` at 1. Scan shift through all
eight chains is checked on the final netlist.

The equivalence (``make gating-equivalence``) proves the 5.0 RTL equal to
2.0's but for the ``ID`` bits, with each new gate taken as an enable on the
registers behind it and ``test_mode`` and ``scan_en`` held at 0, since in
test mode the entries take ``lt_data`` on every capture edge by design. The
formatter's 75 datapath registers load on every ``clk_cir`` edge in 2.0 and
hold outside RECEIVE in 5.0. No result depends on their stale values: the
feature unit samples the bank word in the first RECEIVE cycle, where 5.0's
word is still the last packet's, but never sums it. So those registers are
proved by a sequential check of the receiver (k-induction, with the feature
products cut and tied where their operands agree) instead of point by
point, and the point-by-point run accepts exactly them and the ``ID`` bits
as different. Mutants of each gate must each fail a named run: an entry
gate enabled by its neighbour's write, the backward gate without
``restart``, the formatter gate closing one cycle early, and a gate per lane
without the hold multiplexers.

Clock trees
~~~~~~~~~~~

The two unit gates get trees like the unit gates of 2.0. The entry groups
change the tree rules. Behind ``u_gate_backward`` an entry group is 35
registers in the lane band, and a tree of its own in the usual form (pair,
root, branch, leaf) would put the gate's delay on top of the backward tree's.
Instead, the entry gates hang on the backward gate's tree in place of its
roots and branches, in groups of up to eight within 300 um, each group on a
pair stage at the gate behind a head of their own, with repeaters where the
way is long. An entry's registers lie across the lane table by bit, over up
to 360 um, so each entry gate drives one buffer over three leaves of up to
twelve registers within 400 um. The entry groups still arrive up to 0.2 ns
after the tracker group. Their paths meet only divided sinks (the rotator,
which writes them, and the lanes, which read them), so they do not set the
common arrival, which would otherwise widen the alignment with ``clk_cir``
past its limit. Where they come early they are padded at their leaves,
behind the gate, where the delay cells toggle only on a write.
``gating/settings.tcl`` holds these rules, and ``runs/gating.rst`` the
trials that led to them.

The entry registers feed the lanes on ``clk_rot``, so they are sinks on paths
between related domains and are held to the alignment limit (0.5 ns at ss
and ff, 2.0 at 0.479 ns) with every other such sink and every SRAM clock pin.

Enables, clock budget and power
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

On the development layout of 1930331 at ss, with the routed wires, the
enables settle with room to spare. The entry gates' decodes start at the
rotator's registers on ``clk_trk`` and keep 40.6 ns at the worst gate. The
backward gate's enable takes the tracker's phase from a ``clk_cir`` register,
as ``u_gate_trk``'s does, and keeps 2.47 ns against 5.85 ns for
``u_gate_trk``. The formatter gate's enable, ``format_open`` and the bank
selects, keeps 6.30 ns.

The clock budget is 2.0's, with the entry groups late by up to 0.2 ns and
out of the common arrival, as above. The routed figures at ss are a
``clk_cir`` insertion of 3.431 ns (limit 3.5), ``clk_rot`` and ``clk_trk``
insertions of 3.564 and 3.787 ns (limit 4.0), the latter an entry register,
a ``clk_trk`` skew of 0.433 ns (limit 0.6), an alignment of 0.467 ns (limit
0.5, 2.0: 0.479) and a clock-network slew of 200 ps (limit 210).

The estimate before the layout was about 4.2 mW below 2.0's 60.6 mW: about
3.6 mW from the entries (their clock pins and tree, less the gates), about
0.35 mW from the backward pass and rotator, and a few tenths from the
formatter. Sign-off power on the development layout gives 56.098 mW, 4.536
mW less than 2.0, and 6.356 mW in the clock network, 2.043 mW less. By
clock, the tracker's gated clock falls from 4.769 to 0.747 mW, with 0.042
mW behind the backward and entry gates, and the ungated ``clk_cir`` from
5.288 to 4.151 mW, with 0.671 mW behind the formatter gate. By unit, the
combiner falls from 3.514 to 1.337 mW and the clock tree from 8.294 to
6.234 mW. ``runs/gating.rst`` gives the tables. These are estimates on the
SRAMs' typical-only model.

Layout
~~~~~~

5.0 runs the 2.0 flow from synthesis on the patched copy (``gating/``, the
1.1, 1.2 and 2.0 patches and ``gating/rtl.patch``), with 2.0's floorplan,
power grid, macro places, pins and constraints, and the 1.1 spares added at
detailed placement. ``signoff/sts_combiner-gating.toml`` judges it against
the 83.2 MHz limits with the 2.0 layout's outline, pins and ports frozen, and
the goals of 57.0 mW of power and 7.5 mW in the clock network on 2.0's
workload at 12.0192 ns.

Release 6.0
-----------

Release 6.0 is a new base layer with the 5.0 design, a drop-in for 2.0 or 5.0
at 83.2 MHz. It mends the arming, status, interrupt and reset rules that the
sections above give, in the bus side, the handshakes, the sequencer and the
formatter. ``ID`` becomes 0x53540600.

The change
~~~~~~~~~~

==================== ==========================================================
unit                 6.0
==================== ==========================================================
``sequencer``        counts error events (a cycle in which a flag is set, the
                     flags of an accepted arm counting from the clear, and a
                     rise of ``CHECK``) in a 4-bit count, and gives ``armed``
                     as a pending start, or a phase other than ``IDLE`` with
                     no abort flag
``sts_combiner``     sends the error-event count in bits [95:92] of the status
                     word
``ahb_slave``        raises ``IRQ_STATUS.ERROR`` when that count differs from
                     the previous copy's, as DONE does with the packet count;
                     takes a copy once the synchronized request has shown on
                     two edges in a row; clears the handshake ends at an
                     ``hclk`` edge while ``hrst_core_n`` is low; loads the
                     snapshot register, which has no reset, with each arm
``clock_reset``      synchronizes ``rst_n`` to ``hclk`` in a plain two-stage
                     synchronizer for ``hrst_core_n``, and gives the core ends
                     of the handshakes no ``hresetn`` reset
``config_receiver``  takes a request once its synchronizer has shown it on two
                     edges in a row
``status_sender``    loads the copy from a flag registered a cycle ahead, which
                     ``rst_n`` can clear but not set; the copy has no reset
``write_formatter``  counts a clamped tap only with the open packet's tag
==================== ==========================================================

The filters on the two requests cost a cycle each: the core takes an arm on
the fourth ``clk_cir`` edge after the write ends, and a status change shows
within 11 ``hclk`` and 7 ``clk_cir`` cycles (14.2 ``hclk`` cycles), against
9 and 6 in 5.0. ``scripts/reset_domains.py`` proves on the RTL that each
reset asserts at once only where it clears every flip-flop that samples what
it clears: it finds eleven such crossings in 5.0 and none in 6.0 (``make
control-reset-domains`` and its bad case on the 5.0 RTL).

Layout
~~~~~~

6.0 runs the 5.0 flow and tree settings from synthesis on the patched copy
(``control/``, the 1.1, 1.2, 2.0 and 5.0 patches and ``control/rtl.patch``).
``signoff/sts_combiner-control.toml`` judges it against the 83.2 MHz limits
with the 2.0 layout's outline, pins and ports frozen, and 5.0's goals of
57.0 mW of power and 7.5 mW in the clock network on 2.0's workload.

Release 6.1
-----------

Release 6.1 is made in metal alone on the routed 6.0 layout, as 1.2 was on
1.1. The AHB end of the status handshake takes a copy only once a handshake
has closed since ``hresetn``, so the copy that the core end holds through
``hresetn`` is acknowledged and dropped (Resets). ``ID`` becomes 0x53540601,
metal revision 1 of the fourth base layer.

The change
~~~~~~~~~~

.. code-block:: text

   status_ack_next = status_req_up & hrst_core_n
   status_ack     <= status_ack_next
   status_closed  <= status_closed | (status_ack & ~status_ack_next)
   status_take     = status_ack_next & ~status_ack & status_closed

``status_closed`` is cleared by the AHB register reset alone and set when the
acknowledge falls, for whatever reason. It stays set through a lone
``rst_n``, and it is set in normal operation, where every next-state function
is that of 6.0, so the status bound and the arm timing are those of 6.0. After
``hresetn`` alone the first copy is taken on the 14th or 15th ``hclk`` edge
after the rise (the 6th in 6.0, where it was the held copy). The first
request is acknowledged on the 6th edge, the core drops it within three
``clk_cir`` cycles, the acknowledge falls on the 10th, and the core's next
copy is taken four to five edges later.

``status/rtl.patch`` holds the RTL change on top of the 6.0 patches, with the
revision parameter, and ``status/bench.patch`` the bench's ``reset_status``
test and the new ``ID``. Make applies them after the 6.0 patches to a copy in
``build/status/src`` and synthesizes it with the frozen script, for the
equivalence of the finished layout.

How the change is made
~~~~~~~~~~~~~~~~~~~~~~

The new logic needs a flip-flop with the AHB register reset, so it goes to
the first AHB spare cluster, about 150 um from the handshake's flip-flops.
``status/connections.txt`` lists every pin that moves:

===================== =============================== ===============================================
spare                 output net                      inputs
===================== =============================== ===============================================
``spare_ahb_inv_0``   ``u_ahb.status_ack_next_n``     ``u_ahb._0430_`` (``status_ack_next``)
``spare_ahb_a21oi_0`` ``u_ahb.status_closed_next_n``  ``_0665_`` (``status_ack``),
                                                      ``u_ahb.status_ack_next_n``,
                                                      ``u_ahb.status_closed``
``spare_ahb_inv_1``   ``u_ahb.status_closed_next``    to the flip-flop's D
``spare_ahb_dfrtp_0`` ``u_ahb.status_closed``         clock ``clknet_leaf_1_hclk_trunk_net`` (the
                                                      nearest ``hclk`` leaf, 25 sinks), reset
                                                      ``net3279`` (the nearest buffer of the AHB
                                                      register reset)
``spare_ahb_mux2_0``  ``u_ahb.status_take_ready``     ``status_ack_next`` when ``status_closed`` is
                                                      1, else the cluster's tie (0), to the take
                                                      gate ``u_ahb._1284_`` in place of
                                                      ``status_ack_next``
===================== =============================== ===============================================

Bit 0 of ``ID`` moves from the LO to the HI output of its own tie cell. The
1.2 stage ``metal/connect.tcl`` applies the list to
``build/control/layout/final.odb``, routes the changed nets again on met1 to
met4, and stops on any changed cell or rule violation. The 6.0 finish stage,
the GDS merge and the random-vector check of the final netlist against the
6.1 netlist follow, with the spare flip-flop taken as ``status_closed``. The
new flip-flop is on no scan chain, as the spares are not.

Bounds of the change
~~~~~~~~~~~~~~~~~~~~

The 6.1 sign-off configuration keeps ``base_layers``, placement, clock tree,
pins, pin order, outline, ports and met5, all against the 6.0 layout. The
clock tree's one exception is the spare flip-flop, its only new sink.

- Cells added, removed, resized and moved: none.
- Nets routed again: at most 20. Twelve nets have a pin that changes: the
  five new ones, the four that gain a pin (``status_ack_next``,
  ``status_ack``, the ``hclk`` leaf and the reset buffer's), bit 0's HI net,
  and the cluster's two tie nets. The old LO net of bit 0 goes, and the
  router may move a few neighbours.

Spares left
~~~~~~~~~~~

The 6.0 layout has the 336 spares of the 1.1 rule in its own places (28
clusters), and 6.1 uses five of the first AHB cluster. The cluster keeps its
two NAND and two NOR gates, the OAI gate, the buffer and the tie, and the
second AHB cluster is untouched, with a flip-flop.
