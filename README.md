# Norris-DPDA

Norris-DPDA is a digital predistortion coefficient learner for four transmit chains of an 8T8R radio. It captures 1,024 reference and 512 half-rate observation samples, forms sixteen memory-polynomial basis terms, filters each through a programmable 23-tap half-band decimator, and accumulates the 136 Gram products and 16 cross-correlations of the least-squares fit in a 64-bit store over up to 32 captures. Firmware reads the sums over AXI4-Lite and solves for the coefficients. The block is one flat level, `norris_dpda`, in ASAP7 at 1.0625 GHz at the SS corner (0.63 V, 100 C), with 11 SRAM macros.

![Routed layout, run route-4](runs/routed.png)

The picture is the routed design of run route-4, which runs full-2 and full-3 rebuilt with the same figures: capture register files in the west band, the basis store row with its two channels along the south edge, the Gram store at the east edge, and the signal wires on M3 (green), M4 (orange), M5 (blue), M6 (violet) and M7 (red). Pins are on the north and west edges.

## Release 1.2

Release 1.2 is commit 53c653a: release 1.1's RTL, patches, flow, layouts and sign-off configurations, with one bench check more (commit 97dc4ff; the commits after it up to 53c653a add records only), built, judged and recorded by one uninterrupted `make signoff SIGNOFF_ARGS=--record` in a clean clone with an empty build folder (run full-5, the record Release 1.2), then `--release` on each configuration. runs/signoff.csv came out of full-5 as full-3 had written it. The commits after 53c653a add full-5's records and change no input of the build or of the sign-off.

