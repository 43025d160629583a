Runs
====

One row a run. Slack is at SS for setup and FF for hold, in ps; area is standard-cell area in um2.

.. list-table::
   :header-rows: 1

   * - Run
     - Date
     - RTL
     - Stage reached
     - WNS
     - TNS
     - Hold WNS
     - Overflow
     - DRC
     - Cells
     - Area
     - Record
   * - synth-1
     - 2026-12-21
     - between ef41792 and ce36e8f
     - synthesis
     - not timed
     - not timed
     - not timed
     - n/a
     - n/a
     - 178,496
     - 27,989
     - first_synthesis.rst
   * - synth-2
     - 2026-12-21
     - 55e556e (clone at 47ed975)
     - global placement
     - not reported
     - not reported
     - not timed
     - estimate 1.91 (50 tiles, 0.03%)
     - n/a
     - 134,356
     - 18,678
     - area_and_floorplan.rst
