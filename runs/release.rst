Release 1.0
===========

full-2: both revisions from one make signoff
--------------------------------------------

full-2 is one ``make signoff`` (NUM_CORES = 8, the default) in a clean clone of commit 18e4ace with an empty build folder, on the sign-off command version 1.6d. At 14 minutes, during global placement and before any sign-off run had started, the clone was pulled to commit 0952ef7, which changes only the reasons of the two rows in signoff/pending. Every input of the build and of the three configurations is therefore commit 0952ef7's. The make ran three jobs, so that the respin's synthesis ran beside revision A's flow and the ECO routes beside the sign-off runs. It took 2 h 55 min and 34.6 GB of memory at most (sampled every 30 seconds), on a machine with no other run.

=====================================  ======  ========  =====================================================
Step                                   Start   Minutes   Result
=====================================  ======  ========  =====================================================
synthesis, A, flag and B               06:52   6         75,585, 75,688 and 75,635 cells
floorplan to detailed placement        06:55   16
clock tree                             07:11   7
global route with repair               07:18   9
detailed route                         07:28   28        0 markers after four iterations
repair stage and fill                  07:57   30
GDS, A; sign-off and own checks, A     08:26   29        SIGNOFF PASS; own checks pass
ECO, change 2 (flag)                   08:27   27        0 markers, 0 antenna nets
ECO, change 1 (skip), on the flag's    08:54   22        0 markers, 0 antenna nets
sign-off, flag; clone equiv; XOR       08:55   33        SIGNOFF OPEN (equiv); 5 of 5; below M1 identical
sign-off and own checks, B; XOR        09:16   31        SIGNOFF OPEN (equiv); own checks pass; 5 of 5; below M1 identical
=====================================  ======  ========  =====================================================

The verdicts::

    SIGNOFF PASS norris_dpda: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF OPEN norris_dpda_flag (not signed off): 29 passed; open: equiv; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF OPEN norris_dpda_revb (not signed off): 29 passed; open: equiv; not applicable: antenna, rebuilt, levels, faults

Revision A
~~~~~~~~~~

Revision A came out as route-4's: the same iteration counts in detailed routing (16,594 markers in the first iteration, 0 after the fourth), 84,778 placed cells and 10,457.6 um2, and the sign-off's figures equal route-4b's to the last digit that runs/signoff.csv holds (setup +26.357 ps at SS in func, hold +0.701 ps at FF, 119.43 mW, 509,272 um of wire, 43,748 timed endpoints), so record passes. The other figures of the run: hold +15.2 ps at SS and +7.2 ps at TT; clk_core's mean arrival 271.3 ps at SS; IR drop 1.96%; 0 router markers and 0 deck markers; coverage 100% of lines and branches; 90% of the drawn mutants and of the control draw caught. Lock passed in this clone; it read not applicable in route-4's.

The own checks on revision A passed with route-4's figures: scan shift through all 16 chains (52 items), the four-state reset check (16 items), cells (56.38% utilization, SLVT 780 of 84,778 cells, spare cells 0.62% of cell area, 33.6 um at most from a spare) and the clock tree (skew 48.0, 43.1 and 42.8 ps at SS, FF and TT; clock-pin slew 29.3 ps at TT).

Revision B
~~~~~~~~~~

The ECO stages gave revb-2's results, in less time since no other route ran beside them:

==============================  =========================  =========================
Figure                          flag (change 2)            B (both changes)
==============================  =========================  =========================
spare cells rewired             19 (17 gates, 1 flop,      18 (15 gates, 3 lane
                                s_axi_rdata[7]_reg)        enable flops)
nets rerouted                   40                         30
other nets' wires moved         25                         16
router markers, antenna nets    0, 0                       0, 0
setup, SS (flow, extracted)     +26.4 ps                   +26.4 ps
hold, FF (flow, extracted)      +0.7 ps                    +0.7 ps
setup through the ECO's cells   +189.6 ps                  +456.4 ps
hold through the ECO's cells    +17.3 ps                   +21.0 ps
run time                        26.7 min                   21.9 min
==============================  =========================  =========================

