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

Not met or not checked
----------------------

- Insertion is 440.6 ps against the specification's 350 ps. The plan's open items give the next steps.
- Clock-pin slew reaches 182 ps at SS on registers that a leaf buffer reaches over a long wire. Sign-off allows 60 ps at the typical corner, so this will fail there.
- The trunk is not yet routed on M6 and M7. Its non-default rule is set, and the figures assume M5.
- Neither the routed tree nor the shift mode was measured. The check's failure on an unreadable arrival was not seen, since no input gives one. Its failures on a missing clock and on a database without a tree were seen (``make check-clock-bad``).
