Placement plan for release 1.2
==============================

Release 1.1 (full-9s) misses two of the project's own targets: clock insertion at SS (371.7 ps against
350 ps, latest sink ``u_covariance.g_set[3].sums_value[30]``) and the register file's region (the lanes'
cells end 10.21 um from it against 5 um). This record covers one revision of the placement plan, the scan
order and the repair settings on the released outline, judged at placement and at the tree stage. The die,
pins, macros and power grid are those of release 1.1, and the RTL is frozen (ed19b1d).

Changes common to every candidate
---------------------------------

Each candidate ran ``make cts`` (or ``make gds``) with ``FLOW_PLAN`` set, in a clone of main with the
synthesis reused by its hash, eight threads, on one machine: pp-0 to pp-2 in clones of c7fcf9a, pp-3 and
pp-4 of 5700a5a, pp-5 of 5fca358. The stages up to the tree are the same in all three commits except for
the floorplan's plans.

- Scan chains follow the clock gates (``stitch.tcl``). A gate's flops stay together, in position order,
  gates are taken west to east by their flops' centre, and the sequence is cut into 16 chains of 1,199 or
  1,200 flops. The chains cross between gates 205 times in all, once for each gate boundary that is not
  a chain's end.
- Setup repair at placement and after the tree takes SLVT cells and sizes first, and buffers only what
  that leaves (``-sequence "vt_swap,sizeup,swap"`` ahead of the default repair), as global routing
  already did.
- Every stage's report gives the SLVT share and the hold buffers on scan inputs and on functional inputs.
- A new cell outside the core's rows joins the region group of the cells that it drives (rr-5's rule,
  bounded). Applied to every cell of no group, the rule moved 1,093 buffers from across the core into the
  register file's group at placement of the base plan, and legalization failed (DPL-0017).

Candidates
----------

.. list-table::
   :header-rows: 1

   * - Run
     - Plan
     - Setup SS, placement
     - Region check
     - Tree stage SS insertion, skew
     - Tree stage FF insertion, skew
     - Setup SS, hold FF after the tree
     - Repair cells, tree stage (hold on scan / functional)
     - SLVT after the tree
   * - full-9
     - base (release 1.1)
     - +4.5 ps
     - 10.21 um, fail
     - 311.9 to 346.2 ps, 34.3 ps
     - 222.8 to 254.8 ps, 32.0 ps
     - +9.7 ps, -41.7 ps
     - not counted by kind
     - not reported
   * - pp-0
     - base
     - +37.6 ps
     - 10.21 um, fail
     - 318.9 to 345.2 ps, 26.2 ps
     - 224.4 to 253.4 ps, 29.1 ps
     - +28.8 ps, +9.9 ps
     - 4,287 (1,191 / 3,080)
     - 6.0%
   * - pp-1
     - cov-east: lanes between the capture SRAMs, covariance sets east of the register file, combiner
       and SINR unit fenced
     - +22.2 ps
     - 0.06 um, pass
     - 330.0 to 364.6 ps, 34.6 ps
     - 230.1 to 276.0 ps, 45.9 ps
     - -13.6 ps, +10.0 ps
     - 4,651 (1,267 / 3,259)
     - 6.3%
   * - pp-2
     - rr-3c with the SINR unit fenced east of the register file
     - +1.1 ps
     - 0.06 um, pass
     - not reached
     - not reached
     - setup repair began at -130.6 ps
     - not reached
     - not reached
   * - pp-3
     - rr-3a: lanes between the capture SRAMs beside the register file, covariance sets east of it
     - +37.6 ps
     - 0.06 um, pass
     - 302.7 to 326.6 ps, 23.9 ps
     - 212.4 to 239.8 ps, 27.4 ps
     - +8.3 ps, +10.0 ps
     - 3,406 (933 / 2,354)
     - 6.1%
   * - pp-4
     - covariance: the sets' region alone
     - -5.3 ps
     - 0.00 um, passed then; fails the check's west rule
     - 314.4 to 360.5 ps, 46.1 ps
     - 216.2 to 264.4 ps, 48.2 ps
     - +22.2 ps, +8.7 ps
     - 3,687 (987 / 2,660)
     - 5.4%
   * - pp-5
     - band: combiner, covariance sets and lanes side by side between the capture SRAMs, SINR unit
       fenced east of the register file
     - -9.6 ps
     - 0.06 um, pass
     - 298.5 to 393.6 ps, 95.1 ps
     - 206.0 to 294.0 ps, 88.0 ps
     - -38.6 ps, +8.9 ps
     - 3,507 (1,106 / 2,282)
     - 6.4%

