Norris-DPDA runs
================

Every run that decided something is in the table. Times are at the SS corner in the func mode with the committed SDC. Before the clock tree, clocks are ideal and wires are estimated from placement, so WNS and TNS are estimates. Every figure that rests on the SRAMs' typical-only Liberty is an estimate as well. Blank columns were not measured at that stage.

==============  ========  ====================  ===========  =========  =======  ========  =====  ======  ===============
Run             Commit    Stage reached         Cells        Cell area  WNS ps   TNS ps    Hold   Overf.  DRC
==============  ========  ====================  ===========  =========  =======  ========  =====  ======  ===============
synth-1         80b8a35   synthesis             88,230       10,565     +94
place-1         80b8a35   detailed placement    92,374       11,702     +18.2    0
synth-2         80b8a35   synthesis             75,316       8,560      +57.4
place-2         80b8a35   detailed placement    75,566       9,356      -23.7    -179
place-3         afead2e   detailed placement    76,449       9,544      -23.7    -179
cts-1           e7df069+  clock tree            84,089       10,296     -45.4    -226      +2.3
place-4         f5081e3   detailed placement    76,447       9,544      -10.7    -39.7
route-1         f5081e3-  detailed routing      85,107       10,377     -87.9    -1,366    -32.7  0       12 router
full-1          f5081e3   sign-off              85,107       10,377     -66.8    see text  -60.9  0       12 router, 13 deck
cts-2           d0ec0ad   clock tree            85,131       10,546     -1.1               +5.8
route-2         d0ec0ad   detailed routing      85,234       10,558     -49.3    -360      +3.0   0       9 router
eco-1           d0ec0ad+  routed repair         85,604                  +6.0               +5.0           stopped
route-3         bd5fcce   sign-off              85,836       10,534     -161.1   -10,560   -23.6  0       0
route-3b        9d76a90   sign-off timing       85,638       10,520     +25.1    0         -23.3  0       0 router
cts-3           2f8bfa8   clock tree            84,459       10,433     -5.1     -13.1     -8.3
route-4         2f8bfa8   sign-off              84,778       10,458     +26.4    0         +0.7   0       0
route-4b        047efbe   sign-off              84,778       10,458     +26.4    0         +0.7   0       0
revb-1          047efbe+  respin on route-3b    see text                +23.4              -23.3          0 router
revb-2          837d9e5   respin on route-4     84,778       10,458     +26.4    0         +0.7   0       0
equiv-probe     18e4ace   equivalence only
full-2          0952ef7   sign-off, A and B     84,778       10,458     +26.4    0         +0.7   0       0
equiv-keep      19bec4c+  equivalence only
equiv-copy      19bec4c+  equivalence only
preview-1.1     14373d2   sign-off, flag and B  84,778       10,458     +26.4    0         +0.7   0       0
full-3          54676ce   sign-off, A and B     84,778       10,458     +26.4    0         +0.7   0       0
probe-seed1     b9d5110   mutants, seed 1
probe-seed2     b9d5110   mutants, seed 2
probe-seed1b    b9d5110+  mutants, seed 1
probe-seed2b    97dc4ff   mutants, seed 2
full-4          97dc4ff   sign-off, A and B     84,778       10,458     +26.4    0         +0.7   0       0
full-5          53c653a   sign-off, A and B     84,778       10,458     +26.4    0         +0.7   0       0
signoff-j7      24ee3d7   sign-off, A           84,778       10,458     +26.4    0         +0.7   0       0
seeds-0         53c653a   bench at 0.833333 ns
probe-seed2c    6d23793   mutants, seed 2
seeds-1         6d23793   bench, two periods
grade-1.2       6d23793   bench at 0.833333 ns
full-6          3b7cded   sign-off, A and B     84,778       10,458     +26.4    0         +0.7   0       0
grade-function  0a265bc   bench at 0.833333 ns
grade-early     0a265bc   early, synthesized
grade-1         0a265bc+  global route          84,613       10,432     +0.1     0         +5.4   0
hold-spread     full-6    hold per endpoint
clock-layers    full-6    global route, probe                                                  0
restitch-a      full-6    tree stage, probe     see text
restitch-1200   005e5a1   tree stage, probe     82,739       10,292     -1.5     -1.8      -43.4
grade-mutants   005e5a1   mutants, grade
record-a        005e5a1   partial sign-off      84,778       10,458     +26.4    0         +0.7
ci-1200         005e5a1   CI
ci-2            5136e3a   CI
grade-2         005e5a1   sign-off, grade       83,028       10,318     +15.5    0         +4.7   0       0
grade-3         a2b7e80   sign-off, grade       83,028       10,318     +15.5    0         +4.7   0       0
compact-func    8fdcabc+  bench, derivative
compact-1       8fdcabc+  sign-off, derivative  81,829       10,265     +30.5    0         -9.3   0       0
keys-1          8fdcabc+  stage keys
record-c        8fdcabc   partial sign-off      84,778       10,458     +26.4    0         +0.7
probe-tap45     8fdcabc   global route, probe   81,489       10,247     +1.4     0         +5.7   0
probe-fanout    8fdcabc   global route, probe   82,861       10,344     0.0      0         +5.3   0
compact-2       8fdcabc   detailed route        81,802       10,263     +17.1    0                0       0
keys-2          49ce701   stage keys
ci-compact      49ce701   CI
compact-3       49ce701   sign-off, derivative  81,841       10,266     +22.9    0         -1.3   0       0
compact-4       3809510   sign-off, derivative  81,872       10,269     +35.8    0         -1.3   0       0
flow-sdc        bb428bc   constraints, probe
grade-4         bb428bc   sign-off, grade       83,028       10,318     +15.5    0         +4.7   0       0
shift-before    bb428bc   sign-off timing                                                  +4.7
shift-sta       bb428bc   timing, probe                                                    +4.7
ci-3            4cf579e   CI
full-7          bb428bc   sign-off, A and B     84,778       10,458     +26.4    0         +0.7   0       0
==============  ========  ====================  ===========  =========  =======  ========  =====  ======  ===============