- The registers run now checks that writes to other registers and to unmapped addresses at word offsets 0 to 2 leave the results window's staging register as staged (the interface, Registers). It fails on a mutant of the seed-1 draw that no run caught before.
- Every surviving mutant of the default draw, in all three configurations, and of two further draws on revision A (seeds 1 and 2) is answered in the record Norris-DPDA surviving mutants: one by the new check, the others by the reason, read from the RTL, why no output can change, except seed 2's mutant 27, which changes the order in which a read and a write offered together are taken, an order that the interface leaves to the slave.
- Revision A: `SIGNOFF PASS norris_dpda: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record`, and with `--release`: `SIGNOFF PASS norris_dpda: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults`. Revision B: `SIGNOFF PASS norris_dpda_revb: 29 passed; not applicable: antenna, rebuilt, levels, faults, record`, and with `--release`: `SIGNOFF PASS norris_dpda_revb: 30 passed; not applicable: antenna, rebuilt, levels, faults`. The flag: `SIGNOFF PASS norris_dpda_flag: 29 passed; not applicable: antenna, rebuilt, levels, faults, record`, and with `--release`: `SIGNOFF PASS norris_dpda_flag: 30 passed; not applicable: antenna, rebuilt, levels, faults`. equiv proves 9,701 of 9,701 registers in both respin configurations, both GDS match revision A's on every layer below M1 (17,844,653 shapes; the XOR's bad case fails on 12 layers), the own checks and the views' read-back (34 of 34 items each) pass on revisions A and B, and signoff/pending is empty.
- Mutants in full-5's recording runs: each configuration caught 26 of 30 drawn (86.7%, the bar) and 18 of 20 of the control draw (survivors 94 and 104). Revision A's survivors were 1, 15, 18 and 22: mutant 1, which every earlier kept sign-off run of revision A proved equivalent, was undecided at the command's fixed limit while the make's ECO route shared the machine; in revision A's `--release` run it was proved equivalent and revision A caught 27 of 30. The flag's and revision B's survivors were 1, 15, 18 and 23, as in every run since release 1.0. The probe draws on revision A with this bench caught 29 of 30 (seed 1) and 28 of 30 (seed 2).
- The bench's eleven runs (twelve in the respin configurations, which add the overflow run) took 28.4 s of wall time together in revision A's `--release` run, alone on the machine (25.5 s of CPU time), and 41.8 s in its recording run beside the ECO route; in the respin configurations' recording runs 47.8 s (flag) and 40.1 s (B), for 31.4 s of CPU time. The sign-off command's guide of 40 s together is met alone on the machine (the flag's `--release` run: 32.5 s), not in the make's loaded runs; the command passed the bench in every run.
- The flag's first `--release` run, started beside revision B's, was ended by the kernel's out-of-memory killer after its frozen check; it ran again alone and passed. Two sign-off runs of the respin configurations need more memory side by side than the machine's 47 GB.
- Run full-4 (commit 97dc4ff) gave the same verdicts and figures, with mutant 1 proved equivalent in revision A's recording run (27 of 30), but its make was stopped once by the machine's out-of-memory killer and resumed in the same build folder; the record Release 1.2 keeps it.

## Release 1.1

Release 1.1 is commit 54676ce, built, judged and recorded by run full-3. It closed the respin's equivalence in the sign-off command with eco/copies.patch and made `make signoff` write and read back both revisions' hand-off views (34 of 34 items each); all three configurations passed, with and without `--release`. The record Release 1.1 gives the cause, the attempts and full-3's figures.

## Release 1.0

Release 1.0 is commit 0952ef7, built and judged by run full-2: revision A signed off (`SIGNOFF PASS norris_dpda: 29 passed`), revision B and the flag `SIGNOFF OPEN` on the command's equiv, which reported `5 of 9701 registers' next states differ from the synthesised netlist` (build_done_reg and the four ram_enable registers of the basis store channels), with a project check standing in. Release 1.1 closes that item; runs/release.rst keeps full-2's record.

## Status

Runs full-4 (commit 97dc4ff) and full-5 (release 1.2, commit 53c653a) rebuilt revision A with full-3's figures to the last digit of runs/signoff.csv and of the own checks, and the respin with the same ECO reports but their run times; the tables keep full-3's runs and commits, which full-4 and full-5 repeated. full-3 ran `make signoff SIGNOFF_ARGS=--record` in a clean clone of commit 54676ce with an empty build folder: synthesis of both revisions, revision A's flow to GDS, the two ECO routes on revision A's routed database, the respin's GDS, the three sign-off configurations (each with --record, one after the other under a lock), both revisions' hand-off views and their read-back, the own checks on revisions A and B, the XOR against revision A and its bad case, in 3 h 48 min at 8 threads, three jobs at a time, on this project's design machine. The three configurations were then run with `--release`. Revision A came out as route-4's, to the last digit of runs/signoff.csv. The figures below are full-3's unless a row says otherwise.

### Revision A targets

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Processing of a capture | at most 43,000 clk_core cycles | 42,571 (exactly 42,563 from the core's capture of the completion to the end of processing, checked in every run) | full-3, 54676ce (bench on RTL) |
| clk_core at SS | 941.176 ps, setup slack not negative | +26.4 ps, func, SS | full-3, 54676ce (sign-off, extracted) |
| Hold, every corner and mode | not negative | +0.7 ps at FF in both modes; SS and TT +15.2 and +7.2 ps | full-3, 54676ce |
| Setup and hold uncertainty | 3% of each period, 8 ps | as specified in the SDC; sdc, constrained and exceptions pass | full-3, 54676ce |
| Port budgets | streams 815 ps in, AXI 1,035 in and 940 out, irq 940 | as specified, from the mean register arrival; every port met | full-3, 54676ce |
| clk_core insertion and skew | at most 350 ps and 80 ps | 310.3 ps at SS; skew 48.0 ps SS, 43.1 ps FF, 42.8 ps TT over every clk_core and clk_cfg sink, extracted | full-3, 54676ce (`check-clock`) |
| Clock-pin slew | sign-off: 60 ps at TT | 29.3 ps | full-3, 54676ce (`check-clock`); clocks check of the sign-off |
| Modes, scan, clock gating | func and shift, 16 chains, gating | both modes timed; 16 chains of 605 to 606 flops, 9 lockup latches, 32 scan port buffers, every chain shifts its pattern on the final netlist; 36 clock gates in the RTL, 358 copies in the tree | full-3, 54676ce (`check-scan`, flow reports) |
| SLVT share | at most 32% of cells | 780 of 84,778 cells (0.92%), all in the clock tree | full-3, 54676ce (`check-cells`) |
| Outline | 45,990 to 46,010 um2, 1.6:1, long side east-west | 271.296 x 169.560 um die (46,001 um2, 1.600), 51.9% at floorplan, 56.4% routed (cells, taps and SRAMs) | full-3, 54676ce |
| Signal layers | M1 to M7 | no signal wire above M7; 0 global-route overflow | full-3, 54676ce |
| Routing and DRC | no marker | 0 router markers, 0 opens, 0 shorts; DRC passes (96 of 476 windows); LVS passes | full-3, 54676ce |
| Static IR drop | at most 3% per rail | VDD 1.94%, VSS 1.96%; 119.4 mW in the workload | full-3, 54676ce |
| Spare cells | at most 3% of cell area, one within 40 um | 0.62% of cell area after routing; 33.6 um at most from any point to a spare | full-3, 54676ce (`check-cells`) |
| Size | about 51,000 placed cells | 84,778 placed cells, 10,458 um2 after routing (see below) | full-3, 54676ce |

The placed cell count is 66% above the plan's estimate of 51,000. The estimate counted the datapath's arithmetic at LANES = 3 from gate equivalents, but the kit's cells are small and many: synthesis gave 75,585 cells, of them 9,654 flip-flops, with the multipliers' carry-save trees mapped to full and half adders, and the layout adds 7,949 hold buffers, 4,326 repair and port buffers, 786 clock tree cells (358 of them gate copies) and 527 spare cells, while repair removes some of synthesis's own buffers (route-4's final database). LANES = 3 is the smallest lane count that meets the cycle limit, so the design is neither cut nor padded to the estimate. The plan (Sizing) and the record "First placement" give the figures.

Runs and their commits are in the runs table (runs/README.rst), with a record of each run that decided something; the record "Closure" covers route-3 to route-4b, "Revision B" covers revb-1 and revb-2, "Release 1.0" covers full-2 and equiv-probe, and "Release 1.1" covers equiv-keep, equiv-copy, preview-1.1 and full-3.

### RTL freeze

The RTL was frozen at commit 80b8a35. Since then it has changed once, at commit 3079c46, for a report line: the worst setup paths of the routed runs (route-2 -55.3 ps at 21 endpoints, full-1 -66.8 ps at 83, func SS) start at `u_store.gen_channel[0].u_channel.merge_hi_reg` and `select_b[8]_reg`, each one register that drove the multiplexers of both basis store channels, 87 um apart, through a buffer tree (`place8673/Y (BUFx6f_ASAP7_75t_R)`, 49 loads, 224.6 ps). Each channel now has its own copies of the merge and operand selects, one a slice of the word (the plan, Store control copies). Any further RTL change needs a reason from a report, a review or a failing test, and coverage is part of CI. Release 1.1 leaves rtl/ unchanged; its one RTL change is to the respin's patched copy (eco/copies.patch, Revision B below).

## Documents

- doc/plan.rst: the specification of the implementation, with floorplan and clocking.
- doc/interface.rst: ports, registers, arithmetic, protocol and every outcome where requests meet.
- doc/integration.rst: what the chip must provide.
- doc/design_review.rst: review findings and the tests that cover them.

## Tools

The project needs the tools installed on the design machine: `signoff` (the sign-off command, which judges every result here), Yosys with its built-in slang reader, OpenROAD, OpenSTA, Verilator, Icarus Verilog, KLayout, Python 3, GNU make and flock (util-linux, for `make signoff SIGNOFF_ARGS=--record`), with the ASAP7 platform of OpenROAD-flow-scripts under `$FLOW_HOME`. Only SIGNOFF PASS from `signoff` counts as signed off. runs/signoff.csv is written by `signoff run --record` (run full-3, in all three configurations; full-4 and full-5 wrote it again unchanged) and is committed as that command wrote it.

## Test

The test command is

    bash .ci/run

which installs what it needs and runs `make ci`. That runs two sequences side by side. One is the function checks: the bench, coverage and mutants on the RTL through `signoff run signoff/norris_dpda.toml --only lock,design,bench,coverage,mutants` (4 jobs), the four-state reset check, and the bad cases of it, of the cells check, of the floorplan check and of the respin's register renaming, which must fail. The other is the flow to placement at 8 threads (synthesis, floorplan, global placement, spare cells, scan stitch and detailed placement), the floorplan check and `signoff run --early` on the placed database.

From a clean checkout the CI run took 21 minutes at commit 53c653a, 22 minutes at commit 97dc4ff, beside the flow of full-4, 22 minutes at commit 54676ce, run at a lower priority beside the flow of full-3, 20 minutes at commit d835b92, beside a sign-off run, and 20 minutes at commit 18e4ace, beside the flow of full-2 at a lower priority, 33 minutes at commit 837d9e5, on a machine shared with two sign-off runs, 32 minutes at commit 047efbe, shared with one, and 27.5 minutes at commit bd5fcce, shared with a detailed route. One after the other it had taken 43 minutes (commit d0ec0ad, shared) and 31 minutes (commit afead2e, alone). The aim is 20 minutes. The mutants take about 10 minutes of the function checks, and most of the flow's time is timing-driven global placement.

## Flow and sign-off

`make final` runs the flow from synthesis through placement, scan, clock tree, global and detailed routing, a repair stage on the routed and extracted layout (`make eco`) and fill to the final database, and every stage is redone when the content of its inputs changes. The plan's section Routing and repair describes the stages after the clock tree. `make gds` streams the layout and `make views` writes the hand-off views (GDS, netlists with and without supply pins, LEF, Liberty and SPEF for SS, TT and FF, and the SDC files); `make views-revb` writes revision B's. `make check-views` (`check-views-revb`) reads every view back in a second tool: Liberty, SPEF and SDC in OpenSTA, the netlists in Yosys, the LEF in OpenROAD and the GDS in KLayout. The integration notes (Hand-off views) describe them. Build results go to `build/`.

`make signoff` rebuilds both revisions to GDS and runs three configurations of the sign-off command, each covering both modes (func and shift) at the SS, TT and FF corners: signoff/norris_dpda.toml on revision A (`signoff-reva`), signoff/norris_dpda_flag.toml on revision A with the overflow flag (`signoff-flag`) and signoff/norris_dpda_revb.toml on revision B (`signoff-revb`). It runs three jobs at a time, so that the respin's synthesis runs beside revision A's flow and each ECO route beside a sign-off run. Beside its sign-off run, each of revision A and revision B writes its hand-off views (three sessions at a time) and reads them back (`check-views`, `check-views-revb`), and the respin targets add the XOR against revision A. With `SIGNOFF_ARGS=--record` each sign-off run holds a lock, so the three write runs/signoff.csv one after the other while the builds go on. The time is the machine's: from a clean checkout at 8 threads, 3 h 48 min and 39.7 GB at most with --record (run full-3) and 2 h 55 min and 34.6 GB without it (run full-2) on this project's design machine; a clean run of commit 19bec4c on another machine took 4 h 43 min. The project's own checks run on revision A and on revision B for what the command does not judge:

| Check | Target | Key in signoff/pending | Bad case that must fail |
|---|---|---|---|
| scan shift through all 16 chains on the final netlist (Icarus) | `check-scan` | scan_shift | `check-scan-bad`: a cut and a swapped chain |
| no control output unknown after the resets (four-state Icarus on the RTL) | `check-xprop` | xprop | `check-xprop-bad`: one reset removed |
| utilization, SLVT share (at most 32% of cells), spare cells (3% of cell area, 40 um; free ones tied, used ones driven) | `check-cells` | cells | `check-cells-bad`, and the floorplan bad case for the spares |
| clk_core and clk_cfg insertion at SS (350 ps), skew at SS, FF and TT (80 ps) over every sink, clock-pin slew at TT (60 ps) | `check-clock` | clock_tree | `check-clock-bad`: no tree, no clk_cfg, slew |

A failing own check is open while its key stands in signoff/pending, as the command treats its own items. The SDC sets no slew limit on clock paths; the clock-pin slew item of `check-clock` follows the sign-off command's own limit, so that the tree stage sees it before routing. The design is one flat level, so no flat timing across levels is needed.

## Revision B

Revision B, the metal-only respin, is specified (the interface document, Revision B), modelled, and written as RTL patches in eco/ that make applies to a copy of rtl/ (`make synth-flag synth-revb`: copies.patch for both, then flag.patch, then skip.patch for revision B) and two ECO scripts on revision A's routed database (flow/eco_flag.tcl for the overflow flag, then flow/eco_skip.tcl for the skip, both with flow/eco_common.tcl). The bench serves every revision (`+revision=A|flag|B`) and passes on both patched designs. signoff/norris_dpda_flag.toml and signoff/norris_dpda_revb.toml hold revision A's database frozen. `make check-xor` compares revision A's GDS with revision B's on every layer below M1, and `make check-xor-bad` sees it fail on a cell moved by one site. The kit has no SRAM layouts, so the macros are empty cells in both GDS and nothing inside them is compared.

Yosys numbers the few registers that it creates itself, and the numbers move with a patch, so each patched netlist takes revision A's names for those (scripts/respin_names.py, with `check-respin-names-bad`).

Synthesis merges the basis store's merge_term[3] into one of the channel copies that load the same bits of merge_term[2], and which copy it keeps follows the order of the netlist: revision A's netlist and the resynthesised respin netlists read different copies, and the sign-off command, which pairs registers by name, found the next states of the five registers that read them different (release 1.0). The first respin patch, eco/copies.patch, makes the respin's RTL read the copies that revision A's netlist reads, which equal merge_term[3] from the first clock edge on (the plan, Store control copies). The respin netlists then read the registers that revision A's layout reads, and the command proves every register. The record Release 1.1 gives the attempts: a version retry (equiv-probe) and a respin synthesis that keeps merge_term[3] (equiv-keep) left the same five, and the patch (equiv-copy) proved them.

| Target | Limit | Flag (change 2) | B (both changes) | Run |
|---|---|---|---|---|
| Cells added, moved | 0 | 0; frozen passes 5 of 5 | 0; frozen passes 5 of 5 | full-3 |
| Spare cells used | change 2 about 12 gates and a flop, change 1 under 30 gates | 17 gates, 1 flop | 15 gates more | full-3 (ECO reports) |
| Layers below M1 | unchanged | identical, 17,844,653 shapes | identical | full-3 (`check-xor`) |
| Routing | no marker | 0 router markers, 0 antenna nets; routing, drc and lvs pass | the same | full-3 |
| Setup, hold | not negative | +26.4 ps SS, +0.7 ps FF (revision A's paths) | +26.4 ps, +0.7 ps | full-3, sign-off |
| Slew, capacitance | sign-off limits | electrical passes | electrical passes | full-3 |
| Equivalence | proved | equiv: 9,701 of 9,701 registers' next states proved equal to the resynthesised netlist; rtl passes against the patched RTL | the same | full-3 |
| Own checks | pass | | scan, xprop, cells (32 spare cells in use), clock tree: insertion 311.0 ps, skew 48.3 ps | full-3 |
| Views | read back | | `check-views-revb` 34 of 34 | full-3 |
| Sign-off | SIGNOFF PASS | PASS, and with --release | PASS, and with --release | full-3 |

The figures are the sign-off command's and the respin reports' of run full-3 (the record Release 1.1). The flag configuration has no own checks or views of its own, since it is a fallback for revision B.

## Open items

- The timing models relate the AXI4-Lite, irq and rst_cfg_n arcs to clk_core, since the model writer takes only clocks on ports; a chip-level run on the models needs a multicycle of 2 on those ports (integration notes, Hand-off views).
- Hold at FF has 0.7 ps to spare (full-3, as route-4b). The repair stage repairs with a 5 ps margin and then routes every net again, which takes a few ps back.
- Mutants: the bar (85% of the full draw, 26 of 30) is met with no room, and no bench check can widen it. In full-5, the release run, each configuration caught 26 of 30 drawn and 18 of 20 of the control draw in its recording run; revision A caught 27 of 30 in its `--release` run. The record Norris-DPDA surviving mutants answers every survivor: none of the default draw's survivors can change an output under what the interface allows (mutant 18 could, through a core reset shorter than the interface's minimum), so 28 of 30 is out of reach of any test at the ports. Mutant 1 is proved equivalent in revision A by a first proof step that took 9.9 to 29.8 s of wall time in the kept runs that decided it, against the command's fixed 20 CPU seconds, which `patience` does not scale; in full-5's recording run, with the make's ECO route beside it, the proof ended undecided and revision A sat at 26 of 30, as in the CI run of commit 19bec4c. In the respin configurations its proof never ends within the limit, so they sit at the bar in every run. One more undecided mutant in any configuration fails the sign-off; `make signoff` runs the ECO routes beside revision A's sign-off run, which is the busiest part of the make. Seed 2's mutant 27 shows at the ports but within what the interface allows: the interface sets no bound on how long a read offered beside a stream of writes may wait.
- The bench's runs take 28.4 s together alone on the machine (revision A, eleven runs; 32.5 s for the flag's twelve), but 40.1 to 47.8 s of wall time in the make's recording runs, over the guide of 40 s in the sign-off command's help (function); the command passed the bench in every run (full-5).
- The trunk is routed mostly on M4 and M5 (the plan, Clock tree), while its estimate in the tree stage assumes M6 and M7; OpenROAD offers no layer range for single nets. The routed tree meets its limits.
- The rtl check's comparison of RTL and final netlist rests on 20,000 random cycles for 16 of its compare points (lane multiplier rows), not on a proof; equiv, which compares the final netlist with the synthesised one, passes in full in all three configurations.
- If the respin's report step fails, its routed database stays as build/norris_dpda/eco_flag.routed.odb (or eco_skip), but the next call routes again from the start; no run has yet exercised that path.
