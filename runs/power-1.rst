Clock gates on idle register groups
===================================

Sign-off's power table of run route-12 (release 1.1 rebuilt, TT, sustained workload) gives each flop's power. A flop whose clock runs in every cycle took about 1.25 uW even while its data held, and a flop behind a clock gate that is mostly closed about 0.14 uW. The activation unit held about 1,800 flops of the first kind, clocked by ``clk`` with a load enable: 2.2 mW in all. The groups below were put behind a ``clock_gate`` of their own on commit 71e0b5b. Each always block kept its body, so every register takes the same value in every cycle as before. Each gate's enable is the group's load condition ORed with the core reset (design review, finding 18), and its test enable is ``scan_en``.

============================ ================================================ ===== ========= ======== ===========
Gate                         Enable (each also with the reset)                Flops Route-12  Duty     Estimated
                                                                                    power               saving
============================ ================================================ ===== ========= ======== ===========
``u_bias_gate``              ``bias_load[0] | bias_load[1]``                  392   0.513 mW  0%       431 uW
``u_state_gate``             first R result (``acc_valid``, tag R, pass 0)    128   0.157     0.95%    139
``u_arg_gate``               ``sum_valid | sum_second``                       99    0.129     5.7%     103
``u_curve_gate``             ``arg_valid``                                    83    0.109     5.7%     86
``u_factor_gate``            ``curve_valid``                                  291   0.377     5.7%     302
``u_product_gate``           ``factor_valid``                                 83    0.105     3.8%     88
``u_rh_gate``                ``product_valid``, gate R                        128   0.158     1.9%     138
``u_hidden_gate``            ``product_valid``, gate Q                        128   0.157     1.9%     138
``u_seed_gate``              ``init_valid``                                   144   0.182     0.12%    158
``u_init_hidden_gate``       ``seed_valid``                                   128   0.160     0.12%    141
``u_disparity_gate``         ``clamp_valid``                                  29    0.036     0.95%    32
``u_output_word_gate``       ``output_arrived`` (sequencer)                   27    0.035     0.12%    30
============================ ================================================ ===== ========= ======== ===========

The duty is the share of cycles in which the enable was high, from the workload's activity in route-12's sign-off. The saving is taken as 1.1 uW a flop times the share of cycles the gate stays closed, 1.78 mW in all, before the clock buffers below the new gates, which then stop too. That is an estimate from route-12's figures, not a measurement. Groups under 16 flops were left alone (``step_*``, ``clamp_*``), as was ``disparity_wdata``, which shares an always block with an address that loads in every cycle. The MAC array's lanes, ``weight_stage`` and the sequencer's operands were already gated and are busy.

Checks on commit 71e0b5b's RTL
------------------------------

=================================================================== ==============================================
Run                                                                 Result
=================================================================== ==============================================
``signoff run --only lock,design,bench,coverage,mutants -j 4``      Every check passed in 9 min 34 s: bench 16 of
                                                                    16, 243,272 cycles a row pair; 100% of lines
                                                                    and branches; mutants 30 of 30 and 18 of 20
``checks/four_state.py``                                            0 unknown samples in 1,021 cycles
``make model-test``                                                 46 passed
``make formal-survivors``                                           Status 0, both proofs passed on the gated RTL
Yosys synthesis to generic cells (count only)                       52 clock gates, against 40 in route-12
=================================================================== ==============================================

The mutation check drew one mutant in the new logic, ``curve_valid`` stuck at 0 in the enable of ``u_factor_gate``, which was caught. The two survivors are those of release 1.1 (``stage_valid`` stuck at 1, and bit 8 of ``corr_pixels_done``, now drawn as number 107).

A miter of each changed unit against its release 1.1 RTL, with the clock gates read as clock enables (``formal/ungate.py``), compared every register pair and every output. It passed for the activation unit in 41 s and for the sequencer in 1 s. The same miter failed on a bias gate without the reset term, at ``bias_z[1]``, and on an ``output_word`` gate enabled by the reset alone. The miters were built and run in a scratch folder and are not kept in the repository.

Not run here: layout, scan and timing of the gated RTL, which the full runs cover. The formal model takes the clock gate as an ideal enable, so no proof covers the gate cell's own timing.
