# Norris-DPDA

Norris-DPDA is a digital predistortion coefficient learner for four transmit chains of an 8T8R radio. It captures 1,024 reference and 512 half-rate observation samples, forms sixteen memory-polynomial basis terms, filters each through a programmable 23-tap half-band decimator, and accumulates the 136 Gram products and 16 cross-correlations of the least-squares fit in a 64-bit store over up to 32 captures. Firmware reads the sums over AXI4-Lite and solves for the coefficients. The block is one flat level, `norris_dpda`, in ASAP7 at 1.0625 GHz at the SS corner (0.63 V, 100 C), with 11 SRAM macros.

![Routed layout, run full-1](runs/routed.png)

The picture is the routed design of run full-1: capture register files in the west band, the basis store row with its two channels along the south edge, the Gram store at the east edge, and the signal wires on M3 (green), M4 (orange), M5 (blue), M6 (violet) and M7 (red). Pins are on the north and west edges.

## Status

The design is routed and streamed, and the whole sign-off has run on it, but it is **not signed off**. Run full-1 is one `make signoff` from a clean checkout of commit f5081e3: it built the block from synthesis to GDS and ran `signoff run` in both modes at SS, TT and FF, and ended SIGNOFF FAIL with 17 checks passed and the misses below. A bench check that was wrong for the final netlist stopped gatesim, power and IR drop there; with it removed and two configuration entries added, a rerun of those checks and of structure and crossings on full-1's layout passed all but IR drop. Each remaining miss stands in signoff/pending with its figure and cause, and the project's own checks pass except the clock tree's. Run route-2 routed the later clock tree of commit d0ec0ad in the work tree. The RTL is frozen (see below).

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Processing of a capture | at most 43,000 clk_core cycles | 42,571 | full-1, f5081e3 (bench on RTL) |
| clk_core at SS | 941.176 ps, setup slack not negative | **-55.3 ps**, 21 endpoints (route-2); -66.8 ps, 83 endpoints (full-1); channel-operand selects and merge paths | route-2, d0ec0ad; full-1, f5081e3 (sign-off, extracted) |
| Hold, every corner and mode | not negative | route-2: SS and TT pass, **-6.5 ps** func FF (scan hops), **-26.6 ps** shift FF (sampling reset into its clk_core synchronizer); full-1: misses at every corner, worst -60.9 ps | route-2, d0ec0ad; full-1, f5081e3 |
| Setup and hold uncertainty | 3% of each period, 8 ps | as specified in the SDC; sdc, constrained and exceptions pass | full-1, f5081e3 |
| Port budgets | streams 815 ps in, AXI 1,035 in and 940 out, irq 940 | as specified, from the mean register arrival; port skew 38.9 ps | full-1, f5081e3 |
| clk_core insertion and skew | at most 350 ps and 80 ps | full-1 (tree of cts-1, extracted): **438.9 ps** at SS, skew **104.7 ps** at SS and 63.2 ps at FF; cts-2: 319.6 ps and 53.4 ps at SS on placement parasitics | full-1, f5081e3 (`check-clock`); cts-2, d0ec0ad |
| Clock-pin slew | sign-off: 60 ps at TT | route-2: sign-off's clocks check passes; full-1: **161 ps** | route-2, d0ec0ad; full-1, f5081e3 |
| Modes, scan, clock gating | func and shift, 16 chains, gating | both modes timed; 16 chains of 594 to 595 flops, 11 lockup latches, every chain shifts its pattern on the final netlist; 36 clock gates in the RTL | full-1, f5081e3 (`check-scan`) |
| SLVT share | at most 32% of cells | 0 of 85,107 cells (full-1); 765 clock cells, 0.9% (cts-2) | full-1, f5081e3 (`check-cells`); cts-2, d0ec0ad |
| Outline | 1.6:1, long side east-west, 52% utilization | 271.296 x 169.560 um die (1.600), 51.7% at floorplan, 56.2% routed (cells, taps and SRAMs) | full-1, f5081e3 |
| Signal layers | M1 to M7 | no signal wire above M7; 0 global-route overflow | full-1, f5081e3 |
| Routing and DRC | no marker | **12** router markers (Rect Only, M5) and **13** deck markers (M4.W.3, M5.W.3, M6.W.3, M5.AUX.3), all on the double-width clock trunk; LVS passes | full-1, f5081e3 |
| Static IR drop | at most 3% per rail | VDD 2.18%, VSS **3.65%** at the west band's southwest corner; 116.9 mW in the workload | full-1's layout, rerun of power and ir with the corrected bench |
| Spare cells | at most 3% of cell area, one within 40 um | 0.63% of cell area after routing; 33.6 um at most from any point to a spare | full-1, f5081e3 (`check-cells`) |
| Size | about 51,000 placed cells | 85,107 placed cells, 10,377 um2 after routing | full-1, f5081e3 |

