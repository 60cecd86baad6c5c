Full run with gated SRAM clocks, the rebuilt grid and hold repair by class
==========================================================================

``make signoff`` was started on a clean checkout of commit 1875a42 with an
empty build folder, on 8 threads to placement and 12 from the clock tree
on. The changes from run route-4: the SRAM clocks gated by their enables,
``disp_data[21:16]`` driven as constants, memories mapped in synthesis so
that the registers keep their names, hold repair with the delay cells
first, the scan chains ordered again by leaf clock net after the tree,
port buffers at placement, repair with slew and capacitance margins at
global route, the technology without V9 and Pad, and the rebuilt power
grid with its new feed points.

The run was resumed three times from the stage whose inputs changed, each
time on a later commit whose changes no earlier stage reads: on e9f31fc
from the clock tree (hold margin 20 ps at the tree and at global route),
on 45c80be from the ECO (useful skew for launch registers), and on
d3688f5 from the ECO again, with the ECO's repair off. ``signoff run`` was
started on the results of d3688f5. The machine that held the build folder
was replaced before that run's result was read, so this record has no
sign-off figures, no layout picture and no report excerpts. The figures
below are those that the flow's reports gave while the run went on.

============================ ============= ==============================
Stage                        Time          Result
============================ ============= ==============================
Synthesis to scan stitch     7 min         58,845 cells synthesized
Placement                    13 min        setup +1.1 ps at SS
Clock tree and repair        (not kept)    setup -10.0 ps at SS, TNS -24.5 ps, hold +23.9 / +15.7 ps at SS / FF, 4,139 hold buffers
Global route and repair      (not kept)    no overflow, setup -44.3 ps, TNS -785.8 ps, hold +21.9 / +8.3 ps, 488 hold buffers, 0 antenna violations
Detailed route and fill      33 min        0 violations after pass 10
Timing ECO (45c80be)         (not kept)    failed: DRT-1231, then 128 violations for 54 passes
Routed timing (d3688f5)      (not kept)    setup +21.2 ps, hold +16.7 ps at SS; hold -4.3 ps at FF (TNS -4.3 ps), own report
============================ ============= ==============================

Clock tree
----------

Before repair the tree gave setup -271.7 ps and hold -81.8 ps at SS. The
registers of ``core_clk`` arrived between 364.1 and 465.0 ps at SS (spread
100.9 ps, standard deviation 19.3 ps) and between 212.6 and 275.6 ps at FF.
The SRAM clock pins led the registers that drive their inputs by 28.9 to
54.6 ps at SS and 17.6 to 42.0 ps at FF. Ordering the chains again by leaf
clock net cut the chain links between different leaf nets from 5,207 to
1,016.

The 4,139 hold buffers of the tree stage, by the class of the endpoints
that they delay: 2,755 scan inputs only, 928 scan and logic, 425 logic,
29 register data inputs, 2 SRAM inputs. Run route-4 had inserted 5,933.

Global route
------------

No overflow; the layers that the straps share were used to 14.6% on M6 and
4.1% on M7 (15.4% over all layers). Before repair setup was -93.3 ps at SS
and hold -26.6 ps at FF. After repair setup was -44.3 ps: 49 of the 52
failing endpoints were lane accumulators launched by
``u_mac_array.product_first``, whose clock arrived 104 ps after the
accumulators' own. 488 hold buffers went in, 4,627 in all.

Detailed route
--------------

The violation count fell from 23,396 after the first pass to 3,555, 2,661,
202, 24, 9, 6, 3 and 3, and reached 0 at pass 10. Fill passed.

Timing ECO
----------

On commit 45c80be the ECO measured setup -6.2 ps at SS (TNS -20.7 ps), hold
-2.9 ps at FF and no slew violation. Its useful-skew step moved the clock of
``u_mac_array.product_first`` 18.4 ps earlier, the hold repair inserted 10
buffers, and 107 nets were taken off and routed again with their
neighbours. The detailed router stopped with DRT-1231 on
``u_register_file.weight_data[54]$_DFF_P_/SE``, a flop beside none of the
new cells. After the nets of that flop were taken off as well, the second
attempt stalled at 128 violations (48 shorts and 44 metal spacing among
them) from pass 10 to pass 64. Commit d3688f5 turned the repair off, and
the routed database went on unchanged. The next commit routes every signal
net again after the ECO's repair, as the first detailed route does.

Routed timing
-------------

With the ECO off the flow's own report (one corner a session, parasitics
extracted from the final database) gave setup +21.2 ps and hold +16.7 ps at
SS, and hold -4.3 ps at FF on one endpoint. Against run route-4 (+5.6 ps
setup, -2.2 and -15.3 ps hold at SS and FF in the same report) the useful
skew was not needed for setup, and the hold misses at FF fell from TNS
-575.8 ps to -4.3 ps with 1,741 fewer hold buffers before the ECO (4,627 against 6,368).
