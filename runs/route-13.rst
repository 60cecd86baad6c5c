Run route-13: the folded design on release 1.1's flow
=====================================================

Run route-13 was to be the baseline of release 1.2: the RTL of release 1.1, with ECO 1 taken into it, built by release 1.1's flow and signed off, to give the starting figures and sign-off's power table. It started as ``make signoff`` on a clean clone of commit 1ec70da with an empty build folder, at 04:02 UTC on 25 December, on 8 threads for placement and 12 for routing. It found two faults of the ECO stage and was not signed off.

Stages
------

=============================================== ============ ============ ==============
Stage (flow's own figures)                      Setup SS     TNS SS       Hold SS / FF
=============================================== ============ ============ ==============
Clock tree, after repair (4,389 hold buffers)   -6.1 ps      -8.1 ps      +29.1 / +11.2
Global route, after repair (1,466 hold buffers) -33.9 ps     -1,121.1 ps  +31.4 / +2.1
Detailed route (0 violations)                   -11.4 ps     -72.6 ps     +26.8 / +3.4
ECO round 1 (0 violations), 10 slew misses      -1.7 ps      -1.9 ps      +34.9 / +8.6
ECO round 2, in a new session (0 violations)    +10.7 ps     0.0 ps       +30.8 / +10.6
=============================================== ============ ============ ==============

The folded design took 4,389 hold buffers at the tree, against 4,258 in route-12, and 1,466 at global route, against 326.

Faults of the ECO stage
-----------------------

The ECO's setup repair stopped in its first round, on the routed database::

    [ERROR RSZ-0074] Failed to build tree from global routes for pin 'u_mac_array.g_lane\[16\].u_lane.acc\[8\]$_DFF_P_/QN'
      and net '_006641_' at grid (34485, 64695): found route to 1 pins, expected 9

The resizer rebuilds a net's global route from its wires only for a buffering move. Commit d8a76fd caught the error and repaired again by sizing alone in the same session, and the run went on from the routed database with that commit applied. Its second round, in the same session, stopped at the start of its repair with ``[ERROR EST-0104] inconsistent parasitics state``. Commit f531083 runs each round in a session of its own, and the second round was then run by hand from the first round's database, with the scripts of that commit: it ended clean, at +10.7 ps of setup at SS and +10.6 ps of hold at FF.

Sign-off of that database failed on the RTL comparison and on the gate-level workload::

    FAIL  equiv        5 of 6 items passed, 406 s
            fail registers: 14 of 7575 registers' next states differ from the synthesised netlist:
            u_mac_array.g_lane[19].u_lane.acc[13], u_mac_array.g_lane[19].u_lane.acc[14], ... and 9 more
    ERROR power        0 of 1 items passed, 567 s
            error run: the workload test=workload fails on the final netlist: BENCH FAIL entry 0 (tile 0)
            word 0: expected ddbf01f2, seen ffff0000

The error of the first round had left its buffering move half made, and the sizing repair that followed in the same session built on it. Commit 6082b6a drops such a round and runs it again from its input, in a new session, with sizing and pin swaps alone. Sign-off was stopped after the checks above. Slack, electrical, placement, LVS, grid, crossings and bench had passed.

A third attempt ran the ECO again from the routed database with commit 6082b6a on 6 threads. Its first round stopped with RSZ-0074 as before, dropped the database and ran again with sizing alone, as intended. That attempt was stopped in its detailed route, because a second make of the same build folder, which had survived the stop of the second attempt, had started the same ECO on 12 threads beside it, and the memory of the machine then ran out and the release run's ECO was killed. No attempt of route-13 reached a power figure.

Figures not obtained
--------------------

Route-13 gives no sign-off power table of the folded design. The specification's power plan therefore starts from route-12's table, release 1.1's frozen design rebuilt on the same flow, whose RTL lacks only release 1.1's change of the disparity word (59 cells of 58,822). The goal on clock power is set from release 1.1's sign-off figure, 8.79 mW, rather than from a baseline of the folded design.
