# sharpbill-bre

sharpbill-bre is the L1-RSRP and L1-SINR beam report engine of an FR2 handset modem, built as one
flat ASAP7 hard macro, `sharpbill_bre`, clocked at 1105.92 MHz (904 ps). It takes post-FFT resource
elements four a cycle on a 256-bit AXI4-Stream, measures the configured beam pairs of up to eight
component carriers, and reports the best pairs on a 64-bit AXI4-Stream within 300 cycles of an
occasion's last RE. Six SRAMs hold pilot capture and beam history.

The design is not signed off. On run full-6 (RTL of ed19b1d, the whole flow on the frozen outline)
setup and hold are met at every corner with the sign-off's own extraction (+6.6 ps and +4.5 ps), slew
is inside its limit, and DRC, LVS, equivalence and power pass. The sign-off fails on static IR drop
(3.90% on VDD against 3%) and on clock slew at TT (63.0 ps against 60 ps at 8 clock pins). Three of
the project's own checks also fail: clock insertion at SS (420.3 ps against 350 ps), the register-file
region's distance to the lanes (10.21 um against 5 um), and one figure of the hand-off model check
(5.0 ps against 3.3 ps at FF). Each miss has a row in `signoff/pending`. Release 1.0 is not made.

Run full-7 (lanes region, ct-7 tree, M5 at 5.4 um; runs/full_run.rst) reached GDS but came out worse
than full-6: setup -21.1 ps and hold -3.5 ps on its final database, clock skew 148.5 ps at SS. Its
lanes region met the register-file region check at placement (0.06 um) but pushed the covariance sets
apart along the south edge. full-6 stays the best routed database, and every figure below is still
full-6's. The lanes region is out of the floorplan again; the tree stage's and the ECO's clock leaf
splits (commits c15412d and 21a7890) are in the flow and have not yet gone through a whole run.

Run full-8 (runs/full_run.rst "full-8") took ICGx2 SLVT clock gates, the ECO's pass 0 and output
port buffers at their pins through the whole flow (full-8b, clone of bd40959, with the ECO of 95a2b79).
Its clock tree is the best so far: SS insertion 295.6 to 360.6 ps on the final database (full-6 up to
420.3 ps), skew 65.0 ps. But its ECO repair pass, which read setup -22.0 ps and hold +7.1 ps on its own
extraction, left 2,207 router markers after the router had stopped on two scan flops' SE pins without an
access point, and was dropped; the final database, the route stage's, reads setup -27.2 ps and hold
-7.3 ps. It is not signed off, and no figure below is full-8's. The sign-off's `ir` check on full-7a's
final database, the first routed one with the core grid's M5 at 5.4 um, reads 1.42% on VDD and 1.77% on
VSS (`signoff run --only ir,clocks`), so the finer grid closes the supply drop; the full-6 row stays until
a signed database carries that grid.

![Final database of full-6 (RTL of ed19b1d), each unit's cells in their own colour by flow/scripts/unit_picture.py: input stage west, lanes and combiner around the capture SRAMs C0 to C3, register-file region dotted in the middle, history SRAMs H0 and H1 with the SINR unit, sorter, report and output east; part of the SINR unit lies in the southwest corner, and grey marks the flow's buffers and the clock tree](doc/layout.png)

## Targets and results

