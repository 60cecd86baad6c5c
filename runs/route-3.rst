First full run from a clean checkout
====================================

``make signoff`` was started on a clean checkout of commit 62f1a7b with an
empty build folder. Synthesis, floorplan, grid, scan and placement were
repeated after the scan stitch fix (runs/scan-shift-1.rst), and the clock
tree onwards ran on 12 threads from commit 05ffac0.

============================ ============= ==============================
Stage                        Time          Result
============================ ============= ==============================
Placement                    about 37 min  setup -0.27 ps at SS, 29,419 um2, 54%
Clock tree and repair        20 min        setup -24.5 ps at SS, hold +10.5 / +6.2 ps at SS / FF, 6,017 hold buffers
Global route and repair      20 min        no overflow, setup -25.2 ps, TNS -192.8 ps, hold +7.2 / +4.7 ps, 451 hold buffers
Detailed route               2 h 32 min    14 violations after 64 passes
Fill                         failed        DPL-0050, nothing written
============================ ============= ==============================

Detailed route
--------------

The violation count fell from 23,308 after the first pass to 3,648, 2,777
and 736, and reached 14 at pass 10. Passes 11 to 64 changed nothing and took
75 minutes. The 14 are all of one kind::

   violation type: Metal Spacing
       srcs: inst:u_pyramid_7.u_macro net:u_pyramid_6.rdata\[0\]
       bbox = (183.9060, 88.8960) - (183.9300, 88.9440) on Layer M4

The macros of each column are stacked at their height of 42 um, so they
abut. The lowest pin of each (``rd_out[0]``, 48 nm above its bottom edge)
lies within the M4 spacing of the obstruction of the macro below, and no
route to it can be legal. The fix is a gap between stacked macros in the
floorplan. It has not been made or run.

Fill
----

Fill stopped with::

   [ERROR DPL-0050] No fillers found for RVTN.

The stage listed only the LVT fillers, and rows beside RVT and SLVT cells
need their own. The database was written only after fill, so the routing
was lost. The stage now lists the fillers of every Vt (a trial on the
global-route database placed 731,096 of them), writes the routes before
fill, and stops the router after 24 passes.

Not run
-------

The ECO, the GDS, routed timing, the scan shift on the final netlist and
the sign-off run did not run. A second run of detailed routing from the
same global-route database was started on commit 60d4977 and had not ended
when these figures were written.
