# sharpbill-bre

sharpbill-bre is the L1-RSRP and L1-SINR beam report engine of an FR2 handset modem, built as one
flat ASAP7 hard macro, `sharpbill_bre`, clocked at 1105.92 MHz (904 ps). It takes post-FFT resource
elements four a cycle on a 256-bit AXI4-Stream, measures the configured beam pairs of up to eight
component carriers, and reports the best pairs on a 64-bit AXI4-Stream within 300 cycles of an
occasion's last RE. Six SRAMs hold pilot capture and beam history. The design is not signed off:
the whole sign-off has run to its verdict on runs full-1 and full-4 (a whole `make signoff` on a clean
checkout of 0fadfc5), and the misses of full-4 stand in `signoff/pending`.

![Final database of full-4 (frozen RTL, clean checkout of 0fadfc5), cells and filler drawn by flow/scripts/picture.py, wires not drawn: register-file region outlined, capture SRAMs north and south over the lanes, history SRAMs in the east band](doc/layout.png)

## Targets and results

Figures name the run that gave them; runs are listed in `runs/runs.rst`. Function figures come from
`signoff run ... --only lock,design,bench,coverage,mutants` on the frozen RTL (66c02e1) with the
bench of d27489a (run fn-3); the layout figures from full-1, whose sign-off run read the final
database of the ECO script of 20bb2ea and the configuration of c6c2cb3, and from full-2 (clock tree
balance of 000412c) where marked.

| Target | Specification | Result | Run |
|---|---|---|---|
| REs accepted a cycle, sustained | at least 4 | 4.000 | bench `case=workload`, fn-3 and full-1 |
| report latency, worst report (24 pairs) | at most 300 cycles | 125 cycles | bench `case=workload`, fn-3 and full-1 |
| bench runs on the RTL | all pass | 11 of 11 | fn-3, full-1 |
| bench runs on the synthesized and final netlists | all pass | 22 of 22 | full-1 sign-off (gatesim) |
| line and branch coverage | at least 90% | 100% lines, 99.5% branches | fn-3 |
| mutants, all modules and control logic | at least 85% | 29 of 30 (96.7%), 19 of 20 (95%) | fn-3; full-1 sign-off passes mutants |
| control outputs known after reset (Icarus, four-state) | no X or Z | passed, 17,037 cycles | `make four-state`, full-1 own checks |
| scan shift through every chain, final netlist | all chains | 16 of 16, 1,196 to 1,197 flops | full-1 own checks |
| SLVT share | at most 35% | 4.25% | full-4 own checks |
| register-file ports at SS (first deliverable) | met | stream 0 entry read -74.6 ps (missed), stream 1 read +1.2 ps, report read +43.9 ps, sum writes +1.8 and +3.4 ps | full-4 own checks |
| register file in one region beside the lanes (second deliverable) | yes | every cell inside, 2.00 um from the lanes | full-1 own checks |
| cells at synthesis | at most 1.5 x 100,000 | 116,105 | full-1 |
| starting utilization, outline | 52%, 1.5:1 | 52.6%, core 250.992 x 167.400 um, die 253.152 x 169.560 um | full-1 floorplan |
| setup slack at SS after placement | within 45 ps of the period | -3.0 ps | full-1 |
| clock insertion, every sink | at most 350 ps at every corner | tool's tree: SS 283.7 to 409.1 ps (full-1); balanced: SS 331.5 to 375.6 ps, FF 234.9 to 265.7 ps (missed at SS) | full-1, full-2 clock tree |
| clock skew | at most 80 ps | tool's tree: SS 125.4 ps (full-1); balanced: SS 44.1 ps, FF 30.7 ps | full-1, full-2 clock tree |
| final clock tree, own extraction | 350 ps, 80 ps | SS 311.8 to 378.0 ps, skew 66.1 ps (insertion missed); FF 266.0 ps, skew 41.9 ps; TT 301.1 ps, skew 47.2 ps | full-4 own checks |
| global routing overflow | none | none | full-1 |
| detailed routing | no violation | router 0 after the ECO; sign-off routing check below | full-1 |
| detailed routing, balanced tree | no violation | router 0 after six passes, 1,036,190 um | full-2 route |
| setup at SS, sign-off | met | -74.6 ps, 36 of 38,860 endpoints (`u_regfile.stream_slice[0]` entry read: gated-branch skew and a long-wire buffer) | full-4 sign-off |
| hold at every corner, sign-off | met | met, worst +1.5 ps | full-4 sign-off |
| slew | at most 320 ps | 13 pins over at SS and TT, 22 at FF (worst 352.1 ps) | full-4 sign-off |
| DRC | clean | passed (M7.W.2 of full-1 cleared by the four-column via stacks) | full-4 sign-off |
| LVS, equivalence with synthesis and RTL | pass | pass | full-1 sign-off |
| IR drop, static | at most 3% | VDD 2.41%, VSS 2.52% | full-1 sign-off |
| routing check | no violation | passed | full-4 sign-off |
| power at TT | recorded, goals checked | 102.24 mW; goals passed | full-4 sign-off |
| whole sign-off | SIGNOFF PASS | SIGNOFF FAIL: 22 checks pass; open slack (setup at SS) and electrical (slew); drc, clocks and routing failed only on pending rows left from full-1, now removed | full-4 |