The sign-off command's figures for the flag: frozen passes 5 of 5 (0 cells added, removed, resized or moved; 66 nets rerouted in its count, against revision A), setup +26.351 ps, hold +0.700 ps, 119.44 mW, 0 router and deck markers, lvs and rtl pass. For B: frozen passes 5 of 5 (98 nets rerouted), setup +26.351 ps, hold +0.746 ps, 119.43 mW, 0 router and deck markers, lvs and rtl pass. Both respin configurations caught 86.7% of the drawn mutants (26 of 30, against 85% at least) and 90% of the control draw.

``make check-xor`` found every layer below M1 identical between revision A and each revision, with the changed shapes per metal layer of revb-2 (flag: M1 86, M2 2,878, M3 2,026, M4 694, M5 217, M6 58, M7 3, V1 to V6 1,459; B: M1 97, M2 3,595, M3 3,027, M4 838, M5 250, M6 67, M7 3, V1 to V6 2,087; 17,844,653 shapes below M1 in each comparison). ``make check-xor-bad`` moved one INVx1 at (135.486, 120.420) um by a site, and the comparison failed on 12 layers below M1, as it must.

Equivalence: equiv leaves the same five registers unproved in both configurations as in revb-2 (``build_done_reg`` and the four ``ram_enable`` registers of the basis store channels), which stand open on their 'tool:' rows, and ``make check-clone-equiv`` proved all five in each (``CHECK CLONE EQUIV PASS (5 of 5 registers)``). The rtl check, which compares the final netlist with the patched RTL, passed in both.

The own checks passed on revision B's database, patched RTL and extracted views: scan shift through all 16 chains (52 items), the four-state reset check (16 items), cells (32 spare cells in use, each input driven, every free spare tied) and the clock tree (insertion 311.0 ps at SS; skew 48.3, 43.2 and 43.0 ps at SS, FF and TT; clock-pin slew 29.3 ps).

Hand-off views
~~~~~~~~~~~~~~

After the make, ``make views`` and ``make views-revb`` wrote the remaining views in the same clone (netlists, LEF, GDS copy and SDC files; the Liberty and SPEF files come from the sign-off targets). ``make check-views`` failed on all 34 items in the clone: the check runs its tools in its work folder, and the clean checkout's build folder is a relative path, which revb-2's absolute build folder had hidden. Commit 7991a61 takes the paths from the folder of the call, and from that commit's checkout on the same build folder ``make check-views`` passed 34 of 34 items on revision A's views, and 34 of 34 on revision B's (``make check-views-revb``), and ``make check-views-bad`` failed on exactly its seven faults.

Release bars
~~~~~~~~~~~~

After the make, ``signoff run signoff/norris_dpda.toml --release`` ran in the same clone on full-2's build of revision A, with an output folder of its own (22 minutes): ``SIGNOFF PASS norris_dpda: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults``, with the same figures. The respin configurations were not run with ``--release``, since their equiv item is open.

Not run
~~~~~~~

``SIGNOFF_ARGS=--record`` was not given, so runs/signoff.csv keeps the figures of route-4b and revb-2, which full-2's equal (record passes in each configuration). The flag configuration has no own checks or views of its own, since it is a fallback for revision B.

equiv-probe: the equivalence of the respin with signoff 1.6d
------------------------------------------------------------

Before full-2 reached its ECO routes, the equiv check of signoff 1.6d ran alone on a stand-in configuration (not committed): revision A's synthesised netlist, linked into a database, as the final netlist, and the flag's resynthesised netlist as files.synth, both from full-2's build. It failed on six registers: the same five as in revb-2, and ``s_axi_rdata[7]_reg``, which reads the flag that revision A lacks; ``overflow_reg`` has no partner. The five are not proved because the two netlists read different copies of merge_term[3], as before, so both 'tool:' rows stay in signoff/pending.
