# Abeam-DUE

Abeam-DUE is the stereo depth-refinement engine of an XR headset SoC. For a tile of two rows by up to 128 pixels it builds a four-level correlation pyramid from left and right INT8 features, then refines each pixel's disparity over eight iterations of a GRU-style update cell on a 32-lane INT8 MAC array. It is one flat block, `abeam_due`, with 23 SRAM macros, implemented on ASAP7 with a seven-metal stack (M8, M9, V7, V8, V9 and Pad removed by script at build time) at 1.06 GHz.

![Routed layout of run route-8: SRAM macros grey, logic blue, flip-flops orange, buffers green, M7 supply straps red (VDD) and blue (VSS)](runs/route-8-layout.png)

The specification is in `doc/spec.rst`, the ports and registers in `doc/interface.rst`, the integration notes in `doc/integration.rst` and the review of the plan in `doc/design_review.rst`.

## Targets and results

Every figure comes from run route-8 (`runs/route-8.rst`): `make signoff` on a clean checkout of commit 8480aa7 with an empty build folder and the ECO script of commit 8e3a38a, then `signoff run --record` on its results (see Status). SRAM timing, power and IR drop rest on the macros' typical-only Liberty, derated by 10%, so every figure that touches an SRAM is an estimate.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Throughput | 70 frames/s or more (252,380 cycles a row pair) | 243,272 cycles a row pair, 72.6 frames/s | `signoff run` (bench run `test=workload`) |
| Function | every output word equals the reference model's | 16 of 16 bench items pass; gate-level simulation of the synthesized and final netlists passes, 24 of 24 | `signoff run` |
| RTL against the final netlist | equal | 68 of 68 outputs and 7,687 of 7,697 registers proved, the other 10 equal in 64 random runs of 20,000 cycles | `signoff run` |
| Mutants | 26 of 30, and 14 of 20 in control logic | 30 of 30, and 18 of 20 in control logic (2 survivors, see Status) | `signoff run` |
| Coverage | 90% of lines and branches | 100% and 100% | `signoff run` |
| Cells | about 50,000, ceiling 100,000 | 58,822 synthesized, 65,041 placed | `signoff run` |
| Outline | 1.2:1 at 52% starting utilization, fixed at RTL freeze | 259.146 by 216.0 um (55,975.5 um2), 1.1998:1, 51.90% | `signoff run` (goal), `make check-outline` |
| SLVT share | 28% of instances or less | 13.62% (8,856 of 65,041) | `make check-slvt-share` |
| Control outputs after reset (four-state) | never unknown | 0 unknown samples in 1,021 cycles | `make check-four-state` |
| Global route overflow | none | 0 | flow |
| Router violations | none | 0 after the ECO's route (pass 12); sign-off's rule check 0 | flow, `signoff run` |
| Setup, routed, SS | not negative | +11.6 ps | `signoff run` |
| Hold, routed | not negative at SS and FF | +16.9 ps at SS, +6.1 ps at FF | `signoff run` |
| Slew | 320 ps at most | 1 pin at 328.6 ps at SS (open) | `signoff run` |
| Clock slew | 60 ps at most | 84.7 ps at TT on 22 pins of one leaf net (open) | `signoff run` |
| Skew at port registers, core_clk | 47.2 ps at most | 59.1 ps at SS, on the register that ends scan chain 0 (open) | `signoff run` |
| Static IR drop | 2.5% per rail | VDD 1.38% (9.67 mV), VSS 1.33% (9.30 mV) | `signoff run`, estimate |
| Power, sustained workload | reported | 87.9 mW, 60.8 mW of it in the SRAMs | `signoff run`, estimate |
| DRC | clean | 0 violations on the 115 windows that the command samples | `signoff run` |
| LVS (metal and vias traced to the cells' pins; the kit has no deck) | clean | pass | `signoff run` |
| No M8, M9, V7 or V8 in the GDS | no shape | 0 shapes | `make check-gds-layers` |
| Scan shift through every chain of the final netlist | every bit at each `scan_out` | 8 of 8 chains, 7,547 flops | `make check-scan-shift` |
| Hand-off views | same ports, nothing above M7 | pass | `make check-views` in `make handoff` |

## Status

The design is not signed off. Run route-8 ended with 26 of sign-off's checks passing and three items open, each listed in `signoff/pending` with its figure and cause:

* Clock slew: 84.7 ps at TT against 60 ps on the 22 pins of one leaf net of the MAC array's operand clock. The wire of that leaf net makes the slew; the ECO does not (96.8 ps at SS before it, 83.4 ps after).
* Skew at the port registers of `core_clk`: 59.1 ps at SS against 47.2 ps, on `u_mac_array.weight_stage[50]`, which ends scan chain 0 and so counts as the register of `scan_out[0]`. Its gated clock arrives late.
* Slew: one pin at 328.6 ps at SS against 320 ps, on a net from a staging register of the MAC array that the ECO's slew repair, with no margin, left.

Setup and hold pass at every corner in both modes, the static drop passes with margin on both rails, and the rule check, LVS, DRC on the sampled windows and the comparison of the final netlist with the RTL pass. The first sign-off run of route-8 failed its record check as well, because `runs/signoff.csv` still held run route-4's figures (151 mW). `signoff run --record` on the same results, from commit 308eff3 with the pending rows of route-8, renewed it and ended SIGNOFF OPEN with 26 checks passed and clocks and electrical open (`runs/route-8-record.txt`).

Run route-8 is not a clean run of one commit. It started on a clean checkout of commit 8480aa7 with an empty build folder, and the ECO script of commit 8e3a38a was checked out over it before the ECO stage began. No earlier stage reads that file. After sign-off the checkout was moved to commit 308eff3, which redid only the layout picture and the known-risk report. The runs that decided the closure work are recorded in `runs/` (route-5 to route-8). Release 1.0 has not been made: the release needs one clean run of one commit, and nothing open.

Other weaknesses:

* The ECO routes every signal net again after its repair, because partial routes stopped with DRT-1231 twice. That costs half an hour, and the new wires moved hold at FF from the repair's 10 ps margin to +0.5 ps in run route-6 and +9.3 ps in run route-8 (the ECO's own figures), so that margin is thin.
* The flow's own final timing report reads hold at FF 6.6 ps worse than sign-off in run route-8 (-0.5 against +6.1 ps), where the ECO's report agrees with sign-off within 3.2 ps. The cause has not been found.
* Two mutants survive: `u_mac_array.stage_valid` stuck at 1 only keeps a clock gate open, and bit 8 of the `corr_pixels_done` increment inverted cancels over every pair of pixels. The bench sees only the ports and may not reach inside the design, so it cannot tell either apart, and neither has a formal proof (`tb/README.rst`).
* Ten register compare points of the RTL comparison (`u_sequencer.corr_pixels` among them) rest on random simulation, not on a proof.
* The bench runs at 32 lanes only.