## Status

Closed:
- the specification (`doc/spec.rst`), interface (`doc/interface.rst`) and review table
  (`doc/design_review.rst`, DR-1 to DR-17);
- the bit-accurate reference model and the generated bench cases;
- the full RTL at `ENTRIES = 24`, frozen at 66c02e1 (`doc/spec.rst`, RTL freeze), and the
  self-checking testbench, whose eleven runs pass on the RTL and on both netlists, with coverage and
  mutant bars met;
- constraints for the `func` and `shift` modes; the flow through global placement, the floorplan check,
  the four-state check and the early sign-off run in CI;
- the flow after placement: 16 scan chains stitched by placement, clock tree with branch balancing,
  global and detailed routing, ECO, final database, netlist and GDS, and `make signoff`, which has run
  to its verdict (full-1, runs/full_run.rst);
- clock skew: the balancing step after the tree (runs/clock_tree.rst) takes the skew from 86.5 ps
  before repair (125.4 ps after) to 28.5 ps before repair and 44.1 ps after (full-2).

Open (each miss of the whole run stands in `signoff/pending` with its figure):
- Setup at SS: -74.6 ps in full-4, 36 endpoints, worst on the register file's stream 0 entry read
  (`lag_restart` under the product gate, clocked 42.6 ps after the capture under the add gate, and a
  163 ps buffer stage on a long wire); the ECO's sizing left it. The form-sum miss of full-1 is gone
  with the balanced tree.
- Clock insertion: 378.0 ps at SS on the final database (full-4) against 350 ps; FF and TT pass. The
  large gated branches (four levels below an ICGx1 reached through the clock-gate macro tree) set the
  floor.
- Slew: 13 pins over 320 ps at SS and TT, 22 at FF (full-4, worst 352.1 ps); the ECO's slew repair
  reads wire-load estimates for nets it has not extracted.
- Cleared by full-4: DRC M7.W.2 (four-column via stacks), port skew (balanced tree), the M4 routing
  markers (trunk rule on M6 and M7 only); IR drop with the new stacks passed.
- Size. 116,105 cells at synthesis against about 50,000 planned; the input stage (34,944) and the
  register file (32,411) are the largest units (runs/first_synthesis.rst, runs/area_and_floorplan.rst).
- The history wrapper's posted-write forwarding is not reached by any report order (a mutant there
  survives); a mutant of the combiner's `partial_valid` survives and is believed equivalent, unproved.

## Layout of the repository

| Folder | Contents |
|---|---|
| doc/ | specification (`spec.rst`), interface (`interface.rst`), design review (`design_review.rst`) |
| rtl/ | SystemVerilog, one module per file; `bre_*.svh` are generated by `model/gen_rtl_tables.py` |
| tb/ | self-checking testbench; `tb/models/` holds simulation models of the kit cells used in the RTL |
| model/ | bit-accurate reference model, case and table generators, model self-checks |
| tests/cases/ | bench stimulus and expected reports, generated by `model/gen_cases.py` |
| constraints/ | `func.sdc` and `shift.sdc`, in ps |
| flow/ | Yosys and OpenROAD scripts, one a stage, driven by `flow/flow.mk` |
| signoff/ | sign-off configuration, the specification's limits and the pending list |
| runs/ | table of runs and a record of each run that decided something |

## Tools and commands

The project needs the `signoff` command (the sign-off), Yosys with read_slang, OpenROAD, Verilator,
Icarus Verilog, KLayout, Python 3, jq and GNU make, and the ASAP7 platform of OpenROAD-flow-scripts at
`$FLOW_HOME/platforms/asap7`.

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
