The compact derivative
======================

These runs build the compact derivative ``norris_dpda_compact``: revision B's function at revision A's clocks in a die of 271.296 x 146.880 um, 22.68 um less height than revision A. Every figure is at SS in the func mode with revision A's layout constraints (flow/constraints/flow.sdc) unless a line says otherwise. The SRAM views are typical only, so every timing figure that rests on them is an estimate.

==============  ========  =====================================================================  ======================================
Run             Commit    What                                                                   Result
==============  ========  =====================================================================  ======================================
compact-func    8fdcabc+  ``make compact-function-compact`` on the derivative's RTL copy         lock 3, design 14, bench 16 of 16
compact-1       8fdcabc+  the flow in the work tree to GDS, then the sign-off command            SIGNOFF FAIL: scan_out[5] hold, -9.3 ps
keys-1          8fdcabc+  ``scripts/stage_keys.py`` against release 1.3's builds                 A, flag, B 20 of 20, grade 13 of 13
record-c        8fdcabc   partial sign-off runs with the record check, A, flag, B, grade         record 9 of 9 in all four
probe-tap45     8fdcabc   tree stage and global route with a tap pitch of 45 um                  +1.4 ps against +0.7, pitch kept
probe-fanout    8fdcabc   detailed placement with a fanout limit of 24, to global route          0.0 ps against +0.7, not taken
compact-2       8fdcabc   ``make signoff-compact SIGNOFF_ARGS=--record``, clean clone            stopped after detailed route
keys-2          49ce701   ``make stage-keys`` for A and for the grade, as keys-1                 A, flag, B 20 of 20, grade 13 of 13
compact-3       49ce701   ``make signoff-compact SIGNOFF_ARGS=--record``, clean clone            SIGNOFF FAIL: one slew, one hold miss
ci-compact      49ce701   ``bash .ci/run`` in a clean clone with an empty HOME                   pass, 12.1 minutes
compact-4       3809510   ``make signoff-compact SIGNOFF_ARGS=--record``, clean clone            SIGNOFF FAIL: hold -1.3 ps at FF
ci-compact2     3809510   ``bash .ci/run`` in a clean clone with an empty HOME                   pass, 15.5 minutes
==============  ========  =====================================================================  ======================================

``+`` marks a run of the work tree before its files were committed; compact-1 ran the flow of commit 8fdcabc, whose scripts and settings it had tested, stage by stage.

Function and constraints
------------------------

compact-func builds the bench on the derivative's RTL copy (revision B's patches, clk_core 0.941176 ns in its design file) and passes all 16 runs. The workload measures 42,571 cycles a capture. compact-1's ``signoff run --early`` on the placed database passed sdc (21 of 21), constrained (19 of 19) and exceptions (3 of 3); the resets are timed by set_max_delay alone, as in revision A.

compact-1: floorplan and placement
----------------------------------

Two stages stopped on their first run and were corrected before commit 8fdcabc:

- Detailed placement stopped on ``can't read "::env(PLACE_SETUP_MARGIN)"``: flow/place_repair.tcl reads the setting, which the grade's settings carry and the derivative's did not yet. flow/compact/config.mk now sets it to 0.
- The tree stage stopped with ``invalid command name "NULL"`` in ``add_buffer``, because ``odb::dbInst_create`` returned no instance. In the derivative the divider tap's own tree (69 registers) needs a branch level, whose buffers took the name ``clock_cfg_branch_*`` that revision A's script then gives the register-bank groups. The derivative's tree stage names the groups ``clock_cfg_group_*``. Revision A's tree has one level there and keeps its script.

Stage figures from the flow's own reports, identical in compact-2, which rebuilt them from a clean clone::

    stage                 cells    area um2   WNS ps    TNS ps    hold ps
    synthesis             75,570   8,619                                      LVT and RVT
    floorplan                                                                 60.12%, 271.296 x 146.880 um
    global placement      75,580   9,382      +17.0        0.0                placement parasitics
    detailed placement    76,054   9,442       +0.3        0.0                ideal clocks, repair at 0 ps
    clock tree            81,625  10,238       -1.4       -1.5      -1.8      4,663 hold buffers
    global route          81,625  10,238      -46.7     -893.6                before repair
      repair round 1                           -4.5                 +6.1
      repair round 2      81,802  10,263       +0.7        0.0      +6.1
    detailed route        81,802  10,263      +17.1        0.0                extracted; 17,242 first-pass markers, 0 at the end

