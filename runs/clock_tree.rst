Clock tree balance: runs ct-0 to ct-3
=====================================

All four start from the placed database of full-1 (RTL of 66c02e1) and stop before timing repair, so
their figures are the tree's own. Each ran the clock tree stage of the work tree up to its first
legalization (SRAM clock pins joined through a buffer of their own, clock gates as synthesized), with
placement parasitics and the clock wires at M5's resistance; latencies are read per register and SRAM
clock pin, midway between early and late arrival, as the stage's report gives them.

ct-0: the tree builder alone
----------------------------

.. list-table::
   :header-rows: 1

   * - Options
     - SS insertion
     - SS skew
     - FF skew
   * - stage's own (``-sink_clustering_enable``)
     - 295.4 to 381.9 ps, mean 336.9
     - 86.5 ps
     - 67.3 ps
   * - with ``-balance_levels``
     - the same to 0.1 ps
     - 86.5 ps
     - 67.3 ps
   * - with ``-num_static_layers 6``
     - 304.4 to 403.2 ps
     - 98.8 ps
     - 94.5 ps
   * - with ``-sink_clustering_size 10 -sink_clustering_max_diameter 30``
     - 297.5 to 383.8 ps
     - 86.3 ps
     - 71.2 ps

The 205 clock gates sit on a macro tree of their own (CTS-0011, "for macros has 205 sinks") and the
6,329 free registers on the register tree. The tree builder matched the two with 53 delay buffers: a
chain of three on the register tree's trunk (about 65 ps at SS) and chains of up to five in the macro
tree. Free registers came out between 321.4 and 368.6 ps, gated ones between 295.4 and 381.9 ps. The
latest gated branches were small configuration tables behind five delay buffers
(``u_input.u_config.g_entry[19].u_offsets_gate``, 381.1 ps); the earliest were large gates near the
macro tree's root (``u_input.u_input_gate``, 298.9 ps). In full-1, timing repair and the legalization
after it took the same tree to 125.4 ps of skew and 409.1 ps of insertion.

ct-1 to ct-3: balancing after the tree
--------------------------------------

A step after the tree (``flow/scripts/balance.tcl``) groups the registers by their clock gate, or by
their leaf buffer where none, and puts SLVT buffers (BUFx4f) in front of each early group; late
groups move their clock input up past the macro tree's delay buffers.

- ct-1: every tree-builder delay buffer removed, target the latest group. 2,865 buffers; SS 348.1 to
  375.3 ps, skew 27.2 ps; FF skew 33.3 ps (before legalization). Collapsing the macro tree's chains put
  their loads on one net each, and large gated groups came out later than before (the input gate from
  298.9 to 342.7 ps).
- ct-2: only the trunk's chain removed, every group later than the latest free leaf moved up (167
  delay buffers passed). 862 buffers; SS 299.8 to 369.8 ps, mean 315.4 ps, skew 70.0 ps; FF skew 58.2
  ps. The moved clock inputs loaded the macro tree's upper nets, and the large gated groups, which
  have no delay buffer above them, became about 30 ps later (``u_covariance.g_set[1]`` from 327.6 to
  359.3 ps).
- ct-3 (000412c): as ct-2, but the target is the latest free leaf or gated group of at least 100
  registers, so that only small groups move (50 delay buffers passed). 2,218 buffers; after
  legalization SS 341.2 to 369.8 ps, mean 352.5 ps, skew 28.5 ps; FF 235.1 to 264.1 ps, skew 29.0 ps.

ct-3 meets the skew limit with room, and misses insertion at SS by about 20 ps. The large gated
groups set the floor: the registers under ``u_regfile.stream_slice[0].u_lag.u_operand_gate`` (107)
reach 341.7 ps in ct-0 already, through the macro tree, an ICGx1 and four levels of their own tree.
A faster gate cell or a shallower tree below the large gates is the next step for insertion.

