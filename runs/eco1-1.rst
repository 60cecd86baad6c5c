Trial eco1-1: ECO 1 on the final database of run route-11
==========================================================

ECO 1 gives a word at disparity 1023 confidence 0 and drives bits 21:16 of ``disp_data`` from a new register (Abeam-DUE specification, section Release 1.1). Trial eco1-1 ran the ECO stage (``make eco``) on the final database of run route-11, release 1.0, before any clean run of the ECO, to find the faults of the stage. Its scripts were those of commit 6f1a388, on 12 threads, on 24 and 25 December. The sign-off run that followed used the configuration of commit d2f4652 for power and IR drop, and that of 6f1a388 for the rest.

Patch
-----

The patched RTL was synthesized again with the frozen design's settings (59,590 cells). ``eco/cones.py`` took the fan-in cones of the ten ``u_sequencer.disp_confidence`` registers, of the new ``u_sequencer.disp_trusted`` and of the port buffers of ``disp_data[21:16]`` from that netlist: 58 cells and 42 leaf nets, all of them register outputs, and the port ``disp_ready``. The stage matched the registers by name without the type suffix that synthesis appends (``$_DFFE_PP_`` in release 1.0, ``$_SDFFCE_PP0P_`` in the new netlist, since the clear to 0 is now a synchronous reset). The stage report reads::

    endpoints: 17, centre (241.47, 40.25) um
    cone cells created: 58
    cells removed: 48
    legalization failed with fill cleared 3.0 by 0.6 um around each cell: DPL-0036
    fill cells removed around the new cells: 3880
    new cells placed: 59, largest move from the computed place 11.23 um
    u_sequencer.disp_trusted$_SDFFE_PP1P_ clocked from clknet_leaf_107_core_clk_regs
    u_sequencer.disp_trusted$_SDFFE_PP1P_ stitched into chain 6 ahead of u_sequencer.disp_disparity\[8\]$_DFFE_PP_
    nets to route: 103, of which 44 had wires
    changed nets routed globally with the whole design, for want of incremental guides: 1 _003238_
    router violations: 0

The 48 removed cells are the 42 cells of the old confidence cones that drove nothing else and the six ties of ``disp_data[21:16]``. No kept cell moved. The first legalization, with fill cleared 3 um either side of each computed place, left one cell without a site, and the second, at 6 um, placed all 59.

Routing
-------

Three faults of the stage were found and fixed on the way.

* With the clock tree's non-default rules on, the detailed router read 72 spacing violations between kept clock wires and their neighbours on M1 and M2 all over the die, which sign-off's rule check (the technology LEF's rules) finds clean in route-11. It spent its passes ripping up kept nets there and ended at 72 violations with 28 GB in use. The rules are now taken off while the router runs and put back after.
* The incremental global route left ``_003238_`` (the output of ``disp_confidence[3]``, which had lost one load and gained another) without guides, and the detailed route ended with it open. A global route of the whole design in place of the incremental one routed the changed nets through the crowded east edge, left 10 violations after 24 passes and took 105 kept nets again, four clock leaf nets and 33 port nets among them. The stage now keeps the incremental route and takes the whole-design route only for nets that the incremental one leaves without guides.
* Kept nets that lost their guides to that step could not be routed again once the detailed router had ripped them up beside the new cells (10 nets open). Kept nets now keep the whole-design route's guides.

With these fixes the detailed route ended at 0 violations after 3 passes. ``eco/rerouted.py`` compared the final DEF with route-11's: 59 nets added, 48 removed, 54 kept nets with new connections, and no kept net with the same connections and new wires.

Timing and sign-off
-------------------

The patched database met every margin of the repair step (5 ps below the frozen design's worst slacks), so the repair changed nothing. Through the new cells the worst setup path at SS, from ``disp_ready`` to ``disp_trusted``, has +42.4 ps, and the worst hold path at FF +35.1 ps.

========================================== ============ =============
Figure                                     Route-11     Eco1-1
========================================== ============ =============
Setup at SS                                +12.2 ps     +12.1 ps
Hold at SS / FF                            +25.9 / +9.2 +25.8 / +9.2
Slew, worst pin at SS                      297.5 ps     297.5 ps
Clock slew at TT                           48.9 ps      48.9 ps
Port skew, core_clk at SS                  14.5 ps      14.6 ps
Cells added / removed / moved              \            59 / 48 / 0
Nets routed again (sign-off's count)       \            218
Flops in the scan chains                   7,547        7,548
========================================== ============ =============

``signoff run signoff/abeam_due_eco1.toml --record`` then passed 27 checks, among them frozen, equiv, rtl, gatesim, routing, drc, lvs, slack, clocks, electrical and goals. Power and IR drop failed to run, because the configuration named the workload by plusargs that no run of the bench has (``power.workload is plusargs, or one of the bench's runs``). Commit d2f4652 leaves the workload to its default, the run named ``test=workload``, and ``--only power,ir --record`` ran with it. The own checks on the ECO's results passed: scan shift through 8 of 8 chains (7,548 flops), the four-state simulation of the patched RTL, no shape on M8, M9, V7 or V8, and 13.64% SLVT (8,869 of 65,028). The figures that this run recorded in ``runs/signoff.csv`` are those against which the release run's are held.
