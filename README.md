# Norris-DPDA

Norris-DPDA is a digital predistortion coefficient learner for four transmit chains of an 8T8R radio. It captures 1,024 reference and 512 half-rate observation samples, forms sixteen memory-polynomial basis terms, filters each through a programmable 23-tap half-band decimator, and accumulates the 136 Gram products and 16 cross-correlations of the least-squares fit in a 64-bit store over up to 32 captures. Firmware reads the sums over AXI4-Lite and solves for the coefficients. The block is one flat level, `norris_dpda`, in ASAP7 at 1.0625 GHz at the SS corner (0.63 V, 100 C), with 11 SRAM macros.

![Routed layout, run route-4](runs/routed.png)

The picture is the routed design of run route-4: capture register files in the west band, the basis store row with its two channels along the south edge, the Gram store at the east edge, and the signal wires on M3 (green), M4 (orange), M5 (blue), M6 (violet) and M7 (red). Pins are on the north and west edges.

## Status

Revision A is signed off. Run route-4 built the block from a clean clone of commit 2f8bfa8 with `make signoff SIGNOFF_ARGS=--record`, from synthesis to GDS: the sign-off command passed 25 checks and failed only on the rows of signoff/pending that nothing failed under any more, and the project's own scan, reset, cells and clock checks passed. Commit 047efbe emptied signoff/pending, and run route-4b ran the sign-off command again on route-4's final database, GDS and netlist with `--record`: `SIGNOFF PASS norris_dpda: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record`. runs/signoff.csv holds route-4b's figures.

Revision B is not signed off. Run revb-2 applied both of its changes to route-4's final database with the make targets, and its GDS differs from revision A's on metal and via layers only (`make check-xor`, every layer below M1 identical). Both respin configurations pass every check of the sign-off command but equiv, which leaves five registers unproved because the revision A and the resynthesised netlists read different copies of one set of equal registers. That item stands open as a 'tool:' row in signoff/pending, with the project's `make check-clone-equiv` proving those five registers in its place, and both runs end `SIGNOFF OPEN norris_dpda_flag (not signed off): 29 passed; open: equiv` and the same for norris_dpda_revb. The section Revision B and the open items give the details.

### Revision A targets

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Processing of a capture | at most 43,000 clk_core cycles | 42,571 (exactly 42,563 from the core's capture of the completion to the end of processing, checked in every run) | route-4b, 047efbe (bench on RTL) |
| clk_core at SS | 941.176 ps, setup slack not negative | +26.4 ps, func, SS | route-4b, 047efbe (sign-off, extracted) |
| Hold, every corner and mode | not negative | +0.7 ps at FF in both modes; SS and TT +15.2 and +7.2 ps | route-4b, 047efbe |
| Setup and hold uncertainty | 3% of each period, 8 ps | as specified in the SDC; sdc, constrained and exceptions pass | route-4b, 047efbe |
| Port budgets | streams 815 ps in, AXI 1,035 in and 940 out, irq 940 | as specified, from the mean register arrival; every port met | route-4b, 047efbe |
| clk_core insertion and skew | at most 350 ps and 80 ps | 310.3 ps at SS; skew 48.0 ps SS, 43.1 ps FF, 42.8 ps TT over every clk_core and clk_cfg sink, extracted | route-4, 2f8bfa8 (`check-clock`) |
| Clock-pin slew | sign-off: 60 ps at TT | 29.3 ps | route-4, 2f8bfa8 (`check-clock`); clocks check of route-4b |
| Modes, scan, clock gating | func and shift, 16 chains, gating | both modes timed; 16 chains of 605 to 606 flops, 9 lockup latches, 32 scan port buffers, every chain shifts its pattern on the final netlist; 36 clock gates in the RTL, 358 copies in the tree | route-4, 2f8bfa8 (`check-scan`) |
| SLVT share | at most 32% of cells | 780 of 84,778 cells (0.92%), all in the clock tree | route-4, 2f8bfa8 (`check-cells`) |
| Outline | 45,990 to 46,010 um2, 1.6:1, long side east-west | 271.296 x 169.560 um die (46,001 um2, 1.600), 51.9% at floorplan, 56.4% routed (cells, taps and SRAMs) | route-4b, 047efbe |
| Signal layers | M1 to M7 | no signal wire above M7; 0 global-route overflow | route-4, 2f8bfa8 |
| Routing and DRC | no marker | 0 router markers, 0 opens, 0 shorts; DRC passes (96 of 476 windows); LVS passes | route-4b, 047efbe |
| Static IR drop | at most 3% per rail | VDD 1.94%, VSS 1.96%; 119.4 mW in the workload | route-4b, 047efbe |
| Spare cells | at most 3% of cell area, one within 40 um | 0.62% of cell area after routing; 33.6 um at most from any point to a spare | route-4, 2f8bfa8 (`check-cells`) |
| Size | about 51,000 placed cells | 84,778 placed cells, 10,458 um2 after routing (see below) | route-4b, 047efbe |

The placed cell count is 66% above the plan's estimate of 51,000. The estimate counted the datapath's arithmetic at LANES = 3 from gate equivalents, but the kit's cells are small and many: synthesis gave 75,585 cells, of them 9,654 flip-flops, with the multipliers' carry-save trees mapped to full and half adders, and the layout adds 7,949 hold buffers, 4,326 repair and port buffers, 786 clock tree cells (358 of them gate copies) and 527 spare cells, while repair removes some of synthesis's own buffers (route-4's final database). LANES = 3 is the smallest lane count that meets the cycle limit, so the design is neither cut nor padded to the estimate. The plan (Sizing) and the record "First placement" give the figures.