ct-4: SLVT clock gates (full-5, first start)
--------------------------------------------

The tree stage of dcb2c40 swapped each ICGx1 (LVT) gate before the tree for an SLVT gate sized by the
registers it clocks: ICGx4 above 64, ICGx3 above 16, ICGx2 below (205 gates). The placed database was
full-5's (RTL of ed19b1d), and the stage's balance step ran as in ct-3. Read before timing repair, on
a copy of the stage up to its first legalization:

.. code-block:: text

   balance pass 1: 567 branches, 261.7 to 457.3 ps, target 409.6 ps; 59 delay buffers passed, 0 buffers added
   balance pass 2: 567 branches, 261.7 to 428.4 ps, target 419.3 ps; 0 delay buffers passed, 2886 buffers added
   balance pass 3: 567 branches, 360.2 to 428.4 ps, target 420.2 ps; 0 delay buffers passed, 1067 buffers added
   ss: insertion 397.3 to 434.9 ps, mean 411.8 ps, skew 37.7 ps over 19195 clock pins; SRAMs 404.1 to 411.1 ps
   ff: insertion 272.9 to 310.9 ps, mean 288.3 ps, skew 38.0 ps over 19195 clock pins; SRAMs 280.9 to 286.0 ps

The stronger gates did not make the tree earlier. The latest groups after balancing are small and
large gated groups alike (``u_input.u_config.g_entry[17].u_sequence_gate`` 428.4 ps,
``u_covariance.g_set[3]`` 423.7 ps), so the target, the latest group of at least 100 registers, stood at
409.6 ps, and 3,953 balance buffers brought every free leaf up to it. Setup at SS read -62.7 ps before
repair, 4,530 endpoints, with the worst path (``u_sinr.report_phase[2]`` to ``u_sinr.form_sums[23]``)
launched behind ten balance buffers at 428.1 ps. The swap was taken out (dc605b9).

The same stage with the ICGx1 gates on the same placed database (full-5's second start) gave a tree
as late, so the swap is not what made it late (balance lines before repair, insertion from the stage's
report after repair):

.. code-block:: text

   balance pass 1: 569 branches, 262.0 to 470.0 ps, target 408.5 ps; 45 delay buffers passed, 0 buffers added
   balance pass 3: 569 branches, 333.5 to 413.2 ps, target 411.3 ps; 0 delay buffers passed, 1005 buffers added
   ss: insertion 386.3 to 423.4 ps, mean 404.7 ps, skew 37.1 ps over 19195 clock pins; SRAMs 391.6 to 399.4 ps

The balance target is 409.6 ps with the SLVT gates and 408.5 ps without. Against ct-3 (full-1's placement,
before repair), full-5's placement moves the balance target from about 370 ps to 408.5 ps with the same
scripts; the cause is not found yet. The SINR unit and the covariance sets, placed on both sides of the
register-file band in full-5 (README picture), are the first suspect, since their gated groups are
among the latest. Not tried yet: one gate size for all, a gate swap after the tree with the macro tree
rebalanced, and splitting the large groups over several gates in the RTL.

On full-5's tree-stage database (after repair), the clock path above each gate was read back from the
gate to the port. Every gate sits below the port buffer, the trunk's BUFx12f and eight or nine BUFx16f
levels of the gate tree that the tool builds with its own delay buffers, and the latest groups then
carry one or two balance buffers more:

.. code-block:: text

   u_regfile.u_energy.entry_slice[5].u_clock_gate   64 registers, 419.0 ps, 13 cells above the gate
   u_input.u_decoder.u_tracker_gate                552 registers, 414.6 ps, 12 cells above, 4 of them balance buffers
   u_input.u_input_gate                            267 registers, 413.5 ps, 12 cells above, 3 of them balance buffers

The two largest gated groups were brought later by the balance step, so neither sets the target.

A second reading, of the same stage on full-5's placed database up to the balance step (the tree
builder's tree with the register tree's trunk delays removed, before repair), lists the anchors that the
balance step aims at, latest first, with the cells above each gate:

