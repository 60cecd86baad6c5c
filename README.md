# Abeam-DUE

Abeam-DUE is the stereo depth-refinement engine of an XR headset SoC. For a tile of two rows by up to 128 pixels it builds a four-level correlation pyramid from left and right INT8 features, then refines each pixel's disparity over eight iterations of a GRU-style update cell on a 32-lane INT8 MAC array. It is one flat block, `abeam_due`, with 23 SRAM macros, implemented on ASAP7 with a seven-metal stack (M8, M9, V7, V8, V9 and Pad removed by script at build time) at 1.06 GHz.

![Routed layout of release 1.2, run route-19: SRAM macros grey, logic blue, flip-flops orange, buffers green, M7 supply straps red (VDD) and blue (VSS)](runs/route-19-layout.png)

The specification is in `doc/spec.rst`, the ports and registers in `doc/interface.rst`, the integration notes in `doc/integration.rst` and the review of the plan in `doc/design_review.rst`.

## Release 1.2

Release 1.2 is a respin of release 1.1 for power, with the same cycle counts, outline, pins and feed points, and it mends two faults of release 1.1 at the disparity port and in STATUS (interface, section Changes in release 1.2). It takes release 1.1's change of the disparity word into the RTL, which release 1.1 made as an ECO, and it adds four measures, each judged on the stage that it changes before the full run (specification, section Power):

* Clock gates on twelve register groups that load rarely, 1,660 flops in the activation unit and the sequencer (`runs/power-1.rst`).
* A clock tree of leaf clusters sized by level from BUFx4 to BUFx12, with every register on a leaf net, in place of 881 BUFx12 leaf buffers of 9.6 registers each (`runs/tree-2.rst`). The clusters were judged at 30 registers within 40 um and hold 16 within 20 um since trial tree-3, because leaf nets run on M2 and M3 (`runs/tree-3.rst`).
* Hold repair to 12 ps on scan inputs and 20 ps elsewhere, from the tree stage's agreement with the routed wires, in place of 20 ps everywhere (`runs/tree-2.rst`).
* A recovery stage after the timing ECO that puts LVT in place of SLVT on logic with setup slack, checked at SS and FF, down to +12 ps of setup and +7 ps of hold.

Release 1.2 is not signed off. Its release run, route-19, is `make signoff SIGNOFF_FLAGS=--record` on a clean clone of commit e734023 with an empty build folder (`runs/route-19.rst`). Sign-off ended `SIGNOFF FAIL abeam_due (not signed off): 27 passed; failed: clocks`. Every goal passed (8 of 8): 81.00 mW, 4.47 mW in the clock tree, 243,272 cycles a row pair, +12.3 ps of setup at SS and +10.0 ps of hold at FF. The one failure is the clock slew limit: the items `slew/func/TT` and `slew/shift/TT` of the clocks check read 75.04 ps at TT against 60 ps on `u_register_file.weight_data[230]`, with 3 of 7,553 register clock pins over, on the two leaf nets of the weight registers' clock gate that the tree builder spread over 135.5 and 95.3 um of the column beside the weight SRAMs. The pending list names each failing item with its figure and cause. The equivalence, RTL and gate-level checks pass (6 of 6, 7 of 7 and 24 of 24 items), so the mends of the disparity port and of STATUS and the chain-order fix hold on the final netlist. Commits a210e15 and e2394e7, after the run, fix the ECO's test for a second round and split such spread leaf nets, as listed under Closure; no full run has used them. `signoff run --release`, `make route-risks` and `make handoff` were not run, because the run failed.

The earlier release runs of 1.2 were route-14 (commit f531083), which failed on the clock slew limit (128.9 ps at TT) and on a fault of the chain order (`runs/route-14.rst`); route-15 (commit b2b828d), which stopped before its sign-off when its machine was replaced (`runs/route-15.rst`); and route-16 (commit fdfd9db), which stopped in its ECO and whose ECO and later stages were run again on its build from later commits as a trial of the flow (`runs/route-16.rst`). Release 1.1, from run route-12, stays the signed-off release.

## Targets and results

Every figure of release 1.2 comes from run route-19 (`runs/route-19.rst`), and release 1.1's from run route-12. SRAM timing, power and IR drop rest on the macros' typical-only Liberty, derated by 10%, so every figure that touches an SRAM is an estimate.