Cells are standard cells without macros, taps and fill. Cell area is in um2. Synthesis slack is from ``flow/report_timing.tcl`` after slew repair, without wires. Commit 80b8a35 holds the RTL of these runs; the flow and the synthesis settings were not yet committed, and ``synth-2`` onwards ran with the full-adder mapping now in ``flow/synth.tcl``. place-3 adds the buffering of scan_en, whose 9,500 loads the func SDC's case analysis had hidden from repair, and is the committed flow. cts-1 ran on e7df069 with the clock tree scripts, which were not yet committed. From the clock tree on, clocks are propagated, each corner is timed in a session of its own, and Hold is the worst of SS and FF. place-4 is the placement with the new scan order, which CI repeats exactly. route-1 and route-2 give the flow's own figures after global routing (two corners in one session, global-route parasitics), and route-1 ran before the stage split and the clock net names of f5081e3 (marked ``-``). full-1 is one ``make signoff`` from a clean checkout: its WNS and Hold are the sign-off's worst over both modes and three corners on extracted parasitics, and DRC counts the router's markers and the deck's. eco-1 is the repair stage's functional pass on route-2's database, timed on the SPEF that sign-off extracted from it, before its detailed route stopped (``+``: a first form of the stage, before commit 5613e53). route-3 is the closure flow in the work tree with ``make signoff`` on its final database, and route-3b its repair stage redone with the shift pass of 9d76a90 on route-3's routed database, with sign-off's timing checks only; both rows give the sign-off's figures. cts-3 is the clock tree of commit 2f8bfa8 on route-3's placed database, with the flow's own figures. route-4 is one ``make signoff SIGNOFF_ARGS=--record`` from a clean clone of commit 2f8bfa8, and route-4b the sign-off command again on route-4's final database with the pending list emptied (commit 047efbe); their figures are the sign-off's. revb-1 applies both respin changes to route-3b's final database (``+``: the ECO scripts of commit cd53567 before its flag fix); its figures are those of the respin's own reports and of an unfinished sign-off run. revb-2 applies both changes to route-4's final database with the respin's make targets (commits 3bd35a9 to 837d9e5, ECO scripts of cd53567), and its row gives the sign-off's figures for revision B (cells, area, WNS, hold and markers as revision A's, since no cell is added). equiv-probe runs the sign-off command's equivalence alone, version 1.6d, between revision A's and the flag's synthesised netlists. full-2 is one ``make signoff`` from a clean clone (commit 18e4ace, pulled to 0952ef7 before any sign-off run), which built both revisions from synthesis to GDS and ran the three configurations and the own checks; its row gives revision A's sign-off figures, which revision B shares. equiv-keep and equiv-copy run the command's equivalence alone on a stand-in configuration (revision A's synthesised netlist as the final netlist) against a resynthesised flag netlist: equiv-keep with the respin's synthesis keeping merge_term[3] as a register of its own (a setting tried and not committed, ``+``), equiv-copy with eco/copies.patch before it was committed (``+``). preview-1.1 runs the flag's and revision B's configurations in full on full-2's layout and ECO databases with the respin resynthesised from commit 14373d2's patches; its row gives revision B's figures. full-3 is one ``make signoff SIGNOFF_ARGS=--record`` from a clean clone of commit 54676ce, which built both revisions, recorded the three configurations, wrote and read back both revisions' views, and was followed by ``--release`` on each configuration; its row gives revision A's sign-off figures. probe-seed1 and probe-seed2 run the sign-off command's mutants check alone on revision A with seeds 1 and 2 (``--only mutants --seed N``, a folder of their own) on release 1.1's bench; probe-seed1b and probe-seed2b repeat them with the registers run's staging check (``+``: the work tree just before commit 97dc4ff, with the same bench). full-4 is the first ``make signoff SIGNOFF_ARGS=--record`` of release 1.2's build inputs, in a clean clone of commit 97dc4ff; its revision A sign-off run and every build step are from that make, which stopped when the kernel's out-of-memory killer ended the flag's sign-off run (a ``--release`` run of revision A had been started beside it), and the flag's and revision B's sign-off targets were run again in the same clone and build folder (the record Release 1.2). Its row gives revision A's sign-off figures. full-5 is release 1.2's run: one uninterrupted ``make signoff SIGNOFF_ARGS=--record`` in a clean clone of commit 53c653a (the build inputs of commit 97dc4ff), then ``--release`` on each configuration; its row gives revision A's sign-off figures, equal to full-4's. signoff-j7 runs revision A's sign-off configuration alone at 7 cores on full-5's build, to measure a sign-off run's use of the machine. seeds-0, seeds-1 and grade-1.2 run the bench at bench seeds 1 to 8 and at the 1.2 GHz grade's clk_core period, and probe-seed2c repeats seed 2's mutants on the bench of release 1.2.1 (the record Release 1.2.1). full-6 is release 1.2.1's run: one uninterrupted ``make signoff SIGNOFF_ARGS=--record`` in a clean clone of commit 3b7cded, whose sign-off runs go one at a time beside the ECO routes within the machine's cores, then ``--release`` on each configuration in turn; its row gives revision A's sign-off figures, equal to full-5's.

