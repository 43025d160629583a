full-1: the first whole run
===========================

``make signoff THREADS=8`` on a clean checkout, first at a80a970 and, after the reset constraint below,
again at 833e1cb; content hashes kept synthesis, floorplan, scan swap and power grid from the first
start. Before the route stage began, the clone took route.tcl of 9b268c1 and eco.tcl of 3de1849 (the
bounds on the router's passes). After detailed routing it moved to 1d03e01 and then cabc62f for the
ECO and final stages below, with the clock tree stage of 1d03e01 kept so that the routed database
stood. RTL of 66c02e1 (frozen),
``ENTRIES = 24``, eight threads.

Synthesis and floorplan
-----------------------

116,105 cells (u_input 34,944, u_regfile 32,411, u_combiner 9,148, u_history 8,736, u_covariance
7,820, u_sinr 6,487, u_sorter 4,778, u_report 3,071, u_capture 1,886, each lane 1,490, u_output 771).
The early clock-gate enables of 66c02e1 added about 7,200 cells to the input stage, as load selects
behind the gates. Cells 16,484 um2, 17,879 um2 with scan flops; macros 5,618 um2; core 250.992 x
167.400 um, die 253.152 x 169.560 um, 52.6%. Clock estimate: trunk 208.7 um, 118.0 ps; tree 169.0 ps;
with the port driver 311.1 ps.

Stitching and placement
-----------------------

19,139 scan flops in 16 chains of 1,196 to 1,197 (stitch.txt), the two reset synchronizer flops left
out. After placement: 126,177 cells, 59%; setup at SS -3.0 ps, TNS -5.2 ps (``u_sinr.form_sums``
and a Gold generator's load select); hold at FF with ideal clocks -9.7 ps.

The reset constraint
--------------------

The first start's clock tree stage began timing repair at WNS -265.5 ps, on ``core_rst_n`` to
``m_axis_rpt_tvalid``. The reset's input delay was taken at the mean clock arrival (330 ps after the
tree) while its ``set_max_delay -ignore_clock_latency`` bound drops latency only at the far end, so the
tree's latency landed on the path. The input delay now takes the ideal clock edge (833e1cb), and the
path keeps 81.8 ps after the tree. The run was stopped and started again.

Clock tree
----------

Runtime 2,585 s. Root ``clkbuf_0_core_clk_regs`` at 127.9, 85.3 um (core centre 126.6, 84.8 um);
2,404 clock buffers and gates; trunk on the double width and spacing rule.

.. list-table::
   :header-rows: 1

   * - Corner
     - Insertion
     - Skew
     - SRAM clock pins
   * - SS
     - 283.7 to 409.1 ps, mean 326.4
     - 125.4 ps
     - 318.9 to 368.6 ps
   * - FF
     - 201.7 to 319.0 ps, mean 232.7
     - 117.2 ps
     - 232.7 to 283.8 ps

Both miss the specification's 350 ps and 80 ps. After repair at SS and FF (13,860 cells, most of them
hold buffers): 142,236 cells, 63%, SLVT 2.4%; setup at SS -0.2 ps; hold at FF -66.2 ps, TNS -2,449 ps,
all on scan inputs between gated and free branches (``u_input.u_decoder.g_entry[8].u_gold.x2[0]`` to
``fresh``, sorter registers); hold at SS -35.6 ps.

Global routing
--------------

Layer adjustments M2 0.5, M3 0.4, M4 0.3, M5 to M7 0.25. No overflow: 1,767,958 of 5,063,733 tracks
(34.9%), 1,311,638 um of wire over 142,842 nets. Repair with the global routes' parasitics began at
-92.4 ps (``u_sinr.covariance_scaled[39]``, with placement estimates it had been -0.2 ps) and ended at
+0.021 ps; hold repair then began at -60.7 ps on scan inputs (``u_sorter.rsrp_high_sum[9]/SI``) and
mended every hold miss at FF (+8.9 ps), with 2,173 cells in all. After the routes were brought up to
date, setup at SS read -68.1 ps, TNS -1,033 ps, all on ``u_sinr.form_sums``. Read on groute.odb with
the global routes' parasitics::

    u_sinr.report_phase[1]/CLK   clock 337.8 ps (free branch)
    ... operand select, multiplier rows, adder ...            arrival 1206.7 ps
    u_sinr.form_sums[19]/CLK     clock 269.8 ps (behind u_sinr.u_form_gate)   slack -68.1 ps

The logic takes 800 ps of the 877; the miss is the 68 ps by which the gated branch is clocked ahead
of the free one, the same imbalance that gives the tree's 125 ps of skew. Runtime 4,144 s.

Detailed routing
----------------

Ten passes, 6,463 s for the stage (the router 90.7 minutes on eight threads, peak 21.8 GB). Violations
after each pass: 49,754, 8,911, 7,078, 251, 17, 12, 12, 9, 9, 9. The nine left are "Rect Only" markers,
six on M4 and three on M5; no antenna violation (ASAP7's technology LEF has no antenna rules).
1,032,255 um of signal wire: M2 17%, M3 32%, M4 23%, M5 14%, M6 10%, M7 1%; 64% of the core.

For comparison, the earlier placement (old RTL, 60%, six threads) gave 63,584, 24,246, 22,447 and 437
after its first four passes and ended at 15.

ECO
---

The first ECO start (eco.tcl of 3de1849) stopped in setup repair with RSZ-0074, a rebuffering move that
builds its tree from global routes and found a pin missing from one (``u_sinr.report_phase[2]``'s
output net). The stage now repairs slew first, sizes and swaps thresholds for setup without
rebuffering or cloning, and mends hold with buffers (1d03e01). The clone took that commit; content
hashes kept every stage through detailed routing (synthesis was rerun for the new design.json and gave
a byte-identical netlist).

Read with the route stage's SPEF: setup at SS -63.0 ps, hold at FF -6.4 ps, 191 slew violations by
OpenSTA's count (repair_design, with wire-load estimates for the unextracted nets, found 11 and buffered
them with 13 cells). Setup repair: 83 endpoints, 61 cells resized and 47 pin swaps, WNS -63.0 to -17.5
ps, all on ``u_sinr.form_sums``. Hold repair: 1,023 endpoints, 936 buffers, +10.0 ps. 999 changed
cells, 2,008 nets rerouted. Router violations after each pass: 3,029, 180, 141, 13, 1, 1, 0; the nine
Rect Only markers of the route stage went with them. Runtime 3,202 s.

