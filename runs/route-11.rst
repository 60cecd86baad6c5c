Run route-11: release 1.0
=========================

Run route-11 is the release run. ``make signoff`` ran on a clean clone of commit 8de9e17 with an empty build folder, on 12 threads, from 16:07 to 18:10 UTC on 24 December, and ``make route-risks`` and ``make handoff HANDOFF_RUN=route-11`` followed on the same results. Sign-off passed every check except the two rows of the pending list, which no longer had a miss to cover. The rows were removed in commit 1443193, which changes no file that the flow or sign-off reads for the design, and ``signoff run signoff/abeam_due.toml --release -j 8 --out build/signoff/release`` then ran on the same build from a checkout of that commit.

Stages
------

=============================================== ============ ============ ============
Stage (flow's own figures)                      Setup SS     TNS SS       Hold SS / FF
=============================================== ============ ============ ============
Clock tree, after repair (4,258 hold buffers)   -13.4 ps     -14.5 ps     +20.7 / +14.8
Global route, after repair (409 hold buffers)   -59.4 ps     -271.1 ps    +27.4 / +7.7
Detailed route (0 violations)                   -8.1 ps      -8.9 ps      +25.0 / +5.2
ECO round 1, on its new wires                   +12.2 ps     0.0 ps       +25.9 / +9.2
Sign-off                                        +12.2 ps     \            +25.9 / +9.2
=============================================== ============ ============ ============

The tree stage repeated route-9 and route-10 exactly. The global route again differed from both, with the same inputs (-1,935.9 ps of TNS before its repair, against -2,291.7 ps in route-10). The ECO found no slew miss and no launch register worth moving, split no net, put in 6 hold buffers and changed 41 nets. It gave 66,550 nets their first route's guides back, routed 65,418 signal nets again with 0 violations, and left no miss, so it stopped after one round. Its figures equal sign-off's at both corners.

Sign-off
--------

The first run ended ``SIGNOFF FAIL`` with 27 checks passed and clocks and electrical failing only on their pending rows (``nothing fails under the pending row ...: remove the row``). The release run, on the same results with the rows removed, ended as follows::

    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS abeam_due: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The excerpt of both sign-off runs is in ``runs/route-11-signoff.txt``, and the worst setup and hold paths at SS and FF in ``runs/route-11-paths.txt``.

=========================================== ================= =================
Item                                        route-8           route-11
=========================================== ================= =================
Setup at SS                                 +11.6 ps          +12.2 ps
Hold at SS / FF                             +16.9 / +6.1 ps   +25.9 / +9.2 ps
Clock slew at TT (limit 60 ps)              84.7 ps, 22 pins  48.9 ps, 0 pins
Port skew of ``core_clk`` SS / TT / FF      59.1 / 53.3 /     14.5 / 14.5 /
(limit 47.15 ps)                            50.3 ps           15.6 ps
Worst slew at SS (limit 320 ps)             328.6 ps          297.5 ps
IR drop VDD / VSS (limit 2.5%)              1.38 / 1.33%      1.38 / 1.32%
Power, sustained workload                   87.9 mW           87.8 mW
Placed cells, cell area                     65,041, 8,975.7   65,017, 8,971.3
                                            um2               um2
=========================================== ================= =================

The worst setup path at SS runs from ``u_activation.sum[2][7]`` to ``u_activation.arg[2][10]``, and the worst hold path at FF from ``g_lane[17].u_lane.acc[5]`` to the scan input of ``g_lane[19].u_lane.product[10]``. The worst clock pin at TT is ``u_sequencer.capture_pixel[1]`` on the upper tree net ``clknet_5_8__leaf_core_clk_regs``, as in the tree trials. The own clock report on the final wires gave 48.9 ps there at TT (57.7 ps at SS, 45.6 ps at FF), and the port registers of ``core_clk`` within 14.6, 14.5 and 15.6 ps of the mean at SS, TT and FF.

Own checks and hand-off
-----------------------

Every own check passed on the final results and failed on its bad input: scan shift through all 8 chains (7,547 flops), four-state simulation (0 unknown samples in 1,021 cycles), SLVT share 13.61% (8,852 of 65,017), outline 1.1998:1 at 51.90%, no shape on M8, M9, V7 or V8, and every via of the DEF in the GDS. The known-risk report gave the pyramid read +161.6 ps, the weight read +380.4 ps, staging to lanes +551.6 ps, ``feat_valid`` to the ready register +48.0 ps and ``feat_ready`` +31.5 ps. ``make handoff`` built every view, and its views check passed (same ports in the LEF, both timing models and both netlists, nothing above M7). The timing models carry a ``core_clk`` insertion of 298.3 to 450.1 ps at SS and 181.1 to 312.9 ps at FF.

The layout is ``runs/route-11-layout.png`` and the drop maps are ``runs/route-11-ir-VDD.png`` and ``runs/route-11-ir-VSS.png``.

Known weaknesses of the run
---------------------------

* The ECO script of commit 8de9e17 still lets its useful-skew step move a register off a gated clock, which broke the RTL comparison in route-10 (runs/route-10.rst). In route-11 the step moved nothing, and both RTL comparisons passed. The step was fixed after the release.
* Global routing is not repeatable from run to run, so a rebuild of the same commit gives other figures after the global route.
* A second ECO round runs its detailed route in the same session, which went wrong twice in trials (runs/route-9.rst, runs/eco-2.rst). Route-11 needed no second round.
* Ten register compare points of the RTL comparison rest on 20,000 random cycles, not on a proof.
