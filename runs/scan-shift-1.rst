Scan shift on the netlist after the clock tree
==============================================

The own scan shift simulation was run on the netlist written from the
global-route database of run route-2 (clock tree, 6,500 hold buffers, the
placement of place-4)::

   python3 checks/scan_shift.py grt.v build/flow/scan_chains.txt

Every chain failed, with the ones of the pattern unknown at ``scan_out``::

   scan_shift: chain 0 on core_clk: pattern not seen, 37 of 64 bits unknown where it was due (first bits x00x0x0xxx0xxxx0)
   FAIL scan_shift: 0 of 8 chains, chain 0, 1, 2, 3, 4, 5, 6, 7 did not shift the pattern

Cause
-----

Each ``scan_out`` bit had two drivers in the netlist: the end of its chain,
and the buffer that synthesis placed between a tie-low cell and the port.
The stitch moved the port to the chain end but kept the old net, because
the buffer was still on it, and that net kept the port's name. The written
netlist then showed the buffer driving the port. A 1 at the chain end
against the tie's 0 simulated as unknown.

With the eight buffers removed from a copy of the netlist, the unchanged
check passed every chain::

   PASS scan_shift: 8 of 8 chains shift, 7549 flops

Fix
---

The stitch now removes a net that drives nothing, with the buffers and tie
cells that fed it (16 cells). On the placed database of place-4 this
removed the eight buffers and eight tie cells, and nothing else.

The check now counts the drivers of every net before it simulates and
fails on a net with more than one. It also gives flop and latch outputs a
delay of 10 ps in its cell models, because a flop on a short clock branch
otherwise changes its output before a flop on a long branch has sampled
it. Its sample netlist has gained a clock tree with an early and a late
branch, a clock gate, hold buffers and, as a bad input, the stale tie.

============================== ============================= ==================
Input                          Before                        After
============================== ============================= ==================
grt.v of route-2               0 of 8 chains, unknown bits   fails: 8 nets with more than one driver
grt.v without the 8 buffers    not run                       8 of 8 chains, 1 min 53 s
sample netlist                 passes                        passes (52 flops)
sample with the stale tie      not run                       fails as it must
============================== ============================= ==================

The fixed stitch takes effect from the next placement. The check has not
yet been run on a netlist placed with it.
