Norris-DPDA plan
================

Norris-DPDA learns digital predistortion coefficients for four transmit chains of an 8T8R radio. It captures a reference stream and a half-rate, band-limited observation stream, forms sixteen memory-polynomial basis terms, passes each term through the same half-band decimator that the observation receiver applies, and accumulates the 136 Gram products and 16 cross-correlations that firmware needs for its least-squares solve. The block is one flat level, ``norris_dpda``, in ASAP7 at 1.0625 GHz at the SS corner (0.63 V, 100 C).

We keep one level because the lanes share a 512-bit store read and one clock insertion budget. Partitions would put that bus across block edges and split the 350 ps insertion budget between two trees.

What is seen at the ports and registers, including the exact arithmetic, is in the Norris-DPDA interface document. This document covers how the block is built.

Units and data flow
-------------------

Data moves west to east: capture, basis generator, half-band filter, basis store, lanes, Gram store. The register file sits at the north edge.

==================  ===================  ==================================================================  ==============
Unit                Module               Job                                                                 Clock
==================  ===================  ==================================================================  ==============
capture             ``dpda_capture``     writes 1,024 reference and 512 observation samples, two a word      clk_smp, clk_core
basis generator     ``dpda_basis``       one complex term sample a cycle, term-major                         clk_core
half-band filter    ``dpda_halfband``    23 taps, decimates by two, one output every other cycle             clk_core
basis store port    ``dpda_store``       read-modify-write in the build, one 512-bit word a cycle in sweeps  clk_core
lanes               ``dpda_lane``        conj(a)*b and a 48-bit complex accumulate, LANES copies             clk_core
Gram store          ``dpda_gram``        sweep sequencer, 64-bit adds into the Gram store, results port      clk_core
registers           ``dpda_regs``        AXI4-Lite slave, term table, coefficients, status, interrupt        clk_cfg
==================  ===================  ==================================================================  ==============

SRAMs, clock gates and synchronizers sit behind wrappers (``dpda_capture_ram``, ``dpda_store_ram``, ``dpda_gram_ram``, ``dpda_clock_gate``, ``dpda_sync``). The top is ``norris_dpda`` with parameter ``LANES`` (default 3).

Processing a capture
--------------------

A START copies the term table, the coefficients and ACCUMULATE into clk_core shadow registers and arms the capture unit. The capture begins on the first clk_smp edge with both streams valid and ends when both counts are reached. The completion crosses into clk_core, and processing runs in two phases.

Build. For term k from 0 to 15 the generator streams reference samples 0 to 1023, one a cycle. A window of the last eight samples and their envelopes supplies the lags, and samples before 0 read as zero by comparing the sample index with the lag. Orders 3, 5 and 7 are the first, second and third power of the envelope. The filter takes the term stream and produces output j, centred on term sample 2j, every other cycle. Taps that reach past either end of the capture are masked by the sample index rather than flushed, so passes run back to back and the filter latency is paid once a capture.

Store update. Output j of term k goes to 32-bit slot k of word j. The store has no write mask, so the port reads word j while the filter works and writes the merged half-word back on the other cycle parity. Reads and writes alternate, so the single-port SRAMs are busy every cycle without conflict. The channels' read and merge registers run in the build as well as in the sweeps, because the merge needs the word read in the same pass.

Sweeps. Each sweep reads words 0 to 511, one a cycle, and each lane accumulates one product over the 512 samples. Lane i of sweep s computes entry LANES*s + i. Sweep s+1 starts on the cycle after the last read of sweep s. At the end of a sweep each lane's sum moves to a holding register and is added into the Gram store while the next sweep runs. The accumulator restarts on sample 0 and hands off after sample 511 by the sample index alone. The accumulate enable only masks the addend, so that the respin can skip samples at either end without breaking a sweep.

The 17th operand is the observation sample y[j]. It is read from the observation capture RAMs beside word j and delayed to meet the selected terms at each lane's operand register.

Store control copies
~~~~~~~~~~~~~~~~~~~~

Each channel's merge and operand multiplexers take their controls from registers of their own. In the frozen RTL one register drove each control bit for both channels: merge_term[3][3] the 512 half-selects of the two merges, and each bit of select_a_stage[3] and select_b_stage[3] the operand selectors of both channels. The channels' macros stand 87 um apart, so each of these bits crossed the store row through a buffer tree. They gave the worst setup paths of the routed runs (func, SS):

- route-2: -55.3 ps at 21 endpoints. The worst path runs from the merge-half register in channel 0 to merge_word[42] in channel 1, and the select registers miss by up to 37.6 ps at channel 1's operand registers.
- full-1: -66.8 ps at 83 endpoints, on the same paths.

The copies are loaded from the stage before, so each holds the value of the register that it replaces in every cycle, and the store's latency is unchanged. merge_term[3] still drives the macro enables and build_done. The third select stage is gone, since the copies take its place.

==================  ===================  ==================  ==========================================
Copy                Loaded from          Copies in channel   Load of each copy
==================  ===================  ==================  ==========================================
merge_hi_copy       merge_term[2][3]     4 (64-bit slices)   64 multiplexers of the old half-word
merge_slot_copy     merge_term[2][2:0]   1                   8 slot decoders of 32 multiplexers each
select_a_copy       select_a_stage[2]    4 (bytes)           up to 64 multiplexers (select bit 0)
select_b_copy       select_b_stage[2]    4 (bytes)           up to 64 multiplexers (select bit 0)
==================  ===================  ==================  ==========================================

merge_slot is copied once a channel because the flat netlist had merged the two channels' slot decoders, so that each decoded slot drove 64 words in both channels. Its worst path had 24 ps of slack in route-2. operand_enable is not copied. It drives the two operand clock gates and their leaf copies, and its worst path had 448 ps of slack in route-2.

