Scan-shift timing
=================

These runs judge the scan-shift constraints of commit bb428bc. Until then flow/constraints/shift.sdc and flow/grade_1200/shift.sdc held the scan_en port at 1 by case analysis. The kit's clock-gate cells (ICGx1_ASAP7_75t_L in dpda_clock_gate, ICGx8DC_ASAP7_75t_SL as copied by the tree stage) describe GCLK with an arc from CLK whose condition is ``(ENA) + (!ENA * SE)``. With SE constant at 1 that condition always holds, and OpenSTA then propagates only the falling edge of CLK through the gate, so every rising-edge register behind a gate had no clock edge in scan shift, and clk_cfg lost its master's latency up to the divider gate. Commit bb428bc holds the SE pins of the scan flip-flops (the SDFH cells) at 1 instead, leaves every clock gate's SE pin free, and times scan_en into the gates with the scan inputs' budget (470 ps, from clk_core's mean arrival). flow_shift.sdc, read only by the repair stage's shift pass, keeps the repair's constraints as released. Every sign-off configuration gets scan_en's shift budget and the corrected lockup-latch and scan_out crossing reasons.

==============  ========  =====================================================================  ======================================
Run             Commit    What                                                                   Result
==============  ========  =====================================================================  ======================================
flow-sdc        bb428bc   the repair's shift constraints, release and new, on a placed database  equal paths; SDC differs only in scan_en
grade-4         bb428bc   ``make signoff-1200 SIGNOFF_ARGS=--record``, clean clone, empty build  SIGNOFF PASS, 28 passed
shift-before    bb428bc   sign-off's slack check, shift mode alone, release 1.3's shift.sdc,     PASS, shift hold +4.7 ps at FF
                          on grade-4's final database
shift-sta       bb428bc   OpenSTA with the kit's Liberty, both shift.sdc, grade-4's database     before: gated SI pins untimed
ci-3            4cf579e   ``bash .ci/run`` in a clean clone with an empty HOME                   pass, 23.0 minutes
full-7          bb428bc   ``make signoff SIGNOFF_ARGS=--record``, clean clone, empty build;      A: SIGNOFF PASS, 28 passed; flag and
                          the flag's ECO route killed for memory, the rest resumed               B: see below
==============  ========  =====================================================================  ======================================

Sign-off's own shift mode
-------------------------

The sign-off command does not time the design with the kit's SEQ Liberty as installed. Each run writes a copy into its folder (liberty/), and in that copy the ``when`` condition of the ICG cells' GCLK arcs is empty, so its shift mode passed the rising edge through every gate before the change too. shift-before ran ``signoff run --only slack -j 3`` with a stand-in configuration (the grade's, with release 1.3's shift.sdc and interfaces.sdc as its only mode, outside the repository) on grade-4's final database, and grade-4 ran the committed configuration on the same database. From each run's timing/shift/FF/sta.tsv and hold.rpt:

======================================================================================  ======================  ======================
Shift mode, FF                                                                          shift-before            grade-4
======================================================================================  ======================  ======================
constraint                                                                              scan_en port at 1       SDFH SE pins at 1
hold endpoints                                                                          21,855                  22,231
of them clock-gate SE pins from scan_en                                                 0                       376
worst hold                                                                              +4.73 ps                +4.73 ps
worst setup (SS)                                                                        +467.5 ps               +467.5 ps
hold to gen_lane[1].u_lane.accumulator_real[11]_reg/SI (copied gate clock_4_1_gate1_2)  +19.9 ps                +19.9 ps
hold to result_write_data[50]_reg/SI (gate of u_regs.gen_staging[1])                    +14.6 ps                +14.6 ps
======================================================================================  ======================  ======================

So sign-off's own report holds the hold path into the SI pin of a flop behind a copied clock gate both before and after the change, with the same slack, and the change adds only the 376 clock-gate SE pins that scan_en now reaches. The path is absent before the change only where the delivered shift.sdc meets the kit's own Liberty, as a chip-level run would read it (shift-sta). In shift-sta's report (below) the launch of the path behind clock_4_1_gate1_2 passes clock_root, clock_trunk_1, clock_hub, clock_branch_2, clock_tap_4_1 and clock_4_1_branch_2 to the gate's GCLK (167.2 ps), and its capture the same buffers (193.9 ps at the late derate, 26.7 ps of reconvergence pessimism back).

shift-sta: the delivered constraint in OpenSTA
----------------------------------------------

shift-sta read grade-4's final database with the kit's FF Liberty as installed, the flow's final SPEF and each shift.sdc in OpenSTA 3.1.0 (openroad), one constraint a session:

======================================================  ======================  ======================
shift.sdc of                                            release 1.3             commit bb428bc
======================================================  ======================  ======================
hold endpoints with a path                              7,937                   22,231
worst hold                                              -72.4 ps                +4.73 ps
hold to gen_lane[1].u_lane.accumulator_real[11]_reg/SI  No paths found          +19.9 ps
======================================================  ======================  ======================

With the port held, 14,294 hold endpoints had no path, and the worst hold, -72.4 ps at u_control.start_seen_reg/D, is a clk_cfg launch that has lost the latency up to the divider gate. With the new constraint OpenSTA gives sign-off's endpoints and worst slack.

flow-sdc: the repair stage's constraints
----------------------------------------

flow_shift.sdc now holds the scan_en port at 1 while it reads shift.sdc, so that the port budgets' mean arrival is taken as before, then sets a false path from scan_en and removes both case analyses. ``unset_input_delay`` on an input delay with a reference pin was not used: in OpenSTA 3.1.0 a report after it ended in a segmentation fault on a four-flop test netlist. On full-7's placed database at FF, with placement parasitics, release 1.3's flow_shift.sdc and the new one gave the same worst and total hold slack, and the same worst 300 hold and 300 setup paths of each clock and the same paths from and to the scan ports, to the last digit. ``write_sdc`` of the two differed only in the new file's input delays on scan_en and its false path from scan_en. The stage keys of every level changed, since the floorplan stage's key holds the constraint files' contents, and grade-4 and full-7 rebuilt from synthesis.

grade-4
-------

grade-4 ran ``make signoff-1200 SIGNOFF_ARGS=--record`` in a clean clone of commit bb428bc with an empty build folder, from 16:03 to 19:20 (3 h 17 min, rc 0), beside full-7 and, from 16:20 to 16:43, ci-3. The flow gave grade-3's databases: synthesis 75,534 cells, the repair stage 83,028 cells and 10,317.7 um2, its shift pass 4 cells with hold from -21.6 to +0.8 ps, as in grade-3. The sign-off run gave ``SIGNOFF PASS norris_dpda_1200: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record``, with every figure of grade-3: setup +15.5 ps (func, SS), hold +4.73 ps at FF in both modes, +14.5 ps at SS and +13.1 ps at TT in both modes. The record changed in one figure, timed_endpoints, from 43,716 to 44,092. In shift, scan_en into the clock gates has at least +364.1 ps of hold (FF, u_capture.u_write_clock_gate) and +1,890 ps of setup (SS). The own checks passed and the views were read back, 34 of 34.

full-7
------

full-7 ran ``make signoff SIGNOFF_ARGS=--record`` in a clean clone of commit bb428bc with an empty build folder, from 16:03. Revision A's flow reached GDS at 18:26 and gave full-6's database: synthesis 75,585 cells, 84,778 placed cells. Its sign-off run gave ``SIGNOFF PASS norris_dpda: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record``, with every figure of full-6: setup +26.357 ps (func, SS), hold +0.701 ps at FF in both modes, +15.2 ps at SS and +7.2 ps at TT in both modes, shift setup +558.4 ps at SS. The record changed in one figure, timed_endpoints, from 43,748 to 44,142: the 394 clock-gate SE pins that scan_en reaches in shift, with at least +196.5 ps of hold (FF, clock_1_1_gate1_1) and +1,933 ps of setup (SS).

At 18:42 the kernel's out-of-memory killer ended the flag's ECO route (16 GB), in its detailed route. shift-before had been started beside revision A's sign-off run, the grade's sign-off run and that route, and the memory in use reached 42.6 GB (sampled every 30 s). The make stopped once revision A's sign-off run had ended, at 19:27 (rc 2). At 19:30 the rest of ``make signoff`` (the flag's and revision B's ECO routes and sign-off runs, both revisions' views, own checks and read-back, and both XORs) ran in the same clone and build folder with the same order-only prerequisites, revision A's results kept by their content stamps.

