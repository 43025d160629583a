sharpbill_bre specification
===========================

sharpbill_bre is the L1-RSRP and L1-SINR beam report engine of an FR2 handset modem. It sits after the
FFT in the beam-management path, serves up to eight component carriers, and is one flat ASAP7 hard
macro clocked by ``core_clk`` at 1105.92 MHz (904 ps), nine times the 122.88 MHz NR base rate. It
takes four resource elements (REs) a cycle, measures the configured beam pairs of each carrier's
measurement occasion, and sends a report of the best pairs within 300 cycles of the occasion's last
RE. The ports, packet formats and arithmetic are given in the interface document; this document is
the plan: units, pipeline, memories, clocking, budgets and floorplan.

The block is flat. The register file's two-cycle update loop runs between the lanes and the SINR
unit, and a partition boundary through it would cost about a third of the period in budgets.

Normal operation
----------------

A carrier is first configured by a configuration packet: its control record (sort and group mode,
history filter, IMR map and shifts, panel pairing) and, for each beam pair, an entry with its pilot
map, Gold sequence seed, pair identifier, panel, shifts and offsets. The FFT then sends the symbols
of the carrier's occasion, interleaved with other carriers' symbols. For each beat the resource
decoder tags each RE as a pilot of an entry, an IMR sample or neither, the router spreads the
measured REs over four lanes, and the lanes derotate pilots into 12-bit channel estimates and scale
IMR samples to 12 bits. The combiner passes at most two pilots a beat to the register file's two
update streams, forms the outer products of at most two IMR samples a beat, and adds them into the
carrier's covariance set.

Each update stream multiplies the new estimate with the entry's previous one and adds the lag
products into the entry's sums. When the symbol flagged as the occasion's last ends, the occasion
closes and its report is queued. The report reads the carrier's entries one every three cycles; the
SINR unit forms each pair's RSRP and SINR in a logarithmic unit; the history keeps each pair's last
four values and gives the filtered mean; the sorter picks the best four pairs (or in group mode the
best pair of beams on two panels that can be received together), and the formatter sends five beats.

Why lag products
~~~~~~~~~~~~~~~~

An entry keeps ``A0 = sum(h0[m] * conj(h0[m-1]))``, ``A1`` likewise for chain 1, and the cross sum
``X = sum(h0[m] * conj(h1[m-1]))``, over neighbouring pilots of a symbol. Their real parts estimate the
received pilot energy and the channel's outer product without the noise bias that plain squares
carry, because noise, interference and a wrong pilot sequence do not correlate between neighbouring
pilots. A sum of the complex estimates themselves would give the same noise reduction, but it cancels
when a timing offset turns the channel across a wide resource (design review DR-15), and it needs
wider fields than the register file's two 32-bit fields to hold 144 full-scale pilots (DR-17). The
lag products lose ``cos`` of the turn between neighbouring pilots, 0.02 dB for a 34.7 ns offset at
480 kHz pilot spacing.

The SINR of the two-chain combiner is ``h^H R^-1 h``. With ``adj(R)`` the adjugate it equals
``q / det(R)``, where ``q = R11*E0 + R00*E1 - 2*Re(R01*conj(X))`` uses the full cross term
(DR-1). The entry's sums stand in for ``E0 = |h0|^2``, ``E1 = |h1|^2`` and ``X = h0*conj(h1)``.

Units and pipeline
------------------

.. list-table::
   :header-rows: 1
   :widths: 18 62 20

   * - Unit
     - Function
     - Instance
   * - input stage
     - input register with a one-beat skid for the hold-off, packet framing, occasion and symbol
       state, configuration parser, descriptor table of ``ENTRIES`` entries with their owners
     - ``u_input``
   * - Gold generators
     - one per entry, stepped two bits a pilot; x1 restarts at its state after the 1600-step
       offset, x2 at the raw seed, and x2's offset is applied at the output by the first two rows
       of the advance matrix, so a seed is stored as written
     - ``u_input``
   * - decoder and router
     - per-entry pilot trackers (next pilot, remaining count), RE ownership, the two-lowest
       selection, IMR range, compaction of measured REs and rotation to lane ``n mod 4``
     - ``u_input``
   * - lanes
     - derotation by the QPSK pilot with the rounding half added, then shift and saturation to
       12 bits; an IMR sample passes through the same path unrotated
     - ``u_lane_0`` to ``u_lane_3``
   * - combiner and covariance
     - two update streams; the beat's IMR outer products from two product units (squarers and
       radix-4 Booth products reduced in one Dadda tree each); per-carrier covariance sets with
       whole-set saturation, the set read one cycle ahead of its add
     - ``u_combiner``, ``u_covariance``
   * - register file
     - ``ENTRIES`` x 64 energy bank (A1, A0), cross bank (Xi, Xr) and previous-estimate bank; two
       update streams with lag products and the two-cycle read-add-write loop with forwarding; a
       third read port for the report
     - ``u_regfile``
   * - SINR unit
     - block-floating scaling, two shared 16 x 16 multipliers used twice a pair, logarithm by
       leading one and the 64-entry table
     - ``u_sinr``
   * - history
     - two 256 x 128 banks, pair identifier by occasion slot; 64 x 4 valid flip-flops
     - ``u_history``
   * - sorter, report
     - best four or group mode; report queue, report table and formatter
     - ``u_sorter``, ``u_report``
   * - capture, output
     - four 256 x 64 capture banks, drain; report-stream arbitration and a two-entry skid buffer
     - ``u_capture``, ``u_output``

