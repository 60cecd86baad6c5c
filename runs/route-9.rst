Run route-9: release attempt that stopped in the ECO
====================================================

Run route-9 was the first full run of the clock-tree, chain-end and ECO fixes of commit 3039369, on commit 3edc0b2. It started from a clean clone with an empty build folder and ran ``make signoff`` on 12 threads. It stopped in the ECO's second round, so sign-off, the known-risk report and the hand-off views were not run from it.

Stages up to the routed database
--------------------------------

The tree stage repeated the trial tree-1a exactly (runs/tree-1.rst): 132 leaf buffers moved, spread of ``core_clk`` arrivals 97.8 ps at SS, setup -13.4 ps and hold +20.7 / +14.8 ps at SS / FF after repair, 4,258 hold buffers. Chain 0 ended on ``u_mac_array.g_lane[1].u_lane.operand_a[5]``, 3.2 ps after the mean clock arrival.

=============================================== ============ ============ ============
Stage (flow's own figures)                      Setup SS     TNS SS       Hold SS / FF
=============================================== ============ ============ ============
Clock tree, after repair                        -13.4 ps     -14.5 ps     +20.7 / +14.8
Global route, after repair (328 hold buffers)   -73.7 ps     -1,040.8 ps  +16.7 / -19.0
Detailed route (0 violations after 8 passes)    -56.9 ps     -484.2 ps    +23.2 / -2.2
ECO round 1, on its new wires                   -37.7 ps     -90.6 ps     +15.6 / -0.3
=============================================== ============ ============ ============

What failed
-----------

The first round's repair reached its margin on the old wires: ``repair_timing`` ended at +12.2 ps with 3 cells resized, and 20 hold buffers went in. The ECO then destroyed every signal wire (65,325 nets), ran a new global route for every net and routed them all again. On the new wires setup at SS fell to -37.7 ps (``u_mac_array.product_first`` to ``g_lane[2].u_lane.acc[21]``), hold at FF to -0.3 ps, and 25 pins broke the slew limit, the worst two on the buffer tree of ``product_first`` (``place7875/A`` 352.2 ps and ``place7872/A`` 346.0 ps against 320). The second round repaired those on the round-1 wires (+12.8 ps, 16 hold buffers), but its detailed route stopped::

    [ERROR DRT-0255] Maze Route cannot find path of net clknet_leaf_108_core_clk_regs in worker of routeBox ( 247380 39900 ) ( 251370 43890 ).
    Error: eco.tcl, 230 DRT-0255

The same error had been printed for 30 other clock nets before it, among them SRAM clock taps (``u_right_b.u_macro_clock_2``) and leaf nets of the MAC array's gated clocks. Every one is a clock net that the ECO keeps with its wires.

Cause and fix
-------------

Both failures come from the new global routes. The routed database keeps the guides of the first global route, and the first detailed route laid every wire inside them (473,776 guides on 66,487 nets in route-9's routed database). The ECO's two global routes, one before the repair and one after it, replaced the guides of every net. The detailed router then laid the unchanged signal nets along other paths, which moved the timing by 50 ps on the worst path. In the second round it found the kept clock wires outside their new guides and routed them again, within guides that had no room for them.

The ECO now saves every net's guides before its global routes and gives them back to each net that the repair left alone, before the detailed route (commit b38f3a0). Only the nets that the repair changed keep the new global routes. The run that followed, route-10, was started on that commit.

Not run
-------

Sign-off, the own clock reports after the route, the known-risk report and the hand-off views were not run on route-9, because no ECO database was written by the second round. The finishing stages that ``make route-risks`` started afterwards ran on the first round's database and are not a record of the design.
