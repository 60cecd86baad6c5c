# Abeam-DUE

Abeam-DUE is the stereo depth-refinement engine of an XR headset SoC. For a tile of two rows by up to 128 pixels it builds a four-level correlation pyramid from left and right INT8 features, then refines each pixel's disparity over eight iterations of a GRU-style update cell on a 32-lane INT8 MAC array. It is one flat block, `abeam_due`, with 23 SRAM macros, implemented on ASAP7 with a seven-metal stack (M8, M9, V7, V8, V9 and Pad removed by script at build time) at 1.06 GHz.

![Routed layout of release 1.1, run route-12: SRAM macros grey, logic blue, flip-flops orange, buffers green, M7 supply straps red (VDD) and blue (VSS), the cells of ECO 1 magenta at the east edge](runs/route-12-eco1-layout.png)

The specification is in `doc/spec.rst`, the ports and registers in `doc/interface.rst`, the integration notes in `doc/integration.rst` and the review of the plan in `doc/design_review.rst`.

## Release 1.1

Release 1.1 is release 1.0 with ECO 1: a disparity word at 1023 (63.9375, the top of the search range) carries confidence 0, and `disp_data[21:16]` read 0 on such a word and 1 on every other (`doc/interface.rst`, section Changes in release 1.1). The change was made as an ECO on release 1.0's final routed database. The frozen RTL, bench and cases stay as released and are held equal to 1.0 by `signoff lock`. The RTL, model, bench and case changes are the patch `eco/eco1.patch`, which `make eco-src` applies to a copy in `build/eco1/src`. The ECO stage (`eco/`) synthesizes the patched RTL again, takes the fan-in cones of the changed registers and of the six confidence bits into the routed database, removes the frozen cones and the ties of those bits, places the new cells in sites that fill had taken (no kept cell moves), routes the changed nets, repairs what the change broke, fills and writes the GDS. It has its own sign-off configuration, `signoff/abeam_due_eco1.toml`, with the same locked limits, a `[frozen]` table and its own goals. The new register joins scan chain 6.

Release 1.1 is signed off, from run route-12 (`runs/route-12.rst`). A clean `make signoff` of commit 2015dae with an empty build folder rebuilt release 1.0 from its frozen RTL and scripts and signed it off (`SIGNOFF PASS abeam_due: 29 passed`), but its ECO stage stopped with DRT-1231 in the detailed route, so that run did not sign off the ECO. Commit e5d5475 made the ECO's route take the kept net of such a pin again. It changes only `eco/`, records and documents, which no frozen stage reads, and `make eco` then ran the ECO stages again on the same build from a checkout of e5d5475. `signoff run --release` on both configurations from that checkout ended `SIGNOFF PASS abeam_due_eco1: 30 passed` and `SIGNOFF PASS abeam_due: 29 passed` (`runs/route-12-signoff.txt`). Release 1.1 therefore rests on one clean build of the frozen design and an ECO stage run again from a later commit, not on one `make signoff` of one commit. Both pending lists are empty.

## Targets and results

Every figure comes from run route-12 (`runs/route-12.rst`): the ECO's results for release 1.1, and the frozen design's for release 1.0 where a row says so. SRAM timing, power and IR drop rest on the macros' typical-only Liberty, derated by 10%, so every figure that touches an SRAM is an estimate.

