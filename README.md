# Abeam-DUE

Abeam-DUE is the stereo depth-refinement engine of an XR headset SoC. For a tile of two rows by up to 128 pixels it builds a four-level correlation pyramid from left and right INT8 features, then refines each pixel's disparity over eight iterations of a GRU-style update cell on a 32-lane INT8 MAC array. It is one flat block, `abeam_due`, with 23 SRAM macros, implemented on ASAP7 with a seven-metal stack (M8, M9, V7, V8, V9 and Pad removed by script at build time) at 1.06 GHz.

![Routed layout of run route-11: SRAM macros grey, logic blue, flip-flops orange, buffers green, M7 supply straps red (VDD) and blue (VSS)](runs/route-11-layout.png)

The specification is in `doc/spec.rst`, the ports and registers in `doc/interface.rst`, the integration notes in `doc/integration.rst` and the review of the plan in `doc/design_review.rst`.

## Release 1.0

Release 1.0 is signed off. It comes from run route-11 (`runs/route-11.rst`): `make signoff` on a clean checkout of commit 8de9e17 with an empty build folder, then `make route-risks` and `make handoff HANDOFF_RUN=route-11` on the same results. That sign-off run passed every check except the two rows of `signoff/pending`, under which nothing failed any more. Commit 1443193 removed them. Between the two commits only the pending list, the run records, the formal proofs (`formal/`) and the bench notes (`tb/README.rst`) changed, none of which the flow reads. `signoff run signoff/abeam_due.toml --release` then ran on the same build from a checkout of commit 1443193 and ended `SIGNOFF PASS abeam_due: 29 passed` (`runs/route-11-signoff.txt`). The tag `v1.0` marks commit 1443193, and `signoff/pending` is empty.

## Targets and results