Figures name the run that gave them; runs are listed in `runs/runs.rst`. Figures after synthesis are
full-6's: `make gds` in a clone of da3ecad (global route stage of 088e026), then `signoff run
--record`, the own checks and the hand-off views on its final database with the scripts of 9231bb0.
Function figures are from `make function` on 1f9ec6b (run fn-4), and the bench, coverage and mutant
figures agree with full-6's sign-off run.

| Target | Specification | Result | Run |
|---|---|---|---|
| REs accepted a cycle, sustained | at least 4 | 4.000 | bench `case=workload`, fn-4 |
| report latency, worst report (24 pairs) | at most 300 cycles | 125 cycles | bench `case=workload`, fn-4 |
| bench runs on the RTL | all pass | 14 of 14 items | full-6 sign-off |
| bench runs on the synthesized and final netlists | all pass | 22 of 22 | full-6 sign-off (gatesim) |
| line and branch coverage | at least 90% | 100% lines, 99.5% branches | fn-4 |
| mutants, all modules and control logic | at least 85% | 96.7% all, 95% control; survivors 9 (history forwarding, unreachable by the report order) and 108 (combiner, proved equivalent by `make combiner-mutant`) | fn-4; same survivors in full-6 sign-off |
| control outputs known after reset (Icarus, four-state) | no X or Z | passed | full-6 own checks |
| scan shift through every chain, final netlist | all chains | 16 of 16, 1,199 to 1,200 flops | full-6 own checks |
| SLVT share | at most 35% | 5.85% | full-6 own checks |
| register-file ports at SS (first deliverable) | met | stream 0 entry read +111.5 ps, stream 1 entry read +125.1 ps, report read +94.7 ps, sum writes +42.3 and +31.8 ps | full-6 own checks |
| register file in one region beside the lanes (second deliverable) | yes, within 5 um | every cell inside; the lanes' cells end 10.21 um from the region (missed; full-4 2.00 um) | full-6 own checks |
| cells at synthesis | about 50,000 estimated; planned size by unit in the specification (Size) | 117,063 | full-6 synthesis |
| outline | 1.5:1, die 42,900 to 42,925 um2 | core 250.992 x 167.400 um, die 253.152 x 169.560 um (42,924.5 um2), 52.9% | full-6 floorplan |
| setup slack at SS after placement | within 45 ps of the period | +4.5 ps | full-6 placement |
| setup and hold after the clock tree | met | setup at SS +12.0 ps, hold at FF -31.1 ps (scan inputs; mended at global route) | full-6 tree stage |
| clock insertion, every sink | at most 350 ps at every corner | SS 420.3 ps (missed), FF 294.9 ps, TT 337.3 ps | full-6 own checks |
| clock skew | at most 80 ps | SS 63.7 ps, FF 47.7 ps, TT 51.7 ps | full-6 own checks |
| global routing overflow | none | none, 34.45% of tracks | full-6 |
| detailed routing | no violation | router 0 after the ECO | full-6 |
| setup at SS, flow's extraction | met | +6.6 ps | full-6 final stage |
| hold at FF, flow's extraction | met | +4.5 ps | full-6 final stage |
| setup and hold, sign-off | met at every corner and mode | passed; setup +6.6 ps, hold +4.5 ps, as the flow's final stage read them | full-6 sign-off |
| slew | at most 320 ps | passed | full-6 sign-off |
| DRC | clean | passed | full-6 sign-off |
| LVS, equivalence with synthesis and RTL | pass | pass | full-6 sign-off |
| IR drop, static | at most 3% | VDD 3.90%, VSS 3.24% (missed), in the columns between the capture SRAMs | full-6 sign-off |
| power at TT | recorded, goals checked | 106.44 mW; goals passed | full-6 sign-off |
| clock slew | at most 60 ps | 63.0 ps at TT on 8 of 19,189 clock pins (missed); SS and FF pass | full-6 sign-off |
| hand-off views (LEF, Liberty SS and FF) | rebuilt equal to the committed ones | equal | full-6 sign-off (rebuilt, on the committed views) |
| hand-off model against the block, SS and FF | within 2 ps or 1% | 11 of 12 figures; clock to `m_axis_rpt_tdata[0]` at FF 5.0 ps early against 3.3 ps (missed) | full-6 handoff-check |
| whole sign-off | SIGNOFF PASS | SIGNOFF FAIL: 23 checks pass; ir and clocks fail, and slack, electrical and rebuilt failed only on stale pending rows. With the pending list of a1a58de, slack, electrical and rebuilt pass and ir and clocks stand open (`--only` on the same database), so the whole run would read SIGNOFF OPEN | full-6 |

## Status

Closed:
- the specification (`doc/spec.rst`), interface (`doc/interface.rst`), integration notes
  (`doc/integration.rst`) and review table (`doc/design_review.rst`, DR-1 to DR-20). DR-18 (covariance
  sums at normal interference) and DR-20 (IMR samples in the lane rotation) do not hold for the design,
  and DR-19 (reset assertion at the handshakes) is settled in the interface's reset rules; each has its
  bench run;
- the bit-accurate reference model and the generated bench cases;
- the RTL at `ENTRIES = 24` and the self-checking testbench, whose eleven runs pass, with coverage and
  mutant bars met; the combiner's surviving mutant is proved equivalent at every covariance set that a
  report can read (`make combiner-mutant`, runs/combiner_mutant.rst); the bench's `test_mode` runs pass
  on the synthesized and stitched netlists (`make gatesim-test-mode`, runs/test_mode_gates.rst);
- constraints for the `func` and `shift` modes; the flow through global placement, the floorplan check,
  the four-state check and the early sign-off run in CI;
- the whole flow to GDS on the frozen outline, with setup, hold and slew met after routing (full-6);
  the ECO runs as passes on their own extraction (`flow/scripts/eco.sh`), and full-6 kept its first pass;
- the register file's read and write ports at SS, all with positive slack (first deliverable);
- the hand-off views, built by `make handoff` from the final database, with the LEF and both Liberty
  models committed in `macro/` and equal to the rebuilt ones.

Open (each stands in `signoff/pending` with its figure):
- Static IR drop: 3.90% on VDD and 3.24% on VSS against 3% (full-6). Every drop over 20 mV lies in the
  columns between the capture SRAMs (x 80 to 120 um). The macro halos cut the core grid's M5 stripes
  there, so those rows reach a stripe at one end only and carry their current up to 10.7 um along the
  M1 and M2 rails. full-4 passed at 2.41% and 2.52%. The grid now runs M5 at 5.4 um instead of 10.8 um,
  which cut the worst drop of `analyze_power_grid` on full-6's placement to 40% of the old grid's on
  VDD and 35% on VSS (default activity, so only the ratio counts); no run has routed or signed off
  that grid yet.
- Clock slew at TT: 63.0 ps against 60 ps on 8 clock pins, worst `u_sinr.covariance_scaled[26]`. Its
  leaf buffer drives 14 sinks spread over 39 um from the east end of the group. The tree stage now splits
  leaves over 50 ps at SS, and an ECO pass 0 splits those over 55 ps on the routed extraction; on
  full-6's route database that pass took the clock pins over 55 ps at SS from 21 to 0 with no router
  violation, and left hold at -9.0 ps for the repair passes. On full-8b's final database (ICGx2 SLVT
  gates, pass 0 found no leaf to split) the sign-off's clock slew passes in both modes, and its supply
  drop reads 1.48% and 1.40% (`--only ir,clocks`); the rows stay for full-6 until a signed database
  carries both.
- Clock insertion at SS: 420.3 ps against 350 ps on full-6's final database (skew 63.7 ps passes; FF
  and TT pass). The latest sinks sit three to four buffer levels below ICGx1 clock gates, which a gate
  tree clustered across half the core reaches. On full-6's placement, clustering the gates by twelve
  within 60 um and balancing on legalized positions brings the tree stage to 323.5 to 356.7 ps (run
  ct-7 in runs/clock_tree.rst), still 6.7 ps over. The tree stage now does so (bd85ca5). ICGx2 SLVT clock
  gates in place of the ICGx1 LVT ones that synthesis maps brought the same tree stage to 311.9 to 346.2
  ps (ct-10); moving late gates a level up made it worse (ct-9, 365.6 ps). With the ICGx2 SLVT gates in
  the flow, full-8b's final database reads 295.6 to 360.6 ps at SS, 10.6 ps over, on a database that
  misses setup (-27.2 ps).
- Register-file region beside the lanes (second deliverable): the lanes' cells end 10.21 um from the
  region against 5 um. Placement put the lanes without a guide toward the band. A lanes region against
  the band (full-7) met the check at 0.06 um but displaced the covariance sets and broke the clock tree;
  a guide for the lanes needs a place of its own for the covariance sets.
- Hand-off model: clock to `m_axis_rpt_tdata[0]` at FF reads 5.0 ps early against the 3.3 ps that the
  check allows. The model adds output load as if it sat on the driver, which lies on a long extracted
  wire from its pin. With the output port buffers placed at their pins (6556cc0), full-8b's views agree
  on all 12 figures (that one -0.5 ps); the committed views stay full-6's.
- About 20,400 repair cells, most of them hold buffers, were added after placement; the worst hold
  endpoints were scan inputs, where a chain joins flops of differently balanced branches. The chains
  are ordered by position alone.
- The sign-off's RTL comparison rests 157 of 58,448 compare points on 20,000 random cycles rather than
  a proof (`u_capture.drain_left` among them), and compares with `scan_en` and `test_mode` at 0 only.
- The history wrapper's posted-write forwarding is unreachable by the report order that the
  specification fixes, so mutant 9 survives; the forwarding stays.

## Layout of the repository

| Folder | Contents |
|---|---|
| doc/ | specification (`spec.rst`), interface (`interface.rst`), integration notes (`integration.rst`), design review (`design_review.rst`), layout picture |
| rtl/ | SystemVerilog, one module per file; `bre_*.svh` are generated by `model/gen_rtl_tables.py` |
| tb/ | self-checking testbench; `tb/models/` holds simulation models of the kit cells used in the RTL |
| model/ | bit-accurate reference model, case and table generators, model self-checks |
| tests/cases/ | bench stimulus and expected reports, generated by `model/gen_cases.py`; the combiner mutants that `make combiner-mutant` compares, as patches |
| constraints/ | `func.sdc` and `shift.sdc`, in ps |
| flow/ | Yosys and OpenROAD scripts, one a stage, driven by `flow/flow.mk`; own checks in `flow/checks/`, driven by `flow/checks.mk` |
| signoff/ | sign-off configuration, the specification's limits and the pending list |
| macro/ | the macro's LEF and Liberty models at SS and FF, generated by `make macro-views` from full-9's final database |
| runs/ | table of runs and a record of each run that decided something |

## Tools and commands

The project needs the `signoff` command (the sign-off), Yosys with read_slang, OpenROAD, Verilator,
Icarus Verilog, KLayout, Python 3, jq and GNU make, and the ASAP7 platform of OpenROAD-flow-scripts at
`$FLOW_HOME/platforms/asap7`; `make combiner-mutant` also needs SymbiYosys with Yices and ABC.

The test command is `make ci`. It runs the model's self-checks, checks that the generated tables
and cases match their generators, runs `signoff run signoff/sharpbill_bre.toml --only
lock,design,bench,coverage,mutants`, runs the four-state check in Icarus (`make four-state`), takes
the flow through global placement (`make global`), holds the placed design to the floorplan targets
(`make check-floorplan`), and runs `signoff run --early` on the placed database.

`make signoff` runs outside CI. It builds every stage to GDS (`synth`, `floorplan`, `scan`, `pdn`,
`global`, `stitch`, `place`, `cts`, `groute`, `route`, `eco`, `final`, `gds`), runs `signoff run
signoff/sharpbill_bre.toml --record` in both modes at SS, TT and FF, and then the project's own
checks on the final database (`make own-checks`): the four-state check, clock insertion and skew at
every corner over every sink (`clock-tree`), the SLVT share (`vt-share`), a slow-corner summary of
the register file's read and write ports (`regfile-ports`), the register file's region
(`regfile-region`), the scan shift simulation through every chain (`scan-shift`) and the floorplan
check. Each own check has a `-fault` target that runs it on a bad input and passes only when the
check fails (`make own-checks-fault`). A stage is redone only when the content of its inputs
changes. Build products go to `build/`.

`make signoff` also builds the hand-off views first (`make handoff`: LEF, Liberty at SS and FF, both
netlists, SPEF, SDC of both modes and a pin map, in `build/handoff/`) and reads them back after the
sign-off (`make handoff-check`, with `make handoff-check-fault` on a tampered slow model). `make
macro-views` copies the LEF and both Liberty files into `macro/`, where the sign-off's rebuilt check
compares them.

Other targets outside CI: `make combiner-mutant` (and `-fault`) proves the combiner's surviving mutant
equivalent at the covariance sets with SymbiYosys; `make gatesim-test-mode GATESIM_NETLIST=...` (and
`-fault`) runs the bench's `test_mode` runs on a netlist; `make unit-picture` draws a DEF of the flow
with each unit in its own colour.
