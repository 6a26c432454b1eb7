sts_combiner interface
======================

The block has a correlator stream in, a result stream out, an AHB-Lite slave
for control and status, and the clock, reset and test pins. Every register
and counter below is what verification checks against; the arithmetic behind
the results is in ``plan.rst``.

Ports
-----

=================== ===== ====== ======== ======================================================
port                dir   width  clock    meaning
=================== ===== ====== ======== ======================================================
``clk_cir``         in    1      --       83.2 MHz stream clock, mid-south
``rst_n``           in    1      async    core reset, active low, at least 100 ns
``test_mode``       in    1      static   1 in scan: dividers bypassed, gates pass, resets off
``scan_en``         in    1      clk_cir  scan shift enable
``scan_in``         in    8      clk_cir  scan chain inputs (chain 7 shifts on ``hclk``)
``scan_out``        out   8      clk_cir  scan chain outputs, 0 until scan is inserted
``cir_valid``       in    1      clk_cir  tap valid
``cir_first``       in    1      clk_cir  tap 0 of a window
``cir_last``        in    1      clk_cir  tap 63 of STS window N-1
``cir_data``        in    24     clk_cir  I in [11:0], Q in [23:12], two's complement
``res_valid``       out   1      clk_cir  result tap valid
``res_ready``       in    1      clk_cir  detector accepts the tap
``res_last``        out   1      clk_cir  result tap 63
``res_i``           out   18     clk_cir  result I, two's complement
``res_q``           out   18     clk_cir  result Q, two's complement
``hclk``            in    1      --       38.4 MHz fabric clock, asynchronous to clk_cir
``hresetn``         in    1      async    AHB reset, active low, at least 2 hclk cycles
``hsel``            in    1      hclk     AHB-Lite slave select
``haddr``           in    8      hclk     byte address
``htrans``          in    2      hclk     transfer type (NONSEQ and SEQ start a transfer)
``hwrite``          in    1      hclk     write
``hsize``           in    3      hclk     0 byte, 1 halfword, 2 word
``hwdata``          in    32     hclk     write data
``hready``          in    1      hclk     previous transfer finished
``hrdata``          out   32     hclk     read data
``hreadyout``       out   1      hclk     slave ready
``hresp``           out   1      hclk     0 OKAY, 1 ERROR (two cycles)
``irq``             out   1      hclk     interrupt, level, active high
=================== ===== ====== ======== ======================================================

Result stream
~~~~~~~~~~~~~

A tap transfers on a rising ``clk_cir`` edge with ``res_valid`` and
``res_ready`` both high. Once ``res_valid`` is high it stays high, with the
same data, until the transfer. The 64 taps of a packet leave in order, tap 0
first, and ``res_last`` is high with tap 63 only. ``res_ready`` may be held low
for any time; no tap is lost or repeated.

AHB-Lite slave
--------------

Transfers are zero-wait-state, but for a write in the first two ``hclk``
cycles after ``hresetn`` rises (below). A transfer to an address that is not in the
map, or a write to a read-only register, gets the two-cycle ERROR response
and changes nothing. Byte and halfword writes update only the addressed byte
lanes (``haddr[1:0]`` and ``hsize``); reads always return the whole word. A
transfer with ``htrans`` IDLE or BUSY, or with ``hsel`` or ``hready`` low,
does nothing.

Registers
~~~~~~~~~

========== ================ ====== =========== ===========================================================
address    name             access reset       fields
========== ================ ====== =========== ===========================================================
0x00       ``CTRL``         RW     0x00000006  [0] ARM: write 1 to arm; reads 1 while an arm is crossing.
                                               [1] IRQ_DONE_EN. [2] IRQ_ERROR_EN.
0x04       ``BLOCKS``       RW     0x00000040  [6:0] N, block count (1 to 64)
0x08       ``START_FREQ``   RW     0x00000000  [25:0] omega_0, 2^-24 turn per block, signed
0x0C       ``PHASE_GAIN``   RW     0x10006000  [15:0] K_p, [31:16] K_i (Q0.16)
0x10       ``TIMING_GAIN``  RW     0x01002000  [15:0] K_t (Q0.16), [31:16] kappa (Q4.12, signed)
0x14       ``BACK_GAIN``    RW     0x80008000  [15:0] G_phi, [31:16] G_omega (Q0.16)
0x18       ``BACK_GAIN_T``  RW     0x00008000  [15:0] G_tau (Q0.16)
0x20       ``STATUS``       RO     0x00000000  [1:0] phase (0 IDLE, 1 RECEIVE, 2 TRACK, 3 COMBINE), [2] armed,
                                               [3] VALID, [7:4] packets completed (mod 16)