Runs and their commits are in the runs table (runs/README.rst), with a record of each run that decided something; the record "Closure" covers route-3 to route-4b, and "Revision B" covers revb-1.

### RTL freeze

The RTL was frozen at commit 80b8a35. Since then it has changed once, at commit 3079c46, for a report line: the worst setup paths of the routed runs (route-2 -55.3 ps at 21 endpoints, full-1 -66.8 ps at 83, func SS) start at `u_store.gen_channel[0].u_channel.merge_hi_reg` and `select_b[8]_reg`, each one register that drove the multiplexers of both basis store channels, 87 um apart, through a buffer tree (`place8673/Y (BUFx6f_ASAP7_75t_R)`, 49 loads, 224.6 ps). Each channel now has its own copies of the merge and operand selects, one a slice of the word (the plan, Store control copies). Any further RTL change needs a reason from a report, a review or a failing test, and coverage is part of CI.

## Documents

- doc/plan.rst: the specification of the implementation, with floorplan and clocking.
- doc/interface.rst: ports, registers, arithmetic, protocol and every outcome where requests meet.
- doc/integration.rst: what the chip must provide.
- doc/design_review.rst: review findings and the tests that cover them.

## Tools

The project needs the tools installed on the design machine: `signoff` (the sign-off command, which judges every result here), Yosys with its built-in slang reader, OpenROAD, OpenSTA, Verilator, Icarus Verilog, KLayout, Python 3 and GNU make, with the ASAP7 platform of OpenROAD-flow-scripts under `$FLOW_HOME`. Only SIGNOFF PASS from `signoff` counts as signed off. runs/signoff.csv is written by `signoff run --record` (route-4b) and is committed as that command wrote it.

## Test

The test command is

    bash .ci/run

which installs what it needs and runs `make ci`. That runs two sequences side by side. One is the function checks: the bench, coverage and mutants on the RTL through `signoff run signoff/norris_dpda.toml --only lock,design,bench,coverage,mutants` (4 jobs), the four-state reset check, and the bad cases of it, of the cells check, of the floorplan check, of the respin's register renaming and of check-clone-equiv, which must fail. The other is the flow to placement at 8 threads (synthesis, floorplan, global placement, spare cells, scan stitch and detailed placement), the floorplan check and `signoff run --early` on the placed database.