Every figure comes from run route-11 unless its row says otherwise. SRAM timing, power and IR drop rest on the macros' typical-only Liberty, derated by 10%, so every figure that touches an SRAM is an estimate.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Throughput | 70 frames/s or more (252,380 cycles a row pair) | 243,272 cycles a row pair, 72.6 frames/s | `signoff run` (bench run `test=workload`) |
| Function | every output word equals the reference model's | 16 of 16 bench items pass; gate-level simulation of the synthesized and final netlists passes, 24 of 24 | `signoff run` |
| RTL against the final netlist | equal | 68 of 68 outputs and 7,687 of 7,697 registers proved, the other 10 equal in 64 random runs of 20,000 cycles | `signoff run` |
| Mutants | 26 of 30, and 14 of 20 in control logic | 30 of 30, and 18 of 20 in control logic; both survivors proved equivalent (see Verification) | `signoff run`, `make formal-survivors` |
| Coverage | 90% of lines and branches | 100% and 100% | `signoff run` |
| Cells | about 50,000, ceiling 100,000 | 58,822 synthesized, 65,017 placed | `signoff run` |
| Outline | 1.2:1 at 52% starting utilization, fixed at RTL freeze | 259.146 by 216.0 um (55,975.5 um2), 1.1998:1, 51.90% | `signoff run` (goal), `make check-outline` |
| SLVT share | 28% of instances or less | 13.61% (8,852 of 65,017) | `make check-slvt-share` |
| Control outputs after reset (four-state) | never unknown | 0 unknown samples in 1,021 cycles | `make check-four-state` |
| Global route overflow | none | 0 | flow |
| Router violations | none | 0 after the ECO's route; sign-off's rule check 0 | flow, `signoff run` |
| Setup, routed, SS | not negative | +12.2 ps | `signoff run` |
| Hold, routed | not negative at SS and FF | +25.9 ps at SS, +9.2 ps at FF | `signoff run` |
| Slew | 320 ps at most | 297.5 ps at SS | `signoff run` |
| Clock slew | 60 ps at most | 48.9 ps at TT | `signoff run` |
| Skew at port registers, core_clk | 47.2 ps at most | 14.5 ps at SS, 14.5 ps at TT, 15.6 ps at FF | `signoff run` |
| Static IR drop | 2.5% per rail | VDD 1.38% (9.64 mV), VSS 1.32% (9.26 mV) | `signoff run`, estimate |
| Power, sustained workload | reported | 87.8 mW, 60.8 mW of it in the SRAMs | `signoff run`, estimate |
| DRC | clean | 0 violations on the 115 windows that the command samples | `signoff run` |
| LVS (metal and vias traced to the cells' pins; the kit has no deck) | clean | pass | `signoff run` |
| No M8, M9, V7 or V8 in the GDS | no shape | 0 shapes | `make check-gds-layers` |
| Scan shift through every chain of the final netlist | every bit at each `scan_out` | 8 of 8 chains, 7,547 flops | `make check-scan-shift` |
| Hand-off views | same ports, nothing above M7 | pass | `make check-views` in `make handoff` |

## Closure

Run route-8 had missed three items. Each was traced to its cause on route-8's own databases before any full run (`runs/tree-1.rst`):

* Clock slew: the tree builder had left leaf buffers on the far side of an SRAM column from their registers, so the leaf wire ran 31 um on M3 round the macro. The tree stage now moves every leaf buffer that lies more than 5 um outside its registers' box to their median point.
* Port skew: chain 0 ended on a gated register 59 ps late, and sign-off counts a chain's last flop as the register of its `scan_out` port. Each chain now ends on a register whose clock arrives near the mean.
* Slew: the ECO repaired slew to the limit, while sign-off reads slews 5% higher. It now repairs to 5% below the limit.

The flow's own final report now agrees with sign-off, because it sets the via resistances before extraction and reads the SPEF before the constraints. Its figures for route-11 equal sign-off's (+12.2 ps setup at SS, +9.2 ps hold at FF). Three more changes to the ECO came from runs route-9 and route-10 and the trial eco-2 (`runs/route-9.rst`, `runs/eco-2.rst`, `runs/route-10.rst`):

* The ECO routes every signal net again after its repair, and it now does so in the first route's global-route guides for every net that the repair left alone. With new global routes, route-9 lost 50 ps of setup and its second round stopped with DRT-0255.
* A net whose routed wire, not its driver, breaks the slew limit is split with a buffer at each half of its loads, because the resizer buffers on its own estimate and does not see such wires.
* The useful-skew step no longer moves a register off a gated clock. Route-10 did so and failed the RTL comparison. This fix is in commit e3ae5bf, after the release. Route-11's ECO moved no register.

`make route-clocks` reports the slew at every clock pin and the arrival of every port register against the mean, after the tree and on the final wires, so that these items are seen before sign-off.

## Verification

The two mutants that survive the mutation check leave every output port unchanged, so no bench run can catch them. `make formal-survivors` (outside CI) proves with SymbiYosys that each changed design has the same unit outputs as the original, under the assumptions listed in `tb/README.rst`: `u_mac_array.stage_valid` stuck at 1 for `mac_array`, `pooler` and `activation` (k-induction, 89 s), and bit 8 of the `corr_pixels_done` increment inverted for `sequencer` with the input stage, MAC array and pooler (6 s). Each proof fails from reset on a mutant that the bench catches. Neither proof covers scan mode, and no run checks the whole chip. These figures come from one run of the target on commit aadacc8. A second run, from a clean clone of commit 19e4f4f on 24 December at 19:05 UTC, ended with status 0 as well (101 proved in 62 s, 106 in 5 s, and every expected failure seen).

## Open weaknesses

* Global routing is not repeatable from run to run: with the same placed and clocked database and 12 threads, setup before the global route's repair read -78.0, -76.1 and -56.4 ps in routes 9, 10 and 11. A rebuild of the same commit therefore gives other figures from the global route on.
* A second ECO round runs its detailed route in the same OpenROAD session, which went wrong twice in trials. Route-11 needed one round.
* The split of wire-slowed nets ran only on a trial database and split no net in route-11, so it has not been seen through a routed result. The fix of the useful-skew step came after the release and has not been through a full run either.
* Ten register compare points of the RTL comparison (`u_sequencer.corr_pixels` among them) rest on random simulation, not on a proof.
* The bench runs at 32 lanes only.
* The worst clock pin is `u_sequencer.capture_pixel[1]`, which hangs directly on an upper tree net 102 um from its buffer: 48.9 ps at TT, 11 ps below the limit.

CI (`bash .ci/run`) runs the model tests, the own checks' self tests, the four-state check, sign-off's lock, design, bench, coverage and mutants checks, the flow through placement with its floorplan, scan and constraint checks, the early sign-off of the placed database, the outline check and the SLVT share of the synthesized netlist. Its last run, from a clean clone of commit 0bde750 with an empty HOME, passed all 9 steps in 9 min 6 s (`runs/runs.csv`, row ci-8). The later commits change only the README and the run table.

## Hand-off views

`make handoff HANDOFF_RUN=NAME` packs the views of the final database into `build/handoff/`: the GDS, the seven-metal technology LEF and the block's LEF abstract, Liberty timing models at SS and FF (each written with its corner alone), the netlist with and without supply pins, SPEF at SS and FF, the SDC of both modes, and the IR report with the drop maps and the feed points. It fails unless sign-off judged exactly that database, GDS and SDC, and it checks the views against each other before it writes the MANIFEST. `doc/integration.rst` tells an integrator how to place, feed, clock, time and test the block.

The views of release 1.0 were packed from the results of run route-11 at commit 8de9e17, and their views check passed. The views are not committed.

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
