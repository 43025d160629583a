Area work and the first floorplan
=================================

Run synth-2 is ``make global`` in a clean clone at commit 47ed975 (the RTL of 55e556e), on
2026-12-21, with ``ENTRIES = 24``.

What changed since synth-1
--------------------------

* The register file stores each entry's fields complemented, so that the QN-only scan flip-flops
  need no inverter, gates each entry with its own clock gate instead of a hold multiplexer, shares
  one-hot selects, and registers the lag products' carry-save sums.
* The SINR unit runs two multipliers over two cycles instead of four.
* Synthesis keeps only the top's units as modules and flattens everything inside them, so that ABC
  folds the flip-flops' output inversions into the logic; carries use Kogge-Stone trees, and ABC no
  longer buffers.

.. list-table::
   :header-rows: 1

   * - Unit
     - synth-1
     - synth-2
   * - ``u_input``
     - 40,354
     - 32,725
   * - lanes (four)
     - 35,288
     - 32,025
   * - ``u_combiner``, ``u_covariance``
     - 11,737
     - 11,299
   * - ``u_regfile``
     - 56,561
     - 32,520
   * - ``u_sinr``
     - 13,705
     - 6,363
   * - ``u_history``, ``u_sorter``, ``u_report``, ``u_capture``, ``u_output``
     - 20,737
     - 19,333
   * - total
     - 178,496
     - 134,356
   * - INVx1 / BUFx2
     - 16,056 / 14,280
     - 9,775 / 81
   * - standard-cell area
     - 27,989 um2
     - 18,678 um2

The total is still 2.4 times the plan. The lanes keep eight 12 x 12 multipliers each, and the input
stage's configuration tables and Gold generators are 7,500 flip-flops. Both are the next work.

Floorplan
---------

From ``build/flow/reports/floorplan.txt``: 18,678 um2 of cells and 5,618 um2 of macros at 52%
give a core of 263.952 x 176.040 um (die 266.112 x 178.200 um), aspect 1.499, utilization 52.3%.
The capture SRAMs sit flush with the north (lanes 0 and 1, R0) and south (lanes 2 and 3, MX) edges
over the lane band, and the history SRAMs flush with the north and south edges east of the register
file band, offset in x. The register file's region spans x = 131.9 to 199.2 um.

Clock estimate at the floorplan (DR-10), slow corner without derates, M5 wire and a SLVT BUFx12f
every 50 um:

::

   trunk: core_clk pin to core centre 219.5 um, 120.9 ps
   tree: core centre to farthest sinks 220.0 um, fanout 4 a level, 20 flops a leaf, 173.0 ps
   insertion 318.3 ps

The insertion is within the 350 ps cap, but the trunk is 41 ps over its 80 ps share, because the
core is 1.4 times as wide as the plan's 187 um. A smaller netlist shortens the trunk; the measurement
after the tree is still to come.

Global placement
----------------

Timing-driven, routability-driven global placement at a density of 0.60 took about 20 minutes on 8
threads. Its routability estimate ended with a total overflow of 1.91 over 50 tiles (0.03%):

::

   [INFO GPL-0041] Total routing overflow: 1.9087
   [INFO GPL-0042] Number of overflowed tiles: 50 (0.03%)
   [INFO GPL-1014] Final placement area: 24142.38 (-12.42%)

Legalizing it at once failed:

::

   [INFO DPL-0034] Detailed placement failed on the following 266 instances:
   [ERROR DPL-0036] Detailed placement failed.

Most of the 266 are buffers that timing-driven placement inserted (``place*``) and cells of the
covariance unit and ports beside the register-file region, whose fence keeps other cells out. The
global stage therefore ends at global placement, checks supply nets there, and leaves the legal
placement and timing repair to the place stage, which does not finish yet. The picture in doc/ is
this global placement; the register-file region is outlined.
