Abeam-DUE design review
=======================

The plan was reviewed against the requirements before design work began, and a second review later worked further cases through it. Each finding below has the case that fails, its severity, the fix in the specification, and the bench run (``+test=...``), model test or flow run that covers it in this repository. Bench runs are those of ``tb/abeam_due_tb.sv``. Model tests are in ``model/test_model.py``.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - Tile width and row-pair throughput. A 160-column row needs two 128-column tiles, so a frame is 120 tiles, not 75. At 32 lanes that gives 45 frames/s.
     - High
     - The tile width is a register field (32 to 128 columns in steps of 32). A row pair is a 128-column and a 32-column tile, about 243,400 cycles.
     - ``test=workload`` prints ``FIGURE row_pair_cycles``, judged by the frame-rate goal. ``test=widths`` runs every width against the model.
   * - 2
     - SRAM models. The kit's fakeram models OR a write into the stored word, so hidden state, disparity and weights read back wrong after a rewrite.
     - High
     - Own model of each macro: plain overwrite, registered read (``tb/sram``).
     - ``test=rewrite`` (weight words rewritten with fewer bits set), and every run of more than one iteration or tile.
   * - 3
     - Segmented schedule. Thirty-two outputs on 32 lanes with one broadcast disagree with the segment rule, which needs another weight image and adder.
     - Medium
     - Segmented R, Z and Q gates at every lane count, partial sums added in the activation unit, the weight image specified per lane count.
     - Model tests of the segmented sum and the image round trip at 24, 32 and 48 lanes. The bench at the chosen lane count.
   * - 4
     - Phase overlap. Letting the next tile correlate during the current update would overwrite the pyramid that is still read.
     - Low
     - Only the load overlaps. Correlation starts after the last update of the previous tile.
     - ``test=workload`` and ``test=stalls`` check every word of back-to-back tiles.
   * - 5
     - Gated registers in reset. Clock-gated control registers see no edge during reset and keep stale state, so a reset in mid-load misframes the next tile.
     - High
     - Every clock gate's enable is ORed with the domain reset, and the minimum reset length covers two gated edges.
     - ``test=core_reset`` (reset during load, then a checked tile) and the four-state check after reset.
   * - 6
     - Reset retiming and handshake outputs. A registered ready can complete a transfer after the logic has entered reset.
     - Medium
     - Handshake outputs fall in the cycle in which the logic enters reset: the streaming ports' ready and valid registers clear on that edge, and ``apb_pready`` is ANDed with the inverted reset.
     - Bench assertion that no port transfers while its logic is in reset, in every reset run.
   * - 7
     - Flush abort. Returning only the input stage to the first left word hangs the stream or pairs a tile's context with the previous pyramid.
     - Medium
     - Flush discards every tile that has not started its update and clears its counts and state. A tile already iterating finishes.
     - ``test=flush``.
   * - 8
     - Output backpressure. With ``disp_ready`` low in the last iteration, a word arriving into a full output register is lost.
     - Medium
     - Words are read from the disparity memory through an output pointer. The next tile's first update waits for the last word.
     - ``test=stalls`` with seeds 1 and 2.
   * - 9
     - Lane choice. On the plan's estimates the lane rule picks 48 lanes, which leaves the 32-lane outline, weight bus and power figures stale.
     - Medium
     - The synthesized cell count decides between 32 and 48 lanes. At 48 the outline, weight bus and power are recomputed.
     - First synthesis at 32 and 48 lanes, counts in ``runs/lane-count.rst``.
   * - 10
     - Hidden macro placement. The hidden macro cannot sit beside the disparity macro under the pyramid.
     - Low
     - The hidden macro stands beside weight bank 1 at the south end of the middle column.
     - The floorplan check of ``make ci-flow`` (macro places, orientations and halos) and the placed congestion map in ``runs/``.
   * - 11
     - SRAM input hold. The SRAM inputs need 50 ps of hold at every corner on 2,370 pins, which with balanced clocks takes thousands of hold buffers.
     - Medium
     - SRAM clock pins are tapped about 40 ps ahead of the registers that drive them.
     - Clock-tree run reporting hold buffers and SRAM clock arrivals: in run route-4 the SRAM clock pins led their registers by 27.1 to 48.2 ps at SS and 11.1 to 27.5 ps at FF, with 5,933 hold buffers at the tree and 435 at global route (``runs/route-4.rst``). Hold at the SRAM inputs still misses by up to 16.9 ps at FF after routing, with the timing ECO off.

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 12
     - Flush with words in flight. With context word C0 in the skid buffer and C1 offered, a flush that only resets the counts stores C0 and C1 as left words 0 and 1, and every later tile is misframed.
     - High
     - Flush is a level. While it is set, every word is accepted and discarded and the skid buffer is emptied. The next word after it clears is left word 0.
     - ``test=flush`` with the sender active during the flush.
   * - 13
     - Tile width sampling. Tiles of different widths overlap, so a live width field either cuts the running tile or misframes the next.
     - Medium
     - Each tile samples the width and iteration count with its first left word and carries them through all phases.
     - ``test=workload`` and ``test=widths`` (width written while the previous tile iterates).
   * - 14
     - Reset through one retiming flop. A flop that samples the asynchronous assertion can go metastable and put parts of the domain into reset a cycle apart.
     - Medium
     - Three plain flops follow the asynchronously reset stages. The first feeds only the second, whose settled output drives the third (the domain reset) and the handshake output registers. The minimum reset length includes the extra cycles.
     - ``reset_synchronizer``. Resets at the minimum length in ``test=core_reset``, ``test=apb_reset`` and ``test=both_resets``.
   * - 15
     - Disable during a tile. Weight writes while the enable bit is 0 but a tile still runs would mix old and new weights.
     - Medium
     - Clearing ENABLE lets accepted tiles finish and starts no new one. STATUS.BUSY shows them, and weight writes are refused while ENABLE or BUSY is 1.
     - ``test=registers`` and ``test=rewrite``.
   * - 16
     - Flush of a tile that waits for output. A tile with its pyramid built but not yet updating had no defined outcome.
     - Medium
     - Flush discards every tile that has not started its first update, including one that waits for the previous output. STATUS.ACTIVE shows whether words remain that a flush keeps.
     - ``test=flush`` with ``disp_ready`` held low.
   * - 17
     - Tile length. The plan's 7W words per tile holds only at W = 128. At W = 32 the list needs 320 words, not 224.
     - High
     - A tile is 6W + 128 words: 320, 512, 704 and 896 at the four widths.
     - ``test=widths``.

Power changes of release 1.2
----------------------------

Release 1.2 puts twelve more register groups behind clock gates and changes no unit's behaviour at its ports. These are the cases in which such a gate could change it.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 18
     - Reset of a gated register. ``bias_r`` and its neighbours have a synchronous reset and load on ``bias_load``. Behind a gate enabled by ``bias_load`` alone they get no edge while the core is in reset, and keep the previous tile's biases after a core reset in mid-tile, as finding 5 showed for the input stage.
     - High
     - Every new gate's enable is its group's load condition ORed with the core reset.
     - ``test=core_reset`` and ``test=both_resets``, the four-state check, and a miter of the activation unit and the sequencer against their release 1.1 RTL (record power-1), which failed on a bias gate without the reset term.
   * - 19
     - A gated group that is read in the cycle it loads. ``factor_a`` takes ``update`` in the same edge that ``update`` loads for the Z gate. If the two were behind different gates with different enables, one could miss its edge.
     - Medium
     - ``factor_a``, ``factor_b``, ``update`` and their tags share one gate, enabled by ``curve_valid``, the condition of the block that writes them.
     - ``test=workload`` and the mutation check (30 of 30 and 18 of 20 caught).
