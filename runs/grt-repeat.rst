Repeatability of the global route stage
=======================================

Routes 9 to 12 read a worst setup slack of -78.0, -76.1, -56.4 and -76.1 ps at SS before the global route's repair, though the flow had not changed between them. These runs looked for the step that varies. They used the route and tree scripts of commit 1ec70da, whose content stamps equal route-12's, and route-12's placed and clocked databases with its run-time platform. Detailed routing, the ECO and sign-off were not run.

Global route runs
-----------------

The global route stage was run as a copy of its own commands that writes a digest after each step: the access points after ``pin_access``, the guides (``write_guides``) after each global route, worst setup and hold at SS and FF and the worst paths on the global-route parasitics, the listing of instances and net connections after the repair, and the database itself. Runs grt-12a and grt-12b used 12 threads and grt-1a and grt-1b one thread, all on route-12's clocked database. Run grt-12c used 12 threads on route-11's clocked database.

All four runs on route-12's database gave the same output at every step, and the same figures as route-12's own log. The 222,566 access points, both sets of guides, the worst paths, the repair counts (85 and 103 buffers, 141 hold buffers, 82 cells resized) and the 72,857 instances after the repair were equal. Run grt-12c gave route-11's figures exactly, with its 409 hold buffers::

    grt-12a   [INFO GRT-0018] Total wirelength: 709742 um    before repair ss: setup -76.077 ps
    grt-12c   [INFO GRT-0018] Total wirelength: 710108 um    before repair ss: setup -56.378 ps

The stage therefore repeats on 12 threads and on one, and 12 threads give the same result as one. Its figures follow the clocked database, which the table names by the first eight digits of its MD5 sum, as each run's content stamp of the global route records it.

======== ======== ======= =========== ========== ========== ======= ====================
Run      Clocked  Threads First route Setup SS   Hold FF    Hold    Setup SS / hold FF
         database         wirelength  before     before     buffers after second route
======== ======== ======= =========== ========== ========== ======= ====================
route-9  2a605d94 12      709,844 um  -78.0 ps   -34.5 ps   179     -73.7 / -19.0 ps
route-10 6953db54 12      709,742 um  -76.1 ps   -34.5 ps   141     -63.8 / -33.7 ps
route-11 b64b6024 12      710,108 um  -56.4 ps   -35.5 ps   409     -59.4 / +7.7 ps
route-12 6953db54 12      709,742 um  -76.1 ps   -34.5 ps   141     -63.8 / -33.7 ps
grt-12a  6953db54 12      709,742 um  -76.077 ps -34.471 ps 141     -63.792 / -33.650 ps
grt-12b  6953db54 12      709,742 um  -76.077 ps -34.471 ps 141     -63.792 / -33.650 ps
grt-1a   6953db54 1       709,742 um  -76.077 ps -34.471 ps 141     -63.792 / -33.650 ps
grt-1b   6953db54 1       709,742 um  -76.077 ps -34.471 ps 141     -63.792 / -33.650 ps
grt-12c  b64b6024 12      710,108 um  -56.378 ps -35.513 ps 409     -59.391 / +7.688 ps
======== ======== ======= =========== ========== ========== ======= ====================

Step that varies
----------------

The clocked databases of routes 9 to 12 were not byte for byte equal, although the tree stage's stamp (placed database, scripts, scan chains and constraints) was the same in all four runs. Route-10 and route-12 had the same database and the same figures. The record of route-12 says that its clocked database was route-11's, but the stamps show that it was route-10's. Listings of the instances show that the databases differ only in the orientation of two tap buffers in one SRAM clock chain each. The two stand 45 um apart in one column, and the first drives the second.

=============================== ======================== ==========================
Run                             ``u_right_b`` taps 3 / 4 ``u_pyramid_4`` taps 3 / 4
=============================== ======================== ==========================
route-10, route-12 and tree-12b MX / MY                  MX / MY
route-9                         R180 / R0                MX / MY
route-11                        MX / MY                  R180 / R0
tree-12a and tree-1a to tree-1f R180 / R0                R180 / R0
=============================== ======================== ==========================

