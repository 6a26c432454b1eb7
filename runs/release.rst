Release 1.0 run
===============

``signoff run signoff/sts_combiner.toml --release`` ran in the working
checkout at commit 701b950, with ``build/`` pointing at the build of the clean
checkout of 917c242 in ``runs/signoff_final.rst``. Between those commits only
documents and run records changed, so the netlist, DEF, GDS, constraints,
RTL, bench and configuration that the run read are the release's. It took 29
minutes, and nothing was open::

  PASS  lock         2 of 2 items passed, 0 s
  PASS  record       18 of 18 items passed, 0 s
  figures: ... setup_slack_ns=1.1702 hold_slack_ns=0.16384 ... power_mw=89.568 ...
  SIGNOFF PASS sts_combiner: 30 passed; not applicable: frozen, rebuilt, levels, faults

Compared with the whole run of the clean checkout, ``lock`` now compared the
limits with the locked copy, and ``record`` found every figure within 2% of
``runs/signoff.csv``. The other 28 checks passed again with the same figures.
``frozen``, ``rebuilt``, ``levels`` and ``faults`` have nothing to judge: the
configuration freezes nothing, lists no rebuilt view, has no hardened block
and plants no fault.

The own checks of ``make signoff-own`` ran in the clean checkout's
``make signoff`` and all passed there (``runs/signoff_final.rst``). The
hand-off views of this layout and their read-back are in ``runs/views.rst``.

What the release run does not cover: the SRAMs' timing and power rest on
their typical-only model, so paths through them, power and IR drop are
estimates; ``rtl`` rests 692 of 17,579 compare points on random simulation;
``drc`` leaves density unchecked and the SRAMs' insides to the kit.

Release 1.1 run
===============

``signoff run signoff/sts_combiner-eco.toml --release`` ran in the working
checkout at commit fbaa409, with ``build/`` pointing at the build of the
clean checkout of 8f2ebc4 that ``make signoff SIGNOFF_FLAGS=--record`` made
(``runs/eco.rst``). Between those commits only documents and run records
changed, the 1.1 rows of ``runs/signoff.csv`` among them. It took 26
minutes, and nothing was open::

  PASS  lock         1 of 1 items passed, 0 s
  PASS  frozen       7 of 7 items passed
  PASS  goals        6 of 6 items passed, 0 s
  PASS  record       18 of 18 items passed, 0 s
  figures: ... power_mw=89.583 period_ns=12.019 setup_slack_ns=1.1206 hold_slack_ns=0.16384 ...
  SIGNOFF PASS sts_combiner-eco: 31 passed; not applicable: rebuilt, levels, faults

``lock`` compared the limits that the 1.1 configuration includes with the
locked copy, and ``record`` found every figure within 2% of the 1.1 rows.
The other 29 checks passed again with the figures of the clean run, the
frozen figures included (557 cells added, 150 removed, 0 moved, 917 nets
routed again). ``rebuilt``, ``levels`` and ``faults`` have nothing to judge.
The own checks on both layouts ran in the clean checkout's ``make signoff``
and all passed there.

An earlier candidate, the layout of commit 0280b1e, passed the same way
(clean ``make signoff`` and ``--release`` at 3ae74c4, 31 checks). It was
replaced because a read of ``ID`` in the first cycle after ``hresetn``
returned ``CTRL``'s reset value (``runs/eco.rst``).

The same limits apply as to 1.0: paths through the SRAMs, power and IR drop
are estimates on their typical-only model; ``rtl`` rests 700 of 17,582
compare points on random simulation; ``drc`` leaves density unchecked and
the SRAMs' insides to the kit.

Release 1.2 run
===============

