sharpbill_bre interface
=======================

sharpbill_bre takes post-FFT resource elements (REs) on a 256-bit AXI4-Stream slave, four REs a
cycle, measures the configured beam pairs of each measurement occasion of up to eight component
carriers, and sends a beam report of the best pairs on a 64-bit AXI4-Stream master. The same output
stream carries pilot capture packets. This document gives everything that can be seen at the ports,
fully enough to verify the block from. All arithmetic below is exact: the reference model and the RTL
agree bit for bit on the report stream.

Ports
-----

All ports are synchronous to the rising edge of ``core_clk`` except ``core_rst_n``.

======================  ===  =====  ==============================================================
Port                    Dir  Width  Function
======================  ===  =====  ==============================================================
core_clk                in   1      the only clock, 904 ps in functional mode
core_rst_n              in   1      reset, active low, asserted asynchronously
test_mode               in   1      0 in functional use; 1 bypasses the reset synchronizer
scan_en                 in   1      scan shift enable; 0 in functional use
scan_in                 in   16     scan chain inputs
scan_out                out  16     scan chain outputs (low until scan insertion)
s_axis_re_tdata         in   256    four REs, RE ``j`` in bits ``64j+63:64j``
s_axis_re_tuser         in   8      packet kind and tags, read on a packet's first beat
s_axis_re_tlast         in   1      last beat of a packet
s_axis_re_tvalid        in   1
s_axis_re_tready        out  1      low in reset and during a hold-off
m_axis_rpt_tdata        out  64     report or capture beat
m_axis_rpt_tuser        out  2      packet kind: 1 beam report, 2 pilot capture
m_axis_rpt_tlast        out  1      last beat of a packet
m_axis_rpt_tvalid       out  1      low in reset
m_axis_rpt_tready       in   1
======================  ===  =====  ==============================================================

A transfer takes place on a rising edge at which both tvalid and tready are high.
``m_axis_rpt_tdata``, ``m_axis_rpt_tuser`` and ``m_axis_rpt_tlast`` hold while tvalid is high and
tready is low.

RE format
~~~~~~~~~

Each 64-bit RE holds two receive chains. Chain ``c`` has its I sample in bits ``32c+15:32c`` and its
Q sample in bits ``32c+31:32c+16``, each a 16-bit two's-complement number.

RE stream packets
-----------------

The RE stream is a sequence of packets. A packet starts with a beat whose ``tuser[1]`` is set and ends
with the beat whose ``tlast`` is set. A beat with ``tuser[1]`` set always starts a new packet, even if
the previous one had no ``tlast``; the unfinished packet then ends at the beat before. Beats that
arrive between a ``tlast`` and the next start beat are accepted and ignored.

======  ==================================================================================
tuser   Meaning on the first beat of a packet (ignored on other beats)
======  ==================================================================================
[0]     1: configuration packet; 0: symbol packet
[1]     start of packet
[2]     symbol packet: this symbol is the last symbol of the carrier's occasion
[5:3]   carrier number, 0 to 7
[6]     symbol packet: arm pilot capture for this symbol
[7]     reserved, ignored
======  ==================================================================================

A symbol packet carries one OFDM symbol of one carrier. Beat ``b`` of the packet (``b`` counted from 0
at the start beat) carries subcarriers ``k = 4b + j`` for RE ``j``. Subcarrier numbers run to 4095; beats
after the 1024th beat of a symbol are accepted and not measured.

Occasions
~~~~~~~~~

Each carrier has an occasion that is either open or closed. A symbol packet of a closed carrier
opens its occasion, which starts the occasion's accumulation from zero. The occasion's symbols are
numbered from 0, the opening symbol, and symbols numbered 14 and above are not measured. The
occasion closes at the last beat of a symbol packet whose ``tuser[2]`` is set, and its report is then
queued. A one-symbol occasion opens and closes in the same packet.

Hold-off
~~~~~~~~

From the close of a carrier's occasion until the report has read all of that carrier's entries, the
carrier is report-pending. The first beat of any packet (symbol or configuration) of a report-pending
carrier is accepted into the input register and held there, and ``s_axis_re_tready`` is low from the
next cycle until the carrier is no longer report-pending. The held beat is then processed and tready
rises again. So exactly one beat, the held one, is accepted during a hold-off, because tready comes
from a register. Apart from reset this is the only time that tready is low.

