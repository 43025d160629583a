# sharpbill-bre

sharpbill-bre is the L1-RSRP and L1-SINR beam report engine of an FR2 handset modem, built as one
flat ASAP7 hard macro, `sharpbill_bre`, clocked at 1105.92 MHz (904 ps). It takes post-FFT resource
elements four a cycle on a 256-bit AXI4-Stream, measures the configured beam pairs of up to eight
component carriers, and reports the best pairs on a 64-bit AXI4-Stream within 300 cycles of an
occasion's last RE. Six SRAMs hold pilot capture and beam history.

Main is not signed off: the sign-off command passes on run full-10e, but the starting utilization
misses (56.2% against 52%, listed in `signoff/pending`). full-10e is `make signoff THREADS=8` in a clean
clone of 3f05f4d on full-10's build, whose stages through the detailed route it kept by their hashes,
then `make macro-views` and `make signoff-checks` at 76f94cc (runs/full_run.rst, "full-10e"); its record
run gives `SIGNOFF PASS sharpbill_bre: 29 passed`, and its figures are below: setup at SS +3.3 ps, clock
insertion 339.3 ps at SS (skew 48.2 ps), the lanes 0.06 um from the register file's region, 136,049
cells in the final netlist. full-11, the same `make signoff THREADS=8` from an empty build at a6c54e2,
repeated every flow figure of full-10 and full-10e to the last digit and rebuilt the views in `macro/`
byte for byte; it was stopped for time before its sign-off verdict (runs/full_run.rst, "full-11").
`macro/` holds full-10e's views, whose LEF is release 1.1's byte for byte. No release has been made
from main.

Release 1.1 (tag `v1.1`, run full-9s) is the last release. It is not signed off (clock insertion 371.7
ps at SS against 350 ps, the register file's region 10.21 um from the lanes against 5 um, and the
starting utilization 56.2% with scan flops against 52%); the sign-off command passes on it in both
modes at SS, TT and FF (runs/full_run.rst, "full-9s").

