run,commit,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,note
synth-lanes32,uncommitted,synth,,,,,,28811,"65,406 cells; LANES 32 chosen"
synth-lanes48,uncommitted,synth,,,,,,30381,"78,148 cells"
place-1,uncommitted,place,-202.9,-3217.6,4.5,0,,30048,"scan_en net unbuffered under case analysis"
place-2,uncommitted,place,-134.9,-5920.0,4.5,0,,29429,"scan_en free in the flow; port and fanout paths fail"
place-3,uncommitted,place,-2.1,-2.7,4.5,0,,29366,"repair_timing after repair_design; ci-flow 24 min"
place-4,fe00884,place,-0.3,-0.3,4.5,0,,29420,"RTL at fe00884, flow uncommitted; ci-flow 26 min; early sdc passes"
ci-1,9eba53d,place,-0.3,-0.3,4.5,,,29420,"clean clone, bash .ci/run: 8 passed, 0 failed in 31 min; same figures as place-4"
route-2,uncommitted,global route,-24.2,-234.0,0.7,0,,30253,"clock tree 6,017 hold buffers; global route 0.10 adjustment"
route-3,62f1a7b,detailed route,-25.2,-192.8,4.7,0,14,,"make signoff from a clean checkout; 14 M4 violations at abutted macros; fill failed (DPL-0050), routes lost"
ci-2,60d4977,place,-0.3,-0.3,4.5,,,29419,"clean clone, bash .ci/run: 8 passed, 0 failed in 68 min; coverage 100% lines and branches"
ci-3,9191205,place,,,,,,,"clean clone, bash .ci/run: 8 passed, 0 failed in 28 min"
route-4,9191205 and fd402f9,sign-off,-2.2,-2.2,-16.9,0,0,30026,"0.96 um macro gap; router 0 violations at pass 9; ECO failed (DRT-1231) and is off; GDS; signoff run: misses slack, electrical, ir, rtl, routing rule check (DRT-0233)"
ci-4,ae01089,place,,,,,,,"clean clone, bash .ci/run: 8 passed, 0 failed in 26 min; coverage 100% lines and branches"
ci-5,d5718b6,place,,,,,,,"clean clone, bash .ci/run with an empty HOME on a new machine: 9 passed, 0 failed in 8 min 31 s"
route-5,1875a42 to d3688f5,routed timing,21.2,,-4.3,0,0,,"gated SRAM clocks, new grid, hold repair by class; router 0 violations at pass 10; ECO failed (DRT-1231, then 128 violations) and was turned off; FF hold from the own report; build folder lost before sign-off was read"
route-6,43bc852 and a54de89,sign-off,2.1,0.0,0.5,0,0,30220,"ECO on, every net routed again: 0 violations; signoff run: slew 8 scan-enable pins, clock slew 22 pins, die 55,859 um2 below the frozen outline; IR 1.36%/1.29%, 87.8 mW"
route-7,3faa505 and 9a5838d,ECO and sign-off (stopped),6.7,0.0,-18.5,0,0,,"ECO again on the route-6 routed database: clock wires kept (clock slew passes), 20% slew margin (hold -18.5 ps at FF on a weight SRAM input, 3 slew pins at 330 ps)"
route-8,8480aa7 (ECO of 8e3a38a),sign-off,11.6,0.0,6.1,0,0,30226,"frozen outline; ECO keeps clock wires: 0 violations; signoff: 26 passed, open clocks (clock slew 84.7 ps, port skew 59.1 ps) and electrical (1 pin 328.6 ps); IR 1.38%/1.33%, 87.9 mW"
ci-6,d566b7e,place,,,,,,,"clean clone, bash .ci/run with an empty HOME: 9 passed, 0 failed in 9 min 21 s (frozen outline, new picture scripts)"
ci-7,f7ffad7,place,,,,,,,"clean clone, bash .ci/run with an empty HOME: 9 passed, 0 failed in 8 min 2 s"
tree-1a,3039369,detailed route,-63.8,-643.7,-33.7,0,0,,"route-8's placed database; leaf buffers moved to their registers (132), chains end near the mean arrival; figures at global route; routed clock slew 46.0 ps at TT, port registers within 16.8 ps of the mean (own report)"
tree-1b,3039369 (clusters 20 and 20 um),clock tree,-6.7,-43.7,6.3,,,,"route-8's placed database; core_clk spread 141.0 ps at SS against 97.8 in tree-1a; not kept"
eco-1,3039369,ECO,7.9,0.0,9.0,,0,,"ECO on route-8's routed database: 5% slew margin, constraints on the routed wires; 8 hold buffers, 0 router violations, 0 slew misses; one round"
route-9,3edc0b2,ECO (stopped),-37.7,-90.6,-0.3,0,0,,"clean clone; tree as tree-1a; ECO round 1 on new global routes: +12.2 ps repaired, -37.7 ps and 25 slew misses on the new wires; round 2 stopped with DRT-0255 on kept clock wires; no sign-off"
eco-2,b38f3a0,ECO,-18.9,-18.9,4.3,,0,,"ECO with the first route's guides on route-9's routed database: round 1 setup -18.9 ps (route-9: -37.7), 18 slew misses all on net7875 (6.7 kOhm on M2 and M3); round 2 in the same session stopped by hand at 96,730 router violations"
route-10,b38f3a0,sign-off,14.5,0.0,9.3,0,0,,"clean clone; ECO keeps the first route's guides: one round, 102 hold buffers, 0 router violations; signoff: clock slew 45.2 ps at TT, port skew 14.3 ps at SS, slew 300.3 ps; FAIL equiv and rtl on u_activation.sum[1][8], moved off its gated clock by the useful-skew step; IR 1.38%/1.32%, 87.8 mW"
route-11,8de9e17 (release on 1443193),sign-off,12.2,0.0,9.2,0,0,8971,"release 1.0: clean clone; ECO one round, 6 hold buffers, 0 router violations; signoff --release: SIGNOFF PASS, 29 passed; clock slew 48.9 ps at TT, port skew 14.5 ps at SS, slew 297.5 ps; IR 1.38%/1.32%, 87.8 mW; hand-off views checked"
ci-8,0bde750,place,,,,,,,"clean clone, bash .ci/run with an empty HOME: 9 passed, 0 failed in 9 min 6 s"
eco1-1,6f1a388 (power on d2f4652),sign-off,12.1,0.0,9.2,0,0,8973,"trial: ECO 1 on route-11's final database; 59 cells added, 48 removed, 0 moved, 218 nets rerouted, 0 router violations, no repair; signoff 27 passed, power and IR failed to run on a misnamed workload, then passed with the default one: 87.8 mW"
ci-9,d2f4652,place,,,,,,,"clean clone, bash .ci/run with an empty HOME: 10 passed, 0 failed in 12 min 50 s"
route-12,2015dae (ECO on e5d5475),sign-off,15.1,0.0,9.7,0,0,8972,"release 1.1: clean make signoff of 2015dae: frozen design SIGNOFF PASS 29; ECO stopped with DRT-1231, fixed in e5d5475, make eco again on the same build: 59 cells added, 48 removed, 0 moved, 219 nets rerouted; signoff --release from e5d5475: abeam_due_eco1 PASS 30, abeam_due PASS 29; clock slew 45.6 ps, port skew 16.8 ps, IR 1.38%/1.32%, 87.8 mW"
ci-10,20e4777,place,,,,,,,"clean clone, bash .ci/run with an empty HOME, beside two flow runs: 9 passed, 0 failed in 16 min 16 s (one configuration after ECO 1 was taken into the RTL)"
power-2,b33afe8 to d8a76fd,ECO round 2 (stopped),17.1,0.0,-10.4,0,0,,"trial of the power measures: 1,552 hold buffers at the tree (route-12: 4,258), 1,896 after ECO round 1; one scan hop between clock-gate groups at -10.4 ps hold at FF after round 1; round 2 in one session reached 86,756 router violations and was stopped; no sign-off"
route-13,1ec70da (ECO from d8a76fd and f531083),sign-off (stopped),10.7,0.0,10.6,0,0,,"baseline of release 1.2, the folded design on release 1.1's flow: ECO round 1 stopped with RSZ-0074, the same-session sizing repair then left a half-made move and round 2 in one session stopped with EST-0104; round 2 in a new session ended clean; signoff FAIL equiv (14 registers of lane 19) and ERROR power (gate-level workload fails); no power figure"
ci-11,ad57db7,place,,,,,,,"clean clone, bash .ci/run with an empty HOME, beside the release run: 9 passed, 0 failed in 10 min 26 s"
route-14,f531083 (ECO round 2 resumed),sign-off,12.1,0.0,9.7,0,0,8550,"release run of 1.2: make signoff --record on a clean clone; round 2 of the ECO killed by the out-of-memory killer and resumed from its input; SIGNOFF FAIL 24 passed, failed clocks (slew 128.9 ps at TT), equiv, rtl and gatesim (chain reorder moved a shared buffer, u_register_file.rsp_rdata[0]); goals 8 of 8: 80.2 mW, clock 3.81 mW; IR 1.51%; SLVT 3.16%"
ci-12,21acf93,place,,,,,,,"clean clone, bash .ci/run with an empty HOME: 9 passed, 0 failed in 9 min 40 s"
tree-3,0553b74 (cluster settings changed),detailed route,,,,0,0,,"clock tree on routed wires: 16 registers within 20 um read 48.9 ps at worst at TT (0 pins over 60) on the detailed route, 20 within 25 um 57.7 ps on global-route parasitics; leaf nets are routed on the signal layers; the last levels of gated trees are moved to their registers from b2b828d"
ci-13,043ff0e,place,,,,,,,"clean clone, bash .ci/run with an empty HOME, beside the release run route-15: 9 passed, 0 failed in 31 min 4 s"
tap-1,51cec20 (launch tap of 23ec8f4),global route,-22.2,-70.1,4.2,0,,,"clock tap for u_mac_array.product_first on route-15's placement: lead 20 ps gave -52.6 ps and TNS -2,402 ps at global route after repair (82 of 84 failing endpoints from it), lead 100 ps -22.2 ps and -70.1 ps (5 endpoints); route-15 without the tap -79.7 and -6,618 ps"
ci-14,23ec8f4,place,,,,,,,"clean clone, bash .ci/run with an empty HOME, beside the release run route-16: 9 passed, 0 failed in 30 min 35 s"
ci-15,fdfd9db,place,,,,,,,"clean clone, bash .ci/run with an empty HOME, beside the release run route-16: 9 passed, 0 failed in 18 min 53 s"
ci-16,dba18ad,place,,,,,,,"clean clone, bash .ci/run with an empty HOME, beside the release run route-19: 9 passed, 0 failed in 24 min 34 s"
ci-17,17e874d,place,,,,,,,"clean clone, bash .ci/run with an empty HOME: 9 passed, 0 failed in 20 min 15 s"
route-15,b2b828d,ECO round 2,-60.5,-2446,10.3,0,0,,"second release run of 1.2: every failing setup path from u_mac_array.product_first, whose clock arrived 114 ps after the accumulators'; machine replaced before recovery, finishing and sign-off"
route-16,fdfd9db (ECO and later stages from e734023),sign-off,12.0,0.0,0.7,0,0,8643,"clean to the detailed route (-21.5 ps); ECO stopped by DRT-0222 (tap left without loads), then -54.3 and -78.2 ps after round 1 (hold cells in product_first's buffer tree); finished as a trial from e734023: SIGNOFF FAIL 25 passed, clocks (slew 75.7 ps at TT) and goals (hold 0.7 ps at FF)"
route-17,56ce103,place,,,,,,,"clean clone, stopped in placement: its ECO would have repeated route-16's second attempt"
route-18,31271ba,place,,,,,,,"clean clone, stopped in placement: its ECO would have repeated route-16's third attempt"
tree-4,a210e15 (leaf split of e2394e7),clock tree,5.8,0.0,10.7,,,,"route-16's placement: 5 long leaf nets split; worst register clock pin 31.2 ps at TT on placement estimates (route-16: 90.8), 0 pins over 60 ps"
route-19,e734023,sign-off,12.3,0.0,10.0,0,0,8643,"release run of 1.2: make signoff --record on a clean clone; ECO in two rounds (-46.6 then +14.4 ps); SIGNOFF FAIL 27 passed, failed clocks (slew 75.04 ps at TT on two leaf nets of the weight gate, 3 of 7,553 pins); goals 8 of 8: 81.00 mW, clock 4.47 mW; IR 1.16%; SLVT 2.92%"
