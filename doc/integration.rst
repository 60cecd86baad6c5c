Abeam-DUE integration notes
===========================

Abeam-DUE is delivered as one flat hard block, ``abeam_due``, for the SoC's seven-metal stack. This note gives what you need to place it and connect it. The pins and registers are given in the Abeam-DUE interface document.

Clocks and resets
-----------------

``core_clk`` runs at 1.06 GHz (0.943 ns) and ``apb_clk`` at 100 MHz. The two are asynchronous, and the block makes its own crossings. Both clocks must run whenever either reset is asserted. Each reset is asserted asynchronously, is synchronized inside the block, and has a minimum low time (64 ``core_clk`` and 5 ``apb_clk`` cycles for ``core_rst_n``, 8 ``apb_clk`` cycles for ``apb_rst_n``).

Port budgets
------------

The block was closed with these delays outside it, counted from the mean clock arrival at its port registers. Each group sits on one edge, so route the SoC side of it from that edge.

================== ====== ============================= ==============================
Group              Edge   Input delay                   Output delay
================== ====== ============================= ==============================
Feature input      West   613 ps                        613 ps on ``feat_ready``
Disparity output   East   424 ps on ``disp_ready``      424 ps
APB                North  4.5 ns                        4.5 ns
Scan               South  half the clock period         half the clock period
================== ====== ============================= ==============================

Every input is taken to be driven by a BUFx4 cell, and every output to drive 4 fF.

Test
----

In functional mode ``scan_en`` must be held at 0. In scan shift both clocks run at 100 MHz, ``scan_en`` is 1 and both resets are held inactive. There are eight chains. Chains 0 to 6 shift on ``core_clk`` and chain 7 on ``apb_clk``, so no chain crosses a clock domain. ``scan_in[n]`` feeds chain n and ``scan_out[n]`` ends it.

Power
-----

The block has one supply, VDD and VSS, at 0.7 V typical. It takes its supply from the SoC's M7 grid at feed points on a 40 um pitch: VDD at x = 20 + 40i, y = 20 + 40j and VSS at x = 40 + 40i on the same rows, in um from the block's origin. The block's own static drop limit is 2.5% of the supply on each rail at the sustained workload, so the SoC's grid down to those points must be budgeted on top of it. The block uses no layer above M7.

Views
-----

``make handoff`` writes the block's views to ``build/handoff/`` from the final database.

=============================== ==========================================================
File                            Content
=============================== ==========================================================
``abeam_due.gds``               Layout, routed and filled, on M1 to M7
``abeam_due.lef``               Abstract with pins and obstructions on every used layer
``abeam_due_ss.lib``            Timing model at SS, from the routed parasitics
``abeam_due_ff.lib``            Timing model at FF, from the routed parasitics
``abeam_due.v``                 Gate-level netlist, without taps and fill
``abeam_due_ss.spef``           Extracted parasitics for the SS view
``abeam_due_ff.spef``           Extracted parasitics for the FF view (the same RC rules)
``func.sdc``, ``shift.sdc``     Constraints of the two modes
=============================== ==========================================================

Each timing model is written in a session with only its own corner loaded, and with ideal drivers at the inputs, so add your own driver when you time the block in the SoC. The SRAM macros have only a typical Liberty view, derated in the constraints, so both timing models are estimates.