Reset
-----

``core_rst_n`` low forces ``s_axis_re_tready`` and ``m_axis_rpt_tvalid`` low at once, without waiting
for a clock edge, so that no transfer can take place in reset. The release is synchronized by two
flip-flops. Every state of the block is cleared while reset is applied: configuration (all entries
free, every carrier control zero), occasions (closed), covariance sets, accumulators, report queue,
occasion counters, history records (all invalid), capture (idle) and the output stream (empty).
``s_axis_re_tready`` is high from the third rising edge of ``core_clk`` (the first with ``test_mode``
high) after ``core_rst_n`` rises, and
a beat offered from the first cycle after the release is accepted once tready is high. A report or
capture packet that was partly sent when reset was asserted is not resumed. With ``test_mode`` high
the synchronizer is bypassed and ``core_rst_n`` acts on the next clock edge.

``core_rst_n`` must stay low for at least two periods of ``core_clk``. ``s_axis_re_tready`` and
``m_axis_rpt_tvalid`` then change only just after a rising edge of ``core_clk``, except that both fall
when ``core_rst_n`` falls, at any point of the cycle. The release never reaches them, because the
registers behind them have been cleared at a rising edge in reset. A shorter pulse can end before
that edge, and tready or tvalid then rises again between edges.

From the first rising edge at which ``core_rst_n`` is low, no beat is transferred on either stream.
When ``core_rst_n`` falls within the setup and hold window of an edge, the flip-flops that sample the
falling tready in the FFT, or the falling tvalid in the DSP cluster, see an asynchronous change and
can go metastable. The block drops the beat of that edge in either case. ``core_rst_n`` is therefore
the reset of both streams, in the way that one ``ARESETn`` serves both ends of an AXI4-Stream
interface: the top must assert the same reset, at the same time, to the FFT's RE-stream master and
to the DSP cluster's report-stream slave, and each treats it as a reset of its side of the interface.
The beat in flight is then dropped on both sides, and no flip-flop that samples tready or tvalid is out
of reset when they fall. A reset of this block alone, while a neighbour's side of a stream runs, is not
supported. After the release the FFT may offer a beat at once. That beat must start a packet, and it
is accepted once tready is high. The DSP cluster sees tvalid low until the block has a new packet.

Configuration
-------------

A configuration packet applies to the carrier given on its first beat. Each beat carries four 64-bit
records, record ``j`` in bits ``64j+63:64j``, applied in order. The record type is in bits ``63:60``.
Types other than 1 to 4 are ignored. Reserved bits are ignored.

If the carrier's occasion is open when the first beat is accepted, the whole packet is rejected, its
records are not applied, and the flag *configuration rejected* is set in the carrier's next report.
Other carriers' occasions are not affected by any configuration packet.

Entries
~~~~~~~

The block has ``ENTRIES`` entries (24 in this implementation). An entry is one beam pair: a CMR
resource measured on one receive panel. Each entry is free or owned by one carrier. A type 2 record
with enable set claims the entry for the packet's carrier if it is free or already owned by that
carrier; with enable clear it releases an entry that the carrier owns, and it does nothing to a free
entry. A record that names an entry
owned by another carrier, or an entry number of ``ENTRIES`` or more, is ignored and sets the flag
*entry conflict* in the carrier's next report. Type 3 and 4 records apply only to entries that the
carrier owns after the records before them; otherwise they are ignored with the same flag. Because a
carrier's own packets are held off while it is report-pending, an entry is never released or reused
before its results have been read.

Carrier control record (type 1)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

=======  ====================  ================================================================
Bits     Field                 Meaning
=======  ====================  ================================================================
0        sort_mode             0: sort by RSRP; 1: sort by SINR
1        group_mode            1: report the best pair of beams on two different panels
2        filter                1: report the mean over the history records
5:3      imr_sample_shift      IMR sample shift ``shi``, 0 to 7
9:6      imr_product_shift     IMR product shift ``ship``, 0 to 15
21:10    imr_first             first IMR subcarrier
33:22    imr_count             number of IMR subcarriers; 0 means no IMR
47:34    imr_symbols           bit ``i``: occasion symbol ``i`` carries the IMR
53:48    pairing               panels that can be received together, one bit for each of the
                               panel pairs (0,1), (0,2), (0,3), (1,2), (1,3), (2,3), in that order
