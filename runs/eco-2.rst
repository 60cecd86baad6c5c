ECO trial on the routed database of run route-9
===============================================

The ECO of commit b38f3a0, which gives every net that the repair leaves alone its first route's global-route guides back before the detailed route, was run by hand on run route-9's routed database (6 threads, 24 December, 14:48 to 16:36 UTC), with the scripts of ``/work/main`` at that commit. Its first round was compared with route-9's own first round, which ran from the same database with new global routes for every net.

First round
-----------

Both rounds made the same repair: one register moved to an earlier clock net, 3 cells resized, 20 hold buffers, 64 nets changed. The router then laid 65,325 signal nets again, in 10 passes down to 0 violations (22,654 after the first).

======================================== ================== ==================
After round 1, flow's own figures        route-9 (new       eco-2 (first
                                         guides)            route's guides)
======================================== ================== ==================
Setup at SS, TNS                         -37.7, -90.6 ps    -18.9, -18.9 ps
Hold at SS / FF                          +15.6 / -0.3 ps    +24.2 / +4.3 ps
Pins over the slew limit                 25                 18
======================================== ================== ==================

With the first route's guides the wires moved the timing much less, but two misses remained, and both come from one net. All 18 slew misses are load pins of ``net7875``, which a BUFx5 (``place7876``) drives to 21 loads over a box of 35 by 52 um. Its extracted wire has 6.7 kOhm in 110 resistors, because it runs on M2 and M3 (46 and 36 Ohm/um in the platform's RC settings), and its far loads read 340 to 351 ps at SS while the driver reads 79 ps. The worst setup path, ``u_mac_array.product_first`` to ``g_lane[2].u_lane.acc[21]``, goes through one of those loads (``place7875``, 178.9 ps from driver to its output). The same net had the worst slew pins of route-9 as well (``place7875/A`` at 352.2 ps).

The resizer does not see such a net. ``repair_design`` found 5 slew violations in the first round and 1 in the second, where the timer counted 8 and 18 pins, and the wires that it planned did not cure ``net7875``. It times the routed nets from the SPEF but buffers on its own estimate (EST-0027), which assumes no wire.

Second round in the same session
--------------------------------

The second round changed 11 nets (4 hold buffers). Its detailed route began at 120,810 violations and stood at 96,730 after three passes, against 22,654 and 1,647 in the first round on the same design. It was stopped there, so the second round gave no figures. A second detailed route in one OpenROAD session has now gone wrong twice: with DRT-0255 on kept clock wires in route-9, and with this count here.

Fix that followed
-----------------

Commit 8de9e17 adds a step to each round, ahead of the repair. Every signal net whose load pin reads within 5% of the slew limit on the routed wires, while its driver reads under 80% of it, has its loads split in two across the wider side of their box, and each half gets a BUFx6f at its centre. On the first round's database of this trial it split only ``net7875`` and left no slew miss on the timer's figures, with the two new nets not yet routed. Run route-11 was started on that commit. A second round in a session of its own was not written, since route-10 needed none.
