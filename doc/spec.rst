Abeam-DUE specification
=======================

Abeam-DUE refines stereo disparity for one camera pair of an XR headset SoC. It takes left, right and context features for a tile of two rows by up to 128 pixels at quarter resolution, builds a four-level correlation pyramid, and runs a GRU-style update cell over every pixel for up to eight iterations. It returns one 32-bit disparity word per pixel. The block is implemented flat as one level, ``abeam_due``, on ASAP7 with a seven-metal technology derived from the kit at build time. The ports, registers and reset behaviour are given in the Abeam-DUE interface document. This document gives the function bit for bit, the schedule, the units and memories, and the floorplan and clocking. It describes release 1.1.

Function
--------

All values are integers. ``>>>`` is an arithmetic right shift (rounding towards minus infinity), ``sat8(v)`` clamps to -128 to 127, ``sat12(v)`` clamps to -2048 to 2047, and ``clamp(v, lo, hi)`` clamps to the range given. Features, weights, hidden state and correlation values are signed INT8.

Tile and pixel numbering
~~~~~~~~~~~~~~~~~~~~~~~~

A tile of width W has 2W pixels. Pixel p = 128r + x in row r (0 or 1) and column x (0 to W-1) is processed in the order of r, then x. This pixel number is also the address of the pixel in the left, context, hidden, pyramid and disparity memories. Right column j (0 to W+63) of row r holds image column x0-64+j.

Correlation
~~~~~~~~~~~

For every pixel p in row r, column x, and every disparity d from 0 to 63::

    S(p, d) = sum over c = 0..15 of left[p][c] * right[r][x + 64 - d][c]
    V0(p, d) = sat8(S(p, d) >>> 8)

Pyramid
~~~~~~~

Level 0 has the 64 values V0. Each further level halves the one below::

    V(l+1)(p, m) = (V(l)(p, 2m) + V(l)(p, 2m+1)) >>> 1       m = 0 .. (32 >> l) - 1

so that level l has n(l) = 64 >> l values, 64, 32, 16 and 8.

Lookup window
~~~~~~~~~~~~~

The disparity of a pixel is an unsigned 12.4 value D from 0 to 1023. Its integer part is i = D >> 4. In the first iteration D is taken as 0. For each level l and k = 0 to 8::

    c = i >> l
    w[9l + k] = V(l)(p, c - 4 + k)   if 0 <= c - 4 + k < n(l)
              = 0                     otherwise

The window w has 36 elements.

Activation functions
~~~~~~~~~~~~~~~~~~~~

The sigmoid takes a 12-bit argument a (a fixed-point value a/256) and returns 0 to 256 (a value /256). With m = abs(a)::

    y = 256              if m >= 1280
      = (m >> 5) + 216   if 608 <= m < 1280
      = (m >> 3) + 160   if 256 <= m < 608
      = (m >> 2) + 128   if m < 256
    sig(a) = y if a >= 0, else 256 - y

The hyperbolic tangent returns -256 to 256::

    tanh(a) = 2 sig(sat12(2a)) - 256

Update cell
~~~~~~~~~~~

Each iteration of pixel p starts from its hidden state h (16 elements), its disparity D and its context channels ctx (16 elements). In the first iteration D = 0 and::

    h[i] = sat8(tanh(2 ctx[i]) >>> 1)      i = 0 .. 15

In later iterations h and D are the values that the previous iteration wrote. The update input vector x and the candidate input vector y have 60 elements each::

    x = h[0..15], w[0..35], ctx[0..7]
    y = w[0..35], ctx[0..7], rh[0..15]

For each output o = 0 to 15::

    ar[o] = sat12(br[o] + ((sum over i of WR[o][i] * x[i]) >>> 7))
    az[o] = sat12(bz[o] + ((sum over i of WZ[o][i] * x[i]) >>> 7))
    r[o]  = sig(ar[o])
    z[o]  = sig(az[o])
    rh[o] = (r[o] * h[o]) >>> 8
    aq[o] = sat12(bq[o] + ((sum over i of WQ[o][i] * y[i]) >>> 7))
    qh[o] = sat8(tanh(aq[o]) >>> 1)
    h'[o] = sat8(h[o] + ((z[o] * (qh[o] - h[o])) >>> 8))

