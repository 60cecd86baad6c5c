Clock tree and hold margins for power, on the placement of run route-12
=======================================================================

The sustained workload drew 87.8 mW in run route-12, and the clock tree took 8.8 mW of it, the largest share that the implementation sets. The tree variants below were judged at the tree stage on route-12's placed database, before any full run, with the tree stage of commit 1ec70da and its clock-tree command changed one option at a time (4 threads each). Clock power is an own estimate: OpenROAD's ``report_power`` at TT on placement estimates, with the activity that sign-off took from the bench's workload run on route-12 and each clock buffer given the activity of the clock gate or port above it. On route-12's own tree database the estimate read 8.86 mW for the clock group and 8.80 mW for the registers, against sign-off's 8.79 and 8.77 mW on the final wires.

Cause
-----

The tree was BUFx12 from root to leaf, and the builder chose its own clusters. For the ungated register net it picked 10 registers and 50 um (CTS-0206), and on the gated nets up to 30. Route-12's tree therefore held 881 leaf buffers with a mean of 9.6 registers each, 145 upper buffers and 23 delay buffers, all BUFx12, and 748 dummy-load inverters. The leaf buffers alone were most of the clock power: a BUFx12 switching every cycle takes about 5 uW of internal power before its load.

Variants
--------

Each variant keeps the rest of the stage (SRAM taps, leaf buffers moved to their registers, chain order). The figures are after the tree and before timing repair, at SS, except where marked.

========================================= ========= ========= ========= ========= ========= =========
Variant (clusters, buffers)               Clock mW  BUFx12    Spread    Mean      Setup     Worst
                                                                        insertion before    clock pin
                                                                                  repair    TT (est.)
========================================= ========= ========= ========= ========= ========= =========
t0: own clusters, BUFx12 (route-12)       8.90      1,058     96.5 ps   411.7 ps  -69.4 ps  65.1 ps
t1: own clusters, BUFx4 to BUFx12         9.16      298       138.0     414.7     -85.1     70.7
t3: 30 and 40 um, BUFx12                  5.22      439       88.1      396.1     -92.8     66.1
t4: 30 and 60 um, BUFx12                  5.03      419       118.4     387.5     -169.2    159.6
t5: 40 and 50 um, BUFx12                  4.97      376       107.0     401.2     -171.5    160.9
t6: 30 and 40 um, BUFx4 to BUFx12         4.88      164       81.1      401.5     -64.5     71.2
t7: t3 with -balance_levels               5.22      439       88.1      396.1     -92.8     66.1
========================================= ========= ========= ========= ========= ========= =========

The worst clock pin column includes the clock gates' own clock pins, which the estimate takes about 20 ps above the routed figure (route-12: 65.1 ps here at ``u_input_stage.u_input_gate``, 45.6 ps at sign-off on a register). Clusters of 60 um or of 40 registers let a leaf net reach 160 ps at the weight staging registers. The builder's mixed buffer list with its own clusters (t1) sized the leaves at BUFx8 but kept 9.6 registers a leaf, so it saved nothing. With clusters of 30 registers within 40 um the builder made 326 leaf nets of 26 registers on average, and with the buffer list it sized 268 of their buffers BUFx8 and kept BUFx12 at the root and upper levels (t6). ``-balance_levels`` changed nothing (t7).

Registers on branch nets
------------------------

In every variant one register hung on a net that also drives tree buffers: ``u_sequencer.capture_pixel[1]``, the worst clock pin of route-11 and route-12, on ``clknet_5_8__leaf_core_clk_regs`` in route-12 and on ``clknet_3_2_0_core_clk_regs`` in t3, 5 um from the leaf buffer ``clkbuf_leaf_4_core_clk_regs``. The tree stage now moves every register that hangs on such a net onto the leaf net of the nearest leaf buffer below it. It moved that one register in t9.

Hold margin of the scan inputs
------------------------------

Route-12's hold buffers were inserted at a margin of 20 ps at the tree stage, and 2,687 of its 4,258 hold buffers there delayed scan inputs alone. The hold slack at FF of every data and scan input was taken on route-12's tree database (placement estimates) and on its final database (its SPEF), and compared pin by pin. Of the endpoints within 40 ps of the margin at the tree stage, the routed figure fell by these amounts:

============================ ========= ========= ========= ========= ========= ============
Endpoints within 40 ps       Count     Median    95th      99th      Worst     Worse than
(tree to routed, FF)                             percentile percentile          -10 ps
============================ ========= ========= ========= ========= ========= ============
Scan inputs (SI)             3,482     -0.3 ps   -3.1 ps   -6.3 ps   -27.9 ps  11
Data inputs (D)              2,338     0.0 ps    -8.6 ps   -14.2 ps  -28.1 ps  56
============================ ========= ========= ========= ========= ========= ============

Without hold buffers, a scan hop within one leaf net has 15 to 20 ps of hold slack at FF of its own (3,019 of 7,547 scan inputs lay between 15 and 20 ps, and 430 below 15 ps, in the t3 tree before repair). A margin of 20 ps thus gives most hops a delay cell, and a margin of 12 ps, 5 ps of sign-off's goal and 6.3 ps of the 99th percentile above, gives almost none. The data inputs keep 20 ps, 5 ps and 14.2 ps rounded up. The repair now holds the scan inputs out of a first pass at 20 ps and repairs them to 12 ps after it, at the tree and at global route. The ECO on the routed wires, whose slack equals sign-off's, repairs what is left to 10 ps.

Result at the tree stage
------------------------

t9 is the tree stage of commit 1e5f1e6: t6's tree, the registers moved to leaf nets and the two hold margins.

================================================ =============== ===============
After the tree stage, route-12's placement       Route-12 (t0)   t9
================================================ =============== ===============
Clock power, TT estimate                         8.90 mW         4.80 mW
Register power, TT estimate                      8.83 mW         8.89 mW
Leaf buffers                                     881 BUFx12      268 BUFx8, 58 BUFx12
Tree buffers in all                              1,058 BUFx12    164 BUFx12, 288 BUFx8,
                                                                 10 BUFx4
Dummy-load inverters                             748             114
Spread of ``core_clk`` arrivals, SS / FF         96.5 / 73.3 ps  84.8 / 71.0 ps
Mean insertion, SS / FF                          411.7 / 242.6   400.0 / 233.7
Worst register clock pin, TT (estimate)          50.7 ps         48.8 ps
Hold buffers: scan only / other                  2,687 / 1,571   226 / 1,523
Setup at SS after repair                         -13.4 ps        -2.7 ps
Hold at FF after repair                          +14.8 ps        +11.4 ps
================================================ =============== ===============

The worst register clock pins of t9 lie on leaf nets of the MAC array and the activation sums at 42 to 49 ps, where route-12 had one pin at 50.7 ps and the rest under 28 ps, so the larger leaves leave less room under the 60 ps limit. The 21 delay buffers and 25 upper buffers with one or two loads stay BUFx12; downsizing them would change the balance that the builder set, and they take about 0.2 mW. The register figures here are route-12's RTL; the clock gates that the RTL adds come on top.
