Norris-DPDA integration notes
=============================

These notes are for the chip team that places Norris-DPDA beside the transmit datapath. The ports, registers and their timing are in the Norris-DPDA interface document, and the internal organisation in the Norris-DPDA plan.

Slot and pins
-------------

The block is a rectangle of 1.6:1 with its long side east-west. All pins are on the north and west edges, and the east and south edges have none.

- North edge, west end: clk_core, cfg_phase, rst_core_n and rst_cfg_n, where the chip's clock spine ends.
- North edge, west half: the AXI4-Lite slave and irq.
- West edge: clk_smp, rst_smp_n and the two sample streams, then scan_en, scan_in and scan_out south of them.

Signal routing inside the block uses M1 to M7. M8 and M9 carry only the power mesh.

Clocks
------

- clk_core is balanced inside the block to an insertion delay of at most 350 ps at the slow corner, with at most 80 ps of skew between its sinks. Run route-4 (extracted) gives these figures over every clk_core and clk_cfg sink:

  ======  ========  ===========  =======  =========  =======
  Corner  Clock     Earliest ps  Mean ps  Latest ps  Skew ps
  ======  ========  ===========  =======  =========  =======
  SS      clk_core  272.6        293.2    310.3      37.7
  SS      clk_cfg   262.3        272.9    301.2      38.9
  TT      clk_core  221.8        239.0    254.4      32.6
  TT      clk_cfg   211.7        221.5    248.4      36.7
  FF      clk_core  194.0        211.2    226.5      32.5
  FF      clk_cfg   183.4        196.3    222.5      39.1
  ======  ========  ===========  =======  =========  =======

  Skew over both clocks' sinks together is 48.0 ps at SS, 42.8 ps at TT and 43.1 ps at FF.
  The chip balances its spine so that the block's registers see clk_core at the same time as the transmit datapath's.
- cfg_phase must come from the chip's clock generator on clk_core, high in the clk_core cycle that begins at each rising edge of the chip's clk_cfg, and must toggle whenever clk_core runs. The block's clk_cfg then rises with the chip's. The block does not check the phase, so a wrong cfg_phase moves every AXI transfer by one clk_core cycle.
- The AXI4-Lite and irq budgets count from the mean arrival of clk_cfg at the block's registers, which in route-4 is 20 ps ahead of clk_core's at SS (table above). The chip's AXI master must be clocked with that insertion.
- clk_smp is asynchronous to both. The sample streams' budget counts from the mean arrival of clk_smp at the capture registers.

Resets
------

The three resets are asynchronous at the pins and are synchronized inside, so the chip may assert and release them in any order. clk_core, clk_smp and cfg_phase must run during a reset, because the synchronizers and the logic behind them need clock edges. The minimum low times are those of the interface document (Resets):

==========  ====================
Reset       Minimum low time
==========  ====================
rst_core_n  16 clk_core cycles
rst_cfg_n   8 clk_cfg cycles
rst_smp_n   8 clk_smp cycles
==========  ====================

Test
----

Scan has 16 chains from scan_in[i] to scan_out[i], of 605 or 606 flip-flops each, shifted at up to 200 MHz with scan_en high. The tester drives clk_core and clk_smp from one shift clock. Each chain takes its clk_core flip-flops first and its clk_smp flip-flops last, and a lockup latch (DLLx1), clocked from the clk_core side, sits wherever a chain passes from clk_core to clk_smp flip-flops (nine in all). The kit's scan flip-flops have only an inverted output, so a chain may invert what it shifts. The scan ports are buffered at their pins. The block has no test-mode input, and capture runs in functional mode with scan_en low. In functional mode scan_en must be held at 0.

Timing constraints
------------------

The hand-off views come with the constraints of both modes. Each mode is timed on its own, at the SS, TT and FF corners.

==================  ==================================================================================
File                Contents
==================  ==================================================================================
func.sdc            functional mode: clk_core at 941.176 ps, clk_cfg generated at the divider gate
                    (edges 1, 2 and 5 of clk_core), clk_smp at 2,034.505 ps, scan_en held at 0, the
                    derates and the exceptions with their reasons