``signoff run signoff/sts_combiner-metal.toml --release`` ran in the working
checkout at commit a45c8ba, with ``build/`` pointing at the build of the
clean checkout of 1175e33 that ``make signoff SIGNOFF_FLAGS=--record`` made
(``runs/metal.rst``). Between those commits only documents and run records
changed, the 1.2 rows of ``runs/signoff.csv`` among them. It took 28
minutes, and nothing was open::

  PASS  lock         1 of 1 items passed, 0 s
  PASS  frozen       7 of 7 items passed, 219 s
  PASS  goals        7 of 7 items passed, 0 s
  PASS  record       18 of 18 items passed, 0 s
  figures: ... power_mw=89.583 period_ns=12.019 setup_slack_ns=1.1198 hold_slack_ns=0.16384 ...
  SIGNOFF PASS sts_combiner-metal: 31 passed; not applicable: rebuilt, levels, faults

``lock`` compared the limits that the 1.2 configuration includes with the
locked copy, and ``record`` found every figure within 2% of the 1.2 rows.
The other 29 checks passed again with the figures of the clean run, the
frozen figures included (0 cells added, removed, resized or moved, 17 nets
routed again). The own checks on the three layouts ran in the clean
checkout's ``make signoff`` and all passed there.

The same limits apply as before: paths through the SRAMs, power and IR drop
are estimates on their typical-only model; ``rtl`` rests 702 of 17,579
compare points on random simulation; ``drc`` leaves density unchecked and
the SRAMs' insides to the kit.

Release 2.0 run
===============

``signoff run signoff/sts_combiner-power.toml --release`` ran in the working
checkout at commit e51d2b0, with ``build/`` pointing at the build of the
clean checkout of c479cfd that ``make signoff SIGNOFF_FLAGS=--record`` made
(``runs/power.rst``). Between those commits only documents and run records
changed, the 2.0 rows of ``runs/signoff.csv`` among them. It took 25
minutes, and nothing was open::

  PASS  lock         2 of 2 items passed, 0 s
  PASS  frozen       4 of 4 items passed, 188 s
  PASS  goals        4 of 4 items passed, 0 s
  PASS  record       18 of 18 items passed, 0 s
  figures: ... power_mw=60.635 period_ns=12.019 setup_slack_ns=1.4876 hold_slack_ns=0.17741 ...
  SIGNOFF PASS sts_combiner-power: 31 passed; not applicable: rebuilt, levels, faults

``lock`` compared the project's copies of the locked files (the bench, its
cases and the 1.1 and 1.2 bench patches among them) and the limits that the
2.0 configuration includes with the locked ones, and ``record`` found every
figure within 2% of the 2.0 rows. The other 29 checks passed again with the
figures of the clean run: the drop-in frozen check against the 1.2 layout
and the goals (60.635 mW against 76.0, 8.399 mW of clock power against
9.486). The own checks on the four layouts ran in the clean checkout's
``make signoff`` and all passed there.

The same limits apply as before: paths through the SRAMs, power and IR drop
are estimates on their typical-only model; ``rtl`` rests 694 of 17,617
compare points on random simulation; ``drc`` leaves density unchecked and the
SRAMs' insides to the kit.


Release 3.0 run
===============

``signoff run signoff/sts_combiner-fast.toml --release`` ran in the working
checkout at commit 4fb7cbd, with ``build/`` pointing at the build of the
clean checkout of ff6d1a8 that ``make signoff SIGNOFF_FLAGS=--record`` made
(``runs/fast.rst``). Between those commits only documents and run records
changed, the 3.0 rows of ``runs/signoff.csv`` among them. It took 26
minutes, and nothing was open::

  PASS  lock         3 of 3 items passed, 0 s
  PASS  frozen       4 of 4 items passed, 205 s
  PASS  goals        4 of 4 items passed, 0 s
  PASS  record       18 of 18 items passed, 0 s
  figures: ... power_mw=72.108 period_ns=10.016 setup_slack_ns=0.27291 hold_slack_ns=0.1648 ...
  SIGNOFF PASS sts_combiner-fast: 31 passed; not applicable: rebuilt, levels, faults

