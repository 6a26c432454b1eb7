SRAM address and mask pins at the kit's 0.04 ns
===============================================

The macros' Liberty sets 0.04 ns on every address and mask pin. The flow used
to repair against a copy with 0.08 ns, and sign-off listed the pins as macro
pins whose limit no cell meets. That reason was wrong. At ss a ``clkinv_16``
gives 0.031 ns rise and 0.030 ns fall into 10.7 fF from a 0.079 ns input edge,
where a ``buf_16`` gives 0.051 ns, so an inverter close to the pin with a
sharp input meets the limit. The limit matters, because 0.04 ns is the top of
the slew index of the macro's setup and hold tables. The layout of commit
06317f5 had a ``buf_12`` beside each pin (worst 0.066 ns on the inner pins), so
every one of the 176 driven pins was over 0.04 ns, and 22 pins on the corner
banks' outer sides were over 0.08 ns (worst 0.124 ns), since those banks stood
flush with the core edge and their nearest row was 90 to 227 um away.

Fix
---

- The corner banks stand 24 um in from the west and east core edges. The width
  came from the bank gaps, now 88, 87 and 48 um in place of 105, 111 and 55 um,
  and soft blockages keep the strips free for the drivers.
- The repair stage places a ``clkinv_16`` beside every driven pin first, and
  fixes it there, then a second ``clkinv_16`` and a ``buf_12`` in front of it.
  An inverter passes a slow input edge on, so the buffer is there to give the
  pair the same input edge whatever drives it. All three cells and their nets
  are held, since in an earlier trial the ECO stage's timing repair put a
  ``buf_2`` between the buffer's place and the first inverter and took that
  pin to 0.045 ns.
- Pins on a top or bottom edge that stand closer than a driver is wide take
  alternate rows, and the macro keep-outs went from 8 to 4 um.
- The finish stage reads the slew of every driven pin at ss, tt and ff on the
  extracted wires, and ``make layout-sram-pins`` fails unless all three
  corners show no pin over 0.04 ns. ``make layout-sram-pins-case`` runs the
  same test on a trial record with two pins over at ss
  (``tests/cases/sram_pins/over_at_ss.txt``), which fails as it must::

    layout-sram-pins: pins over the limit, or no figure, at ss
    layout-sram-pins-case: the record with pins over fails as it must

- The SDC comments and the sign-off configuration no longer claim that no
  cell meets the limit. The layout still reads the 0.08 ns copy, because
  design repair cannot reach 0.04 ns with buffers and stops on it at ss, but
  the pins themselves are held to 0.04 ns by the finish stage and, with the
  ``[[timing.macro_pin]]`` entry gone, by sign-off's electrical check.

Trials
------

Each trial is a complete layout from the same netlist, read at the finish
stage on its own extracted wires. The worst slew is at ss.

======================================================= ========= ============
trial                                                   worst ss  pins over
======================================================= ========= ============
06317f5, ``buf_12`` beside each pin (against 0.04 ns)   0.124 ns  176
edge strips, inverter pairs, 8 um keep-outs             0.0407 ns 2
neighbours on alternate rows                            0.0426 ns 1
4 um keep-outs                                          0.0390 ns 0
new clock tree, feed buffer only on slow inputs         0.0450 ns 4
same, after the ECO stage's repair                      0.0450 ns 2
``buf_12`` feed on every pair, all held                 0.0398 ns 0
drivers placed and fixed before their feeds, 917c242    0.0388 ns 0
======================================================= ========= ============

With every input edge sharp (0.057 ns at each driver's input), the slew at
the pin follows the driver's distance from it: 0.038 ns at 20 um and 0.040 ns
at 28 um. The last step lets the drivers take the nearest sites before any
other new cell.

Sign-off's electrical check was run once on the fifth trial's layout with the
``[[timing.macro_pin]]`` entry taken out. It found the same four pins as the
finish stage, within 0.001 ns::

  fail slew/func/ss_100C_1v60: 4 pins over; worst u_bank2.u_macro/addr0[0] 0.04439 ns (at most 0.04)

On the release layout of commit 917c242 the finish stage gives::

  finish: 176 SRAM address and mask pins at ss, worst slew 0.0388 ns, 0 over 0.04 ns
  finish: 176 SRAM address and mask pins at tt, worst slew 0.0254 ns, 0 over 0.04 ns
  finish: 176 SRAM address and mask pins at ff, worst slew 0.0193 ns, 0 over 0.04 ns

and sign-off's electrical check, now without the ``[[timing.macro_pin]]``
entry, passes 19 of 19 items (``runs/signoff_final.rst``). The worst pin keeps
only 0.0012 ns of the limit, and the drivers still stand up to 29 um from
their pins where several pins share one edge.