.. code-block:: text

   u_regfile.stream_slice[0].u_lag.u_operand_gate  408.5 ps  107  delaybuf_10 delaybuf_9 clkbuf_leaf_22 clkbuf_2_3_0 delaybuf_35 delaybuf_34 clkbuf_1_1_0 delaybuf_73 delaybuf_72 delaybuf_71 ...
   u_regfile.stream_slice[0].u_lag.u_product_gate  405.1 ps  219  delaybuf_1 clkbuf_leaf_31 clkbuf_2_3_0 delaybuf_35 delaybuf_34 clkbuf_1_1_0 delaybuf_73 ...
   u_regfile.stream_slice[1].u_add_gate            397.2 ps  235  clkbuf_leaf_31 clkbuf_2_3_0 delaybuf_35 delaybuf_34 clkbuf_1_1_0 delaybuf_73 ...
   u_covariance.g_set[6].u_set_gate                381.9 ps  144  delaybuf_26 delaybuf_27 clkbuf_leaf_33 clkbuf_2_2_0 clkbuf_1_1_0 delaybuf_73 ...
   u_input.u_input_gate                            363.7 ps  267  clkbuf_leaf_3 delaybuf_62 delaybuf_64 delaybuf_63 clkbuf_2_0_0 clkbuf_1_0_0 clkbuf_0_core_clk ...

The target is the stream 0 operand gate of the register file, and every anchor of the east half of the
gate tree sits behind the tool's chain delaybuf_71 to 73 above ``clkbuf_1_1_0``, with two to four more
delay buffers on the register file's branch. The small configuration gates of the input stage sit behind
chains of up to ten (delaybuf_55 to 64), at 430 to 470 ps before the balance step moves them up. The tool
inserted these chains to match the gate tree to the register tree. Taking out the chain above
``clkbuf_1_1_0``, as the stage already does for the register tree's trunk, and letting the balance step
add delay only where a branch is early, would lower the target by up to the chain's delay; that is the
next trial for insertion.

ct-5: the gate tree's first-level delay chains removed
------------------------------------------------------

The same stage on full-5's placed database, with the ICGx1 gates, up to its first legalization, with one
change in the balance step: the tree builder's delay buffers above the gate tree's first-level buffers
(``clkbuf_1_*_core_clk``) are taken out before the groups are measured. The run used a procedure of its
own in a copy of the scripts; the committed balance step (7176065, comment reflowed in d3b5164) does the
same by calling the trunk's removal on each first-level buffer, and a second run of the stage with the
scripts of d3b5164 on the same database printed the same lines to the last digit.

.. code-block:: text

   gate tree delay buffers removed 3
   balance pass 1: 569 branches, 262.0 to 472.1 ps, target 365.7 ps; 92 delay buffers passed, 0 buffers added
   balance pass 2: 569 branches, 262.0 to 391.4 ps, target 391.4 ps; 0 delay buffers passed, 2658 buffers added
   balance pass 3: 569 branches, 341.6 to 391.4 ps, target 391.4 ps; 0 delay buffers passed, 927 buffers added
   ss: insertion 368.8 to 403.9 ps, mean 383.4 ps, skew 35.1 ps over 19195 clock pins; SRAMs 371.9 to 383.2 ps
   ff: insertion 252.3 to 292.9 ps, mean 267.4 ps, skew 40.7 ps over 19195 clock pins; SRAMs 262.9 to 267.1 ps
   setup ss wns -61.46994049464773

