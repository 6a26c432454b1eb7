Window spacing at 160 cycles
============================

The specification accepts a window that starts 160 ``clk_cir`` cycles or
more after the previous window's start, the preamble's included, and flags
``SPACING`` below that. ``write_formatter`` counts ``since_start`` from 1 on
the cycle after a start and flags a start while ``since_start < 160``.

The fault and the bench before the spacing case
-----------------------------------------------

``tests/cases/faults/spacing_at_160.patch`` turns the comparison into
``since_start <= 160``, which flags a start exactly 160 cycles after the
previous one. ``spacing_at_159.patch`` turns it into ``since_start < 159``,
which accepts a start 159 cycles after. The shortest start-to-start spacing
in any case file was 170 cycles between good windows, 150 for ``SPACING``
and 20 for ``FIRST_INSIDE``. Both patches, each on a copy of the 1.0
sources, passed all twelve runs of the 1.0 bench of c716215 in the
simulator (``make sim`` with the copy's files).

The spacing case
----------------

``model/gen_cases.py`` writes ``tests/cases/spacing.case`` (5 packets,
14,780 stream cycles):

- packet 0: N = 64 at +5 ppm with every window start, the preamble's
  included, 160 cycles after the one before; the generator checks the
  spacing, and the model gives all 64 result taps and ``ERROR`` 0;
- packet 1: N = 4 with STS window 2 starting 159 cycles after window 1;
  ``SPACING`` (0x10), no result;
- packet 3: N = 2 with STS window 0 starting 159 cycles after the
  preamble; ``SPACING``, no result;
- packets 2 and 4: a good N = 2 packet after each abort.

The bench takes at most twelve runs and has twelve, so the file joins the
run ``+test=cases +files=framing,arming,spacing`` of ``design.json``, and
``gating/bench.patch`` carries it on as
``+test=cases +files=gating/rearm,framing,arming,spacing`` to 5.0, 6.0 and
6.1. No RTL changed, and no check was removed.

Runs on the development checkout of 666a877:

- ``signoff run ... --only design,bench`` on each of the nine
  configurations (``sts_combiner`` and the ``eco``, ``metal``, ``power``,
  ``fast``, ``portrait``, ``gating``, ``control`` and ``status`` ones):
  twelve runs, each BENCH PASS.
- ``signoff run signoff/sts_combiner.toml --only
  lock,design,bench,coverage,mutants``: lines 99.585% (961 of 965),
  branches 97.588% (445 of 456), mutants 27 of 30 and 18 of 20 (survivors
  9, 30, 31, 90 and 105, as before).
- The same on ``signoff/sts_combiner-status.toml``: lines 99.598%, branches
  97.877%, mutants 29 of 30 and 19 of 20 (survivors 26 and 90, as before).
- On the unchanged RTL packet 0 completes with its 64 taps. On
  ``spacing_at_160`` the run fails: no tap of packet 0 leaves and ``ERROR``
  reads 0x210 (``SPACING`` and then ``DROPPED`` for the windows after the
  abort) where 0 is expected. On ``spacing_at_159`` packets 1 and 3 read
  ``TIMEOUT`` (0x20) where ``SPACING`` (0x10) is expected.

``make ci-faults``
------------------

``make ci-faults`` (in ``make ci``) applies each patch of
``tests/cases/faults`` to a copy of the 1.0 sources and of the 6.1 patched
copy, runs the run named in ``expected.txt`` in the simulator with that
release's macro models, and passes only if the run fails and its log holds
the line's message::

  ci-faults: spacing_at_160 fails +test=cases +files=framing,arming,spacing on 1.0 as it must
  ci-faults: spacing_at_160 fails +test=cases +files=gating/rearm,framing,arming,spacing on 6.1 as it must
  ci-faults: spacing_at_159 fails +test=cases +files=framing,arming,spacing on 1.0 as it must
  ci-faults: spacing_at_159 fails +test=cases +files=gating/rearm,framing,arming,spacing on 6.1 as it must
  ci-faults: all 4 runs fail as they must

It was seen to fail twice on bad lines. With the old runs
(``+test=cases +files=framing,arming`` and its 5.0 form) on all four lines
it reported each run passing and failed. The first ``spacing_at_159``
message expected ``read 00000000``; the runs read ``00000020``, and the
target reported them failing without the message and failed.

Clean sign-off of all nine releases
-----------------------------------

``make -j2 signoff THREADS=8 ROUTE_THREADS=8`` on a clean checkout of
666a877 with an empty build folder rebuilt the nine releases from synthesis
(and 1.1, 1.2 and 6.1 in their ECO and metal stages), ran the nine sign-off
configurations two at a time and every own check on the nine layouts in 234
minutes, with ``.ci/run`` of 79d6054 running beside it for 21 of those
minutes. Every
configuration gave **SIGNOFF PASS** (29 or 30 checks; ``lock`` not
applicable outside the working checkout), its ``record`` check found the
figures within 2% of ``runs/signoff.csv``, and every own check and
``status-check-case`` passed. ``bench`` and ``gatesim`` (every run on the
synthesized and final netlists) passed with the spacing case on all nine.

========= ================= ======================== ===================================
release   lines / branches  mutants (all / control)  final DEF MD5
========= ================= ======================== ===================================
1.0       99.585 / 97.588%  27 of 30 / 18 of 20      f2d182430af721b21e9ac2d74d2e73a6
1.1       99.587 / 97.614%  26 of 30 / 18 of 20      0eb2bca162fdde1a9e5937b8038091b7
1.2       99.585 / 97.603%  27 of 30 / 18 of 20      19efa33201caef2f10ef6ea3f64f22e5
2.0       99.585 / 97.603%  28 of 30 / 18 of 20      c391e306071015265d05af668f4185ce
3.0       99.585 / 97.603%  28 of 30 / 18 of 20      e18b721d41df6b46d18a572daa6fa30b
4.0       99.585 / 97.603%  28 of 30 / 18 of 20      e53928e2e3eb307da5390c4b5b779719
5.0       99.587 / 97.609%  28 of 30 / 18 of 20      e95fc703a3efb4d57b7d864749d7d25f
6.0       99.596 / 97.863%  29 of 30 / 19 of 20      08460bf7888f9be5521893b9ea6e58fb
6.1       99.598 / 97.877%  29 of 30 / 19 of 20      24c6eea5d702744cd1e37c94e51b7995
========= ================= ======================== ===================================

The 1.0, 2.0, 5.0, 6.0 and 6.1 MD5s are those recorded in
``runs/release.rst`` and ``runs/status.rst``, so these five layouts are byte
for byte the earlier builds'. The 1.1, 1.2, 3.0 and 4.0 MD5s had not been
recorded, and are recorded here. Branch coverage rose from 97.4% to 97.6%
in 1.0 to 4.0.

1.1's mutants fell from 27 to 26 of 30: mutant 12 (``operand_b`` of the
track multiplier never reset) survived, where 1.0, 1.2 and 2.0 set it aside
under sign-off's rule for changes that reach only a RAM's idle pins, unused
reads or order of words, or scan mode. ``signoff run signoff/sts_combiner-eco.toml --only mutants`` alone
on the machine gave the same on 666a877, and so did the same run on a
checkout of c716215, the bench before the spacing case. So the survivor
does not come from the spacing case. It is left as sign-off reports it;
the bar is 26 of 30, and the earlier count of 27 for 1.1 came from the
ac29e1e release build, on the machine used then.