Yosys merges flops with equal inputs (opt_merge) and equal bits of one register (wreduce), and a keep attribute on a net stops neither. Each slice's copies are therefore written in an always_ff of their own with a keep attribute, which the SystemVerilog reader places on the flops, so that copies of one bit never sit in one register. Synthesis still folds the stage-3 merge register into one of the copies, which then also drives the macro enables and build_done. These paths had at least 224 ps of slack in route-2.

Every copy of a bit and merge_term[3]'s bit load the same bit of merge_term[2] at every clk_core edge, and none has a reset, so from the first edge on they hold equal values. Which copy synthesis keeps for merge_term[3] depends on the order of the netlist: revision A's netlist reads merge_hi_copy[3] of channel 1 for bit 3, merge_slot_copy[2] of channel 0 for bit 2 and merge_slot_copy[1:0] of channel 1 for bits 1 and 0, and a resynthesis of the patched RTL took other copies. The respin's RTL therefore reads those same copies in place of merge_term[3] (the first respin patch, eco/copies.patch), so that its netlist and revision A's layout read the same registers and the equivalence pairs them by name. Before the first edge the copies can differ, as merge_term[3] itself is unknown then; build_done and the macro enables are reset or qualified by merge_valid[3], which has a reset.

The copies add 206 flops and take 24 select flops away (synthesis of this RTL: 75,640 cells against 75,316). Their effect on timing is recorded with the first routed run that contains them.

Cycle budget
~~~~~~~~~~~~

============  =======  =======  =======
Phase         LANES=2  LANES=3  LANES=4
============  =======  =======  =======
build         16,384   16,384   16,384
sweeps        76       51       38
sweep cycles  38,912   26,112   19,456
total         55,296   42,496   35,840
============  =======  =======  =======

The limit is 43,000 cycles, so two lanes miss it, and LANES may only be 3 or 4. At three lanes 504 cycles remain for the crossing of the capture's completion, the pipeline fill of the generator, filter and store, and the last sweep's Gram adds.

Memories
--------

===========  ======================  =====  =================================================================
Use          Macro                   Count  Organisation
===========  ======================  =====  =================================================================
capture      fakeregfile_128x64      6      write clock clk_smp, read clock clk_core; 4 reference, 2 observation, two samples a word
basis store  fakeram7_256x256        4      bank = word bit 8; lo macro holds slots 0 to 7, hi macro slots 8 to 15
Gram store   fakeram_256x128         1      entry p (0 to 151): 64-bit real, 64-bit imaginary
===========  ======================  =====  =================================================================

The macros take 14,262 um2. Their Liberty is typical-only (25 C, 0.7 V), so every timing figure that rests on it is an estimate, and sign-off applies a 10% derate. The read clock-to-output is 218 ps before derate, so every SRAM output is registered inside its channel before any logic. The kit ships no usable simulation model for the register file, so we write our own models of all three macros with the LEF's pin names. They write plainly (not the kit model's OR of old and new data) and read the old word during a write.

Clocks, resets and modes
------------------------

=========  ===========  =============================================================
Clock      Period       Source
=========  ===========  =============================================================
clk_core   941.176 ps   port at the northwest corner
clk_cfg    1882.352 ps  clk_core divided by two by a clock gate on the clk_core tree
clk_smp    2034.505 ps  port on the west edge, asynchronous to both
=========  ===========  =============================================================

The divider is a register on cfg_phase feeding the enable of an ICG cell. cfg_phase is high in the clk_core cycle that begins at a rising edge of the chip's clk_cfg. The register takes it at the next edge and the ICG's latch passes the edge after that, which is again a rising edge of the chip's clk_cfg. A cfg_phase that is high in the cycle before the rising edge would instead put the block's clk_cfg one clk_core cycle late, in antiphase to the chip's AXI master. The testbench checks the phase at the ports.

clk_cfg is a gated branch of the clk_core tree, so paths between clk_cfg and clk_core are timed as synchronous. The shadow copy at START reads the register file's outputs on such paths. The START, done and RESULT handshakes between the two are toggles, and each side reloads its copy of the other's toggle while either side is in reset, so that a reset never makes a false event.

Resets are synchronized by two flip-flops in their own domain and act synchronously, because no ASAP7 scan flop has an asynchronous reset. The register file sees the synchronized core reset and the sampling reset synchronized into clk_core, and refuses START and RESULT accesses while the logic behind them is in reset. The minimum low times in the interface document follow from the synchronizers:

- rst_core_n: two clk_core stages, one cycle to clear the core, and the clk_smp side's two-stage view of the core reset (three clk_smp cycles, 6.1 ns or 6.5 clk_core cycles). 16 clk_core cycles (15.1 ns) cover this with margin.
- rst_cfg_n: two clk_cfg stages and one cycle to clear the register file. 8 clk_cfg cycles.
- rst_smp_n: two clk_smp stages, one cycle to clear the capture writer, and the clk_core side's two-stage view (under 2 ns). 8 clk_smp cycles.

Modes are ``func`` and ``shift``. In ``shift`` (scan shift at 200 MHz on clk_core and clk_smp) every clock gate's test enable follows scan_en, so clk_cfg equals clk_core.

Sizing
------

The first full synthesis at LANES = 3 gave 88,230 cells and 10,565 um2 of standard cells, against the estimate of 51,000 cells and 7,100 to 9,200 um2. With the multipliers' carry-save trees mapped to the kit's full and half adders it gave 75,316 cells and 8,560 um2, with 9,476 flip-flops and 36 clock gates. A fourth lane adds about 14,200 cells, so LANES stays at 3, the nearest setting to the planned size that meets the cycle limit. The closing run (route-4) placed 84,778 cells, 10,458 um2 after routing: 71,149 from synthesis after repair, 7,949 hold buffers, 4,326 repair and port buffers, 786 clock tree cells and 527 spare cells. The planned size of about 51,000 cells is therefore corrected to about 85,000 at LANES = 3. The runs table gives the figures of each run.