.. list-table::
   :header-rows: 1

   * - Figure, before repair unless marked
     - ct-4 (SLVT gates)
     - full-5 tree stage (ICGx1)
     - ct-5 (ICGx1, chain removed)
   * - balance target, last pass
     - 420.2 ps
     - 411.3 ps
     - 391.4 ps
   * - SS insertion
     - 397.3 to 434.9 ps
     - 386.3 to 423.4 ps (after repair)
     - 368.8 to 403.9 ps
   * - SS skew
     - 37.7 ps
     - 37.1 ps (after repair)
     - 35.1 ps
   * - setup at SS
     - -62.7 ps
     - -81.9 ps
     - -61.5 ps

The first pass's target fell by 42.8 ps, but moving the 92 late small groups up past their delay buffers
loaded the gate tree's upper nets, and the second pass's target rose again to 391.4 ps, as in ct-2.
The tree is about 20 ps earlier than full-5's and still over 350 ps at SS. Next: leave the small
configuration gates behind their chains (they are late only because of them) or move them up in steps
with the target read again after each, and take out the chains on the gate tree's second level too.

ct-6: the tree read back on full-6's placement
----------------------------------------------

full-6's placed database (RTL and scripts of da3ecad) is the base of ct-6 and ct-7. Its own tree stage, with
the scripts of ct-5, gave the first column of the table under ct-7. To find where the latency comes from, the
stage was run up to its balance step and every delay buffer of the tree builder was then taken out, so that
each branch shows its own latency. The latest branches were then read stage by stage at SS (late, with the
5% derate):

.. code-block:: text

   core_clk (in)                     4.3
   clock_port_buffer (BUFx16f)      24.8
   wire44522 (BUFx12f)              66.1   repair_clock_nets, 98 um from the port buffer
   clkbuf_0_core_clk (BUFx16f)     121.3   gate tree root, 93 um further
   clkbuf_1_0_0_core_clk           148.7
   clkbuf_2_0_0_core_clk           178.2   fanout 11, 60.6 fF
   clkbuf_leaf_48_core_clk         278.3   fanout 4, clustered within 168 um
   u_sinr.u_stage0_gate (ICGx1)    332.0
   clkbuf_0 .. clkbuf_4 of the gate's own tree   448.4

Three things make the gated branches late. The tool clustered the 205 clock gates in groups of 4 within 168
um (its own choice when no diameter is given), so each leaf buffer of the gate tree drives a net across half
the core and takes 90 to 100 ps. Below each gate, a tree of fewer than 200 registers is not clustered, and the
tool splits it until fewer than 15 registers are left per region, which gives three or four buffer levels
(60 to 110 ps) for the gates of 64 to 199 registers. The registers of some of these gates lie in two places far apart
(``u_sinr.u_stage0_gate`` near 90, 20 um and near 195, 80 um). Without the delay buffers the free registers
came at 262 ps and the gated branches between 320 and 415 ps, so the balance target of 393.8 ps was set by the
gated branches themselves, not by the tool's delay chains.

ct-7: gate tree clustered within 60 um, every delay buffer taken out
--------------------------------------------------------------------

ct-7's tree stage clusters the clock gates by 12 within 60 um (``-macro_clustering_size 12
-macro_clustering_max_diameter 60``), legalizes before the balance step, and the balance step takes out every
delay buffer of the tree builder, not only those above the register tree's root and the gate tree's first
level. The balance target is the latest free leaf or gated branch of at least 100 registers, as before.
Branches later than the target keep their own latency. The clustering settings were chosen from readings of
the tree before balancing, with every delay buffer out, after legalization (the counts for 25 and 30 um were
read before legalization):

.. list-table::
   :header-rows: 1

   * - Gate clustering
     - SS insertion, no delay buffers
     - Branches with a register over 330 ps
   * - tool's own (4 within 168 um), before legalization
     - 261.8 to 422.7 ps
     - not counted
   * - 8 within 40 um
     - 252.7 to 376.4 ps
     - 19 of 569
   * - 6 within 25 um
     - 250.3 to 370.5 ps
     - 31
   * - 3 within 30 um
     - 261.6 to 368.3 ps
     - 24
   * - 12 within 60 um
     - 258.4 to 352.5 ps
     - 14

