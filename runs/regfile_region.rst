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

rr-3: a region for the covariance sets too
------------------------------------------

full-7a's diagnosis was that a lanes region takes the place where the placer had put the covariance sets,
so rr-3 gave the sets a region of their own. Both runs were ``make place`` in a clone of d5835d0 with the
synthesis of full-9 reused by its hash, eight threads, beside full-9; rr-3a also went through ``make cts``.
Neither floorplan change was committed.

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

The unit that moves once the band is fenced is the combiner. The next attempt is rr-3b's layout with a
combiner region in the band too: combiner x 61.65 to about 89.8 um, covariance sets about 89.8 to
116.05 um, both near 56% full, so that the band reads combiner, covariance sets, lanes, register file from
west to east. It has not been run. Until a whole run carries such a floorplan the check stays in the
pending list with full-9's figure.