Floorplan
---------

The outline was fixed at RTL freeze, from that netlist's cell area and the SRAM area (14,262 um2) at 52% utilization and 1.6:1, and is now a goal of the specification (45,990 to 46,010 um2):

- (8,560 + 14,262) / 0.52 = 43,888 um2 of core. Rounded to the row and track grids with a 2.16 um margin for the pins, the die is 271.296 x 169.560 um (1.600) and the core 266.976 x 165.240 um, 51.7% full at the floorplan and 53.3% after the scan swap.
- Every SRAM keeps a halo of 1.08 um, under a hard placement blockage.

=========================  ====================================================================================
Region                     Size and place
=========================  ====================================================================================
west band                  45.036 um wide. Three facing pairs of capture register files (MY at the west edge, R0 at
                           x 36.676 um), at y 0, 56.16 and 112.32 um, with 26.2 um of clear row between the two
                           columns
basis store row            flush with the south edge, 84 um tall: bank 0 lo (MY) at x 45.036 um, channel 0, bank 0 hi
                           (R0) at 100.332 um abutting bank 1 lo (MY) at 133.582 um, channel 1, bank 1 hi (R0) at
                           188.892 um. Each channel is 22.05 um wide, 19.9 um clear
Gram store                 R0, flush with the east and south edges at x 250.256 um, pins facing a channel of 28.11 um
                           (25.95 um clear) behind bank 1 hi that holds the Gram adder
logic                      north of the row: generator and filter over its west end, lanes and the sequencer to the
                           east, registers along the north edge
=========================  ====================================================================================

Every clear row beside an SRAM is at least 14 um long, so that it gets a well tap (the shortest are the store channels at 19.9 um). The arrangement leaves about 12 um of width to spare, all of it in the Gram channel.

Pins are on the north and west edges only. The west edge carries the streams and the scan ports at a pitch of 0.432 um (nine M4 tracks), in the gaps between the capture pairs. The north edge carries the clock, phase and reset pins at its west end and then the AXI4-Lite slave and irq at 1.008 um (21 M5 tracks), all in its west half.

Power grid
----------

- Rails on M1 and M2, straps on M5 (0.12 um every 5.4 um) and M6 (0.288 um every 5.4 um), as in the stock grid. The M5 straps cross every SRAM to reach its M4 supply pins.
- M7 straps of 0.544 um every 10.8 um over the core, and every 5.4 um over the store row and the Gram store, which draw 41 mW of the SRAMs' 59 mW.
- A mesh of 1.6 um straps every 10.8 um on M8 and M9, which carry no signals.
- The block is fed at points on M9 that stand for the chip's bumps: each rail has a bump every 50 um, the two rails staggered by half a pitch and the array 8.5 um in from the die's west and south edges, with 18 VDD and 20 VSS bumps and pads of 16 um. Each pad is given as the points where it covers M9 straps of its rail, 108 points for VDD and 120 for VSS. The feed points are generated from the floorplan database (``make power-sources``), and the integration notes give the plan that the chip must match.

Scan and spare cells
--------------------

- Every flip-flop is swapped to its scan twin by our own script after the floorplan, and the chains are stitched by location after global placement: 16 chains of 605 or 606 flip-flops (route-4). Each chain takes its clk_core flip-flops first and its clk_smp flip-flops last, because the scan ports are timed against clk_core: a chain that began on a clk_smp flip-flop made its scan input a crossing that carried the whole clk_core tree latency, and failed by 45 ps in run cts-1. Nine DLLx1 lockup latches, clocked from the clk_core side, sit where a chain passes from clk_core to clk_smp flip-flops (route-4). No chain ends on a synchronizer's first stage.
- Spare clusters stand on a grid of 33.4 x 33.0 um (8 by 5), so that no point of the core is more than 40 um from one along routes (33.6 um at most at placement). Each holds NAND2, NOR2, AND2, OR2, XOR2, XNOR2, AOI22, OAI22, two inverters and a scan flip-flop on clk_core. Three more clusters of 30 gates sit by the lanes' accumulate enables and one of 12 gates and a flip-flop by the Gram adder. Together they take 0.7% of the cell area.

Clock tree
----------

clk_core enters at the northwest corner, and the farthest registers, in channel 1 and the Gram channel, lie about 360 um from the pin along routes. The specification caps insertion at 350 ps and skew at 80 ps over every clk_core and clk_cfg register and SRAM clock pin, and sign-off holds the clock-pin slew at the typical corner to 60 ps. The tree is built by ``make cts`` with our own scripts and measured by ``make check-clock``.

Structure
~~~~~~~~~

- A root buffer sits beside the clk_core pin, so that the port's BUFx2 driver sees one short load. The trunk runs east along the north edge and south to a hub at the core centre, with a repeater at most every 120 um.
- The core is cut into squares of 60 um. Every clk_core register and SRAM clock pin, and every register behind a clk_core clock gate, joins the tap of its square, and the tap buffer stands at the mean point of its sinks. The hub reaches the taps through one level of branch buffers (fanout 4).
- Below each tap, the sinks are cut into leaf clusters of at most 24 sinks within 24 um on either side. Each cluster gets a leaf buffer at its centre, or, for registers behind a clock gate, its own copy of that gate with the same enables. Branch levels of equal depth (fanout 12) join the leaf drivers to the tap, so that every sink of a tap sees the same number of stages.
- The divider is the one clk_core gate that is not copied, since clk_cfg is defined on its output. It hangs on the nearest trunk buffer. The register-bank gates behind it move to the mean point of their registers, and the divider's own registers get a tap of their own.
- Buffers above the leaves are BUFx24, leaf buffers BUFx16f and clock gates ICGx8DC, all SLVT. Every stage reads the SLVT views of these cells, and timing repair never takes an SLVT cell, so they stay under 1% of the cells against the specification's 32%.
- clk_smp gets its own tree from the tree builder, from the west pin.