| Target | Specification or goal | Release 1.2, route-19 | Release 1.1, route-12 | Source |
|---|---|---|---|---|
| Power, sustained workload | 84.0 mW at most (goal) | 81.00 mW, estimate | 87.80 mW | `signoff run` (power, goals) |
| Clock power | 7.03 mW at most, 80% of 1.1 (goal) | 4.47 mW, estimate | 8.79 mW | `signoff run` |
| Throughput | 70 frames/s or more; 243,272 cycles a row pair at most (goal) | 243,272 cycles, 72.6 frames/s | the same | `signoff run` (bench run `test=workload`) |
| Function | every output word equals the reference model's | 16 of 16 bench items on the RTL; gate-level 24 of 24 | 16 of 16; 24 of 24 | `signoff run` |
| RTL and synthesis against the final netlist | equal | equal (7 of 7 and 6 of 6 items) | equal | `signoff run` (rtl, equiv) |
| Mutants | 26 of 30, and 14 of 20 in control logic | 30 of 30, 18 of 20, the same two survivors | 30 of 30, 18 of 20 | `signoff run` |
| Coverage | 90% of lines and branches | 100% and 100% | 100% and 100% | `signoff run` |
| Cells | about 50,000, ceiling 100,000 | 59,285 synthesized, 62,216 placed | 58,822, 65,013 | `signoff run` |
| Outline | 1.2:1 at 52% starting utilization, fixed at RTL freeze | 259.146 by 216.0 um, 1.1998:1, 51.98% | the same | `signoff run`, `make check-outline` |
| Pins and feed points | as release 1.1 | feed points equal (`make route-power-sources`); the pin comparison of `make handoff` was not run | \ | flow |
| SLVT share | 28% of instances or less | 2.92% (1,815 of 62,216) | 13.63% | `make check-slvt-share` |
| Setup, SS | +10 ps at least (goal) | +12.3 ps | +15.1 ps | `signoff run` |
| Hold, SS and FF | +5 ps at least (goal) | +25.3 ps at SS, +10.0 ps at FF | +20.2, +9.7 ps | `signoff run` |
| Clock slew | 60 ps at most, TT | **75.0 ps (fails)** | 45.6 ps | `signoff run` (clocks) |
| Skew at port registers, core_clk | 47.2 ps at most | 37.5 ps | 16.8 ps | `signoff run` |
| Static IR drop | 2.5% per rail | 1.16%, estimate | 1.38% | `signoff run` |
| DRC, LVS, routing | clean | 0, pass, 0 violations | the same | `signoff run` |
| No M8, M9, V7 or V8 in the GDS | no shape | 0 shapes | 0 | `make check-gds-layers` |
| Scan shift through every chain | every bit at each `scan_out` | 8 of 8 chains, 7,549 flops | 8 of 8 | `make check-scan-shift` |
| Control outputs after reset (four-state) | never unknown | 0 unknown samples in 1,021 cycles | 0 | `make check-four-state` |

## Power

Sign-off's power table, booked by group with `make power-groups` (TT, sustained workload, estimates because the SRAMs have typical-only models):

| Group | Route-12 (1.1) | Route-19 (1.2) | Measure |
|---|---|---|---|
| SRAMs, Liberty power and per-macro figure | 60.78 mW | 60.79 mW | none |
| Clock tree and clock gates | 8.79 mW (1,921 cells, 857 leaf buffers) | 4.47 mW (1,222 cells, 620 leaf buffers) | leaf clusters, sizes by level |
| Registers | 8.20 mW | 6.22 mW | clock gates |
| Weight bus | 0.60 mW | 0.57 mW | none |
| Hold buffers, scan only / functional | 0.14 / 0.09 mW (2,745 / 1,936) | 0.02 / 0.01 mW (358 / 1,655) | hold margins by class |
| Logic | 9.20 mW | 8.91 mW | LVT for SLVT on 7,337 cells |
| Total | 87.80 mW | 81.00 mW | goal 84.0 mW |

The specification derives each measure and goal (section Power).

## Releases 1.1 and 1.0

Each earlier release is rebuilt from its own commit with `make signoff` on a clean checkout and an empty build folder. The sign-off lock of today holds release 1.1's bench and cases in `tb/` and `tests/cases/`, so `signoff lock` no longer passes on either commit: release 1.0's bench lacks the checks of the disparity word, and release 1.1 kept its bench as a patch applied to a copy. ECO 1's scripts, patch and sign-off configuration stay in `eco/` and `signoff/abeam_due_eco1*.toml`, outside the build and CI of later commits. They run at commit e5d5475 (`eco/README.rst`).

