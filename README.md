# Norris-DPDA

Norris-DPDA is a digital predistortion coefficient learner for four transmit chains of an 8T8R radio. It captures 1,024 reference and 512 half-rate observation samples, forms sixteen memory-polynomial terms, filters each through a programmable 23-tap half-band decimator and sums the 136 Gram products and 16 cross-correlations of the least-squares fit in a 64-bit store over up to 32 captures. Firmware reads the sums over AXI4-Lite and solves for the coefficients. Revision A (`norris_dpda`) is one flat level in ASAP7 at 1.0625 GHz at SS (0.63 V, 100 C) with 11 SRAM macros.

Revision B (`norris_dpda_revb`) is a metal-only respin on revision A's frozen database. Its lanes skip the samples where the filter runs off a capture's ends (change 1), and STATUS.OVERFLOW flags a store overflow (change 2). The flag (`norris_dpda_flag`) is change 2 alone, a fallback without own checks or views. The 1.2 GHz grade (`norris_dpda_1200`, clk_core 833.333 ps, revision A's slot) and the compact derivative (`norris_dpda_compact`, revision A's clocks in a die 22.68 um shorter) are full-mask layouts of revision B's function. Every level keeps the top module `norris_dpda`.

![Routed layout, run route-4](runs/routed.png)

Revision A as routed in route-4 and rebuilt by full-2 to full-7, with capture register files in the west band, the basis store channels along the south edge and the Gram store at the east edge.

## Targets

Revision A's figures are from full-3 (commit 54676ce), which full-4 to full-7 repeated to the last digit. The respin keeps them. full-7 and grade-4 (commit bb428bc) time scan shift with every register clocked (the record Scan-shift timing).

| Target | Revision A and respin | 1.2 GHz grade | Compact derivative |
|---|---|---|---|
| Capture, at most 43,000 cycles | 42,571 (full-3) | 42,571, 35,476 ns of 35,834 (grade-3) | 42,571 (compact-4) |
| clk_core period, setup slack at SS | 941.176 ps, +26.4 ps (full-3) | 833.333 ps, +15.5 ps (grade-3) | 941.176 ps, +35.8 ps (compact-4) |
| Hold, worst corner | +0.7 ps at FF, func and shift (full-7) | +4.7 ps at FF, func and shift (grade-4) | -1.3 ps at FF, a miss (compact-4, shift as before bb428bc) |
| Insertion at most 350 ps, skew at most 80 ps | 310.3 ps, 48.0 ps at SS (full-3) | 301.4 ps, 52.0 ps at SS (grade-3) | 324.5 ps, 64.8 ps at SS (compact-4) |
| Clock-pin slew, at most 60 ps at TT | 29.3 ps (full-3) | 35.4 ps (grade-3) | 28.1 ps (compact-4) |
| SLVT, at most 32% of cells | 0.92%, all in the clock tree (full-3) | 3.07% (grade-3) | 1.13% (compact-4) |
| Hold buffers, and those on scan hops | 7,949, 5,324 (hold-spread) | 5,451, 1,403 (grade-3) | 4,717, 1,673 (compact-4) |
| Outline, long side east-west | 1.6:1, 271.296 x 169.560 um, 51.9% at floorplan, 56.4% routed (full-3) | revision A's die, 56.1% routed (grade-3) | 1.847:1, 271.296 x 146.880 um, 60.1% at floorplan, 64.8% routed (compact-4) |
| Layers M1 to M7, overflow, DRC | none above M7, 0 overflow, 0 markers, DRC and LVS pass (full-3) | the same, trunk 98% on M6 and M7 (grade-3) | the same (compact-4) |
| IR drop at most 3% per rail, power | VDD 1.94%, VSS 1.96%, 119.4 mW (full-3) | 2.19%, 2.21%, 134.4 mW (grade-3) | 1.98%, 2.75%, 119.9 mW (compact-4) |
| Spares, at most 3% of cell area, one within 40 um | 0.62%, 33.6 um (full-3) | 0.63%, 33.6 um (grade-3) | 0.52%, 33.3 um (compact-4) |
| Placed cells, about 51,000, at most 102,000 | 84,778, 10,458 um2 (full-3) | 83,028, 10,318 um2 (grade-3) | 81,872, 10,269 um2 (compact-4) |
| Metal-only respin | 17 spare gates and a flop for change 2, 15 more for change 1, equiv 9,701 of 9,701 registers, nothing changed below M1 (full-3 to full-6) | full mask | full mask |

Revision A has 66% more cells than the estimate, which counted gate equivalents, because LANES = 3 is the least that meets the cycle limit (the plan, Sizing). The SRAM views are typical only, so timing and power that rest on them are estimates.

## Releases

