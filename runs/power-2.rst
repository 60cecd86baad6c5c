Trial power-2: the power measures through the first ECO round
=============================================================

Run power-2 took the power measures through the flow before the release run: the clock gates of commit 71e0b5b, the clock tree and hold margins of commit 1e5f1e6 and the scan margin at global route of commit b33afe8, from a clean clone with an empty build folder. Placement used 8 threads and the later stages 12, the tree stage too, since it ran before the tree stage was put on one thread (record grt-repeat). It was stopped in the second ECO round, and no sign-off ran on it.

Stages
------

=============================================== ============ ============ ============== ==============
Stage (flow's own figures)                      Setup SS     TNS SS       Hold SS / FF   Hold buffers
=============================================== ============ ============ ============== ==============
Clock tree, before repair                       -107.5 ps    -5,072.7 ps  -97.4 / -66.5  \
Clock tree, after repair                        -0.2 ps      -0.2 ps      +19.0 / +9.6   1,552
Global route, after repair                      -37.2 ps     -238.9 ps    +16.7 / +4.9   +330
Detailed route (0 violations)                   -3.5 ps      -4.5 ps      +18.8 / +2.8   \
ECO round 1, on its new wires (0 violations)    +17.1 ps     0.0 ps       -7.0 / -10.4   +14
=============================================== ============ ============ ============== ==============

Route-12 had 4,258 hold buffers after its tree and 4,681 at the end, 2,745 of them on scan inputs only. This run had 1,896 after the first ECO round, 231 on scan inputs only. Its tree spread the ``core_clk`` arrivals over 103.4 ps at SS (route-12: 97.8 ps), with a mean insertion of 393.7 ps at SS (410.4 ps), and moved two registers from branch nets to leaf nets.

The miss after the first ECO round
----------------------------------

Every signal net is routed again in the first ECO round, and one hold path then missed, at both corners. It is a scan hop between two clock-gate groups, from the lookup unit's window register to a pooler register, whose clocks arrive 65 ps apart at FF::

    Startpoint: u_lookup.window[259]$_DFF_P_ (clock network delay 175.1 ps)
    Endpoint: u_pooler.pyr_wdata_l1[50]$_DFF_P_ (clock network delay 240.2 ps)
    0.8   11.3   28.3  203.4 v u_lookup.window[259]$_DFF_P_/QN
   10.6   28.5   15.7  219.2 v wire11086/Y (BUFx2_ASAP7_75t_SL)
         37.6    8.0  227.2 v u_pooler.pyr_wdata_l1[50]$_DFF_P_/SI
                      -10.4   slack (VIOLATED)

It was the only scan input, and there was no data input, below 0 ps. The chain order walks leaf nets nearest first, so a chain crosses from one clock-gate group to another where their registers meet, and such a hop carries the skew between the groups. Its hold then follows the routed clock and data wires more than a hop inside one leaf net does.

Second round in one session
---------------------------

The ECO's second round repaired the hold path (6 hold buffers) and routed every signal net again in the same OpenROAD session. Its detailed route reported 86,756 violations at 90% of the first pass, against 12,265 at 80% in the first round, as in trial eco-2 of release 1.0, and the run was stopped. In the baseline run route-13 the second round in one session stopped at the start of its repair with ``[ERROR EST-0104] inconsistent parasitics state``. Commit f531083 therefore runs one round a session: the make rule runs a second round from the first round's database in a new session, with its own extraction, when the first leaves a miss.

Not run: the second round in a new session, the power recovery stage, sign-off, and power on this run's layout.
