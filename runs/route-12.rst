Run route-12: release 1.1
=========================

Run route-12 is the release run of release 1.1. ``make signoff`` ran on a clean clone of commit 2015dae with an empty build folder, on 12 threads for the frozen flow and 8 for the ECO, from 00:18 UTC on 25 December. It rebuilt release 1.0 from its frozen RTL and scripts, and its sign-off of ``abeam_due`` passed. Its ECO stage stopped in the detailed route with DRT-1231, so the sign-off of ``abeam_due_eco1`` had no ECO results to judge. Commit e5d5475 then made the router take the kept net of such a pin again too. Between 2015dae and e5d5475 only ``eco/`` (the ECO's route procedure), the ECO's sign-off configuration, the run records and documents changed. None of them is read by a frozen stage, and the frozen stages' content stamps were unchanged. ``make eco`` then ran the ECO stages again on the same build from a checkout of e5d5475, on 14 threads, and both sign-off runs with ``--release`` followed from a checkout of e5d5475. The release therefore rests on one clean build of the frozen design and one ECO stage run from a later commit, not on a single ``make signoff`` of one commit.

Frozen design
-------------

The frozen stages repeated the earlier rebuild of this flow: the placed database was byte for byte that of route-11, and the global route gave other figures. A later study (record grt-repeat) found from the content stamps that the clocked database was route-10's, not route-11's, and that the tree stage's mirroring step on 12 threads, not the global route, made the runs differ.

=============================================== ============ ============ ============
Stage (flow's own figures)                      Setup SS     TNS SS       Hold SS / FF
=============================================== ============ ============ ============
Clock tree, before repair (4,258 hold buffers)  -69.4 ps     \            -72.5 / -57.4
Global route, after repair (326 hold buffers)   -63.8 ps     \            +27.6 / -33.7
Detailed route (0 violations)                   -39.9 ps     \            +21.1 / -21.4
ECO round 1, on its new wires                   +15.1 ps     0.0 ps       +22.7 / +9.7
Sign-off                                        +15.1 ps     \            +20.2 / +9.7
=============================================== ============ ============ ============

The timing ECO's useful-skew step printed ``u_activation.sum[1][8]$_DFF_P_ launches 4 failing paths (worst -39.9 ps): gated clock, left``, so the fix of commit e3ae5bf was seen through a full run here for the first time, and it moved no register. The step put in 101 hold buffers and needed one round. Sign-off of ``abeam_due`` ended ``SIGNOFF PASS abeam_due: 29 passed`` (``runs/route-12-signoff.txt``), with clock slew 45.6 ps at TT, port skew 16.8 ps at FF, slew 304.9 ps at SS, IR drop 1.38% (VDD) and 1.32% (VSS), and 87.8 mW.

ECO 1
-----

The ECO stage took the same 58 cone cells and removed the same 48 cells as in trial eco1-1 (``runs/eco1-1.rst``), since the frozen database's cell names repeat. The first detailed route stopped in its third pass::

    [ERROR DRT-1231] Pin u_sequencer.output_word\[8\]$_DFFE_PP_/SE does not have access point

That flop's scan-enable pin lies beside the new cells, and its net was kept. With the fix the stage printed::

    route_changed_nets: DRT-1231 on u_sequencer.output_word\[8\]$_DFFE_PP_/SE, net net2017 routed again
    router violations: 1

The second detailed route ended with one violation left after 24 passes::

    violation type: Short
        srcs: net:clknet_leaf_109_core_clk_regs net:net11155
        bbox = (250.1530, 41.3760) - (250.2650, 41.4000) on Layer M4

``net11155`` is the scan net that the ECO moved from ``u_sequencer.disp_disparity[8]/SI`` to the new register's ``SI``, and ``clknet_leaf_109_core_clk_regs`` a kept leaf clock net of the disparity output registers. The router reported it after its last pass. The same marker, at the same place, was also seen in the first trial route on route-11's database, in which the tree's non-default rules were still on, and the route that ended eco1-1 had none. Sign-off's routing check found nothing there: its rule check by the technology LEF reported 0 violations and its trace of all wires 0 shorts and 0 opens on 66,608 signal nets. The marker was therefore taken to be one of the router's own, like the 72 spacing markers of eco1-1, and no change was made for it. Why the router sees it was not found.

The comparison of the final DEF with the frozen design's (``eco/rerouted.py``) gave 59 nets added, 48 removed, 54 kept nets with new connections and one kept net with new wires only, ``net2017``, the scan-enable net of the DRT-1231 pin.

The patched database met the repair step's margins, so nothing was repaired. Through the new cells the worst setup path at SS, from ``disp_ready`` to ``disp_trusted``, has +40.8 ps, and the worst hold path at FF +34.7 ps.

========================================== ============== ==============
Figure                                     Release 1.0    Release 1.1
                                           (rebuilt)      (ECO 1)
========================================== ============== ==============
Setup at SS (flow's report)                +15.1 ps       +15.1 ps
Hold at SS / FF (flow's report)            +20.2 / +9.7   +19.9 / +9.7
Cells added / removed / moved              \              59 / 48 / 0
Nets with new connections / wires only     \              54 / 1
Router violations (router / sign-off)      0 / 0          1 / 0
========================================== ============== ==============

Sign-off
--------

Both configurations were signed off with ``--release`` from a checkout of e5d5475 on this build::

    SIGNOFF PASS abeam_due_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS abeam_due: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The ECO's frozen check found no change of ports, pins, pin order, outline, placement or clock tree beyond the 48 removed cells and the new register that ``[frozen] except`` names, and gave 59 cells added, 48 removed, 0 resized, 0 moved and 219 nets routed again. The goals derive from the patch: no kept cell may move; 58 cone cells and the register are added, and the repair may add one buffer for each of the 17 changed endpoints (76); 103 nets change pins, and at most four nets may be routed again for each of them (412). Equivalence with the resynthesized netlist passed, and the RTL comparison proved 68 of 68 outputs and 7,688 of 7,698 registers, the other 10 on 64 random runs of 20,000 cycles. The record check held the run's figures within 2% of those that trial eco1-1 recorded.

============================== ================== ==================
Sign-off figure                Release 1.0        Release 1.1
                               (rebuilt)          (ECO 1)
============================== ================== ==================
Setup, SS                      +15.1 ps           +15.1 ps
Hold, SS / FF                  +20.2 / +9.7 ps    +19.9 / +9.7 ps
Slew, worst pin at SS          304.9 ps           304.9 ps
Clock slew at TT               45.6 ps            45.6 ps
Port skew, core_clk, SS        14.3 ps            14.2 ps
IR drop, VDD / VSS             1.38% / 1.32%      1.38% / 1.32%
Power                          87.8 mW            87.8 mW
Placed cells                   65,013             65,024
============================== ================== ==================

The own checks on the ECO's results (``make eco-checks``) passed: scan shift through 8 of 8 chains (7,548 flops, chain 6 now 1,069 and inverted), four-state simulation of the patched RTL (0 unknown samples), no shape on M8, M9, V7 or V8, and 13.65% SLVT (8,876 of 65,024). The frozen design's own checks and their bad-input runs passed in the clean ``make signoff``. Power and IR drop rest on the typical-only SRAM models and are estimates. The excerpts of the sign-off runs are in ``runs/route-12-signoff.txt`` and the layout with the ECO's cells marked in ``runs/route-12-eco1-layout.png``.

``make handoff HANDOFF_RUN=route-12`` then packed the views of release 1.1 from this build at commit e5d5475. Each of the ECO's final database, GDS and both SDC files was the one that sign-off judged, and the views check passed, with 275 pins of the same shapes as an abstract written from the frozen final database.