Final database and the open clock pin
-------------------------------------

The first final start stopped reading its own SPEF (STA-1670): the extraction gave ``core_clk``, the
clock port's net, an empty connection section. The stage now names such nets and reads the rest
(cabc62f). The sign-off run on that layout then showed why: lvs and routing found ``core_clk`` open
between its M5 pin on the die's south edge and the port buffer (``clock_port_buffer46196/A on M1 at
1.593 2.565 um does not reach port core_clk``), and every timing, power and drop check stopped on the
same SPEF line. The route stage had left its nine Rect Only markers on that net, six of them at the pin
under the trunk's double-width rule, and the ECO's router cleared them by rerouting the net and leaving
it open, with no violation reported. The route stage now takes the rule off the port's 2.5 um net, and
the ECO routes it again on the default rule (20bb2ea). The clone took the ECO script of that commit
(its route stage kept cabc62f's, so the routed database stood) and ran the ECO again: the same repair,
2,009 nets rerouted, router violations 3,032, 177, 145, 13, 1, 0, runtime 3,530 s.

Filler of both threshold flavours closes the rows. 145,358 cells, SLVT 2.6%, 64% of the core; no net
left without pins. Runtime 536 s; GDS 51 s.

.. list-table:: Final database, own extraction
   :header-rows: 1

   * - Corner
     - Insertion
     - Skew
     - Slack
   * - SS
     - 270.7 to 378.1 ps, mean 314.9
     - 107.4 ps
     - setup -61.8 ps, TNS -1,286 ps (``u_sinr.form_sums``, ``u_regfile.stream_slice[0].add_operand``)
   * - FF
     - 192.8 to 293.2 ps, mean 224.8
     - 100.4 ps
     - hold +7.9 ps

The setup misses are the gated-branch skew of the clock tree section; the ECO's sizing does not reach
them.

Sign-off run
------------

``signoff run signoff/sharpbill_bre.toml -j 8 --record --out build/signoff/full`` on that final
database, with the configuration of c6c2cb3 (the [[allow]] of ``s_axis_re_tuser[7]`` and the [[retimed]]
registers below). The clone lies outside the project's own folder, so the lock check had nothing to
compare (N/A). Verdict: SIGNOFF FAIL, 22 checks passed; routing, drc, slack, clocks and electrical
failed, each failing item now in ``signoff/pending``. Figures recorded by ``--record``
(runs/signoff.csv, written by the sign-off command): synthesis 116,099 cells by its count, die 42,924
um2, core 42,016 um2, cell area 20,969 um2, wire 1,033,300 um, power 96.498 mW, setup slack -0.0618 ns,
hold slack +0.0098 ns, 77,893 timed endpoints.

Passed: design, size, bench (14 of 14), structure, placement, coverage, equiv (6 of 6), lvs (7 of 7),
gatesim (22 of 22: the eleven bench runs on the synthesized and on the final netlist, test_mode runs
included), crossings, power, grid, mutants, parasitics, ir (VDD 2.41%, VSS 2.52% worst static drop
against 3%), macros, corners, rtl, exceptions, constrained, sdc.

- drc: rule M7.W.2, 87 markers in the 89 of 442 windows that the deck ran; every one an M7 landing
  1.542 um wide in a power-grid via stack from M6 to M9 (the limit is 0.64 um). 28,682 markers lie in 17
  rules that the kit's stock blocks break too, which the check does not judge.
- electrical: slew over 320 ps at 18 pins at SS, 36 at TT and 51 at FF, in both modes; worst
  ``place41567/A`` at 361.4 ps (SS) and ``u_sinr._4332_/B`` at 354.1 ps (FF).
- slack: setup at SS in func, -61.8 ps, 54 of 38,860 endpoints missing by 1.293 ns in all; the worst path
  runs from ``u_sinr.report_phase[1]`` (clock at 327.4 ps) to ``u_sinr.form_sums[16]`` behind
  ``u_sinr.u_form_gate`` (clock at 265.1 ps). Hold is met at every corner in both modes.
- routing: five M4 spacing violations between ``_061282_`` and the trunk net ``net46195`` (near 96.7
  to 101.8, 70.9 um) and three Rect Only markers on the trunk net ``delaynet_50_core_clk`` beside the
  register tree's root, all under the clock tree stage's former double width on M4 (the router's own
  count was 0; sign-off holds nets with a rule to the LEF's spacing).
- clocks: port skew 51.9 ps at SS against 45.2 ps, 2 of 437 port registers over
  (``u_history.record_valid[125]`` at 366.8 ps against the mean of 314.9 ps); 51.1 ps at TT, 51.6 ps at
  FF.

Two findings of an earlier sign-off run on the first final database (the one with the open clock pin,
whose timing checks could not run) were fixed before this one: the unread input
``s_axis_re_tuser[7]``, which the interface reserves and ignores, now under [[allow]] (20bb2ea); and
the rtl check's 44 registers without a partner (the log units' fraction registers, which synthesis
keeps under the SINR unit's names, and register bits that never leave zero) with 68 registers behind
them unproved, now under [[retimed]] (c6c2cb3); rtl then passed, with 160 of 58,304 compare points
resting on random runs. The trunk rule of 000412c and later widens only M6 and M7.

Own checks on the final database
--------------------------------

``make signoff`` ran them after the sign-off run; its own-checks target stopped at the first failing
check, so the SLVT share, register-file and scan checks were run by hand afterwards with the same make
targets on the same database (``make -k`` in the signoff recipe since 12e54e2).

- four-state: passed, 17,037 cycles after reset with no unknown control output.
- clock-tree (nominal latencies without derates, final SPEF): SS insertion 389.3 ps and skew 111.6 ps,
  both failing; FF 301.9 ps, skew 104.7 ps failing; TT 329.6 ps, skew 105.0 ps failing; every sink
  reached, all six SRAMs among the sinks.
- vt-share: passed, SLVT 2.63% of 145,358 cells.
- regfile-ports, slowest path of each port at SS: stream 0 entry read -57.7 ps and stream 1 entry read
  -20.7 ps (failing, the gated-branch skew of the slack section), report read +24.8 ps, stream 0 and 1
  sum writes +5.3 and +7.4 ps.
- regfile-region: passed, every register-file cell in its region, 2.00 um from the lanes' cells.
- scan-shift: passed on the final netlist, 16 chains of 1,196 to 1,197 flops, 2,410 shift cycles, every
  bit out of scan_out as shifted in (models and compile 232 s).
- floorplan check: passed; with e4ab890 it traces all 16 chains from scan_in to scan_out through the
  hold buffers on the scan inputs (1,196 to 1,197 flops each, every scan flop in a chain). Before that
  fix it printed the chains as not judged, as on a database from before stitching. The new failure was
  seen on full-2's global placement under another file name: "FAIL scan chains: no scan_in port
  reaches a scan flop".

full-2: the balanced clock tree
===============================

``make signoff`` in a clone of 000412c, whose stages through placement were copied from full-1 and
kept by their content hashes (the same inputs), so the run began at the clock tree. Before detailed
routing the clone moved to c6c2cb3 (the clock port net's rule, the configuration); the clock tree and
global route stages are those of 000412c. Eight threads, shared with full-1's ECO and sign-off runs for
most of its time, so its runtimes are long.

Clock tree
----------

About 48 minutes (2,874 s from the stage's hash to its log's end; the make that started it was stopped
before it wrote the runtime). Balance (``flow/scripts/balance.tcl``): the register tree's four delay
buffers removed; pass 1 moved 50 clock inputs up past macro-tree delay buffers (target 347.9 ps); passes
2 and 3 added 1,529 and 677 buffers (targets 354.9 and 356.8 ps), 2,206 in all. After repair and
legalization:

.. list-table::
   :header-rows: 1

   * - Corner
     - Insertion
     - Skew
     - SRAM clock pins
   * - SS
     - 331.5 to 375.6 ps, mean 353.0
     - 44.1 ps
     - 331.5 to 351.8 ps
   * - FF
     - 234.9 to 265.7 ps, mean 248.3
     - 30.7 ps
     - 240.0 to 250.8 ps

Skew is within the specification's 80 ps at both corners (full-1: 125.4 and 117.2 ps); insertion at SS
misses 350 ps by 25.6 ps (full-1: 59.1 ps). Repair began at -56.5 ps with 3,993 endpoints (TNS
-86,532 ps) and ended at -0.108 ps; the balance buffers lengthen each branch's own part of the clock
path, where the 5% derates act, so more endpoints start negative than in full-1 (1,546). Hold repair
found 10,808 endpoints at FF and inserted 10,750 buffers (full-1: 8,684), leaving -27.9 ps, TNS
-8,066 ps, on scan inputs; 10,783 repair cells in all, 141,363 cells, 63%, SLVT 3.8%. Setup at SS
-0.5 ps.

Global routing
--------------

No overflow: 1,768,395 of 5,063,737 tracks (34.9%). Setup repair with the global routes' parasitics
began at -93.0 ps (3,721 endpoints) and ended at -0.335 ps; hold repair began at -34.5 ps (3,836
endpoints, TNS -9,942 ps) and inserted 5,544 buffers to +10.0 ps. After the routes were brought up to
date: setup at SS -16.9 ps, TNS -320.5 ps (``u_sinr.stage0_scaled``, ``u_sinr.covariance_scaled``),
hold at FF +9.2 ps; 5,643 repair cells. full-1 read -68.1 ps here. Runtime 8,851 s, most of it in hold
repair.

Detailed routing
----------------

route.tcl of c6c2cb3 (the clock port net on the default rule). Violations after each pass: 48,751,
9,176, 7,481, 206, 4, 0, so the bound of ten passes was not reached; no antenna violation. 1,036,190 um
of signal wire: M2 17%, M3 32%, M4 23%, M5 14%, M6 9%, M7 1%; 64% of the core. Runtime 5,375 s, on a
machine shared with full-1's sign-off and a third run. The ECO stage was running at this record.

full-4: the whole run from one clean checkout
=============================================

``make signoff`` on a clean checkout of 0fadfc5 (RTL of 66c02e1, clock-tree balance of 000412c, power
grid of 092ac54), every stage from synthesis on a replaced machine, eight threads, nothing changed
during the run. Stage runtimes (reports/*_runtime.txt): synthesis 197 s, global placement 402 s,
placement 300 s, clock tree 1,283 s, global route 3,610 s, detailed route 2,380 s, ECO 1,354 s, final
224 s, GDS 24 s. Synthesis, placement and the clock tree gave the same figures as full-1 and full-2
(116,105 cells; placement -3.0 ps; tree SS 331.5 to 375.6 ps, skew 44.1 ps, hold at FF -27.9 ps).

- Global route: no overflow, 34.89% of tracks; 5,757 repair cells; setup at SS -23.0 ps, TNS -463.7
  ps; hold at FF +9.5 ps.
- Detailed route: 0 router violations, no antenna violation.
- ECO, read with the route stage's extraction: setup at SS -56.6 ps, hold at FF -1.0 ps, 163 slew
  violations before repair; 829 changed cells, 1,685 nets rerouted, 0 router violations.
- Final: 147,916 cells, SLVT 4.2%; own extraction SS insertion 305.1 to 369.5 ps, skew 64.5 ps; FF
  219.4 to 258.7 ps, skew 39.3 ps; setup at SS -74.6 ps, TNS -364.3 ps; hold at FF +7.5 ps.

Sign-off run (``signoff run signoff/sharpbill_bre.toml -j 8 --record``): SIGNOFF FAIL, 22 checks
passed. drc, clocks and routing failed only on the pending rows left from full-1 ("nothing fails under
the pending row"): the four-column via stacks cleared M7.W.2, the balanced tree cleared port skew, and
the trunk rule on M6 and M7 alone cleared the M4 markers. Those rows are removed (6628bb0). Open:

- slack: setup at SS in func -74.6 ps, 36 of 38,860 endpoints, 364.3 ps in all. Worst path
  ``u_regfile.stream_slice[0].u_lag.lag_restart`` to ``add_operand[22]``: launch clock 359.7 ps (under
  ``u_product_gate``, two tree delay buffers and four levels below the gate), capture 317.1 ps (under
  ``u_add_gate`` behind a balance buffer), clock reconvergence credit 26.3 ps; the data path is 916 ps,
  163 ps of it one stage at ``place40818`` (BUFx6f, 14 loads, on a long wire). Hold met at every
  corner, worst +1.5 ps.
- electrical: slew over 320 ps at 13 pins at SS and TT and 22 at FF in both modes, worst
  ``u_input._417_/B1`` 336.2 ps at SS and 352.1 ps at FF.

Passed among others: lvs (7 of 7), equiv (6 of 6), rtl, gatesim (22 of 22), mutants (survivors 9 and
108 as before), coverage, crossings, ir, power (102.24 mW by the record), grid, parasitics, sdc,
constrained, exceptions.

Own checks on the final database (the same make run): four-state passed (17,037 cycles); clock-tree
failed at SS, insertion 378.0 ps against 350 ps (skew 66.1 ps passes), passed at FF (266.0 ps, 41.9 ps)
and TT (301.1 ps, 47.2 ps); vt-share passed (SLVT 4.25%); regfile-ports failed on the stream 0 entry
read (-74.6 ps; stream 1 read +1.2, report read +43.9, sum writes +1.8 and +3.4 ps); regfile-region
passed; scan-shift passed, 16 chains of 1,196 to 1,197 flops; floorplan check passed.

full-5: the registered entry-read select, stopped at global routing
===================================================================

A clone (``/var/cache`` on the build machine) of ed19b1d, eight threads, with ``make route`` so that the
ECO and final stages can follow from a later commit whose changes do not reach the stages before them.
RTL of ed19b1d: the register file's entry-read select of each stream is a one-hot register decided in
the lag unit's product stage, a cycle ahead of the read, instead of the entry decode ANDed with the
restart in the read cycle (full-4's worst setup path, -74.6 ps).

- Synthesis: 117,063 cells (full-4 116,105); 958 more, 815 of them in the register file, for the 48
  select registers and their decode. 447 s, on a machine about twice as slow as full-4's for the same
  script.
- Floorplan, first start: the outline was derived from the synthesized area and came out at 256.608 x
  171.720 um, over the specification's die-area goal of 42,900 to 42,925 um2. The run was stopped, and
  the floorplan now places the freeze's outline, columns and six macros as fixed values (258c703). The
  second start gave the freeze's die, 253.152 x 169.560 um, and the same macro origins, at 52.9%.
- Placement (753 s): 125,783 cells; setup at SS -21.5 ps, TNS -158.5 ps with ideal clocks (full-4
  -3.0 ps). Every failing endpoint is ``u_sinr.form_sums``. The worst path's select,
  ``u_sinr.report_phase[2]``, fans out through a BUFx5 to 41 loads and then takes 188.9 ps in one
  OA211x2 stage with 4.3 fF of load: a long wire. In the unit picture (README) part of the SINR unit
  lies in the southwest corner below lanes 2 and 3 and the rest east of the register file, so the
  select crosses the register-file band.
- Clock tree, first start (dcb2c40): with SLVT clock gates ahead of the tree the balanced tree stood at
  397.3 to 434.9 ps at SS before repair (run ct-4 in clock_tree.rst), and setup repair with a 10 ps margin and VT swap first found 4,869 endpoints and had
  not finished its first iteration after 35 minutes; the run was stopped. The gates and the tree-stage
  repair went back to full-4's (dc605b9).
- Clock tree, second start (dc605b9): before repair, setup at SS -81.9 ps, 4,696 endpoints, TNS
  -3,579.9 ps (the repair's own table), worst ``u_sinr.form_sums[23]``. Setup repair took it to -23.3
  ps on 474 endpoints (worst ``u_sinr.covariance_scaled[26]``): 1,539 cells resized, 1,236 of them to
  SLVT, 114 buffers, 30 clones, in about 50 minutes. Hold repair then found 11,835 endpoints at FF, worst
  -66.8 ps on a scan input (``u_regfile.u_cross.entry_slice[1].value[26]/SI``).
  After hold repair and legalization (5,884 s in all): 143,600 cells, SLVT 5.0%, 12,021 repair cells;
  setup at SS -23.6 ps, TNS -3,019.3 ps; hold at FF -31.7 ps, TNS -14,321.4 ps (full-4's tree stage: -0.5
  and -27.9 ps). The balanced tree is SS 386.3 to 423.4 ps, skew 37.1 ps, FF 265.2 to 302.0 ps, skew
  36.9 ps, about 45 ps later than full-4's at the same scripts (balance target 408.5 ps against about
  370 ps); the cause is not found yet (clock_tree.rst, ct-4).

.. code-block:: text

   cells 143600, SLVT 7233 (5.0%)
   balance pass 1: 569 branches, 262.0 to 470.0 ps, target 408.5 ps; 45 delay buffers passed, 0 buffers added
   ss: insertion 386.3 to 423.4 ps, mean 404.7 ps, skew 37.1 ps over 19195 clock pins; SRAMs 391.6 to 399.4 ps
   setup ss: wns -23.6 ps, tns -3019.3 ps
   hold ff: wns -31.7 ps, tns -14321.4 ps

- Global route started at 22:04 on the database above: no overflow, 34.47% of the tracks, 1,299,362
  um (GRT-0018); its repair had not finished at this record. The hold
  repair of the tree stage found 11,835 endpoints, the worst on a scan input, where a chain joins flops
  of differently balanced branches; how many of them are scan inputs was not counted. After repair the five worst
  hold endpoints in the stage's report are all scan inputs (-31.7 to -29.9 ps).

The run did not go on. Its second global route (sizing-only repair, 37ce345) was under way when the build
machine was replaced, and its build folder went with it; no later stage of full-5 exists. full-6 starts
again from synthesis on the same RTL.

full-6: every stage of the registered entry-read select
=======================================================

``make gds`` in a clone of da3ecad, which took 088e026 (the global route stage's repair) before that stage
began, then ``signoff run`` with ``--record`` and the project's own checks on the final database. RTL of
ed19b1d, ``ENTRIES = 24``, eight threads, on a machine of about full-4's speed (synthesis 196 s). Against
full-5 the run changes three things. The tree stage's balance step takes out the gate tree's first-level
delay chains (ct-5). Placement and the tree stage repair setup to 40 ps over the period
(``FLOW_SETUP_MARGIN``), because full-5 lost 49 ps of setup between the tree stage and the first global
route. Global routing repairs setup by sizing to 10 ps over the period and then buffers what sizing left.

Stages
------

- Synthesis: 117,063 cells, as full-5. Floorplan: the freeze's die, 253.152 x 169.560 um, 52.9%.
- Placement (355 s): 125,828 cells. Repair with the 40 ps margin started at -128.1 ps against the
  margin on 4,971 endpoints and left 410 under it. Setup at SS +4.5 ps (full-5 -21.5 ps), still on
  ``u_sinr.form_sums``; hold at FF with ideal clocks -10.2 ps.
- Clock tree (2,203 s): balance target 393.8 ps against full-5's 408.5 ps; 3,391 balance buffers.
  Repair found 4,926 endpoints under the margin and resized 1,943 cells, 1,781 of them to SLVT. Hold
  repair found 11,829 endpoints at FF, worst -65.0 ps on a scan input. After the stage: 143,259 cells,
  SLVT 5.7%, 11,884 repair cells; setup at SS +12.0 ps; hold at FF -31.1 ps, TNS -14,271.9 ps.
- Global route (4,834 s): no overflow, 34.45% of the tracks, 1,299,180 um. Slew repair added 102
  buffers. Sizing found 1,325 endpoints under the 10 ps margin and resized 736 cells (672 to SLVT); no
  endpoint was left below zero, so the buffering step had nothing to do. Hold repair found 4,577
  endpoints, worst -41.1 ps against the 10 ps margin on a scan input, and inserted 7,473 buffers in
  about an hour. After the stage: 150,834 cells, SLVT 5.9%; setup
  at SS +1.6 ps, hold at FF +8.2 ps.
- Detailed route (2,557 s): six passes, 46,569 violations after the first, 0 after the last; no antenna
  violation.
- ECO (3,761 s, ``flow/scripts/eco.sh``): pass 1 read the route stage's extraction at setup +4.7 ps,
  hold +0.3 ps and no slew violation. It resized 7 cells and inserted 1,051 hold buffers (1,101 changed
  cells, 2,193 nets rerouted, 0 router violations) and ended at setup +6.6 ps, hold +4.5 ps. Pass 2
  reached hold +10.0 ps but lost setup to +0.5 ps, so it was dropped and pass 1's database went on.
- Final (281 s) and GDS (28 s):

.. code-block:: text

   cells 151928, SLVT 8894 (5.9%)
   nets the extraction left without pins: none
   ss: insertion 348.0 to 408.7 ps, mean 372.8 ps, skew 60.7 ps over 19195 clock pins; SRAMs 354.2 to 368.5 ps
   ff: insertion 242.6 to 287.4 ps, mean 259.1 ps, skew 44.8 ps over 19195 clock pins; SRAMs 246.8 to 257.6 ps
   setup ss: wns 6.6 ps, tns 0.0 ps
   hold ff: wns 4.5 ps, tns 0.0 ps
   hold ss: wns 13.9 ps, tns 0.0 ps

The worst setup endpoints on the final database are now the input stage's configuration registers
(``u_input.u_config.g_entry[3].map_value[47]``, +6.6 ps); the register file's entry read, full-4's
worst path, no longer appears among the five worst.

.. list-table:: Setup at SS and hold at FF by stage, full-5 and full-6
   :header-rows: 1

   * - Stage
     - full-5 setup
     - full-6 setup
     - full-6 hold
   * - placement
     - -21.5 ps
     - +4.5 ps
     - -10.2 ps (ideal clocks)
   * - clock tree
     - -23.6 ps
     - +12.0 ps
     - -31.1 ps
   * - global route
     - -72.6 ps before repair, not finished
     - +1.6 ps
     - +8.2 ps
   * - route extraction
     - not reached
     - +4.7 ps
     - +0.3 ps
   * - final
     - not reached
     - +6.6 ps
     - +4.5 ps

The tree stage, global route and ECO added about 20,400 repair cells, most of them hold buffers; the
worst hold endpoints of each stage were scan inputs, where a chain joins flops of differently balanced
branches, but how many of the buffers sit on scan inputs was not counted. They are most of the 34,955
cells outside the units in the unit picture. The chains are ordered by position alone (``flow/scripts/stitch.tcl``);
ordering them by clock branch would leave far fewer such joins. The SINR unit still lies in two parts,
southwest and east.

Sign-off run
------------

``signoff run signoff/sharpbill_bre.toml -j 8 --record --out build/signoff/full`` in the clone, on the
final database, with the pending list of 088e026; the clone lies outside the project's own folder, so the
lock check had nothing to compare (N/A). Verdict: SIGNOFF FAIL, 23 checks passed, 2,723 s. Figures
recorded by ``--record`` (runs/signoff.csv, written by the sign-off command): 117,057 cells by its count,
cell area 21,603 um2, wire 1,024,970 um, power 106.442 mW, setup slack +6.552 ps, hold slack +4.519 ps,
78,085 timed endpoints.

.. list-table:: Worst slack, flow's final stage against the sign-off
   :header-rows: 1

   * - Figure
     - flow (own extraction)
     - sign-off
     - difference
   * - setup at SS
     - +6.6 ps
     - +6.552 ps
     - within 0.1 ps
   * - hold at FF
     - +4.5 ps
     - +4.519 ps
     - within 0.1 ps

Failed:

- ir: static drop 3.90% on VDD (27.3 mV at ``clkbuf_0_u_input.u_decoder.g_entry[16].u_gold.gated_clock``,
  100.17, 168.21 um) and 3.24% on VSS (22.7 mV at ``u_input._27740_``, 100.60, 33.48 um) against 3%.
  Read from the check's voltage maps in 20 um squares, every square over 20 mV lies at x 80 to 120 um,
  in the columns between the capture SRAMs C0 and C1 (north) and C2 and C3 (south). full-4 passed at
  2.41% and 2.52%; full-6 has 4,012 more cells and 4.2 mW more.

The grid was then read on full-6's placed database with ``analyze_power_grid`` at SS and default
activity (196 mW, so only ratios between grids count). M6 and the M8 and M9 straps do cross the
channels, with an M9 pair joined to M6 in the south one. The macro halos cut the core grid's M5
stripes, and at a 10.8 um pitch the rows in the channel (x 88.65 to 100.87 um) and west of C0 and C2
met a stripe at one end only, carrying their current up to 10.7 um along the 18 nm M1 and M2 rails.

.. list-table:: Worst drop of ``analyze_power_grid`` on full-6's placement, mV
   :header-rows: 1

   * - Region
     - M5 at 10.8 um (full-6)
     - M5 at 5.4 um, offset 1.32 um
   * - whole block, VDD / VSS
     - 249.6 / 284.1
     - 99.7 / 99.6
   * - south channel, VDD / VSS
     - 211.6 / 186.8
     - 35.1 / 37.3
   * - west of C0 and C2, VDD
     - 249.6
     - 71.9
   * - average, VDD / VSS
     - 13.1 / 12.2
     - 8.1 / 7.9

The M5 supply share rises from 4.72% to 7.37% of the layer; M6, M7 and the via stacks are unchanged.
An offset alone at 10.8 um moved the gap to C2's west or C1's east side (263.8 mV), M5 at 2.7 um took
12.4% of the layer for a further third, and M6 at 5.4 um stopped pdngen (PDN-0179). The 5.4 um grid is
in pdn.tcl now. Its own pdn stage ran clean on full-6's scan database, with both nets connected, but no
placement, route or sign-off has run on it.
- clocks: clock slew 63.041 ps at TT against 60 ps on 8 of 19,189 clock pins, worst
  ``u_sinr.covariance_scaled[26]``, in both modes; SS and FF passed. Its leaf buffer,
  ``clkbuf_3_0__f_u_sinr.covariance_clock`` (BUFx16f at 88.8, 31.9 um), drives 14 sinks spread over 49.6
  to 88.8 um in x and 12.2 to 31.9 um in y from the group's east end (read on the final database).
- slack and electrical failed only because nothing failed under their pending rows (setup at SS and
  slew), and rebuilt stood open on its row, since ``macro/`` held no views yet. The views of this run,
  committed to ``macro/`` afterwards, pass the rebuilt check (``--only rebuilt``: 3 of 4 items, the fourth
  the row to remove).

With the pending list of a1a58de (setup, slew and rebuilt rows out, ir and clock-slew rows in),
``signoff run --only slack,electrical,clocks,ir,rebuilt -j 6`` on the same database passed slack (42 of
42), electrical (13 of 13) and rebuilt (3 of 3), and left ir and clocks open on their rows.

Passed among others: design, bench (14 of 14), coverage, mutants (survivors 9 and 108 as before), gatesim
(22 of 22), equiv (6 of 6), rtl (157 of 58,448 compare points on 20,000 random cycles, not a proof),
lvs (7 of 7), drc (89 of 442 windows, as the tool draws them), routing, parasitics, corners, power, grid,
sdc, constrained, exceptions, goals.

Own checks (``make -k own-checks CHECK_DB=final.odb CHECK_TREE_DB=final.odb FLOW_THREADS=4``): four-state
passed; clock-tree failed at SS, insertion 420.3 ps against 350 ps (skew 63.7 ps), passed at FF (294.9
ps, 47.7 ps) and TT (337.3 ps, 51.7 ps); vt-share passed (5.85%); regfile-ports passed on every port
(stream 0 entry read +111.5 ps, stream 1 +125.1 ps, report read +94.7 ps, sum writes +42.3 and +31.8
ps); regfile-region failed, every register-file cell inside but the lanes' cells 10.21 um from the
region against 5 um; scan-shift passed, 16 chains of 1,199 to 1,200 flops. ``make handoff-check``: the
LEF and both models read back, 11 of 12 timing figures within tolerance, clock to
``m_axis_rpt_tdata[0]`` at FF 5.0 ps early against 3.3 ps. ``make check-floorplan CHECK_DB=final.odb``:
all passed.

full-7: a lanes region, the ct-7 tree and the 5.4 um M5 grid
============================================================

``make gds`` in a clone of 5c70efd (RTL of ed19b1d, ``ENTRIES = 24``, eight threads), which took c15412d
(clock leaf split at the tree stage) before its tree stage and c713aad (clock leaf split inside the ECO
pass) before its ECO stage. Against full-6 it adds an inclusive placement region for the four lanes
against the register file's west edge (x 110.05 to 127.71 um, between the capture SRAMs' halos), the ct-7
tree stage (bd85ca5) and the core grid's M5 at 5.4 um (b3174f4). Two runs went beside it: full-7b, the
same flow without the lanes region, was stopped at its tree stage once full-7a's placement had passed the
region check; full-7c, full-7a's placement with ICGx2 SLVT clock gates at the tree stage (ct-10), was
stopped during global routing because the route and ECO stages (22 and 26 GB) of two runs would not fit in
the machine's 47 GB.

The make process was restarted after global routing so that it read the flow.mk of c713aad. Its tree
stage's hash file then listed ``leaves.tcl``, which the running make had not listed; the content of every
input was unchanged, so the tree stage's database was kept (its date refreshed) and not built again.

Stages
------

- Synthesis (248 s): 117,063 cells, as full-6.
- Placement (451 s): setup at SS +4.1 ps, hold at FF with ideal clocks -12.4 ps; 128,795 cells, 11,822
  of them repair cells (full-6 8,855). The register file region check on the placed database passed: the
  lanes' cells lie at 110.05 to 127.66 um, 0.06 um from the region (full-6 10.21 um).
- Clock tree (2,070 s): 31 leaf nets over 50 ps of slew were split, up to 167.7 ps before the split.
  SS insertion 327.0 to 394.1 ps, skew 67.1 ps (the same tree stage on full-6's placement: 323.5 to
  356.7 ps, 33.2 ps); setup at SS +5.9 ps, hold at FF -47.5 ps.
- Global route (5,254 s): no overflow, 38.92% of the tracks (full-6 34.45%); hold repair began at
  -117.7 ps at FF against its 10 ps margin; after the stage 152,173 cells, setup at SS -11.2 ps, hold at
  FF +9.3 ps.
- Detailed route (2,822 s): 0 violations.
- ECO (1,780 s): pass 1 read the route stage's extraction at setup -21.1 ps, hold -3.5 ps, 15 slew
  violations and 4 register clock pins over 55 ps at SS. It split 6 clock leaves, cleared the slew
  violations and the clock pins, but ended at setup -24.5 ps and hold -9.7 ps, so it was dropped and the
  route database went on.
- Final (259 s) and GDS (26 s):

.. code-block:: text

   cells 152173, SLVT 8633 (5.7%)
   ss: insertion 309.0 to 457.5 ps, mean 330.3 ps, skew 148.5 ps over 19195 clock pins; SRAMs 319.2 to 328.3 ps
   ff: insertion 219.1 to 351.6 ps, mean 235.0 ps, skew 132.5 ps over 19195 clock pins; SRAMs 227.3 to 234.0 ps
   setup ss: wns -21.1 ps, tns -793.0 ps
   hold ff: wns -3.5 ps, tns -7.0 ps

Diagnosis
---------

The lanes region took the space east of the lanes column in which full-6 had placed the covariance sets
(``u_covariance``). The placer then spread them along the south edge from x 0 to about 110 um and round
the southern capture SRAMs (unit picture of full-7a's placement), so that the registers of one covariance
set lie up to 150 um apart. Their gated trees had leaf nets of 4 to 12 sinks across 100 to 156 um; the
tree stage's split halved them but could not shorten them, and after routing the latest covariance
registers came at 457.5 ps at SS against 309.0 ps for the earliest clock pin. The setup misses and the
hold buffers of global routing follow that skew. The run is worse than full-6 on setup, hold and clock
insertion, so full-6 stays the best routed database; nothing of full-7a went to the sign-off.

The lanes region is taken out of the floorplan again. A region that brings the lanes to the register
file has to leave the covariance sets a place of their own beside it (a region for them too, or the lanes
region narrower and taller). The clock leaf split of the ECO now runs as a pass 0 of its own (21a7890,
tried on full-6's route database), because a split inside a repair pass times the new clock nets without
parasitics and, here as on full-6's database, leaves that pass to be dropped.

Supply drop and clock checks of the sign-off on full-7a
-------------------------------------------------------

``signoff run signoff/sharpbill_bre.toml --only ir,clocks`` on full-7a's final database (signoff 1.6d,
four jobs), the first routed database with the core grid's M5 at 5.4 um:

.. code-block:: text

   ir: VDD worst static drop 9.97 mV, 1.42 %; VSS 12.4 mV, 1.77 % (full-6: 3.90 % and 3.24 %, limit 3 %)
   fail pending/drop/*: nothing fails under the pending row sharpbill_bre:ir:drop/*: remove the row
   clocks: fail slew/func/TT and slew/shift/TT: 87.965 ps (at most 60),
     u_covariance.g_set[0].sums_value[40]$_DFF_P_/CLK; 3 of 19189 pins over

The finer M5 grid closes the supply drop with half the limit to spare on a database with 152,173 cells.
The clock slew miss is that of the covariance sets' long leaves (diagnosis above); full-7a's ECO pass
that split them was dropped.

full-8: ICGx2 SLVT clock gates, ECO pass 0 and output port buffers at their pins
================================================================================

Two changes over the flow of full-7a's records went into this run: the clock gates become ICGx2 in SLVT
ahead of the tree (ct-10), and the output port buffers move to their pins ahead of repair at placement
(6556cc0). Without a lanes region, the floorplan, power grid, global placement and scan stitching are
those of full-7b, and full-6's, content for content; the make reused them by their hashes. The ECO's
pass 0 (21a7890) splits the clock leaves over 55 ps at SS on the routed extraction.

full-8a: the register file region from the capture memories' east edge
-----------------------------------------------------------------------

A first attempt (clone of 3d13250) also began the register file region at the capture memories' east
edge (119.75 um) instead of the column line (127.71 um), so that the lanes, which full-6 placed up to
117.50 um, would end within the register-file region check's 5 um. Global placement then came out
different throughout: input-stage cells of the report's hold-off logic at x 186.7 um (full-6: 46.1 um), a
lane cell at the east edge (250.7 um), and after repair at placement the worst path ran from
``u_report.walk_entry[3]`` in the east through the input stage in the west and back (119 ps on one
OR2x6 at the end of a 30 fF wire):

.. code-block:: text

   setup ss: wns -85.8 ps, tns -4251.2 ps
   hold ff (ideal clocks): wns -14.3 ps, tns -805.3 ps
   cells 127469, SLVT 2117 (1.7%)

The run was stopped at its tree stage and the region put back at the column line (bd40959). It is the
second attempt at the register-file region check after full-7's lanes region; both moved the global
placement of units other than the lanes.

full-8b: the run
----------------

``make gds`` in a clone of bd40959 (RTL of ed19b1d, ``ENTRIES = 24``, eight threads). Synthesis was taken
from full-7b by its hash, and floorplan to scan stitching too, so placement began from full-6's stitched
database.

- Placement (419 s): setup at SS +4.5 ps, hold at FF with ideal clocks -10.2 ps, as full-6; 85 output
  port buffers moved to their pins ahead of repair; 125,828 cells.
- Clock tree (2,155 s): 4,276 clock buffers and gates (full-6 5,752); one leaf split over 50 ps.
  SS insertion 311.9 to 346.2 ps, skew 34.3 ps, SRAMs 322.0 to 334.9 ps (full-6 370.9 to 407.6 ps);
  FF 222.8 to 254.8 ps, skew 32.0 ps; setup at SS +9.7 ps, hold at FF -41.7 ps before global routing's
  hold repair.
- Global route (4,268 s): no overflow, 34.70% of the tracks (full-6 34.45%); hold repair from -46.9 ps
  at FF over 4,259 endpoints; after the stage 147,272 cells (full-6 150,834), setup at SS +8.6 ps
  (full-6 +1.6 ps), hold at FF +7.4 ps.
- Detailed route (2,753 s): 0 violations, 0 antenna violations.
- ECO: pass 0 found no clock leaf over 55 ps at SS on the route stage's extraction. Pass 1 read setup
  at SS -5.3 ps over 87 endpoints and 1,856 hold endpoints under the 10 ps margin (worst -7.3 ps against
  it); it cleared 34 slew violations with 48 buffers, swapped 47 cells to SLVT and sized 4 (setup
  +9.8 ps on its estimate), and added 1,421 hold buffers. Its detailed route then stopped twice in the
  0th iteration with ``[ERROR DRT-1231] Pin ...sequence_value\[9\]$_DFFE_PP_/SE does not have access
  point`` (and one register-file flop's SE pin), on scan-enable nets that the pass had not rerouted. The
  ECO now destroys the wires of the nets on such pins and routes again, at most twice (872139f, with
  the escaped cell name of 95a2b79). In the rerun (ECO stage 5,333 s) the retry's first detailed route
  stopped on the same two pins; the second, after both nets lost their wires, passed the 0th iteration
  with 51,248 markers and stuck at 2,207 from the 5th iteration to the 10th. The pass's own extraction
  read setup -22.0 ps and hold +7.1 ps (its ``before`` line, on the route stage's extraction: setup
  -27.2 ps, hold -7.3 ps), but with router violations left it was dropped, and the final stage took the
  route database.
- Final (268 s) and GDS:

.. code-block:: text

   cells 147272, SLVT 7241 (4.9%)
   ss: insertion 295.6 to 360.6 ps, mean 317.1 ps, skew 65.0 ps over 19195 clock pins; SRAMs 302.6 to 317.7 ps
   ff: insertion 210.7 to 269.7 ps, mean 227.3 ps, skew 58.9 ps over 19195 clock pins; SRAMs 215.0 to 225.6 ps
   setup ss: wns -27.2 ps, tns -439.7 ps
   hold ff: wns -7.3 ps, tns -455.9 ps

Diagnosis
---------

The clock gates close most of the insertion gap: the latest register clock pin at SS comes at 360.6 ps
on the final database against 420.3 ps on full-6's (limit 350 ps), and skew stays at 65.0 ps. The setup
miss is a skew and fanout path: ``u_input.beat_user[0]`` launches at 349.5 ps of clock latency, and the
Gold generator register ``u_input.u_decoder.g_entry[10].u_gold.x1[30]`` captures at 288.9 ps, under its
own clock gate, so 60.5 ps of the period go to the tree; on the way a BUFx10 drives 81 loads (166 ps
into one OR4x1) and another 65 loads (97 ps into one OR3x1). After global routing the same endpoints
met timing on estimated parasitics with 34.3 ps of tree skew at the tree stage; routing spread the tree
to 65 ps. The hold misses (-7.3 ps) are covariance sums and scan inputs, which the dropped pass had
repaired.

The repair pass that would have closed both failed on the router, not on timing. The DRT-1231 pins are
the SE pins of two scan flops on scan-enable nets of 49 and 54 pins. Both flops, and their neighbours in
their rows, have the same master and place in the route database and in the pass's database (read with
an odb script), so the pass did not move them or put a cell beside them in the row; what took the pins'
access is not found. Rerouting the nets lets the router pass the pins but did not clear the markers, so
the retry is not a fix. The pass's marker report holds 2,207 markers: 1,015 shorts, 869 end-of-line
keep-outs, 245 spacing and 78 cut markers, 1,141 of them on M2, spread over the whole core (no 25 um tile
holds more than 131, the densest in the register file's south half) and not gathered at the two pins.
The retry's incremental global route, after a detailed route that had stopped, so likely left many nets
to route again (51,248 markers after its 0th iteration against none in the first attempt's 10% mark).
Next steps: read the cells in the rows above and below those flops, and retry in a fresh session from
the pass's database rather than in the one whose detailed route stopped. full-6 stays the best routed database; nothing of
full-8b went to the whole sign-off.

Hand-off views of full-8b
-------------------------

``make handoff`` and ``make handoff-check`` in the run's clone on its final database. With the output
port buffers at their pins, every figure of the timing models agrees with the block's (12 of 12; full-6
11 of 12, clock to ``m_axis_rpt_tdata[0]`` at FF 5.0 ps early):

.. code-block:: text

   PASS SS     clock to m_axis_rpt_tdata[0]       463.9     463.4    -0.5
   PASS SS     clock to s_axis_re_tready          571.4     571.0    -0.4
   PASS FF     setup m_axis_rpt_tready             -5.4      -5.4    -0.0
   PASS FF     clock to m_axis_rpt_tdata[0]       299.3     298.9    -0.5
   PASS FF     clock to s_axis_re_tready          362.8     362.4    -0.3

The committed views in ``macro/`` stay full-6's, the best signed database's.

Supply drop and clock checks of the sign-off on full-8b
-------------------------------------------------------

``signoff run signoff/sharpbill_bre.toml --only ir,clocks`` on full-8b's final database (signoff 1.6d,
four jobs):

.. code-block:: text

   FAIL  clocks       10 of 11 items passed, 1818 s
           fail pending/slew/*: nothing fails under the pending row sharpbill_bre:clocks:slew/*: remove the row
   FAIL  ir           2 of 3 items passed, 1885 s
           fail pending/drop/*: nothing fails under the pending row sharpbill_bre:ir:drop/*: remove the row
   ir: worst static drop 1.48 % and 1.40 % on the two rails (limit 3 %)

Both checks pass on the design; each fails only on its pending row, which stands for full-6, the best
signed database, and goes when a release database carries the 5.4 um grid and the ICGx2 clock gates.
