# sharpbill-bre

sharpbill-bre is the L1-RSRP and L1-SINR beam report engine of an FR2 handset modem, built as one
flat ASAP7 hard macro, `sharpbill_bre`, clocked at 1105.92 MHz (904 ps). It takes post-FFT resource
elements four a cycle on a 256-bit AXI4-Stream, measures the configured beam pairs of up to eight
component carriers, and reports the best pairs on a 64-bit AXI4-Stream within 300 cycles of an
occasion's last RE. Six SRAMs hold pilot capture and beam history.

The sign-off command passes. On run full-9s (full-9's routed database, RTL of ed19b1d, with the swap
stage's 172 threshold swaps in place after the ECO) `signoff run` gives SIGNOFF PASS in both modes at
SS, TT and FF: 29 checks pass, setup at SS +19.6 ps, hold at FF +6.3 ps, static IR drop 1.48%, clock
slew 47.3 ps, DRC, LVS and equivalence clean, and `signoff run --release` gives SIGNOFF PASS too
(runs/full_run.rst, "full-9s"). Two of the project's own checks still fail, and with them `make
signoff`: clock insertion at SS (371.7 ps against 350 ps) and the register-file region's distance to
the lanes (10.21 um against 5 um). Both stand in `signoff/pending` after four attempts each.

The flow on main has moved on from release 1.1's database: scan chains follow the clock gates, setup
repair takes SLVT cells before it buffers, the floorplan carries placement plan rr-3a (lanes' region
beside the register file, covariance sets' region east of it), and the ECO routes only the nets that a
pass changes. On run pp-3 (runs/placement_plan.rst) that flow met every target at the tree stage: SS
insertion 302.7 to 326.6 ps (skew 23.9 ps), the lanes 0.06 um from the register file's region, setup
+8.3 ps and hold +10.0 ps, 3,406 repair cells. Its whole run, and with it release 1.2, has not finished;
every figure in the table below is still release 1.1's.

![Final database of full-9 (RTL of ed19b1d; full-9s has the same cells and wires, with 172 of them in their SLVT flavour), each unit's cells in their own colour by flow/scripts/unit_picture.py: input stage west, lanes and combiner around the capture SRAMs C0 to C3, register-file region dotted in the middle, history SRAMs H0 and H1 with the SINR unit, sorter, report and output east; part of the SINR unit lies in the southwest corner, and grey marks the flow's buffers and the clock tree](doc/layout.png)

## Release 1.1

Version 1.1, tag `v1.1`, on the commit that carries these notes. Its sign-off run with `--record`, own
checks and hand-off views ran in a clean clone of d7fb1ae and its `--release` run in a clean clone of
cfca5ad (which adds the record's `runs/signoff.csv`); the commits after them change records and
documents only. It is a hand-off of a block that the sign-off command signs off, with two of the
specification's own targets missed:

- the macro's views (`make handoff`) come from full-9s's final database; the LEF and both Liberty models
  are committed in `macro/` and equal the rebuilt ones, and the model agrees with the block on all 12
  figures of `make handoff-check`;
- clock insertion at SS reaches 371.7 ps against 350 ps, which the top must balance (integration notes,
  Clock);
- the register file's region ends 10.21 um from the lanes' cells against 5 um.

## Release 1.0

Version 1.0, tag `v1.0` on e071fb9. Its sign-off and hand-off views ran on a562105. It was a hand-off of
an unsigned block:

- the macro's views (`make handoff`: GDS, LEF, Liberty at SS and FF, netlists, SPEF, SDC of both modes)
  come from full-9's final database; the LEF and both Liberty models are committed in `macro/` and equal
  the rebuilt ones;
- setup at SS misses by 11.2 ps on 20 endpoints (TNS -114.8 ps); from the slack alone the block would
  meet setup at about 915 ps, which no run has timed;
- clock insertion at SS reaches 371.7 ps against 350 ps, which the top must balance (integration notes,
  Clock);
- the register file's region ends 10.21 um from the lanes' cells against 5 um.

## Targets and results

Figures name the run that gave them; runs are listed in `runs/runs.rst`. Figures after synthesis are
full-9s's: full-9's `make route` in a clone of 4bf0aaa and its ECO of d5835d0, then the swap stage of
5e19695 and `make gds` in a clean clone with a copy of that build, then `make signoff` (sign-off with
`--record`, own checks, hand-off views and their check) in the same clone at d7fb1ae and `signoff run
--release` in a clean clone of cfca5ad. Stages up to the ECO are full-9's, which full-9s reuses by
their hashes. Function figures are from `make function` on 1f9ec6b (run fn-4), and the bench, coverage
and mutant figures agree with full-9s's sign-off run.

| Target | Specification | Result | Run |
|---|---|---|---|
| REs accepted a cycle, sustained | at least 4 | 4.000 | bench `case=workload`, fn-4 and full-9s sign-off |
| report latency, worst report (24 pairs) | at most 300 cycles | 125 cycles | bench `case=workload`, fn-4 and full-9s sign-off |
| bench runs on the RTL | all pass | 14 of 14 items | full-9s sign-off |
| bench runs on the synthesized and final netlists | all pass | 22 of 22 | full-9s sign-off (gatesim) |
| line and branch coverage | at least 90% | 100% lines, 99.5% branches | full-9s sign-off |
| mutants, all modules and control logic | at least 85% | 96.7% all, 95% control; survivors 9 (history forwarding, unreachable by the report order) and 108 (combiner, proved equivalent by `make combiner-mutant`) | full-9s sign-off |
| control outputs known after reset (Icarus, four-state) | no X or Z | passed | full-9s own checks |
| scan shift through every chain, final netlist | all chains | 16 of 16, 1,199 to 1,200 flops | full-9s own checks |
| SLVT share | at most 35% | 5.04% | full-9s own checks |
| register-file ports at SS (first deliverable) | met | stream 0 entry read +79.7 ps, stream 1 entry read +76.8 ps, report read +98.9 ps, sum writes +37.6 and +20.3 ps | full-9s own checks |
| register file in one region beside the lanes (second deliverable) | yes, within 5 um | every cell inside; the lanes' cells end 10.21 um from the region (missed; full-4 2.00 um; rr-3a to rr-3c and rr-4 met it at placement) | full-9s own checks |
| cells at synthesis | about 50,000 estimated; planned size by unit in the specification (Size) | 117,063 | full-9 synthesis |
| outline | 1.5:1, die 42,900 to 42,925 um2 | core 250.992 x 167.400 um, die 253.152 x 169.560 um (42,924.5 um2), 52.9% | full-9 floorplan |
| setup slack at SS after placement | within 45 ps of the period | +4.5 ps | full-9 placement |
| setup and hold after the clock tree | met | setup at SS +9.7 ps, hold at FF -41.7 ps (mended at global route) | full-9 tree stage |
| clock insertion, every sink | at most 350 ps at every corner | SS 371.7 ps (missed), FF 277.8 ps, TT 308.9 ps | full-9s own checks |
| clock skew | at most 80 ps | SS 68.7 ps, FF 62.8 ps, TT 62.5 ps | full-9s own checks |
| global routing overflow | none | none, 34.70% of tracks | full-9 |
| detailed routing | no violation | router 0 after the ECO | full-9 |
| setup at SS, flow's extraction | met | +20.2 ps (full-9 before the swap stage -11.2 ps) | full-9s final stage |
| hold at FF, flow's extraction | met | +6.3 ps | full-9s final stage |
| setup and hold, sign-off | met at every corner and mode | setup +19.6 ps at SS, +122.0 ps at TT, +174.5 ps at FF; hold +6.3 ps at FF, +15.3 at TT, +27.7 at SS (`func`; `shift` alike or better) | full-9s sign-off |
| slew | at most 320 ps | passed, worst 281 ps at SS | full-9s sign-off |
| DRC | clean | passed | full-9s sign-off |
| LVS, equivalence with synthesis and RTL | pass | pass | full-9s sign-off |
| IR drop, static | at most 3% | VDD 1.48%, VSS 1.41% | full-9s sign-off |
| power at TT | recorded, goals checked | 100.8 mW; goals passed | full-9s sign-off |
| clock slew | at most 60 ps | 47.3 ps at TT | full-9s sign-off |
| hand-off views (LEF, Liberty SS and FF) | rebuilt equal to the committed ones | equal | full-9s sign-off (rebuilt) |
| hand-off model against the block, SS and FF | within 2 ps or 1% | 12 of 12 figures, worst -0.5 ps | full-9s handoff-check |
| whole sign-off | SIGNOFF PASS | SIGNOFF PASS: 29 checks in `make signoff`'s record run, 30 with the record check in `--release`; `make signoff` fails on the two own checks above | full-9s |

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
- the whole flow to GDS on the frozen outline, signed off by the sign-off command in both modes at
  every corner (full-9s): setup, hold, slew, clock slew, static IR drop, DRC, LVS and equivalence; the
  ECO runs as passes on their own extraction (`flow/scripts/eco.sh`), and the swap stage after it
  (`flow/scripts/swap.tcl`, `swap_apply.tcl`) moves cells of paths within 20 ps of the period to their
  SLVT flavour in place, routing nothing and checking that every wire stays (`make swap-fault` shows the
  check refusing a wider master and a net without wires);
- the register file's read and write ports at SS, all with positive slack (first deliverable);
- the hand-off views, built by `make handoff` from the final database, with the LEF and both Liberty
  models committed in `macro/`, equal to the rebuilt ones and in agreement with the block on all 12
  figures of `make handoff-check`.

Open (each miss stands in `signoff/pending` with its figure):
- Clock insertion at SS: 371.7 ps against 350 ps on release 1.1 (skew 68.7 ps, FF and TT pass). The
  latest sink is a covariance register; the covariance sets lie on both sides of the register-file
  band, so their gated leaves run long. Four tree attempts (runs/clock_tree.rst) took it down from
  full-6's 420.3 ps. Six placement plans were judged at the tree stage (runs/placement_plan.rst, pp-0
  to pp-5); plan rr-3a (pp-3), now the flow's, gave 302.7 to 326.6 ps there. Whether routing and the
  ECO keep it under 350 ps is not yet known.
- Register-file region beside the lanes (second deliverable): on release 1.1 the lanes' cells end
  10.21 um from the region against 5 um; pp-3 meets it at placement (0.06 um). The check now also
  requires the lanes' cells to lie west of the region: a plan whose lanes lay on both sides of it (pp-4)
  read 0 um and passed before. Earlier attempts: Three attempts (full-7a, full-8a, rr-3a to rr-3c, runs/regfile_region.rst) met
  the distance at placement and each cost timing, the tree or legalization elsewhere. The last, rr-3c
  (combiner, covariance and lanes regions in the band between the capture SRAMs), read -1.3 ps at
  placement and stopped at the tree stage when two hold buffers found no site. A fourth, rr-4, widened
  the lanes' strips beside C1 and C3 by moving the register file's region 3.3 um east: setup at
  placement fell to -91.4 ps and the tree stage stopped the same way on two other hold buffers. They
  sat between two scan inputs on the south edge and their port buffers, below the first row, so they
  joined no region's group, and no row outside the regions lay within the legalizer's reach. With new
  buffers joining the group of the cells that they drive (rr-5, not in the flow), rr-3c's floorplan
  passed the tree stage, but at 331.7 to 369.1 ps of insertion and -32.4 ps of setup at SS.
- The ECO's passes in release 1.1 routed the whole design again (about 40 minutes a pass), because
  `pin_access` inside the incremental global route marks every net dirty and the route's end takes
  every dirty net's wires off, and setup moved by 16.5 ps between two such passes (full-9). The ECO now
  computes access points before that route opens, sets the wires of unchanged nets aside while it ends,
  and routes without its own pin access, so that a pass routes only the nets that it changed; it also
  reports how many of its threshold swaps' nets lost their wires. That sequence was tried on a small
  routed design only; no pass on this block has run it yet, and the DRT-1231 stop of full-8b has not been
  reproduced against it.
- Release 1.1 has about 23,000 repair cells after placement, most of them hold buffers, on chains
  ordered by position. With chains by clock gate the tree stage of pp-3 added 3,406 repair cells, 933 of
  them hold buffers on scan inputs; the later stages' counts are not yet known.
- In the base plan's global placement the scan-enable buffer tree that `repair_design -pre_placement`
  builds joins flops of unrelated units and draws half of the SINR unit to the southwest corner. Plan
  rr-3a still moves units (combiner beside H0, SINR unit, sorter and output west of the register file);
  fencing them (pp-1, pp-2, pp-5) cost setup or the tree.
- The sign-off's RTL comparison rests 156 of 58,448 compare points on 20,000 random cycles rather than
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
| macro/ | the macro's LEF and Liberty models at SS and FF, generated by `make macro-views` from full-9s's final database |
| runs/ | table of runs and a record of each run that decided something |

## Tools and commands

The project needs the `signoff` command (the sign-off), Yosys with read_slang, OpenROAD, Verilator,
Icarus Verilog, KLayout, Python 3, jq and GNU make, and the ASAP7 platform of OpenROAD-flow-scripts at
`$FLOW_HOME/platforms/asap7`; `make combiner-mutant` also needs SymbiYosys with Yices and ABC.

The test command is `make ci`. It runs the model's self-checks, checks that the generated tables
and cases match their generators, runs `signoff run signoff/sharpbill_bre.toml --only
lock,design,bench,coverage,mutants`, runs the four-state check in Icarus (`make four-state`), takes
the flow through global placement (`make global`), holds the placed design to the floorplan targets
(`make check-floorplan`, which must fail on the listed starting-utilization miss and on nothing else),
and runs `signoff run --early` on the placed database.

`make signoff` runs outside CI. It builds every stage to GDS (`synth`, `floorplan`, `scan`, `pdn`,
`global`, `stitch`, `place`, `cts`, `groute`, `route`, `eco`, `swap`, `final`, `gds`), runs `signoff run
signoff/sharpbill_bre.toml --record` in both modes at SS, TT and FF, and then the project's own
checks on the final database (`make own-checks`): the four-state check, clock insertion and skew at
every corner over every sink (`clock-tree`), the SLVT share (`vt-share`), a slow-corner summary of
the register file's read and write ports (`regfile-ports`), the register file's region
(`regfile-region`), the scan shift simulation through every chain (`scan-shift`) and the floorplan
check, then `make handoff-check`. Every part runs whatever the others gave, and the target ends with
the list of those that failed (`make signoff-checks` runs the same on a built database). Each own check
has a `-fault` target that runs it on a bad input and passes only when the
check fails (`make own-checks-fault`). A stage is redone only when the content of its inputs or
its settings change, the thread count among them. Build products go to `build/`.

`make signoff` also builds the hand-off views first (`make handoff`: LEF, Liberty at SS and FF, both
netlists, SPEF, SDC of both modes and a pin map, in `build/handoff/`) and reads them back after the
sign-off (`make handoff-check`, with `make handoff-check-fault` on a tampered slow model). `make
macro-views` copies the LEF and both Liberty files into `macro/`, where the sign-off's rebuilt check
compares them.

Other targets outside CI: `make swap-fault` runs the swap stage's second session on two bad inputs, which it must refuse; `make combiner-mutant` (and `-fault`) proves the combiner's surviving mutant
equivalent at the covariance sets with SymbiYosys; `make gatesim-test-mode GATESIM_NETLIST=...` (and
`-fault`) runs the bench's `test_mode` runs on a netlist; `make unit-picture` draws a DEF of the flow
with each unit in its own colour.