0x24       ``ERROR``        RO     0x00000000  error flags of the current or last packet (below)
0x28       ``SATURATION``   RO     0x00000000  [15:0] formatter saturations, [31:16] output saturations
0x2C       ``CHECKS``       RO     0x00000000  [15:0] tap check failures
0x30       ``FREQ_EST``     RO     0x00000000  [25:0] omega_s(0), signed
0x34       ``IRQ_STATUS``   W1C    0x00000000  [0] DONE, [1] ERROR
0x38       ``ID``           RO     0x53540601  [31:16] block code 0x5354, [15:8] base-layer revision,
                                               [7:0] metal revision (release 1.1 and later)
========== ================ ====== =========== ===========================================================

``ID`` tells one release of the block from another. Release 1.0 has no ``ID``
and answers a transfer to 0x38 with ERROR, as for any unmapped address, so
software that reads ERROR there knows it has release 1.0. From release 1.1 a
read returns the value in every phase and while ``rst_n`` holds the core in
reset, and a write of any size gets the two-cycle ERROR response and changes
nothing. Addresses 0x3C and above stay unmapped. The revision fields are
changed only by a new layout: a base-layer change raises bits [15:8] and
clears [7:0], and a metal-only change raises bits [7:0]. Release 1.1 reads
0x53540100, release 1.2, its first metal revision, 0x53540101, release 2.0,
the second base layer, 0x53540200, release 3.0, the 99.84 MHz speed grade,
0x53540300, release 4.0, the portrait derivative of 3.0, 0x53540400, and
release 5.0, the third base layer, 0x53540500, release 6.0, the fourth,
0x53540600, and release 6.1, its first metal revision, 0x53540601. Release 2.0
behaves as 1.2 in every other respect, 3.0 as 2.0 with ``clk_cir`` at 10.016
ns, 4.0 as 3.0 with its pins on other edges of a taller die, and 5.0 as 2.0
with more of its clocks gated. Release 6.0 behaves as 5.0 but for the
interrupt rule, ``STATUS.armed`` through a restart, the formatter saturation
count after a restart, and what each reset does to an arm and to the status,
as this document gives them, and 6.1 behaves as 6.0 but for the status copy
after ``hresetn``. In 6.0 the first copy after ``hresetn`` can be one that the
core loaded before or during that reset, and the next copy then sets
``IRQ_STATUS`` for what changed meanwhile. With ``test_mode`` at 1 the result
stream of 5.0 and later releases carries no defined values, since their
lane-table entries then take every tracker edge. The table gives the 6.1
value.

The AHB registers leave reset through a two-stage synchronizer, so they are
still in reset for the first two ``hclk`` edges after ``hresetn`` rises. The
flip-flops that take the address phase and give the response leave reset with
``hresetn`` itself, so a transfer whose address phase falls on either edge gets
the response and the effect that it gets at any later time:

- a read returns the addressed register, which is its reset value (``ID``
  its value);
- a write to a writable register is performed. ``hreadyout`` stays low
  until the registers have left reset and taken the data, which gives the
  write one or two wait states (two for the first edge, one for the second);
- a write that is refused (read-only or unmapped address, or ``CTRL`` byte 0
  while the core is held in reset, as given below) gets the two-cycle ERROR
  response, and an arm that is accepted proceeds as any other.

This rests on the master driving IDLE while ``hresetn`` is low, as an
AHB-Lite master does in reset (``integration.rst``). Earlier releases behave
differently in that time. Release 1.1 answers every transfer there with OKAY:
a read returns the addressed register, and a write is lost, even one that is
refused at any later time. Release 1.0 does the same, but a read returns the
reset value of ``CTRL`` (0x00000006) whatever the address.

Writing ``CTRL.ARM`` with 1 copies every configuration register into the arm's
snapshot and starts the crossing. The core takes the arm on the fourth
``clk_cir`` edge after the ``hclk`` edge on which the registers take the write
(the edge that ends it, or the edge before for a write held in wait states
after ``hresetn``), and ``CTRL.ARM`` reads 0 again within 10 ``hclk`` cycles
of that edge. While ``CTRL.ARM`` reads 1, a further write of 1 is ignored; the
other bits of ``CTRL`` are written as usual.