From a clean checkout the CI run took 33 minutes at commit 837d9e5, on a machine shared with two sign-off runs, 32 minutes at commit 047efbe, shared with one, and 27.5 minutes at commit bd5fcce, shared with a detailed route. One after the other it had taken 43 minutes (commit d0ec0ad, shared) and 31 minutes (commit afead2e, alone). The aim is 20 minutes. The mutants take about 10 minutes of the function checks, and most of the flow's time is timing-driven global placement.

## Flow and sign-off

`make final` runs the flow from synthesis through placement, scan, clock tree, global and detailed routing, a repair stage on the routed and extracted layout (`make eco`) and fill to the final database, and every stage is redone when the content of its inputs changes. The plan's section Routing and repair describes the stages after the clock tree. `make gds` streams the layout and `make views` writes the hand-off views (GDS, netlists with and without supply pins, LEF, Liberty and SPEF for SS, TT and FF, and the SDC files); `make views-revb` writes revision B's. `make check-views` (`check-views-revb`) reads every view back in a second tool: Liberty, SPEF and SDC in OpenSTA, the netlists in Yosys, the LEF in OpenROAD and the GDS in KLayout. The integration notes (Hand-off views) describe them. Build results go to `build/`.

`make signoff` rebuilds both revisions to GDS and runs three configurations of the sign-off command, each covering both modes (func and shift) at the SS, TT and FF corners: signoff/norris_dpda.toml on revision A (`signoff-reva`), signoff/norris_dpda_flag.toml on revision A with the overflow flag (`signoff-flag`) and signoff/norris_dpda_revb.toml on revision B (`signoff-revb`). It runs two jobs at a time, so that revision A's sign-off runs beside the first ECO route, and the respin targets add the XOR against revision A and `check-clone-equiv`. The project's own checks run on revision A and on revision B for what the command does not judge:

| Check | Target | Key in signoff/pending | Bad case that must fail |
|---|---|---|---|
| scan shift through all 16 chains on the final netlist (Icarus) | `check-scan` | scan_shift | `check-scan-bad`: a cut and a swapped chain |
| no control output unknown after the resets (four-state Icarus on the RTL) | `check-xprop` | xprop | `check-xprop-bad`: one reset removed |
| utilization, SLVT share (at most 32% of cells), spare cells (3% of cell area, 40 um; free ones tied, used ones driven) | `check-cells` | cells | `check-cells-bad`, and the floorplan bad case for the spares |
| clk_core and clk_cfg insertion at SS (350 ps), skew at SS, FF and TT (80 ps) over every sink, clock-pin slew at TT (60 ps) | `check-clock` | clock_tree | `check-clock-bad`: no tree, no clk_cfg, slew |

A failing own check is open while its key stands in signoff/pending, as the command treats its own items. The SDC sets no slew limit on clock paths; the clock-pin slew item of `check-clock` follows the sign-off command's own limit, so that the tree stage sees it before routing. The design is one flat level, so no flat timing across levels is needed.

## Revision B

Revision B, the metal-only respin, is specified (the interface document, Revision B), modelled, and written as two RTL patches in eco/ that make applies to a copy of rtl/ (`make synth-flag synth-revb`) and two ECO scripts on revision A's routed database (flow/eco_flag.tcl for the overflow flag, then flow/eco_skip.tcl for the skip, both with flow/eco_common.tcl). The bench serves every revision (`+revision=A|flag|B`) and passes on both patched designs. signoff/norris_dpda_flag.toml and signoff/norris_dpda_revb.toml hold revision A's database frozen. `make check-xor` compares revision A's GDS with revision B's on every layer below M1, and `make check-xor-bad` sees it fail on a cell moved by one site. The kit has no SRAM layouts, so the macros are empty cells in both GDS and nothing inside them is compared.