- Release 1.4 (the compact derivative) is not made: its clean make compact-4 (commit 3809510) misses hold by 1.3 ps at FF (the record The compact derivative).
- Commit bb428bc changes only the shift constraints and sign-off configurations of releases 1.2.1 and 1.3, whose layouts full-7 and grade-4 rebuilt unchanged and signed off with them; it is no release.
- Release 1.3 (the grade) is commit a2b7e80, run grade-3, and release 1.2.1 (A, the flag and B) commit 3b7cded, run full-6 (the record Release 1.3). Older releases are in the record Release 1.2.

## Open items

- The derivative is not signed off: compact-4 misses hold by 1.3 ps at two data pins of obs_ram0 at FF, lost in the repair stage's last route of every net. A last repair on the final database, rerouting only its own nets, is next.
- The timing models relate the AXI4-Lite, irq and rst_cfg_n arcs to clk_core, so a chip-level run needs a multicycle of 2 on those ports (the integration notes, Hand-off views).
- Hold at FF has 0.7 ps to spare in revision A and 4.7 ps in the grade. The repair stage picks its mean-arrival registers before reading parasitics (4.2 ps off in compact-1) and ignores its own last report.
- The respin, the grade and the derivative sit at the mutants bar of 26 of 30; each survivor changes no output (the record Norris-DPDA surviving mutants).
- Two respin sign-off runs side by side need more than the machine's 47 GB (full-4), as do two sign-off runs beside an ECO route and a third timing run (full-7).
- The derivative's configuration has the new shift constraint, but no run has used it.
- Bench draws inside forked branches follow +seed and the clock periods; `test=reset_random`'s transfers were not counted by kind.
- Revision A's trunk is routed 86% on M4 and M5 (route-4) against an M6 and M7 estimate; the grade and the derivative route it from M6.
- The grade's restitch partly undoes its tree stage's hold repair (3,418 buffers removed, 1,746 added); the derivative orders chains before it.
- The derivative's VSS drop peaks at the top capture pair, north of the last VSS bump row (2.75%, compact-4).
- Revision A's tree stage would stop on a name clash if its divider tap's tree needed a branch level, as the derivative's does (compact-1).
- flow/picture.py fails through SystemExit, which KLayout ends with status 0, so a missing layer would pass unseen.
- The rtl check compares 16 points (lane multiplier rows) on 20,000 random cycles, not by proof. equiv passes in full.
- After a failed respin report step the next call routes from the start, though the routed database is kept.
- CI took 23.0 minutes at commit 4cf579e beside two flows (ci-3), over its aim of 20.

## Tools

The project needs `signoff`, Yosys with its slang reader, OpenROAD, OpenSTA, Verilator, Icarus Verilog, KLayout, Python 3, GNU make and flock, with the ASAP7 platform of OpenROAD-flow-scripts under `$FLOW_HOME`. Only SIGNOFF PASS from `signoff` counts as signed off. runs/signoff.csv is committed as `signoff run --record` wrote it (full-7, and grade-4 for the grade; the derivative has no row yet).

## Test

    bash .ci/run

It installs what it needs and runs `make ci`. One stream runs `signoff run --only lock,design,bench,coverage,mutants` on the RTL, then the lock, design and bench checks of the grade and of the derivative, `signoff run --early` on their synthesized netlists, the four-state reset check and the bad cases, the derivative's floorplan check among them. The other places revision A for the floorplan check and `signoff run --early`.

## Build and sign-off

`make final` runs the flow from synthesis to fill with the repair stage and redoes a stage when its inputs change (the plan, Routing and repair). `make gds` streams the layout, and `make views` writes the hand-off views, which `make check-views` reads back.

`make signoff` rebuilds both revisions and runs `signoff` on A, the flag and B one at a time beside the ECO routes, views, own checks and XORs. The respin patches a copy of rtl/ with eco/ and rewires spares (flow/eco_flag.tcl, flow/eco_skip.tcl). `make check-xor` compares the respin GDS with A's below M1, but the kit has no SRAM layouts, so the macros' insides are not compared. `SIGNOFF_ARGS=--record` writes runs/signoff.csv.

`make signoff-1200` and `make signoff-compact` build the grade and the derivative to GDS in their own build folders and run `signoff` at 11 cores beside the views, own checks with `check-floorplan`, and read-back. Their settings are read only with `GRADE=1200` or `DERIVATIVE=compact`, so `make grade-<stage>` or `make compact-<stage>` runs one stage, and A's stages keep their released settings. `make stage-keys` compares every stage key with the stamps of an existing build.

The own checks (`check-scan`, `check-xprop`, `check-cells`, `check-clock`) each have a bad case that must fail. A failing one stays open while its key stands in signoff/pending. `make bench-seeds` runs every bench run of A, the flag and B at seeds 1 to 8 at both periods, and `bench-seeds-bad` must fail.

## Documents

doc/ holds the plan (the specification), the interface, the integration notes and the design review, and runs/ holds the runs table and the records.