The rows from grade-function on are the 1.2 GHz grade's (the record The 1.2 GHz grade), at its period of 833.333 ps. grade-function and grade-early are the sign-off command's function and early checks on the grade's RTL copy and synthesized netlist. grade-1 is the grade's flow in the work tree up to global routing, with the flow's own figures (``+``: settings of the next commit, no restitch). hold-spread, clock-layers and restitch-a measure on full-6's build of revision A; restitch-1200 runs the restitch on a copy of grade-1's tree stage, and its hold is the stage report's, with the trunk estimated on M5. grade-mutants runs the function checks with mutants on the grade's RTL copy. record-a runs partial sign-off runs with the record check on full-6's build of revision A, the flag and revision B, and its row gives revision A's figures. ci-1200 and ci-2 are CI in a clean clone. grade-2 is the first ``make signoff-1200 SIGNOFF_ARGS=--record`` from a clean clone, which failed on crossings alone, and grade-3 the release run of commit a2b7e80; their rows give the sign-off's figures for the grade.

The rows from compact-func on are the compact derivative's (the record The compact derivative), at revision A's period. compact-1 is the derivative's flow in the work tree to GDS with a sign-off run on its final database; its row gives the sign-off's figures, whose hold is the scan output miss that commit 49ce701 mends. keys-1 and keys-2 compare every stage key of revision A, the flag, revision B and the grade with their release builds. record-c runs partial sign-off runs with the record check on the release builds of revision A, the flag, revision B and the grade, and its row gives revision A's figures. probe-tap45 and probe-fanout try a tap pitch of 45 um and a fanout limit of 24 up to global route, with the flow's own figures after its repair. compact-2 is a clean make of commit 8fdcabc, stopped after the detailed route. compact-3 is the first clean ``make signoff-compact SIGNOFF_ARGS=--record``, which failed on one slew and one hold miss, and compact-4 the release run of commit 3809510; their rows give the sign-off's figures.