| Release | Commit | Command | Run | Result |
|---|---|---|---|---|
| 1.1 | e5d5475 | `make signoff` (the frozen design, then ECO 1 on its routed database), `make handoff HANDOFF_RUN=route-12` | route-12 | `SIGNOFF PASS abeam_due_eco1: 30 passed` and `SIGNOFF PASS abeam_due: 29 passed` with `--release`; the frozen design was built from commit 2015dae and the ECO stage run again from e5d5475 |
| 1.0 | 8de9e17 | `make signoff`, `make handoff HANDOFF_DESIGN=frozen HANDOFF_RUN=route-11` | route-11 | `SIGNOFF PASS abeam_due: 29 passed` with `--release` from commit 1443193, which changes only the pending list and records |

## Closure

The measures were judged before the full runs. The clock tree and hold margins were tried at the tree stage on route-12's placement (`runs/tree-2.rst`), the clock gates by the bench, the mutation check, coverage and proofs (`runs/power-1.rst`), and the recovery stage on route-12's ECO database. Trial power-2 then took the measures through the first ECO round (`runs/power-2.rst`), and the baseline run route-13 built the folded design on release 1.1's flow (`runs/route-13.rst`). Four faults of the flow were found on the way and fixed before the release run:

* Global route did not repeat from run to run. Its inputs differed: the tree stage's mirroring step on 12 threads turned one of two SRAM clock taps or the other, which changed the guides of 3,348 nets. The global route itself repeats at 12 threads and at one. The tree stage now runs on one thread (`runs/grt-repeat.rst`).
* A second ECO round in the same OpenROAD session failed twice more, with EST-0104 in route-13 and with 86,756 router violations in power-2. Each round now runs in a session of its own, and a second round starts from the first one's database.
* The ECO's setup repair stopped with RSZ-0074 on a routed net in route-13. Repairing on in the same session left the move half made, and the final netlist lost 14 accumulator bits of one lane, which sign-off's equivalence check and the gate-level workload caught. Such a round now runs again from its input with sizing and pin swaps alone. The release run never took that path.
* Scan inputs and data inputs lose hold differently on the routed wires (6.3 ps and 14.2 ps at the 99th percentile from the tree stage), so they get margins of their own.

Four more were found by the release runs and fixed before run route-16:

* The leaf nets of the clock tree are routed on M2 and M3, since the global router keeps the clock layers for nets that drive no register. Leaf clusters of 30 registers within 40 um, judged on estimated M5 wires, broke the clock slew limit on routed wires in run route-14 (128.9 ps at TT). Clusters of 16 registers within 20 um, with every buffer that drives registers alone moved to them, read 48.9 ps at worst on the detailed route of trial tree-3 (`runs/tree-3.rst`).
* The tree stage's chain order moved a buffer that fed both a chain's old end and a gate of the register file's read path onto the new chain end, and sign-off's equivalence, RTL and gate-level checks failed on `u_register_file.rsp_rdata[0]` in route-14. The stage now moves only the buffers and pins that lead to `scan_out` alone (commit fedbedd).
* In route-15, `u_mac_array.product_first`, which steers the first product into the accumulators of all 32 lanes, had its clock 114 ps after theirs on the ungated tree, and every failing setup path began at it (-60.5 ps after the second ECO round). The tree stage now hangs it on a clock tap of its own, 100 ps ahead of the accumulators' mean clock, which took global route from -79.7 ps and TNS -6,618 ps to -22.2 ps and -70.1 ps on the same placement (`runs/tap-1.rst`).
* In route-15 the ECO rule ran a sizing-only second round after every second round, not only after RSZ-0074, because only the first command of the retry's chained call depended on the test. The call is grouped (`runs/route-15.rst`).

Run route-16 found two faults of the ECO's useful-skew step, fixed before the release run route-19 (`runs/route-16.rst`):

* The step moved `u_mac_array.product_first` off its clock tap to an earlier tree net and left the tap's buffers driving nothing, and the ECO's detailed route stopped with DRT-0222. The step now removes a tap chain that a move leaves without loads.
* The move took the register's short paths to the accumulators under the ECO's hold margin at FF, and the round's hold repair put delay cells of 117 ps and 156 ps at SS into the buffer tree that those paths share with the long paths to all 32 lanes: setup fell from -21.5 ps to -54.3 ps and -78.2 ps after the round. The step now moves a register only where its hold paths keep the ECO's margin, and the round's hold repair keeps off the moved register's own output nets.

Two more were found by route-16 and fixed after route-19, and no full run has used the fixes:

* A round of the ECO counted as clean with no miss against 0 ps, so route-16 ran no second round after its first ended at +0.7 ps of hold at FF, under the sign-off goal of 5 ps. A round now counts as clean only with the goals' margins, 10 ps of setup and 5 ps of hold (commit a210e15).
* The tree builder gave two leaf nets of the weight registers' clock gate 16 registers each over 135.5 and 95.3 um of the column beside the weight SRAMs, which read 90.8 ps at TT after the tree and 75.7 ps on route-16's final wires, over the clock slew limit. The tree stage now splits a leaf net whose registers span more than twice the cluster diameter into groups, each with a leaf buffer of its own; on route-16's placement the worst register clock pin then read 31.2 ps at TT on placement estimates (trial tree-4, `runs/tree-4.rst`, commit e2394e7).

## Verification

The two mutants that survive the mutation check leave every output port unchanged, so no bench run can catch them. `make formal-survivors` (outside CI) proves with SymbiYosys that each changed design has the same unit outputs as the original, under the assumptions listed in `tb/README.rst`: `u_mac_array.stage_valid` stuck at 1 for `mac_array`, `pooler` and `activation`, and bit 8 of the `corr_pixels_done` increment inverted for `sequencer` with the input stage, MAC array and pooler. On the RTL of commit b2b828d (release 1.2, with the new clock gates and the mends of the disparity port and of STATUS), one run of the target on 25 December ended with status 0: the proofs took 93 s and 6 s, and each miter failed from reset on a mutant that the bench catches. The mutation check numbers the second survivor 107. Neither proof covers scan mode, and no run checks the whole chip.

## Open weaknesses

* The disparity pins keep release 1.1's order on the east edge (bits 0, 10 to 19, 1, 20 to 29, 2, 30, 31, 3 and so on, as the pin placer sorted their names), because release 1.2 must keep release 1.1's pins.
* The chain order walks leaf nets nearest first and does not weigh the skew where a chain crosses from one clock-gate group to another. One such hop (`u_lookup.window[259]` to `u_pooler.pyr_wdata_l1[50]`, 65 ps apart at FF) missed hold by 10.4 ps after the first ECO round in power-2 and route-14, and the second round mended it.
* The ECO routes every signal net again, so its first round's repair is timed on wires that it then replaces, and a second round of about 35 minutes is often needed.
* Why the resizer cannot rebuild the global route of some routed nets (RSZ-0074) was not found. The sizing-only retry of the ECO ran in route-13 only.
* On 12 threads the global-route stage writes databases whose bytes differ from run to run while their instances, connections, guides and slacks are equal. The content that differs was not found. The detailed routes of route-16 and route-19, from equal inputs, then read -21.5 ps and -16.9 ps of setup at SS, so a full run does not repeat its predecessor after the global route.
* The tap of `u_mac_array.product_first`, 100 ps ahead of the accumulators' mean clock, makes it the earliest `core_clk` register: the arrivals spread over 178.5 ps at SS after the tree in route-19, against the specification's target of 110 ps.
* The ECO's hold repair puts delay cells into the buffer tree that `u_mac_array.product_first` drives, which its short paths to the accumulators share with the long paths to all 32 lanes. With the hold rule of the useful-skew step, route-19's first round still added one of 152 ps two levels below the register (`runs/route-19.rst`). Which hold endpoint called for it was not traced, and no rule yet keeps the repair off such a shared tree.
* 21 delay buffers and 25 upper tree buffers with one or two loads stay BUFx12 (about 0.2 mW), because resizing them would change the balance that the tree builder set.
* The recovery stage swaps thresholds only. Downsizing after routing saved 0.02 to 0.04 mW on route-12's database and needs a second detailed route, so it is not done.
* `make power-groups` books combinational cells to the unit of the registers that their outputs reach first, so the adder trees that end in activation registers count as MAC array logic or activation logic by that rule, not by their RTL unit.
* The bench runs at 32 lanes only. The checks of `disp_data` through a core reset and of STATUS as a tile's first word is accepted were run by hand at 24 and 48 lanes on copies of the bench.

CI (`bash .ci/run`) runs the model tests, the own checks' self tests, the four-state check, sign-off's lock, design, bench, coverage and mutants checks, the flow through placement with its floorplan, scan and constraint checks, the early sign-off of the placed database, the outline check and the SLVT share of the synthesized netlist. Its last run, from a clean clone of commit dba18ad with an empty HOME and beside the release run route-19, passed all 9 steps in 24 min 34 s (`runs/runs.csv`, row ci-16). Later commits change only records, documents and the pending list.