- Global placement's routability step ended without inflation (top 0.5% of routing congestion 1.024, against 0.984 in revision A). The RUDY map of the placed database (``make compact-congestion-map``, runs/congestion_placed_compact.png) puts 39.0% of the cells off the SRAMs under 50%, 55.0% at 50 to 70%, 5.7% at 70 to 85% and 0.3% above. The worst cells are in channel 0 (100.5% at 94.3, 46.5 um), in the west band's lower gap (100.2% at 11.7, 51.6 um) and in channel 1 (97.5% at 175.3, 56.7 um). North of channel 1 and the Gram channel (x 169 to 253 um, above the store row), the planned densest region, the map reads 53.0% on average and 87.3% at most, with 3 cells over 85%.
- Placement at revision A's density of 0.62 met the stage's aim of 5% of the period (47 ps) with ideal clocks, and global routing had no overflow, so the density and the timing-driven setting stay revision A's and no padding was added.
- The floorplan check (scripts/check_floorplan_compact.py) passed 134 items on the floorplan and 146 on the placed database, the worst row point 33.3 um from a spare (limit 40 um) with 32 clusters at 0.56% of the cell area. Revision A's check alone fails the derivative on ``die aspect 1.59 to 1.61``. Its bad case, tests/cases/compact_floorplan_bad, fails on exactly its six expected items.

compact-1: tree stage
---------------------

The derivative's tree stage orders the scan chains by clock leaf before its timing repair, and estimates every clock net above the leaves on M6 and M7, where global routing puts them (MIN_CLOCK_LAYER = M6).

- The order took 8,135 of 9,666 hops, and 8,426 hops now run between flops of one leaf net, against 4,689 before. 3 scan buffers and no hold buffer were removed, since the repair had not run yet, and 6 lockup latches moved with their chains' last clk_core flops.
- The hold repair then added 4,663 buffers on the final chains, against 7,059 in the grade's tree stage before its restitch, and left -1.8 ps after legalization. Global route's repair ended at +6.1 ps. The grade's tree stage reported -43.4 ps after its restitch, on an M5 estimate of the trunk.
- The tree stage's estimate held. Mean clock arrival at each tap's registers, SS, tree stage against the extracted route::

    tap       sinks   tree stage   routed    tap      sinks   tree stage   routed
    0_0        796    278.5        276.8     2_1      1,208   288.8        287.0
    0_1      1,407    287.5        286.2     3_0        808   290.2        292.9
    1_0        900    290.0        289.8     3_1      1,255   292.1        289.4
    1_1      1,649    298.7        295.2     4_0        249   287.1        283.3
    2_0        570    282.7        279.7     4_1        270   289.8        286.5
    cfg         69    289.0        284.1

  Every routed mean is within 5 ps of the tree stage's, and the routed sink arrivals span 265.9 to 325.0 ps.

compact-1: worst paths
----------------------

The routed worst setup paths (extracted, SS, before the repair stage) start at ``accumulate_first_reg``, which restarts all three lanes' accumulators, and end in lane 0's accumulator (+17.1 ps)::

    0.2913 ^ accumulate_first_reg/CLK (SDFHx1_ASAP7_75t_L)              tap 3_1, late arrival 291.3 ps
    0.4328 ^ place7465/Y (BUFx6f_ASAP7_75t_L)          18 loads
    0.4911 ^ place7464/Y (BUFx10_ASAP7_75t_L)          61 loads, 99 ps slew
    0.6433 v _107057_/Y (NOR2x1_ASAP7_75t_R)           152.3 ps
    1.1333 ^ gen_lane[0].u_lane.accumulator_real[36]_reg/D              tap 4_0, late arrival 285.1 ps, early 244.8 ps