Yosys numbers the few registers that it creates itself, and the numbers move with a patch, so each patched netlist takes revision A's names for those (scripts/respin_names.py, with `check-respin-names-bad`); this keeps the names stable but did not change the equivalence result. Synthesis merges the RTL's merge_term[3] into one of its kept copies in the basis store, and picks another copy in each netlist; the sign-off command's equivalence then leaves the five registers that read it unproved. `make check-clone-equiv` proves each register that the command's points.txt lists, taking every copy (same cell, D net and clock, no reset) as its class, and `check-clone-equiv-bad` sees it fail on a changed function and on a register that is not a copy.

| Target | Limit | Flag (change 2) | B (both changes) | Run |
|---|---|---|---|---|
| Cells added, moved | 0 | 0; frozen passes 5 of 5 | 0; frozen passes 5 of 5 | revb-2 |
| Spare cells used | change 2 about 12 gates and a flop, change 1 under 30 gates | 17 gates, 1 flop | 15 gates more | revb-2 |
| Layers below M1 | unchanged | identical, 17,844,653 shapes | identical | revb-2 (`check-xor`) |
| Routing | no marker | 0 router markers, 0 antenna nets; routing, drc and lvs pass | the same | revb-2 |
| Setup, hold | not negative | +26.4 ps SS, +0.7 ps FF (revision A's paths) | +26.4 ps, +0.7 ps | revb-2, sign-off |
| Slew, capacitance | sign-off limits | electrical passes | electrical passes | revb-2 |
| Equivalence to the patched RTL | proved | rtl passes; equiv 5 of 9,701 registers unproved (tool), all 5 proved by `check-clone-equiv` | the same | revb-2 |
| Own checks | pass | | scan, xprop, cells (30 spare gates in use), clock tree: insertion 311.0 ps, skew 48.3 ps | revb-2 |
| Views | read back | | `check-views` 34 of 34 on both revisions | revb-2 |
| Sign-off | SIGNOFF PASS | OPEN on equiv | OPEN on equiv | revb-2 |

The figures are the sign-off command's and the respin reports' of run revb-2 (the record Revision B). runs/signoff.csv holds the flag's and revision B's figures from that run as well.

## Open items

- Revision B is not signed off: the command's equiv leaves 5 of 9,701 registers unproved in both respin configurations (signoff/pending, a 'tool:' row each), and `check-clone-equiv` stands in for them. It proves only the registers that the command lists, and rests on the command's proof of every other register, the copies among them. A synthesis that picks the same copies as revision A's, or a check that proves equal registers by induction, would close it.
- No single `make signoff` from a clean checkout has yet built both revisions. Revision A's figures come from route-4 (a clean clone of 2f8bfa8; the flow of revision A has not changed since), and revision B's from revb-2, which ran the respin targets on route-4's final database in a build folder of its own. Release 1.0 is not marked.
- The respin scripts write their database before their timing report, so an error in the report makes make delete the routed database (.DELETE_ON_ERROR) and the next run routes again.
- The timing models relate the AXI4-Lite, irq and rst_cfg_n arcs to clk_core, since the model writer takes only clocks on ports; a chip-level run on the models needs a multicycle of 2 on those ports (integration notes, Hand-off views).
- Hold at FF has 0.7 ps to spare (route-4b). The repair stage repairs with a 5 ps margin and then routes every net again, which takes a few ps back.
- Mutants: the bar is met, with survivors 15, 18 and 22 of the full draw and 94 and 104 of the control draw (route-4b). None of them shows at the ports, and the bench may not reach inside the design. Mutant 1's proof can end near the command's fixed 20 CPU seconds, which `patience` does not scale.
- The trunk is routed on M4 and M5, where the router puts it, while M6 and M7 carry 12% and 2% of their capacity; OpenROAD offers no layer range for single nets. Its estimate in the tree stage assumes M6 and M7.
- Lock reads not applicable when the sign-off runs in a clone outside the project's checkout (route-4, route-4b); CI compares it.
- The rtl check's comparison of RTL and final netlist rests on 20,000 random cycles for 16 of 31,221 compare points (lane multiplier rows), not on a proof; for revision A equiv passes in full.