The register-file loop is fixed at two cycles: the entry read is registered in the first cycle and
the saturating add and write complete in the second. An update of an entry that either stream wrote
in the cycle before takes that cycle's write data instead of the stale read, so pilots of one entry
in consecutive beats are forwarded. The previous estimate is forwarded the same way.

Size
~~~~

At ``ENTRIES = 24``, the lowest entry count that the statement of work accepts, the block is planned
at 117,063 cells, six SRAM macros among them. The figures below are from run full-5 synthesis (commit
ed19b1d), before scan insertion, buffering and repair. They are 958 cells above the frozen RTL's
116,105 (run full-4), 815 of them in the register file, where that commit registers the entry-read
select a cycle ahead of the read.
The statement of work gives about 50,000 cells as an estimate, made before the entry contents and the
interference path were fixed. Three features of the function set the difference. An entry holds
lag sums, cross sums and the previous estimate (see Why lag products), read through eight ports in
all. A pilot sequence continues across the symbols of an occasion while other carriers' symbols come
between them, so every entry keeps its own Gold generator and pilot tracker. The interference
covariance and the full cross term need product units of their own.

.. list-table::
   :header-rows: 1
   :widths: 20 12 68

   * - Unit
     - Cells
     - What sets the size
   * - ``u_input``
     - 35,087
     - Configuration tables of 24 entries (pilot map, seed and pair identifier, offsets, 121 bits an
       entry) and eight carrier control records, 3,392 flip-flops loaded from any of a beat's four
       records and read by the report through a 24-way select. A Gold generator for every entry
       (1,488 flip-flops) and a pilot tracker for every entry (552 flip-flops) compared with the
       beat number. The selection of the beat's two lowest pilots, the 256-bit input register, the
       512-bit stage beside the decoder and the router. 7,016 flip-flops in all.
   * - ``u_lane_0`` to ``u_lane_3``
     - 5,960
     - 1,490 each. Derotation of both chains' I and Q by two 18-bit adds with the rounding half, then
       shift and saturation to 12 bits. 78 flip-flops each.
   * - ``u_combiner``
     - 9,148
     - Two IMR product units (squarers and radix-4 Booth products reduced in one Dadda tree each)
       that form the outer products of two samples a beat, with Kogge-Stone carry adds. 557
       flip-flops.
   * - ``u_covariance``
     - 7,820
     - Eight covariance sets, one per carrier, of four 32-bit sums and a 16-bit sample count (1,160
       flip-flops), four 32-bit adds with the whole-set range test, and the set read a cycle ahead of
       its add with the bypass from the commit stage. 1,574 flip-flops.
   * - ``u_regfile``
     - 33,226
     - Energy and cross banks of 24 x 64 bits with three read ports each, and the previous-estimate
       bank of 24 x 48 bits with two, 4,224 flip-flops behind 72 entry clock gates. Every read port is
       an AND-OR select over 24 entries. Two update streams, each with four sums of two 12 x 12 lag
       products in carry-save form, the saturating add of the two-cycle loop with its forwarding, and
       24 entry-select flip-flops. 5,553 flip-flops in all.
   * - ``u_sinr``
     - 6,487
     - Block-floating scaling, two 16 x 16 radix-4 Booth multipliers summed in one carry-save tree,
       two logarithm units with the 64-entry table, and the pair's offsets and shifts. 629 flip-flops.
   * - ``u_history``
     - 8,738
     - Two 256 x 128 macros and their wrappers. Record-valid flip-flops for 64 pairs by four
       occasions and the slot pointers, the staging of three older records, sums of up to four
       values and the mean of three as a multiply by 21,845, and the staging bank and copy list of
       the background copy. 1,586 flip-flops.
   * - ``u_sorter``
     - 4,778
     - Conversion of logarithms to report steps by a multiply by 3,083 (RSRP) or 6,166 (SINR), the
       best-four insertion list, and group mode's best pair for each panel pair. 780 flip-flops.
   * - ``u_report``
     - 3,071
     - Report queue of eight carriers, report table (covariance, counts, pairing), pair reads and
       the formatter. 697 flip-flops.
   * - ``u_capture``
     - 1,886
     - Four 256 x 64 macros, their wrappers' held read data, and the arm and drain control. 344
       flip-flops.
   * - ``u_output``
     - 771
     - Report-stream arbitration and the two-entry skid buffer of 67-bit beats. 139 flip-flops.
   * - ``u_reset_sync``, top level
     - 91
     - The synchronizer (7) and the top level's port buffers and tie cells (84).
   * - total
     - 117,063
     - 19,189 flip-flops, 205 clock gates and six macros.

