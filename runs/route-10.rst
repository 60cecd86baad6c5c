Run route-10: clock and slew items closed, RTL comparison broken by the useful-skew step
=======================================================================================

Run route-10 ran ``make signoff`` on a clean clone of commit b38f3a0 (the ECO keeps the first route's global-route guides) with an empty build folder, on 12 threads, from 14:48 to 17:05 UTC on 24 December. Sign-off passed the three items that route-8 left open, but failed the two RTL comparisons on one register that the ECO's useful-skew step had moved off its gated clock.

Stages
------

The tree stage gave exactly the figures of route-9 and trial tree-1a. The global route did not: before its repair, setup read -76.1 ps and TNS -2,291.7 ps at SS, against -78.0 and -2,302.5 ps in route-9 from the same placed and clocked database with the same scripts and thread count. Global routing is therefore not repeatable from run to run here, and neither is anything after it.

=============================================== ============ ============ ============
Stage (flow's own figures)                      Setup SS     TNS SS       Hold SS / FF
=============================================== ============ ============ ============
Clock tree, after repair                        -13.4 ps     -14.5 ps     +20.7 / +14.8
Global route, after repair (326 hold buffers)   -63.8 ps     -643.7 ps    +27.6 / -33.7
Detailed route (0 violations)                   -39.9 ps     -181.7 ps    +21.1 / -21.4
ECO round 1, on its new wires                   +14.5 ps     0.0 ps       +22.7 / +9.3
Sign-off                                        +14.5 ps     \            +22.7 / +9.3
=============================================== ============ ============ ============

The ECO moved one launch register to an earlier net of the ungated tree, put in 102 hold buffers, changed 236 nets, gave 66,352 nets their first route's guides back and routed 65,317 signal nets again with 0 violations. Its new wires left no setup, hold, slew or capacitance miss, so it stopped after one round. Its figures equal sign-off's to 0.1 ps at both corners.

Sign-off
--------

::

    PASS  slack        42 of 42 items passed, 518 s
    FAIL  equiv        5 of 6 items passed, 377 s
            fail registers: 1 of 7574 registers' next states differ from the synthesised netlist: u_activation.sum[1][8]
    FAIL  rtl          5 of 6 items passed, 1520 s
            fail registers: 1 of 7697 registers' next states differ from the RTL: u_activation.sum[1][8]
    FAIL  clocks       16 of 17 items passed, 1053 s
            fail pending/*: nothing fails under the pending row abeam_due:clocks: remove the row
    FAIL  electrical   13 of 14 items passed, 515 s
            fail pending/*: nothing fails under the pending row abeam_due:electrical: remove the row
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF FAIL abeam_due (not signed off): 25 passed; failed: equiv, rtl, clocks, electrical

=========================================== ================= =================
Item                                        route-8           route-10
=========================================== ================= =================
Clock slew at TT (limit 60 ps)              84.7 ps, 22 pins  45.2 ps, 0 pins
Port skew of ``core_clk`` SS / TT / FF      59.1 / 53.3 /     14.3 / 15.8 /
(limit 47.15 ps)                            50.3 ps           16.8 ps
Worst slew at SS (limit 320 ps)             328.6 ps          300.3 ps
Setup at SS                                 +11.6 ps          +14.5 ps
Hold at SS / FF                             +16.9 / +6.1 ps   +22.7 / +9.3 ps
IR drop VDD / VSS                           1.38 / 1.33%      1.38 / 1.32%
Power, sustained workload                   87.9 mW           87.8 mW
=========================================== ================= =================

The clock, port-skew and slew items pass, and the only failures under clocks and electrical are their pending rows, which no longer have a miss to cover. The worst clock pin is ``u_sequencer.capture_pixel[1]`` on the upper tree net, as the own clock report after the route (45.2 ps at TT) had shown. The flow's own clock report gave the port registers within 14.2, 15.8 and 16.7 ps of the mean at SS, TT and FF.

Cause of the RTL comparison failure
-----------------------------------

The ECO's useful-skew step moved ``u_activation.sum[1][8]``, which launched four failing paths (worst -39.9 ps), to ``clknet_4_1_0_core_clk_regs``, 58.4 ps earlier at SS. The register sits behind the clock gate of ``u_activation``'s sums. On the ungated net it loads in every cycle, so its next state no longer equals the RTL's, and both comparisons found it. Route-9 made the same move, beside one of the ungated ``product_first``, but stopped before sign-off. The step chose among the registers that launch failing paths without asking whether their clock is gated.

The step now leaves a register whose clock net is not part of the ungated ``core_clk`` tree where it is. Run on route-10's routed database, it reports ``u_activation.sum[1][8]`` as a gated clock, left, and moves nothing. Run route-11 had been started before the cause was found, on commit 8de9e17, which still holds the old step. Its ECO moved no register, so the fault could not show there.
