Clock tree, chain ends and routed timing on the databases of run route-8
========================================================================

Run route-8 missed three sign-off items, and the flow's own final report read hold at FF 6.6 ps worse than sign-off. The fixes were judged on the stages that they change, from route-8's own databases, before the full run route-9 was started. These runs used the scripts of commit 3039369 in a build folder that held route-8's placed database, and were started by hand, stage by stage.

Cause of the clock slew miss
----------------------------

The SPEF of route-8 gave the leaf net ``clknet_leaf_99`` of the operand clock 2.35 kOhm, 978 Ohm of it in one resistor next to the driver. The DEF shows what it is: the leaf buffer stood at (43.9, 75.6) um, west of the ``u_left`` SRAM column (x 47.8 to 64.5 um), and all its eleven registers stood east of it at x 68 to 72 um. The wire ran 31.2 um south on M3 along the macro's west edge, 14.3 um east on M4 below the macro, and back north on M5 over it::

    NEW M3 ( 44973 44412 ) ( * 75645 )
    NEW M4 ( 44973 44412 ) ( 59292 * )
    NEW M5 ( 60684 46800 ) ( * 53072 )
    NEW M5 ( 61260 53072 ) ( * 75152 )

The tree builder places a leaf buffer at its branch point, and a branch point on an SRAM is pushed to the macro's edge, which here was the edge away from the registers. The second failing net, ``clknet_leaf_45`` (73.9 ps at TT), and two nets at 42 to 44 ps had the same shape. The cluster sizes and diameters were not the cause: every leaf net whose buffer stood beside its registers read under 35 ps at TT in route-8's sign-off.

The tree stage now moves each leaf buffer that lies more than 5 um outside its registers' bounding box to their median point, with its dummy loads, before legalization. On route-8's placed database it moved 132 of them, many from x 100.2 um, the east edge of the weight SRAMs.

Cause of the port skew miss
---------------------------

Sign-off counts a chain's last flop as the register of its ``scan_out`` port and measures it against the mean clock arrival at all registers of ``core_clk`` (385.9 ps at SS in route-8, which the flow's own mean over 7,473 registers reproduces as 385.8 ps). Chain 0 ended on ``u_mac_array.weight_stage[50]``, on a gated branch 59 ps late. The chain order now ends each ``core_clk`` chain on the register nearest its ``scan_out`` pin among the ungated ones within 10 ps of the mean, or else among all within 5 ps. Chain 0, which runs through the MAC array, holds only two ungated registers, both 45 ps late, so it ends on a gated lane register 3.2 ps from the mean.

Cause of the disagreement at FF
-------------------------------

Two differences were found by timing route-8's final database again. Sign-off sets the cut layers' resistance (17.2 Ohm on V1 to V3, 11.8 on V4 and V5, 8.2 on V6, the values of the platform's RC settings) before it extracts, and the technology LEF has none, so the flow took every via at 0 Ohm and its clock arrivals at FF came out 8 ps early. With the resistance set, the capture clock of the worst path matched sign-off's (260.2 ps) but hold read -3.0 ps. The rest was the reference register of the port budgets: the flow read the constraints before the SPEF, so ``at_mean_arrival`` chose its register on unannotated wires (launch at 204.9 ps against sign-off's 214.1 ps). With the SPEF read before the constraints as well, the flow chose sign-off's register and read exactly sign-off's figures.

==================================================== =========== =========== ============
``finish_timing.tcl`` on route-8's final database    Hold FF     Setup SS    Sign-off
==================================================== =========== =========== ============
As in route-8                                        -0.5 ps     \           +6.1 / +11.6
Via resistance set                                   -3.0 ps     +11.6 ps    +6.1 / +11.6
Via resistance set, SPEF read before the SDC         +6.1 ps     \           +6.1 / +11.6
==================================================== =========== =========== ============

The ECO stage and the known-risk and hand-off scripts now read the constraints the same way. The ECO's session holds both corners, so it takes one reference register for both, where sign-off takes one per corner (``partial[0][8]`` at SS and ``partial[0][19]`` at FF in route-8).

Tree variants on route-8's placed database
------------------------------------------

Both variants move the leaf buffers as above. Variant B bounds the clusters at 20 registers and 20 um, just below the 20.7 um that an SRAM column spans with its halos, so that no cluster could hold registers on both sides of one. The builder's own clustering picks sizes of 10 to 30 and a diameter of 50 um for each clock (CTS-0206), and the registers are dense enough for either: in route-8's final placement a circle of 20 um held a median of 117 registers.

======================================= ============== ============== ==============
After the tree stage (estimates)        route-8        A: own sizes   B: 20 and 20 um
======================================= ============== ============== ==============
Leaf buffers moved                      \              132            67
Spread of ``core_clk`` arrivals, SS     95.1 ps        97.8 ps        141.0 ps
Setup at SS after repair, TNS           -7.5, -8.5 ps  -13.4, -14.5   -6.7, -43.7
Hold at SS / FF after repair            +21.0 / +15.6  +20.7 / +14.8  +29.0 / +6.3
Hold buffers                            4,226          4,258          4,098
======================================= ============== ============== ==============

Variant B spread the arrivals by 43 ps more and left hold at FF short of the 20 ps margin, so the builder's own clustering stays. Variant A went on through global and detailed routing (8 threads): no overflow, setup -63.8 ps and TNS -643.7 ps at global route after repair (route-8: -62.7 and -970.1), and 0 router violations after the first detailed route. The own clock report (``clock_report.tcl``) on its routed wires, before any ECO:

=============================================== ======== ======== ========
Routed, before the ECO                          SS       TT       FF
=============================================== ======== ======== ========
Worst register clock pin slew                   55.2 ps  46.0 ps  42.3 ps
Pins over 60 ps                                 0        0        0
Worst port register of ``core_clk`` from mean   14.0 ps  15.7 ps  16.8 ps
=============================================== ======== ======== ========

The worst pin at every corner is now ``u_sequencer.capture_pixel[1]``, which hangs directly on the upper tree net ``clknet_5_8__leaf_core_clk_regs`` 102 um from its buffer (42.8 ps at TT in route-8's sign-off). It keeps 14 ps to the limit at TT and was left as it is.

ECO on route-8's routed database
--------------------------------

The ECO of commit 3039369 (slew repaired to 5% below the limit, constraints read on the routed wires, a second round only if the new wires leave a miss) ran on route-8's routed database on 6 threads in 36 minutes::

    before at ff: setup 138.1 ps, hold 4.5 ps
    before slew violations: 2
    round 1, hold buffers inserted: 8
    nets changed by the repair: 72
    router violations: 0
    after round 1 at ss: setup 7.9 ps, hold 31.3 ps
    after round 1 at ff: setup 129.1 ps, hold 9.0 ps
    after round 1 slew violations: 0

The first round left no miss, so the second did not run, and it has not yet run anywhere. Sign-off was not run on these databases, and none of them was checked for DRC or LVS.
