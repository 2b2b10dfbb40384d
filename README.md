# Norris-DPDA

Norris-DPDA is a digital predistortion coefficient learner for four transmit chains of an 8T8R radio. It captures 1,024 reference and 512 half-rate observation samples, forms sixteen memory-polynomial basis terms, filters each through a programmable 23-tap half-band decimator, and accumulates the 136 Gram products and 16 cross-correlations of the least-squares fit in a 64-bit store over up to 32 captures. Firmware reads the sums over AXI4-Lite and solves for the coefficients. The block is one flat level, `norris_dpda`, in ASAP7 at 1.0625 GHz at the SS corner (0.63 V, 100 C), with 11 SRAM macros.

![Routed layout, run route-3](runs/routed.png)

The picture is the routed design of run route-3: capture register files in the west band, the basis store row with its two channels along the south edge, the Gram store at the east edge, and the signal wires on M3 (green), M4 (orange), M5 (blue), M6 (violet) and M7 (red). Pins are on the north and west edges.

## Status

The design is routed, repaired on its extracted layout and streamed, and the whole sign-off has run on it, but it is **not signed off**. Run route-3 built the block in the work tree at commit bd5fcce, from synthesis to GDS, and `make signoff` ran on it: SIGNOFF FAIL with 22 checks passed, among them lvs, equiv, rtl, gatesim, power, ir, drc, routing, crossings, mutants and goals, and the project's own scan, reset and cells checks pass. Its shift-mode repair had been timed with a clock lost at the scan-enabled clock gates, and its hold buffers cost 161 ps of setup. Run route-3b repeats that repair with the fix of commit 9d76a90 on route-3's routed database: setup passes in both modes at every corner (+25.1 ps at SS), and hold misses only at FF, by 23.3 ps at ten write-data pins of one capture register file, where the repair stage's final detailed route lengthened the write clock's wire. On route-3b the command ran its parasitics, corners, slack, clocks and electrical checks and the project ran its own scan, cells and clock checks; every other figure below is route-3's. Each remaining miss stands in signoff/pending with its figure and cause.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Processing of a capture | at most 43,000 clk_core cycles | 42,571 (exactly 42,563 from the core's capture of the completion to the end of processing, checked in every run) | route-3, bd5fcce (bench on RTL) |
| clk_core at SS | 941.176 ps, setup slack not negative | +25.1 ps at SS (route-3b); -161.1 ps in route-3, from the first shift repair's hold buffers; -55.3 ps in route-2 | route-3b, 9d76a90; route-3, bd5fcce (sign-off, extracted) |
| Hold, every corner and mode | not negative | SS and TT pass in both modes (+9.4 and +3.1 ps); **-23.3 ps** at FF in both modes, 10 write-data pins of `u_capture.ref_ram0`; output hold passes | route-3b, 9d76a90 (sign-off, extracted) |
| Setup and hold uncertainty | 3% of each period, 8 ps | as specified in the SDC; sdc, constrained and exceptions pass | route-3, bd5fcce |
| Port budgets | streams 815 ps in, AXI 1,035 in and 940 out, irq 940 | as specified, from the mean register arrival; port skew 15.6 ps (clk_core), 16.2 ps (clk_cfg), 5.6 ps (clk_smp) at SS | route-3, bd5fcce |
| clk_core insertion and skew | at most 350 ps and 80 ps | **366.6 ps** at SS (a basis store macro's clock pin); skew 52.4 ps SS, 47.7 ps FF, 44.2 ps TT, extracted | route-3b, 9d76a90 (`check-clock`) |
| Clock-pin slew | sign-off: 60 ps at TT | **76.6 ps** at three lockup latches' clock pins (3 of 9,704 pins) | route-3b, 9d76a90 |
| Modes, scan, clock gating | func and shift, 16 chains, gating | both modes timed; 16 chains of 605 to 606 flops, 9 lockup latches, 32 scan port buffers, every chain shifts its pattern on the final netlist; 36 clock gates in the RTL, 358 copies in the tree | route-3, bd5fcce (`check-scan`) |
| SLVT share | at most 32% of cells | 762 of 85,836 cells (0.89%), all in the clock tree | route-3, bd5fcce (`check-cells`) |
| Outline | 45,990 to 46,010 um2, 1.6:1, long side east-west | 271.296 x 169.560 um die (46,001 um2, 1.600), 51.9% at floorplan, 56.6% routed (cells, taps and SRAMs) | route-3, bd5fcce |
| Signal layers | M1 to M7 | no signal wire above M7; 0 global-route overflow | route-3, bd5fcce |
| Routing and DRC | no marker | 0 router markers, 0 opens, 0 shorts; DRC passes (96 of 476 windows); LVS passes | route-3, bd5fcce |
| Static IR drop | at most 3% per rail | VDD 1.94%, VSS 1.95%; 119.5 mW in the workload | route-3, bd5fcce |
| Spare cells | at most 3% of cell area, one within 40 um | 0.62% of cell area after routing; 33.6 um at most from any point to a spare | route-3, bd5fcce (`check-cells`) |
| Size | about 51,000 placed cells | 85,836 placed cells, 10,534 um2 after routing | route-3, bd5fcce |

Runs and their commits are in the runs table (runs/README.rst), with a record of each run that decided something; the record "Closure" covers route-3. The placed cell count is 68% above the plan's estimate at LANES = 3, the smallest lane count that meets the cycle limit; the record "First placement" gives the reasons.

### RTL freeze

The RTL was frozen at commit 80b8a35. Since then it has changed once, at commit 3079c46, for a report line: the worst setup paths of the routed runs (route-2 -55.3 ps at 21 endpoints, full-1 -66.8 ps at 83, func SS) start at `u_store.gen_channel[0].u_channel.merge_hi_reg` and `select_b[8]_reg`, each one register that drove the multiplexers of both basis store channels, 87 um apart, through a buffer tree (`place8673/Y (BUFx6f_ASAP7_75t_R)`, 49 loads, 224.6 ps). Each channel now has its own copies of the merge and operand selects, one a slice of the word (the plan, Store control copies). Any further RTL change needs a reason from a report, a review or a failing test, and coverage is part of CI.

## Documents

- doc/plan.rst: the specification of the implementation, with floorplan and clocking.
- doc/interface.rst: ports, registers, arithmetic, protocol and every outcome where requests meet.
- doc/integration.rst: what the chip must provide.
- doc/design_review.rst: review findings and the tests that cover them.

## Tools

The project needs the tools installed on the design machine: `signoff` (the sign-off command, which judges every result here), Yosys with its built-in slang reader, OpenROAD, OpenSTA, Verilator, Icarus Verilog, KLayout, Python 3 and GNU make, with the ASAP7 platform of OpenROAD-flow-scripts under `$FLOW_HOME`. Only SIGNOFF PASS from `signoff` counts as signed off.

## Test

The test command is

    bash .ci/run

which installs what it needs and runs `make ci`. That runs two sequences side by side. One is the function checks: the bench, coverage and mutants on the RTL through `signoff run signoff/norris_dpda.toml --only lock,design,bench,coverage,mutants` (4 jobs), the four-state reset check, and the bad cases of it, of the cells check and of the floorplan check, which must fail. The other is the flow to placement at 8 threads (synthesis, floorplan, global placement, spare cells, scan stitch and detailed placement), the floorplan check and `signoff run --early` on the placed database.

From a clean checkout the CI run took 27.5 minutes at commit bd5fcce, with the two sequences side by side on a machine shared with a detailed route. One after the other it had taken 43 minutes (commit d0ec0ad, shared) and 31 minutes (commit afead2e, alone). The aim is 20 minutes. The mutants take about 10 minutes of the function checks, and most of the flow's time is timing-driven global placement.

## Flow and sign-off

`make final` runs the flow from synthesis through placement, scan, clock tree, global and detailed routing, a repair stage on the routed and extracted layout (`make eco`) and fill to the final database, and every stage is redone when the content of its inputs changes. The plan's section Routing and repair describes the stages after the clock tree. `make gds` streams the layout and `make views` writes the hand-off views (netlist, LEF, and Liberty and SPEF for SS, TT and FF, with the SDC files). Build results go to `build/`.

`make signoff` rebuilds the block to GDS and runs `signoff run signoff/norris_dpda.toml`, which covers both modes (func and shift) at the SS, TT and FF corners. It then runs the project's own checks for what the command does not judge:

| Check | Target | Key in signoff/pending | Bad case that must fail |
|---|---|---|---|
| scan shift through all 16 chains on the final netlist (Icarus) | `check-scan` | scan_shift | `check-scan-bad`: a cut and a swapped chain |
| no control output unknown after the resets (four-state Icarus on the RTL) | `check-xprop` | xprop | `check-xprop-bad`: one reset removed |
| utilization, SLVT share (at most 32% of cells), spare cells (3% of cell area, 40 um) | `check-cells` | cells | `check-cells-bad` |
| clk_core and clk_cfg insertion at SS (350 ps), skew at SS, FF and TT (80 ps) over every sink, clock-pin slew at TT (60 ps) | `check-clock` | clock_tree | `check-clock-bad`: no tree, no clk_cfg, slew |

A failing own check is open while its key stands in signoff/pending, as the command treats its own items. The SDC sets no slew limit on clock paths; the clock-pin slew item of `check-clock` follows the sign-off command's own limit, so that the tree stage sees it before routing. The design is one flat level, so no flat timing across levels is needed.

## Revision B

Revision B, the metal-only respin, is specified (the interface document, Revision B), modelled, and written as two RTL patches in eco/ that make applies to a copy of rtl/ (`make synth-flag synth-revb`) and two ECO scripts on revision A's routed database (flow/eco_flag.tcl, flow/eco_skip.tcl, with flow/eco_common.tcl). The bench serves both revisions (`+revision=A|flag|B`) and passes on both patched designs, and signoff/norris_dpda_flag.toml and signoff/norris_dpda_revb.toml hold revision A's database frozen. `make check-xor` compares the two GDS on every layer below M1, and `make check-xor-bad` sees it fail on a moved cell. The kit has no SRAM layouts, so the macros are empty cells in both GDS and nothing inside them is compared. The ECO scripts have run only with detailed routing left out, on route-2's database; revision B has not been routed, proved or signed off.

## Open items

Open items stand in signoff/pending with their figures and causes. In short:

- Hold at FF: -23.3 ps at ten write-data pins of one capture register file, in both modes (route-3b). The repair stage repairs on the routed wires and then routes every net again; that route lengthened the register file's write clock wire. Next: a hold repair on the extraction after that route.
- Clock tree: insertion 366.6 ps at SS against 350, since the trunk lost its double width (which broke the deck's width rules); a legal odd-multiple width or a larger trunk buffer is next. Clock-pin slew 76.6 ps at three lockup latches, which lie outside the clk_smp leaf clusters.
- runs/signoff.csv has no row; it is written with `--record` by the run that closes these.
- Mutants: 26 or 27 of 30 in the full draw (26 needed) and 18 of 20 in control logic. Mutant 1 changes no output and is replaced when its proof ends within the command's fixed 20 CPU seconds, which it sometimes does not; `patience` does not scale that limit. Survivors 15, 18 and 22 have no effect at the ports (an idle RAM enable, a toggle whose effect falls while CORE_RESET is already set, a slot written and overwritten before it is read), and the bench may not reach inside the design.
- route-3 and route-3b ran in the work tree; a `make signoff` from a clean checkout of this commit has not been run. Revision B is not yet routed or signed off.
