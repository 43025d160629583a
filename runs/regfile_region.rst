Register-file region beside the lanes
=====================================

The own check ``regfile-region`` wants every register-file cell inside the ``regfile`` region (x 127.71 to
185.44 um over the core's height) and the lanes' cells within 5 um of it. Without a guide the placer puts
the lanes beside their capture memories, and their cells end at x 117.50 um, 10.21 um short (full-6,
full-8b and full-9 place alike). Three attempts have been made.

.. list-table::
   :header-rows: 1

   * - Attempt
     - Floorplan change
     - Region check at placement
     - Setup at SS
     - What went wrong
   * - full-7a
     - lanes region x 110.05 to 127.71 um between the capture SRAMs' halos
     - 0.06 um, passed
     - +4.1 ps at placement, -21.1 ps final
     - covariance sets spread along the south edge; tree skew 148.5 ps after routing
   * - full-8a
     - register-file region's west edge at 119.75 um
     - not judged
     - -85.8 ps at placement
     - global placement changed throughout (input-stage cells at x 186.7 um)
   * - rr-3a
     - full-7a's lanes region, and a covariance region east of the register file (x 185.44 to 221.40 um,
       y 24.57 to 82.08 um)
     - 0.06 um, passed
     - +14.7 ps at placement, -24.2 ps after the tree
     - combiner moved east beside H0, SINR unit, sorter and report west
   * - rr-3b
     - lanes region x 116.05 to 127.71 um over the core's height, covariance region x 88.67 to 116.05 um in
       the band between the capture SRAMs
     - 0.06 um, passed
     - -88.3 ps at placement
     - combiner split into three places (around C0, the lanes column, the northeast)
   * - rr-3c
     - rr-3b's lanes region, the band between the capture SRAMs split by area into a combiner region
       (x 61.67 to 89.80 um) and a covariance region (x 89.80 to 116.05 um), y 45.36 to 124.20 um
     - 0.17 um, passed
     - -1.3 ps at placement
     - tree stage stopped: two hold buffers found no site (DPL-0036)

rr-3: a region for the covariance sets too
------------------------------------------

full-7a's diagnosis was that a lanes region takes the place where the placer had put the covariance sets,
so rr-3 gave the sets a region of their own. Each run was ``make place`` in a clone of d5835d0 with the
synthesis of full-9 reused by its hash, eight threads, beside full-9; rr-3a and rr-3c also went on to
``make cts``. No floorplan change was committed.

In full-9's global placement (the same as full-6's) 71% of the covariance area, 824 of 1,164 um2, lay east
of the register file, and each set's registers spanned x 115 to 250 um. rr-3a put the sets where most of
them already were, in a box from the register file's east edge to the history SRAMs' halos, sized for 56%
with scan flops. The region check passed and every set's registers came within x 185.5 to 219.5 um and
y 24.8 to 81.5 um. The tree stage gave the best clock so far:

.. code-block:: text

   ss: insertion 301.2 to 326.6 ps, mean 313.1 ps, skew 25.4 ps over 19195 clock pins; SRAMs 308.7 to 319.3 ps
   ff: insertion 207.3 to 237.5 ps, mean 223.2 ps, skew 30.1 ps over 19195 clock pins; SRAMs 220.9 to 229.5 ps
   setup ss: wns -24.2 ps, tns -175.5 ps
   hold ff: wns -34.7 ps, tns -7076.2 ps

But the rest of the east column could not take the sets as well as its own units (3,430 um2 and 1,164 um2
against 7,515 um2 of rows, 61% at a placement density of 0.60). The combiner moved east beside H0 (1,113
of its 1,249 um2), and the SINR unit (857 of 905 um2), sorter and report moved west, so the worst setup path
after the tree runs from ``u_report.report_start`` at 201.8 um across the register file to
``u_sinr.stage0_scaled[49]`` in the west, launched at 334.1 ps and captured at 282.4 ps of clock latency.

rr-3b kept the sets in the lanes column, as the specification's floorplan has them, in the band between
the capture SRAMs west of a narrow lanes region over the core's height. The region check passed again, but
the combiner, now fenced out of the band, split three ways and setup at placement read -88.3 ps (TNS
-9,738.5 ps), worst inside the combiner (``u_combiner.operand[89]`` to ``partial[180]``).

The unit that moves once the band is fenced is the combiner, so rr-3c fenced it too. The band between the
capture SRAMs is split by area between a combiner region and a covariance region (1,240.6 and 1,156.5 um2,
both 55.9% full), and reads combiner, covariance sets, lanes, register file from west to east. Every unit
then sits whole in its place, the SINR unit, sorter and report stay east, and the check passes:

.. code-block:: text

   lanes' cells: 116.05 to 127.55 um in x, 6.75 to 168.48 um in y
   PASS region 0.17 um from the lanes' cells, at most 5 um
   setup ss: wns -1.3 ps, tns -2.3 ps
   hold ff (ideal clocks): wns -14.6 ps, tns -1041.5 ps
   cells 127880, SLVT 1408 (1.1%)

