Full run with the ECO routing every signal net again
====================================================

``make signoff`` was started on a clean checkout of commit 43bc852 with an
empty build folder on a new machine, on 8 threads to placement and 12 from
the clock tree on. The flow inputs up to the routed database are those of
run route-5. Before the ECO stage began, the checkout was moved to commit
ff800a4, which turns the ECO's repair on again and routes every signal net
again after it. The ECO crashed twice in its setup repair (below). Commits
159be00 and a54de89 fixed that, and ``make signoff`` was started again on
a54de89. It went on from the ECO, through the final database, the GDS and
routed timing, to ``signoff run`` and the own checks. No stage before the
ECO reads the files changed in between.

============================ ============= ==============================
Stage                        Time          Result
============================ ============= ==============================
Synthesis to scan stitch     5 min         58,822 cells synthesized
Placement                    9 min         setup met at SS (TNS 0)
Clock tree and repair        4 min         setup -10.0 ps at SS, TNS -24.5 ps, hold +23.9 / +15.7 ps at SS / FF, 4,139 hold buffers
Global route and repair      9 min         no overflow, setup -44.3 ps, TNS -785.8 ps, hold +21.9 / +8.3 ps, 488 hold buffers
Detailed route and fill      19 min        0 violations after pass 9
Timing ECO                   21 min        0 violations after pass 9, 10 hold buffers, 1 clone, 1 register on an earlier clock net
Final database to timing     6 min         setup +15.6 ps, hold +33.1 ps at SS; hold +2.3 ps at FF (own report)
signoff run                  26 min        SIGNOFF FAIL (below)
============================ ============= ==============================

The stages before the ECO gave the figures of run route-5 to the decimal,
except the detailed route, which took one pass fewer (23,332, 3,603,
2,453, 236, 49, 13, 10, 10 and 0 violations).

Timing ECO
----------

The first two attempts stopped in ``repair_timing -setup``::

   Signal 11 received
    2# grt::GlobalRouter::getPinGridPositions(odb::dbNet*)
    3# rsz::Resizer::makeBufferedNetGroute(sta::Pin const*, sta::Scene const*)

once in the buffer-removal move and once in the buffering move. With the
SPEF read, the resizer times a new buffer's nets from global routes, and
the ECO session had none. The ECO now routes globally before its repair.

The third attempt measured setup -6.3 ps at SS and hold -2.7 ps at FF on
the routed database, moved the clock of ``u_mac_array.product_first`` to a
tree net 8.9 ps earlier at SS, cloned one cell and inserted 10 hold
buffers. It then took the wires off all 66,524 signal and clock nets and
routed them again from new global routes. The router reached 0 violations
after 9 passes (21,793, 3,530, 2,521, 179, 76, 38, 23, 23, 0), with no
DRT-1231. After it the ECO's own report gave setup +2.1 ps at SS, hold
+0.5 ps at FF and 8 slew violations.

Sign-off
--------

``signoff run signoff/abeam_due.toml -j 8`` ended::

   SIGNOFF FAIL abeam_due (not signed off): 21 passed; failed: rtl, routing, ir, slack, clocks, goals, record; open: electrical; not applicable: frozen, antenna, rebuilt, levels, faults

rtl, routing, ir and slack failed only because their pending rows had
nothing left under them:

=========== ================================ =================================
Check       Run route-4                      Run route-6
=========== ================================ =================================
slack       setup -2.2 ps at SS, hold -16.9  setup +2.1 ps at SS, hold +0.5 ps
            ps at FF                         at FF, every mode and corner
ir          VDD 7.20%, VSS 4.33%             VDD 1.36% (9.54 mV), VSS 1.29%
                                             (9.03 mV)
power       151.1 mW, SRAMs 123.4 mW         87.8 mW, SRAMs 60.8 mW
rtl         6 outputs, 377 registers differ  68 of 68 outputs, 7,687 of 7,697
                                             registers proved, 10 on 64 random
                                             runs of 20,000 cycles
routing     rule check stopped (DRT-0233)    0 violations
electrical  55 pins over the slew limit, 24  6 to 8 pins over, 0 unbuffered
            unbuffered output ports          ports
clocks      pass                             22 pins over the clock slew limit
=========== ================================ =================================

The misses that remain:

* electrical: 6 pins over the 320 ps slew limit at SS and TT and 8 at FF
  (worst 355 ps at FF), all scan-enable pins in the MAC array. Their
  wires were routed again after the ECO's repair, which had kept no slew
  margin.
* clocks: 90.4 ps of clock slew at TT against 60 ps on 22 pins, all on one
  leaf net of the lane 0 operand clock. The same pin had 29 ps at SS on
  the routed database before the ECO and 86 ps after it, so the cause is
  the clock wires routed again.
* goals: the die is 55,859 um2 against the outline frozen at RTL freeze
  (55,970 to 55,980 um2). The floorplan still sized the die from the
  netlist, which shrank with the gated SRAM clocks and the constant
  outputs. The floorplan now takes the frozen outline.
* record: power moved from 151.1 to 87.8 mW.

The own checks passed on the same results: scan shift through all 8
chains (7,547 flops), four-state, GDS layers, SLVT share 13.79%, outline
1.2003:1 at 52.01% (on the smaller die), and each failed on its bad input.

Run route-7 took the routed database of this run through the ECO again
with a 20% slew margin in its repair and with the clock wires kept. Run
route-8 starts from a clean checkout with the frozen outline.