The input stage and the register file hold 58% of the cells and grow with ``ENTRIES``, which is why
the entry count is the lowest accepted.

Memories
--------

.. list-table::
   :header-rows: 1

   * - Instances
     - Macro
     - Use
   * - ``u_capture.u_ram_0`` to ``u_ram_3``
     - fakeram_256x64
     - lane ``k``'s measured REs of one armed symbol, raw 64-bit words; written while capturing, read
       while draining, never both
   * - ``u_history.u_ram_0``, ``u_ram_1``
     - fakeram_256x128
     - history records, address ``{pair_id, slot}``; ``u_ram_0`` is the committed bank and
       ``u_ram_1`` the staging bank

Every macro sits behind a wrapper that holds the read data while the RAM is idle. The fakeram views
have one timing view for every corner, so SRAM timing and power figures are estimates. For static IR
drop the 256 x 64 macro is modelled at 3 mW and the 256 x 128 at 5 mW.

History
~~~~~~~

A report reads the three older records of each pair from the committed bank and writes the pair's new
record into the staging bank. Once the last pair's reads have ended, the new records are copied into
the committed bank, one a cycle, and the next report starts only after the copy has ended, even if
its packet has already left. Reports therefore never overlap the copy. The committed bank is read only
while a report fetches older records and written only by the copy. The staging bank is written only
while a report's pairs arrive and read only by the copy, which starts after the last of those writes
has reached the RAM. No read of either bank meets a write of the same bank, and a report sees the
records of the report before it in the committed bank.

The wrapper holds a posted write for one cycle when a read takes the port, and a read of the word in
flight returns the new data. The history never uses that forwarding. It stays, because the wrapper must
return the new data to any read, whatever its user's schedule, and a posted write would otherwise
leave a stale word. Mutants in the forwarding survive, because the order above keeps every input at
the ports from reaching it.

Clocks, reset and test
----------------------

``core_clk`` is the only clock. Functional logic uses a synchronous reset taken from a two-flop
synchronizer, because ASAP7 scan flip-flops have no asynchronous reset. ``s_axis_re_tready`` and
``m_axis_rpt_tvalid`` are ANDed with ``core_rst_n``, so no transfer is taken or offered from the moment
reset is asserted (DR-9). In ``test_mode`` the synchronizer is bypassed and the tester controls reset.

The synchronizer's flops clear asynchronously, so the assertion reaches the data inputs of the
synchronous-reset flip-flops at any point of the cycle. A flip-flop that goes metastable at that edge is
cleared at the next one, and the release keeps the reset for two more edges. The AND holds the two
handshake outputs low while ``core_rst_n`` is low, so such a value never reaches the neighbours. The
FFT's and the DSP cluster's sides of the streams are reset with the block, and ``core_rst_n`` is held
low for at least two periods (see Reset in the interface document). Both rules come from DR-19.

Clock gates are ICG cells behind a wrapper, with their test enable on ``scan_en``. Each register-file
entry has its own gate in each bank, so that no entry needs a hold multiplexer, and the tree builder
balances the gated branches. Flip-flops are SDFH scan flip-flops with only a QN output, so chains
invert. Sixteen chains of 1,199 or 1,200 flip-flops are stitched after global placement, with ``scan_in``
and ``scan_out`` on the south edge; shift runs at 100 MHz in the ``shift`` mode. No chain ends on the
synchronizer's first stage, which is not scanned.

Timing budgets
--------------

At SS (0.63 V, 100 C) the 904 ps period less 27 ps of setup uncertainty and about 60 ps of 5% OCV on
the data and clock paths leaves about 815 ps. The SDFH clock-to-QN (73 ps) and setup (24 ps) leave
about 718 ps of logic, about 17 LVT gate levels at 42 ps, and pipeline stages are cut to that figure.