The worst setup endpoints at placement are the register file's lag products
(``u_regfile.stream_slice[0].u_lag.product_sums[63]``, -1.29 ps). The tree stage did not finish. Its
setup repair ended at -18.5 ps on its own estimate (``u_report.issue_pair[15]``), hold repair added 10,756
buffers and ended at -53.3 ps (``u_input.beat_data[246]``), and legalization then stopped:

.. code-block:: text

   [INFO DPL-0035]  hold46852
   [INFO DPL-0035]  hold46870
   [ERROR DPL-0036] Detailed placement failed.

The database was not kept, so where the two buffers were is not known. The lanes region's strips north and
south of the band are 5.8 um wide beside C1 and C3, and the northern one is 73.0% full against 54 to 58% in
every other region, which makes it the likely place. Widening those strips, and the hold figure at the
input ports, are the next steps; until a whole run carries such a floorplan the check stays in the
pending list with full-9's figure.

rr-4: wider lanes strips beside C1 and C3
-----------------------------------------

rr-3c's floorplan with one change: the register file's region begins at x = 131.00 um instead of the
column's 127.71 um, and the lanes region reaches it, so that its strips beside C1 and C3 are 9.1 um wide
instead of 5.8 (clone of d5835d0 with the floorplan script changed and not committed; synthesis of full-9
reused by its hash; eight threads for the tree stage). A first start of global placement at four threads
and a second at eight wrote the same database (the stitch stage's hash of it did not change), so the
placer's result does not depend on the thread count.

The 3.3 um shift moved the east units: setup at placement read -91.4 ps (TNS -27,650.6 ps, 127,807
cells), worst from ``u_report.walk_entry[1]`` through the input stage's selection logic, 108 ps of it on one
long wire, back to ``u_report.issue_pair[23]``. The tree stage's setup repair ended at -109.3 ps, its hold
repair added 10,600 buffers and ended at -57.7 ps (``u_input.u_config.g_carrier[4].control_value[50]``, a
scan input), and legalization stopped as in rr-3c, on two other hold buffers (``hold47066``,
``hold47126``, DPL-0036). So the narrow strips were not the cause.

A second start of the tree stage, with the tree script changed (not committed) to write its database when
that legalization fails, gave the same stop, and an odb read of that database found the cause:

.. code-block:: text

   hold47066 BUFx2_ASAP7_75t_L at 136.152 0.631 group none   from port scan_in[8] to scan_in_buffer_8/A at 135.918 1.08, group regfile
   hold47126 BUFx2_ASAP7_75t_L at 149.493 0.631 group none   from port scan_in[9] to scan_in_buffer_9/A at 149.418 1.08, group regfile

Hold repair put a buffer between each of two scan inputs on the south edge and its port buffer, at
y = 0.631 um, below the core's first row (1.08 um). ``join_regions`` (legalize.tcl) adds a cell to a
region's group only when its origin lies inside the region's box, so these two stayed in no group, and
the legalizer keeps cells of no group out of every region. With the register file's region and the lanes
region over the core's full height from x = 116.05 to 185.44 um, the nearest rows outside any region lie
beyond 27 um (the legalizer's reach of 500 sites) from both buffers: west of C3's halo at about 100.9 um
and east of 185.44 um. In full-9 the rows west of 127.71 um were free of regions, so such buffers found a
site. The fix for a next region run is to let a new buffer join the group of the cells that it drives
when all of them share one, wherever its origin lies. rr-4 is the fourth attempt at the region; the check
stays in the pending list.

rr-5: new buffers join the group that they drive
------------------------------------------------

rr-3c's floorplan again, with ``legalize`` (legalize.tcl, changed in the clone and not committed) also
putting a cell of no group into the group of the cells that its output drives, when they all share one,
wherever its origin lies. Placement came out as rr-3c's (setup at SS -1.3 ps, TNS -2.3 ps, 127,880
cells), and the tree stage now finished, with no legalization failure:

.. code-block:: text

   ss: insertion 331.7 to 369.1 ps, mean 346.8 ps, skew 37.4 ps over 19195 clock pins; SRAMs 337.4 to 346.6 ps
   ff: insertion 235.1 to 275.7 ps, mean 247.1 ps, skew 40.7 ps over 19195 clock pins; SRAMs 238.6 to 252.0 ps
   setup ss: wns -32.4 ps, tns -560.2 ps
   hold ff: wns -44.1 ps, tns -11899.3 ps

So the fix cures the DPL-0036 stop. But the tree is later than full-9's at this stage (311.9 to 346.2 ps
at SS), the balancing had to raise 577 branches to 352.9 ps, and setup after the tree is 42 ps worse than
full-9's +9.7 ps, so this floorplan is not yet a candidate for a whole run; its global route was not run.
