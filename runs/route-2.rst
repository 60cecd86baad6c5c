Clock tree to GDS on the current placement
==========================================

This run takes the placement of 23:39 (netlist of 22:39, setup -0.27 ps at
placement, 29,420 um2 at 54%) through every stage after placement::

   make -f flow/flow.mk -f flow/route.mk route

The stages read build/route/placed.odb and build/route/synth.v, which are
copies of that placement and its netlist.

Clock tree
----------

The tree builder made 1,019 buffers, 26 of them delay buffers that balance
the free registers against the branches behind the 17 clock gates. The 23
SRAM clock chains took six rounds and ended within 14.8 ps of their
targets at SS. The tree stage took 10 min 17 s.

============================ ============= =============
Figure                       Before repair After repair
============================ ============= =============
Setup WNS at SS              -113.4 ps     -24.5 ps
Setup TNS at SS              -16,273 ps    -192.2 ps
Hold WNS at SS               -80.5 ps      10.5 ps
Hold WNS at FF               -67.8 ps      6.2 ps
Hold buffers                               6,017
Design area                  29,420 um2    30,206 um2
============================ ============= =============

The SRAM clock pins arrive ahead of the mean of the registers that drive
their inputs by:

============== ============== ==============
Corner         Lead, least    Lead, most
============== ============== ==============
SS             23.8 ps        50.9 ps
FF             10.7 ps        27.9 ps
============== ============== ==============

The registers' own clock arrivals (mean of early and late) spread as
follows. Most of the spread lies between branches behind different clock
gates.

======== ====== ========= ======== ======== ======== ========
Clock    Corner Registers Least    Mean     Most     Sigma
======== ====== ========= ======== ======== ======== ========
core_clk SS     7,475     374.0 ps 436.7 ps 491.3 ps 23.5 ps
core_clk FF     7,475     219.7 ps 267.5 ps 313.4 ps 16.8 ps
apb_clk  SS     78        75.5 ps  75.9 ps  76.2 ps  0.2 ps
apb_clk  FF     78        42.7 ps  43.0 ps  43.3 ps  0.1 ps
======== ====== ========= ======== ======== ======== ========

Global route
------------

Global route at the adjustment of 0.10 took 62 s and ended with no
overflow. Timing from its routes, before and after repair on them:

============================ ============= =============
Figure                       Before repair After repair
============================ ============= =============
Setup WNS at SS              -33.5 ps      -24.2 ps
Setup TNS at SS              -729.7 ps     -234.0 ps
Hold WNS at SS               -33.1 ps      8.0 ps
Hold WNS at FF               -9.9 ps       0.7 ps
Hold buffers                               483
Design area                  30,206 um2    30,253 um2
============================ ============= =============

Repair first ran inside incremental global routing, as the stock flow
does. It stopped twice at the same tile, once with the clock tree's
non-default rules on and once with them taken off::

   [ERROR GRT-0229] Vertical edge usage exceeds the maximum allowed. (54, 197) usage=65535 limit=3400

The stage now repairs with the parasitics of the first routes (new nets by
estimate), legalizes, and routes every net again, which costs one more
minute. The second route also ended with no overflow. ``check_antennas``
found nothing, because the technology LEF has no antenna rules, so antenna
repair did not run. Fifteen inputs of one net remain up to 5.2 ps over the
320 ps slew limit. The stage took 16 min 6 s.

The setup misses left are in the MAC lanes' accumulators
(``u_mac_array.g_lane[3].u_lane.acc[21]`` is the worst).

Detailed route
--------------

The first two attempts stopped in track assignment::

   [INFO DRT-0181] Start track assignment.
   Signal 11 received
    3# drt::FlexTAWorker::initFixedObjs() in /usr/local/bin/openroad.bin

The seven-metal technology keeps the cut layer V9 (and Pad) above M7 but
no via on it. A twenty-cell design with M6 and M7 straps crashed the same
way, and routed once V9 had a default via. The detailed-route stage now
gives V9 a small default via for the run only. No wire uses it, and the
final database is read back from the seven-metal LEFs and the DEF, so it
holds only their layers and vias.
