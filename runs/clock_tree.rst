Clock tree
==========

Run cts-1 builds the designed tree of the plan on the place-3 database with ``make cts`` (NUM_CORES=4, 8 minutes) and measures it with ``make check-clock``. Figures rest on placement parasitics with clock wires estimated on M5, and every figure that touches an SRAM rests on its typical-only Liberty, so all of them are estimates.

Tree builder alone
------------------

We first ran the tree builder with its stock settings on place-3, with the SRAM clock pins moved to the register tree and the M5 wire estimate, as a trial outside the flow. It missed both limits by far::

    clock       sinks  earliest      mean    latest      skew
    clk_core     8935     386.7     418.6     505.2     118.5
    clk_cfg       496     948.0     969.0     986.6      38.6

The tree builder put a chain of 23 BUFx16f delay buffers ahead of the divider gate and six more below it, since it could not time the clk_cfg registers (CTS-0179, no paths found, on every one of them). The clock port's BUFx2 driver also spent 57 ps on the 14 fF of the stock root. We did not repair timing on this tree.

Designed tree
-------------

The first designed trunk (BUFx12f every 60 um, gates at their region's tap) reached the hub in 176 ps and put the latest group near 560 ps. Four changes brought it to cts-1:

- BUFx16f every 80 um, a BUFx24 hub, and a root beside the pin (9 to 13 ps in the port's driver).
- Clock gates moved to their registers' mean point, sized to ICGx4 and hung on the nearest trunk or branch buffer. The divider now leaves the trunk 21 um from its own place, about 70 ps earlier than through a tap.
- The register-bank gates behind the divider matched to the divider's own tap first (spread 16 ps).
- Matching to a fixed target with a larger first step. With one step of 15 ps the rounds chased their own overshoot up to 610 ps. The tree builder's dummy loads had been counted as sinks, which made one group read 305 to 527 ps.

``make check-clock`` on cts-1::

    CLOCK TREE cts.odb, corner slow, placement parasitics
    both         9431     369.0     400.8     440.6      71.6
    largest clock-pin slew 182.4 ps at channel1_a[71]_reg/CLK
    PASS skew 71.6 ps at slow corner (limit 80 ps)
    FAIL insertion 440.6 ps at u_store.gen_channel[0].u_channel.u_ram_hi.u_macro/clk, over 350 ps
    CLOCK TREE cts.odb, corner fast, placement parasitics
    both         9431     236.9     253.0     300.2      63.3
    PASS skew 63.3 ps at fast corner (limit 80 ps)

=========================  ====================  ==============
Figure                     Tree builder alone    cts-1
=========================  ====================  ==============
clk_core sinks, SS         386.7 to 505.2 ps     369.0 to 440.6
clk_cfg sinks, SS          948.0 to 986.6 ps     398.0 to 422.2
skew, SS                   599.8 ps              71.6 ps
skew, FF                   not measured          63.3 ps
delay buffers              47                    126
=========================  ====================  ==============

Four trials on the tree did not help and were dropped: ``repair_clock_nets`` at 40 um (83 buffers in 44 nets, every group 100 to 170 ps later), other leaf clusters (at 30 sinks and 80 um the west tap spread over 140 ps, at 30 um over 91 ps), a buffer beside each register with a clock-pin slew over 60 ps (18 registers, which arrived up to 39 ps later and spread one gate's group over 96 ps), and a copy of each gate for every 90 um square holding at least 48 of its registers (9 copies). The copies cut the registers over 60 ps of slew from 242 to 95, but their wires from the trunk slowed the taps, and insertion rose to 450.2 ps and skew to 75.2 ps. With 60 um squares (21 copies) the taps were 30 to 40 ps later than in cts-1.

Timing after repair
-------------------

Hold repair found 3,156 endpoints, the worst -111.6 ps on scan hops between regions, and inserted 5,325 hold buffers (1.6% of area). The stage ends at 84,089 cells and 10,296 um2. Each corner was timed in a session of its own, with the committed func constraints and the libraries and wire estimate of ``make check-clock``, by a scratch script that is not kept:

=====================  ==========  ========
Check                  WNS ps      TNS ps
=====================  ==========  ========
setup, SS              -45.4       -226.3
setup, SS, clk_core    -3.4
hold, SS               +3.9        0
hold, FF               +2.3        0
setup, FF              +158.9      0
=====================  ==========  ========

The setup misses are six scan inputs into clk_smp capture registers (scan_in[15] to ``u_capture.ref_ram0.write_data[11]_reg/SI`` and others). Their input delay of 470 ps counts from the mean clk_core register, now 392 ps late, and the clk_core to clk_smp bound of 941 ps ignores the clock latency of registers but not that of a port's reference, so 470 + 392 + 90 ps of port delay exceed it. This is a matter for the constraints, not for repair. In clk_core itself the worst path is -3.4 ps (``u_gram.add_sum_real[2]_reg/D``).

Designed leaves (cts-2)
-----------------------

On cts-1 the latest path reached the hub after 175 ps and then passed a branch buffer, two matching buffers, the tap buffer and four levels of the tree builder, which alone took 139 ps. The tree builder's leaf clusters also reached registers up to 160 um apart, and one such wire gave the 182 ps of clock-pin slew::

    ^ clkbuf_4_0__f_u_store.gen_channel[1].u_channel.operand_clk/Y (BUFx12f)   25.0  374.0
    ^ channel1_a[71]_reg/CLK (SDFHx1), slew 182.4                              59.9  433.9

Run cts-2 builds the leaves itself and changes the distribution above them:

- Leaf clusters of at most 24 sinks within 24 um, each with a leaf buffer or a copy of its registers' clock gate (375 copies of 8 gates), and branch levels of equal depth above them. The distribution above the leaves then carries no gate.
- Taps on a grid of 60 um squares at the mean point of their sinks, in place of six regions. The west tap of cts-1 spread its sinks over 170 um and its arrivals over 63 ps.
- The register-bank gates behind the divider moved to their registers. The staging gates had stood 130 um from them, near their enables, and put clk_cfg at 490 to 510 ps in the first trial.
- A point inside an SRAM's halo leaves it across the nearest side. Moved north past the whole SRAM, one leaf buffer had cost 85 ps.
- SLVT BUFx24, BUFx16f and ICGx8DC for the clock cells (765 cells, 0.9%), and the trunk nets estimated on M6 and M7 at double width.

Trials of the tree alone, before timing repair, on the place-3 database at SS (the slew of the second trial, 3,087 ps, came from the clock gates on clk_smp, which had lost their trees in it):

=========================================================  ===========  ========  ==========
Trial                                                      insertion    skew      slew, max
=========================================================  ===========  ========  ==========
own leaves under the cts-1 taps and gates                  533.3 ps     75.7 ps   198 ps
gates copied at their clusters, bank gates moved           375.9 ps     77.0 ps
taps on the 60 um grid, BUFx24 and ICGx8DC                 395.6 ps     53.0 ps   54 ps
nearest side out of an SRAM                                376.1 ps     40.4 ps   51 ps
SLVT clock cells, trunk at double width                    312.0 ps     45.0 ps   48 ps
=========================================================  ===========  ========  ==========

cts-2 then ran in full on the placement rebuilt with the new scan order in 11 minutes on four threads. A first full run with a hold margin of 5 ps met every clock limit, but timing at FF alone still missed hold on 19 endpoints by up to 4.8 ps, most of them input ports into clk_cfg, while the repair's own session saw none. A margin of 15 ps fixed them. ``make check-clock`` on cts-2::

    CLOCK TREE cts.odb, corner slow, placement parasitics
    both         9442     266.2     291.0     319.6      53.4
    PASS insertion 319.6 ps (limit 350 ps)
    PASS skew 53.4 ps at slow corner (limit 80 ps)
    CLOCK TREE cts.odb, corner typical, placement parasitics
    largest clock-pin slew 39.6 ps at u_store.gen_channel[0].u_channel.merge_sample[0]_reg/CLK, 0 pins over 60 ps
    PASS slew 39.6 ps at typical corner (limit 60 ps)

=========================  ===================  ===================
Figure                     cts-1                cts-2
=========================  ===================  ===================
latest sink, SS            440.6 ps             319.6 ps
skew, SS / FF / TT         71.6 / 63.3 ps / -   53.4 / 45.2 / 47.8
clock-pin slew, SS / TT    182 ps / -           46.5 / 39.6 ps
setup WNS, SS              -45.4 ps             -1.1 ps
hold WNS, SS / FF          +3.9 / +2.3 ps       +19.3 / +5.8 ps
cells                      84,089               85,131
cell area                  10,296 um2           10,546 um2
hold buffers               5,325                7,784
=========================  ===================  ===================

The timing figures come from one session a corner, like those of cts-1. The setup miss of cts-2 is one endpoint in a lane's accumulator (``gen_lane[0].u_lane.accumulator_imag[35]_reg/D``). The scan_in misses of cts-1 are gone with the new scan order, so the two columns differ in placement as well as in the tree. The higher hold margin costs about 2,500 more hold buffers than cts-1.

Not met or not checked
----------------------

- Every figure rests on placement parasitics. The trunk nets are estimated on M6 and M7, but the flow sets one layer range for all clock nets, so nothing yet makes the router put them there.
- The 375 copied clock gates were not run through the equivalence check.
- cts-2 ran with the SLVT views read by the clock stage alone. Every stage reads them since, so that routing and repair can time the tree.
- Neither the routed tree nor the shift mode was measured. The check's failure on an unreadable arrival or slew was not seen, since no input gives one. Its failures on a missing clock, on a database without a tree and on clock-pin slew at the typical corner were seen (``make check-clock-bad``).