From the third ``hclk`` edge after ``rst_n`` falls until the core leaves
reset, any write that covers byte 0 of ``CTRL`` gets an ERROR response and
changes nothing, whatever its data. A write to ``CTRL`` byte 0 whose address
phase falls on the first or second ``hclk`` edge after ``rst_n`` falls is
still performed with OKAY, and the arm that it starts is cancelled. The
response must be chosen in the address phase to keep transfers zero-wait,
before the write data is known, so the slave cannot tell an arm from a write
of 0.

The status registers (0x20 to 0x30) are copies published by the core. They
read 0 with ``STATUS.VALID`` low after either reset until the first copy
arrives, and a change in the core shows in the status registers within 15
``hclk`` cycles. After ``hresetn`` alone the first copy is taken by the 15th
``hclk`` edge after the rise. It shows the core as it is after the release
and sets no ``IRQ_STATUS`` bit. Counters saturate at 0xFFFF.

Error flags
~~~~~~~~~~~

==== ================ =========================================================
bit  flag             set when
==== ================ =========================================================
0    ``SHORT``        a window in RECEIVE lost ``cir_valid`` before tap 63
1    ``FIRST_INSIDE`` ``cir_first`` inside a window in RECEIVE
2    ``LAST_EARLY``   ``cir_last`` anywhere but tap 63 of STS window N-1
3    ``LAST_MISSING`` STS window N-1 ended without ``cir_last``
4    ``SPACING``      window start less than 160 cycles after the previous one
5    ``TIMEOUT``      STS window overdue
6    ``RESTART``      arm accepted in RECEIVE, packet restarted
7    ``REFUSED``      arm refused in TRACK or COMBINE
8    ``CONFIG``       arm refused for a block count outside 1 to 64
9    ``DROPPED``      a window arrived outside RECEIVE and was dropped
10   ``CHECK``        a tap word failed its parity, block or tag check
==== ================ =========================================================

Flags 0 to 5 abort the packet. All flags clear when an arm is accepted, and
the flags set by that arm (``RESTART``) then follow.

Interrupt
~~~~~~~~~

``IRQ_STATUS.DONE`` is set when the completed-packet count in a newly
published status differs from the previous published one, and
``IRQ_STATUS.ERROR`` when the core has set an error flag since the previous
published status. A flag that an accepted arm clears and the new packet sets
again counts as set, even when no copy in between shows it clear. The first
copy after either reset sets neither, and a reset sets neither bit. The
``ERROR`` register shows the current packet's flags, so an arm may already
have cleared the flag that raised the interrupt. ``irq`` is (DONE and
IRQ_DONE_EN) or (ERROR and IRQ_ERROR_EN).

Snapshot fields
---------------

The arm's snapshot, as the core units receive it:

=================== ====== =======================
field               width  register
=================== ====== =======================
``cfg_blocks``      7      ``BLOCKS[6:0]``
``cfg_start_freq``  26     ``START_FREQ[25:0]``
``cfg_kp``          16     ``PHASE_GAIN[15:0]``
``cfg_ki``          16     ``PHASE_GAIN[31:16]``
``cfg_kt``          16     ``TIMING_GAIN[15:0]``
``cfg_coupling``    16     ``TIMING_GAIN[31:16]``
``cfg_gphi``        16     ``BACK_GAIN[15:0]``
``cfg_gomega``      16     ``BACK_GAIN[31:16]``
``cfg_gtau``        16     ``BACK_GAIN_T[15:0]``
=================== ====== =======================

Where requests meet
-------------------

- Two arms: an arm write while ``CTRL.ARM`` reads 1 is ignored, so at most
  one arm crosses at a time.
- Arm against the stream: an arm accepted in RECEIVE restarts the packet;
  windows that arrive in the 4 idle cycles of the restart are dropped.
- Arm against reset: ``rst_n`` cancels a crossing arm at both ends;
  ``hresetn`` cancels it unless the core has already accepted it. An arm is
  either taken whole, with the snapshot that software wrote, or cancelled
  without a flag or a packet (``plan.rst``, Resets).
- Status against reset: a copy already on its way may still arrive after
  ``rst_n`` falls, and the status registers then clear within 3 ``hclk``
  cycles; ``hresetn`` clears them at once.
- Status against a register read: a read returns the last complete copy;
  copies replace all status registers in one ``hclk`` edge.
- ``IRQ_STATUS`` write against a new event in the same cycle: the new event
  wins, and the bit stays set.
- Result tap against ``res_ready``: no order constraint; the tap waits.