The nets from the root to the taps carry a non-default rule of double spacing on M2 to M7, and are estimated on M6 and M7. Runs cts-2, route-2 and full-1 used double width as well, which breaks the kit's width rules (a width that is an even multiple of the minimum) and its rectangle-only rule where a wide wire meets a via, so the rule now keeps the default width. Every other clock net is estimated on M5 (``set_wire_rc -clock -layer M5``), because the platform's default of 51 ohm/um is nearly three times M5's.

The router does not keep the trunk on M6 and M7. On the final database of run full-2, which rebuilt route-4's layout unchanged, the three nets from the root through the trunk repeater to the hub's output have 474 um of wire: 225 um on M4, 168 um on M5 and 81 um on M6, none on M7. The four branch nets from the hub to the taps have 633 um: 194 um on M4, 384 um on M5, 50 um on M6 and 4 um below M4. The tree meets its limits so routed (Measurement).

Matching
~~~~~~~~

Each tap buffer and the divider is a group, and its arrival range is read at SS once the leaf trees are built. Delay buffers (BUFx4f) go in front of every group until the middle of its range meets the middle of the latest group's. The first buffer in front of a pin adds about 28 ps, and each further one about 16 ps. The register-bank gates behind the divider are matched to the divider's tap first, so that clk_cfg enters as one group.

After matching, the constraints are read again with ``clock_tree_built`` set, so that the port budgets count from the registers' mean clock arrival. The enables of the copied gates are buffered by ``repair_design``, and setup and then hold are repaired at both corners in one session. Hold is repaired twice with a margin of 15 ps. One pass stops short on the scan hops (RSZ-0064), and with a margin of 5 ps a few input ports into clk_cfg still missed hold when FF was timed alone, since the session that repairs them mixes the corners' latency of the divided clock.

Measurement
~~~~~~~~~~~

``make check-clock`` reads the database in one session a corner (SS, FF and TT), with the committed func constraints and propagated clocks, and takes the late arrival of the rising edge at every register and SRAM clock pin that clk_core or clk_cfg reaches. Clock gates are nodes of the tree, not sinks. Insertion is the latest arrival at SS, and skew is the latest minus the earliest at each corner, over both clocks together. Clock-pin slew is read at every register and clock gate clock pin of every clock and is judged at TT. The check fails on a missing clock, a register clock pin that no clock reaches, a missing Liberty file, or an arrival or slew it cannot read. Until the design is routed the figures rest on placement parasitics.

Results of run cts-2 (placement parasitics, late derate included):

======================  ===========  ===========  ===========  ====================
Figure                  SS           FF           TT           Limit
======================  ===========  ===========  ===========  ====================
earliest sink           266.2 ps     179.8 ps     209.4 ps
latest sink             319.6 ps     225.1 ps     257.2 ps     350 ps at SS
skew                    53.4 ps      45.2 ps      47.8 ps      80 ps
clk_cfg sinks           294 to 312   180 to 217   221 to 249
largest clock-pin slew  46.5 ps      36.4 ps      39.6 ps      60 ps at TT
======================  ===========  ===========  ===========  ====================

Insertion, skew and slew meet their limits. On the latest paths the clock passes the port, the root, one trunk repeater, the hub, a branch buffer, the tap, one branch level and the leaf driver.

