# sharpbill-bre

sharpbill-bre is the L1-RSRP and L1-SINR beam report engine of an FR2 handset modem, built as one
flat ASAP7 hard macro, `sharpbill_bre`, clocked at 1105.92 MHz (904 ps). It takes post-FFT resource
elements four a cycle on a 256-bit AXI4-Stream, measures the configured beam pairs of up to eight
component carriers, and reports the best pairs on a 64-bit AXI4-Stream within 300 cycles of an
occasion's last RE. Six SRAMs hold pilot capture and beam history.

The design is not signed off. The whole sign-off last ran to its verdict on full-4 (RTL of 66c02e1),
whose misses stand in `signoff/pending`. The RTL has changed once since, for the worst setup path of
full-4: the register file's entry-read select is now registered a cycle ahead of the read (ed19b1d). Run
full-5 takes that RTL through the same frozen outline; at the commit of this page it has passed
synthesis, placement and the clock tree and is in global routing, so no sign-off figure of the current
RTL exists yet.

![Placed database of full-5 (RTL of ed19b1d), each unit's cells in their own colour by flow/scripts/unit_picture.py: input stage west, lanes and combiner around the capture SRAMs C0 to C3, register-file region dotted in the middle, history SRAMs H0 and H1 with the SINR unit, sorter, report and output east; part of the SINR unit and the covariance sets are placed in the southwest and east corners](doc/layout.png)

## Targets and results

Figures name the run that gave them; runs are listed in `runs/runs.rst`. Sign-off and layout figures
after placement are full-4's, on the RTL of 66c02e1 (a whole `make signoff` on a clean checkout of
0fadfc5); they do not yet cover the change of ed19b1d. Synthesis and placement figures of the current
RTL are full-5's (clone of 258c703 from synthesis to placement). Function figures are from `make
function` on 1f9ec6b (run fn-4).

| Target | Specification | Result | Run |
|---|---|---|---|
| REs accepted a cycle, sustained | at least 4 | 4.000 | bench `case=workload`, fn-4 |
| report latency, worst report (24 pairs) | at most 300 cycles | 125 cycles | bench `case=workload`, fn-4 |
| bench runs on the RTL | all pass | 11 of 11 | fn-4 |
| bench runs on the synthesized and final netlists | all pass | 22 of 22 | full-4 sign-off (gatesim) |
| line and branch coverage | at least 90% | 100% lines, 99.5% branches | fn-4 |
| mutants, all modules and control logic | at least 85% | 96.7% all, 95% control; survivors 9 (history forwarding, unreachable by the report order) and 108 (combiner, proved equivalent by `make combiner-mutant`) | fn-4 |
| control outputs known after reset (Icarus, four-state) | no X or Z | passed, 17,037 cycles | full-4 own checks |
| scan shift through every chain, final netlist | all chains | 16 of 16, 1,196 to 1,197 flops | full-4 own checks |
| SLVT share | at most 35% | 4.25% | full-4 own checks |
| register-file ports at SS (first deliverable) | met | stream 0 entry read -74.6 ps (missed), stream 1 read +1.2 ps, report read +43.9 ps, sum writes +1.8 and +3.4 ps | full-4 own checks |
| register file in one region beside the lanes (second deliverable) | yes | every cell inside, 2.00 um from the lanes | full-4 own checks |
| cells at synthesis | about 50,000 estimated; planned size by unit in the specification (Size) | 117,063 | full-5 synthesis |
| outline | 1.5:1, die 42,900 to 42,925 um2 | core 250.992 x 167.400 um, die 253.152 x 169.560 um (42,924.5 um2), 52.9% | full-5 floorplan |
| setup slack at SS after placement | within 45 ps of the period | -21.5 ps (`u_sinr.form_sums`) | full-5 placement |
| setup and hold after the clock tree | met | setup at SS -23.6 ps, hold at FF -31.7 ps (scan inputs) | full-5 tree stage |
| clock insertion, every sink | at most 350 ps at every corner | final: SS 311.8 to 378.0 ps (missed), FF 266.0 ps, TT 301.1 ps (full-4); tree stage of the current RTL: SS 386.3 to 423.4 ps (missed), FF 265.2 to 302.0 ps (full-5) | full-4 own checks, full-5 tree stage |
| clock skew | at most 80 ps | final: SS 66.1 ps, FF 41.9 ps, TT 47.2 ps (full-4); tree stage: SS 37.1 ps, FF 36.9 ps (full-5) | full-4 own checks, full-5 tree stage |
| SLVT share, tree stage | at most 35% | 5.0% | full-5 tree stage |
| global routing overflow | none | none | full-4 |
| detailed routing | no violation | router 0 after the ECO; routing check passed | full-4 |
| setup at SS, sign-off | met | -74.6 ps, 36 of 38,860 endpoints (`u_regfile.stream_slice[0]` entry read) | full-4 sign-off |
| hold at every corner, sign-off | met | met, worst +1.5 ps | full-4 sign-off |
| slew | at most 320 ps | 13 pins over at SS and TT, 22 at FF (worst 352.1 ps) | full-4 sign-off |
| DRC | clean | passed | full-4 sign-off |
| LVS, equivalence with synthesis and RTL | pass | pass | full-4 sign-off |
| IR drop, static | at most 3% | passed (VDD 2.41%, VSS 2.52% in full-1) | full-4 sign-off |
| power at TT | recorded, goals checked | 102.24 mW; goals passed | full-4 sign-off |
| hand-off views (LEF, Liberty SS and FF) | rebuilt equal to the committed ones | not yet built from a final database of the current RTL | none |
| whole sign-off | SIGNOFF PASS | SIGNOFF FAIL: 22 checks pass; open slack (setup at SS) and electrical (slew) | full-4 |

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
- the flow after placement to GDS, `make signoff` (full-1 and full-4 ran it to its verdict), the ECO as
  passes on their own extraction (`flow/scripts/eco.sh`, not yet run), and `make handoff`, which writes
  the LEF, Liberty at SS and FF, both netlists, SPEF and SDC, with `make handoff-check` reading them back
  (shown on a placed database only);
- the outline, columns and macro placement fixed at the RTL freeze's values, which the die-area goal of
  the specification now holds.

Open (each miss of the last whole run stands in `signoff/pending` with its figure):
- Setup at SS: -74.6 ps in full-4 on the register file's stream 0 entry read. The RTL now registers
  the read select a cycle ahead (ed19b1d), which takes the entry decode and the restart's fanout out of
  the read cycle; full-5 has not yet timed it after routing. Placement of full-5 reads -21.5 ps on the
  SINR unit's form sums, whose unit lies partly in the southwest corner (picture above).
- Clock insertion at SS: 378.0 ps against 350 ps (full-4). On full-5's placement the same tree scripts
  give 386.3 to 423.4 ps at the tree stage: the balance target is the register file's operand gate,
  behind a chain of the tree builder's delay buffers above the gate tree's east branch. Taking out those
  chains (7176065, run ct-5 before repair) gives 368.8 to 403.9 ps, skew 35.1 ps, still over the limit.
  SLVT clock gates swapped in ahead of the tree did not help (ct-4) and were taken out
  (runs/clock_tree.rst).
- Hold at the tree stage: -31.7 ps at FF after repair on full-5, worst on scan inputs, where a chain
  joins flops of differently balanced branches; global routing's repair follows.
- Slew: 13 pins over 320 ps at SS and TT, 22 at FF (full-4). The flow now repairs slew 20% under the
  limit at global route and in the ECO; not yet run through.
- Register-file ports: the stream 0 entry read fails (full-4); the other ports pass with 1.2 to 43.9 ps.
- Hand-off views: no final database of the current RTL yet, so `macro/` holds no LEF or Liberty and the
  sign-off's rebuilt check stands in the pending list. Release 1.0 is not made.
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
compares them; no final database of the current RTL has been built yet, so `macro/` does not exist.

Other targets outside CI: `make combiner-mutant` (and `-fault`) proves the combiner's surviving mutant
equivalent at the covariance sets with SymbiYosys; `make gatesim-test-mode GATESIM_NETLIST=...` (and
`-fault`) runs the bench's `test_mode` runs on a netlist; `make unit-picture` draws a DEF of the flow
with each unit in its own colour.