Runs and their commits are in the runs table (runs/README.rst), with a record of each run that decided something. The placed cell count is 50% above the plan's estimate at LANES = 3, the smallest lane count that meets the cycle limit; the record "First placement" gives the reasons.

### RTL freeze

The RTL is frozen as of commit 80b8a35, the last commit that changed rtl/ or design.json. No report of the routed runs calls for an RTL change so far: the worst setup paths of full-1 and route-2 (a channel-operand select register fanning out to the operand multiplexers of both channels) miss by less than the clock skew against them and by less than the repair lost between global routing and the incremental route. A register for each channel is the RTL change if routed repair cannot close them. From now on an RTL change needs a reason from a report, a review or a failing test, and coverage is part of CI.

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

which installs what it needs and runs `make ci`: the bench, coverage and mutants on the RTL through `signoff run signoff/norris_dpda.toml --only lock,design,bench,coverage,mutants`, the four-state reset check and the bad cases of it and of the cells check, then synthesis, floorplan, global placement, spare cells, scan stitch and detailed placement, the floorplan check (and its check on two bad cases, which must fail), and `signoff run --early` on the placed database.

From a clean checkout the CI run took 43 minutes at commit d0ec0ad (the aim is 20), on a machine shared with two routing runs; alone it took 31 minutes at commit afead2e. The function checks take about 16 minutes, most of the rest is timing-driven global placement.

## Flow and sign-off

`make final` runs the flow from synthesis through placement, scan, clock tree, global and detailed routing to the filled database, and every stage is redone when the content of its inputs changes. `make gds` streams the layout and `make views` writes the hand-off views (netlist, LEF, and Liberty and SPEF for SS, TT and FF, with the SDC files). Build results go to `build/`.

`make signoff` rebuilds the block to GDS and runs `signoff run signoff/norris_dpda.toml`, which covers both modes (func and shift) at the SS, TT and FF corners. It then runs the project's own checks for what the command does not judge:

| Check | Target | Key in signoff/pending | Bad case that must fail |
|---|---|---|---|
| scan shift through all 16 chains on the final netlist (Icarus) | `check-scan` | scan_shift | `check-scan-bad`: a cut and a swapped chain |
| no control output unknown after the resets (four-state Icarus on the RTL) | `check-xprop` | xprop | `check-xprop-bad`: one reset removed |
| utilization, SLVT share (at most 32% of cells), spare cells (3% of cell area, 40 um) | `check-cells` | cells | `check-cells-bad` |
| clk_core and clk_cfg insertion at SS (350 ps), skew at SS, FF and TT (80 ps) over every sink, clock-pin slew at TT (60 ps) | `check-clock` | clock_tree | `check-clock-bad`: no tree, no clk_cfg, slew |

A failing own check is open while its key stands in signoff/pending, as the command treats its own items. The SDC sets no slew limit on clock paths; the clock-pin slew item of `check-clock` follows the sign-off command's own limit, so that the tree stage sees it before routing. The design is one flat level, so no flat timing across levels is needed.

## Open items

Open items stand in signoff/pending with their figures and causes. In short:

- Timing after routing: setup -55.3 ps at SS on the channel-operand selects and merge paths, hold misses at FF on scan hops (func) and on the sampling reset's clk_core synchronizer (shift), and slew misses, most on the copied clock gates' scan enable. The flow has no repair stage on the routed layout yet; that ECO stage, with hold repaired under the shift constraints too, is the next step.
- The clock tree of full-1 misses insertion, skew and clock-pin slew. The tree of cts-2 meets all three on placement parasitics, and routed (route-2) it passes sign-off's clocks, equivalence and LVS checks; its own check on the routed layout and the rest of route-2's sign-off had not finished at this commit.
- The clock trunk's double-width rule caused every routing and DRC marker of full-1. The rule now keeps the default width; this has not been routed yet.
- Scan ports have no buffers, and runs/signoff.csv has no row yet.
- Mutants catch 24 or 25 of 30 in the full draw against 26 required (one equivalence proof sometimes times out on a loaded machine); each survivor is listed with the reason that the ports cannot show it.