pp-0: the base plan with the new chains and repair
--------------------------------------------------

With the same floorplan as full-9, the tree stage's hold repair needed 4,271 buffers and ended at +9.9 ps
at FF, where full-9's ended at -41.7 ps and left 4,259 endpoints to global routing. Only 1,191 of the
buffers sit on scan inputs. Setup after the tree is +28.8 ps (full-9 +9.7 ps), with 1,278 cells taken to
SLVT by the first repair step. The latest sink is again a covariance set's register; the project's check on
the tree stage's database reads:

.. code-block:: text

   latest sink     354.8 ps  u_covariance.g_set[4].sums_value[30]$_DFF_P_/CLK
   earliest sink   326.1 ps  u_report.read_pair[49]$_DFFE_PP_/CLK
   FAIL insertion delay 354.8 ps, at most 350 ps
   PASS skew 28.7 ps, at most 80 ps

The check times the tree with nominal latencies and placement estimates; the stage's own figure
(345.2 ps) leaves out the port's driver.

pp-1: covariance sets east, combiner and SINR unit fenced
---------------------------------------------------------

With the sets east of the register file and the SINR unit fenced there too, the east column held
4,594 um2 of logic in 7,515 um2 of rows, and the placer moved the output stage (centre x 113 um), most of
the sorter and part of the report west across the register file. The tree came out later (up to 364.6 ps)
and setup after the tree at -13.6 ps.

pp-2: rr-3c with the SINR unit fenced
-------------------------------------

Placement met setup (+1.1 ps) and the region check passed, but the tree stage's setup repair began at
-130.6 ps on a clock gate's enable in the register file (``u_regfile.stream_slice[1].u_lag.u_operand_gate``)
and was still in its first pass after 45 minutes. The run was stopped there and is not a candidate.

Where the SINR unit goes
------------------------

In the base plan's global placement 2,962 of the SINR unit's 6,487 cells lie west of x = 100 um. Their
nets reach 552 pins of lane 2's cells, mostly through the scan-enable buffer tree that ``repair_design
-pre_placement`` builds before any cell has a place: of the inputs of those cells on such buffer nets, 285
lead back to ``scan_en``. The buffer tree joins flops of unrelated units, and the placer draws them
together. A region keeps the unit whole (pp-1, pp-2), at the cost of a long scan-enable branch.

pp-3: rr-3a's plan with the new chains and repair
-------------------------------------------------

rr-3a's floorplan (runs/regfile_region.rst) had the best tree of any run but lost 24.2 ps of setup after
the tree. With the chains by clock gate and SLVT before buffering, the same plan meets every tree-stage
target: insertion at SS 302.7 to 326.6 ps against the 330 ps budget, skew 23.9 ps at SS and 27.4 ps at FF,
setup +8.3 ps and hold +10.0 ps after the tree, and the region check passes at placement:

.. code-block:: text

   lanes' cells: 110.11 to 127.66 um in x, 45.36 to 124.20 um in y
   PASS region 0.06 um from the lanes' cells, at most 5 um
   PASS lanes' cells west of the region, east end 127.66 um against its west edge 127.71 um