``lock`` compared the project's copies of the locked files, the 2.0 bench
patch and the grade's limits among them, with the locked ones, and
``record`` found every figure within 2% of the 3.0 rows. The other 29 checks
passed again with the figures of the clean run: the drop-in frozen check
against the 2.0 layout and the goals (72.108 mW against 74.0, 9.662 mW of
clock power against 10.1). The own checks on the five layouts ran in the
clean checkout's ``make signoff`` and all passed there.

The same limits apply as for 2.0: paths through the SRAMs, power and IR drop
are estimates on their typical-only model, ``rtl`` rests part of its compare
points on random simulation, and ``drc`` leaves density unchecked and the
SRAMs' insides to the kit.

Release 3.0 at 83.2 MHz
=======================

``make fast-signoff-83 SIGNOFF_FLAGS=--release`` (``signoff run
signoff/sts_combiner-fast83.toml --release``) ran in the working checkout at
commit 079be08, with ``build/`` pointing at the same clean build of ff6d1a8.
That commit adds the configuration, its make target and its recorded rows;
the layout, netlist, RTL and bench that the run read are those of release
3.0. It took 22 minutes, and nothing was open::

  PASS  lock         2 of 2 items passed, 0 s
  PASS  frozen       4 of 4 items passed, 205 s
  PASS  drc          3 of 3 items passed, 1277 s
  PASS  goals        4 of 4 items passed, 0 s
  PASS  record       18 of 18 items passed, 0 s
  figures: ... power_mw=60.353 period_ns=12.019 setup_slack_ns=2.2729 hold_slack_ns=0.1648 ...
  SIGNOFF PASS sts_combiner-fast83: 31 passed; not applicable: rebuilt, levels, faults

``lock`` compared the 83.2 MHz limits with the locked copy, ``record``
found every figure within 2% of the ``sts_combiner-fast83`` rows that the
``--record`` run before it wrote, and the goals passed at 60.353 mW against
2.0's 76.0 and 8.132 mW of clock power against 9.486 (``runs/fast.rst``).
This run is not part of ``make signoff``; the own checks on the 3.0 layout
are those of the release build, whose clock figures do not depend on the
period. The same estimates apply as above.

Release 4.0 run
===============

``signoff run signoff/sts_combiner-portrait.toml --release`` ran in the
working checkout at commit 952d559, with ``build/`` pointing at the build of
the clean checkout of 3ddc7b3 that ``make signoff SIGNOFF_FLAGS=--record``
made (``runs/portrait.rst``, release build). Between those commits only
documents and the 4.0 rows of ``runs/signoff.csv`` changed. It took 21
minutes, and nothing was open::

  PASS  lock         3 of 3 items passed, 0 s
  PASS  slack        42 of 42 items passed, 290 s
  PASS  clocks       28 of 28 items passed, 404 s
  PASS  drc          3 of 3 items passed, 1280 s
  PASS  goals        8 of 8 items passed, 0 s
  PASS  record       18 of 18 items passed, 0 s
  figures: ... power_mw=73.369 period_ns=10.016 setup_slack_ns=0.47409 hold_slack_ns=0.16815 ...
  SIGNOFF PASS sts_combiner-portrait: 30 passed; not applicable: frozen, rebuilt, levels, faults

``lock`` compared the project's copies of the locked files, the portrait
limits among them, with the locked ones, and ``record`` found every figure
within 2% of the 4.0 rows. The other 28 checks passed again with the
figures of the clean run, among them the goals: 73.369 mW against 74.0,
9.971 mW of clock power against 10.1, and the slot's width (2,167.98 um),
height (3,021.92 um) and area (6,551,462 um2). ``frozen`` has nothing to
judge, since 4.0 is a new base layer on a new outline. The own checks on the
six layouts ran in the clean checkout's ``make signoff`` and all passed
there.

The same limits apply as for 3.0: paths through the SRAMs, power and IR drop
are estimates on their typical-only model, ``rtl`` rests 688 of 17,601
compare points on random simulation and compares only with ``scan_en`` and
``test_mode`` at 0, and ``drc`` leaves density unchecked and the SRAMs'
insides to the kit.

