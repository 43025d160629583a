test_mode on the netlists
=========================

In the RTL, ``test_mode`` has one load: the reset synchronizer, where it hands ``core_rst_n`` to the
flip-flops' synchronous resets directly instead of through the two synchronizing stages. Every clock
gate's test enable is on ``scan_en``, not on ``test_mode``. The bench has two runs with ``test_mode = 1``
(``+test=reset_phases +test_mode=1`` and ``+case=reset +test_mode=1``). Both keep ``scan_en`` low and
expect ``s_axis_re_tready`` one edge after the release of reset instead of three.

What was run
------------

Both test_mode runs were simulated on two netlists of the full-5 flow (RTL identical to the
repository's), copied out of its build folder:

- ``synth.v``, the synthesized netlist (117,057 instances, no scan);
- ``stitch.v``, written by ``write_verilog`` from a copy of ``stitch.odb``, with every flop swapped for
  SDFHx1 and the sixteen chains stitched (131,554 instances, 5,827 of them tap cells).

The cells are the kit's combinational models (AO, OA, SIMPLE and INVBUF, renamed from RVT to the
netlist's LVT and SLVT names) and behavioral flops and clock gates in ``flow/checks/gatesim_cells.v``,
because Verilator can't build the kit's sequential models (UDP tables with delayed timing-check nets). The
memories are the project's models in ``tb/models``. There are no delays. Each run was repeated from
three random starts and from all ones.

::

  make gatesim-test-mode GATESIM_NETLIST=<copy of synth.v>
  make gatesim-test-mode GATESIM_NETLIST=<stitch.v written from a copy of stitch.odb>
  make gatesim-test-mode-fault GATESIM_NETLIST=<copy of synth.v>

Results
-------

.. list-table::
   :header-rows: 1

   * - Netlist
     - Run
     - Starts
     - Result
     - Cycles
     - Reports
   * - synth.v
     - test=reset_phases, test_mode=1
     - 1, 2, 3, ones
     - BENCH PASS
     - 9,319
     - 130
   * - synth.v
     - case=reset, test_mode=1
     - 1, 2, 3, ones
     - BENCH PASS
     - 2,094
     - 7
   * - stitch.v
     - test=reset_phases, test_mode=1
     - 1, 2, 3, ones
     - BENCH PASS
     - 9,319
     - 130
   * - stitch.v
     - case=reset, test_mode=1
     - 1, 2, 3, ones
     - BENCH PASS
     - 2,094
     - 7

In the synthesized netlist the bypass is an OA21 and a NAND2 behind an inverter on ``test_mode``
(``u_reset_sync._2_`` to ``_4_``), so ``reset_n`` is ``core_rst_n`` with ``test_mode`` high and the second
stage otherwise. The fault target ties that inverter's input to 0 in a copy of ``synth.v``. All eight runs
then fail with the bench's own message::

  BENCH FAIL: s_axis_re_tready not high from rising edge 1 after release (test_mode 1)

What the hold of test_mode = 0 leaves out
------------------------------------------

The sign-off configuration holds ``test_mode`` and ``scan_en`` at 0 under ``[[inserted]]``. The bench
drives ``test_mode`` itself, and the full-4 run records the sign-off's gate-level simulation as 22 of 22
with the test_mode runs included. The runs above agree on the full-5 netlists, so nothing was found
that the netlists do differently in test_mode.

Two things stay unchecked:

- Timing of the bypass. The functional mode sets ``test_mode`` to 0 by case analysis, and the shift mode
  sets both controls to 1 at 10 ns. Nothing times ``test_mode = 1`` with ``scan_en = 0`` at 904 ps, which is
  what the two bench runs simulate. In that state ``core_rst_n`` reaches the synchronous reset of every
  flop within one cycle, through the reset buffer tree. The runs show function only, and no STA run of
  that state was made.
- The clock gates' test enables are on ``scan_en``, so the hold of ``scan_en = 0`` and not that of
  ``test_mode`` decides which gate mutants the sign-off sets aside. No bench run raises ``scan_en``. Scan
  shift with ``scan_en = 1`` is covered only by the scan shift check.
