GDS merge and the first whole sign-off run
==========================================

The first whole sign-off run stopped its LVS at the comparison of cells::

  fail gds/cells: 1492 cells differ between the GDS and the database:
  sky130_fd_sc_hd__conb_1 has no layout in the GDS, sky130_fd_sc_hd__inv_2 has
  no layout in the GDS, sky130_fd_sc_hd__nand2_2 has no layout in the GDS, ...

The merge script reads the whole cell library into the layout and then removes
the library cells that the design does not use. It removed them with their
children, and some unused cells hold used ones, so four cell layouts and all of
their instances went with them (534 cells in the GDS against 538 now). The
script checked for empty cells before that removal, so it did not see the
loss. Unused cells are now pruned, which keeps every child that is still used,
and the check runs afterwards. A merge without the SRAM GDS still stops with
``merge_gds: no layout for 2 cells``.

We stopped that run during DRC, since DRC and LVS read the faulty GDS, and
started it again on the same database with the mended GDS. The other checks of
the stopped run are kept below for comparison.

=============== ======================== ==================================
check           first run                second run
=============== ======================== ==================================
lvs             FAIL, cells differ       PASS, 11 of 11
drc             stopped                  PASS, 0 markers
slack           PASS, setup 1.247 ns     PASS, setup 1.247 ns, hold 0.164 ns
clocks          FAIL, tt clock-pin slew  FAIL, the same 476 ps
                476 ps (limit 150)
routing         PASS                     PASS, 0 router violations
=============== ======================== ==================================

The second run (``build/signoff/full/report.json``) failed four checks that
the layout stages do not own: ``structure`` (``htrans[0]`` is never read),
``crossings`` (1,496 crossings have no ``[[crossing]]`` entry), ``clocks``
(4,786 of 5,640 clock pins over 150 ps at tt, worst 476 ps at
``u_clock_reset.u_rst_trk.u_sync.stage1_q``) and ``record`` (no row in
``runs/signoff.csv``). ``mutants`` stayed open at 80% against 85%. The clock
slew is a property of the tree, which the stages after the global route hold
as built. The flow's own timer shows the same count at tt (4,893 pins over).