=======  ====================  ================================================================

Resource map record (type 2)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

=======  ====================  ================================================================
Bits     Field                 Meaning
=======  ====================  ================================================================
5:0      entry                 entry number
6        enable                1: claim the entry; 0: release it
18:7     first                 subcarrier of the first pilot
22:19    step                  pilot spacing in subcarriers, 4 to 15; 0 to 3 are taken as 4
32:23    count                 pilots per symbol, 0 to 1023
46:33    symbols               bit ``i``: occasion symbol ``i`` carries the resource
49:47    estimate_shift        estimate shift ``she``, 0 to 7
53:50    product_shift         product shift ``shp``, 0 to 15
55:54    panel                 receive panel, 0 to 3
=======  ====================  ================================================================

A claim with enable set writes all fields. The sequence and offsets of a newly claimed entry keep
their previous values until type 3 and 4 records set them; after reset they are undefined until
written.

Resource sequence record (type 3)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

=======  ====================  ================================================================
Bits     Field                 Meaning
=======  ====================  ================================================================
5:0      entry                 entry number
36:6     seed                  ``c_init`` of the pilot's Gold sequence
42:37    pair_id               beam pair identifier, 0 to 63, which also addresses the history
=======  ====================  ================================================================

Resource offsets record (type 4)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

=======  ====================  ================================================================
Bits     Field                 Meaning
=======  ====================  ================================================================
5:0      entry                 entry number
21:6     rsrp_offset           signed, in 1/64 of a binary logarithm unit (about 0.047 dB)
37:22    sinr_offset           signed, same unit
=======  ====================  ================================================================

The offsets carry the calibration and the correction from lag pairs to a mean (below).

Measurement
-----------

Resource decoding
~~~~~~~~~~~~~~~~~

In occasion symbol ``i`` of carrier ``c``, an entry owned by ``c`` whose ``symbols`` bit ``i`` is set has
pilots at subcarriers ``first + n*step`` for ``n`` from 0 to ``count - 1``, where that is below 4096.
Because the step is at least 4, an entry has at most one pilot in a beat. In each beat:

1. Each RE that is a pilot of one or more entries belongs to the lowest-numbered of them. For the
   other entries that pilot is dropped.
2. Of the entries that own a pilot in the beat, the two lowest-numbered are kept and the pilots of
   the rest are dropped.
3. An RE is an IMR sample if occasion symbol ``i`` has its ``imr_symbols`` bit set, its subcarrier lies
   in ``[imr_first, imr_first + imr_count)``, and it is no entry's pilot.
4. Of the beat's IMR samples, the two lowest-numbered are used and the rest are not counted.