Results of run full-2 on its final database (route-4's layout, rebuilt unchanged), routed and extracted, with the SPEF of each corner:

======================  ===========  ===========  ===========  ====================
Figure                  SS           FF           TT           Limit
======================  ===========  ===========  ===========  ====================
earliest sink           262.3 ps     183.4 ps     211.7 ps
latest sink             310.3 ps     226.5 ps     254.4 ps     350 ps at SS
skew                    48.0 ps      43.1 ps      42.8 ps      80 ps
clk_cfg sinks           262 to 301   183 to 223   212 to 248
largest clock-pin slew  36.6 ps      29.1 ps      29.3 ps      60 ps at TT
======================  ===========  ===========  ===========  ====================

The tree has 9,122 clk_core and 496 clk_cfg sinks. The earliest sinks are clk_cfg registers of the results window, and the latest are lane and channel operand registers.

Open items:

- The trunk's estimate assumes M6 and M7, while the router puts it mostly on M4 and M5 (Structure). OpenROAD's global router has one layer range for clock nets, which binds only the nets without a register or macro clock pin, and none for single nets. Revision A keeps that range at M4 to M7, so the estimate is not enforced; the routed figures above meet the limits with 39.7 ps of insertion to spare.

Routing and repair
------------------

The flow times the layout with its own constraints: the functional clocks and budgets with scan_en left free. The resizer skips a net that is held constant, so only with scan_en free does it buffer the enable's 9,500 loads, the SE pins of the clock-gate copies made by the tree among them, and give the scan hops between flops of one clock their hold repair. Sign-off holds scan_en at 0 in the functional mode. In scan shift it holds the scan flip-flops' SE pins at 1 and times scan_en into the clock gates' SE pins, so that the constraint times every register with the kit's own Liberty too, where OpenSTA passes no rising edge through a clock gate whose SE is held at 1.

- Scan stitching joins the chains to the scan ports after the port buffers are placed, so it gives each of the 32 scan ports a buffer of its own at the pin.
- Global routing uses M2 to M7 for signals and M4 to M7 for clocks, with the usable tracks cut by half on M2, 30% on M3 and 25% above. Repair of slew, setup and hold then runs twice on the global routes, each round followed by legalization and an incremental route, because the first round times its new nets on placement estimates and lost up to 50 ps against the routed wires in runs route-1 and route-2.
- Detailed routing writes the routed database and its extracted parasitics, taken as sign-off takes them (OpenRCX with the kit's rules and the platform's via resistances).
- The ECO stage repairs the routed database on those parasitics. A first pass, in functional mode, repairs slew, setup (5 ps margin) and hold (5 ps). A second pass repairs hold in scan shift, where clk_smp and clk_core are one tester clock and their crossings get a hold check. It too leaves scan_en free, so that hold repair sees both settings of every scan multiplexer and clock gate, and scan_en itself untimed (flow_shift.sdc). Its port budgets count from the mean arrival taken with scan_en held at 1 while the shift constraints are read, as every released layout was repaired. It loads the fast corner alone, as sign-off times one corner a session. New and resized cells are legalized with every other cell locked, and the touched nets get new global routes. One detailed route then finishes both passes, and it routes every net again from its global route. With the other nets' wires kept, the router analyses pin access only for the touched nets, and it stopped twice in its third iteration (DRT-1231) when it came to reroute an untouched net beside them. A full detailed route takes about as long as one over a few nets, since its first iterations sweep the whole die either way.
- Fill follows, with decaps first and each row filled in its own threshold voltage.

Each pass writes what it added (cells added and resized, nets rerouted) to its report in the build folder.

The 1.2 GHz grade
-----------------

A second speed grade runs clk_core at 1.2 GHz at the same SS corner. Its sign-off level is ``norris_dpda_1200`` (configuration signoff/norris_dpda_1200.toml with the locked limits signoff/norris_dpda_1200.limits.toml), while its top module stays ``norris_dpda``. The grade is a new full-mask layout in revision A's slot (271.296 x 169.560 um) with the same macro places, pins and power grid scripts, and it carries revision B's function from synthesis.

make builds the grade's RTL as a copy. It copies rtl/ to build/norris_dpda_1200/rtl, applies eco/copies.patch, eco/flag.patch and eco/skip.patch, and writes the copy's design file with clk_core at 0.833333 ns and every bench run with ``+revision=B``, plus the overflow run (scripts/grade_design.py). rtl/ and eco/ do not change. With ``GRADE=1200`` make reads flow/grade_1200/config.mk after flow/config.mk and works in build/norris_dpda_1200 (``make GRADE=1200 place``, or ``make grade-place``). Revision A's stages keep their released settings. Every stage key that make computes for revision A, the flag and revision B is the same as in release 1.2.1's build, compared stamp by stamp, so no released stage runs again.

Clocks and budgets
~~~~~~~~~~~~~~~~~~

==========================  ===============  ===============  ====================================
Item                        Revision A       Grade            Derivation
==========================  ===============  ===============  ====================================
clk_core                    941.176 ps       833.333 ps       1.2 GHz
clk_core setup uncertainty  28.3 ps          25.0 ps          3% of the period
clk_cfg                     1,882.352 ps     1,666.667 ps     clk_core divided by two
clk_cfg setup uncertainty   56.5 ps          50.0 ps          3% of the period
clk_smp                     2,034.505 ps     2,034.505 ps     unchanged, 61.1 ps setup uncertainty
hold uncertainty            8 ps             8 ps             every clock
scan shift                  5 ns             5 ns             every clock
cfg_phase input             470 ps           416 ps           same share of the period
clk_smp and clk_core bound  941.176 ps       833.333 ps       one clk_core period
reset pin bound             941.176 ps       833.333 ps       one clk_core period
scan_in, scan_out           470 ps           470 ps           kept, data only in scan shift
streams in                  815 ps           815 ps           specification
AXI4-Lite in / out          1,035 / 940 ps   1,035 / 940 ps   specification
irq out                     940 ps           940 ps           specification
==========================  ===============  ===============  ====================================

The grade's constraints are in flow/grade_1200: func.sdc, shift.sdc and interfaces.sdc, and flow.sdc and flow_shift.sdc for the layout flow. clk_cfg is generated at the divider gate as in revision A. cfg_phase keeps the share of the period that revision A gives it (470 of 941 ps), so it gets 416 of 833 ps. The crossings between clk_smp and clk_core and the asynchronous reset pins are bounded by one clk_core period for the same reasons as before, so the bound follows the period. The scan ports keep 470 ps in and out, because they carry data only in scan shift at 5 ns. A budget derived from the functional clock would only take margin from the chip, and 470 ps still fits the functional period. The specification's port budgets are absolute figures and do not change.

The divider and the definition of cfg_phase are revision A's (Clocks, resets and modes). The chip launches cfg_phase on its 1.2 GHz clk_core, high in the cycle that begins at each rising edge of its clk_cfg. Run grade-function (``signoff run signoff/norris_dpda_1200.toml --only lock,design,bench`` on the grade's RTL copy) passes lock (3 of 3), design (14 of 14) and bench (16 of 16), so the locked testbench's phase check, which every bench run makes, holds at 0.833333 ns. Its workload measures 42,571 cycles a capture (bench_capture_cycles, at most 43,000), which is 42,571 x 0.833333 = 35,476 ns against the capture_time_ns goal of 35,834 ns.

Timing margin
~~~~~~~~~~~~~

Revision A closed with +26.4 ps of setup slack at 941 ps (route-4). At 833 ps with 25 ps of uncertainty its worst paths would start near -78 ps (26.4 - 107.8 + 3.2), so they need about 9% less delay. The plan for that margin, in order:

- Threshold voltage. Synthesis may map SLVT beside LVT and RVT (``SYNTH_VT = LVT RVT SLVT``), and the first Vt still gives the flip-flops, tie cells and clock gates. The layout stages take ``ASAP7_USE_VT = LVT RVT SLVT``, so repair can swap cells to SLVT as well, unlike revision A's. The grade's first synthesis gave 75,534 cells, 5,060 of them SLVT (6.7%), against 75,570 cells with LVT and RVT alone. We planned on 10 to 20%, under the specification's 32%. Most of the synthesized SLVT cells are sized back at timing-driven global placement, and in grade-1 the share was 3.0% after global routing (the record The 1.2 GHz grade). ``make check-cells`` measures the share on the final layout.
- Hold. Revision A has 7,949 hold buffers (9% of its cells in route-4), 67% of them on scan hops between flops on different clock leaf drivers, and SLVT makes hold at FF worse. The tree stage's hold margin is set from the spread between revision A's tree stage and its routed layout (run hold-spread): endpoints left near the margin lost at most 13.6 ps at FF in 999 cases of 1,000, so the grade repairs to 14 ps. After the tree, flow/restitch.tcl orders each chain's flops by leaf net, so that a hop's two flops share a leaf driver where they can (Scan order by clock leaf).
- Clock routing. The global router has one layer range for clock nets, and it binds only the nets without a register or macro clock pin, so the trunk and the tree's upper levels. The grade sets it from M6 (MIN_CLOCK_LAYER), so that the trunk routes on M6 and M7 as the tree stage estimates it. Run clock-layers found 45 ps less insertion and 15 ps less skew on revision A's tree, no overflow, and the leaves unchanged.
- Placement. The grade's detailed placement stage runs flow/place_repair.tcl, which repairs setup with ideal clocks before legalization (``PLACE_SETUP_MARGIN``), so placed timing is judged after the repair that the slow paths need. The grade's global route had no overflow on any layer, the store channels included, so the placement density (0.62) and the timing-driven setting stay revision A's.

The one-cycle loops (each lane's 48-bit accumulate and the Gram adder) are the paths to watch. If one cannot close with SLVT and placement, the grade gets an RTL patch of its own, which make applies to the grade's copy only. Carry-save accumulation is the planned form. Such a patch changes the architecture, so it is reviewed like the plan, the locked testbench must pass on the patched copy unchanged, the equivalence is proved on that copy, and the capture's cycle count is measured again.

Scan order by clock leaf
~~~~~~~~~~~~~~~~~~~~~~~~

The chains are stitched by location before the tree, so about half of revision A's hops join flops on different leaf drivers, and the skew between two leaves is what a hop's hold sees. In the grade's tree stage flow/restitch.tcl keeps each chain's flops, its clk_core and clk_smp segments, its lockup latch and every synchronizer's first stage ahead of its second, and orders the flops of each segment by leaf net. The leaf groups follow a short path from the chain's entry (the scan_in buffer, or the lockup latch), and the first segment opens on a clk_core leaf, because scan_in is timed against clk_core. The clk_core segment ends towards the clk_smp flops and the lockup latch moves beside its new last flop. Buffers left without a load are removed, and slew, setup and hold are repaired again. The chains keep their lengths, so the balance is unchanged.

Power
~~~~~

The macro budgets of 9, 5 and 3 mW scale with clk_core (1.2 / 1.0625) to 10.2, 5.7 and 3.4 mW, 66.9 mW in all against 59 mW. The 256x128 figure of 5.65 mW is rounded up to 5.7. Clock-related power rises by about 13%, and SLVT adds leakage. The released grid would keep within 3% only if revision A's drop were at most 2.65% (3% / 1.134). Revision A's 1.96% (route-4) scales to about 2.2% before that leakage, so IR drop is read from the grade's first placement, and the M8 and M9 straps may be widened in the grade, since that moves no pin or macro.

What differs from revision A
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- The RTL copy in build/norris_dpda_1200/rtl, and the build folder build/norris_dpda_1200.
- The constraints in flow/grade_1200.
- ``SYNTH_VT = LVT RVT SLVT`` in synthesis and ``ASAP7_USE_VT = LVT RVT SLVT`` in the layout stages.
- Detailed placement by flow/place_repair.tcl with ``PLACE_SETUP_MARGIN``.
- The tree stage's hold margin, 14 ps (``CLOCK_HOLD_MARGIN``), and flow/restitch.tcl after flow/clock.tcl in the same stage.
- The clock layer range of global routing and of the repair stage from M6 (``MIN_CLOCK_LAYER``).

Every other stage uses revision A's settings. ``make signoff-1200`` rebuilds the grade to GDS at ``NUM_CORES`` threads and then runs the sign-off command (11 cores) beside the views, the own checks (scan shift, the four-state reset check on the grade's RTL copy, cells, clock tree and floorplan) and the views' read-back, which take at most 4 cores. ``make signoff`` for revision A, the flag and revision B is unchanged. CI adds the grade's lock, design and bench checks (``make GRADE=1200 function-grade``) and ``signoff run --early`` on its synthesized netlist.

The compact derivative
----------------------

The compact derivative is the block for a cost-down radio whose slot beside the transmit datapath keeps its length and loses 22.68 um of height. It is a full-mask layout of its own at revision A's clocks (1.0625 GHz at SS), and like the grade it carries revision B's function from synthesis. Its sign-off level is ``norris_dpda_compact`` (configuration signoff/norris_dpda_compact.toml with the locked limits signoff/norris_dpda_compact.limits.toml), while its top module stays ``norris_dpda``.