With no delay buffer left, the step that moved late branches up past them had nothing to do, so it was taken
out with its pass. The full stage ran at four threads (2,047 s) with that step still in place and idle; the
final step, run again up to its legalization, printed the same balance and latency lines:

.. code-block:: text

   balance pass 1: 569 branches, 259.1 to 345.2 ps, target 345.2 ps; 1677 buffers added
   balance pass 2: 569 branches, 309.8 to 345.5 ps, target 345.5 ps; 647 buffers added
   register tree delay buffers removed 5, other delay buffers removed 43, balance buffers 2324
   ss: insertion 323.5 to 356.7 ps, mean 340.6 ps, skew 33.2 ps over 19195 clock pins; SRAMs 334.8 to 343.2 ps
   ff: insertion 227.4 to 259.3 ps, mean 241.6 ps, skew 31.8 ps over 19195 clock pins; SRAMs 236.9 to 245.2 ps

.. list-table::
   :header-rows: 1

   * - Figure, tree stage on full-6's placement
     - full-6 (scripts of ct-5)
     - ct-7
   * - balance target, last pass
     - 393.8 ps
     - 345.5 ps
   * - SS insertion
     - 370.9 to 407.6 ps
     - 323.5 to 356.7 ps
   * - FF insertion
     - 256.5 to 294.4 ps
     - 227.4 to 259.3 ps
   * - skew SS, FF
     - 36.8 ps, 37.9 ps
     - 33.2 ps, 31.8 ps
   * - setup WNS at SS, after repair
     - 12.0 ps
     - 8.6 ps
   * - hold WNS at FF, after repair (TNS)
     - -31.1 ps (-14,271.9 ps)
     - -40.0 ps (-13,982.0 ps)
   * - clock buffers and gates
     - 5,752
     - 4,598
   * - balance buffers
     - 3,391
     - 2,324
   * - repair cells
     - 11,884
     - 11,245

The latest register is 51 ps earlier and still 6.7 ps over the 350 ps limit at SS; the tree is not
signed off by this change. The target is set by the eight covariance sets (144 registers each), whose
registers span about 120 to 235 um in x: 216 ps to the gate's clock pin, 27 ps through the ICGx1 and about 110
ps through four levels of the gate's own tree. The worst hold endpoints are now the RE input registers
(``u_input.beat_data[16]``, -40.0 ps, from ``s_axis_re_tdata[16]``), which repair did not fix; they lie 3 to
12 ps after the mean clock arrival at both corners (full-6: -1 to 10 ps), within the 30 ps allowed for port
registers. Global route and the later stages were not run on this tree.

Tried on the same readings, and not kept:

- More repeaters on the trunk (BUFx16f evenly spaced from the port buffer to the two roots, 8 within 40 um
  clustering): none 390.2 ps, one 378.1 ps, the tool's one 376.4 ps, two 383.9 ps, three 394.5 ps, four
  407.2 ps. The trunk's 120 ps at SS is three buffer delays and about 200 um of M5, and is near its best.
- ``repair_clock_nets -max_wire_length 50`` after the tree: 70 buffers, most of them weak ones, and 453.4
  ps.
- Each gate's own tree made flat, its root buffer driving the leaf buffers directly (up to 16): 352.5 to
  363.0 ps, because the far leaves then hang on one long net.
- A copy of the clock gate for each place where its registers lie (within 40 um, at least 8 registers,
  each copy at its registers' centre): 196 copies, and the gate tree then had 401 sinks and reached the
  gates 20 to 35 ps later, 352.7 ps with 12 within 60 um and 360.3 ps with 24 within 80 um; copies within 60
  um gave 368.2 ps. The gates' own trees became shorter (about 70 ps), so copies with a gate tree that does
  not grow with them remain a way to the limit.
- Not tried: stronger clock gates (ICGx2 to ICGx5 LVT at the gate, about 5 to 10 ps), and the balance
  target below the covariance sets with a planned skew.

ct-8 to ct-10: clock leaf slew, gate strength and gate level
------------------------------------------------------------

Three tree-stage runs on full-6's placed database, each up to the balance step and its legalization (no
repair), at one to three threads. Latencies are the tree stage's own (placement parasitics, mean of early
and late arrival, SS with its derate), as in ct-7.