![Final database of full-10e (main at 3f05f4d), each unit's cells in their own colour by flow/scripts/unit_picture.py: input stage west, lanes in their region between the capture SRAMs C0 to C3 and the register file's region (dotted, middle), covariance sets in their region east of it below H0, combiner beside H0, history SRAMs H0 and H1 east; the SINR unit lies in the southwest corner with part of it east of the register file, the sorter in the northwest, and grey marks the flow's buffers and the clock tree](doc/layout.png)

## Release 1.1

Version 1.1, tag `v1.1`, on the commit that carries these notes. Its sign-off run with `--record`, own
checks and hand-off views ran in a clean clone of d7fb1ae and its `--release` run in a clean clone of
cfca5ad (which adds the record's `runs/signoff.csv`); the commits after them change records and
documents only. It is not signed off: the sign-off command passes on it, but three of the
specification's own targets are missed:

- the macro's views (`make handoff`) come from full-9s's final database; the LEF and both Liberty models
  are committed in `macro/` at tag `v1.1` and equal the rebuilt ones, and the model agrees with the block on all 12
  figures of `make handoff-check`;
- clock insertion at SS reaches 371.7 ps against 350 ps, which the top must balance (integration notes,
  Clock);
- the register file's region ends 10.21 um from the lanes' cells against 5 um;
- its floorplan check measured utilization before the scan stage (52.9%); its netlist is the one that
  full-10 synthesized, whose starting utilization with scan flops is 56.2% against 52%.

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

Figures name the run that gave them; runs are listed in `runs/runs.rst`. Figures from synthesis to the
detailed route are full-10's (`make gds handoff` in a clean clone of acf67c5 from an empty build;
runs/full_run.rst, "full-10"); figures from the ECO on are full-10e's, which kept those stages by their
hashes and redid the ECO and every stage after it at 3f05f4d, then ran `make signoff-checks` (sign-off
with `--record`, own checks, hand-off check) at 76f94cc (runs/full_run.rst, "full-10e"). Function
figures are from `make function` on 1f9ec6b (run fn-4), and the bench, coverage and mutant figures agree
with full-10e's sign-off run. Release 1.1's figures are in runs/full_run.rst, "full-9s".

| Target | Specification | Result | Run |
|---|---|---|---|
| REs accepted a cycle, sustained | at least 4 | 4.000 | bench `case=workload`, fn-4 and full-10e sign-off |
| report latency, worst report (24 pairs) | at most 300 cycles | 125 cycles | bench `case=workload`, fn-4 and full-10e sign-off |
| bench runs on the RTL | all pass | 14 of 14 items | full-10e sign-off |
| bench runs on the synthesized and final netlists | all pass | 22 of 22 | full-10e sign-off (gatesim) |
| line and branch coverage | at least 90% | 100% lines (1,793 of 1,793), 99.5% branches (579 of 582) | full-10e sign-off |
| mutants, all modules and control logic | at least 85% | 96.7% all, 95% control; survivors 9 (history forwarding, unreachable by the report order) and 108 (combiner, proved equivalent by `make combiner-mutant`) | full-10e sign-off |
| control outputs known after reset (Icarus, four-state) | no X or Z | passed (18,962 cycles after reset, capture case) | full-10e own checks |
| scan shift through every chain, final netlist | all chains | 16 of 16, 1,199 to 1,200 flops | full-10e own checks |
| SLVT share | at most 35% | 6.19% | full-10e own checks |
| register-file ports at SS (first deliverable) | met, every read and write port | sum banks: stream 0 entry read +150.7 ps, stream 1 entry read +55.8 ps, report read +30.7 ps, sum writes +22.1 and +24.4 ps; previous-estimate bank: reads +41.8 and +72.2 ps, writes +64.7 and +44.3 ps | full-10e own checks |
| register file in one region beside the lanes (second deliverable) | yes, within 5 um | every cell inside; the lanes' cells end 0.06 um west of the region | full-10e own checks |
| cells at synthesis | about 50,000 estimated; planned size by unit in the specification (Size) | 117,063 | full-10 synthesis |
| outline | 1.5:1, die 42,900 to 42,925 um2 | core 250.992 x 167.400 um, die 253.152 x 169.560 um (42,924.5 um2) | full-10 floorplan |
| starting utilization | 52% | 56.2% at the start of global placement, with scan flops (missed; 52.9% with the synthesized flops) | full-10 check_floorplan on pdn.odb |
| setup slack at SS after placement | within 45 ps of the period | +37.6 ps | full-10 placement |
| setup and hold after the clock tree | met | setup at SS +8.3 ps, hold at FF +10.0 ps | full-10 tree stage |
| clock insertion, every sink | at most 350 ps at every corner | SS 339.3 ps, FF 247.7 ps, TT 278.5 ps | full-10e own checks |
| clock skew | at most 80 ps | SS 48.2 ps, FF 47.0 ps, TT 45.5 ps | full-10e own checks |
| global routing overflow | none | none, 39.02% of tracks | full-10 |
| detailed routing | no violation | router 0 after the route and each kept ECO pass | full-10 (route), full-10e (ECO) |
| setup at SS, flow's extraction | met | +3.3 ps (+3.3 ps before the swap stage) | full-10e final stage |
| hold at FF, flow's extraction | met | +10.0 ps | full-10e final stage |
| setup and hold, sign-off | met at every corner and mode | setup +3.3 ps at SS (`func`, `u_report.report_start` to `u_sinr.covariance_scaled[32]`), +98.4 ps at TT, +136.9 ps at FF; hold +10.0 ps at FF, +17.4 at TT, +31.1 at SS (`func`; `shift` alike or better) | full-10e sign-off |
| slew | at most 320 ps | passed, worst 297 ps at SS (317 ps at FF) | full-10e sign-off |
| DRC | clean | passed | full-10e sign-off |
| LVS, equivalence with synthesis and RTL | pass | pass | full-10e sign-off |
| IR drop, static | at most 3% | VDD 1.28%, VSS 1.29% | full-10e sign-off |
| power at TT | recorded, goals checked | 99.45 mW; goals passed | full-10e sign-off |
| clock slew | at most 60 ps | 45.9 ps at TT | full-10e sign-off |
| hand-off views (LEF, Liberty SS and FF) | rebuilt equal to the committed ones | equal; the LEF is release 1.1's | full-10e sign-off (rebuilt) |
| hand-off model against the block, SS and FF | within 2 ps or 1% | 12 of 12 figures, worst -0.5 ps | full-10e handoff-check |
| whole sign-off | SIGNOFF PASS | SIGNOFF PASS in the record run, 29 checks passed; `make signoff-checks` ends "make signoff failed: check-floorplan" (the listed starting utilization), every other own check and the hand-off check passing | full-10e |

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
- the whole flow to GDS on the frozen outline, on which the sign-off command passes in both modes at
  every corner (release 1.1's full-9s and main's full-10e). The ECO runs as passes on their own
  extraction (`flow/scripts/eco.sh`), may give scan flops their SLVT flavour or a larger drive with hold
  repaired in the same pass, and routes only the nets that a pass changed (full-10e: 633 nets in pass
  1, no router violation); the swap stage after it (`flow/scripts/swap.tcl`, `swap_apply.tcl`) moves
  cells of paths within 20 ps of the period to their SLVT flavour in place, routing nothing and checking
  that every wire stays (`make swap-fault` shows the check refusing a wider master and a net without
  wires);
- setup at SS on main: +3.3 ps in the sign-off and the flow (full-10e). The ECO took the report
  unit's launching registers (`pair_sums[17]`, `pair_sums[24]`, `report_start`) and four others to SLVT and nine register-file
  entry registers to SDFHx2 (runs/full_run.rst, "full-10e");
- clock insertion and skew at every sink (full-10e: SS 339.3 ps, skew 48.2 ps; FF 247.7 ps, skew
  47.0 ps), closed by plan rr-3a and scan chains ordered by clock gate after four tree attempts
  (runs/clock_tree.rst) and six placement plans (runs/placement_plan.rst);
- the register file in one region beside the lanes (second deliverable): every cell inside, the lanes'
  cells 0.06 um west of it (full-10e);
- the register file's read and write ports at SS, all with positive slack (first deliverable), the
  previous-estimate bank's two read and two write ports among them since c904278 (full-10e: +22.1 ps
  worst, a sum write);