The tree stage added 3,406 repair cells (3,287 hold buffers, 933 of them on scan inputs), against 4,287
for the base plan (pp-0). The units still move as in rr-3a: in global placement the combiner's centre
lies at x 215.8 um beside H0, and the SINR unit's (77.1 um), the sorter's (100.7 um) and the output
stage's (106.2 um) west of the register file. The worst setup path after the tree runs from
``u_report.issue_valid`` to the register file's report gate. pp-3 is the plan taken to a whole run
(``make gds`` in its clone, continuing from the tree stage). Global routing (2,032 s, full-9 4,122 s)
found no overflow and added 806 repair cells:

.. code-block:: text

   Total          5007809       1954024           39.02%             0 /  0 /  0
   repair cells 806
   cells 135731, SLVT 8277 (6.1%)
   hold buffers 3840: on scan inputs 1074, on functional inputs 2766
   setup ss: wns 8.0 ps, tns 0.0 ps
   hold ff: wns 10.0 ps, tns 0.0 ps

The tree stage and global routing added 4,212 repair cells after placement, under the aim of half of
full-9's (about 10,000). full-9's tree stage had left hold at -41.7 ps, and its global route repaired
4,259 hold endpoints. Routing uses 39.02% of the tracks (full-9 34.70%),
because the units that moved lengthen the wires between them. The detailed route had not finished when
this record was written: 35,758 violations after its 0th iteration (full-9's route stage 48,768), and
no routed database of pp-3 exists yet.

pp-4: the covariance region alone
---------------------------------

Without the lanes' region, the lanes spread across the register file (lane 3's cells from x 94.4 to
211.6 um), and the region check, which measured the gap between the region and the lanes' bounding box,
read 0 um and passed. The check now also requires the lanes' cells to lie west of the region, and fails
on this database (east end 212.06 um). The tree was no better than the base plan's (up to 360.5 ps,
skew 46.1 ps), its latest paths in the input stage's decoder gate.

pp-5: plan band
---------------

A first plan fenced every unit in its architectural column (input, combiner, covariance sets and lanes
side by side between the capture SRAMs, and the east units). Global placement refused it: the cells of no
unit (4,438.5 um2, mostly buffers of ``repair_design -pre_placement``) had only the space outside the
regions, 213% full (GPL-0301). Plan band keeps the band's three regions (combiner x 61.65 to 89.80 um,
covariance sets x 89.80 to 113.00 um, lanes x 113.00 to 127.714 um, all y 45.36 to 124.20 um) and the
SINR unit's (x 185.438 to 221.40 um, y 37.80 to 82.08 um) and drops the others. Placement read -9.6 ps
at SS, and the tree stage's setup repair began at -66.2 ps on the report's issue logic. The tree split 35
leaf nets over 50 ps of slew (up to 197.0 ps) and came out at 298.5 to 393.6 ps with 95.1 ps of skew,
setup -38.6 ps. It is not in the flow's plans.

Plans for the SINR unit's first stage
-------------------------------------

full-10 missed setup at SS at the SINR unit's first stage (runs/full_run.rst, "full-10"). In rr-3a's
global placement the SINR unit had 5,990 cells west of the lanes' region and 495 east of the register
file's, the report unit 2,250 and 821, the sorter 3,633 and 1,144, and the failing path of full-10's final
database crossed the register file's region three times (report unit at x 194.6 um, SINR cells at x 191.1,
126.3, 99.6, 191.1, 125.8 and the capturing register's buffer at 64.5 um). At the tree stage the path's
launch was clocked at 341.1 ps and its capture at 285.7 ps, and the stage-0 gate's 115 registers spread
from 285.7 to 319.7 ps. Each trial below ran in a clean clone from an empty build at eight threads.

pp-6 (rr-3a-band, 4b365b9): rr-3a with the SINR, report, sorter and output units in one region in the band
between the capture SRAMs (x 61.67 to 110.05 um, y 45.36 to 124.20 um). The units lay together (centroids
within 20 um), placement read +6.8 ps at SS (worst inside the register file), and the tree stage 340.4 to
378.2 ps of insertion at SS (skew 37.8 ps), FF 234.9 to 275.8 ps, setup +5.2 ps at ``u_sinr.covariance_scaled[1]``,
hold at FF +8.8 ps; 33 leaf nets split over 50 ps of slew, the input stage's configuration registers pushed
out of the band. Stopped in global routing.

