Revision B
==========

revb-2: both changes on route-4's database
------------------------------------------

revb-2 applied both respin changes to route-4's final database, GDS and netlist (revision A as signed off in route-4b), in a build folder that held only those files, with the make targets of commits 3bd35a9 to 837d9e5 and the ECO scripts of cd53567, at 8 threads. Change 2 ran first, change 1 on its result.

==============================  =========================  =========================
Figure                          flag (change 2)            B (both changes)
==============================  =========================  =========================
spare cells used                17 gates, 1 flop           15 gates more
other cells rewired             s_axi_rdata[7]_reg (D)     3 lane enable flops (D)
nets rerouted                   40                         30
other nets' wires moved         25                         16
router markers, antenna nets    0, 0                       0, 0
setup, SS (flow, extracted)     +26.4 ps                   +26.4 ps
hold, FF (flow, extracted)      +0.7 ps                    +0.7 ps
setup through the ECO's cells   +189.6 ps                  +456.4 ps
hold through the ECO's cells    +17.3 ps                   +21.0 ps
run time                        37.4 min                   42.3 min
==============================  =========================  =========================

The slack figures outside the changes are revision A's. Both routes ran at 8 threads, against 4 and 3 in revb-1.

``make check-xor`` found every layer below M1 identical between revision A and each revision (17,844,653 shapes), and counted these changed shapes:

===========  ==========  ==========
Layers       A to flag   A to B
===========  ==========  ==========
M1           86          97
M2           2,878       3,595
M3           2,026       3,027
M4           694         838
M5, M6, M7   217, 58, 3  250, 67, 3
V1 to V6     1,459       2,087
M8, M9       0           0
===========  ==========  ==========

``make check-xor-bad`` moved one INVx1 at (135.486, 120.420) um by a site and the comparison failed below M1, as it must.

Equivalence
~~~~~~~~~~~

The first sign-off run of the flag configuration passed 28 checks and failed equiv on five registers (``build_done_reg`` and the four ``ram_enable`` registers of the basis store), besides record, which had no row yet for the configuration. The electrical check passed, so the flag's slew fix holds after routing (the miss of revb-1 was 358.4 ps at ``spare_gram_6/A1``).

We first took four registers that Yosys numbers itself for the cause: the patch moves their numbers (``_123365_`` to ``_123368_`` in revision A, ``_123568_`` to ``_123571_`` in the flag netlist, ``_123477_`` to ``_123480_`` in B's), and the check pairs registers by name. ``scripts/respin_names.py`` now gives the patched netlists revision A's names for them, matched by cell, fan-in and fan-out. The next runs failed on the same five registers, so the numbers were not the cause, and the renaming stays only to keep the names stable.

The cause is in the store's control copies. The RTL's ``merge_term[3]`` equals the kept copies ``merge_slot_copy`` and ``merge_hi_copy`` of both channels (each loads ``merge_term[2]``, without reset), and synthesis merges it into one of them. Revision A's netlist reads ``gen_channel[0].merge_slot_copy[2]`` and ``gen_channel[1].merge_hi_copy[3]`` in the five cones, the flag's ``gen_channel[1].merge_slot_copy[2]`` and ``gen_channel[0].merge_hi_copy[2]``. The command compares the copies by name only, so the five cones differ for it. ``scripts/clone_equiv.py`` (``make check-clone-equiv``) takes the registers that the command's points.txt lists, takes each copy (same cell, D net and clock, no reset, in the synthesised netlist) as its class, and proves the cones of the final and the synthesised netlist equal with Yosys.

Own checks and views of revision B
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The own checks ran on revision B's database, RTL and extracted views (``make signoff-revb``) and passed: scan shift through all 16 chains, the four-state reset check, cells (30 spare gates in use, every input driven) and the clock tree:

==========================  ===========  ===========
Figure                      route-4 (A)  revb-2 (B)
==========================  ===========  ===========
insertion, SS               310.3 ps     311.0 ps
skew SS, FF, TT             48.0, 43.1,  48.3, 43.2,
                            42.8 ps      43.0 ps
clock-pin slew, TT          29.3 ps      29.3 ps
==========================  ===========  ===========

The changes touch no clock cell. Revision B's insertion is 0.7 ps above revision A's, and the router moved parts of 41 other nets' wires in the two routes. ``make check-views`` passed 34 of 34 items on both revisions' views, and ``make check-views-bad`` failed on exactly its seven faults.

Sign-off
~~~~~~~~

Each respin configuration ran three times on the same databases, GDS and patched RTL:

- the flag's first run, with the numbered registers of the patched netlist: 28 checks passed, equiv and record failed (above);
- one run each with ``--record`` and the renamed netlists, with signoff/pending still empty: ``SIGNOFF FAIL norris_dpda_flag (not signed off): 28 passed; failed: equiv`` and the same for norris_dpda_revb, the record rows of both now in runs/signoff.csv. Equiv failed on the same five registers as before, which read other copies of merge_term[3] than revision A's netlist does;
- one run each through ``make signoff-flag`` and ``make signoff-revb`` with the 'tool:' rows in signoff/pending: ``SIGNOFF OPEN norris_dpda_flag (not signed off): 29 passed; open: equiv`` and ``SIGNOFF OPEN norris_dpda_revb (not signed off): 29 passed; open: equiv``, record passing against the recorded rows, and ``CHECK CLONE EQUIV PASS (5 of 5 registers)`` for each. The own checks on revision B passed again in that run.

In the two recorded runs every other check passed, among them frozen (5 of 5), electrical, slack (36 of 36), clocks, lvs, drc, routing, ir, power (119.4 mW for revision B), bench, gatesim, coverage, mutants and rtl (7 of 7). Setup slack is +26.4 ps and hold slack +0.7 ps on both, revision A's own paths. ``make check-clone-equiv`` proved the five registers of each configuration, taking the two slot copies and the eight half-word copies of the store as classes (flag: ``gen_channel[0].merge_hi_copy[2]`` for revision A's ``gen_channel[1].merge_hi_copy[3]``; B: ``gen_channel[0].merge_hi_copy[3]``).