- the hand-off views, built by `make handoff` from the final database, with the LEF and both Liberty
  models committed in `macro/` (full-10e's; the LEF equals release 1.1's), equal to the rebuilt ones and
  in agreement with the block on all 12 figures of `make handoff-check` (full-10e).

Open (each miss stands in `signoff/pending` with its figure). Main is not signed off while the first
item stands:
- Starting utilization: 56.2% of the core at the start of global placement against 52%. The core was
  sized from the synthesized netlist with plain flops (52.6% at the RTL freeze), and the scan stage
  puts each flop's wider scan twin in its place before placement; `check_floorplan` now measures it on
  `pdn.odb`, and `make ci` holds the check to this miss alone. The outline is fixed at the RTL freeze
  and integration holds the LEF, so it stays.
- The placement plan still stretches the SINR unit's first stage: plan rr-3a leaves part of the SINR
  unit, report unit and sorter east of the register file's region and the rest west of it, so the
  report unit's single-cycle paths into the SINR unit cross the region (full-10's worst crossed it three
  times), and the capture comes about 55 ps before the launch in the tree (25 ps of skew, 30 ps of
  on-chip variation). full-10e meets setup there by 3.3 ps through faster launching registers, not by
  a shorter path. Seven plans that held these units on one side (runs/placement_plan.rst, pp-6 to
  pp-11) cost more setup, the tree's insertion or legalization: the SINR unit has single-cycle partners
  on both sides (the report unit, and the east side's source of its `form_sums`), and a region leaves
  the cells of no region too little room. The scan-enable tree by clock gate (pp-8) did not keep the
  unit whole either.
- The final netlist of full-10e has 136,049 cells, 18,986 more than synthesis: 4,019 hold buffers
  (1,167 on scan inputs, 2,852 on functional inputs), the clock tree's 3,948 buffers and gates, and
  the rest repair and port buffers; release 1.1 had 148,741.
- The ECO's pass 0 met the DRT-1231 stop of full-8b again on an untouched scan-enable pin, and routed
  at its second attempt with that pin's net rerouted; the cause of the stop is not known.
- The sign-off's RTL comparison rests 158 of 58,448 compare points (full-10e) on 20,000 random cycles rather than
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
| macro/ | the macro's LEF and Liberty models at SS and FF, generated by `make macro-views` from full-10e's final database |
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
