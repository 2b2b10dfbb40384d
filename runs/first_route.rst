First routing
=============

The first routed runs carry the placed design through global routing, repair, detailed routing and fill. Timing in this record is at SS with both corners loaded in one session, as the flow's repair steps see it. Sign-off figures, one corner a session on extracted parasitics, are in the sign-off section below.

route-1: tree of cts-1
----------------------

route-1 ran the new groute and route stages on the cts-1 style tree, rebuilt on the placement with the new scan order. Global routing had no overflow and used 20% of the resources (39% of M2, 2% of M7). The repair after it went as follows::

    after global route        WNS -135.0 ps   TNS -3,249 ps
    after repair_design       WNS  -58.2 ps   (37 slew and 1 capacitance violations)
    after repair_timing       WNS   +0.3 ps   hold -84.5 ps -> +5.0 ps, 1,143 hold buffers
    after incremental route   WNS  -87.9 ps   TNS -1,366 ps   hold -32.7 ps

The worst path after the incremental route runs from the channel-operand select register ``u_store.gen_channel[0].u_channel.select_b[4]_reg`` through four buffers of its fanout tree to ``channel1_b[32]_reg``, 87 um away, and the launching register's clock arrives 107 ps after the capturing one's. The tree of cts-1 had been balanced on the M5 estimate, and the global routes of its leaf nets did not keep that balance. The largest hold miss is an artefact of the two-corner session (clk_core to clk_cfg at FF, up to 85 ps), described in the plan's routing section.

Detailed routing took 51 minutes on eight threads and stopped after 64 iterations with 12 markers, all of the rule "Rect Only" on M5, on the non-default-rule trunk nets ``clock_trunk_2``, ``clock_branch_west_run_1`` and ``clock_branch_channel1_run_1``. The fill step then stopped on DPL-0050 (no filler for the LVT rows, since only RVT fill had been listed), and with routing and fill in one stage the routed database was lost. We split them into the stages route and final, and the fill now takes each Vt's own cells.

route-2: tree of cts-2
----------------------

route-2 runs the same stages on the tree of cts-2. Global routing again had no overflow (20.4% of the resources). The repair went as follows::

    after global route        WNS  -44.3 ps   TNS -1,311 ps
    after repair_timing       WNS   +0.1 ps   hold -4.7 ps -> +5.2 ps, 27 hold buffers
    after incremental route   WNS  -49.3 ps   TNS   -360 ps   hold +3.0 ps

The tree of cts-2 needs 40 times fewer hold buffers after global routing than that of cts-1, and the two-corner clk_cfg artefact is gone. The worst path is again a channel-operand select (``select_b[8]_reg`` to ``channel1_b[80]_reg``), now with 48 ps of clock skew against it and 175 ps in one BUFx3 of its fanout tree. In both runs the slack fell by about 50 ps between the repair and the incremental route, since the repair times its new nets on placement estimates until they are routed.

Detailed routing of route-2 took 112 minutes on eight threads on a machine shared with full-1 and a CI run (peak 20.5 GB), and left 9 markers, again all of the rule Rect Only on M5 and again on double-width trunk nets (``clock_hub_out`` and ``clock_branch_2_out``). It wrote 565,977 um of wire and 738,864 vias.

full-1: the first whole sign-off
--------------------------------

full-1 is one ``make signoff`` in a clean checkout of commit f5081e3, which holds the tree of cts-1. It took two and a half hours on eight threads, beside other runs on the machine: synthesis to placement 32 minutes, clock tree and global routing 28, detailed routing 62 (12 markers from the 14th of 64 iterations on), fill and GDS 2, and the sign-off command 29. It repeated route-1 exactly (734,173 vias, the same 12 markers). The command's verdict::

    SIGNOFF FAIL norris_dpda (not signed off): 17 passed; failed: gatesim, structure, crossings, routing,
    power, ir, drc, slack, clocks, electrical, record; open: mutants

Passed: lock, size, placement, design, grid, bench, coverage, macros, parasitics, corners, equiv, lvs, exceptions, constrained, sdc, rtl and goals. The misses, with their causes:

- gatesim, power, ir. Every bench run on the final netlist stopped at its first check of ``scan_out``, which the bench held to 0 as the RTL ties it. In the netlist scan_out carries the last flop of each chain. The check was wrong for the netlist and has been taken out of the bench; power and IR drop need the workload on the netlist, so they did not run.
- structure. ``s_axi_bresp[0]`` and ``s_axi_rresp[0]`` are constant, since the slave answers only OKAY and SLVERR. They are now listed under [[allow]] with that reason.
- crossings. The chains now end on clk_smp capture flops, so each scan_out is reached from clk_smp in func mode (11 crossings without an entry). The reset entry for shift mode matched nothing, because the command does not search shift mode. The configuration now has an entry for the scan outputs in func mode and none for resets in shift.
- routing and drc. All markers sit on the clock trunk's non-default rule of double width: 12 router markers of the rule Rect Only on M5 where a wide wire meets a via, and 13 deck markers of M4.W.3, M5.W.3 and M6.W.3 (a width that is an even multiple of the minimum) and M5.AUX.3 (M5 may not bend). The rule now keeps the default width and doubles only the spacing. This has not been routed yet.
- slack. Setup -66.8 ps at SS in func mode, 83 endpoints, from ``u_store.gen_channel[0].u_channel.select_a[8]_reg`` to ``channel0_a[73]_reg``, the path of route-1. Hold misses at all corners: in func mode up to 23.8 ps on scan hops between channel registers, and in shift mode up to 60.9 ps from ``smp_rst_n_reg`` into ``u_capture.u_smp_reset_core_sync.stage1_reg``. The flow repairs hold with the func constraints alone, in which that crossing has no hold check, while in shift mode both clocks are one tester clock. scan_out[5] misses output hold by 14.5 ps at FF in shift mode.
- clocks. Clock-pin slew 161.3 ps at TT (limit 60), 190 of 9,528 pins over, at the spread operand registers of the cts-1 tree. cts-2 was built to fix this.
- electrical. 214 pins over the Liberty's 320 ps slew at SS (worst 453 ps), and 10 scan ports that meet a flop with no buffer between.
- record. runs/signoff.csv has no row yet; it is written by a run with ``--record`` once the figures are worth keeping.
- mutants stay open as listed (24 of 30).

Not run in full-1: power and IR drop (above). With the bench corrected and the configuration's two entries added, we reran gatesim, power, ir, structure and crossings on full-1's layout (``signoff run --only``, its own output folder)::

    PASS  structure    7 of 7 items passed
    PASS  crossings    6 of 6 items passed
    PASS  power        4 of 4 items passed     power_mw=116.87 (macros 92.37, clock 7.74, leakage 1.46)
    PASS  gatesim      22 of 22 items passed
    FAIL  ir           1 of 2 items passed
            fail drop/VSS: 3.6487 % (at most 3), 25.5 mV at u_capture.ref_ram2.u_macro (6.34, 18.72)

VDD drops 2.18%. The VSS bumps stand half a pitch from the VDD bumps, and the worst VSS point is the southwest corner of the west band, farthest from a VSS feed point.

The own checks then ran on the final database, with the SPEF of ``make views`` for the clock check::

    PASS  scan_shift   CHECK SCAN PASS (52 items): all 16 chains shift their traced length, 594 or 595 flops
    PASS  xprop        CHECK XPROP PASS (16 items)
    PASS  cells        utilization 56.19%, SLVT 0 of 85,107 cells, spares 0.63% of cell area, 33.6 um reach
    FAIL  clock_tree   SS: 334.2 to 438.9 ps, skew 104.7 ps; FF: 216.0 to 279.2 ps, skew 63.2 ps

    FAIL insertion 438.9 ps at u_store.gen_channel[0].u_channel.read_word[502]_reg/CLK, over 350 ps
    FAIL skew 104.7 ps at slow corner (u_gram.current_entry[0][6]_reg/CLK to
         u_store.gen_channel[0].u_channel.read_word[502]_reg/CLK), over 80 ps

The routed tree of cts-1 is 33 ps wider at SS than its placement estimate (71.6 ps), and its latest sink is about where cts-1 put it. The tree of cts-2 is the answer to both.

``make views`` then wrote the hand-off views of full-1 in four minutes: the netlist with and without supply pins (13.5 and 25.2 MB), the abstract LEF, a SPEF and a Liberty model for each of SS, TT and FF, and the three SDC files. The models were not read back by any other tool here.

route-2: sign-off, partly
-------------------------

``make signoff`` in the work tree then took route-2 (commit d0ec0ad, the tree of cts-2) through fill, GDS and the sign-off command. When this record was written it had reached these results, with the pending list of full-1 in place::

    PASS  size placement structure design grid bench coverage crossings macros parasitics corners lvs
    PASS  exceptions constrained sdc
    PASS  clocks       every clock item, clock-pin slew at TT included
    PASS  power        4 of 4 items passed
    PASS  equiv        6 of 6 items passed (the 375 copied clock gates included)
    OPEN  electrical   slew/func/SS: 556 pins over; worst clock_4_1_gate2_3/SE 1.34 ns (at most 0.32)
                       port_buffers: 11 ports meet logic with no buffer or pad between
    FAIL  slack        setup/func/SS: -0.055313 ns, 21 of 21481 endpoints miss
                       hold/func/FF: -0.006469 ns, 26 endpoints; hold/shift/FF: -0.026641 ns, 28 endpoints
                       (hold at SS and TT in both modes, and output hold, pass)

Against full-1, the tree of cts-2 clears the clock checks, most hold misses and a fifth of the setup TNS. It brings one new slew miss: the 375 copied clock gates hang their SE pins on scan_en after scan_en was buffered, so a few scan_en nets reach 1.34 ns. LVS and equivalence pass with the copied gates. The rest of this run (gate simulation, IR drop, DRC, routing, mutants and the own checks) had not finished, and the pending list was updated from the items above.