Launch and capture sit under different taps, but their late arrivals differ by 6 ps, so there is no tap mismatch to mend. The 46.5 ps between the launch's late and the capture's early arrival is the ±5% derate of the SDC on a clock path whose launch and capture branches part at the hub, less 16.6 ps of reconvergence credit. The next paths, in the half-band filter's multipliers (+33.4 and +41.6 ps), start at its control registers (``u_halfband.quadrature_reg`` through a buffer of 41 loads, and ``u_halfband.index[1]_reg``), and their ends' late arrivals differ by 0.1 and 1.9 ps.

The select's cause is one register for three lanes' 48-bit accumulators, which is revision B's RTL, and the derivative carries that RTL unchanged. probe-fanout tried the layout's remedy, a fanout limit of 24 in detailed placement's repair (``set_max_fanout``). It added 1,011 buffers at placement (77,065 cells, -2.3 ps), and global route's repair ended at 0.0 ps with a TNS of -2,784.9 ps before repair against -893.6, so the limit was not taken. probe-tap45 cut the taps at a 45 um pitch (12 taps): 4,292 hold buffers at the tree stage and +1.4 ps after global route's repair (-55.7 ps before it), against +0.7 ps and -46.7 ps. The pitch stays revision A's 60 um.

compact-1: repair stage and sign-off
------------------------------------

The repair stage's functional pass added 14 cells (slew and setup), and its shift pass 13 hold buffers. The shift pass's own report after its detailed route read -4.6 ps of hold, which no step acted on. The sign-off command on the final database then failed on slack::

    fail output_hold/shift/FF: -0.009304 ns (at least 0), u_capture.obs_ram0.write_data[7]_reg/QN to scan_out[5]; 1 of 56 endpoints miss

Chain 5 ends on a clk_smp capture flop, whose tree reaches it at 104 ps at FF, and its port is timed against clk_core's mean arrival, 174 ps. On the routed parasitics that the repair reads, the path arrived at 183.9 ps against 176.8 ps (+7.1 ps). On the final layout it arrives at 172.5 ps, 11.4 ps sooner, and the sign-off's mean-arrival register (``u_store.gen_channel[0].u_channel.read_word[302]_reg``, 173.8 ps) lies 4.2 ps later than the flow's (``spare_4_1_flop``). Commit 49ce701 gives the derivative's shift pass its own constraints (flow/compact/flow_shift.sdc), which ask the scan outputs for 20 ps more hold than the budget's minimum: on compact-1's final database that reads -29.3 ps, so the repair must add it. Revision A's repair stage is unchanged.

Apart from that miss, compact-1's sign-off run passed 23 checks: lock, placement, size, structure, design, grid, crossings 6 of 6, parasitics, electrical, corners, coverage, macros, lvs, equiv 6 of 6, bench, power, routing, ir, rtl, drc, mutants (26 of 30, survivors 1, 15, 18, 23, and 18 of 20 of the control draw), gatesim 24 of 24 and goals 7 of 7. sdc, exceptions, clocks and constrained did not run to the end, because their sessions were stopped by hand with another run, and record had no row yet. Its figures: setup +30.5 ps, 119.9 mW in the workload, 573,318 um of wire.

IR drop on the first routed layout
----------------------------------

