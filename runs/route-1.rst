First clock tree and global route
=================================

The first pass of the new stages ran on the placement of 22:11 (netlist of
21:48, 59,004 placed cells, setup -134.9 ps at placement), which a later
placement has since replaced. It was run to shake out the scripts, and it
decided the global-route layer adjustment::

   make -f flow/flow.mk -f flow/route.mk route-cts route-global

Clock tree
----------

``clock_tree_synthesis`` built one tree per clock from ``BUFx12_ASAP7_75t_L``
with the clock wire estimated on M5. The 17 clock gates are sinks of the
``core_clk`` tree, and the builder balanced their branches against the
free registers with 30 delay buffers::

   [INFO CTS-0036]  inserted 30 delay buffers
   cts: 362 buffers in the ungated core_clk tree

The 23 SRAM clock pins were taken off the clock before the tree and then
hung on it by a buffer chain each (one to five ``BUFx12``). Each chain's
source is the tree net whose arrival puts the pin 40 ps ahead of the mean
arrival at the registers that drive the SRAM. Six rounds of choosing and
measuring left every pin within 10.6 ps of that target at SS:

============== ============== ==============
Corner         Lead, least    Lead, most
============== ============== ==============
SS             24.5 ps        47.8 ps
FF             7.9 ps         40.1 ps
============== ============== ==============

Timing repair at both corners then gave:

============================ ============= =============
Figure                       Before repair After repair
============================ ============= =============
Setup WNS at SS              -172.3 ps     -24.1 ps
Setup TNS at SS              -21,602 ps    -33.6 ps
Hold WNS at SS               -104.4 ps     12.6 ps
Hold WNS at FF               -93.5 ps      3.5 ps
Hold buffers                               6,650
Design area                  29,429 um2    30,240 um2
============================ ============= =============

The two setup misses left end at ``feat_ready``. The hold buffers went
mostly to scan inputs: before repair, and before the SRAM clocks were
connected, 1,495 of the 2,033 endpoints with negative hold slack were ``SI``
pins and 538 were ``D`` pins. The registers' clock
arrivals at SS spread from 448 to 547 ps (standard deviation 16.8 ps), most
of it between branches behind different clock gates.

Global route
------------

With the layer adjustment of 0.25 that placement uses, global route needed
26 extra iterations to clear its overflow and took 9 min 29 s. It ended
with no overflow, but the timing from its routes was far worse than the
placement estimate::

   route_global: before repair at ss: setup -387.7 ps, hold -232.5 ps
   route_global: before repair at ff: setup 18.1 ps, hold -238.9 ps

The worst path showed why. The net from
``u_mac_array.g_lane[6].u_lane.product[3]`` spans 26 um, but its guides run
down to y = 64 um and up to y = 153 um on M5 before coming back, so its
load rose from 11.8 fF (placement estimate) to 42.4 fF and the flop's
output slew to 551 ps. The clock leaf that feeds the lane clock gate rose
from 12.1 to 30.8 fF in the same way. The overflow iterations had pushed
nets in the MAC array out of the crowded tiles. Setup repair on these
routes made no progress in 20 minutes, so the run was stopped there.

The same clock-tree database was then routed globally with other
adjustments, and timed from the routes:

========== ============= =========== =========== ============ ============
Adjustment Extra passes  Run time    Setup WNS   Setup TNS    Hold WNS FF
========== ============= =========== =========== ============ ============
0.25       26            9 min 29 s  -387.7 ps   -51,232 ps   -238.9 ps
0.10       0             82 s        -100.6 ps   -3,275 ps    -7.6 ps
0.00       0             31 s        -61.0 ps    -1,660 ps    -6.2 ps
========== ============= =========== =========== ============ ============

None overflowed. The routing stages use 0.10, which keeps a tenth of every
layer in reserve for the detailed router.

Not checked
-----------

This database was not routed in detail. Three tree-builder settings were
compared on it before repair (the defaults, ``-balance_levels``, and a sink
cluster of 30 within 60 um); ``-balance_levels`` changed nothing, and the
larger clusters cut the clock buffers from 1,016 to 397 and the mean
insertion by 33 ps, but left the spread as it was. The defaults were kept.
