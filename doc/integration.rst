sharpbill_bre integration
=========================

sharpbill_bre is delivered as one flat hard macro, ``sharpbill_bre``, on the ASAP7 platform. The die is
253.152 x 169.560 um with its origin at the southwest corner, and the core is inset by 1.08 um on every
side. Signals are routed on M1 to M7 inside the macro, and the supply straps on M8 and M9 are its supply
pins. The macro has no ring and no I/O cells. Every figure below is in um, ps and fF.

Pins
----

Signal pins lie on the die edge. Pins on the west and east edges are M4 rectangles of 0.096 x 0.024 um
on the 48 nm M4 track grid, spread evenly over the core's height in the order listed from the north end.
Pins on the south edge are M5 rectangles of 0.024 x 0.096 um. The view ``sharpbill_bre_pins.txt`` gives
every pin's centre.

.. list-table::
   :header-rows: 1
   :widths: 8 8 54 10

   * - Edge
     - Layer
     - Ports, in order
     - Pins
   * - west
     - M4
     - ``s_axis_re_tdata[0]`` to ``[127]``, ``s_axis_re_tvalid``, ``s_axis_re_tready``,
       ``s_axis_re_tlast``, ``s_axis_re_tuser[0]`` to ``[7]``, ``s_axis_re_tdata[128]`` to ``[255]``,
       from the north end (168.156) to the south end (1.404)
     - 267
   * - east
     - M4
     - ``m_axis_rpt_tdata[0]`` to ``[31]``, ``m_axis_rpt_tvalid``, ``m_axis_rpt_tready``,
       ``m_axis_rpt_tlast``, ``m_axis_rpt_tuser[0]`` and ``[1]``, ``m_axis_rpt_tdata[32]`` to ``[63]``,
       from the north end (167.244) to the south end (2.316)
     - 100
   * - south
     - M5
     - ``core_clk`` (x = 1.596), ``core_rst_n`` (2.604), ``test_mode`` (3.564), ``scan_en`` (4.572)
     - 4
   * - south
     - M5
     - ``scan_in[i]`` and ``scan_out[i]`` in turn for chains 0 to 15, from ``scan_in[0]`` at
       x = 29.532 to ``scan_out[15]`` at x = 236.172
     - 32
   * - over the core
     - M8, M9
     - ``VDD``, ``VSS`` (below)
     - 2

Supplies
--------

``VDD`` and ``VSS`` are straps 1.6 um wide at a pitch of 21.6 um, a pair 2.0 um apart, horizontal on M8
(eight a net, from x = 1.08 to 252.072) and vertical on M9 (twelve a net, from y = 1.071 to 168.489).
The first VDD straps are at y = 9.28 on M8 and x = 9.28 on M9, each VSS strap 3.6 um below or west of
its VDD strap. Inside the macro they reach a mesh of M5 at 5.4 um and M6 at 10.8 um through stacked vias, and the M1 and
M2 rails below it. The top connects its own M8 and M9 grid to the straps by laying straps of the same
net over them or by ending its wires on them. The top must not route signals over the macro, and its
own straps must keep clear of the M8 via landings that the LEF lists as obstructions.

The specification's static IR-drop limit of 3% of the supply a rail is the block's own, measured from
its M8 and M9 pins at the nominal supply. The top's drop from its bumps to these pins adds to it, so the
chip's budget must keep that part within what is left. For the analysis each 256 x 64 SRAM is taken at
3 mW and each 256 x 128 at 5 mW. Run full-10e gave a worst static drop of 1.28% on VDD (8.99 mV, at
capture SRAM C1) and 1.29% on VSS (9.01 mV, at capture SRAM C0).

Clock
-----

``core_clk`` is the only clock. It enters at the southwest corner (M5, x = 1.596 on the south edge),
where the modem's clock spine ends, and the tree inside is rooted at the core's centre. The last spine
buffer belongs to the top and is taken as a BUFx4f_ASAP7_75t_L driving the pin. The insertion delay
below runs from the pin to every register and SRAM clock pin. The clock-tree check takes it without
derates, and the final stage midway between the early and late arrival. The top balances its spine
against these figures.

.. list-table::
   :header-rows: 1

   * - Corner
     - Earliest sink
     - Latest sink
     - Skew
     - Source
   * - SS
     - 291.1
     - 339.3
     - 48.2
     - clock-tree check of run full-10e
   * - FF
     - 200.7
     - 247.7
     - 47.0
     - clock-tree check of run full-10e
   * - TT
     - 232.9
     - 278.5
     - 45.5
     - clock-tree check of run full-10e

The specification caps insertion at 350 ps and skew at 80 ps, and every corner meets both; the
latest sink at each corner is a register of the register file's energy bank. Release 1.1 (run full-9s)
reached 371.7 ps at SS; a top balanced to release 1.1's views must be balanced again to these figures.
Each Liberty model also carries the
insertion at its corner as the minimum and maximum clock tree path of ``core_clk``.