The derivative's bumps keep the chip's array (18 VDD, 15 VSS), so the top capture pair stands north of the last VSS row and the west band's north end was read first. compact-1's static drop, by region (sign-off's node voltages, TT)::

    region                                    VDD                        VSS
    whole block                               1.98% at (6.3, 19.1)       2.75% at (6.3, 127.7)
    west band, north end (x < 45, y > 111)    1.53% at (36.8, 114.2)     2.75% at (6.3, 127.7)
    store row                                 1.32%                      1.41%
    north-east corner (x > 230, y > 110)      0.60%                      0.72%

The worst VSS node is on ref_ram0, in the top capture pair, as the plan expected, and it meets the 3% limit with 0.25 points to spare. The bump alignment and the straps stay as planned. Revision A's worst drop is 1.96% (VSS).

Released configurations
-----------------------

keys-1 computed every stage key that make gives now for revision A, the flag and revision B (20 stamps, synthesis to the ECO databases and their GDS) and compared each with release 1.3's build, and did the same for the grade (13 stamps) against grade-3's build. All were equal. With one comment added to flow/clock_match.tcl in a copy of the tree, the grade's tree-stage stamp differed and the check failed, as it must. keys-2 repeated both comparisons at commit 49ce701 (``make stage-keys``, ``make stage-keys GRADE=1200``), with the same result.

record-c ran ``signoff run --only lock,design,bench,placement,routing,slack,record`` at commit 8fdcabc on release 1.3's builds, one configuration at a time at 3 cores::

    norris_dpda        7 passed, record 9 of 9   setup +26.357 ps, hold +0.701 ps
    norris_dpda_flag   7 passed, record 9 of 9   setup +26.351 ps, hold +0.700 ps
    norris_dpda_revb   7 passed, record 9 of 9   setup +26.351 ps, hold +0.746 ps
    norris_dpda_1200   7 passed, record 9 of 9   setup +15.542 ps, hold +4.730 ps

The whole sign-off and ``--release`` were not run again on the released configurations, since none of their inputs changed.

compact-2
---------

compact-2 ran ``make signoff-compact SIGNOFF_ARGS=--record`` in a clean clone of commit 8fdcabc. It reached the detailed route with compact-1's figures at every stage and databases of the same sizes, and its make was then stopped by hand with compact-1's own sign-off make, before the repair stage. Its routed and globally routed databases gave the congestion maps in runs/.

compact-3: the first clean make
-------------------------------

compact-3 ran ``make signoff-compact SIGNOFF_ARGS=--record`` in a clean clone of commit 49ce701 with an empty build folder, from 23:17 to 01:05 (1 h 48 min, rc 2), beside ci-compact (23:23 to 23:35). The flow gave compact-1's databases up to the detailed route. The repair stage's shift pass, with the scan outputs' 20 ps, added 25 hold buffers where compact-1's added 13, and its report after the detailed route read -1.3 ps::

    SIGNOFF FAIL norris_dpda_compact (not signed off): 26 passed; failed: slack, electrical
    fail slew/func/SS: 1 pins over; worst u_store.gen_channel[0].u_channel.read_word[96]_reg/SI 0.3244 ns (at most 0.32)
    fail hold/func/FF: -0.001329 ns (at least 0), u_capture.obs_ram0.write_data[3]_reg/QN to u_capture.obs_ram0.u_macro/wdata_in[35]

- The scan outputs passed. The hold miss is at a capture register file's data input, whose Liberty asks for about 50 ps of hold. The functional pass had repaired it to its 5 ps margin on the routed parasitics, and the shift pass's detailed route, which routes the whole block again from its guides, took 6.3 ps.
- The slew miss is a scan hop of 45 um: ``read_word[69]_reg/QN`` drives seven functional loads and, through no buffer, the SI pin of ``read_word[96]_reg`` at the other end of channel 0's register group. The repair stage saw it under the kit's 320 ps on the routed parasitics. compact-1's final layout, routed from the same guides, passed the same pin.
- Commit 3809510 gives the derivative's functional pass a slew limit of 300 ps (flow/compact/flow_eco.sdc, ``set_max_transition``) and raises its hold margin to 10 ps (``ECO_HOLD_MARGIN``), from the 4.4 ps and 6.3 ps that the final route took. Both passes read them, and revision A's repair stage is unchanged.

Every other check of compact-3 passed: crossings 6 of 6, clocks 22 of 22, sdc 21 of 21, constrained 19 of 19, exceptions 3 of 3, equiv 6 of 6, mutants (26 of 30 and 18 of 20), gatesim 24 of 24, drc, lvs, ir and goals 7 of 7, with setup at +22.9 ps. The own checks passed (scan shift 52 items, four-state reset check, cells, clock tree, floorplan), and the views were written and read back (34 of 34). Its record wrote the derivative's rows to the clone's runs/signoff.csv, which was not kept.

compact-4: the second clean make
--------------------------------

compact-4 ran ``make signoff-compact SIGNOFF_ARGS=--record`` in a clean clone of commit 3809510 with an empty build folder, from 00:59 to 03:03 (2 h 4 min, rc 2), beside ci-compact2 (01:07 to 01:23); the memory in use peaked at 21.0 GB. The flow gave compact-3's databases up to the detailed route. The repair stage's functional pass found 128 pins over its 300 ps slew limit, repaired 18 slew and 27 hold endpoints and added 41 cells, and its shift pass added 29 hold buffers and reported -1.3 ps after its detailed route. The slew miss is gone, and the hold miss stays::

    FAIL  slack        34 of 36 items passed
        fail hold/func/FF: -0.00127 ns (at least 0), u_capture.obs_ram0.write_data[3]_reg/QN to u_capture.obs_ram0.u_macro/wdata_in[35]; 2 of 21828 endpoints miss, by 0.001552 ns in all
        fail hold/shift/FF: the same two endpoints

The path already carries a hold buffer from the tree stage, and the register file's data pin asks for 50 ps of hold against a write clock that reaches the macro 24 ps after the register::

    0.1036 ^ u_capture.obs_ram0.write_data[3]_reg/CLK (SDFHx1_ASAP7_75t_L)
    0.1381 ^ u_capture.obs_ram0.write_data[3]_reg/QN (SDFHx1_ASAP7_75t_L)
    0.1543 ^ hold12427/Y (BUFx2_ASAP7_75t_R)
    0.1691 v _108195_/Y (INVx2_ASAP7_75t_R)             3 loads, 13.6 fF
    0.1736 v u_capture.obs_ram0.u_macro/wdata_in[35] (fakeregfile_128x64)
    0.1278 ^ u_capture.obs_ram0.u_macro/wclk             through clock_smp_macro_0 (BUFx16f)
    0.1749   data required time (50 ps library hold, 8 ps uncertainty, 11 ps reconvergence credit)
   -0.0013   slack (VIOLATED)

compact-3, with a hold margin of 5 ps, and compact-4, with 10 ps, end on the same -1.3 ps at the same pin, so the repair never worked on this path: on the routed parasitics that it reads (route.spef) the path had more than 10 ps, and the repair stage's last detailed route, which routes every net again from its global route, took the rest. The margin cannot reach a loss that the repair does not see. The mend is a last repair on the final routed database, timed on its own extraction, that reroutes only the nets it touches. It was not written in this session, so the derivative is not signed off.

The sign-off ended ``SIGNOFF FAIL norris_dpda_compact (not signed off): 27 passed; failed: slack``. Every other check passed, among them electrical 13 of 13, crossings 6 of 6, clocks 22 of 22, sdc 21 of 21, constrained 19 of 19, exceptions 3 of 3, equiv 6 of 6, mutants (26 of 30 and 18 of 20), gatesim 24 of 24, drc, lvs, ir, power (119.9 mW) and goals 7 of 7. The own checks passed (scan shift 52 items, four-state reset check, cells, clock tree, floorplan), and the views were written and read back (34 of 34).

=================================  ==================  ================  ================
Figure                             compact-4           grade-3           revision A
=================================  ==================  ================  ================
setup slack, func, SS              +35.8 ps            +15.5 ps          +26.4 ps
hold slack, FF, both modes         -1.3 ps             +4.7 ps           +0.7 ps
hold slack, SS and TT              +24.7, +19.1 ps     +14.5, +13.1 ps   +15.2, +7.2 ps
placed cells                       81,872              83,028            84,778
cell area                          10,269 um2          10,318 um2        10,458 um2
SLVT cells                         922 (1.13%)         2,550 (3.07%)     780 (0.92%)
hold buffers (on scan hops)        4,717 (1,673)       5,451 (1,403)     7,949 (5,324)
scan hops on one leaf driver       8,426 of 9,666      8,559 of 9,671    4,855 of 9,670
clk_core insertion, SS             324.5 ps            301.4 ps          310.3 ps
skew SS, TT, FF                    64.8, 68.7, 70.9    52.0, 45.4, 41.1  48.0, 42.8, 43.1
clock-pin slew, TT                 28.1 ps             35.4 ps           29.3 ps
IR drop, VDD and VSS               1.98%, 2.75%            2.19%, 2.21%      1.94%, 1.96%
utilization of the core, routed    64.8%               56.1%             56.4%
spare area, worst distance         0.52%, 33.3 um      0.63%, 33.6 um    0.62%, 33.6 um
=================================  ==================  ================  ================

Revision A's figures are full-6's (route-4's layout), and its hold buffers were counted by hold-spread. Hold buffers and scan hops are counted on the final database: a buffer is on a scan hop when the first load past the hold buffers is an SI pin. Every chain was ordered before the derivative's tree-stage hold repair, so that repair mended the hops on the final chains and no later step removed its buffers. Utilization counts cells, taps and SRAMs over the core. The skew, the largest of the three levels, runs from clk_cfg's earliest registers (``result_write_data[106]_reg``) to the latest clk_core register in channel 1, and stays under 80 ps at every corner, with 9.1 ps to spare at FF. The mean arrival of clk_cfg is 5.8 ps ahead of clk_core's at SS.

Routed wire of the clock nets in compact-4's final database, um, by class: the trunk (the nets of the root, trunk, hub and H-tree buffers), the nets above the leaves, and the leaf nets::

    class   nets   M2       M3       M4       M5       M6       M7       on M6 and M7
    trunk   7      1.2      1.6      2.9      1.1      551.8    303.1    99.2%
    tree    149    23.6     148.7    340.7    558.6    2,899.4  2,332.4  83.0%
    leaf    720    5,624.6  7,180.2  2,161.8  20.9     34.7     0.1      0.2%

The worst setup path at SS (sign-off, shortened) runs from the half-band filter's quadrature select through a buffer of 41 loads, as in compact-1, with launch and capture under taps 1_1 and 3_1::

    0.2920 ^ u_halfband.quadrature_reg/CLK (SDFHx1_ASAP7_75t_L)
    0.3659 v u_halfband.quadrature_reg/QN (SDFHx1_ASAP7_75t_L)
    1.1007 ^ u_halfband.gen_tap[6].u_multiplier.a[14]_reg/D (SDFHx1_ASAP7_75t_L)
    1.1878 ^ u_halfband.gen_tap[6].u_multiplier.a[14]_reg/CLK (SDFHx1_ASAP7_75t_L)
   -0.0283   clock uncertainty
   -0.0396   library setup time
    0.0358   slack (MET)

runs/congestion_placed_compact.png and runs/congestion_routed_compact.png are compact-2's maps, whose placement and global route compact-3 and compact-4 repeat. The derivative's routed layout picture was not drawn in this session. runs/signoff.csv has no row for the derivative, since compact-4's record was written by a run that failed, and was not kept.

CI
--

ci-compact ran ``bash .ci/run`` in a clean clone of commit 49ce701 with an empty HOME, from 23:23 to 23:35 (12.1 minutes, rc 0), beside compact-3's flow (8 threads), and ci-compact2 the same at commit 3809510, from 01:07 to 01:23 (15.5 minutes, rc 0), beside compact-4's flow. The function stream now also runs the derivative's lock, design and bench checks (``make DERIVATIVE=compact function-compact``), its synthesis and ``--early`` on its netlist, and its floorplan check's bad case (``All 6 planted faults detected, and nothing else``). The layout stream, revision A's placement, sets the time.

Not done
--------

- The derivative is not signed off: compact-4 misses hold by 1.3 ps at two data pins of one capture register file at FF. The last repair on the final database, above, is the next step, then one clean ``make signoff-compact SIGNOFF_ARGS=--record`` and ``--release``.
- The derivative's RTL was not changed: the selects of accumulate_first_reg and of the half-band filter's control registers drive three lanes or taps each, and mending that at its cause is an RTL change that revision B does not have.
- Placement density, padding and timing-driven weights were not varied, since placement met its aim with revision A's settings and global routing had no overflow. probe-tap45 and probe-fanout were the only layout probes.
- IR drop was read on the routed layouts of compact-1 and compact-4, not at placement, since the sign-off's power check needs extracted parasitics. Leakage is at TT, the sign-off's power corner.
- The whole sign-off and ``--release`` of revision A, the flag, revision B and the grade were not run again. Their stage keys and record checks (keys-2, record-c) show that none of their inputs changed.