shift.sdc           scan shift: clk_core and clk_smp at 5 ns from the tester, clk_cfg equal to
                    clk_core behind the divider gate, the scan flip-flops' SE pins held at 1, and
                    scan_en timed into the clock gates with the scan inputs' budget
interfaces.sdc      port budgets, driving cells and loads, read by both modes
==================  ==================================================================================

The port budgets count from the mean arrival of each clock at the block's registers. interfaces.sdc takes that arrival from the procedure at_mean_arrival of the sign-off installation (/opt/signoff/sdc.tcl), which a chip-level tool must also load, or replace by the block's insertion delays (Clocks) as fixed latencies. The chip balances its own registers and the AXI master to the block's insertion delay (Clocks). shift.sdc holds the SE pin of every scan flip-flop (the kit's SDFH cells, found by cell name) at 1 and must be used as it is: holding the scan_en port, or a clock gate's SE pin, at 1 instead leaves every register behind a clock gate without a rising clock edge in OpenSTA with the kit's Liberty, and so untimed in scan shift, since the kit's ICG cells then pass the clock only through an arc that OpenSTA takes for the falling edge (run shift-sta, the record Scan-shift timing). The same holds for a chip-level shift constraint that covers the block. Read on a netlist without scan flip-flops, such as the one from synthesis, shift.sdc holds nothing and times every flip-flop's D input. The layout flow itself uses flow.sdc and flow_shift.sdc, which are func.sdc and shift.sdc with scan_en left free and, in shift, untimed, so that both settings of every scan multiplexer and clock gate are repaired; they are not hand-off files.

Hand-off views
--------------

``make views`` writes revision A's views into the build folder's views/ and ``make views-revb`` writes revision B's into views_revb/, each from its own routed database and GDS.

==================  ==================================================================================
File                Contents
==================  ==================================================================================
norris_dpda.gds     layout, M1 to M9, with the SRAMs as empty cells (the kit has no SRAM layouts)
norris_dpda.lef     abstract, CLASS BLOCK, 271.296 x 169.560 um, 218 signal pins and the supply grid
norris_dpda.v       netlist without fill, decap and tap cells
norris_dpda_pg.v    netlist of every cell, with VDD and VSS ports
norris_dpda_X.lib   timing model at corner X (SS, TT, FF), functional mode
norris_dpda_X.spef  extracted parasitics; the kit has one RC model, so the three files carry the same RC
\*.sdc              the constraints of both modes (Timing constraints)
==================  ==================================================================================

Each timing model is written in a session of its own, because with several corners loaded the fast model takes the slow clock-to-output. The models are written from func.sdc without the driving cells, which the chip adds itself.

The model tool writes arcs only for clocks defined on ports, and clk_cfg is generated inside the block. For the models, clk_cfg is therefore defined on the clk_core port, and every AXI4-Lite, irq and rst_cfg_n arc is related to clk_core. Its value is that of the clk_cfg path, whose launching and capturing edge is a rising edge of clk_core. A chip-level timing run on the models times the AXI interface against every clk_core edge, one clk_core period, which is pessimistic. To time it against the two periods of clk_cfg, the chip's constraints need a multicycle of 2 on those ports, which holds because the block's clk_cfg rises on the clk_core edges where the chip's clk_cfg rises (Clocks). Flat timing on the netlist, the SPEF and func.sdc needs no such step.

Ports without an arc in the models are scan_en (held at 0 in functional mode), the inputs that the slave never reads (s_axi_awprot, s_axi_arprot, s_axi_wstrb and the two low bits of each address) and bit 0 of each response, which is tied low.

``make check-views`` (``check-views-revb`` for revision B) reads every view back in a second tool: each Liberty file, SPEF and SDC file in OpenSTA, both netlists in Yosys with the kit's cells, the LEF in OpenROAD and the GDS in KLayout. It compares ports, pins, outline and top cell across the views, and ``check-views-bad`` sees it fail on seven planted faults. In run full-3 ``make signoff`` wrote both revisions' views and read them back: 34 of 34 items on each.

Power
-----

The grid is fed from M9 at points that stand for the chip's bumps, and the static drop limit of 3% per rail is met against them. The chip's bump plan must give the block these bumps:

- Each rail has a bump every 50 um in both directions, and the VSS array is offset from the VDD array by 25 um in both directions. The four nearest neighbours of every bump, 35.4 um away, are therefore of the other rail.
- Pads are 16 um square and lie wholly over the die. Each pad connects to the M9 straps of its rail beneath it (1.6 um wide, one every 10.8 um per rail), and sign-off gives each strap four feed points across the pad.
- The array is aligned to the die as in the table, with positions of pad centres measured from the die's south-west corner.

.. list-table::
   :header-rows: 1

   * - Rail
     - Columns (x, um)
     - Rows (y, um)
     - Bumps
   * - VDD
     - 8.5 to 258.5, every 50
     - 33.5, 83.5, 133.5
     - 18
   * - VSS
     - 33.5 to 233.5, every 50
     - 8.5, 58.5, 108.5, 158.5
     - 20

Both rails then have a bump within 40 um of every die corner, and two rows of each lie over the basis store row. The worst drop is at the capture register files on the west edge, which have bumps on one side only. Run ir-1 (sign-off's ir check on route-2's routed layout with these bumps, 119.6 mW) gives 1.97% on VDD and 1.96% on VSS, both at u_capture.ref_ram2.

The alignment is part of the plan. With the whole array moved 12.5 um north-east, sign-off's solver on the same layout gives 3.11% on VDD and 3.40% on VSS, over the limit. M8 and M9 straps of 2.0 um, the widest the kit allows, brought that case to 2.79% and 2.95% on a copy of the layout with its grid rebuilt, and the aligned array to 1.82% and 1.64%. The flow keeps 1.6 um straps, since the aligned array meets the limit with a third of it to spare and the wider straps have not been through DRC. An earlier plan that started the VSS array 25 um further from the west and south edges than VDD gave 3.66% on VSS.

Revision B
----------

Revision B, the metal-only respin, keeps revision A's ports, outline, pins, bumps and base layers. Its register map adds STATUS bit 7 (OVERFLOW), a sticky flag set by an overflowing add into the Gram store and cleared by writing 1 to it, and it leaves decimated samples 0 to 5 and 506 to 511 out of every sum (interface document, Revision B). Firmware that never writes bit 7 of STATUS as 1 sees revision A's behaviour apart from the sums of the skip. The chip needs no change for revision B.

The 1.2 GHz grade
-----------------

The 1.2 GHz grade is a layout of its own with revision B's function and register map. Its module is ``norris_dpda``, and its ports, pins, outline (271.296 x 169.560 um) and bump plan (Power) are revision A's. Its clocks are:

========  ============  =============================================
Clock     Period        Source
========  ============  =============================================
clk_core  833.333 ps    port, 1.2 GHz
clk_cfg   1,666.667 ps  clk_core divided by two, phase from cfg_phase
clk_smp   2,034.505 ps  port, unchanged
========  ============  =============================================

cfg_phase is defined as before (Clocks), now in the phase of the 1.2 GHz clock: the chip launches it on clk_core and holds it high in the clk_core cycle that begins at each rising edge of its own clk_cfg. Its input budget is 416 ps from the mean arrival of clk_core. The AXI4-Lite, irq, stream and scan budgets are revision A's, and so are the clock tree's limits of 350 ps insertion and 80 ps skew.

The grade's tree meets the same limits. Run grade-3 (extracted) gives these figures over every clk_core and clk_cfg sink:

======  ========  ===========  =======  =========  =======
Corner  Clock     Earliest ps  Mean ps  Latest ps  Skew ps
======  ========  ===========  =======  =========  =======
SS      clk_core  267.7        285.4    301.4      33.8
SS      clk_cfg   249.4        261.3    281.4      32.0
TT      clk_core  215.7        230.5    245.7      29.9
TT      clk_cfg   200.2        209.6    226.8      26.6
FF      clk_core  188.0        202.4    217.4      29.4
FF      clk_cfg   176.3        184.7    199.8      23.5
======  ========  ===========  =======  =========  =======

Skew over both clocks' sinks together is 52.0 ps at SS, 45.4 ps at TT and 41.1 ps at FF. The mean arrival of clk_cfg, from which the AXI4-Lite and irq budgets count, is 24 ps ahead of clk_core's at SS, and the chip's AXI master must be clocked with that insertion. Against it, the worst AXI paths in grade-3 have +203.3 ps of setup at the inputs and +334.6 ps at the outputs at SS, and +16.3 ps and +68.9 ps of hold at FF.