A dropped pilot sets the flag *CMR excess* in the carrier's next report and leaves its entry
unchanged. An IMR sample that is not used sets no flag, because the covariance is a mean over the
samples that are counted. Kept pilots and used IMR samples are the measured REs. At most two entries
and one covariance set (the carrier's own, with at most two samples) are updated in a beat.

Pilot sequence
~~~~~~~~~~~~~~

Each entry has a pilot index ``m`` that is 0 at its first pilot of the occasion and counts every pilot
of the entry that arrives in the occasion, dropped ones included, across its symbols. The pilot is
the QPSK symbol of the Gold sequence of TS 38.211, section 5.2.1: ``x1(0) = 1``, ``x1(1..30) = 0``,
``x2(0..30)`` the bits of ``seed``, ``x1(n+31) = x1(n+3) xor x1(n)``,
``x2(n+31) = x2(n+3) xor x2(n+2) xor x2(n+1) xor x2(n)``, ``c(n) = x1(n+1600) xor x2(n+1600)``. Pilot
``m`` uses ``a = 1 - 2*c(2m)`` and ``b = 1 - 2*c(2m+1)``. A sequence that restarts at each symbol, as
for CSI-RS, is configured as one entry per symbol.

Lanes
~~~~~

The ``n``-th measured RE of a symbol (counted from 0 in RE order) goes to lane ``n mod 4``. Rounding
and saturation are:

* ``rnd(v, s) = v`` for ``s = 0``, else ``floor((v + 2^(s-1)) / 2^s)`` (round half up);
* ``sat12(v)`` limits ``v`` to ``[-2048, 2047]``.

For a kept pilot with samples ``yI, yQ`` on chain ``c``, the derotated value is ``vI = a*yI + b*yQ`` and
``vQ = a*yQ - b*yI``, and the estimate is ``I_c = sat12(rnd(vI, she))``, ``Q_c = sat12(rnd(vQ, she))``.

For an IMR sample, each of ``I0, Q0, I1, Q1`` is ``sat12(rnd(y, shi))`` of the received value, and the
sample's outer product is ``P00 = I0^2 + Q0^2``, ``P11 = I1^2 + Q1^2``, ``P01r = I0*I1 + Q0*Q1``,
``P01i = Q0*I1 - I0*Q1``.

Covariance sets
~~~~~~~~~~~~~~~

Each carrier has one covariance set of four signed 32-bit sums ``R00, R11, R01r, R01i`` and a 16-bit
sample count ``N``, all zero at the start of the carrier's occasion. In each beat with used IMR samples,
each sum of the beat's outer products is shifted, ``floor(sum / 2^ship)``, and added. If any of the
four results would lie outside the signed 32-bit range, the set keeps its previous values, the
*covariance saturated* flag is set, and the set takes no further samples in that occasion. Otherwise
``N`` grows by the beat's number of samples, stopping at 65535.

Entry accumulators
~~~~~~~~~~~~~~~~~~

Each entry holds its previous estimate (``pI0, pQ0, pI1, pQ1``) with a valid bit, and four signed
32-bit sums: ``A0, A1`` (the two fields of the register file) and ``Xr, Xi`` (the cross sums). The sums
are zero at the start of the owner's occasion, and the valid bit is cleared at the start of each of
the owner's symbols. For a kept pilot with estimate ``I0, Q0, I1, Q1`` and a valid previous estimate:

* ``A0 += floor((I0*pI0 + Q0*pQ0) / 2^shp)``
* ``A1 += floor((I1*pI1 + Q1*pQ1) / 2^shp)``
* ``Xr += floor((I0*pI1 + Q0*pQ1) / 2^shp)``
* ``Xi += floor((Q0*pI1 - I0*pQ1) / 2^shp)``

Each addition saturates to the signed 32-bit range on its own, and a saturation sets the entry's
*accumulator saturated* flag until the next occasion starts. The estimate then becomes the previous
estimate and its valid bit is set. The first pilot of a symbol only sets the previous estimate.

These lag products are products of neighbouring pilots, so noise and foreign signals, which do not
correlate between pilots, average towards zero, and a wrong sequence gives a sum near zero. A
timing offset turns neighbouring pilots by a small angle only, so the sums do not cancel across a wide
resource. The number of lag pairs in an occasion is ``count - 1`` for each of the entry's symbols; the
offsets convert the sums to means.

Report
------

Order and timing
~~~~~~~~~~~~~~~~

Reports are produced one at a time. A report starts only once the last beat of the report before it
has entered the output buffer, so while ``m_axis_rpt_tready`` is low a closed carrier stays
report-pending, and a held packet of it holds the RE stream, until the report stream takes beats again.
When several carriers are waiting, the lowest carrier number goes
first. A report starts once the last updates of its occasion have been written, and it reads the
carrier's entries in entry order. It reports every entry that the carrier owned with enable set when
the report started (the measured pairs). With ``m_axis_rpt_tready`` high and no other report queued,
the last beat of a report of up to 40 pairs leaves within 300 cycles of the last beat of the occasion
(for a last symbol without ``tlast``, from the start beat that ends it); a capture packet already on the
stream is finished first. Each report queued ahead adds at most 300 cycles.

Logarithm
~~~~~~~~~

For an integer ``x > 0``, let ``p = floor(log2(x))`` and let ``f`` be the six bits below the leading one
(bits ``p-1`` to ``p-6``, with zeros below bit 0). Then ``L(x) = 64*p + T[f]``, with
``T[f] = floor(64*log2(1 + f/64) + 0.5)``:

::

   T[ 0..15] =  0  1  3  4  6  7  8 10 11 12 13 15 16 17 18 19
   T[16..31] = 21 22 23 24 25 26 27 28 29 30 31 32 34 35 35 36
   T[32..47] = 37 38 39 40 41 42 43 44 45 46 47 47 48 49 50 51
   T[48..63] = 52 52 53 54 55 56 56 57 58 59 60 60 61 62 63 63

Pair values
~~~~~~~~~~~

``clamp16`` limits a value to ``[-32767, 32767]``. The value ``-32768`` marks an invalid value.

RSRP: ``s = A0 + A1``. If ``s > 0``,
``Lr = clamp16(L(s) + 64*shp + 128*she + rsrp_offset)``; otherwise ``Lr = -32768``.

SINR: at the start of the report the covariance set is scaled by ``sr``, the smallest shift that brings
all four sums, ``floor(v / 2^sr)``, into ``[-32768, 32767]``. Each pair's sums ``A0, A1, Xr, Xi`` are
scaled alike by their own ``sa``. With the scaled values (primed),

* ``q = R11'*A0' + R00'*A1' - 2*(R01r'*Xr' + R01i'*Xi')``
* ``d = R00'*R11' - R01r'^2 - R01i'^2``

If ``q > 0``, ``d > 0`` and ``N > 0``,
``Ls = clamp16(L(q) - L(d) + 64*(sa - sr) + 64*(shp - ship) + 128*(she - shi) + L(N) + sinr_offset)``;
otherwise ``Ls = -32768`` and the pair is *SINR invalid*. ``q`` is the channel's quadratic form against
the adjugate of the covariance and ``d`` its determinant, so that ``q/d`` is the SINR of the combined
chains; the terms in ``sa``, ``sr``, the shifts and ``N`` restore the scale of the sums.

History
~~~~~~~

Each pair identifier has four history records, one for each of its last four reported occasions,
each valid or not; reset makes them all invalid. A report writes each pair's new values as its
newest record. With ``filter`` clear the reported values are the new ones. With ``filter`` set, the
reported RSRP is the mean of ``Lr`` over the pair's new record and its valid older records whose
``Lr`` is valid, and the reported SINR likewise over valid ``Ls``. The mean of ``k`` values (1 to 4) with
sum ``S`` is ``floor((S*M[k] + 32768) / 65536)`` with ``M = 65536, 32768, 21845, 16384``. With no valid
value the result is ``-32768``. Records written by a report are seen by every later report. Pair
identifiers must differ within one report; with a duplicate, the values reported for those pairs are
not specified.

Codes
~~~~~

A reported value ``L`` becomes a 7-bit code. ``L = -32768`` gives code 0; otherwise the RSRP code is
``clamp(floor((L*3083 + 32768) / 65536), 0, 127)`` (1 dB steps) and the SINR code is
``clamp(floor((L*6166 + 32768) / 65536), 0, 127)`` (0.5 dB steps).

Sorting
~~~~~~~

Each pair's key is its code in the sort metric, then its code in the other metric, then the lower
entry number first. The report gives the best four pairs by key in order, or all of them if there are
fewer.

In group mode the best pair of each panel is found by the same key. Of the panel pairs that
``pairing`` allows and whose panels both have a measured pair, the one with the largest sum of the two
sort-metric codes wins; ties go to the larger sum of the other metric's codes, then to the panel pair
earliest in the ``pairing`` order. The report gives that panel pair's two beam pairs, the better by key
first. With no such panel pair, the report gives the best pair alone and sets the flag *no group
partner*; with no measured pair at all it gives no pair and sets the same flag.

Report packet
~~~~~~~~~~~~~

A report is five beats with ``m_axis_rpt_tuser = 1`` and ``tlast`` on the fifth.

Header (beat 0):

=======  ================================================================================
Bits     Field
=======  ================================================================================
2:0      carrier
10:3     occasion number, counted for each carrier from 0 after reset, modulo 256
16:11    number of measured pairs
17       sort_mode
18       group_mode
19       filter
20       configuration rejected (since the carrier's previous report)
21       entry conflict (since the carrier's previous report)
22       CMR excess (in this occasion)
23       covariance saturated (in this occasion)
24       accumulator saturated (any measured pair)
25       SINR invalid (any measured pair)
26       no group partner
63:27    zero
=======  ================================================================================

Pair beats (beats 1 to 4, rank 0 to 3):

=======  ================================================================================
Bits     Field
=======  ================================================================================
0        present
6:1      pair_id
8:7      panel
15:9     RSRP code, rank 0 only (zero in other ranks)
22:16    SINR code, rank 0 only
26:23    RSRP differential, ranks 1 to 3: ``clamp(floor((R0 - R)/2), 0, 15)``
30:27    SINR differential, ranks 1 to 3: ``clamp(floor((S0 - S)/2), 0, 15)``
31       accumulator saturated
32       SINR invalid
63:33    zero
=======  ================================================================================

``R0`` and ``S0`` are rank 0's codes and ``R``, ``S`` the rank's own, so the differentials are in 2 dB
(RSRP) and 1 dB (SINR) steps. A beat for a rank with no pair is all zero.

Pilot capture
-------------

``tuser[6]`` on a symbol packet's first beat arms capture of that symbol when capture is idle. The
raw 64-bit words of the symbol's measured REs, IMR samples included, are stored in order, up to 1,024;
further REs are dropped and the capture's overflow flag is set. When the symbol ends, the capture is drained on the
report stream. Capture becomes idle once the last beat of the drain has entered the report stream's
two-beat output buffer, so while ``m_axis_rpt_tready`` is low up to two of its beats can still wait at
the port. An arm that arrives while capture is busy (capturing, waiting or draining) is ignored, and
every header of the next capture shows it. An arm counts when its start beat is processed (a held beat
when its hold-off ends), and one processed within 8 cycles of capture becoming idle may find it busy or
idle.

A drain is a run of packets with ``m_axis_rpt_tuser = 2``. Each has a header beat followed by up to 31
REs. Packet ``i`` carries REs ``31i`` to ``31i + 30``; a capture of no REs sends one header alone.

=======  ================================================================================
Bits     Field
=======  ================================================================================
2:0      carrier
13:3     number of REs captured, 0 to 1,024
14       overflow
15       an arm was ignored since the previous capture was armed
25:16    index of the packet's first RE
30:26    number of REs in the packet
63:31    zero
=======  ================================================================================

Report stream order
-------------------

Packets are never interleaved. At each packet boundary a beam report that is ready goes before a
capture packet, so a report waits for at most one capture packet (32 beats).

Requests that meet
------------------

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Case
     - Outcome
   * - Pilots of one entry in consecutive beats
     - each update sees the previous one's result
   * - Two entries updated in one beat
     - independent; an entry is never updated twice in a beat
   * - Next occasion of a carrier before its report has read its entries
     - its first beat is held in the input register and tready is low until the report has read the
       carrier's entries
   * - Configuration for a carrier whose occasion is open
     - rejected whole and flagged in that carrier's next report
   * - Configuration naming another carrier's entry
     - that record is ignored and flagged
   * - Three or more entries with pilots in one beat
     - the two lowest-numbered are updated, the rest dropped and flagged
   * - One RE that is a pilot of two entries
     - the lower-numbered entry takes it, the other's pilot is dropped and flagged
   * - CMR pilot inside the IMR range
     - used as a pilot only
   * - Capture armed while capture is busy
     - ignored, shown in the next capture's headers
   * - Beam report and capture packet both ready
     - the beam report goes first at the packet boundary
   * - A report reading history that the previous report has just written
     - sees the previous report's records
   * - Accumulator or covariance saturation
     - saturates and flags as above
   * - ``d <= 0``, ``q <= 0`` or ``N = 0``
     - SINR invalid and flagged; code 0 unless the filter averages in older valid values
   * - ``A0 + A1 <= 0``
     - RSRP code 0
   * - Equal keys in the sorter
     - lower entry number first
   * - Group mode with no allowed panel pair
     - best pair alone, *no group partner* set
   * - Packet start without ``tlast`` before it
     - the open packet ends at the beat before
   * - Reset in mid-packet
     - the packet is lost; the next accepted beat must start a packet
