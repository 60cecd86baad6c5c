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
| Setup and hold after routing, SS and FF | not negative | not yet measured | open |
| Static IR drop | 2.5% per rail | not yet measured (12.8 mV, 1.8%, by hand in `flow/scripts/pdn.tcl`) | open |
| DRC, LVS, no M8, M9, V7 or V8 in the GDS | clean | not yet measured | open |


## Status

The specification, the reference model, the full-size RTL at 32 lanes, the testbench and the flow through placement are in place. The bench passes every run on the RTL, the mutants check passes, and the placed design meets setup at SS within the placement target. CI (`bash .ci/run`, last run on commit 9eba53d) runs the model tests, the own checks' self tests, the four-state check, sign-off's lock, design, bench and mutants checks, the flow through placement with its floorplan, scan and constraint checks, and the early sign-off of the placed database.

Open:

* Clock tree, routing, fill, GDS and the whole sign-off run. Every check that waits for them is listed in `signoff/pending`. The design is not signed off.
* One placed path misses by 0.3 ps: `u_mac_array.product_first` fans out to every lane's accumulator through five buffers. Replicated registers are merged by synthesis, so the fix needs the flow to keep them.
* Two mutants survive. `u_mac_array.stage_valid` stuck at 1 only keeps a clock gate open, and bit 8 of the `corr_pixels_done` increment inverted cancels over every pair of pixels and leaves the completion test unchanged. Both were judged equivalent by reading the RTL, not by proof, and no test was added for them.
* Coverage joins CI at RTL freeze, which has not been declared.
* The bench runs at 32 lanes only. 24 and 48 lanes were run in unit and smoke tests outside the repository's checks.
* The own scan-shift simulation has been run only on a small sample netlist. It waits for the final netlist.


## Tools

The build uses the tools installed on the design machine: `signoff` (the project's sign-off command, required), OpenROAD-flow-scripts in `$FLOW_HOME` (synthesis only), OpenROAD, Yosys with its built-in slang front end, Verilator, Icarus Verilog, KLayout with its Python module (`$PYTHON_EXE`), and Python 3 with NumPy and pytest. `.ci/run` installs the Debian packages that are not part of the machine image.

## Use

| Command | What it does |
|---|---|
| `make model-test` | Reference model tests (pytest) |
| `make cases` | Regenerate `tests/cases/` from the model |
| `make bench` | Sign-off lock, design and bench checks on the RTL |
| `make -f flow/flow.mk flow-place` | Synthesis, floorplan, power grid, scan swap and placement under `build/flow/` |
| `make ci` | Everything CI runs (`.ci/run` calls it on a clean checkout) |

The test command is `bash .ci/run`. It prints one line per step and ends with `ci: N passed, N failed`.

`build/` is made by the flow and is not part of the repository. A clean checkout rebuilds every result with `make`.
