Full run to GDS and sign-off, with a gap between stacked macros
===============================================================

``make signoff`` was started on a clean checkout of commit 9191205 with an
empty build folder. The clock tree and every later stage ran on 12 threads.
The one change from run route-3 is a gap of 0.96 um between macros stacked
in a column (``stack_gap`` in the flow settings), which moves the lower
macros of each column down by up to 2.88 um. The timing ECO stopped (see
below). ``make signoff`` was then started again on commit fd402f9, which
turns the ECO's repair off. It went on from the routed database, through
the final database, the GDS and routed timing, to ``signoff run`` and the
own checks.

============================ ============= ==============================
Stage                        Time          Result
============================ ============= ==============================
Synthesis to scan stitch     6 min         59,500 cells synthesized
Placement                    16 min        setup -8.6 ps at SS, TNS -24.8 ps, hold +4.5 ps, 29,443 um2, 54%
Clock tree and repair        10 min        setup -1.3 ps at SS, TNS -1.8 ps, hold +13.3 / +4.7 ps at SS / FF, 5,933 hold buffers
Global route and repair      14 min        no overflow, setup -4.7 ps, TNS -32.0 ps, hold +11.2 / +2.4 ps, 435 hold buffers, 0 antenna violations
Detailed route and fill      1 h 24 min    0 violations after pass 9
Timing ECO                   45 min        failed, DRT-1231
Final database to picture    11 min        setup +5.6 ps at SS, hold -2.2 / -15.3 ps at SS / FF (own report)
signoff run                  35 min        SIGNOFF FAIL; every fail other than the pending rows was a stale row
============================ ============= ==============================

Detailed route
--------------

The violation count fell from 23,516 after the first pass to 3,453, 2,558,
186 and 60, then 7, 6, 4 and 4, and reached 0 at pass 9. The 14 spacing
violations of run route-3 at the abutted macros did not appear. Peak memory
was 27.6 GB. Fill placed the fillers of every Vt without error.

Timing ECO
----------

On the routed database, with parasitics extracted, the stage measured::

   before at ss: setup -2.2 ps, hold -2.5 ps
   before at ff: setup 132.5 ps, hold -16.9 ps
   before slew violations: 59

It resized one cell for setup, inserted 858 hold buffers with a 10 ps
margin, legalized them with every other cell locked, and took the wires off
the 1,697 nets whose pins changed. The detailed router then read the whole
design: the first pass walked every tile for 20 minutes and left 1,675
violations, the second 342, and in the third it stopped with::

   [ERROR DRT-1231] Pin u_mac_array.operand_head$_DFF_P_/SE does not have access point
   Error: eco.tcl, 117 DRT-1231

Nothing was written. The cause has not been found. Whether the flop or a
neighbour was among the changed cells has not been checked; a new hold
buffer beside it is one possible cause. Commit fd402f9 turns the repair off, and the stage passes the
routed database on unchanged. The misses that the ECO would have repaired
(hold, slew) stand in ``signoff/pending``.

Clock tree
----------

The SRAM clock pins arrive ahead of the mean of the registers that drive
their inputs by 27.1 to 48.2 ps at SS and 11.1 to 27.5 ps at FF
(``build/route/reports/cts.rpt``). The registers of ``core_clk`` arrive
between 377.7 and 488.3 ps at SS (mean 441.8 ps) and between 223.2 and
310.7 ps at FF (mean 271.0 ps), after the clock-tree stage. 5,933 hold
buffers went in at the tree and 435 at global route.

Routed timing
-------------

The flow's own report (one session a corner, parasitics extracted from the
final database) gave setup +5.6 ps and hold -2.2 ps at SS, hold -15.3 ps and
TNS -575.8 ps at FF. ``signoff run``, which adds its own derates, gave setup
-2.2 ps at SS on one endpoint, and hold -13.9 ps at SS and -16.9 ps at FF.

