Norris-DPDA design review
=========================

The plan was reviewed against the requirements before design work started, by working concrete cases through it: area and pins against the floorplan, timing budgets across boundaries and corners, the clock and power plans, and the design's own hazards. Each finding below had a failing case. A later reading of the plan found cases S1 to S6. The plan's section The 1.2 GHz grade was reviewed in the same way by one reviewer, against the grade's budgets and with the requirements and the plan alone, and gave cases G1 to G4. The plan's section The compact derivative was reviewed in the same way, by one reviewer with the requirements, the plan and the kit's macro views alone, and gave cases C1 and C2. That reviewer also noted, without a figure to show a miss, that the derivative's top pair of capture register files stands north of the last VSS bump row, and the plan reads the derivative's IR drop there first. The table keeps the case, its severity, the fix, and the test or run that covers it. Bench runs are named by their plusargs (``test=workload`` and so on) and are in the sign-off configuration.

.. list-table::
   :header-rows: 1
   :widths: 5 22 8 30 35

   * - #
     - Failing case
     - Severity
     - Fix, or reason for none
     - Test or run
   * - R1
     - Nothing set the divider's phase. It could start in the other state, so that the chip's AXI master ran one clk_core cycle off (inputs with -150 ps, outputs with -55 ps). With no reset the divider stayed unknown in a four-state simulation, and a reset on it would stop clk_cfg or let it run at full rate.
     - serious
     - Input cfg_phase from the chip's clock generator drives the divider gate's enable through one register. clk_cfg runs through every reset and has the chip's phase.
     - Every bench run drives cfg_phase as specified and checks that AXI and irq outputs change only after the chip's clk_cfg edges. Resets alone and together: ``test=reset_core``, ``test=reset_cfg``, ``test=reset_smp``, ``test=reset_random``, which passes at bench seeds 1 to 8 at 0.941176 and 0.833333 ns with the stream playing on after each reset (the record Release 1.2.1, section Bench at two clk_core periods). The four-state Icarus run is ``make check-xprop``: after the three resets with cfg_phase driven, no AXI, irq or scan output is unknown over 800 samples each, and seven AXI accesses are answered. It runs in CI on revision A and in ``make signoff`` on revisions A and B; it passed in run full-2 on both (16 items each), and its bad case (one reset removed) fails.
   * - R2
     - Gating the channels' read registers during the build made the read-modify-write of term 1 merge into a stale word, so only slots 7 and 15 came out right.
     - serious
     - The read and merge registers run in the build and the sweeps. Only the operand registers are gated outside sweeps.
     - ``test=workload``: two captures, all 152 sums against the model.
   * - R3
     - conj(term)·y needs y, which never enters a channel.
     - minor
     - Terms are selected in the channel, and y joins at each lane's operand register, delayed to match.
     - ``test=workload`` checks all 16 cross-correlations.
   * - R4
     - With a core or sampling reset alone, a START got OKAY and no capture or done followed.
     - serious
     - The register file sees both resets and answers SLVERR to START and to RESULT accesses while the logic behind them is in reset.
     - ``test=reset_core``, ``test=reset_smp``: each reset alone mid-capture, START and a RESULT read during the reset and in the first cycle after it. The pulses beside the START during a reset are twice the minimum, since the START can wait for a STATUS read and was taken after the pin rose at bench seeds 2 and 8 (the record Release 1.2.1, section Bench at two clk_core periods).
   * - R5
     - Qualifying the accumulator's restart or hand-off with the accumulate enable would, once the respin gates samples 0 to 5, add one sweep into the next.
     - serious
     - Restart and hand-off follow the sample index alone. The enable only masks the addend.
     - Rev A: the enable's source is the sample-valid signal of the sweep, and restart and hand-off do not read it. Revision B: every bench run with ``+revision=B`` (the sign-off bench of signoff/norris_dpda_revb.toml) holds the enable low for samples 0 to 5 and 506 to 511 and checks all 152 sums of each capture against the model's sums over j = 6 to 505, over two accumulated captures in ``test=workload``; it passed in runs revb-2 and full-2. The final netlist of revision B is proved against its RTL by the rtl check (full-2). The sign-off's equiv proves it against its resynthesised netlist, 9,701 of 9,701 registers, in run full-3 (release 1.1).
   * - R6
     - With a lag of 7, outputs 6 to 8 still read zero-filled lag inputs.
     - minor
     - None in the design, because the requirement fixes six samples at each end. The interface document states which outputs carry lag zeros.
     - ``test=extremes``: lags of 7, order 7 and full-scale samples against the model.
   * - R7
     - The respin's overflow flag on a spare flop has no reset and would read a false overflow after power-up.
     - minor
     - The synchronized core reset carries ``keep`` so that the respin can take it into the flag's next state.
     - Every bench run on the flag and revision B begins by reading STATUS as 0 after power-up, the sign-off's gate-level runs from random starts among them, and ``test=overflow`` checks that OVERFLOW survives a register file reset and is cleared by a core reset. ``make check-xprop`` on revision B reads STATUS as 0 with no unknown bit after the resets. Both passed in run full-2.
   * - R8
     - A table rewritten while samples arrive could be taken in part.
     - minor
     - The shadow copy is made at the START write. Later writes change only the next capture.
     - ``test=rewrite``: table and coefficients rewritten during a capture.
   * - R9
     - A trunk from the northwest pin leaves the west tap about 100 ps ahead of channel 1, and the divider branch 150 ps ahead. Both exceed 80 ps of skew.
     - serious
     - Trunk to the core's centre and a balanced H-tree, every tap and the divider branch matched to the latest tap.
     - ``make check-clock`` after the clock tree and on the final layout. Run full-1 (tree of cts-1, extracted): skew 104.7 ps at SS, missed, and 63.2 ps at FF. Run cts-2 (our own leaf trees, placement parasitics): 53.4, 45.2 and 47.8 ps at SS, FF and TT. Run route-3 (the same tree, routed and extracted): 51.7, 47.5 and 44.0 ps, met. Run route-4 (the tree of commit 2f8bfa8, routed and extracted): 48.0, 43.1 and 42.8 ps, met.
   * - R10
     - The farthest sinks, about 380 um from the pin, estimate 313 to 362 ps of insertion with the late derate, against a cap of 350 ps.
     - serious
     - LVT BUFx12f or larger on the trunk, M7 for long segments, 200 ps for trunk and H-tree and 100 ps for the leaves.
     - ``make check-clock`` at SS. Run full-1 (tree of cts-1, extracted): 438.9 ps, missed by 89 ps. Run cts-2 (SLVT clock cells, our own leaf trees, placement parasitics): 319.6 ps. Run route-3 (routed and extracted, the trunk at the default width with double spacing): 366.0 ps at a basis store macro, missed by 16 ps. Run route-4 (the divider beside the hub, compact clk_cfg branches, a leaf buffer for each SRAM clock pin; routed and extracted): 310.3 ps, met.
   * - R11
     - The store row draws 36 mW on 11,172 um2. With one feed point a bump the drop reads about 5.4%.
     - serious
     - Wide M8 and M9 straps, M7 straps over the row, pads over the row, each pad given as several feed points. The bump arrays of both rails start 8.5 um from the die's west and south edges, staggered by half a pitch (integration notes, Power).
     - ``signoff run`` ir check with the stated sources. Run full-1's layout (rerun of power and ir with the corrected bench): VDD 2.18%, VSS 3.65% at the southwest corner of the west band, missed; 116.9 mW in the workload. The VSS array started 50 um from the west edge, so the nearest VSS feed point was 46 um from that corner's register file (15 um for VDD). Run ir-1, on route-2's routed layout at 119.6 mW, worst at u_capture.ref_ram2 unless stated: VDD 2.20% (at u_capture.ref_ram0) and VSS 3.66% with the old bumps, VDD 1.97% and VSS 1.96% with the new bumps, met. M8 and M9 straps of 2.0 um gave VDD 1.82% and VSS 1.64% (at u_capture.obs_ram0) on a copy of the layout with its grid rebuilt, and were not adopted.
   * - R12
     - At 0.14 um2 a cell the core is 257 x 160 um, and a Gram store above bank 1 needs 168 um of height.
     - serious
     - The Gram store stands beside the row's east end with its own channel, and the arrangement is checked against the outline from the first synthesis.
     - Floorplan check in CI and the placed run's picture. Run full-1 routed this floorplan with no global-route overflow at 56.2% utilization (cells, taps and SRAMs), and sign-off's placement and macro checks pass.
   * - R13
     - On a 50 um grid of spare clusters the centre of a square is 50 um from every cluster along routes.
     - minor
     - A grid of at most 40 um.
     - Own spare-cell script (``make spares``) and ``make check-cells``: 40 grid clusters of 33.4 x 33.0 um, worst point 33.6 um from a spare along routes, 0.62% of the cell area after routing (run full-2, revision A; the same on revision B with 32 spare cells in use).
   * - S1
     - Registering cfg_phase as "high in the cycle before the clk_cfg edge" makes the gate pass the following edge, so the block's clk_cfg rises one clk_core cycle after the chip's. Zero-delay simulation and STA both miss it.
     - serious
     - cfg_phase is defined as high in the clk_core cycle that begins at a rising edge of the chip's clk_cfg. The register and the gate's latch then pass the next rising edge of the chip's clk_cfg.
     - Every bench run checks that the block's AXI and irq outputs change only after the chip's clk_cfg edges.
   * - S2
     - A START that takes effect in clk_smp when obs_valid is low pairs x[t] with y[t+1], so that summed captures mix two alignments.
     - serious
     - A capture begins only on an edge with ref_valid and obs_valid both high. An observation sample pairs with the reference sample valid in the same cycle.
     - ``test=streams``: starts in both phases of obs_valid and gaps in ref_valid.
   * - S3
     - AXI and irq budgets seem to count from the divider's output, so that the latency up to the gate is added to both external edges.
     - none
     - No change. The budgets count from the mean arrival of clk_cfg at the block's registers (``at_mean_arrival``), and the chip clocks its master with that insertion (integration notes, Clocks). The reports show both edges referenced to a clk_cfg register's clock pin after the tree.
     - Early sign-off run on the synthesized netlist, then the sign-off timing on the routed and extracted layout: every AXI and irq budget met from the mean arrival, both modes, SS, TT and FF (run full-2).
   * - S4
     - A START during the sweeps of capture A started capture B into the same capture RAMs and shadow registers, and A's remaining sums used B's samples, with no error.
     - serious
     - START while BUSY answers SLVERR and changes nothing.
     - ``test=rewrite``: START in the capture, build and sweep phases.
   * - S5
     - A core reset during a RESULT read dropped the request, and the read never got its response.
     - serious
     - A core reset ends an outstanding RESULT access with SLVERR, held until READY.
     - ``test=reset_core``: core reset during RESULT accesses. The record Norris-DPDA surviving mutants (Mutant 18) shows why a lost reset of the core's acknowledge toggle changes no output under the interface's reset times: the register file takes the toggle as an edge, and the one edge that the reset makes falls while it sees the core reset.
   * - S6
     - The Gram channel of about 12 um leaves rows under 14 um, which get no well tap.
     - serious
     - The Gram channel keeps at least 14 um of clear row after halos.
     - Floorplan check in CI and the tap rule of the early sign-off run on the placed database.
   * - G1
     - The plan's clocking paragraph still read cfg_phase as high in the cycle before the chip's clk_cfg edge. Registered, that makes the gate pass the edge after the chip's, so the block's clk_cfg rises one clk_core cycle late. At 833 ps the AXI inputs are then sampled at about 833 + 330 ps while they may still change up to their 1,035 ps budget, and the outputs leave at about 1,163 ps where the chip needs them by 727 ps. STA and a zero-delay bench both miss it.
     - serious
     - The design already follows S1. The plan's paragraph now gives only S1's definition, high in the clk_core cycle that begins at a rising edge of the chip's clk_cfg, and the grade must show the phase again at 833 ps.
     - Run grade-function: the locked testbench's phase check in every bench run at 0.833333 ns on the grade's RTL copy (bench 16 of 16), repeated by the sign-off of run grade-3. grade-3's sign-off times the AXI and irq ports against the mean clk_cfg arrival, which the chip's master follows (S3): worst +203.3 ps setup in and +334.6 ps out at SS, +16.3 ps hold in and +68.9 ps out at FF.
   * - G2
     - The worst paths start near -78 ps (26.4 - 107.8 + 3.2). If a lane's 48-bit accumulate still missed by 20 ps with SLVT at its cap, a grade that kept the RTL could never be signed off.
     - serious
     - After SLVT and placement, an RTL patch of the grade's own, which make applies to the grade's copy (rtl/ and eco/ unchanged), with carry-save accumulation as the planned form. The patch is taken only if placement and SLVT cannot close the loop. It is reviewed, the locked testbench must pass on it unchanged, and the capture's cycles are measured again.
     - Runs grade-1 and grade-3: placement with its setup repair ended at -3.2 ps after legalization (ideal clocks), and the routed layout at +15.5 ps at SS (sign-off, extracted), with 3.1% SLVT, so no patch was made. The worst paths were in the lanes' multipliers at placement and in the basis generator's lag select at sign-off, never in the accumulate loop or the Gram adder. grade-3 measures 42,571 cycles (35,476 ns against 35,834 ns), and equiv passes on the unpatched copy.
   * - G3
     - Macro power rises by 13.4% (59 to 66.9 mW). The released grid keeps within 3% only if revision A's drop is at most 2.65%.
     - minor
     - Revision A's 1.96% (route-4) scales to about 2.2% before SLVT leakage. The grade may widen the M8 and M9 straps. The scaled budget of 5.65 mW for the 256x128 macro is rounded up to 5.7 mW.
     - The grade's ir check in its sign-off: VDD 2.19% and VSS 2.21% at 134.4 mW (run grade-3), with the released straps. The check needs a routed, extracted layout, so no figure was taken at placement.
   * - G4
     - The scan ports shift at 5 ns, so deriving their budget again from the functional clk_core would only take margin from the chip.
     - minor
     - The block's own budgets are derived again only where the functional mode times them, each with its reason: cfg_phase 416 ps, and the crossing and reset bounds 833.333 ps. The scan ports keep 470 ps, which still fits the functional period.
     - The grade's constraints (flow/grade_1200) under the sdc, constrained and exceptions checks. Run grade-early on the grade's synthesized netlist passes lock, constrained (19 of 19), exceptions (3 of 3) and sdc (21 of 21), with max_delays_ns 0.83333. grade-3's sign-off passes them on the final layout.
   * - C1
     - The plan let the derivative change scripts that revision A, the flag, revision B and the grade read, and rebuild and compare them afterwards. The west band's arrangement (top pair flush north, west pins at 0.288 um) and the scan order ahead of the tree stage's hold repair both sat in such scripts. Changed, they would give the grade's hold repair other chains on a rebuild, and a drift in a rebuilt revision A would move revision B with it, so the XOR between the two would stay clean while neither matched the masks already made.
     - medium
     - The derivative is a level of its own in the flow. Its floorplan, tree stage, scan order and feed point scripts are in flow/compact, selected by make variables whose defaults are revision A's. No file that revision A, the flag, revision B or the grade reads changes, and where the derivative needs a procedure of a released script it carries a copy.
     - scripts/stage_keys.py (``make stage-keys``, ``make GRADE=1200 stage-keys``) computes every stage key now and compares it with the stamps of a build. In run keys-1, after the derivative's changes, the 20 stamps of revision A, the flag and revision B equal those of the build of release 1.3, and the grade's 13 stamps equal those of its release build (grade-3). Its bad input, one comment added to flow/clock_match.tcl in a copy, failed on the grade's cts stamp. keys-2 repeated both comparisons at commit 49ce701 with the same result. In record-c the partial sign-off runs of revision A, the flag, revision B and the grade, on their release builds, passed their record checks (9 of 9 each).
   * - C2
     - Revision A's targets are 1.6:1 and 52%, with a die goal of 45,990 to 46,010 um2. The derivative is 1.847:1 at 59.96% and 39,848 um2, so either a floorplan check that held it to revision A's targets failed at its first placement, or two targets changed without the plan saying so.
     - low
     - The outline, the aspect and the starting utilization are the slot's, locked as goals in the derivative's own limits (Norris-DPDA plan, The compact derivative). Every other target is revision A's, and revision A's limits do not change.
     - The goals check of the derivative's sign-off passes 7 of 7 (compact-1, compact-3), the die width, aspect and area among them. scripts/check_floorplan_compact.py holds the derivative to its own goals, west band and west pin pitch. In compact-1 it passes 134 items on the floorplan and 146 on the placed database. Its bad case (tests/cases/compact_floorplan_bad, ``make check-floorplan-bad-compact`` in CI) fails on its six expected items and on no other. Revision A's floorplan check alone fails the derivative on "die aspect 1.59 to 1.61".
