First synthesis at full size
============================

Run ``synth`` of the flow (Yosys with read_slang, ASAP7 LVT at SS, hierarchy kept through mapping
and flattened at the end) on 2026-12-21, on the RTL of the working tree between commits ef41792 and
ce36e8f, with ``ENTRIES = 24``. It took 422 s.

Cells by unit, from ``build/flow/reports/synth_cells.txt``:

.. list-table::
   :header-rows: 1

   * - Unit
     - Cells
     - Planned
   * - ``u_input`` (input stage, configuration, Gold generators, decoder, router)
     - 40,354
     - 10,000
   * - ``u_lane_0`` to ``u_lane_3``
     - 35,288
     - 14,000
   * - ``u_combiner``, ``u_covariance``
     - 11,737
     - 5,000
   * - ``u_regfile``
     - 56,561
     - 11,000
   * - ``u_sinr``
     - 13,705
     - 7,000
   * - ``u_history``, ``u_sorter``, ``u_report``, ``u_capture``, ``u_output``
     - 20,737
     - 8,000
   * - total
     - 178,496
     - about 55,000

The netlist holds 21,708 DFFHQNx1, 16,056 INVx1 and 14,280 BUFx2. Cell area is 27,989 um2.

Diagnosis
---------

The count is 3.2 times the plan (design review DR-12 predicted 55,000 to 60,000). Three causes stand
out in the netlist and the units' own reports:

* The plan's entry held one 64-bit coherent sum. To meet DR-1, DR-2, DR-15 and DR-17 an entry now
  holds the two 32-bit lag sums, two 32-bit cross sums and the previous estimate, 177 bits with
  three read ports, and each update stream multiplies the new estimate with the previous one.
* Each lane carries eight 12 x 12 multipliers for IMR samples that are at most a few a beat.
* ASAP7's scan-capable flip-flop has only a QN output. The mapping adds an inverter behind most
  flip-flops, and ABC's buffering adds 16,700 buffers.

Decision
--------

``ENTRIES`` is set to 24, the lowest value that the specification accepts and so the one nearest
50,000 cells. The count at 24 entries is still far above the plan, so the next changes take the
multipliers out of the lanes (at most two IMR samples a beat, with two product units in the
combiner), use three multipliers for each complex product, halve the SINR unit's multipliers, cut
pipeline and table flip-flops in the input stage, and map flip-flop inversions into the logic. The
size check allows 1.5 times the specification's 100,000-cell ceiling without buffers; this netlist
holds about 162,000 cells without buffers, which would fail it.
