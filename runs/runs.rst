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
   * - place-0
     - 2026-12-21
     - front-end rework before 7864d6d (work tree)
     - detailed placement
     - -62.1
     - -1,668
     - -20.5 (ideal clocks)
     - n/a
     - n/a
     - 116,371
     - 23,699
     - placement_timing.rst
   * - place-1
     - 2026-12-21
     - f010ff5
     - detailed placement
     - -0.4 (-9.3 with scan_en timed at 904 ps)
     - -0.4 (-547 with scan_en)
     - -14.8 (ideal clocks)
     - n/a
     - n/a
     - 117,291
     - 23,808
     - placement_timing.rst
   * - full-1
     - 2026-12-21 to 22
     - 66c02e1 (clean checkouts of a80a970, then 833e1cb; ECO and final of 20bb2ea and cabc62f)
     - whole sign-off, SIGNOFF FAIL (routing, drc, slack, clocks, electrical)
     - -61.8 (sign-off; global route -68.1, tree -0.2, placement -3.0)
     - -1,293 (sign-off)
     - met at every corner (sign-off)
     - none
     - M7.W.2, 87 in 89 of 442 windows
     - 145,358 (final)
     - 26,757
     - full_run.rst
   * - ct-0
     - 2026-12-22
     - 66c02e1 (full-1 placement)
     - clock tree, no repair (tree builder alone)
     - -69.9
     - -37,149
     - -56.8
     - n/a
     - n/a
     - 128,384
     - n/a
     - clock_tree.rst
   * - ct-2
     - 2026-12-22
     - 66c02e1 (full-1 placement)
     - clock tree balanced, all late branches moved up; no repair
     - not read
     - not read
     - not read
     - n/a
     - n/a
     - not counted
     - n/a
     - clock_tree.rst
   * - ct-3
     - 2026-12-22
     - 66c02e1 (full-1 placement)
     - clock tree balanced as in 000412c; no repair
     - not read
     - not read
     - not read
     - n/a
     - n/a
     - not counted
     - n/a
     - clock_tree.rst
   * - full-2
     - 2026-12-22
     - 66c02e1 (clone of 000412c, then c6c2cb3 from detailed routing; stages through placement kept from full-1)
     - detailed routing, 0 router violations after six passes; ECO running at this record
     - -16.9 (global route), -0.5 (tree)
     - -320.5 (global route), -0.9 (tree)
     - +9.2 (global route), -27.9 (tree)
     - none
     - 0 (router)
     - 141,363 (tree)
     - 26,539
     - full_run.rst
   * - full-4
     - 2026-12-22
     - 66c02e1 (clean checkout of 0fadfc5, whole run)
     - SIGNOFF FAIL: open setup at SS and slew; drc, port skew and routing cleared
     - -74.6 (sign-off)
     - -364.3 (sign-off)
     - +1.5 (sign-off)
     - none
     - 0 (router)
     - 147,916 (final)
     - n/a
     - full_run.rst
   * - fn-4
     - 2026-12-22
     - ed19b1d (bench of 1f9ec6b)
     - function: bench, coverage, mutants passed
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - function.rst
   * - ct-4
     - 2026-12-22
     - ed19b1d (full-5 placement)
     - clock tree with SLVT gates, balanced; no repair
     - -62.7 (before repair)
     - not read
     - not read
     - n/a
     - n/a
     - not counted
     - n/a
     - clock_tree.rst
   * - full-5
     - 2026-12-22
     - ed19b1d (clone of dc605b9 from the tree stage; floorplan of 258c703)
     - clock tree; stopped in global routing, its build folder lost with the machine
     - -21.5 (placement), -23.6 (tree)
     - -158.5 (placement), -3,019.3 (tree)
     - -31.7 (tree)
     - not yet
     - not yet
     - 117,063 (synthesis), 143,600 (tree)
     - 26,774 (tree, design area as the stage reports it, macros included)
     - full_run.rst
   * - ct-5
     - 2026-12-22
     - ed19b1d (full-5 placement)
     - clock tree balanced with the gate tree's first-level delay chains removed (d3b5164); no repair
     - -61.5 (before repair)
     - not read
     - not read
     - n/a
     - n/a
     - not counted
     - n/a
     - clock_tree.rst
   * - full-6
     - 2026-12-23
     - ed19b1d (clone of da3ecad; global route of 088e026; views and checks of 9231bb0)
     - GDS and sign-off run; own checks, hand-off views
     - +6.6 (final stage)
     - 0.0 (final stage)
     - +4.5 (final stage)
     - none
     - 0 (router)
     - 117,063 (synthesis), 151,928 (final)
     - 27,391 (final, design area as the stage reports it, macros included)
     - full_run.rst
   * - ct-6
     - 2026-12-23
     - ed19b1d (full-6 placement)
     - tree read back with every delay buffer of the tree builder taken out; no repair
     - not read
     - not read
     - not read
     - n/a
     - n/a
     - not counted
     - n/a
     - clock_tree.rst
   * - ct-7
     - 2026-12-23
     - ed19b1d (full-6 placement)
     - tree stage with the gates clustered by 12 within 60 um and every delay buffer out, with repair
     - +8.6 (tree)
     - not read
     - -40.0 (tree)
     - n/a
     - n/a
     - not counted
     - n/a
     - clock_tree.rst
   * - ct-8
     - 2026-12-23
     - ed19b1d (full-6 placement)
     - tree stage to its balance step, ct-7 with the slow clock leaf split; SS insertion 323.5 to 356.7 ps, worst clock pin slew 49.4 ps at SS (placement parasitics)
     - not timed
     - not timed
     - not timed
     - n/a
     - n/a
     - not counted
     - n/a
     - clock_tree.rst
   * - ct-9
     - 2026-12-23
     - ed19b1d (full-6 placement)
     - tree stage to its balance step, late gates moved a level up (not kept); SS insertion 325.3 to 365.6 ps
     - not timed
     - not timed
     - not timed
     - n/a
     - n/a
     - not counted
     - n/a
     - clock_tree.rst
   * - ct-10
     - 2026-12-23
     - ed19b1d (full-6 placement)
     - tree stage to its balance step, clock gates ICGx2 in SLVT; SS insertion 311.9 to 346.2 ps, skew 34.3 ps
     - not timed
     - not timed
     - not timed
     - n/a
     - n/a
     - not counted
     - n/a
     - clock_tree.rst
   * - full-7a
     - 2026-12-23
     - ed19b1d
     - GDS (lanes region, ct-7 tree, M5 at 5.4 um); not signed off, worse than full-6
     - -21.1 (final)
     - -793.0 (final)
     - -3.5 (final)
     - none, 38.92%
     - router 0
     - 152,173
     - not counted
     - full_run.rst
   * - full-7b
     - 2026-12-23
     - ed19b1d
     - stopped at the tree stage (full-7a's flow without the lanes region)
     - +4.5 (placement)
     - not read
     - not read
     - n/a
     - n/a
     - not counted
     - n/a
     - full_run.rst
   * - full-7c
     - 2026-12-23
     - ed19b1d (full-7a placement)
     - stopped during global route (ICGx2 SLVT gates); tree stage SS 314.6 to 384.5 ps
     - +7.8 (tree)
     - not read
     - -51.0 (tree)
     - n/a
     - n/a
     - not counted
     - n/a
     - full_run.rst, clock_tree.rst
   * - full-8a
     - 2026-12-23
     - ed19b1d
     - stopped at the tree stage (register file region from 119.75 um); placement -85.8 ps
     - -85.8 (placement)
     - -4,251.2 (placement)
     - -14.3 (placement, ideal clocks)
     - n/a
     - n/a
     - 127,469
     - not counted
     - full_run.rst
   * - full-8b
     - 2026-12-23
     - ed19b1d
     - GDS (ICGx2 SLVT gates, ECO pass 0, output buffers at pins); ECO pass 1 dropped on 2,207 router markers; not signed off
     - -27.2 (final)
     - -439.7 (final)
     - -7.3 (final)
     - none, 34.70%
     - router 0 (route database)
     - 147,272
     - not counted
     - full_run.rst
   * - rr-3a
     - 2026-12-23
     - ed19b1d
     - stopped at the tree stage (lanes region and a covariance region east of the register file); region check passed
     - -24.2 (tree)
     - -175.5 (tree)
     - -34.7 (tree)
     - n/a
     - n/a
     - 141,936
     - not counted
     - regfile_region.rst
   * - rr-3b
     - 2026-12-23
     - ed19b1d
     - stopped at placement (lanes region over the core's height, covariance region in the lanes column); region check passed
     - -88.3 (placement)
     - -9,738.5 (placement)
     - -13.7 (placement, ideal clocks)
     - n/a
     - n/a
     - 129,806
     - not counted
     - regfile_region.rst
   * - rr-3c
     - 2026-12-24
     - ed19b1d
     - tree stage stopped on DPL-0036 (combiner, covariance and lanes regions); region check passed at placement
     - -1.3 (placement)
     - -2.3 (placement)
     - -14.6 (placement, ideal clocks)
     - n/a
     - n/a
     - 127,880
     - not counted
     - regfile_region.rst
   * - full-9
     - 2026-12-24
     - ed19b1d
     - GDS, sign-off and hand-off views (ECO with pin access before its global route); release 1.0
     - -11.2 (final)
     - -114.8 (final)
     - +6.3 (final)
     - none, 34.70%
     - router 0 after the ECO
     - 148,741
     - 21,292
     - full_run.rst
   * - rr-4
     - 2026-12-24
     - ed19b1d
     - tree stage stopped on DPL-0036 (rr-3c with the register file's region 3.3 um further east)
     - -91.4 (placement)
     - -27,650.6 (placement)
     - -13.1 (placement, ideal clocks)
     - n/a
     - n/a
     - 127,807
     - not counted
     - regfile_region.rst
   * - full-9s
     - 2026-12-24
     - ed19b1d
     - full-9's ECO database, swap stage (172 threshold swaps in place), GDS, sign-off and hand-off views; SIGNOFF PASS
     - +20.2 (final); +19.6 (sign-off)
     - 0.0 (final)
     - +6.3 (final and sign-off)
     - none, 34.70% (full-9)
     - router 0 (full-9's ECO); sign-off drc passed
     - 148,741
     - 21,292
     - full_run.rst
   * - rr-5
     - 2026-12-24
     - ed19b1d
     - tree stage (rr-3c floorplan, new buffers join the group that they drive)
     - -32.4 (tree stage)
     - -560.2 (tree stage)
     - -44.1 (tree stage)
     - n/a
     - n/a
     - 143,762
     - not counted
     - regfile_region.rst
   * - pp-0
     - 2026-12-24
     - ed19b1d
     - tree stage (plan of release 1.1, chains by clock gate, SLVT before buffering)
     - +28.8 (tree stage)
     - 0.0 (tree stage)
     - +9.9 (tree stage)
     - n/a
     - n/a
     - 134,544
     - not counted
     - placement_plan.rst
   * - pp-1
     - 2026-12-24
     - ed19b1d
     - tree stage (plan cov-east)
     - -13.6 (tree stage)
     - -289.7 (tree stage)
     - +10.0 (tree stage)
     - n/a
     - n/a
     - 137,396
     - not counted
     - placement_plan.rst
   * - pp-2
     - 2026-12-24
     - ed19b1d
     - placement; tree stage stopped in setup repair (plan rr-3c with the SINR unit fenced)
     - +1.1 (placement)
     - 0.0 (placement)
     - -17.0 (placement, ideal clocks)
     - n/a
     - n/a
     - 128,967
     - not counted
     - placement_plan.rst
   * - pp-3
     - 2026-12-25
     - ed19b1d
     - global route (plan rr-3a); its detailed route was stopped unfinished, and full-10 repeats the run
     - +8.0 (global route)
     - 0.0 (global route)
     - +10.0 (global route)
     - none, 39.02%
     - n/a
     - 135,731
     - not counted
     - placement_plan.rst
   * - pp-4
     - 2026-12-25
     - ed19b1d
     - tree stage (plan covariance)
     - +22.2 (tree stage)
     - 0.0 (tree stage)
     - +8.7 (tree stage)
     - n/a
     - n/a
     - 134,668
     - not counted
     - placement_plan.rst
   * - pp-5
     - 2026-12-25
     - ed19b1d
     - tree stage (plan band)
     - -38.6 (tree stage)
     - -891.0 (tree stage)
     - +8.9 (tree stage)
     - n/a
     - n/a
     - 134,856
     - not counted
     - placement_plan.rst
   * - full-10
     - 2026-12-25
     - ed19b1d
     - sign-off (plan rr-3a), SIGNOFF FAIL on setup at SS
     - -14.1 (sign-off)
     - -80.8 (sign-off)
     - +10.0 (sign-off)
     - none, 39.02%
     - clean
     - 136,056
     - 20,504
     - full_run.rst
   * - pp-6
     - 2026-12-25
     - ed19b1d
     - tree stage (plan rr-3a-band), stopped in global routing
     - +5.2 (tree stage)
     - 0.0 (tree stage)
     - +8.8 (tree stage)
     - n/a
     - n/a
     - 137,933
     - not counted
     - placement_plan.rst
   * - pp-7
     - 2026-12-25
     - ed19b1d
     - placement (plan rr-3a-east), DPL-0017
     - -304.9 (placement repair)
     - not reached
     - not reached
     - n/a
     - n/a
     - not counted
     - not counted
     - placement_plan.rst
   * - pp-8
     - 2026-12-25
     - ed19b1d
     - placement (scan-enable buffers by clock gate), stopped
     - -37.6 (placement)
     - -1,103.3 (placement)
     - not timed
     - n/a
     - n/a
     - not counted
     - not counted
     - placement_plan.rst
   * - pp-9
     - 2026-12-25
     - ed19b1d
     - global placement (plan rr-3a-west), GPL-0301
     - not reached
     - not reached
     - not reached
     - n/a
     - n/a
     - not counted
     - not counted
     - placement_plan.rst
   * - pp-10
     - 2026-12-25
     - ed19b1d
     - placement (plans rr-3a-sw, rr-3a-sw4), DPL-0017 and stopped
     - -73.9 and -156.7 (placement repair)
     - not reached
     - not reached
     - n/a
     - n/a
     - not counted
     - not counted
     - placement_plan.rst
   * - pp-11
     - 2026-12-25
     - ed19b1d
     - placement (plan rr-3a-e2), stopped at the tree stage
     - -61.5 (placement repair)
     - -1,017.2 (placement repair)
     - not timed
     - n/a
     - n/a
     - not counted
     - not counted
     - placement_plan.rst
   * - full-10e
     - 2026-12-25
     - ed19b1d
     - sign-off (full-10's layout, ECO with scan flops free to change), SIGNOFF PASS
     - +3.3 (sign-off)
     - 0.0 (sign-off)
     - +10.0 (sign-off)
     - none, 39.02% (full-10's global route)
     - clean
     - 136,049
     - 20,504
     - full_run.rst
   * - full-11
     - 2026-12-26
     - ed19b1d
     - hand-off views, from an empty build at a6c54e2 (main's flow); every flow figure as full-10 and full-10e; sign-off stopped for time before its verdict (26 groups passed)
     - +3.3 (final)
     - 0.0 (final)
     - +10.0 (final)
     - none, 39.02%
     - router 0
     - 136,049
     - as full-10e (design area 26,292 um2 in both)
     - full_run.rst
