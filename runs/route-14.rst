Run route-14: release run of 1.2
================================

Run route-14 is the release run of 1.2: ``make signoff SIGNOFF_FLAGS=--record`` on a clean clone of commit f531083 with an empty build folder, started at 06:25 UTC on 25 December. Placement used 8 threads, the tree stage one and the later stages 12. Beside it ran the baseline run route-13 and, for ten minutes, CI.

At 08:00 the second ECO round was killed when the machine ran out of memory (``Out of memory: Killed process 14812 (openroad.bin) ... anon-rss:17762860kB``), and make stopped with error 137. A make of route-13's build folder that had survived the stop of route-13's second attempt had started a second copy of route-13's ECO beside its third attempt, and three ECO sessions of about 17 GB each did not fit in 48 GB. Route-13 was stopped. The second round was then run again from its input database (``eco_round_1.odb``, written by the first round and untouched by the killed session) with the same command and the scripts of the same commit, and ``make signoff SIGNOFF_FLAGS=--record`` of the same checkout went on from the ECO's result. Every stage thus ran from commit f531083, but the run is a clean run with one resumed stage, not one uninterrupted ``make signoff``.

Stages
------

=============================================== ============ ============ ============== ==============
Stage (flow's own figures)                      Setup SS     TNS SS       Hold SS / FF   Hold buffers
=============================================== ============ ============ ============== ==============
Clock tree, after repair                        -0.2 ps      -0.2 ps      +19.0 / +9.6   1,552
Global route, after repair                      -37.2 ps     -238.9 ps    +16.7 / +4.9   +330
Detailed route (0 violations)                   -3.5 ps      -4.5 ps      +18.8 / +2.8   \
ECO round 1, on its new wires (0 violations)    +17.1 ps     0.0 ps       -7.0 / -10.4   +14
ECO round 2, new session (0 violations)         +16.3 ps     0.0 ps       +17.9 / +9.7   +6
Power recovery (6,278 cells SLVT to LVT)        +12.1 ps     0.0 ps       +18.3 / +9.7   \
Final database, ``make route-timing``           +12.1 ps     0.0 ps       +18.6 / +9.7   1,902
=============================================== ============ ============ ============== ==============

The tree and global route gave exactly the figures of trial power-2, whose tree stage ran on 12 threads. The first ECO round left one scan hop between clock-gate groups at -10.4 ps of hold at FF, as in power-2, and the second round mended it with 6 hold buffers. Of the 1,902 hold buffers at the end, 234 delay scan inputs alone (route-12: 2,745 of 4,681). The recovery stage swapped 6,278 of 8,140 SLVT logic cells to LVT and stopped at +12.1 ps of setup at SS, and the SLVT share fell to 3.15% of the cells.

Clock slew
----------

The flow's own clock report on the final wires (``make route-clocks``) shows the miss:

============================================ ============ ============ ============
Final wires                                  SS           TT           FF
============================================ ============ ============ ============
Worst register clock pin slew                140.1 ps     128.9 ps     125.2 ps
Register clock pins over 60 ps (of 7,552)    267          94           60
Mean arrival at all ``core_clk`` registers   370.1 ps     271.9 ps     216.3 ps
Worst ``core_clk`` port register from mean   41.7 ps      40.4 ps      39.2 ps
============================================ ============ ============ ============

The worst leaf nets at TT were ``clknet_leaf_6_u_register_file.u_weight_gate.gated_clk`` (128.9 ps), ``clknet_leaf_2_u_mac_array.tree_clk`` (78.6 ps), ``clknet_leaf_20_u_mac_array.accumulator_clk`` (70.6 ps) and ``clknet_leaf_7_u_mac_array.tree_clk`` (70.4 ps). The same report after the tree, on estimated wires, had already read 112.0 ps on the first of them and 55.8 ps on the second. The tree had been judged on route-12's placement and RTL (record tree-2), where its worst pin read 48.8 ps after the tree, and not again on the gated RTL before the full runs. Power-2 did not run the clock report. The leaf clusters of 30 registers within 40 um give leaf nets that a BUFx8 cannot drive within 60 ps once they are routed, at least on the weight registers and the MAC array's adder tree. Smaller clusters for those gates, or larger leaf buffers where a leaf net is long, must be judged on routed wires, or at least with the clock report of the tree stage on the RTL that is to be built.

Three variants of the tree were then run on route-14's placed database (tree stage without repair, one thread, with the tree options of the time but without the step that moves registers from branch nets to leaf nets), and the clock report after the tree at TT on estimated wires:

======================================================== ============== ============== ===================
Variant                                                  Worst leaf net Pins over 60   Leaf and branch
                                                         (estimate, TT) ps (estimate)  nets
======================================================== ============== ============== ===================
30 registers, 40 um, BUFx4 to BUFx12 (route-14's tree)   113.1 ps       27             419
30 registers, 40 um, BUFx12 only                         105.9 ps       6              419
20 registers, 25 um, BUFx4 to BUFx12                     47.5 ps        2              535
======================================================== ============== ============== ===================

In all three the worst pin was a register left on a branch net (``u_sequencer.disparity_wdata[23]``, 145 to 158 ps), which the flow's own tree stage moves onto a leaf net. Only the smaller clusters cure the weight registers' leaf net, and on route-14 the routed slew of the worst leaf nets came out 15 to 45% above their estimates, so even 47.5 ps may not hold once routed. A tree that meets the limit needs either such smaller clusters, at a cost in clock power that was not measured, or a repair of the leaf buffers on the routed wires, in the timing ECO, where the routed slew is known. Neither was run.

Sign-off
--------

Sign-off, with ``--record``, ended ``SIGNOFF FAIL abeam_due (not signed off): 24 passed; failed: gatesim, equiv, rtl, clocks`` (excerpt in ``runs/route-14-signoff.txt``). Every goal passed (8 of 8), and so did timing, electrical, the grid and drop, DRC, LVS, routing, the bench, coverage and the mutation check::

    FAIL  equiv        5 of 6 items passed, 201 s
            fail registers: 1 of 7575 registers' next states differ from the synthesised netlist: u_register_file.rsp_rdata[0]
    FAIL  gatesim      20 of 24 items passed, 1133 s
            fail final/test=registers: fails from seed1, seed2, seed3, ones: BENCH FAIL register 000 reads 00000001, expected 00000000
    FAIL  clocks       14 of 16 items passed, 739 s
            fail slew/func/TT: 128.94 ps (at most 60), u_register_file.weight_data[201]$_DFF_P_/CLK; 94 of 7552 pins over

The equivalence, RTL and gate-level failures have one cause. In the synthesized netlist the NAND gate ``_090145_`` in the read path of ``rsp_rdata[0]`` takes ``u_apb_bridge.req_addr[4]`` through a buffer. Placement's repair put that gate and the path to ``scan_out[7]`` behind one buffer, ``load_slew8900``, on the flop's output, and ``u_apb_bridge.req_addr[4]`` was then the last flop of chain 7. When the tree stage ended chain 7 on ``u_apb_bridge.req_wdata[9]`` instead, it moved the buffer in front of ``scan_out[7]`` to the new last flop's output, and the gate went with it. The placed database has the gate on ``req_addr[4]``, and every later database on ``req_wdata[9]``. Commit fedbedd moves only buffers whose output leads to ``scan_out`` alone, and otherwise the pins further down the path. Its tree stage, run on route-14's placed database, kept ``load_slew8900`` on ``req_addr[4]`` and moved only ``wire8899``, the buffer toward ``scan_out[7]``. No full run has used it.

============================================ ================ ================
Figure (sign-off, TT power)                  Route-12         Route-14
============================================ ================ ================
Power, sustained workload                    87.80 mW         80.23 mW
Clock power (tree and clock gates)           8.79 mW          3.81 mW
Register power                               8.77 mW          6.76 mW
Logic power                                  9.46 mW          8.87 mW
SRAM power (Liberty and per-macro figure)    60.78 mW         60.79 mW
Leakage                                      3.09 mW          3.03 mW
Setup at SS / hold at FF                     +15.1 / +9.7 ps  +12.1 / +9.7 ps
Hold at SS                                   +20.2 ps         +18.6 ps
Clock slew at TT                             45.6 ps          128.9 ps
Port skew                                    16.8 ps          39.6 ps
Mean ``core_clk`` insertion at SS            387.4 ps         370.1 ps
Static drop, worst rail                      1.38%            1.51%
Synthesized / placed cells                   58,822 / 65,013  58,846 / 61,277
Cell area                                    8,971 um2        8,550 um2
SLVT share                                   13.63%           3.16%
Hold buffers (scan only / functional)        2,745 / 1,936    234 / 1,668
Clock tree cells (leaf buffers)              1,881 (857)      850 (417)
Wire length                                  609,519 um       601,271 um
============================================ ================ ================

Route-12's figures are those of release 1.1's frozen design, whose RTL lacks the disparity word's change. The activation unit's registers fell from 2.22 mW to 0.24 mW behind their new gates, and the leaf buffers from 5.75 mW (857 BUFx12) to 1.99 mW (235 BUFx8 and 182 BUFx12). The own checks passed on the final results: scan shift through 8 of 8 chains (7,548 flops), four-state (0 unknown samples), GDS layers (0 shapes), SLVT share (3.16%), outline (1.1998:1, 51.91%), the via count and the power groups. ``signoff run --release``, ``make route-risks`` and ``make handoff`` were not run, because the run failed.