6.1 with ``--release``
----------------------

``signoff run signoff/sts_combiner-status.toml --release`` then ran in the
working checkout at 79d6054, with ``build/`` holding that clean build of
666a877 and the 16 rows of ``runs/signoff.csv`` unchanged. It took 33
minutes, and nothing was open::

  PASS  lock         2 of 2 items passed, 0 s
  PASS  bench        16 of 16 items passed, 114 s
  PASS  coverage     3 of 3 items passed, 237 s
  PASS  gatesim      24 of 24 items passed, 321 s
  PASS  frozen       9 of 9 items passed, 337 s
  PASS  mutants      2 of 2 items passed, 434 s
  PASS  rtl          7 of 7 items passed, 991 s
  PASS  lvs          11 of 11 items passed, 1152 s
  PASS  drc          3 of 3 items passed, 1956 s
  PASS  goals        9 of 9 items passed, 0 s
  PASS  record       18 of 18 items passed, 0 s
  figures: ... power_mw=56.363 period_ns=12.019 setup_slack_ns=0.62496 hold_slack_ns=0.1262 ...
  SIGNOFF PASS sts_combiner-status: 31 passed; not applicable: rebuilt, levels, faults

Setup +0.625 ns at ss, hold +0.126 ns at ff, 56.363 mW, coverage 99.598%
and 97.877%, mutants 29 of 30 and 19 of 20 (survivors 26 and 90), and
``rtl`` rests 679 of 17,650 compare points on random simulation, as at
ac29e1e. Power and IR drop are estimates on the SRAMs' typical-only model.
