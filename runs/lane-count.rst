Lane count at first synthesis
=============================

The lane count is chosen between the two values that meet 70 frames/s, 32 and 48, as the one whose synthesized cell count lies nearest 50,000. Both were synthesized from the RTL of commit 1a1f686 with ``make -f flow/flow.mk flow-synth`` (``LANES=48`` for the second), using the flow's synthesis settings (slow corner, LVT, RVT and SLVT, no adder map). The counts are those of the synthesized netlist before scan, clock tree and repair, from ``flow/scripts/cell_count.py``.

===== ================ ================= =================== ============================
LANES Cells (macros in) Standard cells    Cell area (um2)     Distance from 50,000
===== ================ ================= =================== ============================
32    58,733           58,710            7,016.4             8,733
48    71,393           71,370            8,604.9             21,393
===== ================ ================= =================== ============================

LANES stays at 32, so the outline, weight bus and power figures of the specification, all made at 32 lanes, stand. The first count at 32 lanes, made before the activation unit was folded into two groups of eight outputs, was 65,406 cells, and 78,148 at 48 lanes, so the choice did not change with that rework.