ct-8 (c15412d) splits clock leaf nets whose slowest sink reads over 50 ps of slew at SS on placement
parasitics (``flow/scripts/leaves.tcl``). full-6 failed the sign-off's clock slew limit at TT (63.0 ps
against 60 ps) on registers of ``clknet_3_0__leaf_u_sinr.covariance_clock``. On the ct-7 tree that leaf
was the only one over 50 ps:

.. code-block:: text

   leaf clknet_3_0__leaf_u_sinr.covariance_clock: 14 sinks, 52.6 ps at SS, split 7 and 7
   leaf nets split: 1 over 50.0 ps

Read again after the stage: the worst clock pin went from 56.2 ps (``u_sinr.covariance_scaled[26]``) to
49.4 ps (``u_covariance.g_set[3].sums_value[91]``, a leaf that was not split); insertion stayed 323.5 to
356.7 ps at SS, as ct-7.

ct-9 (not kept) moved late clock gates one level up the tree: every gate whose registers came later than
the latest free leaf (304.7 ps) had its clock pin joined to the net that fed its driver, kept where its
own registers gained at least 5 ps, in two passes; the gates were ICGx2 in SLVT as in ct-10. Each moved
gate gained, but the upper nets of the gate tree took the load and every other gate came later:

.. code-block:: text

   gate lift pass 1: latest free leaf 304.7 ps, 14 gates later, 14 moved up a level
   gate lift pass 2: latest free leaf 304.7 ps, 90 gates later, 13 moved up a level
   balance pass 1: 569 branches, 251.2 to 354.0 ps, target 354.0 ps; 1723 buffers added
   ss: insertion 325.3 to 365.6 ps, mean 342.9 ps, skew 40.4 ps over 19195 clock pins

ct-10 (2287961) swaps every clock gate from ICGx1 in LVT, which synthesis maps, to ICGx2 in SLVT ahead
of the tree, with ct-8's leaf split:

.. code-block:: text

   balance pass 1: 569 branches, 248.1 to 334.6 ps, target 334.6 ps; 1451 buffers added
   balance pass 2: 569 branches, 302.1 to 334.2 ps, target 334.2 ps; 553 buffers added
   register tree delay buffers removed 4, other delay buffers removed 42, balance buffers 2004
   ss: insertion 311.9 to 346.2 ps, mean 329.3 ps, skew 34.3 ps over 19195 clock pins; SRAMs 322.0 to 334.9 ps
   ff: insertion 222.8 to 254.8 ps, mean 235.9 ps, skew 32.0 ps over 19195 clock pins; SRAMs 228.8 to 236.9 ps

The latest register is 10.5 ps earlier than ct-7's and 3.8 ps under the 350 ps limit at the tree stage.
full-6 read 12.7 ps more on its final database (own check) than its tree stage had, so the limit is not
yet met with margin at sign-off by this change alone.

On full-7's placement (lanes region, see runs/full_run.rst), the tree stage read 327.0 to 394.1 ps at SS
without the swap (full-7a, c15412d) and 314.6 to 384.5 ps with it (full-7c, 2287961); setup after repair
+5.9 and +7.8 ps, hold at FF -47.5 and -51.0 ps. full-7c was stopped during its global route: the route and
ECO stages take 22 and 26 GB, and two runs side by side would not fit in the machine's 47 GB. The swap was
then taken out of the tree stage again, so that the flow on the main line is the one that built full-7a's
database; it is the first change for the next run.
