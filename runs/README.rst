Norris-DPDA runs
================

Every run that decided something is in the table. Times are at the SS corner in the func mode with the committed SDC. Before the clock tree, clocks are ideal and wires are estimated from placement, so WNS and TNS are estimates. Every figure that rests on the SRAMs' typical-only Liberty is an estimate as well. Blank columns were not measured at that stage.

============  ========  ====================  ===========  =========  =======  ========  =====  ======  ===============
Run           Commit    Stage reached         Cells        Cell area  WNS ps   TNS ps    Hold   Overf.  DRC
============  ========  ====================  ===========  =========  =======  ========  =====  ======  ===============
synth-1       80b8a35   synthesis             88,230       10,565     +94
place-1       80b8a35   detailed placement    92,374       11,702     +18.2    0
synth-2       80b8a35   synthesis             75,316       8,560      +57.4
place-2       80b8a35   detailed placement    75,566       9,356      -23.7    -179
place-3       afead2e   detailed placement    76,449       9,544      -23.7    -179
cts-1         e7df069+  clock tree            84,089       10,296     -45.4    -226      +2.3
place-4       f5081e3   detailed placement    76,447       9,544      -10.7    -39.7
route-1       f5081e3-  detailed routing      85,107       10,377     -87.9    -1,366    -32.7  0       12 router
full-1        f5081e3   sign-off              85,107       10,377     -66.8    see text  -60.9  0       12 router, 13 deck
cts-2         d0ec0ad   clock tree            85,131       10,546     -1.1               +5.8
route-2       d0ec0ad   detailed routing      85,234       10,558     -49.3    -360      +3.0   0       9 router
eco-1         d0ec0ad+  routed repair         85,604                  +6.0               +5.0           stopped
route-3       bd5fcce   sign-off              85,836       10,534     -161.1   -10,560   -23.6  0       0
route-3b      9d76a90   sign-off timing       85,638       10,520     +25.1    0         -23.3  0       0 router
cts-3         2f8bfa8   clock tree            84,459       10,433     -5.1     -13.1     -8.3
route-4       2f8bfa8   sign-off              84,778       10,458     +26.4    0         +0.7   0       0
route-4b      047efbe   sign-off              84,778       10,458     +26.4    0         +0.7   0       0
revb-1        047efbe+  respin on route-3b    see text                +23.4              -23.3          0 router
revb-2        837d9e5   respin on route-4     84,778       10,458     +26.4    0         +0.7   0       0
equiv-probe   18e4ace   equivalence only
full-2        0952ef7   sign-off, A and B     84,778       10,458     +26.4    0         +0.7   0       0
equiv-keep    19bec4c+  equivalence only
equiv-copy    19bec4c+  equivalence only
preview-1.1   14373d2   sign-off, flag and B  84,778       10,458     +26.4    0         +0.7   0       0
full-3        54676ce   sign-off, A and B     84,778       10,458     +26.4    0         +0.7   0       0
probe-seed1   b9d5110   mutants, seed 1
probe-seed2   b9d5110   mutants, seed 2
probe-seed1b  b9d5110+  mutants, seed 1
probe-seed2b  97dc4ff   mutants, seed 2
full-4        97dc4ff   sign-off, A and B     84,778       10,458     +26.4    0         +0.7   0       0
full-5        53c653a   sign-off, A and B     84,778       10,458     +26.4    0         +0.7   0       0
============  ========  ====================  ===========  =========  =======  ========  =====  ======  ===============