Ports in reset and in test
--------------------------

The reset is asserted asynchronously and released through a two-flop synchronizer (interface,
Reset). While ``core_rst_n`` is low no transfer is offered or accepted, and every register is cleared
on the next edge of ``core_clk``, which must run. The reset must stay low for at least two periods, and
the top must assert the same reset at the same time to the FFT's RE-stream master and the DSP cluster's
report-stream slave, because both handshakes fall with it between clock edges. A reset of this block
alone while either neighbour's interface runs is not supported.

.. list-table::
   :header-rows: 1
   :widths: 26 37 37

   * - Port
     - While ``core_rst_n`` is low
     - After ``core_rst_n`` rises
   * - ``s_axis_re_tready``
     - low at once, without a clock edge
     - high from the third rising edge of ``core_clk`` (the first with ``test_mode`` high)
   * - ``m_axis_rpt_tvalid``
     - low at once, without a clock edge
     - low until a report or capture packet is ready
   * - ``m_axis_rpt_tdata``, ``tuser``, ``tlast``
     - 0 from the first clock edge
     - 0 until the first beat, then the last beat's values while ``m_axis_rpt_tvalid`` is low
   * - ``scan_out``
     - the last flop of its chain
     - the last flop of its chain, which toggles in functional use
   * - inputs
     - ignored, except ``core_clk``, ``test_mode`` and ``scan_en``
     - ``s_axis_re_*`` are taken once ``s_axis_re_tready`` is high

In functional use ``test_mode`` and ``scan_en`` must be held at 0. With ``test_mode`` at 1 the
synchronizer is bypassed and ``core_rst_n`` acts on the next clock edge.

Port budgets
------------

Port delays count from the mean clock arrival at the block's registers, not from the clock pin. The
SDC names the register nearest that mean as the reference pin. External minimum delays are 0 ps. Inputs are driven by a
BUFx2_ASAP7_75t_L and outputs carry the load below.

.. list-table::
   :header-rows: 1

   * - Ports
     - Mode
     - Input delay, max
     - Output delay, max
     - Load
   * - ``s_axis_re_*``
     - func, shift
     - 407
     - 407
     - 5
   * - ``m_axis_rpt_*``
     - func, shift
     - 452
     - 452
     - 10
   * - ``test_mode``, ``scan_en``, ``scan_in``, ``scan_out``
     - func
     - 362
     - 362
     - 10
   * - ``test_mode``, ``scan_en``, ``scan_in``, ``scan_out``, ``core_rst_n``
     - shift
     - 4,000
     - 4,000
     - 10
   * - ``core_rst_n``
     - func
     - bounded to one period from the pin, no hold check
     -
     - 10

The clock period is 904 ps in the functional mode and 10 ns in the shift mode, with 27 ps of setup and
10 ps of hold uncertainty, and 5% on-chip variation on cells and nets (10% on the SRAMs).

Scan
----

Sixteen chains run from ``scan_in[i]`` to ``scan_out[i]``, with 1,199 or 1,200 flops each (run
full-10e, 19,187 scan flops). They are stitched after global placement: the flops are grouped by the
clock gate that clocks them, the groups ordered west to east by their centre, each group's flops taken
in a serpentine, and the sequence cut into sixteen, so that a chain crosses from one gate's flops to
another's only 205 times in all. The flops have only a QN output, so a chain with an odd count
inverts. For a shift ``test_mode`` and ``scan_en`` are both 1: ``scan_en`` selects the scan data at
every flop and opens every clock gate, and ``test_mode`` hands the reset to the tester. The shift clock
is 100 MHz. The synchronizer's two flops are not scanned.

Views
-----

``make handoff`` writes the views into ``build/handoff`` from the final database, its extraction and
the final netlist. Each view has a script of its own under ``flow/scripts``. The LEF and the two Liberty
models are also committed in ``macro/``, and the sign-off compares them with the ones just built.
``make macro-views`` copies them there.

.. list-table::
   :header-rows: 1
   :widths: 24 20 56

   * - File
     - Script
     - Content
   * - ``sharpbill_bre.gds``
     - copy
     - the final layout with its filler, as the sign-off reads it
   * - ``sharpbill_bre.lef``
     - ``handoff_lef.tcl``
     - size, signal pins, supply pins on M8 and M9, obstructions over M1 to M7 cut back one track pitch
       around each signal pin, and the supply shapes on M8 and M9 that lie outside the pins
   * - ``sharpbill_bre_ss.lib``, ``sharpbill_bre_ff.lib``
     - ``handoff_liberty.tcl``
     - timing model of the functional mode at SS and FF, each written in a session of its own corner
       on the final extraction with clocks propagated
   * - ``sharpbill_bre.v``, ``sharpbill_bre_pg.v``
     - copy, ``handoff_netlist.tcl``
     - the final netlist, and the same with ``VDD`` and ``VSS`` connected for LVS; filler and tap
       cells are left out of both
   * - ``sharpbill_bre.spef``
     - copy
     - the final extraction, for both corners
   * - ``sharpbill_bre_func.sdc``, ``sharpbill_bre_shift.sdc``
     - ``handoff_sdc.tcl``
     - both modes' constraints as written by the tool, standing alone
   * - ``sharpbill_bre_pins.txt``
     - ``handoff_pins.tcl``
     - every pin's edge, layer and centre
   * - ``views.sha256``
     - make
     - checksums of the views

