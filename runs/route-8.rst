Full run in the frozen outline, with clock wires kept in the ECO
================================================================

``make signoff`` was started on a clean checkout of commit 8480aa7 with an
empty build folder, on 8 threads to placement and 12 from the clock tree
on. It differs from run route-6 in two ways: the floorplan takes the outline
frozen at RTL freeze (259.146 by 216.0 um) instead of sizing the die from
the netlist, and the ECO keeps the wires of the clock nets that its repair
leaves alone. While the global route ran, the ECO script of commit 8e3a38a,
which repairs slew without a margin (run route-7), was checked out over
it; no stage before the ECO reads that file. After sign-off the checkout was moved to commit 308eff3, and ``make route-image route-risks`` redid only the layout picture and the known-risk report, whose scripts had changed. The hand-off views were packed from these results, and ``signoff run --record`` ran on them again (below).

============================ ============= ==============================
Stage                        Time          Result
============================ ============= ==============================
Synthesis to scan stitch     5 min         58,822 cells synthesized, 51.9% of the core at synthesis
Placement                    11 min        setup met at SS (TNS 0)
Clock tree and repair        4 min         setup -7.5 ps at SS, TNS -8.5 ps, hold +21.0 / +15.6 ps at SS / FF, 4,226 hold buffers
Global route and repair      11 min        no overflow, setup -62.7 ps, TNS -970.1 ps, hold +27.8 / -19.1 ps, 438 hold buffers, 0 antenna violations
Detailed route and fill      25 min        0 violations after pass 6
Timing ECO                   29 min        0 violations after pass 12, 7 hold buffers, 17 resized, 2 clones
Final database to timing     7 min         setup +23.5 ps, hold +33.7 ps at SS; hold -0.5 ps at FF (own report)
signoff run                  24 min        SIGNOFF FAIL: 26 passed, record failed, clocks and electrical open
============================ ============= ==============================

The detailed route and the ECO ran beside run route-7's ECO and sign-off,
so their times are longer than alone.

Clock tree
----------

The registers of ``core_clk`` arrive between 357.8 and 452.9 ps at SS
(spread 95.1 ps, standard deviation 19.0 ps, against the target of
110 ps) and between 207.6 and 278.1 ps at FF. The SRAM clock pins lead the
registers that drive their inputs by 25.9 to 46.7 ps at SS and 15.7 to
39.0 ps at FF (target 40 ps at SS). The tree stage inserted 4,226 hold
buffers: 2,707 on scan inputs only, 944 on scan and logic, 551 on logic, 22
on register data inputs and 2 on SRAM inputs.

Global route
------------

No overflow. The signals used 13.95% of the M6 and 3.77% of the M7 tracks
that the straps leave (15.44% over all layers in run route-6). Hold at FF
read -19.1 ps after the repair, whose estimates for its new nets had given
no violation; the ECO repairs hold on the routed wires.

Timing ECO
----------

On the routed database the ECO measured setup -18.3 ps at SS (TNS
-42.6 ps, 14 endpoints), hold +4.5 ps at FF and 2 slew violations. No
register launched enough failing paths for the useful-skew step. The
repair buffered one net for slew, resized 17 cells and cloned 2 for setup
(to +10.0 ps on its estimates) and inserted 7 hold buffers. It then took
the wires off 65,439 signal nets, kept those of 1,166 clock nets, and
routed to 0 violations after 12 passes (21,108, 2,633, 1,612, 171, 62,
22, 17, 17, 1, 1, 1, 0). Its own report after the route::

   after at ss: setup 11.6 ps, hold 31.8 ps
   after at ff: setup 134.0 ps, hold 9.3 ps
   after slew violations: 1

The flow's final report, one corner a session with parasitics extracted
from the final database, gave hold -0.5 ps at FF (TNS -1.3 ps).
Sign-off, which read +6.1 ps there, and the ECO agree within 3.2 ps, and
they agreed to 0.1 ps in run route-6, so the final report is not used to
judge hold. Why it differs has not been found.

