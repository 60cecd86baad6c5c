ECO again on the routed database of run route-6
===============================================

The build folder of run route-6 was copied to a second checkout, on commit
3faa505 and then 9a5838d, and ``make signoff`` went on from the ECO. The
stages before it were not run again. The ECO differed from run route-6's in
two ways, each aimed at one of its misses:

* the slew repair before the wires are routed again kept a 20% margin, as
  at global route (slew on 8 scan-enable pins in run route-6);
* the clock nets kept their wires unless the repair changed them (clock
  slew on 22 pins in run route-6).

The ECO repaired the same 6 setup and 10 hold endpoints as before, took the
wires off 65,393 signal nets, kept those of 1,145 clock nets, and routed to
0 violations after 9 passes (21,950, 2,413, 1,485, 169, 46, 18, 17, 17, 0). Its own report then gave::

   after at ss: setup 6.7 ps, hold 20.2 ps
   after at ff: setup 129.2 ps, hold -18.5 ps
   after slew violations: 3

Kept clock wires cured the clock slew: the pin that read 86 ps at SS after
run route-6's ECO read 27 ps (29 ps before any ECO). The slew margin did
harm. The worst hold path at FF, ``u_register_file.weight_data[225]`` to
``u_weight_0.u_macro/wd_in[225]``, has the same cells as before, and its
clocks arrive within 3 ps of run route-6's, but its data now took 52.7 ps
from clock pin to SRAM pin where it took 102.1 ps before the ECO::

   before  65.7  287.5 ^ u_register_file.weight_data[225]$_DFF_P_/QN
           33.3  320.9 v _084578_/Y (INVx2_ASAP7_75t_R)      slack +32.6
   after   34.8  254.2 ^ u_register_file.weight_data[225]$_DFF_P_/QN
           15.8  270.0 v _084578_/Y (INVx2_ASAP7_75t_R)      slack -18.5

The slew repair had taken loads off these register outputs. Their new nets
were timed by estimate in the hold repair that followed, and once routed
they were far lighter than estimated. Three new slew violations, on the
inputs of hold buffers, came with it. Commit 8e3a38a keeps the clock wires
and repairs slew with no margin again, which is the ECO of run route-8.

``signoff run -j 8`` on these results was stopped once the timing and
clock checks had reported, to give its cores to run route-8. By then
clocks passed (its only failing item was the pending row of run route-6's
clock slew, with nothing left under it), hold missed by 18.5 ps at FF and
4.7 ps at TT on the one endpoint above, and 3 hold-buffer inputs were at
330 ps against the 320 ps slew limit. The checks after the timing checks
did not run.
