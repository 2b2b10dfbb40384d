Closure
=======

These runs take the routed Norris-DPDA from the misses of route-2 and full-1 towards sign-off. Each class of miss was fixed at its cause in the committed flow or, for one setup class, in the RTL.

eco-1: repair on route-2's routed database
-----------------------------------------

eco-1 tried the new repair stage (make eco, flow/eco.tcl) on the routed database of route-2 (commit d0ec0ad), with the SPEF that sign-off had extracted from it. The stage's own timing of that database equalled sign-off's, so the stage sees what sign-off will judge::

    before   setup WNS -55.3 ps   TNS -346.6 ps   hold -13.4 ps (scan_en free)   556 slew pins

The functional pass then repaired 38 slew violations with 45 buffers, all 10 setup endpoints by resizing 8 cells (WNS +6.0 ps), and 320 hold endpoints with 325 buffers, most of them scan hops that sign-off's func mode also times. A shift pass on the result found 77 hold endpoints, including the crossing of the sampling reset into its clk_core synchronizer, and added 130 buffers.

Detailed routing of the 361 touched nets, with every other wire kept, stopped in its third iteration after 46 minutes::

    [ERROR DRT-1231] Pin u_halfband.line\[0\]\[322\]_reg/SI does not have access point

A second trial, which also rerouted the nets of every cell abutting a changed one, stopped the same way on ``clock_2_2_gate0_3/GCLK``. With wires kept, the router analyses pin access only for the nets that it has to route (4,111 pins in the first trial), and stops when it comes to rip up an untouched net beside them. The stage now routes every net again from its global route, which costs about as much as one routing iteration over the whole die more.

route-3: the closure flow
-------------------------

route-3 ran the whole flow in the work tree at commit bd5fcce, with the RTL of commit 3079c46 (the store's control copies) and the eco stage as now committed. Stage figures, from the flow's own reports (SS, func, layout constraints)::

    stage                 cells    area um2   WNS ps    TNS ps    hold ps
    synthesis             75,585   8,624
    detailed placement    75,876   9,441      -63.4     -331.7              ideal clocks
    clock tree            85,461   10,505      -0.3       -0.7    -1.6     placement parasitics
    global route          85,461   10,505     -44.3   -1,712.7             before repair
      repair round 1                           -7.0                +4.3
      repair round 2      85,602   10,517       0.0        0.0    +5.1
    detailed route        85,602   10,517     +28.5        0.0    +1.4     extracted

- The die is the fixed outline, 271.296 x 169.560 um, and the floorplan is 51.9% full (8,624 um2 of cells and 14,262 um2 of SRAMs).
- Scan: 16 chains of 605 to 606 flops, 9 lockup latches, and 32 scan port buffers.
- The tree copied 358 clock gates, and repair after it buffered their scan enables (9 slew violations, 43 buffers).
- Global routing had no overflow (18.4% of resources). The second repair round took the slack from -7.0 to 0.0 ps.
- Detailed routing took 42 minutes on eight threads and ended with no marker after four iterations (16,702, 1,952, 955, 15, 0). The trunk's rule at the default width routed clean.
- The eco stage's functional pass found setup met (+28.5 ps), 20 slew pins and two hold endpoints under the 5 ps margin, and added 7 cells. Its shift pass found 116 hold endpoints, the worst -115.9 ps at ``shadow_coefficients[55]_reg/SI``, and added 227 hold buffers.

The first shift pass ran with the shift mode's own constraints (scan_en at 1) and both corners. It found 116 hold endpoints, the worst -115.9 ps at ``shadow_coefficients[55]_reg/SI`` (launched from clk_cfg), and added 227 buffers. The fill stage's report then read -183.6 ps of setup in func mode, on a path that those buffers had lengthened::

    Startpoint: start_toggle_reg (rising edge-triggered flip-flop clocked by clk_cfg)
    Endpoint: shadow_accumulate_reg (rising edge-triggered flip-flop clocked by clk_core)
      33.01  430.09 v hold17339/Y (BUFx2_ASAP7_75t_R)
      ... ten hold buffers ...
    -183.59   slack (VIOLATED)

In that session clk_cfg started at the divider gate with no latency (``0.0 ^ u_cfg_clock_gate.u_cell/GCLK``), about 170 ps before its registers' true clock. OpenSTA passes no rising edge through a clock gate whose SE is held at 1, so under the case analysis the generated clock lost its master's path, and the registers behind the copied gates lost their clock altogether. With scan_en left free (flow/constraints/flow_shift.sdc) the gate reads 130.4 ps at FF and both paths meet hold. The pass also loads the fast corner alone now. On route-3's database it then found 9 endpoints, the worst -51.4 ps at ``u_capture.u_complete_sync.stage1_reg/D`` (the capture's completion from clk_smp into its clk_core synchronizer), and added 29 buffers. No scan chain ends on that first stage: the stitch keeps each first stage just ahead of its second.

