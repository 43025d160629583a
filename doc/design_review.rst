Design review
=============

The plan was reviewed against the requirements alone by reviewers who had no part in it. Each finding
below came with a concrete failing case. The fix column says what the plan does now, and the last
column names the bench run or flow run that shows it. Bench runs are named by their plusargs
(``case=sinr``); runs in runs/ by their record.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - The SINR numerator left out the R01 cross term. With an interferer equal on both chains
       (R00 = R11 = 1e5, Re R01 = 0.99e5) and a channel h = [a, a], the SINR read 20 dB where the
       true value is 0 dB.
     - high
     - Each entry keeps cross sums Xr and Xi beside A0 and A1, and the SINR unit evaluates the
       full quadratic form against the adjugate, cross term included.
     - ``case=sinr``: h = [a, a] and h = [a, -a] against a correlated interferer
   * - DR-2
     - Squaring each derotated pilot made derotation pointless, because the magnitude of y times a
       QPSK pilot does not depend on the pilot. An untransmitted beam read only 3 dB below a real one
       and a wrong seed went unnoticed.
     - high
     - The entry sums products of neighbouring derotated pilots. Noise, foreign signals and a wrong
       sequence do not correlate between pilots, so they average towards zero.
     - ``case=sequence``: wrong seed and untransmitted beam; mutants in the Gold generator
   * - DR-3
     - Comb-4 resources (PBCH DMRS, density-3 CSI-RS) put every pilot of a symbol into one lane, so
       one capture SRAM overflowed at 256 of 792 pilots while three stayed empty.
     - medium
     - The router sends the n-th measured RE of a symbol to lane n mod 4, so capture holds 1,024
       REs of a symbol.
     - ``case=capture``: 792 comb-4 pilots captured and drained in order
   * - DR-4
     - The next occasion's first beat replaced the configuration while the previous report's last
       pairs were still in the SINR unit, sorter and formatter.
     - high
     - A carrier's packets are held off until its report has read its entries. The carrier fields
       are taken into the report table when the report starts, and each pair's fields travel with
       the pair.
     - ``case=occasions``: back-to-back occasions with different configurations
   * - DR-5
     - Without a carrier tag, an SSB burst of one carrier during another carrier's occasion was
       decoded with the wrong map and added into the wrong entries.
     - high
     - ``s_axis_re_tuser`` carries the carrier number. Entries, occasions, covariance sets and reports
       are kept per carrier.
     - ``case=occasions``: two carriers' occasions overlapping in time
   * - DR-6
     - Legal maps exceed the per-beat update limits (three frequency-multiplexed density-3 resources),
       which corrupted results silently.
     - high
     - The two lowest-numbered entries of a beat are updated, the rest dropped and flagged. One
       covariance set a beat follows from one set per carrier.
     - ``case=sequence``: three resources in one beat, flag and unaffected pairs
   * - DR-7
     - Full-scale correlated interference saturated R00 and R11 but not R01, so det R went negative;
       a full-scale resource wrapped its sum.
     - high
     - Sums saturate. A covariance set saturates as a whole and is frozen; d <= 0, q <= 0 or an
       empty set gives SINR code 0 and a flag.
     - ``case=sinr``: full scale, empty IMR set
   * - DR-8
     - After a reset in mid-traffic the history valid bits read from the SRAM were stale or random.
     - high
     - The 64 x 4 record-valid bits are flip-flops cleared by reset. SRAM contents are never trusted
       without them.
     - ``case=reset``: reset in mid-traffic, then a filtered report
   * - DR-9
     - ``s_axis_re_tready`` was a plain register with synchronous reset, so a reset asserted just before
       an edge took one beat and then lost it.
     - medium
     - tready is the AND of its register and ``core_rst_n``, so it drops as soon as reset is asserted.
     - ``test=reset_phases``: reset at every phase of a beat
   * - DR-10
     - Clock insertion from the southwest corner to the register file and back to the west
       registers came to 380 to 410 ps against the 350 ps cap.
     - high
     - The tree is rooted at the core's centre with SLVT clock buffers, within 80 ps of trunk and
       240 ps of tree.
     - floorplan estimate in runs/; after the tree of run full-1, 283.7 to 409.1 ps at SS
       (SRAMs 318.9 to 368.6 ps): the cap is still missed, open
   * - DR-11
     - About 64 clock gates below a hand-built trunk left gated branches unbalanced (84 ps of skew).
     - high
     - The tree builder balances the gated branches itself; no hand-built trunk stands above the
       gates. The register file gates each entry of each bank, 72 gates at 24 entries; the whole
       design has 205 gated branches.
     - after the tree of run full-1: 205 gated branches, skew 125.4 ps at SS and 117.2 ps at FF
       against 80 ps, open
   * - DR-12
     - The lanes' 32 multipliers were underestimated, so the block was nearer 55,000 to 60,000 cells.
     - medium
     - ``ENTRIES`` follows the first synthesis's count by unit.
     - first synthesis record in runs/
   * - DR-13
     - A hold-off after every occasion cut back-to-back one-symbol occasions to 2.6 REs a cycle.
     - medium
     - The hold-off applies only to the same carrier's packets, which NR timing puts about 9,860
       cycles later.
     - ``case=workload`` (FIGURE re_per_cycle) and ``case=occasions`` (forced early occasion)
   * - DR-14
     - The budget left out clock-path OCV and real gate delays.
     - medium
     - About 718 ps of logic, 17 LVT levels a stage.
     - placed timing at SS in runs/

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-15
     - A coherent sum over a wide resource cancels under an ordinary timing offset. A single-path SSB
       34.7 ns late turns each of 60 PBCH DMRS pilots 6 degrees from the last, so the sum of the
       symbol is near zero and a strong beam reads lowest.
     - high
     - The entry sums lag products of neighbouring pilots, which lose only cos 6 degrees
       (0.02 dB) to the same offset and still average noise down (DR-2).
     - ``case=sequence``: a beam with a 34.7 ns offset against one without
   * - DR-16
     - An entry of a carrier whose report had not read it yet was released and given to another
       carrier, whose first update overwrote it.
     - high
     - Entries have an owner. A carrier can take only free entries, and its own packets,
       configuration included, are held off while its report is pending, so it cannot release an
       entry before it is read. A record for another carrier's entry is ignored and flagged.
     - ``case=occasions``: a claim of a pending carrier's entry
   * - DR-17
     - 16-bit coherent sums saturated after 16 full-scale pilots, so two strong beams 6 dB apart
       read the same.
     - medium
     - The sums are 32 bits, and the product shift, set from the pilot count, keeps full-scale
       products from saturating; the report adds the shift back.
     - ``case=sinr``: two full-scale beams 6 dB apart over 144 pilots
   * - DR-18
     - IMR products were taken as squares of the received 16-bit samples. With interference at
       ``|y| = 4,096`` on each chain, 18 dB below full scale, each sample adds 2^24 to R00, so a 32-bit
       sum would be full after 256 of the 1,056 IMR samples of a 264-RB carrier. A division by the
       configured count would then read every SINR of the carrier about 6 dB high.
     - high
     - No change, because the case does not hold. The lanes scale IMR samples by the carrier's sample
       shift and saturate them to 12 bits, and the products are shifted by the IMR product shift
       before they are added. With shifts 2 and 3 the 1,056 samples give R00 = 138,412,032, 6% of the
       range. A set that saturates anyway is frozen with its count ``N``, so its SINR is the mean over
       the samples in it, and the flag is set. The shift rule is in the configuration limits.
     - ``case=sinr``: 1,056 samples at ``|y| = 4,096`` read the same SINR code as the same occasion
       at ``|y| = 256``; full-scale samples without a product shift freeze after 512 samples and read
       the same code, with the flag
   * - DR-19
     - ``core_rst_n`` falls in mid-traffic just before a clock edge. Through the AND, tready and tvalid
       fall inside the setup window of the FFT's and the DSP cluster's flip-flops, and the same edge
       reaches the data inputs of the block's synchronous-reset flip-flops, so the tvalid register could
       go metastable and pass that on to the DSP cluster.
     - medium
     - Fixed in the specification, without an RTL change. ``core_rst_n`` is the reset of both streams:
       the top asserts it to the FFT's master and the DSP cluster's slave at the same time, and holds it
       low for at least two periods. The handshakes then change only after a rising edge, except that
       they fall with reset. A block flip-flop that goes metastable at the assertion is cleared at the
       next edge, and the AND keeps the ports low meanwhile. A reset of the block alone while a
       neighbour's side runs is not supported.
     - ``test=reset_phases``, in both modes: a monitor that fails on a change of tready or tvalid
       between edges other than their fall with reset, resets 2 ps before an edge in every phase, and
       resets that meet a report beat in flight
   * - DR-20
     - The router counts IMR samples in the lane rotation. In a 264-RB symbol whose beats measure a
       pilot and then an IMR sample, pilots reach lanes 0 and 2 only, 396 each, so their 256-word
       capture banks drop 280 pilots while the banks of lanes 1 and 3 stay empty.
     - medium
     - No change, because the case does not hold. Capture stores every measured RE, IMR samples
       included, so lanes 1 and 3 capture the IMR samples. The four banks fill alike with the symbol's
       first 1,024 measured REs in order, 512 pilots and 512 IMR samples, and then the overflow flag is
       set, as the interface specifies.
     - ``case=capture``: 1,584 pilots alternating with 1,584 IMR samples in a 264-RB symbol (the IMR is
       one range, so this is the nearest legal pattern), drained and compared with the model