make builds the derivative's RTL by the grade's rule. It copies rtl/ to build/norris_dpda_compact/rtl, applies eco/copies.patch, eco/flag.patch and eco/skip.patch, and writes the copy's design file with clk_core at 0.941176 ns and every bench run with ``+revision=B``. With ``DERIVATIVE=compact`` make reads flow/compact/config.mk after flow/config.mk and works in build/norris_dpda_compact (``make DERIVATIVE=compact place``, or ``make compact-place``).

The outline, the aspect and the starting utilization are the slot's, and the derivative's limits hold them as goals: die width 271.29 to 271.30 um, aspect 1.84 to 1.85 and die area 39,838 to 39,858 um2. Every other target is revision A's, and revision A's limits and outline do not change.

Outline and utilization
~~~~~~~~~~~~~~~~~~~~~~~

The slot keeps revision A's width of 271.296 um and takes 22.68 um (84 rows) off its height of 169.560 um. With the released 2.16 um margin the core loses the same height, so the starting utilization rises from 52% to 60%. With revision A's netlist at RTL freeze (8,560 um2 of cells) and the SRAMs (14,262 um2) that is (8,560 + 14,262) / 38,060 = 59.96%. Synthesis of revision B's copy gives nearly the same cell area.

=========================  ======================  ======================
Figure                     Revision A              Compact derivative
=========================  ======================  ======================
die                        271.296 x 169.560 um    271.296 x 146.880 um
die area                   46,001 um2              39,848 um2
core                       266.976 x 165.240 um    266.976 x 142.560 um
core area                  44,115.1 um2            38,060.1 um2
aspect                     1.600                   1.847
cells at the floorplan     8,624 um2 (route-3)     8,618.7 um2 (compact-1)
SRAMs                      14,261.9 um2            14,261.9 um2
utilization at floorplan   51.9% (route-3)         60.12% (compact-1)
=========================  ======================  ======================

The derivative's cells are the synthesized netlist of revision B's copy, before the scan swap. The die is 13.4% smaller than revision A's, and the logic region north of the store row falls from 81.2 to 58.6 um of height.

Macros and pins
~~~~~~~~~~~~~~~

The width is unchanged, so everything along the south edge keeps its place: the basis store row, channels 0 and 1 (22.05 and 22.06 um), the Gram channel (28.1 um) and the Gram store. The north pins are revision A's, at 1.008 um on M5 in the west half, and the power grid keeps revision A's straps.

The west band changes. Its three capture pairs are 33.6 um tall, which leaves 41.76 um of free height in the shorter core. Three gaps of at least 14 um after their halos would need 48.5 um, so the band cannot keep revision A's clear row above the top pair. The pairs are placed as follows:

- The bottom pair (ref_ram2, ref_ram3) stands flush with the south core edge, as in revision A.
- The top pair (ref_ram0, ref_ram1) stands flush with the north core edge, at y 108.96 um.
- The middle pair (obs_ram0, obs_ram1) splits the rest on the 2.16 um grid, at y 54.0 um. The lower gap is 20.40 um (18.24 um after halos) and the upper gap 21.36 um (19.20 um).

The two gaps take the west pins. They give about 37 um of edge after the halos, and at revision A's pitch of 0.432 um that holds 86 of the 101 west pins. The derivative places them at 0.288 um (six M4 tracks) and keeps every stream, clk_smp and the scan ports on the west edge:

===========  ====  ================================================================
Gap          Pins  Order from north to south
===========  ====  ================================================================
upper        51    clk_smp, rst_smp_n, ref_i, ref_q, ref_valid, obs_i
lower        50    obs_q, obs_valid, scan_en, scan_in, scan_out
===========  ====  ================================================================

The scan ports therefore still lie south of the streams. The integration notes give the pins' places.

Bumps
~~~~~

The straps are revision A's. The chip's bump array keeps its 50 um pitch and its alignment to the die's south-west corner (``BUMP_EDGE`` of 8.5 um), so the shorter die keeps three VDD rows (18 bumps) and three VSS rows (15 bumps). They give 108 and 88 feed points on M9, which ``make compact-power-sources`` writes from the floorplan database (flow/compact/power_sources.tcl). Revision A's top VSS row at y 158.5 um is gone, so the north corners are 51 to 54 um from a VSS bump, against at most 40 um in revision A. The top capture pair (3 mW each) stands 2.6 to 36.2 um north of the last VSS row, so the west band's north end is the first place where the IR drop is read. If the drop misses, the bump alignment for the shorter die is designed again before the straps are widened. On the first routed layout the worst drop was 2.75% on VSS at ref_ram0, in the top pair, and 1.98% on VDD (compact-1), within the 3% limit, so the alignment and the straps stay. compact-4 gives 2.75% on VSS and 1.98% on VDD, at the same nodes as compact-1.

Scan chains and spares
~~~~~~~~~~~~~~~~~~~~~~

The 16 chains are stitched as in revision A and then ordered by clock leaf in the tree stage (Tree stage). Revision A's spare pitch of 35 um gives five rows of clusters in the shorter core, so ``SPARE_PITCH`` is 36 um. That gives 8 x 4 clusters 33.4 x 35.6 um apart. In compact-1 the spares take 0.56% of the cell area at placement, and the worst row point lies 33.3 um from a spare.

Tree stage
~~~~~~~~~~

The trunk, hub and H-tree are revision A's, and the farthest sinks lie about 23 um nearer the clk_core pin along routes. The derivative's tree stage (flow/compact/clock.tcl with flow/compact/clock_trunk.tcl) differs in four points.