## Hand-off views

`make handoff HANDOFF_RUN=NAME` packs the views into `build/handoff/`: the GDS, the seven-metal technology LEF and the block's LEF abstract, Liberty timing models at SS and FF (each written with its corner alone), the netlist with and without supply pins, SPEF at SS and FF, the SDC of both modes, and the IR report with the drop maps and the feed points. It fails unless sign-off judged exactly that database, GDS and SDC, and it checks the views against each other and the abstract's outline and pins against release 1.1's, shape for shape, before it writes the MANIFEST. Release 1.1's pins are kept as a list in `tests/cases/pins_release_1_1.txt`, written from its abstract by `checks/pin_list.py`. `doc/integration.rst` tells an integrator how to place, feed, clock, time and test the block.

Release 1.2 has no packed views, since its release run route-19 failed sign-off. The views of release 1.1 were packed by `make handoff HANDOFF_RUN=route-12` at commit e5d5475, and their views check passed with 275 pins. The views are not committed.

## Own checks

These scripts cover the targets that `signoff` does not measure. Each has a target that runs it on a bad input, where it must fail. `make checks-selftest` runs those of the first five and of the views check, `make signoff` runs the via count's, and CI runs the floorplan check's. `make signoff` runs every check on the final results, and `make handoff` runs the views check.

| Check | Target | Command | Bad input |
|---|---|---|---|
| Scan shift through every chain of the final netlist (Icarus) | every bit of a random pattern at each `scan_out` | `make check-scan-shift` | a chain with a skipped flop, and a stale tie on `scan_out[0]` |
| Four-state simulation of the RTL after reset (Icarus) | no control output unknown | `make check-four-state` | an unreset `feat_ready` flop |
| SLVT share | at most 28% of instances | `make check-slvt-share` | a netlist with too many SLVT cells |
| Outline and starting utilization | 1.2:1 and 52% | `make check-outline` | a square die |
| GDS layers | no shape on M8, M9, V7 or V8 | `make check-gds-layers` | a GDS with an M8 shape |
| Vias of the DEF in the GDS | every via streamed | part of `make route-gds` | a GDS streamed from another folder |
| Floorplan and scan settings of the placed design | macros, pin sides, chains, layers, outline | `make -f flow/flow.mk flow-check` | a flipped pyramid bank |
| Hand-off views | same ports in LEF, Liberty and netlists; nothing above M7 in LEF and GDS; outline and every pin shape as in release 1.1 | `make check-views` | views with a missing port and an M8 shape, and a pin list with one pin moved |
| Power by group | the groups add up to sign-off's power table | `make power-groups` (in `make signoff`) | a table with an unknown instance, and one with a changed row (`make power-groups-bad`) |

## Tools

The build uses the tools installed on the design machine: `signoff` (the project's sign-off command, required), OpenROAD-flow-scripts in `$FLOW_HOME` (synthesis only), OpenROAD, Yosys with its built-in slang front end, Verilator, Icarus Verilog, KLayout with its Python module (`$PYTHON_EXE`), and Python 3 with NumPy and pytest. `.ci/run` installs the Debian packages that are not part of the machine image.

## Use

| Command | What it does |
|---|---|
| `make model-test` | Reference model tests (pytest) |
| `make cases` | Regenerate `tests/cases/` from the model |
| `make bench` | Sign-off lock, design and bench checks on the RTL |
| `make place` | Synthesis, floorplan, power grid, scan swap and placement under `build/flow/` |
| `make route` | Clock tree, routing, timing ECO, power recovery, fill, GDS, routed timing and picture under `build/route/` |
| `make route-risks` | Slack of the known-risk paths at SS from the final database |
| `make signoff` | Everything from the checkout to GDS, then `signoff run` and every own check (`SIGNOFF_FLAGS=--release` or `--record` passes on) |
| `make power-groups` | Power by group from sign-off's power table |
| `make handoff HANDOFF_RUN=NAME` | The hand-off views under `build/handoff/` |
| `make formal-survivors` | Proofs of the two mutation survivors (outside CI) |
| `make ci` | Everything CI runs (`.ci/run` calls it on a clean checkout) |

The test command is `bash .ci/run`. It prints one line per step and ends with `ci: N passed, N failed`.

`build/` is made by the flow and is not part of the repository. A stage reruns when the content of its inputs changes, not their dates, and a clean checkout rebuilds every result with `make signoff`.