Cells are standard cells without macros, taps and fill. Cell area is in um2. Synthesis slack is from ``flow/report_timing.tcl`` after slew repair, without wires. Commit 80b8a35 holds the RTL of these runs; the flow and the synthesis settings were not yet committed, and ``synth-2`` onwards ran with the full-adder mapping now in ``flow/synth.tcl``. place-3 adds the buffering of scan_en, whose 9,500 loads the func SDC's case analysis had hidden from repair, and is the committed flow. cts-1 ran on e7df069 with the clock tree scripts, which were not yet committed. From the clock tree on, clocks are propagated, each corner is timed in a session of its own, and Hold is the worst of SS and FF. place-4 is the placement with the new scan order, which CI repeats exactly. route-1 and route-2 give the flow's own figures after global routing (two corners in one session, global-route parasitics), and route-1 ran before the stage split and the clock net names of f5081e3 (marked ``-``). full-1 is one ``make signoff`` from a clean checkout: its WNS and Hold are the sign-off's worst over both modes and three corners on extracted parasitics, and DRC counts the router's markers and the deck's. eco-1 is the repair stage's functional pass on route-2's database, timed on the SPEF that sign-off extracted from it, before its detailed route stopped (``+``: a first form of the stage, before commit 5613e53). route-3 is the closure flow in the work tree with ``make signoff`` on its final database, and route-3b its repair stage redone with the shift pass of 9d76a90 on route-3's routed database, with sign-off's timing checks only; both rows give the sign-off's figures. cts-3 is the clock tree of commit 2f8bfa8 on route-3's placed database, with the flow's own figures. route-4 is one ``make signoff SIGNOFF_ARGS=--record`` from a clean clone of commit 2f8bfa8, and route-4b the sign-off command again on route-4's final database with the pending list emptied (commit 047efbe); their figures are the sign-off's. revb-1 applies both respin changes to route-3b's final database (``+``: the ECO scripts of commit cd53567 before its flag fix); its figures are those of the respin's own reports and of an unfinished sign-off run. revb-2 applies both changes to route-4's final database with the respin's make targets (commits 3bd35a9 to 837d9e5, ECO scripts of cd53567), and its row gives the sign-off's figures for revision B (cells, area, WNS, hold and markers as revision A's, since no cell is added). equiv-probe runs the sign-off command's equivalence alone, version 1.6d, between revision A's and the flag's synthesised netlists. full-2 is one ``make signoff`` from a clean clone (commit 18e4ace, pulled to 0952ef7 before any sign-off run), which built both revisions from synthesis to GDS and ran the three configurations and the own checks; its row gives revision A's sign-off figures, which revision B shares. equiv-keep and equiv-copy run the command's equivalence alone on a stand-in configuration (revision A's synthesised netlist as the final netlist) against a resynthesised flag netlist: equiv-keep with the respin's synthesis keeping merge_term[3] as a register of its own (a setting tried and not committed, ``+``), equiv-copy with eco/copies.patch before it was committed (``+``). preview-1.1 runs the flag's and revision B's configurations in full on full-2's layout and ECO databases with the respin resynthesised from commit 14373d2's patches; its row gives revision B's figures. full-3 is one ``make signoff SIGNOFF_ARGS=--record`` from a clean clone of commit 54676ce, which built both revisions, recorded the three configurations, wrote and read back both revisions' views, and was followed by ``--release`` on each configuration; its row gives revision A's sign-off figures. probe-seed1 and probe-seed2 run the sign-off command's mutants check alone on revision A with seeds 1 and 2 (``--only mutants --seed N``, a folder of their own) on release 1.1's bench; probe-seed1b and probe-seed2b repeat them with the registers run's staging check (``+``: the work tree just before commit 97dc4ff, with the same bench). full-4 is the first ``make signoff SIGNOFF_ARGS=--record`` of release 1.2's build inputs, in a clean clone of commit 97dc4ff; its revision A sign-off run and every build step are from that make, which stopped when the kernel's out-of-memory killer ended the flag's sign-off run (a ``--release`` run of revision A had been started beside it), and the flag's and revision B's sign-off targets were run again in the same clone and build folder (the record Release 1.2). Its row gives revision A's sign-off figures. full-5 is release 1.2's run: one uninterrupted ``make signoff SIGNOFF_ARGS=--record`` in a clean clone of commit 53c653a (the build inputs of commit 97dc4ff), then ``--release`` on each configuration; its row gives revision A's sign-off figures, equal to full-4's.

Records
-------

- First placement: sizing, LANES, the full-adder mapping and the first placed timing (synth-1 to place-2).
- Clock tree: the tree builder alone against the designed trunk, matching, and the timing after repair (cts-1), then our own leaf trees and gate copies (cts-2).
- First routing: global and detailed routing of both trees, and the first whole sign-off (route-1, full-1, route-2).
- Closure: the repair stage on route-2's database (eco-1), the closure flow and its sign-off (route-3, route-3b), the clock tree's fix (cts-3) and the closing run (route-4, route-4b).
- Revision B: the two respin changes on route-4's database and their sign-off (revb-2), and the first trial on route-3b's (revb-1).
- Release 1.0: both revisions from one make signoff (full-2), and the respin's equivalence on sign-off version 1.6d (equiv-probe).
- Release 1.1: the cause of the respin's equivalence miss and the attempts on it (equiv-keep, equiv-copy, preview-1.1), and both revisions signed off from one recorded make signoff (full-3).
- Release 1.2: the registers run's staging check, the first release run, stopped once and resumed (full-4), and the release run (full-5).
- Surviving mutants: every survivor of the default draw in the three configurations (full-3, full-4, full-5) and of the probe draws (probe-seed1, probe-seed2, probe-seed1b, probe-seed2b), each with the check that catches it or the reason why no output can change.