Release 4.0 at 83.2 MHz
=======================

``make portrait-signoff-83 SIGNOFF_FLAGS=--record`` ran at commit 952d559 in
a clean checkout on the same build of 3ddc7b3, and wrote the
``sts_combiner-portrait83`` rows (28 checks passing; ``lock`` does not apply
outside the project's folder). Its constraints are 2.0's with 4.0's
definitions of the divided clocks (``func_83.sdc``, commit 0910301), so
that the timer puts their falling edges where the gated roots have them.
``make portrait-signoff-83 SIGNOFF_FLAGS=--release`` then ran in the working
checkout at commit ef52c73, which adds those rows, on the same build. It took
25 minutes, and nothing was open::

  PASS  lock         2 of 2 items passed, 0 s
  PASS  slack        42 of 42 items passed, 113 s
  PASS  drc          3 of 3 items passed, 1450 s
  PASS  goals        4 of 4 items passed, 0 s
  PASS  record       18 of 18 items passed, 0 s
  figures: ... power_mw=61.409 period_ns=12.019 setup_slack_ns=2.2894 hold_slack_ns=0.16815 ...
  SIGNOFF PASS sts_combiner-portrait83: 30 passed; not applicable: frozen, rebuilt, levels, faults

``lock`` compared the 83.2 MHz limits with the locked copy, ``record`` found
every figure within 2% of the rows of the ``--record`` run, and the goals
passed at 61.409 mW against 2.0's 76.0 and 8.397 mW of clock power against
9.486. The worst setup path at ss is a ``scan_in`` input into a scan flop's
``SCD`` in ``func`` (+2.289 ns), and the narrowest memory clock pulse keeps
4.744 ns over its minimum with the divided clocks high for 6.01 ns. This run
is not part of ``make signoff``; the own checks on the 4.0 layout are those
of the release build, whose clock figures do not depend on the period. The
same estimates apply as above.

Release 5.0 run
===============

``make -j2 signoff SIGNOFF_FLAGS=--record THREADS=8 ROUTE_THREADS=8`` on a
clean checkout of 77d5f69, with an empty build folder, rebuilt the seven
releases from synthesis to GDS, ran the seven sign-off configurations (1.0
with 1.1, 1.2 with 2.0, 3.0 with 4.0, then 5.0 alone) and every own check
on the seven layouts in 137 minutes. Each configuration gave **SIGNOFF
PASS** (28 or 29 checks, with ``lock`` and ``record`` not applicable in that
run), every own check passed, and the recorded rows of ``runs/signoff.csv``
came out unchanged. The 1.0 to 4.0 final DEFs are byte for byte those of the
4.0 release build of 3ddc7b3, and the 5.0 final DEF that of the development
build of 1930331 (``runs/gating.rst``).

``signoff run signoff/sts_combiner-gating.toml --release`` then ran in the
working checkout at 77d5f69, with ``build/`` pointing at that build. It took
48 minutes, 49 of them in ``rtl``, and nothing was open::

  PASS  lock         2 of 2 items passed, 0 s
  PASS  slack        42 of 42 items passed, 145 s
  PASS  clocks       28 of 28 items passed, 218 s
  PASS  gatesim      24 of 24 items passed, 219 s
  PASS  power        4 of 4 items passed, 271 s
  PASS  drc          3 of 3 items passed, 1435 s
  PASS  rtl          7 of 7 items passed, 2917 s
  PASS  goals        4 of 4 items passed, 0 s
  PASS  record       18 of 18 items passed, 0 s
  figures: ... power_mw=56.098 period_ns=12.019 setup_slack_ns=0.95772 hold_slack_ns=0.17758 ...
  SIGNOFF PASS sts_combiner-gating: 31 passed; not applicable: rebuilt, levels, faults

``lock`` compared the project's copies of the locked files with the locked
ones, and ``record`` found every figure within 2% of the 5.0 rows. The
other 29 checks passed with the figures of the clean run: setup +0.958 ns
at ss and hold +0.178 ns at ff, the goals at 56.098 mW against 57.0 and
6.356 mW of clock power against 7.5, and ``frozen`` against the 2.0 layout
(outline, pins and ports). Sign-off's mutants left four survivors, of which
two (17 and 26) hold a 5.0 gate enable open (``runs/gating.rst``). The own
checks on the seven layouts ran in the clean checkout's ``make signoff`` and
all passed there, the 5.0 clock report among them (``clk_cir`` insertion
3.431 ns, skew 0.433 ns on ``clk_trk``, alignment 0.467 ns at ss and
0.134 ns at ff, slew 200, 119 and 88 ps) and the edge count (192, 789 and
35,662 edges, each as expected).

The same limits apply as for 2.0: paths through the SRAMs, power and IR drop
are estimates on their typical-only model, ``rtl`` rests 725 of 17,672
compare points on random simulation and compares only with ``scan_en`` and
``test_mode`` at 0, and ``drc`` leaves density unchecked and the SRAMs'
insides to the kit.

Release 6.0 run
===============

``signoff run signoff/sts_combiner-control.toml --release`` ran in the
working checkout at 50ea7f2, with ``build/`` holding the development build:
the 6.0 layout of c80ddbd, the bench of 6a5a46f and the 16 rows that
50ea7f2 committed. It took 33 minutes, and nothing was open::

  PASS  lock         2 of 2 items passed, 0 s
  PASS  bench        16 of 16 items passed, 52 s
  PASS  crossings    7 of 7 items passed, 85 s
  PASS  slack        42 of 42 items passed, 200 s
  PASS  frozen       4 of 4 items passed, 212 s
  PASS  gatesim      24 of 24 items passed, 236 s
  PASS  mutants      2 of 2 items passed, 282 s
  PASS  clocks       28 of 28 items passed, 288 s
  PASS  power        4 of 4 items passed, 294 s
  PASS  lvs          11 of 11 items passed, 747 s
  PASS  rtl          7 of 7 items passed, 1424 s
  PASS  drc          3 of 3 items passed, 1478 s
  PASS  goals        4 of 4 items passed, 0 s
  PASS  record       18 of 18 items passed, 0 s
  figures: ... power_mw=56.366 period_ns=12.019 setup_slack_ns=0.62484 hold_slack_ns=0.1262 ...
  SIGNOFF PASS sts_combiner-control: 31 passed; not applicable: rebuilt, levels, faults

``record`` found every figure as recorded. Setup is +0.625 ns at ss and hold
+0.126 ns at ff (``scan``; +0.172 ns in ``func``), the goals 56.366 mW
against 57.0 and 6.310 mW of clock power against 7.5, and ``frozen`` passes
against the 2.0 layout (outline, pins, pin order and ports). Sign-off's
mutants caught 29 of 30 and 19 of 20; the survivors are 26 (the formatter
gate's write term held open, which the edge count catches) and 90 (the
forward pass's wait state), both also in 5.0. The own checks passed on the
same build (``make control-own``, ``runs/control.rst``), and the views were
written, read back and routed at a top (``make control-views``,
``runs/views.rst``).

The same limits apply as for 5.0: paths through the SRAMs, power and IR drop
are estimates on their typical-only model, ``rtl`` rests 678 of 17,644
compare points on random simulation and compares only with ``scan_en`` and
``test_mode`` at 0, and ``drc`` leaves density unchecked and the SRAMs'
insides to the kit. ba62412 then changed two RTL comments of the 6.0 patch;
its synthesized netlist is byte for byte that of 50ea7f2, so the layout and
every figure stand.

``make -j2 signoff SIGNOFF_FLAGS=--record THREADS=8 ROUTE_THREADS=8`` on a
clean checkout of 50ea7f2, with an empty build folder, then rebuilt the
eight releases from synthesis to GDS, ran the eight sign-off configurations
two at a time (1.0 with 1.1, 1.2 with 2.0, 3.0 with 4.0, 5.0 with 6.0) and
every own check on the eight layouts in 155 minutes. Each configuration gave
**SIGNOFF PASS** (28 or 29 checks, with ``lock`` and ``record`` not
applicable outside the working checkout), every own check passed, and the
recorded rows of ``runs/signoff.csv`` came out unchanged. The 6.0 final DEF
is byte for byte the development build's (MD5 08460bf7888f9be5521893b9ea6e58fb),
and the 1.0, 2.0 and 5.0 final DEFs those built earlier in the session
(f2d182430af721b21e9ac2d74d2e73a6, c391e306071015265d05af668f4185ce and
e95fc703a3efb4d57b7d864749d7d25f).

Release 6.1 run
===============

``signoff run signoff/sts_combiner-status.toml --release`` ran in the
working checkout at ac29e1e, with ``build/`` holding the development build:
the 6.1 layout of 73a2af0 on the 6.0 layout of c80ddbd, and the 16 rows that
ac29e1e committed. It took 20 minutes, and nothing was open::

  PASS  lock         2 of 2 items passed, 0 s
  PASS  crossings    7 of 7 items passed, 66 s
  PASS  bench        16 of 16 items passed, 70 s
  PASS  frozen       9 of 9 items passed, 202 s
  PASS  gatesim      24 of 24 items passed, 246 s
  PASS  mutants      2 of 2 items passed, 319 s
  PASS  power        4 of 4 items passed, 346 s
  PASS  lvs          11 of 11 items passed, 628 s
  PASS  rtl          7 of 7 items passed, 776 s
  PASS  drc          3 of 3 items passed, 1194 s
  PASS  goals        9 of 9 items passed, 0 s
  PASS  record       18 of 18 items passed, 0 s
  figures: ... power_mw=56.363 period_ns=12.019 setup_slack_ns=0.62496 hold_slack_ns=0.1262 ...
  SIGNOFF PASS sts_combiner-status: 31 passed; not applicable: rebuilt, levels, faults

``record`` found every figure as recorded. Setup is +0.625 ns at ss and hold
+0.126 ns at ff (``scan``; +0.172 ns in ``func``), the goals 56.363 mW
against 57.0, 6.309 mW of clock power against 7.5, no cell added, removed,
resized or moved and 14 nets that differ from 6.0 against 20, and
``frozen`` passes against the 6.0 layout (base layers, placement, clock
tree with the spare flip-flop as its one listed sink, pins, pin order,
outline, ports and met5). Sign-off's mutants caught 29 of 30 and 19 of 20,
with 26 and 90 surviving as in 6.0. The own checks passed on the same build
(``make status-own``, ``runs/status.rst``), and the views were written,
read back and routed at a top (``make status-views``, ``runs/views.rst``).
The clean ``make -j2 signoff SIGNOFF_FLAGS=--record`` of ac29e1e (154
minutes) rebuilt the nine releases, gave **SIGNOFF PASS** on all nine
configurations with the rows unchanged, passed every own check, and made
the 6.1 final DEF byte for byte the development build's (``runs/releases.rst``).
The same limits apply as for 6.0: paths through the SRAMs, power and IR drop
are estimates on their typical-only model, ``rtl`` rests 679 of 17,650
compare points on random simulation and compares only with ``scan_en`` and
``test_mode`` at 0, and ``drc`` leaves density unchecked and the SRAMs'
insides to the kit.

The bench then gained the ``spacing`` case (666a877). The clean ``make -j2
signoff THREADS=8 ROUTE_THREADS=8`` of 666a877 (234 minutes) gave **SIGNOFF
PASS** on all nine configurations with every own check passing and the 6.1
final DEF unchanged, and ``--release`` of the 6.1 configuration at 79d6054 on
that build gave **SIGNOFF PASS** with 31 checks and nothing open, in 33
minutes (``runs/spacing.rst``).