The disparity update uses the new hidden state::

    delta = bh + ((sum over i = 0..15 of WH[i] * h'[i]) >>> 10)
    D'    = clamp(D + delta, 0, 1023)
    U     = D' - D

The iteration writes h' and the word (U, D'), with U as a 16-bit two's complement value in bits 31 to 16 and D' in bits 15 to 0. After the last iteration (``TILE.ITERATIONS``) the output word is::

    disp_data[15:0]  = D'
    disp_data[31:16] = 0                    if D' = 1023
                     = 65535 - 64 abs(U)    otherwise

A final disparity of 1023 (63.9375) is the top of the search range. Such a pixel may lie nearer than the range reaches, and its disparity cannot be trusted, so its word carries confidence 0. Release 1.0 gave this word 65535 - 64 abs(U) as well (section Release 1.1).

Weights
-------

The weights are WR, WZ and WQ (16 by 60 each), WH (16) and the biases br, bz, bq (16 each) and bh, 2,945 bytes in all. They are written over APB as 256-bit words into two weight banks of 64 words. Byte b of a word is in bits 8b+7 to 8b.

Lane layout
~~~~~~~~~~~

The array has LANES lanes. The gate sums are split into S segments, S = LANES / gcd(16, LANES), so that each lane serves one segment of one output. With P = 16 S / LANES passes of K = LANES / S outputs each and T = 60 / S beats per pass:

===== === ===================== ==== ====
LANES S   Outputs per pass (K)  P    T
===== === ===================== ==== ====
24    3   8                     2    20
32    2   16                    1    30
48    3   16                    1    20
===== === ===================== ==== ====

Lane L = s K + j serves segment s (0 to S-1) of output o = pass K + j. In beat t of a pass, segment s takes element t S + s of x (or y), and lane L takes the weight byte of output o for that element. The partial sums of the S segments of an output are added before the bias and shift. The elements of y that segment s takes are in increasing order, so rh comes last in every segment.

Weight image
~~~~~~~~~~~~

A row is the LANES bytes that the lanes take in one beat, byte L for lane L. Rows are stored as follows (bank, word):

===== ========================= ========================= =========================
LANES R gate                    Z gate                    Q gate
===== ========================= ========================= =========================
24    pass 0 (0, t), pass 1     pass 0 (1, t), pass 1     pass 0 (0, 40+t), pass 1
      (0, 20+t), bytes 0-23     (1, 20+t)                 (1, 40+t)
32    (0, t)                    (0, 30+t)                 (1, t)
48    bytes 0-31 in (0, t),     (0, 20+t) and (1, 20+t)   (0, 40+t) and (1, 40+t)
      bytes 32-47 in bytes
      0-15 of (1, t)
===== ========================= ========================= =========================

At every lane count, word (1, 60) holds WH in bytes 0 to 15, word (1, 61) holds br in bytes 0 to 15 and bz in bytes 16 to 31, and word (1, 62) holds bq in bytes 0 to 15 and bh in byte 16. At 24 lanes every row uses bytes 0 to 23 of its word. The block ignores all other bytes, and the reference model writes them as 0 when it writes the image for each lane count (``model/abeam_model.py``).

Schedule
--------

A tile passes through four phases. Only the load of the next tile overlaps the update of the current one.

1. Load. The input stage writes the 6W + 128 feature words into the left, right and context memories.
2. Correlation. It starts when the tile's left and right words are loaded and the array has finished the previous tile's last update. Each cycle the array forms the correlation of one pixel at two disparities (2k and 2k+1), so a pixel takes 32 cycles. Arrays of fewer than 32 lanes keep product-only lanes up to 32 for the correlation, so a tile takes 64W cycles at every lane count. The pooler writes one octet per bank per pixel.
3. Update. It starts when the correlation is done, the context words are loaded and the previous tile's last output word has been taken. Each pixel iteration occupies a slot of 2880 / LANES + 1 cycles (91 at 32 lanes): the R, Z and Q gates, P passes of T beats each, then one beat of the disparity head for the previous pixel. Pixels follow one another with no idle cycle, iteration after iteration. The lookup, hidden-state and context reads for the next pixel run during the current slot.
4. Output. Each pixel's word is read from the disparity memory after its last update and sent. While ``disp_ready`` is high, the words leave one slot apart, and the last word of a tile 13 cycles after the one before it.

At 32 lanes a tile of W columns and N iterations takes 64W + 182 N W cycles plus up to 200 cycles of fill and drain. A row pair of a 128-column and a 32-column tile at eight iterations takes 243,200 cycles plus fill and drain. The required 70 frames/s at 160 by 120 allows 252,380 cycles for a row pair at 1.06 GHz.

Units
-----

============ ======================================== =====================================================
Unit         Modules                                  Function
============ ======================================== =====================================================
Input stage  ``input_stage``                          Feature port and skid buffer, tile framing, writes of
                                                      the left, right and context memories
MAC array    ``mac_array``, ``mac_lane``              LANES lanes of INT8 products into 24-bit
                                                      accumulators, at least 32 products for the
                                                      correlation, two 16-input adder trees
Pooler       ``pooler``                               Correlation requantization, levels 1 to 3, pyramid
                                                      writes
Lookup       ``lookup``                               Window centre and bank enables, pyramid reads, octet
                                                      select and clamp
Activation   ``activation``                           Partial-sum add, bias, sigmoid and tanh, r*h, blend,
                                                      head, disparity update
Sequencer    ``sequencer``, ``register_file``,        Tile phases, slot schedule, operand staging, output
             ``apb_bridge``                           pointer, registers, APB clock crossing
============ ======================================== =====================================================

Wrappers keep kit cells out of the units: ``sram_256x64``, ``sram_256x128``, ``sram_256x32`` and ``sram_64x256`` for the macros, ``clock_gate`` for the ICG cell (test enable on ``scan_en``), ``synchronizer`` and ``reset_synchronizer``.

The MAC array is idle in a cycle when ``op_valid`` was low in both of the two cycles before it. Outside reset, the clock of its lane operand and product registers is stopped while it is idle, and the staging, accumulator and adder-tree registers have gates of their own that open only for the beats that use them.

Memories
--------

==================== ================ ===== ======================================================
Use                  Macro            Count Access
==================== ================ ===== ======================================================
Pyramid              fakeram_256x64   15    Address is the pixel. Level 0 octet k (values 8k to
                                            8k+7) in bank k, level 1 in banks 8 to 11, level 2 in
                                            12 and 13, level 3 in 14. A lookup reads at most seven
                                            banks in one cycle
Left, context        fakeram_256x128  2     Address is the pixel
Right                fakeram_256x128  2     Column j of row r at address 96r + (j >> 1), even j in
                                            bank A and odd j in bank B
Hidden state         fakeram_256x128  1     Address is the pixel
Disparity            fakeram7_256x32  1     Address is the pixel. Word (U, D')
Weights              fakeram7_64x256  2     One row a beat, from one bank at 24 and 32 lanes and
                                            from both at 48
==================== ================ ===== ======================================================

The kit's fakeram simulation models OR a write into the stored word, and fakeram7_64x256 has no model, so the project simulates each macro with its own model (``tb/sram``): a write overwrites the word, a read returns the word in the next cycle, and a read in the cycle of a write returns the old word.

Each wrapper clocks its macro through a ``clock_gate`` instance named ``u_clock_gate``, whose enable is the macro's ``ce`` and whose test enable is ``scan_en``. The macro sees a clock edge only at the end of a cycle in which it is read or written, and every write also raises ``ce``. The macro keeps its own ``ce_in`` on the same signal, and it latches its inputs only on an edge at which ``ce_in`` is 1, so the read data reaches the logic in the same cycle as with an ungated clock and holds its value between accesses as before. The gates are there because the macros' Liberty charges 1.345 pJ on every clock edge whether or not the macro is enabled, about 2.85 mW a macro at 1.06 GHz. In run route-4, whose SRAM clocks ran in every cycle, the SRAMs drew 123 mW of the block's 151 mW. With the gates they drew 60.8 mW of 87.9 mW in run route-8. Both figures are estimates, since they rest on the typical-only SRAM models.

Clocks, resets and modes
------------------------

========== ========== ========================================= ======================================
Clock      Port       Period                                    Domain
========== ========== ========================================= ======================================
core_clk   core_clk   0.943 ns in ``func``, 10 ns in ``shift``  Everything but the APB side of the bridge
apb_clk    apb_clk    10 ns                                     APB side of ``apb_bridge``
========== ========== ========================================= ======================================

Each reset pin reaches a ``reset_synchronizer`` in its own domain. Its first two stages are reset asynchronously and release the reset on clock edges. Their output passes three plain flip-flops in series. The first can go metastable when the pin falls close to an edge, so it feeds only the second, whose output is settled. The third drives the domain reset. Every other flip-flop uses the domain reset as a synchronous reset, because ASAP7 scan flip-flops have no asynchronous reset. The handshake output registers of the streaming ports (``feat_ready``, ``disp_valid``) take the second stage's output and clear on the same edge as the domain enters reset, so the ports are driven straight from registers and fall in the cycle in which the logic enters reset. ``apb_pready`` is its register ANDed with the inverted APB domain reset, which its 4.5 ns budget allows. The enable of every clock gate in the logic is ORed with its domain's reset, so gated registers see clock edges during reset. The SRAM gates are the exception. They open on ``ce`` alone, because a macro holds no reset state. Datapath registers that are always written before they are read have no reset.

The bridge carries each APB access to the core with a four-phase request and acknowledge, each synchronized by two flip-flops, and holds address, data and read data stable while the other side samples them. The core's reset state is passed to the APB side through a synchronizer, so that an access during a core reset completes with an error.

The modes are ``func`` and ``shift``. In ``shift`` both clocks run at 100 MHz, ``scan_en`` is 1 and both resets are inactive. There are eight scan chains, seven on ``core_clk`` and one on ``apb_clk``.

Timing
------

Setup is closed at SS, 0.63 V, 100 C and hold at SS and FF, with 5% on-chip variation, 28 ps setup and 8 ps hold uncertainty, and a 10% derate on the SRAMs, which have a typical view only. Port budgets count from the mean clock arrival at the registers.

=============================================== ==========================================
Path                                            Budget at 943 ps
=============================================== ==========================================
Pyramid read to window register                 About 600 ps: 240 ps derated access, channel
                                                wire, bank select, offset shift, clamp
Lookup latency, request to window               3 cycles
MAC lane                                        Product register, then 24-bit accumulate
Weight row                                      SRAM to staging register, then to the lanes
Feature input                                   330 ps minus uncertainty to the input register
``disp_ready`` and ``disp_data``                519 ps minus uncertainty, registers at the east side
=============================================== ==========================================

Clock tree
----------

Each clock has one tree from the stock tree builder, estimated with M5's resistance. The global router keeps the clock layers, M4 and above, for the tree's nets that drive buffers, and routes each leaf net, which drives registers, on the signal layers like any other net, mostly on M2 and M3 (46 and 36 ohm/um, against 19 on M5). The root and upper levels are BUFx12, and the builder sizes each level from BUFx4, BUFx6f, BUFx8 and BUFx12 by its load, which makes most leaf buffers BUFx8. The SRAMs are taken off the tree before it is built. Each SRAM's clock gate is then hung on the register tree by a buffer chain of its own, from the tree buffer whose arrival puts the macro's clock pin 40 ps ahead of the mean arrival at the registers that drive the macro's inputs. The lead is measured at the macro's pin, with the gate (ICGx4) in the path, and it gives the macro's read data and setup more time at the cost of hold at its inputs.

One register is hung on a chain of its own in the same way. ``u_mac_array.product_first`` steers the first product into the 24-bit accumulators of all 32 lanes, through a buffer tree of about 300 ps ahead of their adders, so its paths are the longest in the block. It loads in every cycle and sits on the ungated tree, which the builder delays with a chain of delay buffers to balance it against the deepest gated tree, while the accumulators sit behind the MAC array's gate. Its clock arrived 114 ps after theirs at SS in run route-15, and every failing setup path after the tree began at it. It is therefore taken off the tree before the tree is built, and then hung on the tree buffer whose arrival puts its clock pin 100 ps ahead of the mean arrival at the registers that its outputs reach. Its only data input comes from ``operand_first``, one register earlier, so the earlier capture costs no setup path, and its outputs reach the accumulators through the buffer tree, so hold out of it keeps a wide margin. Its scan output to the next flop of its chain gets hold buffers from the repair. On route-15's placement the tree stage read -67.5 ps of setup at SS and -184.9 ps of TNS before repair with the chain, against -115.8 ps and -19,564.8 ps without it, and +3.8 ps after repair, with a lead of 20 ps that put the pin 33.0 ps ahead of the accumulators' mean at SS. On the global routes the chain's wires made the pin about 30 ps later, and 82 of the 84 failing endpoints (worst -52.6 ps after repair) still began at it (trial tap-1), so the lead is 100 ps.

A leaf cluster holds up to 16 registers within a diameter of 20 um. Because a leaf net runs on M2 and M3, its wire sets its slew, and the slew grows with the square of its length. Clusters of 30 registers within 40 um, which read 48.8 ps on estimated M5 wires, reached 128.9 ps at TT on the routed wires of run route-14, on a leaf net of the weight registers. On the placement of the same RTL, global-route parasitics, which follow the layers of each net's route, read at most 54.1 ps for 16 registers within 20 um (624 leaf nets) and 57.7 ps for 20 within 25 um (530 leaf nets), once the last levels of the gated trees are moved to their registers (trial tree-3). Smaller clusters cost clock power, which is mostly the leaf buffers' own. With the builder's own choice of 10 registers and 50 um, release 1.1 had 881 leaf buffers of 9.6 registers each, all BUFx12, and its tree took 8.8 mW of the sustained workload's 87.8 mW (run tree-2).

The builder places a leaf buffer at its branch point, and a branch point that falls on an SRAM is pushed to the macro's edge. Where that is the edge away from the registers, the leaf net must run round or over the macro, and in run route-8 two such nets broke the clock slew limit. The last level of a small gated tree also drives registers, and it can lie 15 to 25 um off them (trial tree-3). After the tree is built, every buffer whose net drives registers alone and that lies more than 5 um outside their bounding box is therefore moved to their median point, with its dummy loads, before legalization. The move lengthens the net above it, which drives a buffer and is routed on M4 and above. The builder also leaves a register now and then on a net that drives tree buffers (``u_sequencer.capture_pixel[1]``, the worst clock pin of release 1.1). Every such register is moved onto the leaf net of the nearest leaf buffer below that net.

Where a gated clock has few registers spread along a channel, the builder's clusters still take them in: in run route-16 two leaf nets of the weight registers' gate each drove 16 registers over 95 to 135 um of the column beside the weight SRAMs, and the worst read 75.7 ps at TT on the final wires. After the moves above, the registers of every leaf net that spans more than twice the cluster diameter are therefore taken in order along the net's longer side and cut into groups that each span at most the diameter. The leaf buffer keeps the largest group and moves to its median point, and each other group gets a buffer of the same cell from the same branch net, at its own median point. On route-16's placement this split five leaf nets and took the worst register clock pin from 90.8 ps to 31.2 ps at TT on placement estimates (trial tree-4); no full run has used it.

The tree is built to these targets, which the flow's own report of the clock tree stage measures at the registers (mean of early and late arrival, clock gates and SRAMs left out):

====================================== ============ ==========================================
Figure                                 Target       Reason
====================================== ============ ==========================================
Spread of ``core_clk`` arrivals, SS    110 ps       Paths between clock-gate groups are
                                                    repaired against it; more costs setup
Skew between a scan flop and the flop  15 ps at FF  SDFHx1's CLK to QN at FF (28 ps) less its
before it in its chain                              SI hold time (5 ps) and 8 ps uncertainty
SRAM clock lead at SS                  40 ps        Read path against input hold
Clock pin slew at TT                   54 ps        60 ps limit less 10%
Port register arrival from the mean    47.15 ps     5% of the period, at SS, TT and FF
====================================== ============ ==========================================

The second target is met by the order of the chains, not by the tree. After the tree is built, each chain is ordered again leaf net by leaf net, so that a shift path runs between flops on one leaf net. A leaf net's flops arrive within a few ps of each other, and a shift path between two of them has 15 to 20 ps of hold slack at FF without any delay cell.

Hold is repaired at the tree and at global route on estimated wires, so the repair keeps a margin for what the routed wires take away. The margin is set by class from route-12's databases, where the hold slack at FF of endpoints near the margin fell from the tree stage to the final wires by 6.3 ps for scan inputs and 14.2 ps for data inputs at the 99th percentile (run tree-2). With sign-off's goal of +5 ps, scan inputs are repaired to 12 ps and every other endpoint to 20 ps. The ECO on the routed wires, whose timing equals sign-off's, repairs what is left to 10 ps. Release 1.1 repaired every endpoint to 20 ps, and about 3,000 shift paths took a delay cell each for it. Their wires switched in the functional mode too, because each scan input hangs on the previous flop's output.

The last flop of a chain is the register of its ``scan_out`` port, and the port registers are measured against the mean clock arrival at all registers of their clock. Each ``core_clk`` chain therefore ends on the register nearest its ``scan_out`` pin among the ungated registers whose arrival at SS lies within 10 ps of the mean, or else among all its registers within 5 ps. Ungated registers are preferred because their arrival follows the mean at every corner. Chain 0 runs through the MAC array, which holds only two ungated registers, so it ends on a gated lane register. The first flop of each chain stays as stitched.

On the final wires of run route-11 the worst register clock pin read 48.9 ps at TT in sign-off, on ``u_sequencer.capture_pixel[1]``, which hangs directly on an upper tree net. The worst leaf net in the own report was ``clknet_leaf_43_u_mac_array.dot_clk`` at 43.2 ps at TT. The port registers of ``core_clk`` arrived within 14.5 ps of the mean at SS and TT and 15.6 ps at FF, and chain 0 ended 3.2 ps after the mean at SS.

``make route-clocks`` writes the slew at every register clock pin, with the worst leaf nets, and the arrival of every port register against the mean, at SS, TT and FF, once after the tree on placement estimates and once on the final wires (``build/route/reports/clock_*.rpt``).

Floorplan
---------

The outline is 1.2:1 (width to height) at 52% starting utilization, counting the macros. The 23 macros cover 21,019 um2.

::

   north: APB pins, bridge, register file, sequencer
   +--------------------------------------------------------------------------+
   | FRB  | input  |  C   | W0 (MY, pins east)  | L0 | ch | L0 | L1 | ch | L2 |
   | (MY) | stage, | (R0) |                     |(MY)| A  |(R0)|(MY)| B  |(R0)|
   |      | corr.  |      |     MAC array       | L0 |    | L0 | L1 |    | L2 |
   |------| oper-  |------|     lanes           | L0 |    | L0 | L1 |    | L3 |
   | FRA  | ands   |  FL  |          activation | L0 |    | L0 | L1 |    | D  |
   | (MY) |        | (R0) | W1 (MY) |gap| H (R0)+----+----+----+----+----+----+
   |      |        |      |         |   |       |  output stage, east pins     |
   +--------------------------------------------------------------------------+
   west: feature pins                south: clock, reset, scan

The pyramid stands east as four columns of four macros around two channels. Columns west of a channel are mirrored so that every macro's pins face its channel. Channel A holds the level-0 select logic, and channel B levels 1 to 3, the disparity macro's logic and the centre and bank-enable logic. The feature memories stand west, the right banks against the west edge and the left and context banks facing them across the input stage. The MAC array fills the middle column, with weight bank 0 at its north end and weight bank 1 and the hidden memory side by side at its south end, pins facing across a gap that holds the weight staging and hidden operand registers. Pins use M4 to M6 on the east and west edges and M5 on the north and south edges. Macros have a 2 um halo and sit on the core's edge where they meet it.

Technology
----------

The block uses seven metals. The technology script copies the kit's technology LEF without M8, M9, V7, V8, V9 and Pad, and without every via and via rule that touches them. V9 and Pad lie above M9, so they connect to nothing once M9 is removed, and the router's rule check stops on a cut layer that has no via (DRT-0233). Nothing else of the kit's technology changes. Signals route on M2 to M7.

Power grid
----------

The block is fed from the SoC's grid at points on M7, on a 40 um pitch in both directions: VDD at x = 10 + 40i, VSS at x = 30 + 40i, both at y = 8 + 40j, in um from the die origin. That gives seven VDD and six VSS columns in six rows. The offset puts a VDD column 10 um from each side of the die and the outer rows 8 um from the top and bottom edges. Because the rails alternate every 20 um, VSS can't have the same, and its outer columns stand 30 um from the die's sides.

The static drop limit is 2.5% of the 0.7 V typical supply, 17.5 mV, on each rail at the sustained workload. The grid is designed for the power after the SRAM clocks are gated with their enables, taken as 99 mW: the logic's 28 mW and the SRAM power that sign-off adds to each macro stay, and a quarter of the SRAMs' Liberty power remains, so the SRAMs draw 72 mW. The grid must keep 3 mV of the limit in reserve there.

====== ============= ============================================================== ==============
Layer  Strap width   Pitch and position                                             Tracks taken
====== ============= ============================================================== ==============
M1, M2 0.018 um      cell rails, 0.54 um
M5     0.12 um       VDD and VSS 2.4 um apart, each every 4.8 um
M6     0.544 um      a VDD-VSS pair every 4 um, centres 0.77 um apart, one pair     35%
                     centred on each feed row
M7     0.544 um      seven straps 1.28 um apart at each feed column, the feed on    25%
                     the first, VDD bundles extending west and VSS bundles east
====== ============= ============================================================== ==============

M6 and M7 take only the widths of the kit's width table, at most 0.544 um, so the grid is made stronger with more straps, not wider ones. A strap with its spacing takes 11 tracks. The M7 bundles leave x = 90 to 110 um to the weight rows, which cross there on M7. At global route of run route-4 the signals used at most 54% of M6 in any 10 um tile and 3% of M7 on average.

In run route-4 the drop built up in M6 and M7. Each feed point landed on one 0.544 um strap of a four-strap column, so cells next to a feed point already saw 12 mV on average, and the strips outside the outer feed columns and rows (VDD east of x = 220 um, VSS west of x = 40 um, both rails above y = 180 um) were fed from one side only. Both rails had their worst point in such a strip. The table gives each layer's share of the worst drop. It comes from OpenROAD's analysis of the route-4 database, which gave sign-off's 7.20% and 4.33% exactly, repeated with one layer after another made ideal from M7 down. The budget column is the new grid's, for the worse rail (VSS) at 99 mW.

===================================== ============= ============= ===============
Layer                                 Route-4 VDD   Route-4 VSS   Budget, 99 mW
===================================== ============= ============= ===============
Feed strap and M7                     21.4 mV       14.3 mV       7 mV
V6                                    0.5 mV        0.3 mV        0.5 mV
M6                                    24.6 mV       12.1 mV       4.5 mV
V5, M5, V4 and the SRAM pins (M4)     0.7 mV        0.5 mV        1 mV
Cell rails and their via stacks       3.2 mV        3.1 mV        1.5 mV
Total                                 50.4 mV       30.3 mV       14.5 mV
===================================== ============= ============= ===============

The grid script prints its own estimate of each rail's worst drop, layer by layer, at 151 mW and at 99 mW. The figures below also give OpenROAD's analysis of the placed database that ``make place`` builds with this grid, before any routing, fed at the same points with the kit's resistances. The SRAMs' power is sign-off's from run route-4 and the logic's 28 mW is spread by cell area. The same method gave 7.26% and 4.38% on the route-4 database. These figures rest on the SRAMs' typical-only Liberty and on the assumed gating, so they are estimates. At 151 mW VSS is just over the limit, so the block meets it only with the gating.

======= ============= ============= ============= =============
Rail    151 mW        151 mW        99 mW         99 mW
        analysis      grid script   analysis      grid script
======= ============= ============= ============= =============
VDD     12.7 mV       14.4 mV       7.4 mV        9.4 mV
VSS     18.1 mV       19.2 mV       10.3 mV       12.5 mV
======= ============= ============= ============= =============

At sign-off of run route-8 the sustained workload drew 87.9 mW, and the drop was 9.67 mV (1.38%) on VDD and 9.30 mV (1.33%) on VSS, against 17.5 mV. Scaled to that power, the grid script's estimate at 99 mW gives 8.3 mV on VDD and 11.1 mV on VSS, 14% below and 19% above sign-off's figures. Both sets of figures are estimates.

Power
-----

Power is judged on the bench's sustained workload (``test=workload``), which sign-off simulates on the final netlist and times at TT with the extracted parasitics, in mode ``func`` with ``core_clk`` at 1.06 GHz. To the SRAMs' own Liberty power sign-off adds the figure that the requirements give each macro for the drop analysis, 54.5 mW for the 23 macros, which no implementation changes. ``make power-groups`` books every instance of sign-off's table to one group.

Where the power goes
~~~~~~~~~~~~~~~~~~~~

Release 1.1's final database (run route-12, the frozen design of release 1.1 rebuilt, sign-off's table booked by ``make power-groups``) drew 87.80 mW. The baseline run of the folded design on release 1.1's flow (run route-13) did not reach a power figure (run record route-13), so route-12's table is the starting point.

==================================================== ======== =========== ======== ===============
Group                                                Cells    Power       Share    Of which leakage
==================================================== ======== =========== ======== ===============
SRAMs, fixed per-macro figure                        23       54.50 mW    62.1%    \
SRAMs, Liberty power                                 23       6.28 mW     7.2%     2.97 mW
Clock tree, leaf buffers (BUFx12)                    857      5.75 mW     6.5%     \
Clock tree, levels 1 to 7 (BUFx12)                   169      1.76 mW     2.0%     \
Clock tree, SRAM tap chains (BUFx12)                 75       0.72 mW     0.8%     \
Clock tree, dummy loads and delay buffers            780      0.53 mW     0.6%     \
Clock gates (ICG)                                    40       0.04 mW     0.0%     \
Registers, MAC array                                 2,423    4.05 mW     4.6%     \
Registers, activation unit                           2,073    2.22 mW     2.5%     \
Registers, sequencer                                 1,544    1.50 mW     1.7%     \
Registers, other units                               1,255    0.42 mW     0.5%     \
Weight bus (staging registers and their buffers)     273      0.60 mW     0.7%     \
Hold buffers on scan inputs only                     2,745    0.14 mW     0.2%     \
Hold buffers on functional paths                     1,936    0.09 mW     0.1%     \
Logic reaching the MAC array's registers             24,685   7.84 mW     8.9%     0.07 mW
Other logic                                          26,158   1.36 mW     1.5%     0.03 mW
Total                                                         87.80 mW             3.09 mW
==================================================== ======== =========== ======== ===============

The implementation sets about 27 mW of the total, and the clock tree, at 8.8 mW, is its largest part. Most of that is the 857 leaf buffers, each a BUFx12 switching in every cycle for about ten registers. The registers' 8.8 mW is mostly their own clock power: a flop clocked in every cycle takes about 1.25 uW even while its data holds, against about 0.14 uW behind a clock gate that is mostly closed. Leakage at TT is 3.09 mW, of which the SRAMs take 2.97 mW and the SLVT, LVT and RVT cells 0.09, 0.03 and 0.004 mW, so a change of threshold saves little leakage at TT.

Measures
~~~~~~~~

Each measure acts on one group of the table, and each was judged on the stage that it changes before a full run.

=========================================== ================================ ============ ====================
Measure                                     Group and cause                  Expected     Judged in
                                                                             saving
=========================================== ================================ ============ ====================
Leaf clusters sized by level (section Clock Clock tree: 881 BUFx12 leaf      4.1 mW       Tree stage, run
tree), 30 registers within 40 um when       buffers of 9.6 registers each                 tree-2 (own TT
judged, 16 within 20 um since trial tree-3                                                estimate)
Clock gates on twelve register groups that  Registers: 1,660 flops clocked   1.8 mW       Rates of the enables,
load rarely                                 in every cycle, 1.25 uW each                  run power-1
Hold margin of 12 ps on scan inputs         Hold buffers on scan inputs:     0.14 mW      Tree stage, run
(section Clock tree)                        2,745 cells, whose wires switch               tree-2
                                            with the functional data
LVT in place of SLVT on logic with setup    Logic: internal power of SLVT    0.4 mW       Route-12's ECO
slack, after the timing ECO                 cells, and leakage                            database, own TT
                                                                                          estimate
=========================================== ================================ ============ ====================

The savings do not simply add, because the gates also stop the leaf buffers below them and the tree estimate was made with release 1.1's registers. Downsizing logic after routing was measured too and saves 0.02 to 0.04 mW on route-12's database, against a second detailed route of 25 minutes, so it is not done. The weight bus (the 256 staging registers and their fanout to the lanes) takes 0.6 mW and switches only while weights are read, and the MAC array's logic takes most of the logic power while it computes, so neither has a measure.

Goals
~~~~~

The goals stand in the sign-off configuration beside the specification's limits.

============================ ============ ========================================================
Figure                       Goal         Derivation
============================ ============ ========================================================
``power_mw``                 84.0 mW      Release 1.1's 87.8 mW less the 3.8 mW that the SoC asks
                                          for. The measures are expected to save about 6 mW, so
                                          the goal holds with room for the estimates' error.
``clock_power_mw``           7.03 mW      80% of release 1.1's 8.79 mW in sign-off
``bench_row_pair_cycles``    243,272      Release 1.1's figure, so that no throughput is traded
                                          for power
``setup_slack_ns``           +0.010 ns    Kept after the recovery stage, which stops at +12 ps of
                                          the flow's own timing (release 1.1: +15.1 ps)
``hold_slack_ns``            +0.005 ns    Kept after the lower hold margins (release 1.1: +9.7 ps
                                          at FF)
============================ ============ ========================================================

Every limit of release 1.1 stays, and so do the outline, every pin's layer and shape and the feed points, which the hand-off check holds to release 1.1's abstract.

Known risks
-----------

The requirements name five risks. The table gives the structure that closes each one and its figure from the final database of run route-11, at SS in ``func`` with parasitics extracted from that database (``make route-risks``). SRAM paths rest on the macros' typical-only Liberty with a 10% derate, so their figures are estimates.

===================================== ================================================ =================================
Risk                                  Structure                                        Figure, run route-11
===================================== ================================================ =================================
Lookup read in one cycle              The pyramid banks stand in four columns around   Slack +161.6 ps, bank 3 to the
                                      two channels that hold the select and clamp      window register: 239.8 ps derated
                                      logic, and each bank's read data go straight to  access, then 411.7 ps of select
                                      the window register                              and clamp
Weight word fanout                    The 256-bit row is registered once beside the    Slack +380.4 ps SRAM to staging
                                      weight banks (``weight_stage``), and each lane   register and +551.6 ps staging
                                      reads only its own byte of that register         register to lane; largest fanout
                                                                                       of a staging bit 2
Buses against the straps on M6, M7    The straps take 35% of M6 and 25% of M7 (Power   Signals used 14.00% of the M6 and
                                      grid), and the M7 bundles leave x = 90 to 110 um 3.68% of the M7 tracks left at
                                      to the weight rows                               global route, with no overflow
Feature port time inside the block    ``feat_valid`` reaches the ready register        178.6 ps from the pin to the
                                      through the port buffer and four gates, and      register, slack +48.0 ps;
                                      ``feat_ready`` leaves its register through the   ``feat_ready`` slack +31.5 ps
                                      port buffer
Lookup latency                        Request register, bank read, window register     3 cycles, against the six that
                                                                                       the sequencer can hide
===================================== ================================================ =================================

Release 1.1
-----------

Release 1.1 changes one function of release 1.0. A word whose final disparity D' is 1023 now carries confidence 0 (section Update cell), because a pixel at the top of the search range may lie nearer than the range reaches. Release 1.0 gave that word 65535 - 64 abs(U) like every other word. Every other word and the disparity field of every word are unchanged. The ports, the pins and their order, the outline, the power grid, the clocks, the port budgets and every other register are those of release 1.0.

In the sequencer, the 10-bit confidence register ``disp_confidence``, which drives bits 31:22, loads 0 in place of the inverted low ten bits of abs(U) when the word's disparity is 1023. Bits 21:16 of ``disp_data``, which release 1.0 tied to 1, are driven by one new register, ``disp_trusted``. It loads 0 for a word at disparity 1023 and 1 for any other word, in the same cycle as ``disp_confidence`` and ``disp_disparity``, when a held word enters the empty output register or replaces a word that is being taken. The core reset sets it to 1. What this gives at the pins is described in the Abeam-DUE interface, section Disparity words of a tile.

The change was first made as an ECO on the routed database of release 1.0, with the RTL and scripts of release 1.0 left as they were. Release 1.2 takes it into the RTL, the model, the cases and the bench, and builds the block from them in one run. The new register is a scan flop like every other and is stitched into a chain by place.