| Target | Specification | Release 1.1 (ECO 1) | Release 1.0 rebuilt | Source |
|---|---|---|---|---|
| Throughput | 70 frames/s or more (252,380 cycles a row pair) | 243,272 cycles a row pair, 72.6 frames/s | the same | `signoff run` (bench run `test=workload`) |
| Function | every output word equals the reference model's | 16 of 16 bench items; gate-level simulation 24 of 24 | 16 of 16; 24 of 24 | `signoff run` |
| RTL against the final netlist | equal | 68 of 68 outputs and 7,688 of 7,698 registers proved, the rest on 64 random runs | 68 of 68 outputs, 7,687 of 7,697 registers proved, the rest on 64 random runs | `signoff run` |
| Resynthesized against the final netlist | equal | pass (6 of 6 items) | \ | `signoff run` (equiv) |
| Mutants | 26 of 30, and 14 of 20 in control logic | 30 of 30, and 18 of 20 in control logic; the same two survivors as release 1.0 | 30 of 30, 18 of 20 | `signoff run` |
| Coverage | 90% of lines and branches | 100% and 100% | 100% and 100% | `signoff run` |
| Cells | about 50,000, ceiling 100,000 | 59,590 synthesized, 65,024 placed | 58,822 synthesized, 65,013 placed | `signoff run` |
| ECO: cells moved, added, removed, nets routed again | 0 moved; at most 76 added, 412 rerouted (goals) | 0 moved, 59 added, 48 removed, 219 nets routed again | \ | `signoff run` (frozen) |
| Outline | 1.2:1 at 52% starting utilization, fixed at RTL freeze | 259.146 by 216.0 um, as 1.0 (frozen check) | 1.1998:1, 51.90% | `signoff run`, `make check-outline` |
| SLVT share | 28% of instances or less | 13.65% (8,876 of 65,024) | 13.63% (8,859 of 65,013) | `make check-slvt-share` |
| Control outputs after reset (four-state) | never unknown | 0 unknown samples in 1,021 cycles (patched RTL) | 0 unknown samples in 1,021 cycles | `make check-four-state` |
| Router violations | none | 1 left by the router (a short between net11155 and clknet_leaf_109_core_clk_regs on M4); sign-off's rule check and short trace 0 | 0 | flow, `signoff run` |
| Setup, routed, SS | not negative | +15.1 ps | +15.1 ps | `signoff run` |
| Hold, routed | not negative at SS and FF | +19.9 ps at SS, +9.7 ps at FF | +20.2 ps at SS, +9.7 ps at FF | `signoff run` |
| Slew | 320 ps at most | 304.9 ps at SS | 304.9 ps at SS | `signoff run` |
| Clock slew | 60 ps at most | 45.6 ps at TT | 45.6 ps at TT | `signoff run` |
| Skew at port registers, core_clk | 47.2 ps at most | 14.2 ps at SS, 15.8 at TT, 16.8 at FF | 14.3 ps at SS, 15.8 at TT, 16.8 at FF | `signoff run` |
| Static IR drop | 2.5% per rail | VDD 1.38%, VSS 1.32% | VDD 1.38%, VSS 1.32% | `signoff run`, estimate |
| Power, sustained workload | reported | 87.8 mW | 87.8 mW | `signoff run`, estimate |
| DRC | clean | 0 | 0 | `signoff run` |
| LVS (metal and vias traced to the cells' pins; the kit has no deck) | clean | pass | pass | `signoff run` |
| No M8, M9, V7 or V8 in the GDS | no shape | 0 shapes | 0 shapes | `make check-gds-layers` |
| Scan shift through every chain of the final netlist | every bit at each `scan_out` | 8 of 8 chains, 7,548 flops (chain 6 now 1,069) | 8 of 8 chains, 7,547 flops | `make check-scan-shift` |
| Hand-off views | same ports, nothing above M7, pins as 1.0 | pass: 275 pins with the shapes of the frozen abstract | \ | `make check-views` in `make handoff` |

## Release 1.0

Release 1.0 is signed off. It comes from run route-11 (`runs/route-11.rst`): `make signoff` on a clean checkout of commit 8de9e17 with an empty build folder, then `make route-risks` and `make handoff HANDOFF_RUN=route-11` on the same results. That sign-off run passed every check except the two rows of `signoff/pending`, under which nothing failed any more. Commit 1443193 removed them. Between the two commits only the pending list, the run records, the formal proofs (`formal/`) and the bench notes (`tb/README.rst`) changed, none of which the flow reads. `signoff run signoff/abeam_due.toml --release` then ran on the same build from a checkout of commit 1443193 and ended `SIGNOFF PASS abeam_due: 29 passed` (`runs/route-11-signoff.txt`). `signoff/pending` was then empty. The repository carries no tag for it.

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

* Global routing is not repeatable from run to run: with the same placed and clocked database and 12 threads, setup before the global route's repair read -78.0, -76.1, -56.4 and -76.1 ps in routes 9, 10, 11 and 12. A rebuild of the same commit therefore gives other figures from the global route on.
* The ECO's detailed route can stop with DRT-1231 on a kept pin beside the new cells. It did so in route-12 (the scan-enable pin of `u_sequencer.output_word[8]`), though not on route-11's database in trial eco1-1. The stage now routes that pin's net again and retries, up to three times, so the count of nets routed again depends on where the router stops.
* An incremental global route can leave a changed net without guides (`_003238_` in both ECO runs). The stage then routes the whole design globally for that net. The cause inside the global router was not found.
* The ECO's repair step (buffering after the patch) has not run in a full run, because the patched database met its margins both times.
* The ECO's registers are matched to the frozen ones by name without the type suffix that synthesis appends, and the changed endpoints are listed in `eco/eco1.mk` by hand, not found by comparing the netlists.
* A second timing-ECO round of the frozen flow runs its detailed route in the same OpenROAD session, which went wrong twice in trials. Routes 11 and 12 needed one round.
* Ten register compare points of the RTL comparison (`u_sequencer.corr_pixels` among them) rest on random simulation, not on a proof.
* The bench runs at 32 lanes only.
* The worst clock pin is `u_sequencer.capture_pixel[1]`, which hangs directly on an upper tree net 102 um from its buffer (45.6 ps at TT in route-12, 14 ps below the limit).

CI (`bash .ci/run`) runs the model tests, the own checks' self tests, the four-state check, sign-off's lock, design, bench, coverage and mutants checks of both `abeam_due` and `abeam_due_eco1` (the latter on the patched copy), the flow through placement with its floorplan, scan and constraint checks, the early sign-off of the placed database, the outline check and the SLVT share of the synthesized netlist. Its last run, from a clean clone of commit d2f4652 with an empty HOME, passed all 10 steps in 12 min 50 s (`runs/runs.csv`, row ci-9). The later commits change the ECO's route procedure, documents and run records, and CI reads none of the route procedure.

## Hand-off views

`make handoff HANDOFF_RUN=NAME` packs the views of release 1.1, from the ECO's final database, into `build/handoff/`: the GDS, the seven-metal technology LEF and the block's LEF abstract, Liberty timing models at SS and FF (each written with its corner alone), the netlist with and without supply pins, SPEF at SS and FF, the SDC of both modes, and the IR report with the drop maps and the feed points. It fails unless sign-off judged exactly that database, GDS and SDC, and it checks the views against each other, and the abstract's pins against an abstract of the frozen database, shape for shape, before it writes the MANIFEST. `make handoff HANDOFF_DESIGN=frozen` packs release 1.0's views into `build/handoff_frozen/`. `doc/integration.rst` tells an integrator how to place, feed, clock, time and test the block.

The views of release 1.1 were packed by `make handoff HANDOFF_RUN=route-12` from the ECO's results of run route-12 at commit e5d5475, and their views check passed, with 275 pins of the same shapes as the frozen design's abstract. The views of release 1.0 were packed from run route-11 at commit 8de9e17. The views are not committed.

## Own checks

These scripts cover the targets that `signoff` does not measure. Each has a target that runs it on a bad input, where it must fail. `make checks-selftest` runs those of the first five and of the views check, `make signoff` runs the via count's, and CI runs the floorplan check's. `make signoff` runs every check on the final results of both designs (`make eco-checks` runs scan shift, four-state on the patched RTL, GDS layers and SLVT share for the ECO), and `make handoff` runs the views check.

| Check | Target | Command | Bad input |
|---|---|---|---|
| Scan shift through every chain of the final netlist (Icarus) | every bit of a random pattern at each `scan_out` | `make check-scan-shift` | a chain with a skipped flop, and a stale tie on `scan_out[0]` |
| Four-state simulation of the RTL after reset (Icarus) | no control output unknown | `make check-four-state` | an unreset `feat_ready` flop |
| SLVT share | at most 28% of instances | `make check-slvt-share` | a netlist with too many SLVT cells |
| Outline and starting utilization | 1.2:1 and 52% | `make check-outline` | a square die |
| GDS layers | no shape on M8, M9, V7 or V8 | `make check-gds-layers` | a GDS with an M8 shape |
| Vias of the DEF in the GDS | every via streamed | part of `make route-gds` | a GDS streamed from another folder |
| Floorplan and scan settings of the placed design | macros, pin sides, chains, layers, outline | `make -f flow/flow.mk flow-check` | a flipped pyramid bank |
| Hand-off views | same ports in LEF, Liberty and netlists; nothing above M7 in LEF and GDS; an ECO's pins as the frozen design's | `make check-views` | views with a missing port and an M8 shape, and a frozen abstract with one pin moved |
| Nets of the ECO against the frozen design | added, removed, new connections, new wires only (reported, no bound) | part of `make eco` (`eco/rerouted.py`) | not applicable: a report, not a pass or fail |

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
| `make eco` | ECO 1 on the frozen design's final database, to GDS, timing and picture under `build/eco1/` |
| `make signoff` | Everything from the checkout to GDS, ECO 1 included, then `signoff run` on both designs and every own check |
| `make handoff HANDOFF_RUN=NAME` | The hand-off views of release 1.1 under `build/handoff/` |
| `make ci` | Everything CI runs (`.ci/run` calls it on a clean checkout) |

The test command is `bash .ci/run`. It prints one line per step and ends with `ci: N passed, N failed`.

`build/` is made by the flow and is not part of the repository. A stage reruns when the content of its inputs changes, not their dates, and a clean checkout rebuilds every result with `make signoff`.