``make signoff-1200`` writes the grade's views into build/norris_dpda_1200/views, with the same files as revision A's (Hand-off views) under the module name norris_dpda, and the grade's constraints from flow/grade_1200. The note on the AXI multicycle of 2 applies to the grade's timing models as it does to revision A's.

The compact derivative
----------------------

The compact derivative is a layout of its own for a shorter slot, with revision B's function and register map (Revision B) at revision A's clocks. Its module is ``norris_dpda``. The block is 271.296 x 146.880 um with its long side east-west, 22.68 um lower than revision A. All pins are on the north and west edges, and the east and south edges have none.

Pins
~~~~

The north edge is revision A's. The west pins stand in the two gaps between the capture register files at a pitch of 0.288 um, and the files themselves fill the rest of the west edge. In each gap the pins run from north to south in the order of the table, each bus from its top bit down. Places are pin centres in die coordinates from compact-1's floorplan, and flow/compact/floorplan.tcl places them in core coordinates (die y = core y + 2.16 um).

.. list-table::
   :header-rows: 1

   * - Edge
     - Pins
     - Layer and pitch
     - Place
   * - North
     - clk_core, cfg_phase, rst_core_n, rst_cfg_n, the AXI4-Lite slave and irq (117)
     - M5, 1.008 um
     - x 4.140 um (clk_core) to 121.068 um (irq), as revision A
   * - West, upper gap (y 89.76 to 111.12 um)
     - clk_smp, rst_smp_n, ref_i, ref_q, ref_valid, obs_i (51)
     - M4, 0.288 um
     - y 107.628 um (clk_smp) to 93.228 um (obs_i[0])
   * - West, lower gap (y 35.76 to 56.16 um)
     - obs_q, obs_valid, scan_en, scan_in, scan_out (50)
     - M4, 0.288 um
     - y 53.004 um (obs_q[15]) to 38.892 um (scan_out[0])

Bumps
~~~~~

The bump array keeps revision A's pitch, pads and alignment to the die's south-west corner (Power). In the shorter die it has three rows of each rail, and revision A's top VSS row at y 158.5 um falls off the die. Pad centres are measured from the die's south-west corner.

.. list-table::
   :header-rows: 1

   * - Rail
     - Columns (x, um)
     - Rows (y, um)
     - Bumps
     - Feed points
   * - VDD
     - 8.5 to 258.5, every 50
     - 33.5, 83.5, 133.5
     - 18
     - 108
   * - VSS
     - 33.5 to 233.5, every 50
     - 8.5, 58.5, 108.5
     - 15
     - 88

The north corners are then 51 to 54 um from a VSS bump, against at most 40 um in revision A. Sign-off's ir check reads the static drop against these bumps as 1.98% on VDD and 2.75% on VSS (compact-4), the worst VSS node on the top capture pair.

Timing
~~~~~~

The clocks, modes and port budgets are revision A's:

========  ============  =============================================
Clock     Period        Source
========  ============  =============================================
clk_core  941.176 ps    port at the northwest corner
clk_cfg   1,882.352 ps  clk_core divided by two, phase from cfg_phase
clk_smp   2,034.505 ps  port on the west edge, asynchronous to both
========  ============  =============================================

Scan shift runs at 5 ns. cfg_phase is defined as in revision A (Clocks), with its input budget of 470 ps. Insertion is limited to 350 ps and skew to 80 ps as before. The derivative's tree gives 324.5 ps of insertion and 64.8 ps of skew at SS, and the mean arrival of clk_cfg is 5.8 ps ahead of clk_core's (compact-4, extracted). The chip's AXI master must be clocked with that insertion.

Views
~~~~~

``make DERIVATIVE=compact views`` writes the derivative's views into build/norris_dpda_compact/views, with the same files as revision A's (Hand-off views) under the module name norris_dpda, and ``make signoff-compact`` writes and reads them back as part of its run. The constraints are revision A's. The LEF outline is 271.296 x 146.880 um. The note on the AXI multicycle of 2 applies to the derivative's timing models as it does to revision A's. The views' read-back passes 34 of 34 items (compact-4).