The flag's ECO route rewired 19 spare cells and rerouted 40 nets, as in full-6, and its sign-off run gave ``SIGNOFF PASS norris_dpda_flag: 29 passed; not applicable: antenna, rebuilt, levels, faults, record``: setup +26.351 ps (func, SS), hold +0.700 ps at FF in both modes, +16.4 ps at SS and +7.2 ps at TT in shift, shift setup +556.3 ps at SS, and the 394 clock-gate SE pins in shift; mutants 26 of 30. The record changed in timed_endpoints alone, from 43,750 to 44,144.

Revision B's ECO route rewired 18 spare cells and rerouted 30 nets, as in full-6, and its sign-off run gave ``SIGNOFF PASS norris_dpda_revb: 29 passed; not applicable: antenna, rebuilt, levels, faults, record``: setup +26.351 ps (func, SS), hold +0.746 ps at FF in both modes, +15.2 ps at SS and +7.3 ps at TT in shift, shift setup +556.2 ps at SS, and the 394 clock-gate SE pins in shift; mutants 26 of 30. The record changed in timed_endpoints alone, from 43,750 to 44,144. Both revisions' own checks passed, their views were read back (34 of 34 each), both XORs found every layer below M1 identical, and the XOR's bad case failed as it must. The resumed make ended at 21:30 with rc 0. runs/signoff.csv is the recording runs' file, with grade-4's row taken from its own clone.

No setup or hold miss came out of the shift mode in any level, so no ECO was made. Releases 1.2.1 and 1.3 stay as released: their layouts are rebuilt unchanged, and only the sign-off configurations and the shift constraints differ.