route-3 sign-off
~~~~~~~~~~~~~~~~

``make signoff`` on route-3's final database (with the first shift pass) ended::

    SIGNOFF FAIL norris_dpda (not signed off): 22 passed; failed: routing, ir, drc, slack, clocks, electrical;
    open: record; not applicable: frozen, antenna, rebuilt, levels, faults

routing, ir, drc and electrical failed only on their pending rows, which the fixes had emptied: no router marker, open or short, no deck marker on the judged windows, VDD 1.94% and VSS 1.95% of IR drop at 119.5 mW, no slew miss and every scan port buffered. gatesim (22 runs), power, equiv, rtl, lvs, crossings, mutants and goals passed. The misses:

- slack. Setup -161.1 ps at SS (171 endpoints), the shift pass's damage above. Hold -23.6 ps at FF in both modes at four write-data pins of ``u_capture.ref_ram0``: the rerouted clock wire to the register file's ``wclk`` carries 62.7 ps and a 141 ps slew. Output hold -11.7 ps at FF in shift mode at scan_out[5], launched from a clk_smp capture flop.
- clocks. Clock-pin slew 79.2 ps at TT at three lockup latches (``scan_lockup_3/CLK``), which sit beside the last clk_smp flop of their chain, away from the clk_smp leaf clusters.
- record. No row in runs/signoff.csv.

Own checks on the same database, with the SPEF that sign-off extracted: check-scan and check-cells pass (0.89% SLVT, 0.62% spares, 56.6% of the core), check-clock fails on insertion, 366.0 ps at SS at ``u_store.gen_channel[0].u_channel.u_ram_hi.u_macro/clk`` against 350, and on the lockup latches' slew; skew is 51.7 ps at SS, 47.5 ps at FF and 44.0 ps at TT. The trunk's rule lost its double width in this flow, which put more resistance on the trunk than cts-2's estimate of 319.6 ps assumed.

route-3b: the corrected shift repair
------------------------------------

route-3b repeats route-3's repair stage from its functional pass, with the shift pass of commit 9d76a90 (scan_en free, the fast corner alone), and then fill, on route-3's routed database. The shift pass found 9 hold endpoints and added 29 buffers, and the final detailed route again ended with no marker (37.8 minutes, 16,809 violations in the first iteration). Sign-off's parasitics, corners, slack, clocks and electrical checks ran on it, and the project's scan, cells and clock checks:

==============================  ====================  ====================
Figure                          route-3               route-3b
==============================  ====================  ====================
setup, func, SS                 -161.1 ps, 171 ends   +25.1 ps
hold, func and shift, FF        -23.6 ps, 4 ends      -23.3 ps, 10 ends
hold, SS and TT                 met                   +9.4 and +3.1 ps
output hold, shift, FF          -11.7 ps              +18.7 ps
slew and capacitance            met                   met
clock-pin slew, TT              79.2 ps               76.6 ps
insertion, SS                   366.0 ps              366.6 ps
skew, SS / FF / TT              51.7 / 47.5 / 44.0    52.4 / 47.7 / 44.2
cells (placed, without fill)    85,836                85,638
==============================  ====================  ====================

The hold misses sit at write-data pins of ``u_capture.ref_ram0``, whose 50 ps hold requirement meets a write clock that arrives over a long leaf wire. The repair stage timed them met on route-3's wires (hold +1.4 ps before repair), and its final route of every net lengthened that wire. Its own report after the route reads -23.3 ps at FF in shift mode as well, so the next step is a hold repair on the extraction after that route, or a route that keeps the clock nets' wires.

Not run on route-3b: the command's other checks (drc, lvs, ir, power, gatesim and the rest); they ran on route-3, whose placement and clock tree route-3b shares.
