First placements of the complete RTL
====================================

Four runs took the 32-lane netlist through the project's floorplan, power
grid, scan swap and placement stages. Each started from a fresh synthesis of
the RTL as it stood, so the netlists differ a little between runs. Timing is
at SS (WC Liberty) with ideal clocks, 5% derates, 10% on the SRAMs and the
uncertainty of ``constraints/func.sdc``::

   make -f flow/flow.mk flow-place      # runs 1 and 2
   make -f flow/flow.mk ci-flow         # run 3, with every check
   make -f flow/flow.mk flow-images     # run 3, global route and pictures
   make ci-flow flow-images flow-early  # run 4, from the top Makefile

Run 1: scan_en unbuffered
-------------------------

The flow read the functional SDC as written, with ``scan_en`` held at 0 by
case analysis. The resizer leaves a constant net alone, so the net that the
scan swap hangs on 7,800 SE pins was never buffered::

   u_apb_bridge.req_strb[0]$_DFFE_PP_/SE  320.00 47635.73 -47315.73 (VIOLATED)

The stages now lift that case analysis after reading the SDC, so the enable
is buffered and shift paths can be repaired. Sign-off's modes still hold it.

Run 2: port and fanout paths
----------------------------

With the enable buffered, every remaining violator was a port path or one
control flop with a wide fanout::

   u_core_reset.reset$_DFF_P_/QN (abeam_due) feat_ready (output)                  -134.91
   disp_ready (input)                   u_sequencer.output_taken[8]$_SDFFE_PP0P_/D (SDFHx1_ASAP7_75t_L) -102.07
   u_mac_array.product_first$_DFF_P_/QN (SDFHx1_ASAP7_75t_L) u_mac_array.g_lane[12].u_lane.acc[21]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)  -96.65

A trial ``repair_timing -setup`` on that database took 8 s and reached
-16 ps, so the placement stage now runs it between ``repair_design`` and
detailed placement. The RTL changed its reset outputs at the same time.

Run 3: with repair_timing
-------------------------

The last violators are the ``product_first`` control flop of the MAC array,
which reaches the 24-bit accumulators of all lanes through five buffers
(313 ps) ahead of a ripple carry of about 550 ps::

   u_mac_array.product_first$_DFF_P_/QN  u_mac_array.g_lane[13].u_lane.acc[16]$_DFF_P_/D   -2.07
   u_mac_array.product_first$_DFF_P_/QN  u_mac_array.g_lane[24].u_lane.acc[21]$_DFF_P_/D   -0.67

Global routing of the placed database ended with no overflow::

   Total          5922914       1060532           17.91%             0 /  0 /  0

Run 4: after the RTL fixes
--------------------------

The RTL was then changed on these three paths (reset to ``feat_ready``,
``disp_ready`` to the output count, and the MAC accumulator). Run 4 is the
unchanged flow on the RTL of commit fe00884. One path misses by 0.27 ps, the
same ``product_first`` fanout into lane 23::

   u_mac_array.product_first$_DFF_P_/QN  u_mac_array.g_lane[23].u_lane.acc[20]$_DFF_P_/D   -0.27
   feat_valid (input)                    u_input_stage.feat_ready$_SDFF_PP0_/D                1.25

Results
-------

====================== ============ ============ ============ ============
Figure                 Run 1        Run 2        Run 3        Run 4
====================== ============ ============ ============ ============
Synthesized cells      65,406       59,864       58,733       59,523
WNS, setup             -202.9 ps    -134.9 ps    -2.1 ps      -0.3 ps
TNS, setup             -3,217.6 ps  -5,920.0 ps  -2.7 ps      -0.3 ps
Worst hold, ideal      4.5 ps       4.5 ps       4.5 ps       4.5 ps
Global route overflow  0            0            0            0
Design area            30,048 um2   29,429 um2   29,366 um2   29,420 um2
Placement stage        22 min       20 min       14 min       16 min
====================== ============ ============ ============ ============

The global routes of runs 1 and 2 ran the images stage's script by hand on their databases.
In run 4 the die is 259.1 by 216.0 um (52.0% at synthesis), the middle
column 78.7 um wide, and the 7,549 scan flops form eight chains (seven of
1,067 or 1,068 core_clk flops, one of 76 apb_clk flops). The whole
``ci-flow`` took 26 min on 8 threads: synthesis 4 min, floorplan, grid and
scan swap 1 min, placement 16 min and the checks 3 min, including both
failure tests. In run 3, 11.5% of the 66,421 placed cells were SLVT.

``signoff run signoff/abeam_due.toml --early build/flow/placed.odb`` on run 4
passed lock, placement (taps), constrained, exceptions and sdc (SIGNOFF
PARTIAL) in 1 min 46 s. On run 3 it had failed sdc, because no
``[[timing.port]]`` entry then budgeted the scan ports in func or any port in
shift.

``place-4-layout.png`` shows the placed cells (flops orange, buffers green,
other logic blue) with the M7 feed straps, and ``place-4-congestion.png`` the
global route's use of the tracks in tiles of about 5 um, estimated from the
route guides (blue below 50%, green to 85%, orange to 100%, red above). The
worst tile uses 79% of its tracks.

Not checked here: clock tree, hold after the tree, routing, DRC and IR drop.