.. list-table::
   :header-rows: 1

   * - Interface
     - External delay
     - Left inside
     - Rule
   * - ``s_axis_re_*`` inputs
     - 407 ps
     - 904 - 407 - 27 = 470 ps
     - straight into registers at the west edge
   * - ``s_axis_re_tready``
     - 407 ps
     - 470 ps
     - from a register, ANDed with reset
   * - ``m_axis_rpt_*`` outputs
     - 452 ps
     - 904 - 452 - 27 = 425 ps
     - straight from registers at the east edge
   * - ``m_axis_rpt_tready``
     - 452 ps
     - 425 ps
     - into the skid buffer's control

External minimum delays are 0 ps, and hold is checked at FF with 10 ps of uncertainty. Each fakeram
input needs about 50 ps of hold. The port registers must be clocked within 30 ps of the mean clock
arrival (5% of the period is 45 ps).

Clock tree
~~~~~~~~~~

The clock enters at the southwest corner and the tree is rooted at the core's centre. With the
core's half width and half height as the trunk, and SLVT clock buffers with the clock wire modelled
on M5, the budget is 80 ps of trunk and 240 ps of tree, 320 ps against the 350 ps cap, with skew below
80 ps (DR-10, DR-11). The tree builder balances the gated branches itself; the fakeram clock pins are
hung on the register tree after it is built, so that the SRAMs are clocked with their flip-flops.

Report latency
~~~~~~~~~~~~~~

From the last RE beat of an occasion to the last report beat, with ``m_axis_rpt_tready`` high: the
input stage, decoder, lanes and combiner, the update drain, three cycles a pair for the report reads
and the three history reads (72 cycles for 24 pairs, 96 for 32), the SINR and logarithm pipeline,
the sorter and five report beats, plus at most one capture packet of 32 beats already on the stream.
The bench measures the figure (``FIGURE report_latency_cycles``) against the 300-cycle limit.

Floorplan
---------

The outline is a rectangle whose width is 1.5 times its height. The six macros take 5,618 um2 (four
16.72 x 42 um capture banks and two 16.72 x 84 um history banks). The core, 250.992 x 167.400 um in a
die of 253.152 x 169.560 um, was sized for 52% from the synthesis of the frozen RTL with plain flops
(run full-1 in runs/: 16,484 um2 of cells, 52.6%; the row grid rounds the size). Global placement
starts after the scan stage has put each flop's scan twin in its place, and on that netlist the
starting utilization is 56.2% against the 52% target (17,991 um2 of cells, measured by
``check_floorplan`` on ``pdn.odb`` in run full-10; 55.9% with the freeze's 17,879 um2), a miss listed
in ``signoff/pending``. 52% would need a core of about 45,400 um2. The outline is fixed at the RTL
freeze and the macro's LEF is held by integration, so it stays.

RTL freeze
~~~~~~~~~~

The RTL is frozen at commit 66c02e1 (``ENTRIES = 24``, 116,105 cells at synthesis). The last changes
before it came from the runs: the covariance set read a cycle ahead and the register file's
forwarding select after the bank (placement at SS), and the clock gates of the Gold generators and
configuration tables on early enables (gate enables after the first clock tree). A later RTL change
needs a reason from a report, a review or a failing test, recorded in runs/ or the review table.

Data flows west to east. The input stage sits at the west edge beside the RE pins, RE 0 at the north
end. The four lanes follow, with the capture banks flush with the north edge (lanes 0 and 1, R0)
and the south edge (lanes 2 and 3, mirrored in x), so that each bank's pins on its west side face
its lane. The register file is a placement region in the middle band, adjoining the lanes on its
west and the SINR unit on its east. The SINR unit, history, sorter, report and output sit in the
east band; the two history banks are flush with the north and south edges and offset in x, because
each is 84 um tall. Report pins are on the east edge; clock, reset and test pins on the south edge,
with ``core_clk`` at the southwest corner. Every macro has a halo, and facing pin edges have channels
of at least 10 um.

Power uses M1 and M2 rails, an M5 and M6 mesh, and M8 and M9 straps, which are the block's supply
pins. Signals use M2 to M7.

Configuration limits
--------------------

* A pilot sequence is indexed from the entry's first pilot of the occasion and continues across its
  symbols, as for PBCH DMRS. A sequence that restarts each symbol, as for CSI-RS, needs one entry a
  symbol.
* Pilot spacing is 4 subcarriers or more, so an entry has at most one pilot a beat.
* The product shift should be at least ``ceil(log2(pilots)) - 8`` for full-scale estimates, so that
  the sums cannot saturate; the report adds the shift back.
* The IMR sample shift should bring the received samples within 12 bits, and the IMR product shift
  should be at least ``ceil(log2(N)) - 8`` for ``N`` full-scale samples, so that the covariance set
  cannot saturate. For 1,056 samples at ``|y| = 4,096`` these are 2 and 3 (DR-18). A set that saturates
  anyway is frozen with its sample count, so the SINR is still the mean over the samples in the set.
* Pair identifiers must differ within a report.