The setup and hold of each data input in the timing models include a BUFx2_ASAP7_75t_L driving the
pin, as in the port budgets, so the top must not add a driver of its own there. ``core_clk`` has no
driver in the models. With one, write_timing_model counts the driver's delay into every arc through the
clock latency, and hold at the top reads better than flat timing. The top times its own clock driver
into the pin capacitance. Outputs are tabled over the total net capacitance, the pin's own included.
Port delays, loads, derates and uncertainty are left out, and ``test_mode`` and ``scan_en`` are held at
0, so the scan ports have no arcs. The loads must stay out of the session that writes the model. Read
there, they stay in the output drivers' delays after the model's writer sets them aside, and every
output table counts its load twice (10 to 28 ps on full-6's route-stage database).

``write_abstract_lef -bloat_occupied_layers`` covers every occupied layer with the whole outline. That
cover lies over the signal pins on M4 and M5, where a router then finds no access, and over M8 and M9
between the straps. It also names the implant layers. The LEF script keeps the tool's pins and writes
the obstructions itself.

ASAP7 has one set of extraction rules, so one SPEF serves both corners. Nets that the extraction left
without pins are left out of it, as in the final stage. The written SDC holds each port delay's
reference register by its pin name in place of the sourced helper that chose it, and it is in ps and fF.

``make handoff-check`` reads the views back at each corner in sessions of their own. OpenROAD reads the
LEF and the corner's Liberty model. It checks the macro's size and pin count against the final database,
and times the model in a netlist of its own against the final database with its extraction, on the
setup and hold of ``s_axis_re_tdata[0]`` and ``m_axis_rpt_tready`` and the clock-to-output delay of
``m_axis_rpt_tdata[0]`` and ``s_axis_re_tready``, each with the other ports' delays left out and without
uncertainty or derates, with ``core_clk`` ideal and a BUFx2_ASAP7_75t_L on the block's inputs. They must
agree within 2 ps or 1% of the block's figure, whichever is larger. On run full-10e's final database:

.. list-table::
   :header-rows: 1

   * - Figure
     - SS block
     - SS model
     - FF block
     - FF model
   * - setup ``s_axis_re_tdata[0]``
     - -119.5
     - -119.5
     - -118.9
     - -118.9
   * - hold ``s_axis_re_tdata[0]``
     - 161.1
     - 161.1
     - 147.7
     - 147.7
   * - setup ``m_axis_rpt_tready``
     - 51.1
     - 51.1
     - 35.2
     - 35.2
   * - hold ``m_axis_rpt_tready``
     - 167.7
     - 167.7
     - 127.3
     - 127.3
   * - clock to ``m_axis_rpt_tdata[0]``
     - 526.5
     - 526.0
     - 363.6
     - 363.0
   * - clock to ``s_axis_re_tready``
     - 598.5
     - 598.1
     - 387.5
     - 387.2

Every figure agrees, the clock-to-output delays within 0.5 ps. The output port buffers sit at their pins
(placement stage), so the output load that the model adds at the driver lies where the block has it;
on full-6, with those buffers on a long wire from the pin, the model read 5.0 ps early at FF.

``make handoff-check-fault`` runs it on a copy whose slow model has every figure 10% high, which must
fail. ``make signoff`` builds the views before the sign-off run and runs the check after it.

Estimates and open items
------------------------

The fakeram SRAM models have one Liberty view for every corner, so SRAM timing, SRAM power and the IR
drop that rests on it are estimates. The SDC takes 10% either way on the SRAMs to cover this. The clock
insertion figures include the SRAM clock pins, whose load comes from the same models.

These notes describe the views in ``macro/`` from run full-10e, whose LEF is release 1.1's byte for
byte. The block is not signed off: the sign-off command passes on full-10e in both modes at SS, TT and
FF (setup at SS +3.3 ps in the functional mode, hold at FF +10.0 ps), but the specification's starting
utilization of 52% is missed (56.2% with scan flops), on the outline that it fixed. Release 1.1 (tag
``v1.1``, run full-9s) is the last release. It is not signed off (clock insertion at SS of 371.7 ps
against the 350 ps cap, the register file's region 10.21 um from the lanes' cells against 5 um, the
starting utilization as main's); the sign-off command passes on it, with setup at SS +19.6 ps and hold
at FF +6.3 ps. Its notes stand at that tag.
