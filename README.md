# Abeam-DUE

Abeam-DUE is the stereo depth-refinement engine of an XR headset SoC. For a tile of two rows by up to 128 pixels it builds a four-level correlation pyramid from left and right INT8 features, then refines each pixel's disparity over eight iterations of a GRU-style update cell on a 32-lane INT8 MAC array. It is one flat block, `abeam_due`, with 23 SRAM macros, implemented on ASAP7 with a seven-metal stack (M8, M9, V7 and V8 removed by script at build time) at 1.06 GHz.

![Placed layout, run place-4](runs/place-4-layout.png)

The specification is in `doc/spec.rst`, the ports and registers in `doc/interface.rst`, and the review of the plan in `doc/design_review.rst`.

## Targets and results

Figures come from commit fe00884 (RTL) unless the source column says otherwise. SRAM timing rests on the macros' typical-only Liberty, derated by 10%, so every timing figure is an estimate until routed sign-off.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Throughput | 70 frames/s or more (252,380 cycles a row pair) | 243,270 cycles a row pair, 72.6 frames/s | `signoff run --only design,bench,mutants` (bench run `test=workload`) |
| Function | every output word equals the reference model's | 10 of 10 bench runs pass, 14.0 to 19.6 s of simulation | same run |
| Mutants | 26 of 30, and 14 of 20 in control logic | pass, 2 survivors (see Status) | same run |
| Cells | about 50,000, ceiling 100,000 | 58,733 synthesized at 32 lanes, 71,393 at 48 | `runs/lane-count.rst` (RTL 1a1f686) |
| Setup at placement, SS with OCV, uncertainty and scan | WNS -47 ps or better | WNS -0.3 ps, TNS -0.3 ps | `runs/place-first.rst`, run place-4 |
| Hold at placement | not negative | +4.5 ps with ideal clocks | run place-4 |
| Global route overflow | none | 0 | run place-4 |
| Outline | 1.2:1 at 52% starting utilization | 259.1 by 216.0 um, 52.0% | run place-4 |
| SLVT share | 28% of instances or less | 11.5% of placed cells (run place-3), 18.6% of the synthesized netlist | `runs/place-first.rst`, `make check-slvt-share` |
| Control outputs after reset (four-state) | never unknown | 0 unknown samples in 1,021 cycles | `make check-four-state` |
| Early sign-off of the placed database | lock, sdc, constrained, exceptions, taps | SIGNOFF PARTIAL, all five pass | `make flow-early`, run place-4 |
| Setup and hold at global route, SS and FF | not negative | setup -25.2 ps, TNS -192.8 ps at SS, hold +4.7 ps at FF | `runs/route-3.rst` |
| Router violations | none | 14, at abutted macros | `runs/route-3.rst` |
| Coverage | 90% of lines and branches | 100% and 100% | CI run on 60d4977 |
| Static IR drop | 2.5% per rail | not yet measured (12.8 mV, 1.8%, by hand in `flow/scripts/pdn.tcl`) | open |
| DRC, LVS, no M8, M9, V7 or V8 in the GDS | clean | not yet measured | open |


## Status

The design is not signed off. RTL freeze: the RTL is frozen at commit fe00884, and from there on an RTL change needs a reason from a report, a review or a failing test, written in its commit message.

The first full run from a clean checkout (`make signoff`, `runs/route-3.rst`, commit 62f1a7b) went through the clock tree, global route with no overflow, and 64 passes of detailed routing, which left 14 violations. Fill then stopped (DPL-0050) before the database was written, so no routed database, GDS or sign-off run of the layout exists yet. Global route gave setup -25.2 ps, TNS -192.8 ps at SS and hold +4.7 ps at FF. Every check that waits for the layout is listed in `signoff/pending`.

Open:

* Routing: the 14 violations are M4 spacing between the lowest pin of each stacked SRAM and the macro abutting it below. The floorplan needs a gap between stacked macros. This has not been made.
* ECO, GDS, routed timing at SS and FF, the scan shift on the final netlist, and the whole sign-off run have not run. Fill, the thread count and the saved routes were fixed after the failure (commits e1aa874 and 60d4977), and that fix has been tried only on the global-route database.
* Two mutants survive. `u_mac_array.stage_valid` stuck at 1 only keeps a clock gate open, and bit 8 of the `corr_pixels_done` increment inverted cancels over every pair of pixels. Neither changes any output in a cycle-by-cycle comparison of all 12 bench runs (`tb/README.rst`), which is not a proof.
* The bench runs at 32 lanes only.

CI (`bash .ci/run`) runs the model tests, the own checks' self tests, the four-state check, sign-off's lock, design, bench, coverage and mutants checks, the flow through placement with its floorplan, scan and constraint checks, the early sign-off of the placed database, the outline check and the SLVT share of the synthesized netlist. Its last run, from a clean clone of commit 60d4977 with an empty HOME, passed all 8 steps in 68 minutes on a loaded machine. Coverage in that run: 100% of lines and branches, with one exclusion in `signoff/coverage.toml`.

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
