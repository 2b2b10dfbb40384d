# Norris-DPDA

Norris-DPDA is a digital predistortion coefficient learner for four transmit chains of an 8T8R radio. It captures 1,024 reference and 512 half-rate observation samples, forms sixteen memory-polynomial basis terms, filters each through a programmable 23-tap half-band decimator, and accumulates the 136 Gram products and 16 cross-correlations of the least-squares fit in a 64-bit store over up to 32 captures. Firmware reads the sums over AXI4-Lite and solves for the coefficients. The block is one flat level, `norris_dpda`, in ASAP7 at 1.0625 GHz at the SS corner (0.63 V, 100 C), with 11 SRAM macros.

![Placed layout, run place-2](runs/placed.png)

The picture is the placed design of run place-2: capture register files in the west band, the basis store row with its two channels along the south edge, and the Gram store at the east edge.

## Status

The RTL, the reference model and the testbench are complete at full size, and the design is placed on its floorplan with scan stitched and spare cells in. The clock tree is built and timing repaired after it (run cts-1), but its insertion delay is over the limit. Routing, GDS and the full sign-off run have not been done yet, so the design is **not signed off**. The RTL is not frozen.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Processing of a capture | at most 43,000 clk_core cycles | 42,571 | bench `test=workload`, e5c40d6 |
| clk_core at SS | 941.176 ps, setup slack not negative | -3.4 ps WNS in clk_core, -45.4 ps on six scan inputs into clk_smp registers (-226 ps TNS); hold +3.9 ps at SS and +2.3 ps at FF; estimated | cts-1 (propagated clocks, placement wires) |
| Setup and hold uncertainty | 3% of each period, 8 ps | as specified in the SDC | early sign-off on place-3, afead2e |
| Port budgets | streams 815 ps in, AXI 1,035 in and 940 out, irq 940 | as specified, counted from the mean register arrival | early sign-off on place-3, afead2e |
| clk_core insertion and skew | at most 350 ps and 80 ps | 440.6 ps at SS, **missed**; skew 71.6 ps at SS and 63.3 ps at FF; estimated from placement | cts-1, e7df069 with the clock scripts |
| Modes, scan, clock gating | func and shift, 16 chains, gating | both modes constrained; 16 chains of 594 to 595 flops, 11 lockup latches; 36 clock gates | place-3, afead2e |
| SLVT share | at most 32% of cells | 0% at synthesis and placement | synth-2, place-3 |
| Outline | 1.6:1, long side east-west, 52% utilization | 271.296 x 169.560 um die (1.600), 51.7% at floorplan | place-3, afead2e |
| Signal layers | M1 to M7 | M7 is the router's top layer; not routed yet | |
| Static IR drop | at most 3% per rail | not measured: needs the routed layout | |
| Spare cells | at most 3% of cell area, one within 40 um | 0.68% of cell area; 33.6 um at most from any point to a spare | place-3, afead2e |
| Size | about 51,000 placed cells | 76,449 placed cells, 9,544 um2 | place-3, afead2e |

Runs and their commits are in the runs table (runs/README.rst), with a record of each run that decided something. The placed cell count is 50% above the plan's estimate at LANES = 3, the smallest lane count that meets the cycle limit; the record "First placement" gives the reasons.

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

which installs what it needs and runs `make ci`: the bench, coverage and mutants on the RTL through `signoff run signoff/norris_dpda.toml --only lock,design,bench,coverage,mutants`, then synthesis, floorplan, global placement, spare cells and scan stitch, the floorplan check (and its check on a bad case, which must fail), and `signoff run --early` on the placed database.

From a clean checkout on 15 cores the CI run took 31 minutes at commit afead2e (the aim is 20): about 8 for the function checks, most of the rest in timing-driven global placement. It reproduced place-3 exactly.

## Flow and sign-off

`make final` runs the flow from synthesis through placement, scan, clock tree, global and detailed routing to the filled database, and every stage is redone when the content of its inputs changes. `make gds` streams the layout and `make views` writes the hand-off views (netlist, LEF, and Liberty and SPEF for SS, TT and FF, with the SDC files). Build results go to `build/`.

`make signoff` rebuilds the block to GDS and runs `signoff run signoff/norris_dpda.toml`, which covers both modes (func and shift) at the SS, TT and FF corners. It then runs the project's own checks for what the command does not judge:

| Check | Target | Key in signoff/pending | Bad case that must fail |
|---|---|---|---|
| scan shift through all 16 chains on the final netlist (Icarus) | `check-scan` | scan_shift | `check-scan-bad`: a cut and a swapped chain |
| no control output unknown after the resets (four-state Icarus on the RTL) | `check-xprop` | xprop | `check-xprop-bad`: one reset removed |
| utilization, SLVT share (at most 32% of cells), spare cells (3% of cell area, 40 um) | `check-cells` | cells | `check-cells-bad` |
| clk_core and clk_cfg insertion at SS (350 ps) and skew at SS and FF (80 ps) over every sink | `check-clock` | clock_tree | `check-clock-bad` |

A failing own check is open while its key stands in signoff/pending, as the command treats its own items. The SDC sets no slew limit on clock paths, so there is no own clock-slew check. The design is one flat level, so no flat timing across levels is needed.

## Open items

Open items stand in signoff/pending with their figures. Mutants catch 24 or 25 of 30 in the full draw against 26 required (one equivalence proof sometimes times out on a loaded machine); each survivor is listed there with the reason that the ports cannot show it.