CI (`bash .ci/run`) runs the model tests, the own checks' self tests, the four-state check, sign-off's lock, design, bench, coverage and mutants checks, the flow through placement with its floorplan, scan and constraint checks, the early sign-off of the placed database, the outline check and the SLVT share of the synthesized netlist. Its last run, from a clean clone of commit f7ffad7 with an empty HOME, passed all 9 steps in 8 min 2 s. Coverage in the sign-off run of route-8: 100% of lines and branches, with one exclusion in `signoff/coverage.toml`. The later commits change only the documents and the records.

## Hand-off views

`make handoff HANDOFF_RUN=NAME` packs the views of the final database into `build/handoff/`: the GDS, the seven-metal technology LEF and the block's LEF abstract, Liberty timing models at SS and FF (each written with its corner alone), the netlist with and without supply pins, SPEF at SS and FF, the SDC of both modes, and the IR report with the drop maps and the feed points. It fails unless sign-off judged exactly that database, GDS and SDC, and it checks the views against each other before it writes the MANIFEST. `doc/integration.rst` tells an integrator how to place, feed, clock, time and test the block.

The views of run route-8 were packed from commit 308eff3 and its views check passed. The views are not committed.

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
| Hand-off views | same ports in LEF, Liberty and netlists; nothing above M7 in LEF and GDS | `make check-views` | views with a missing port and an M8 shape |

## Tools

The build uses the tools installed on the design machine: `signoff` (the project's sign-off command, required), OpenROAD-flow-scripts in `$FLOW_HOME` (synthesis only), OpenROAD, Yosys with its built-in slang front end, Verilator, Icarus Verilog, KLayout with its Python module (`$PYTHON_EXE`), and Python 3 with NumPy and pytest. `.ci/run` installs the Debian packages that are not part of the machine image.

## Use

| Command | What it does |
|---|---|
| `make model-test` | Reference model tests (pytest) |
| `make cases` | Regenerate `tests/cases/` from the model |
| `make bench` | Sign-off lock, design and bench checks on the RTL |
| `make place` | Synthesis, floorplan, power grid, scan swap and placement under `build/flow/` |
| `make route` | Clock tree, routing, timing ECO, fill, GDS, routed timing and picture under `build/route/` |
| `make route-risks` | Slack of the known-risk paths at SS from the final database |
| `make signoff` | Everything from the checkout to GDS, then `signoff run` and every own check |
| `make handoff HANDOFF_RUN=NAME` | The hand-off views under `build/handoff/` |
| `make ci` | Everything CI runs (`.ci/run` calls it on a clean checkout) |

The test command is `bash .ci/run`. It prints one line per step and ends with `ci: N passed, N failed`.

`build/` is made by the flow and is not part of the repository. A stage reruns when the content of its inputs changes, not their dates, and a clean checkout rebuilds every result with `make signoff`.