Sign-off
--------

``signoff run signoff/abeam_due.toml -j 8`` ended::

   SIGNOFF FAIL abeam_due (not signed off): 26 passed; failed: record; open: clocks, electrical; not applicable: frozen, antenna, rebuilt, levels, faults

Its lines are in ``runs/route-8-signoff.txt`` and the worst paths at SS
and FF in ``runs/route-8-paths.txt``.

========================= =============================== ===============================
Figure                    Run route-6                     Run route-8
========================= =============================== ===============================
Die                       55,859 um2 (goal missed)        55,975.5 um2 (goal met)
Setup at SS               +2.1 ps                         +11.6 ps
Hold at SS / FF           +20.9 / +0.5 ps                 +16.9 / +6.1 ps
Slew over 320 ps          6 to 8 pins                     1 pin at SS (328.6 ps)
Clock slew over 60 ps     22 pins (90.4 ps)               22 pins (84.7 ps)
Port skew of core_clk     11.2 ps                         59.1 ps at SS (limit 47.2 ps)
Static drop VDD / VSS     1.36% / 1.29%                   1.38% / 1.33%
Power                     87.8 mW, SRAMs 60.8 mW          87.9 mW, SRAMs 60.8 mW
Placed cells              64,948                          65,041
Wire                      611.6 mm, 666,724 vias          612.0 mm, 646,469 vias
========================= =============================== ===============================

The misses that remain:

* clocks, slew: 84.7 ps at TT against 60 ps on 22 pins, all on leaf net
  ``clknet_leaf_99`` of the MAC array's operand clock. Its BUFx12 driver
  switches in 31.5 ps, and the far pins read 96.8 ps at SS on the routed
  database before the ECO and 83.4 ps after it, so the wire of that leaf
  net makes the slew, not the ECO. The net has 12 pins within a box of
  27.7 by 4.3 um and 15.3 fF. In ``final_ss.spef`` its wire has 2.35 kOhm
  in 35 resistors, one of them 978 Ohm. Which layer or via that resistor
  is was not read, and why the wire is that resistive has not been found. In run route-6 the same leaf nets read
  29 ps before its ECO. A bound on the wire length of the tree's leaf
  clusters is the next fix to try; it has not been tried.
* clocks, port skew: ``u_mac_array.weight_stage[50]`` ends scan chain 0,
  so it counts as the register of ``scan_out[0]``. Its gated clock arrives
  59.1 ps after the port registers' mean at SS. The chain order by leaf
  clock net, which the tree stage makes, does not choose the chain's last
  flop by its clock arrival.
* electrical: one pin, ``_079928_/B``, at 328.6 ps at SS. The net is
  driven by ``u_mac_array.weight_stage[184]$_DFF_P_/QN`` (SDFHx1) to the
  next flop's scan input and a NAND2. The flow reads 312.9 ps there
  without sign-off's 5% derate, so the ECO's slew repair, which has no
  margin since run route-7, left it.
* record: power moved from the 151 mW that run route-4 recorded.

``signoff run signoff/abeam_due.toml --record -j 8`` on the same results,
with the pending rows for clocks and electrical, then ended::

   SIGNOFF OPEN abeam_due (not signed off): 26 passed; open: clocks, electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

with the same figures, and wrote ``runs/signoff.csv`` (``runs/route-8-record.txt``).

The own checks passed on the same results: scan shift through all 8
chains (7,547 flops), four-state, GDS layers, the vias of the DEF in the
GDS, SLVT share 13.62%, outline 1.1998:1 at 51.90%. Each failed on its bad
input. The hand-off views were packed (``make handoff HANDOFF_RUN=route-8``)
and their check passed.

The layout is ``runs/route-8-layout.png`` and the drop maps are
``runs/route-8-ir-VDD.png`` and ``runs/route-8-ir-VSS.png``.