pp-7 (rr-3a-east, 4b365b9): the four units in one region over the east column north of the covariance
region (x 185.438 to 252.072 um, y 82.35 to 168.48 um) and the combiner in the band. Global placement put
the history unit's cells into the register file's region (centroid x 170.7 um), and placement stopped on
DPL-0017 (``u_report.queue[1]``) after setup repair ended at -304.9 ps.

pp-8 (943c6e7, plan rr-3a): the scan-enable pins given first-level buffers by clock gate before
``repair_design -pre_placement`` (19,392 pins in 219 groups on 905 buffers; no leaf buffer then drove more
than one unit, against 207 of 445 in rr-3a). The SINR unit still lay on both sides (5,132 west, 1,339
east), and placement read -37.6 ps at SS at the same first-stage registers. Reverted (3e5f1e6).

pp-9 (rr-3a-west, 1d6ca62): the four units in one region over the whole west of the lanes' region (x 1.08 to
110.05 um, full height), and a variant with the SINR and report units alone. Global placement refused
both: the cells of no region had only the room outside the regions, 236% full (GPL-0301).

pp-10 (rr-3a-sw and rr-3a-sw4, 2e91056): rr-3a with the SINR and report units (rr-3a-sw), or with them the
sorter and output unit (rr-3a-sw4), in a region in the southwest below the band (x 1.08 to 110.05 um, y
1.08 to 45.36 um, or to 59.94 um for rr-3a-sw4), where rr-3a put most of the SINR unit. The cells of no
region filled 82.6% and 85.1% of the room left to them. Both units lay wholly west, but in rr-3a-sw the
sorter (1,562 cells east) and output unit (501 east) went across the register file instead. Placement
repair read -262.3 ps at ``u_sinr.form_sums`` and ended at -73.9 ps in rr-3a-sw, whose legalization then
stopped on DPL-0017 (``u_sinr.covariance_digits[42]``); rr-3a-sw4's first repair ended at -156.7 ps
(``u_output.head_beat[16]``) and the run was stopped. The SINR unit's ``form_sums`` paths come from the
east side of the die, so with the report unit the SINR unit has single-cycle partners on both sides of the
register file's region.

Tree-stage useful skew, tried on full-10's tree database in an OpenROAD run of its own (1d6ca62's
``skew_for_setup``, not in the flow): the groups under 20 ps of setup slack were the SINR unit's stage-0
and covariance gates (115 and 76 registers, +9.2 and +8.3 ps in, +89.1 and +67.1 ps out), whose latest
registers (319.7 and 319.1 ps) lay within 7 ps of the tree's latest insertion (326.6 ps), so no buffer fit
without raising insertion. With a 40 ps threshold and no insertion bound it delayed 47 groups by one buffer
each, took setup to +28.3 ps and hold at FF to -16.9 ps, in 1,022 s. Between the report unit's launching
register (341.1 ps late arrival) and the failing capture (285.7 ps early arrival) about 30 ps is the 5%
on-chip variation on the tree's unshared part and 25 ps the tree's own skew.

pp-11 (plan rr-3a-e2, tried on a branch of 3f05f4d that did not land; its regions are given here in full):
the lanes' region of rr-3a, the combiner in the band (x 61.67 to 110.05 um, y 45.36 to 124.20 um), the
covariance sets east of H0 (x 215.224 to 252.072 um, y 87.48 to 168.48 um) and the SINR and report units
between the register file and H1 (x 185.438 to 221.40 um, y 1.08 to 82.08 um). The cells of no region
filled 97.2% of their room; the SINR and report units lay wholly east, but the history unit split (3,816
cells west of the lanes' region), as did the sorter (3,578 west, 1,197 east) and the output unit.
Placement repair ended at -61.5 ps at ``u_output.skid_beat[14]``, and the run was stopped at the tree stage.