On route-11's database this moves four access points (the A and Y pins of ``u_pyramid_4.u_macro_clock_tap_3`` and ``_4``), and the first global route then gives other guides for 3,348 of 65,971 nets. The global router is that sensitive to its input, so you can compare its figures only between runs on the same clocked database.

The tree stage was run twice on 12 threads (tree-12a and tree-12b) with a digest after each step. Both were equal through the tree, the leaf moves, the SRAM taps, the scan order, both repairs and the second legalization, and the databases written just before ``optimize_mirroring`` were byte for byte equal. After ``optimize_mirroring`` they differed. Tree-12b wrote route-12's clocked database exactly, and tree-12a a fourth one::

    tree-12a  [INFO DPL-0022] HPWL after           537713.0 u
    tree-12b  [INFO DPL-0022] HPWL after           537712.2 u

===================== ======= ========================= ==================== ================
Run                   Threads Database before mirroring HPWL after mirroring Clocked database
===================== ======= ========================= ==================== ================
route-9               12      \                         537,713.0 um         2a605d94
route-10 and route-12 12      \                         537,712.2 um         6953db54
route-11              12      \                         537,712.2 um         b64b6024
tree-12a              12      bedeba37                  537,713.0 um         ade564b5
tree-12b              12      bedeba37                  537,712.2 um         6953db54
tree-1a to tree-1f    1       bedeba37 (six)            537,713.0 um         ade564b5 (six)
===================== ======= ========================= ==================== ================

The command mirrored 22,814 instances in every run. In each of the two chains it mirrors one of the two taps, and which one varies from run to run. Run on the saved database in a new session, it gave tree-12a's result 20 times of 20 on one thread, 8 of them with the heap shifted, and 8 of 8 on 12 threads. It therefore depends on the state that the tree stage's 12-thread steps leave in the session, not on the database alone. The tool's sources are not at hand, so the mechanism inside the command was not read.

Fix
---

The tree stage repeats on one thread. Six runs of it on one thread (tree-1a to tree-1f), side by side, wrote six byte-for-byte equal clocked databases, each equal to tree-12a's. A run took about 7 minutes, against 4.7 minutes on 12 threads. Commit 20e4777 therefore runs the tree stage on one thread (``flow/route.mk``). Mirroring in a session of its own, or a thread count for ``optimize_mirroring`` alone inside a 12-thread session, was not tried.

``flow/scripts/route_global.tcl`` is unchanged, because the global route stage repeats. Three runs on the clocked databases of three one-thread tree runs, two on 12 threads and one on one thread, gave equal guides, repairs and slacks at every step:

======= ================ ======= =========== ========== ========== ======= ===================
Run     Clocked database Threads First route Setup SS   Hold FF    Hold    Setup SS / hold FF
        from                     wirelength  before     before     buffers after second route
======= ================ ======= =========== ========== ========== ======= ===================
grt-12d tree-1a          12      710,090 um  -56.448 ps -35.513 ps 414     -39.751 / -7.280 ps
grt-12e tree-1b          12      710,090 um  -56.448 ps -35.513 ps 414     -39.751 / -7.280 ps
grt-1c  tree-1c          1       710,090 um  -56.448 ps -35.513 ps 414     -39.751 / -7.280 ps
======= ================ ======= =========== ========== ========== ======= ===================

With the fix the figures from the tree stage on differ from route-12's. The release run of 1.2 is the first full run with it.

Open points
-----------

* The database written after the repair on 12 threads differed in its bytes between grt-12a and grt-12b, as the global-route databases of route-10 and route-12 did, while the instances, connections, guides, access points and slacks were equal. On one thread the two databases were byte for byte equal. Route-10 and route-12 still gave the same detailed route (611,084 um, 667,135 vias, 0 violations), but the content that differs was not found.
* Detailed routing, the ECO and sign-off were not run in these trials. The trial run route-13 built its tree on 12 threads, before the fix.
