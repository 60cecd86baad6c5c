# Abeam-DUE

Abeam-DUE is the stereo depth-refinement engine of an XR headset SoC. For a tile of two rows by up to 128 pixels it builds a four-level correlation pyramid from left and right INT8 features, then refines each pixel's disparity over eight iterations of a GRU-style update cell on a 32-lane INT8 MAC array. It is one flat block, `abeam_due`, with 23 SRAM macros, implemented on ASAP7 with a seven-metal stack (M8, M9, V7 and V8 removed by script at build time) at 1.06 GHz.

![Routed layout, run route-4](runs/route-4-layout.png)

The specification is in `doc/spec.rst`, the ports and registers in `doc/interface.rst`, and the review of the plan in `doc/design_review.rst`.

## Targets and results

RTL figures come from commit fe00884. Layout figures come from run route-4 (`runs/route-4.rst`): `make signoff` on a clean checkout of commit 9191205 to the routed database, then on commit fd402f9 (timing ECO off) to GDS and `signoff run`. SRAM timing, power and IR drop rest on the macros' typical-only Liberty, derated by 10%, so every figure that touches an SRAM is an estimate.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Throughput | 70 frames/s or more (252,380 cycles a row pair) | 243,272 cycles a row pair, 72.6 frames/s | `signoff run`, run route-4 (bench run `test=workload`) |
| Function | every output word equals the reference model's | 16 of 16 bench items pass; gate-level simulation of the final netlist passes | run route-4 |
| Mutants | 26 of 30, and 14 of 20 in control logic | pass, 2 survivors (see Status) | run route-4 |
| Cells | about 50,000, ceiling 100,000 | 59,500 synthesized, 67,412 placed | run route-4 |
| Outline | 1.2:1 at 52% starting utilization | 259.1 by 216.0 um, 1.1998:1, 51.98% | `make check-outline`, run route-4 |
| SLVT share | 28% of instances or less | 10.53% (7,098 of 67,412) | `make check-slvt-share`, run route-4 |
| Control outputs after reset (four-state) | never unknown | 0 unknown samples in 1,021 cycles | `make check-four-state`, run route-4 |
| Global route overflow | none | 0 | run route-4 |
| Router violations | none | 0, after pass 9 | run route-4 |
| Setup, routed, SS | not negative | -2.2 ps on 1 endpoint (sign-off); +5.6 ps in the flow's own report | run route-4 |
| Hold, routed | not negative | -13.9 ps at SS (5 endpoints), -16.9 ps at FF (150 endpoints) | run route-4 |
| Slew | 320 ps at most | 55 pins over at SS, worst 358 ps | run route-4 |
| Static IR drop | 2.5% per rail | VDD 7.20% (50.4 mV), VSS 4.33% | run route-4, estimate |
| Power, sustained workload | reported | 151 mW, 123 mW of it in the SRAMs | run route-4, estimate |
| DRC | clean | 0 violations on the 115 windows that the command samples | run route-4 |
| LVS (metal and vias traced to the cells' pins; the kit has no deck) | clean | pass | run route-4 |
| No M8, M9, V7 or V8 in the GDS | no shape | 0 shapes | `make check-gds-layers`, run route-4 |
| Scan shift through every chain of the final netlist | every bit at each `scan_out` | 8 of 8 chains, 7,549 flops | `make check-scan-shift`, run route-4 |
| Coverage | 90% of lines and branches | 100% and 100% | run route-4; CI run on ae01089 |


## Status

The design is not signed off. RTL freeze: the RTL is frozen at commit fe00884, and from there on an RTL change needs a reason from a report, a review or a failing test, written in its commit message.

Run route-4 took a clean checkout through the clock tree, global route with no overflow, detailed route to 0 violations, fill, the final database, the GDS, routed timing, `signoff run` in both modes at every check, and the own checks. The timing ECO on the routed database stopped in the detailed router with DRT-1231 and is turned off (`flow/scripts/eco.tcl`), so the routed database goes to GDS unrepaired. The first `signoff run` ended SIGNOFF FAIL only on pending rows that had nothing left under them. Those rows are removed, and the misses that remain are in `signoff/pending` with their figures. A second `signoff run` with `--record`, on commit 3ecdcc0 and the same results, ended SIGNOFF OPEN: 23 checks pass, and rtl, routing, ir, slack and electrical are open on their pending rows (`runs/route-4-signoff.txt`). It wrote `runs/signoff.csv`, which later runs compare against.

Open:

* Timing: hold misses at SS and FF and one setup miss of 2.2 ps at SS, and 55 pins over the slew limit. The timing ECO, which repairs them, stops with DRT-1231 (no access point for a flop's scan-enable pin) in its detailed route. The cause has not been found.
* IR drop: 7.20% on VDD and 4.33% on VSS, against 2.5%. The grid needs more straps to the SRAM supply pins.
* Output ports: 24 meet logic with no buffer between.
* The RTL comparison of the final netlist: 6 outputs and 377 registers differ, with unpaired registers on both sides. Not analysed yet. The six outputs are `disp_data[16]` to `disp_data[21]`, tied to 1 in the netlist, where the RTL holds unreset registers that are always loaded with 1.
* The sign-off rule check of the routing stops with DRT-0233, since the derived seven-metal technology keeps the V9 and Pad layers with no via. The router itself reports 0 violations.
* `make signoff` has not yet run end to end on one commit with the ECO off: run route-4 ran to the routed database on 9191205 and went on from there on fd402f9. The stages before the ECO do not read the files changed in between.
* Two mutants survive. `u_mac_array.stage_valid` stuck at 1 only keeps a clock gate open, and bit 8 of the `corr_pixels_done` increment inverted cancels over every pair of pixels. Neither changes any output in a cycle-by-cycle comparison of all 12 bench runs (`tb/README.rst`), which is not a proof.
* The bench runs at 32 lanes only.

CI (`bash .ci/run`) runs the model tests, the own checks' self tests, the four-state check, sign-off's lock, design, bench, coverage and mutants checks, the flow through placement with its floorplan, scan and constraint checks, the early sign-off of the placed database, the outline check and the SLVT share of the synthesized netlist. Its last run, from a clean clone of commit ae01089 with an empty HOME, passed all 8 steps in 26 minutes. Coverage in that run: 100% of lines and branches, with one exclusion in `signoff/coverage.toml`. The later commits change only the README and the records.

## Own checks

These scripts cover the targets that `signoff` does not measure. Each has a target that runs it on a bad input, where it must fail, and `make checks-selftest` runs them. `make signoff` runs every one on the final results.

| Check | Target | Command | Bad input |
|---|---|---|---|
| Scan shift through every chain of the final netlist (Icarus) | every bit of a random pattern at each `scan_out` | `make check-scan-shift` | a chain with a skipped flop, and a stale tie on `scan_out[0]` |
| Four-state simulation of the RTL after reset (Icarus) | no control output unknown | `make check-four-state` | an unreset `feat_ready` flop |
| SLVT share | at most 28% of instances | `make check-slvt-share` | a netlist with too many SLVT cells |
| Outline and starting utilization | 1.2:1 and 52% | `make check-outline` | a square die |
| GDS layers | no shape on M8, M9, V7 or V8 | `make check-gds-layers` | a GDS with an M8 shape |
| Floorplan and scan settings of the placed design | macros, pin sides, chains, layers | `make -f flow/flow.mk flow-check` | a flipped pyramid bank |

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
| `make signoff` | Everything from the checkout to GDS, then `signoff run` and every own check |
| `make handoff` | The hand-off views under `build/handoff/` |
| `make ci` | Everything CI runs (`.ci/run` calls it on a clean checkout) |

The test command is `bash .ci/run`. It prints one line per step and ends with `ci: N passed, N failed`.

`build/` is made by the flow and is not part of the repository. A stage reruns when the content of its inputs changes, not their dates, and a clean checkout rebuilds every result with `make signoff`.