- Tap rows. Revision A cuts the core into squares of 60 um. The derivative keeps the 60 um columns and cuts the rows at 86.4 um above the core's south edge (``CLOCK_TAP_ROWS``), so that the store row with its channels lies below the cut and the logic region above it. That gives 10 taps.
- Parasitics. Every clock net above the leaves, from the root to the leaf drivers' inputs, is estimated with the trunk's M6 and M7 RC (``CLOCK_TRUNK_WIRE_RC``), because the global router's clock range from M6 (``MIN_CLOCK_LAYER``) binds exactly those nets. Revision A estimates only the trunk nets on M6 and M7, and its router keeps the range from M4.
- Scan order. flow/compact/scan_order.tcl orders each chain by leaf net once the leaf trees are built and before the tree stage's hold repair, with the procedures of the grade's restitch. The repair then sees the final chains. In the grade the restitch ran after the repair, removed 3,418 of its buffers, and left -43.4 ps of hold on the stage's own report that no later step saw.
- Names. The branch buffers of the clk_cfg register-bank groups are named ``clock_cfg_group``. In the derivative the divider tap's own tree has two levels, and its branch buffers take the name ``clock_cfg_branch_*`` first. With revision A's name the first tree stage stopped with ``invalid command name "NULL"`` from ``odb::dbInst_create``. Revision A's tree has one level there, so its script keeps the name.

The tree stage of compact-1 (SS, placement parasitics) gives these figures:

=============================  ============================================================================
Figure                         compact-1
=============================  ============================================================================
tap arrivals                   273 to 325 ps before matching, 285 to 325 ps after
match buffers                  13
clock gate copies              390
scan hops on one leaf net      4,689 of 9,666 before ordering, 8,426 after
setup after legalization       -1.4 ps
hold after legalization        -1.8 ps
hold buffers                   4,663 (at the end: revision A 7,949 in route-4, the grade 5,451 in grade-3)
=============================  ============================================================================

The routed tap means lie within 5 ps of the tree stage's estimates (compact-1). compact-4 gives 324.5 ps of insertion at SS and 64.8, 68.7 and 70.9 ps of skew at SS, TT and FF, and 4,717 hold buffers at the end, 1,673 of them on scan hops (compact-4).

Placement density
~~~~~~~~~~~~~~~~~

The routed standard cells will fill about 47% of the free core, against 37% in revision A, and the lanes, the sequencer and the Gram adder's fan-in north of channel 1 and the Gram channel become the densest region. Revision A's placement density of 0.62 is kept. In compact-1's global placement the top 0.5% of routing congestion averages 1.024, against 0.984 in revision A's, and the routability step added no inflation. ``make compact-congestion-map`` draws the router's RUDY map of the placed database. In compact-1 the two store channels and the west band's lower gap are the hottest areas, and north of channel 1 and the Gram channel (x 169 to 253 um, above the store row) the map reads 53.0% on average and 87.3% at most, with 3 cells over 85%. Global routing has no overflow on any layer and uses 25.0% of the resources, against 18.4% in revision A (compact-1); its map (runs/congestion_routed_compact.png) is hottest along the store row's north edge and north of channel 1, where 5.5% of the cells read 85 to 100%.

Detailed placement runs flow/place_repair.tcl as in the grade, which repairs setup with ideal clocks at a margin of 0 ps (``PLACE_SETUP_MARGIN``). compact-1 ends placement at +0.3 ps, well within the 5% of the period (47 ps) that this stage allows.

Released levels
~~~~~~~~~~~~~~~

Revision B reuses revision A's masks, so a rebuild of revision A, the flag or revision B must give the masks already made, and a rebuild of the grade must give its release. No file that they read changes for the derivative:

- The derivative's floorplan, tree stage, scan order and feed point scripts are files of its own in flow/compact. Where they need a procedure of a released script, they carry a copy of it.
- The Makefile selects the scripts by variables (``FLOORPLAN_TCL``, ``CTS_TCL``, ``CTS_FILES``, ``PLACE_TCL``, ``POWER_SOURCES_TCL`` and the settings lists), whose defaults are revision A's values.
- ``make stage-keys`` (scripts/stage_keys.py) computes every stage key that make would use now and compares it with the stamps of an existing build. A stamp that differs or is missing fails. The Norris-DPDA design review (C1) gives its result after the derivative's changes.

Settings of the derivative
~~~~~~~~~~~~~~~~~~~~~~~~~~

- The RTL copy in build/norris_dpda_compact/rtl with revision B's patches, and the build folder build/norris_dpda_compact.
- The outline (``DIE_SIZE``, ``DIE_ASPECT``, ``CORE_UTILIZATION``) and the floorplan script flow/compact/floorplan.tcl, with the west pins at 0.288 um (``PIN_PITCH_WEST``).
- The feed points of flow/compact/power_sources.toml.
- ``SPARE_PITCH`` of 36 um.
- ``ASAP7_USE_VT = LVT RVT SLVT`` in the layout stages (synthesis keeps LVT and RVT), and detailed placement by flow/place_repair.tcl with ``PLACE_SETUP_MARGIN``, as in the grade.
- The tree stage flow/compact/clock.tcl with its own trunk script, the tap rows (``CLOCK_TAP_ROWS``) and the scan order ahead of the hold repair.
- The clock layer range of global routing and of the repair stage from M6 (``MIN_CLOCK_LAYER``).
- The repair stage's margins: 20 ps more hold at the scan outputs in its shift pass (flow/compact/flow_shift.sdc, after compact-1), a slew limit of 300 ps in its functional pass (flow/compact/flow_eco.sdc) and a hold margin of 10 ps (``ECO_HOLD_MARGIN``), both after compact-3. The record The compact derivative gives the misses that set them, and the one that compact-4 leaves.

Every other stage uses revision A's settings. ``make signoff-compact`` rebuilds the derivative to GDS and runs the sign-off command beside the views, the own checks and the views' read-back, as ``make signoff-1200`` does for the grade. CI adds the derivative's lock, design and bench checks (``make DERIVATIVE=compact function-compact``), ``signoff run --early`` on its synthesized netlist and the bad case of its floorplan check.
