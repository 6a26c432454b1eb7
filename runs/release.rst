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