The rows from flow-sdc on time scan shift with every register clocked (the record Scan-shift timing). flow-sdc compares the repair stage's shift constraints before and after commit bb428bc on full-7's placed database. grade-4 and full-7 are clean ``make signoff-1200`` and ``make signoff`` runs with ``--record`` of commit bb428bc; full-7's flag ECO route was killed for memory and the rest of its make resumed in the same clone. shift-before runs the sign-off's slack check with release 1.3's shift constraint on grade-4's final database, and shift-sta times grade-4's database in OpenSTA with the kit's own Liberty and each shift constraint; their hold is the shift mode's at FF. Their rows give the sign-off's figures.

The RTL was frozen at commit 80b8a35 and has changed once since, at commit 3079c46, for a report line. The worst setup paths of route-2 (-55.3 ps at 21 endpoints) and full-1 (-66.8 ps at 83, func, SS) started at ``u_store.gen_channel[0].u_channel.merge_hi_reg`` and ``select_b[8]_reg``. Each was one register that drove the multiplexers of both basis store channels, 87 um apart, through a buffer tree (``place8673/Y (BUFx6f_ASAP7_75t_R)``, 49 loads, 224.6 ps). Each channel now has its own copies of the merge and operand selects, each copy a slice of the word (the plan, Store control copies), and route-3 is the first run on that RTL. Any further RTL change needs a reason from a report, a review or a failing test. Releases 1.1 and 1.2 leave rtl/ unchanged.

Synthesis of that RTL gives 75,585 cells, 9,654 of them flip-flops, with the multipliers' carry-save trees mapped to full and half adders. route-4's final database adds 7,949 hold buffers, 4,326 repair and port buffers, 786 clock tree cells (358 of them gate copies) and 527 spare cells, while repair removes some of synthesis's own buffers, for 84,778 placed cells. That is 66% above the plan's estimate of 51,000, which counted the datapath's arithmetic at LANES = 3 from gate equivalents. The kit's cells are small and many, and LANES = 3 is the smallest lane count that meets the cycle limit, so the design is neither cut nor padded to the estimate.

Records
-------

