First synthesis at 32 and 48 lanes
==================================

The first synthesis of the complete RTL was run at both lane counts that meet
70 frames/s, to set ``LANES`` from the cell count. Both runs read the same RTL
snapshot and ran side by side, one thread each::

   make -f flow/flow.mk flow-synth LANES=32
   make -f flow/flow.mk flow-synth LANES=48

Synthesis is OpenROAD-flow-scripts' Yosys script with the slang frontend, the
slow-corner (WC) Liberty of LVT, RVT and SLVT, no adder map, ``-noabc`` for
Yosys' own pass and ABC's delay script at 943 ps. ``DFFHQx4`` is on the
don't-use list, so every plain flop maps to ``DFFHQNx1``, which has a scan twin.

Results
-------

Counts are from ``synth_stat.txt``, areas are Liberty areas.

=========== ======== ======================= ============ =========
Lanes       Cells    Standard-cell area      Flops        Run time
=========== ======== ======================= ============ =========
32          65,406   7,792 um2               7,808        6 min 20 s
48          78,148   9,362 um2                            8 min 1 s
=========== ======== ======================= ============ =========

The 23 macros add 21,019 um2 in both. The 32-lane count includes 17 clock
gates and the four asynchronously reset flops of the two reset synchronizers.

Decision
--------

32 lanes is nearer the planned 50,000 cells, so ``LANES`` stays at 32. Both
counts are above the plan's estimate of 42,000 and below the ceiling of
100,000. Later RTL changes moved the 32-lane count: the netlist that the
second placement ran on has 59,864 cells and 7,129 um2, with 19% of its
standard cells in SLVT.