Not run: one ``make signoff`` from a clean checkout that builds both revisions; revb-2 used route-4's revision A files and the respin targets alone. Run full-2 has since done that (the record Release 1.0). Release 1.1 removed the cause of the five registers' miss, by making the respin's RTL read the copies that revision A's netlist reads, and with it ``make check-clone-equiv`` and its script (the record Release 1.1). The flag configuration has no own checks or views of its own, since it is a fallback for revision B.

revb-1: both changes on route-3b's database
-------------------------------------------

revb-1 applied both respin changes to a routed revision A database, to try the ECO scripts, the GDS rules, the XOR check and the respin's sign-off configurations before the closing run. Its revision A is route-3b's final database (hold -23.3 ps at FF at ``u_capture.ref_ram0``, insertion 366.6 ps), not route-4's, so none of its figures is revision B's sign-off.

ECO runs
--------

Both scripts ran through make on four threads (three for the skip), change 2 first and change 1 on its result. flow/eco_common.tcl was as committed with this record, and flow/eco_flag.tcl as before its slew fix below.

==============================  ====================  ====================
Figure                          flag (change 2)       B (both changes)
==============================  ====================  ====================
spare cells rewired             17                    18 more
nets rerouted                   37                    30
other nets' wires moved         15                    14
router markers, antenna nets    0, 0                  0, 0
setup, SS (flow, extracted)     +23.4 ps              +23.4 ps
hold, FF (flow, extracted)      -23.3 ps              -23.3 ps
setup through the ECO's cells   +167.5 ps             +467.2 ps
hold through the ECO's cells    +17.3 ps              +20.3 ps
run time                        58 min, 16.5 GB       80 min
==============================  ====================  ====================

Pin access took about 17 minutes of each run, and every routing pass covered the whole die. The hold miss is revision A's own (route-3b); the changes add none.

GDS XOR
-------

``make check-xor`` found every layer below M1 identical (17,864,843 shapes) between revision A and each revision. Changed shapes per metal layer:

===========  ==========  ==========
Layers       A to flag   A to B
===========  ==========  ==========
M1           78          107
M2           2,113       3,275
M3           1,800       2,842
M4           666         967
M5, M6, M7   184, 54, 3  216, 63, 3
V1 to V6     1,387       2,150
M8, M9       0           0
===========  ==========  ==========

``make check-xor-bad`` moved one INVx1 by a site (0.054 um) and the comparison failed on 12 layers below M1, as it must. The kit has no SRAM layouts, so the macros are empty cells in every GDS and nothing inside them is compared.

Sign-off
--------

The patched netlists have 75,688 (flag) and 75,635 (B) cells. ``signoff run signoff/norris_dpda_flag.toml`` ran for 83 minutes and was stopped before equiv, drc, mutants, gatesim and goals had finished, because the machine ran short of memory beside route-4. Of the checks that finished, lock, size, placement, structure, design, grid, frozen (5 of 5), crossings, lvs, parasitics, corners, macros, exceptions, constrained, sdc, bench, power, coverage, ir, routing and rtl passed. It failed:

- electrical, new with change 2: slew 358.4 ps at SS at ``spare_gram_6/A1`` against 320 ps, in both modes. The write check's NOR2x1 stands about 120 um from the flag and drove that wire alone. flow/eco_flag.tcl now puts an INVx2 beside it and an INVx1 at the flag (two more spare cells). On placement estimates that brings the nets' slew to 69 to 208 ps, against 300 to 324 ps before; it has not been routed.
- slack and clocks, revision A's misses of route-3b (hold at FF, clock-pin slew at TT), which route-4 has since closed.

signoff/norris_dpda_revb.toml was not run. On revision B the project's check-scan passed, check-clock failed on route-3b's insertion and slew, and check-cells failed on its tie check, which takes every spare that an ECO has wired as an untied spare; the check needs to tell used spares from free ones before it can pass on any respin database.

Not done: both changes on route-4's database, the flag and B configurations to the end, equivalence of either revision, their views, and the respin's sign-off in ``make signoff``.

Weaknesses found in revb-1: the respin scripts write their database before their timing report, so an error in the report makes make delete an hour's routing (.DELETE_ON_ERROR); the next slew after the flag's fix is 302 ps at ``spare_4_4_0/B`` on the ``add_valid_6_n`` wire, 18 ps under the limit; and the views' and own checks' work folders default to build/views and build/checks of the checkout, so two builds in one checkout overwrite each other's files there.