Worst setup path at SS, from ``build/route/reports/final_timing_ss.rpt``::

   Startpoint: u_mac_array.g_lane[23].u_lane.acc[4]$_DFF_P_
   Endpoint: u_activation.sum[0][175]$_DFF_P_
                         412.3  412.3   clock network delay (propagated)
                         112.1  524.4 v u_mac_array.g_lane[23].u_lane.acc[4]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
     ... nine MAJx2 carry stages ...
                          56.1 1209.1 ^ _108243_/Y (OAI21x1_ASAP7_75t_SL)
                          24.1 1233.2 ^ u_activation.sum[0][175]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)
                         344.8 1287.8   clock network delay (propagated)
                         -44.1 1238.8   library setup time
                                  5.6   slack (MET)

The launch clock arrives 67.5 ps later than the capture clock on this path.

Worst hold path at FF, from ``build/route/reports/final_timing_ff.rpt``::

   Startpoint: u_sequencer.weight_read_address[1]$_DFF_P_
   Endpoint: u_weight_0.u_macro
                         231.2  231.2   clock network delay (propagated)
                          39.8  271.0 ^ u_sequencer.weight_read_address[1]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
                          10.4  281.4 v _076142_/Y (NAND2x1_ASAP7_75t_R)
                          18.8  300.2 v _076143_/Y (OA21x2_ASAP7_75t_R)
                           6.2  306.4 v u_weight_0.u_macro/addr_in[1] (fakeram7_64x256)
                         268.0  268.0   clock network delay (propagated)
                          50.0  321.7   library hold time
                                -15.3   slack (VIOLATED)

The SRAM's hold time of 50 ps rests on its typical-only Liberty, so this
figure is an estimate.

Sign-off
--------

``signoff run signoff/abeam_due.toml -j 8`` on the results of this run ended
``SIGNOFF FAIL`` with 9 checks passed. Fourteen checks failed only because
their pending rows, written before the layout existed, had nothing left
under them: size, antenna, crossings, equiv, placement, lvs, parasitics,
corners, grid, clocks, gatesim, macros, power, and drc (0 violations on 115
of the die's 572 windows, as the command samples them). The misses that
remain:

* slack, as above, in both modes;
* electrical: 55 pins over the 320 ps slew limit at SS (worst 358 ps), and
  24 output ports that meet logic with no buffer;
* ir: static drop 7.20% on VDD (50.4 mV, at u_pyramid_12) and 4.33% on VSS,
  against 2.5%;
* rtl: 6 of 68 outputs and 377 of 7,176 registers differ from the RTL, with
  526 RTL and 607 netlist registers unpaired; not analysed yet;
* structure: 24 constant outputs and 4 unread inputs, all set by the
  interface; they are now listed under ``[[allow]]`` with their reasons;
* routing: the rule check stopped with DRT-0233 (V9 has no vias) on the
  seven-metal technology;
* record: no row yet in ``runs/signoff.csv``.

The stale rows were removed, the misses listed with their figures and the
constant outputs and unread inputs allowed (commit 3ecdcc0). ``signoff run
signoff/abeam_due.toml -j 8 --record`` on the same results then ended::

   SIGNOFF OPEN abeam_due (not signed off): 23 passed; open: rtl, routing, ir, slack, electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

It took 34 minutes and wrote ``runs/signoff.csv``. Its lines are in
``runs/route-4-signoff.txt``.

Figures of that run: 59,500 synthesized cells, 67,412 placed, cell area
9,007 um2 and 55.1% utilization, 618 mm of wire and 686,685 vias, power
151 mW in the sustained workload (123 mW of it in the SRAMs, by their
Liberty: an estimate), clock skew 117 ps, 72.6 frames/s.

The own checks ran on the same results and passed: scan shift through all
8 chains of the final netlist (7,549 flops), no shape on M8, M9, V7 or V8
in the GDS, 10.53% SLVT, outline 1.1998:1 at 51.98%, and no unknown control
output after reset. Each failed on its bad input, as expected.

The layout after routing is ``runs/route-4-layout.png``.