- First placement: sizing, LANES, the full-adder mapping and the first placed timing (synth-1 to place-2).
- Clock tree: the tree builder alone against the designed trunk, matching, and the timing after repair (cts-1), then our own leaf trees and gate copies (cts-2).
- First routing: global and detailed routing of both trees, and the first whole sign-off (route-1, full-1, route-2).
- Closure: the repair stage on route-2's database (eco-1), the closure flow and its sign-off (route-3, route-3b), the clock tree's fix (cts-3) and the closing run (route-4, route-4b).
- Revision B: the two respin changes on route-4's database and their sign-off (revb-2), and the first trial on route-3b's (revb-1).
- Release 1.0: both revisions from one make signoff (full-2), and the respin's equivalence on sign-off version 1.6d (equiv-probe).
- Release 1.1: the cause of the respin's equivalence miss and the attempts on it (equiv-keep, equiv-copy, preview-1.1), and both revisions signed off from one recorded make signoff (full-3).
- Release 1.2: the release history from 1.0 to 1.2, the registers run's staging check, the first release run, stopped once and resumed (full-4), and the release run (full-5).
- Release 1.2.1: the bench at two clk_core periods and bench seeds 1 to 8 (seeds-0, seeds-1, grade-1.2), the read wait (probe-seed2c), the make's streams (signoff-j7) and the release run (full-6).
- Release 1.3: the 1.2 GHz grade's release (grade-3), and release 1.2.1's runs.
- The 1.2 GHz grade: the grade's settings, the hold margin, the clock layers, the restitch and its release run (grade-1 to grade-3).
- The compact derivative: floorplan, tree stage, worst paths, IR drop and repair margins of the derivative, the released levels' stage keys and record checks, and its release run (compact-1 to compact-4).
- Scan-shift timing: the shift constraint that clocks every register, sign-off's shift mode before and after it, the constraint in OpenSTA with the kit's Liberty, and the runs that signed off A, the flag, B and the grade with it (flow-sdc, grade-4, shift-before, shift-sta, full-7).
- Surviving mutants: every survivor of the default draw in the three configurations (full-3, full-4, full-5) and of the probe draws (probe-seed1, probe-seed2, probe-seed1b, probe-seed2b), each with the check that catches it or the reason why no output can change.

CI and build times
------------------

``bash .ci/run`` from a clean checkout took these times. The two sequences of ``make ci`` ran one after the other in the last two rows and side by side since.

========  =======  ==================================================
Commit    Minutes  Machine
========  =======  ==================================================
4cf579e   23.0     beside the flows of grade-4 and full-7 (8 threads each)
49ce701   12.1     beside the flow of compact-3 (8 threads)
ef29c06   13.5     alone
5136e3a   12       beside the flow of grade-3 (8 threads)
005e5a1   12.5     beside the flow of grade-2 (8 threads) and record-a (3 cores)
53c653a   21       not noted
97dc4ff   22       beside the flow of full-4 (21.7 minutes)
54676ce   22       at a lower priority, beside the flow of full-3
d835b92   20       beside a sign-off run
18e4ace   20       beside the flow of full-2, at a lower priority
837d9e5   33       shared with two sign-off runs
047efbe   32       shared with one sign-off run
bd5fcce   27.5     shared with a detailed route
d0ec0ad   43       shared
afead2e   31       alone
========  =======  ==================================================

The aim is 20 minutes. The mutants take about 5 to 10 minutes of the function checks, and most of the flow's time is timing-driven global placement. Since commit 005e5a1 the function stream also runs the 1.2 GHz grade's lock, design and bench checks, its synthesis and its early run, and still ends before the layout stream. Since commit 8fdcabc it does the same for the compact derivative, and runs its floorplan check's bad case.

A clean ``make signoff`` at 8 threads on this project's design machine took 2 h 55 min and 34.6 GB of memory at most without ``--record`` (full-2), 3 h 48 min and 39.7 GB with it (full-3), 3 h 57 min and 33.7 GB with it and nothing else on the machine (full-5), and 3 h 50 min and 34.9 GB with the sign-off runs kept within the cores (full-6). A clean run of commit 19bec4c on another machine took 4 h 43 min.
