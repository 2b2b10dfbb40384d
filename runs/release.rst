Release 1.2.1
=============

Release 1.2.1 readies the bench for a 1.2 GHz speed grade of the same RTL (clk_core 0.833333 ns, clk_cfg 1.666667 ns, clk_smp unchanged), bounds the wait of a read offered beside writes in the interface, and makes ``make signoff`` keep what runs side by side within the machine's 15 cores. rtl/, eco/ and flow/ are release 1.2's, so both layouts are as released. The bench and the make changed in commits 6d23793 and 3b7cded, and the release run is full-6, of commit 3b7cded.

Bench at two clk_core periods
-----------------------------

A copy of each configuration whose design file gives clk_core 0.833333 ns passed ``signoff run --only design,bench`` except for one run, which failed the same way in all three revisions. The bench of release 1.2 (full-5's build) gives, at +seed=1 and +period_ns=0.833333::

    [60061661] resets 2 from a random state: reset at sample 915, 0 cycles after the last
    BENCH FAIL: resets 2 from a random state: BUSY does not fall (test reset_random, 168860866)

The second round of ``test=reset_random`` resets the register file alone (mask 2). It drew the reset in mid-stream in one case of four and after the stream otherwise, and then stopped the stream. A running capture goes on through a register-file reset (Norris-DPDA interface, Resets), so the capture waited for samples that never came and BUSY could not fall. The test's expectation was at fault, not the RTL. At 0.941176 ns every seed from 1 to 8 happened to draw the reset after the stream, because the draw came from a state that the traffic beside it had moved by an amount that depends on the period.

Now the stream plays on to its end after every reset, as a sample source that does not see the block's resets would. Each run resets twice in the stream and twice after it: masks 2 and 7 in the stream at odd seeds, masks 1 and 4 at even seeds, so each mask meets both places over two seeds. The round's sample and delay are drawn before the traffic's fork, and the main sequence resumes after the stream has ended from the state saved before the fork.

The wider sweep found a second fault of the same kind. At bench seeds 2 and 8, at both periods and in all three revisions, ``test=reset_core`` failed with ``START during the reset answered 0``: the START, offered beside a STATUS read, waited for the read and its response and was accepted 11 clk_cfg cycles after the pin fell, 3 cycles after the 16-cycle pulse had ended, where either answer is allowed. The pulses of the core and sampling resets beside a START during a reset are now twice the minimum (32 clk_core and 16 clk_smp cycles), so that the START is always inside the reset. The minimum lengths stay in use in every other reset of the bench.

=================  ========  ==================================================================  ==================
Run                Commit    What                                                                Result
=================  ========  ==================================================================  ==================
seeds-0            53c653a   release 1.2's bench of revision A at 0.833333 ns, seeds 1, 2, 3, 6  39 of 48
seeds-1            6d23793   ``make bench-seeds``: every run, seeds 1 to 8, both periods          560 of 560
seeds-bad          3b7cded   ``make bench-seeds-bad``                                            fails, as it must
grade-1.2          6d23793   ``--only design,bench`` on the three configurations at 0.833333 ns   all pass
=================  ========  ==================================================================  ==================

seeds-0            is   scripts/bench_seeds.py on full-5's bench, with a run of an unknown test added. It fails reset_random at seeds 1, 2, 3 and 6 as above, reset_core at seed 2, and the unknown test at every seed. seeds-1 runs the bench of each configuration, as the sign-off command built it, with +seed=1 to 8 and +period_ns=0.941176 and 0.833333: 176 runs of revision A and 192 each of the flag and revision B, which add the overflow run. grade-1.2 is the sign-off command on copies of the three configurations that differ from the committed ones only in clk_core's period_ns and target_ns: design 14 of 14 items in each, bench 15 of 15 (A) and 16 of 16 (flag and B). The bench's default runs at the committed period pass in full-6.

Draws. Where a test forks, the draws taken inside the branches follow +seed and the clock periods, since the order in which the branches reach them depends on the periods. This holds for the AXI handshake delays and the idle stream's values in every run, and for the register traffic of ``test=reset_random``. The place of each reset in ``test=reset_random`` now follows +seed alone: in seeds-1 every seed put each reset at the same sample at both periods. At the committed period each of the eight seeds reached both places twice and both outcomes, a capture that finished and was checked against the model and one that was abandoned and followed by a new capture:

=====  ===========================================  ===========================================
Seed   In the stream (mask: sample, outcome)         After the stream (mask: outcome)
=====  ===========================================  ===========================================
1      2: 87, done; 7: 434, abandoned                1: abandoned; 4: done
2      1: 663, abandoned; 4: 108, abandoned          2: done; 7: abandoned
3      2: 851, done; 7: 128, abandoned               1: abandoned; 4: done
4      1: 5, abandoned; 4: 736, abandoned            2: done; 7: abandoned
5      2: 751, done; 7: 37, abandoned                1: abandoned; 4: done
6      1: 942, abandoned; 4: 361, abandoned          2: done; 7: abandoned
7      2: 415, done; 7: 785, abandoned               1: abandoned; 4: done
8      1: 204, abandoned; 4: 309, abandoned          2: done; 7: abandoned
=====  ===========================================  ===========================================

The traffic beside each round draws one of five kinds of transfer for each access. How often each kind came up was not counted.

Read wait
---------

The interface (AXI4-Lite protocol) now states the bound that the RTL gives: an offered read waits for at most one write that the slave decides to accept after it sees the read, however often writes are offered, and a write likewise for reads. The order of two transfers offered together stays free. ``test=registers`` checks the bound in both directions with a stream that holds its VALID and READY high, so that it offers its next transfer in the cycle of each response. probe-seed2c (``--only mutants --seed 2`` on revision A, a folder of its own) caught 29 of 30 drawn, with mutant 27 caught by ``test=registers``, and 19 of 20 of the control draw. The record Norris-DPDA surviving mutants (Seed 2, mutant 27) gives the cause of the first form's miss and the failing line.

make signoff on 15 cores
------------------------

In full-5 revision A's sign-off run took the default of every core while an 8-thread ECO route, the views and the own checks ran beside it, and mutant 1's proof used its 20 CPU seconds in 187 s of wall time. Run signoff-j7 measured one sign-off run of revision A at 7 cores on full-5's build (commit 24ee3d7's sign-off inputs, which are release 1.2's): 46 min 49 s of wall time for 18,792 s of user time (681% CPU) and 12.4 GB of resident memory at most, with SIGNOFF PASS (29 passed, mutants 27 of 30 with mutant 1 proved equivalent). Bench and probe runs shared the machine with it for about 30 minutes (load average 18.2 at most). A sign-off run therefore keeps every core it is given busy, and what runs beside it must fit in the rest.

``make signoff`` now runs two streams:

=================================  ==========  ===========================================================
Stream                             Threads     Steps, in order
=================================  ==========  ===========================================================
sign-off runs, one at a time       7, 7, 11    A, then the flag, then B (B's once the ECO routes have ended)
ECO routes, then checks and XORs   8, 8, 4     change 2, change 1, then the views, own checks and
                                               read-back of A and of B, both XORs and the XOR's bad case
=================================  ==========  ===========================================================

Every stage keeps its thread count (NUM_CORES = 8). The order comes from order-only prerequisites that ``make signoff`` passes in, so each target still runs alone, and a lock keeps sign-off runs apart. The comment on the views' job count in flow/views.mk still describes the old order (three sessions beside a sign-off run and an ECO route); flow/ was kept unchanged for this release.

The README
----------

The README was cut to about a third, to the design, the layout picture, the targets against the measured results, the current release, the open items, the tools, the test command and how to build and sign off. The history of releases 1.0 to 1.2 moved to the section Release history below and the CI times to the record Norris-DPDA runs (section CI and build times).

full-6: the release run
-----------------------

full-6 ran ``make signoff SIGNOFF_ARGS=--record`` (NUM_CORES = 8, the default) in a clean clone of commit 3b7cded with an empty build folder, on sign-off version 1.6d, from 09:55 to 13:45 (3 h 50 min, rc 0), against full-5's 3 h 57 min. Apart from ``make bench-seeds-bad`` for 80 seconds at 09:56, during synthesis, nothing else ran on the machine. The make was not stopped or resumed. The load average and the memory in use were sampled every 30 s.

=====================================  ======  ========  =====================================================
Step                                   Start   Minutes   Result
=====================================  ======  ========  =====================================================
synthesis, A, flag and B               09:55   5         75,585, 75,645 and 75,570 cells
floorplan to detailed placement        09:58   15
clock tree                             10:13   8
global route with repair               10:22   10
detailed route                         10:31   30        0 violations
repair stage and fill                  11:01   36
GDS, A                                 11:37   2
sign-off, A (7 cores)                  11:40   44        SIGNOFF PASS
ECO, change 2 (flag), 8 threads        11:39   23        19 spare cells rewired, 40 nets rerouted, 0 markers
ECO, change 1 (skip), on the flag's    12:03   21        18 spare cells rewired, 30 nets rerouted, 0 markers
sign-off, flag (7 cores)               12:24   47        SIGNOFF PASS
views, own checks, read-back, A        12:24   15        views 34 of 34; own checks pass
views, own checks, read-back, B        12:39   14        views 34 of 34; own checks pass
XORs and the XOR's bad case            12:53   4         below M1 identical; bad case fails on 12 layers
sign-off, B (11 cores)                 13:11   34        SIGNOFF PASS
=====================================  ======  ========  =====================================================

Peaks over the make: the one-minute load average reached 18.1 at 11:47, in the first minutes of revision A's sign-off run beside the flag's ECO route, and averaged 13.2 over that pair (11:39 to 12:24). The five-minute average stayed at or below 14.5 (12:20), within the 15 cores. The memory in use peaked at 34.9 GB (11:54), against full-5's 33.7 GB. The ECO routes took 23.8 and 22.4 minutes where full-5's took 40.0 and 37.6 beside a sign-off run on every core. Sign-off runs took 44 and 47 minutes at 7 cores and 34 at 11, against 38, 40 and 32 in full-5, at every core beside the other jobs. The make took 7 minutes less than full-5's.

The verdicts of the recording runs and of the ``--release`` runs::

    SIGNOFF PASS norris_dpda: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS norris_dpda_flag: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS norris_dpda_revb: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    --release:
    SIGNOFF PASS norris_dpda: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS norris_dpda_revb: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS norris_dpda_flag: 30 passed; not applicable: antenna, rebuilt, levels, faults

The ``--release`` runs followed in the same clone, each alone on the machine at every core and with an output folder of its own: revision A's from 13:45 to 14:08 (27 of 30 drawn with mutant 1 proved equivalent, 18 of 20 of the control draw, bench 24.5 s) and revision B's from 14:08 to 14:35 (26 of 30 drawn, survivors 1, 15, 18 and 23, 18 of 20 of the control draw, bench 28.7 s). The flag's ``--release`` run followed later, alone on the machine, in a new clone of commit 3b7cded on full-6's build folder, where no file outside the ``--release`` output folders had changed since the make ended, from 14:56 to 15:17: 26 of 30 drawn (survivors 1, 15, 18 and 23), 18 of 20 of the control draw, bench 18.7 s (17.6 s of CPU time), and the record check 17 of 17 against runs/signoff.csv. The one-minute load average peaked at 16.3 during it. Release 1.2.1 is thus signed off with ``--release`` in all three configurations.

runs/signoff.csv came out unchanged in all three configurations, with full-3's figures (revision A: 84,778 cells, setup +26.357 ps, hold +0.701 ps at FF, 119.43 mW). ``make check-xor`` found every layer below M1 identical in both comparisons (17,844,653 shapes) and ``make check-xor-bad`` failed on 12 layers, as it must. ``make check-views`` and ``make check-views-revb`` passed 34 of 34 items each. The own checks' logs of revisions A and B are byte for byte full-5's, and the two ECO reports differ from full-5's only in their run times. signoff/pending is empty.

Mutants, default draw, in the recording runs: revision A caught 27 of 30 drawn (survivors 15, 18 and 22; mutant 1 proved equivalent, its proof's command file written at 12:01:48 and its log at 12:03:28, beside the flag's ECO route), and the flag 26 of 30 (survivors 1, 15, 18 and 23) and revision B 26 of 30 (the same four). Each caught 18 of 20 of the control draw (survivors 94 and 104). The record Norris-DPDA surviving mutants answers each survivor. The bench's runs took 24.2 s of wall time together in revision A's recording run (24.0 s of CPU time), 31.0 s in the flag's (30.9 s) and 32.6 s (32.6 s) in revision B's, under the 40 s of the sign-off command's help (function).

Release 1.2
===========

Release 1.2 adds one check to the bench's registers run and answers every surviving mutant in the record Norris-DPDA surviving mutants. The RTL, the respin patches, the flow and the sign-off configurations are release 1.1's, so both layouts are as released. Its release run is full-5, one uninterrupted ``make signoff SIGNOFF_ARGS=--record`` of commit 53c653a; full-4, of commit 97dc4ff with the same build inputs, was stopped once and resumed.

Release history
---------------

=======  ========  ======  ====================================================================
Release  Commit    Run     Verdicts
=======  ========  ======  ====================================================================
1.0      0952ef7   full-2  revision A SIGNOFF PASS; the flag and revision B SIGNOFF OPEN on equiv
1.1      54676ce   full-3  all three configurations SIGNOFF PASS, also with ``--release``
1.2      53c653a   full-5  all three configurations SIGNOFF PASS, also with ``--release``
=======  ========  ======  ====================================================================

Release 1.0 built and judged both revisions in one ``make signoff`` (full-2). Revision A signed off with ``SIGNOFF PASS norris_dpda: 29 passed``. The flag and revision B stayed ``SIGNOFF OPEN`` on the command's equiv, which reported ``5 of 9701 registers' next states differ from the synthesised netlist`` (build_done_reg and the four ram_enable registers of the basis store channels), and ``make check-clone-equiv`` proved the five in its place.

Release 1.1 closed that item with eco/copies.patch, now the first respin patch, and made ``make signoff`` write and read back both revisions' hand-off views (34 of 34 items each). It leaves rtl/ unchanged, since its one RTL change is to the respin's patched copy. full-3 built, judged and recorded all three configurations, which then passed with ``--release`` as well.

Release 1.2 adds the registers run's staging check (commit 97dc4ff). The commits from there to 53c653a, and those after 53c653a, add records only and change no input of the build or of the sign-off. full-5 wrote runs/signoff.csv exactly as full-3 had written it. full-4, of commit 97dc4ff, gave the same verdicts and figures, with mutant 1 proved equivalent in revision A's recording run (27 of 30), but its make was stopped once by the out-of-memory killer and resumed in the same build folder.

full-4 and full-5 rebuilt revision A with full-3's figures to the last digit of runs/signoff.csv and of the own checks, and the respin with the same ECO reports apart from their run times. The figures of Norris-DPDA (section Targets) therefore name full-3 and its commit.

The bench check and the probe draws
-----------------------------------

The record Norris-DPDA surviving mutants lists the runs: full-3's three configurations (default draw) and the mutants check alone on revision A with seeds 1 and 2 (probe-seed1 and probe-seed2 on release 1.1's bench; probe-seed1b and probe-seed2b with the new check). Of the default draw's survivors none can change an output, as the record shows for each from the RTL. Of the probe draws' five, seed 1's mutant 1 wrote the results window's staging register on every write at word offsets 0 to 2, whatever the address; the interface sends only the results window's writes there. The registers run now stages words 0 to 2 of entry 7, writes TERM 4 to 6, COEF 0 to 2 and three unmapped addresses at those offsets, then word 3, and compares the store with the model (commit 97dc4ff). With the mutant on, the command's rerun ends ``BENCH FAIL: staging beside other writes: 1 RESULT entries differ from the model``; without it, the bench passes 15 of 15 items on revision A (all eleven runs together took 22.6 s of wall time in a bench-only run beside full-4's synthesis, 37.7 s in full-4's sign-off run of revision A beside its ECO route, and 64.8 s in the ``--release`` run of revision A, which shared the machine with two other runs; the command passed the bench in each). Seed 1 then caught 29 of 30 drawn mutants and seed 2 28 of 30, with 20 and 19 of 20 of the control draws.

full-5: the release run
-----------------------

full-5 ran ``make signoff SIGNOFF_ARGS=--record`` (NUM_CORES = 8, the default) in a clean clone of commit 53c653a with an empty build folder, on sign-off version 1.6d, from 02:56 to 06:53 (3 h 57 min, rc 0), with nothing else on the machine. Commit 53c653a changes no input of the build or of the sign-off from commit 97dc4ff: it adds the records. The make was not stopped or resumed. The three ``--release`` runs followed in the same clone, each with an output folder of its own: revision A's alone (06:54 to 07:19), then the flag's (from 07:19) and revision B's (from 07:23) side by side. At 07:28 the kernel's out-of-memory killer ended the flag's run (its python process, 11.7 GB), after its frozen check had passed; revision B's run went on and passed at 07:55. The flag's ``--release`` run was then run again alone, from 07:55 to 08:25, and passed. Two sign-off runs of the respin configurations side by side need more than the machine's 47 GB; they must run one after the other, as ``make signoff`` runs them. The memory in use, sampled every 30 s, peaked at 33.7 GB (05:20, revision A's sign-off run beside the flag's ECO route).

=====================================  ======  ========  =====================================================
Step                                   Start   Minutes   Result
=====================================  ======  ========  =====================================================
synthesis, A, flag and B               02:56   5         75,585, 75,645 and 75,570 cells
floorplan to detailed placement        02:59   15
clock tree                             03:14   8
global route with repair               03:23   8
detailed route                         03:32   34        0 violations
repair stage and fill                  04:07   42
GDS, A; sign-off, views, own checks    04:50   39        SIGNOFF PASS; views 34 of 34; own checks pass
ECO, change 2 (flag)                   04:50   39        19 spare cells rewired, 40 nets rerouted, 0 markers
ECO, change 1 (skip), on the flag's    05:31   36        18 spare cells rewired, 30 nets rerouted, 0 markers
flag's GDS; sign-off, flag; XOR        05:31   48        SIGNOFF PASS; below M1 identical
B's GDS, views, own checks             06:09   16        views 34 of 34; own checks pass
sign-off, B; XORs                      06:09   45        SIGNOFF PASS; below M1 identical; bad case fails
=====================================  ======  ========  =====================================================

The verdicts of the recording runs and of the ``--release`` runs::

    SIGNOFF PASS norris_dpda: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS norris_dpda_flag: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS norris_dpda_revb: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    --release:
    SIGNOFF PASS norris_dpda: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS norris_dpda_flag: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS norris_dpda_revb: 30 passed; not applicable: antenna, rebuilt, levels, faults

runs/signoff.csv came out unchanged in all three configurations, with full-3's and full-4's figures (revision A: 84,778 cells, setup +26.357 ps, hold +0.701 ps at FF, 119.43 mW). equiv proved 9,701 of 9,701 registers in both respin configurations and frozen passed 5 of 5 in each. ``make check-xor`` found every layer below M1 identical in both comparisons (17,844,653 shapes), ``make check-xor-bad`` failed on 12 layers, as it must, and signoff/pending was empty. The own checks' logs of revisions A and B, and the two ECO reports, are byte for byte full-4's.

Mutants, default draw, in the recording runs: each configuration caught 26 of 30 drawn, the bar, and 18 of 20 of the control draw (survivors 94 and 104). Revision A's drawn survivors were 1, 15, 18 and 22. Mutant 1 had been proved equivalent in every kept sign-off run of revision A; here its proof, started at 05:16 while the flag's ECO route ran beside the sign-off run, was undecided at the command's limit of 20 CPU seconds (187 s of wall time). In revision A's ``--release`` run, alone on the machine, it was proved equivalent in 9.9 s and revision A caught 27 of 30. The flag's and revision B's survivors were 1, 15, 18 and 23, as in every run since release 1.0. The record Norris-DPDA surviving mutants answers each.

The bench passed in every run. Its eleven runs (revision A; the respin configurations add the overflow run) took 41.8 s of wall time together in the recording run, for 24.3 s of CPU time, and 28.4 s (25.5 s of CPU time) in the ``--release`` run alone on the machine; the respin configurations' twelve runs took 47.8 s (flag) and 40.1 s (B) in the recording runs, for 31.4 s of CPU time each, and 64.7 s (30.4 s of CPU time) in revision B's ``--release`` run beside the flag's, and 32.5 s (29.6 s of CPU time) in the flag's ``--release`` run alone on the machine. In the ``--release`` runs revision A caught 27 of 30 drawn (mutant 1 proved equivalent) and the flag and revision B 26 of 30 (survivors 1, 15, 18 and 23), each 18 of 20 of the control draw. The sign-off command's help (function) asks for all runs under 40 seconds together; that holds alone on the machine and not beside the make's ECO routes, and stays an open item (Norris-DPDA, section Open items).

full-4: the first release run, resumed
--------------------------------------

full-4 ran ``make signoff SIGNOFF_ARGS=--record`` (NUM_CORES = 8, the default) in a clean clone of commit 97dc4ff with an empty build folder, on sign-off version 1.6d, from 21:22. The CI run of the same commit shared the machine until 21:44 (it passed, in 21.7 minutes). It was not one uninterrupted make. Revision A's recording run passed at 23:39, and a ``--release`` run of revision A was started beside the make at 23:46. With the flag's recording run and the skip's ECO route that was more than the machine's 47 GB: at 00:20 the kernel's out-of-memory killer ended the flag's recording run (a python process of the command, 14 GB), after its frozen check had passed, and the make stopped once the ECO route had finished (rc 2). At 00:33 ``make signoff-flag signoff-revb SIGNOFF_ARGS=--record`` ran in the same clone and build folder: every build result of the first make was kept by its content stamps, revision B's GDS (not yet streamed) was written, and the two sign-off runs, revision B's views, own checks and read-back, both XORs and the XOR's bad case ran as ``make signoff`` runs them. It ended at 01:57 with rc 0. The ``--release`` runs of the flag and revision B followed, each with an output folder of its own, beside at most one other run. A ``--release`` run beside the make's recording runs needs more memory than the machine has while an ECO route runs too.

=====================================  ======  ========  =====================================================
Step                                   Start   Minutes   Result
=====================================  ======  ========  =====================================================
synthesis, A, flag and B               21:22   6         75,585, 75,645 and 75,570 cells
floorplan to detailed placement        21:25   16
clock tree                             21:41   8
global route with repair               21:50   9
detailed route                         21:58   27        0 markers
repair stage and fill                  22:26   35
GDS, A; sign-off, views, own checks    23:01   38        SIGNOFF PASS; views 34 of 34; own checks pass
ECO, change 2 (flag)                   23:01   36        19 spare cells rewired, 40 nets rerouted, 0 markers
ECO, change 1 (skip), on the flag's    23:37   40        18 spare cells rewired, 30 nets rerouted, 0 markers
sign-off, flag                         23:40   40        ended by the out-of-memory killer at 00:20
second make: sign-off, flag; XOR       00:33   40        SIGNOFF PASS; below M1 identical
second make: B's GDS, views, checks    00:33   20        views 34 of 34; own checks pass
second make: sign-off, B; XORs         01:13   44        SIGNOFF PASS; below M1 identical; bad case fails
=====================================  ======  ========  =====================================================

The verdicts of the recording runs and of the ``--release`` runs::

    SIGNOFF PASS norris_dpda: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS norris_dpda_flag: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS norris_dpda_revb: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    --release:
    SIGNOFF PASS norris_dpda: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS norris_dpda_flag: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS norris_dpda_revb: 30 passed; not applicable: antenna, rebuilt, levels, faults

runs/signoff.csv came out unchanged in all three configurations: revision A as full-3 (84,778 cells, setup +26.357 ps, hold +0.701 ps at FF, 119.43 mW), the flag and revision B with full-3's figures (setup +26.351 ps, hold +0.700 and +0.746 ps, 75,645 and 75,570 synthesised cells). equiv proved 9,701 of 9,701 registers in both respin configurations, frozen passed 5 of 5 in each, and the own checks repeated full-3's figures (revision A: insertion 310.3 ps, skew 48.0, 43.1 and 42.8 ps, 0.62% spare area and 33.6 um; revision B: insertion 311.0 ps, skew 48.3, 43.2 and 43.0 ps, 32 spare cells in use). Mutants, default draw: revision A 27 of 30 (survivors 15, 18 and 22; mutant 1 proved equivalent) and 18 of 20 of the control draw; the flag and revision B 26 of 30 (survivors 1, 15, 18 and 23) and 18 of 20 each, every survivor answered in the record Norris-DPDA surviving mutants.

Release 1.1
===========

Release 1.1 closes revision B's equivalence in the sign-off command, so that both respin configurations pass with signoff/pending empty, and makes ``make signoff`` write and read back both revisions' hand-off views. Revision A's RTL, scripts and layout are release 1.0's.

The respin's equivalence: cause and attempts
--------------------------------------------

In release 1.0 (run full-2) the sign-off command's equiv item failed in both respin configurations with::

    fail registers: 5 of 9701 registers' next states differ from the synthesised netlist: build_done_reg,
    u_store.gen_channel[0].u_channel.ram_enable_hi_reg, u_store.gen_channel[0].u_channel.ram_enable_lo_reg,
    u_store.gen_channel[1].u_channel.ram_enable_hi_reg, u_store.gen_channel[1].u_channel.ram_enable_lo_reg

and points.txt held the same five as ``differs registers`` lines. The five registers read merge_term[3] of the basis store. Synthesis merges each bit of merge_term[3] into one of the kept channel copies that load the same bit of merge_term[2] (merge_hi_copy for bit 3, merge_slot_copy for bits 2 to 0; the plan, Store control copies), and which copy it keeps follows the order of the netlist. A trace of each netlist's next-state cones gave:

=========================  ===================================  =====================================
Netlist                    bit 3 (build_done and the enables)   bits 2 to 0 (build_done)
=========================  ===================================  =====================================
revision A                 channel 1 merge_hi_copy[3]           channel 0 slot[2], channel 1 slot[1:0]
flag, 1.0                  channel 0 merge_hi_copy[2]           channel 1 slot[2:0]
B, 1.0                     channel 0 merge_hi_copy[3]           channel 1 slot[2:0]
=========================  ===================================  =====================================

The check pairs registers by name, and the copies that the two netlists read are then distinct registers whose equality it does not use, so the five next states differ. The flow, not the command, made the two netlists read different copies, so the 'tool:' reason did not hold.

Three ways were tried. The first is release 1.0's (equiv-probe): sign-off version 1.6d, no change to the design, the same five registers. The next two ran the command's equiv alone (``--only equiv``, version 1.6d) on a stand-in configuration that is not committed: revision A's synthesised netlist linked into a database as the final netlist and a resynthesised flag netlist as files.synth, as in equiv-probe. In the stand-in ``s_axi_rdata[7]_reg`` reads the flag that revision A's netlist lacks and ``overflow_reg`` has no partner, so one register must differ even where the five are proved.

=====================  ======================================================  ====================================================
Run                    Change                                                  equiv, points.txt
=====================  ======================================================  ====================================================
equiv-probe (1.0)      none; version 1.6d                                      6 of 9655 differ: the five and s_axi_rdata[7]_reg
equiv-keep             the respin's synthesis keeps merge_term[3] as a          6 of 9655 differ: the five and s_axi_rdata[7]_reg;
                       register of its own (a keep attribute on its flops       the four kept merge_term[3] flops are not listed
                       after the memory is mapped); the five read it            as without a partner (114 s)
equiv-copy             eco/copies.patch: the respin's RTL reads the copies      1 of 9655 differs: s_axi_rdata[7]_reg, the
                       that revision A's netlist reads, in place of             stand-in's own miss; the five are proved (98 s)
                       merge_term[3]
=====================  ======================================================  ====================================================

equiv-keep did not help: the command does not prove the kept merge_term[3] equal to the copy that revision A's layout reads. equiv-copy did, and its patch is now the first of each respin's patches. Every copy of a bit loads the same bit of merge_term[2] at every clk_core edge, as merge_term[3] does, and none has a reset, so the patched RTL differs from the old one only before the first clock edge, where merge_term[3] itself is unknown; the plan (Store control copies) states this. The bench on both patched revisions, the rtl check against the patched RTL and gatesim cover the patched RTL in every sign-off run of the respin configurations.

The patch was then checked on the real configurations, on full-2's layout and ECO databases with the flag and revision B resynthesised from the patched RTL (commit 14373d2) and signoff/pending empty (run preview-1.1, output folders of their own). Revision B: ``SIGNOFF PASS norris_dpda_revb: 30 passed; not applicable: antenna, rebuilt, levels, faults``, equiv 6 of 6 items (``9701 of 9701 registers' next states proved equal to the synthesised netlist``, 1,232 s). The flag's first run was killed by the kernel's out-of-memory killer (a 13 GB process of the command) when both configurations started at once beside nothing else; run again alone it gave ``SIGNOFF PASS norris_dpda_flag: 30 passed``, equiv 6 of 6 (646 s). points.txt of each holds only the 15 registers that exist only in the final netlist (the tree's gate copies and the scan lockup latches, which [[inserted]] covers). Both caught 26 of 30 drawn mutants (86.7%, survivors 1, 15, 18 and 23) and 18 of 20 of the control draw.

With every register proved by the command, ``make check-clone-equiv``, which proved only the registers that points.txt listed, covers nothing more, and it is removed with its script and bad case.

full-3: both revisions signed off from one recorded make signoff
----------------------------------------------------------------

full-3 is one ``make signoff SIGNOFF_ARGS=--record`` (NUM_CORES = 8, the default) in a clean clone of commit 54676ce with an empty build folder, on sign-off version 1.6d. The three sign-off runs each held the record lock, so they ran one after the other, while the ECO routes, views and own checks went on beside them. It took 3 h 48 min and 39.7 GB of memory at most (sampled every 30 seconds); the flag's preview-1.1 run shared the machine until 16:39, a CI run at a lower priority from 16:40 to 17:02, and the ``--release`` runs of revision A and the flag from 18:55.

=====================================  ======  ========  =====================================================
Step                                   Start   Minutes   Result
=====================================  ======  ========  =====================================================
synthesis, A, flag and B               16:12   4         75,585, 75,645 and 75,570 cells
floorplan to detailed placement        16:14   15
clock tree                             16:29   8
global route with repair               16:37   8
detailed route                         16:45   30        0 markers
repair stage and fill                  17:15   33
GDS, A; sign-off, views, own checks    17:48   33        SIGNOFF PASS; views 34 of 34; own checks pass
ECO, change 2 (flag)                   17:49   31        0 markers, 0 antenna nets
ECO, change 1 (skip), on the flag's    18:20   33        0 markers, 0 antenna nets
sign-off, flag; XOR                    18:21   51        SIGNOFF PASS; below M1 identical
sign-off, views, own checks, B; XOR    18:53   68        SIGNOFF PASS; views 34 of 34; own checks pass; below M1 identical
=====================================  ======  ========  =====================================================

The verdicts of the recording runs, and of the ``--release`` runs on the same build afterwards, each with an output folder of its own::

    SIGNOFF PASS norris_dpda: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS norris_dpda_flag: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS norris_dpda_revb: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    --release:
    SIGNOFF PASS norris_dpda: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS norris_dpda_flag: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS norris_dpda_revb: 30 passed; not applicable: antenna, rebuilt, levels, faults

A recording run marks record not applicable, since it writes the record; the ``--release`` runs compare every figure with the record just written, and passed it.

Revision A came out as full-2's and route-4's: 0 markers after detailed routing, 84,778 placed cells and 10,457.6 um2, setup +26.357 ps at SS in func, hold +0.701 ps at FF (+15.2 ps at SS, +7.2 ps at TT), 119.43 mW, IR drop 1.94% on VDD and 1.96% on VSS, 509,272 um of wire, DRC on 96 of 476 windows, 27 of 30 drawn mutants caught (90%; survivors 15, 18 and 22; mutant 1 proved equivalent) and 18 of 20 of the control draw, so runs/signoff.csv's rows for revision A are unchanged. The own checks passed with full-2's figures: scan shift (52 items), four-state reset check (16 items), cells (0.62% spare area, 33.6 um) and clock tree (insertion 310.3 ps; skew 48.0, 43.1 and 42.8 ps).

The ECO stages gave full-2's reports to the last line but their run times (32.2 and 32.7 minutes, beside the sign-off runs): 19 and 18 spare cells rewired, 40 and 30 nets rerouted, 0 router markers and 0 antenna nets. The respin configurations: equiv 6 of 6 items in each (9,701 of 9,701 registers' next states proved equal to the resynthesised netlist); rtl 7 of 7; frozen 5 of 5; setup +26.351 ps and hold +0.700 ps (flag) and +26.351 ps and +0.746 ps (B), revision A's own paths; routing, drc, lvs and electrical pass; 26 of 30 drawn mutants caught in each (86.7%, survivors 1, 15, 18 and 23, against the bar of 85%) and 18 of 20 of the control draw. The record changed in one figure of each: synth_cells, 75,688 to 75,645 for the flag and 75,635 to 75,570 for revision B, as the patched RTL synthesises to fewer cells. ``make check-xor`` found every layer below M1 identical in both comparisons (17,844,653 shapes), with the metal changes of full-2, and ``make check-xor-bad`` failed on 12 layers below M1, as it must. The own checks passed on revision B with full-2's figures: scan shift (52 items), four-state reset check (16 items), cells (32 spare cells in use) and clock tree (insertion 311.0 ps; skew 48.3, 43.2 and 43.0 ps).

Hand-off views: ``make views`` and ``make views-revb`` ran inside the sign-off targets, beside the sign-off runs, and ``make check-views`` and ``make check-views-revb`` passed 34 of 34 items each (``CHECK VIEWS PASS (34 of 34 items pass)``). ``make check-views-bad`` was not run in full-3; it is not part of make signoff.

Not run: the flag configuration has no own checks or views of its own, since it is a fallback for revision B. The ECO scripts' new order (routed database renamed after the report) ran only on its good path; no report error was made to test that the routed database stays.

Release 1.0
===========

full-2: both revisions from one make signoff
--------------------------------------------

full-2 is one ``make signoff`` (NUM_CORES = 8, the default) in a clean clone of commit 18e4ace with an empty build folder, on the sign-off command version 1.6d. At 14 minutes, during global placement and before any sign-off run had started, the clone was pulled to commit 0952ef7, which changes only the reasons of the two rows in signoff/pending. Every input of the build and of the three configurations is therefore commit 0952ef7's. The make ran three jobs, so that the respin's synthesis ran beside revision A's flow and the ECO routes beside the sign-off runs. It took 2 h 55 min and 34.6 GB of memory at most (sampled every 30 seconds), on a machine with no other run.

=====================================  ======  ========  =====================================================
Step                                   Start   Minutes   Result
=====================================  ======  ========  =====================================================
synthesis, A, flag and B               06:52   6         75,585, 75,688 and 75,635 cells
floorplan to detailed placement        06:55   16
clock tree                             07:11   7
global route with repair               07:18   9
detailed route                         07:28   28        0 markers after four iterations
repair stage and fill                  07:57   30
GDS, A; sign-off and own checks, A     08:26   29        SIGNOFF PASS; own checks pass
ECO, change 2 (flag)                   08:27   27        0 markers, 0 antenna nets
ECO, change 1 (skip), on the flag's    08:54   22        0 markers, 0 antenna nets
sign-off, flag; clone equiv; XOR       08:55   33        SIGNOFF OPEN (equiv); 5 of 5; below M1 identical
sign-off and own checks, B; XOR        09:16   31        SIGNOFF OPEN (equiv); own checks pass; 5 of 5; below M1 identical
=====================================  ======  ========  =====================================================

The verdicts::

    SIGNOFF PASS norris_dpda: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF OPEN norris_dpda_flag (not signed off): 29 passed; open: equiv; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF OPEN norris_dpda_revb (not signed off): 29 passed; open: equiv; not applicable: antenna, rebuilt, levels, faults

Revision A
~~~~~~~~~~

Revision A came out as route-4's: the same iteration counts in detailed routing (16,594 markers in the first iteration, 0 after the fourth), 84,778 placed cells and 10,457.6 um2, and the sign-off's figures equal route-4b's to the last digit that runs/signoff.csv holds (setup +26.357 ps at SS in func, hold +0.701 ps at FF, 119.43 mW, 509,272 um of wire, 43,748 timed endpoints), so record passes. The other figures of the run: hold +15.2 ps at SS and +7.2 ps at TT; clk_core's mean arrival 271.3 ps at SS; IR drop 1.96%; 0 router markers and 0 deck markers; coverage 100% of lines and branches; 90% of the drawn mutants and of the control draw caught. Lock passed in this clone; it read not applicable in route-4's.

The own checks on revision A passed with route-4's figures: scan shift through all 16 chains (52 items), the four-state reset check (16 items), cells (56.38% utilization, SLVT 780 of 84,778 cells, spare cells 0.62% of cell area, 33.6 um at most from a spare) and the clock tree (skew 48.0, 43.1 and 42.8 ps at SS, FF and TT; clock-pin slew 29.3 ps at TT).

Revision B
~~~~~~~~~~

The ECO stages gave revb-2's results, in less time since no other route ran beside them:

==============================  =========================  =========================
Figure                          flag (change 2)            B (both changes)
==============================  =========================  =========================
spare cells rewired             19 (17 gates, 1 flop,      18 (15 gates, 3 lane
                                s_axi_rdata[7]_reg)        enable flops)
nets rerouted                   40                         30
other nets' wires moved         25                         16
router markers, antenna nets    0, 0                       0, 0
setup, SS (flow, extracted)     +26.4 ps                   +26.4 ps
hold, FF (flow, extracted)      +0.7 ps                    +0.7 ps
setup through the ECO's cells   +189.6 ps                  +456.4 ps
hold through the ECO's cells    +17.3 ps                   +21.0 ps
run time                        26.7 min                   21.9 min
==============================  =========================  =========================

The sign-off command's figures for the flag: frozen passes 5 of 5 (0 cells added, removed, resized or moved; 66 nets rerouted in its count, against revision A), setup +26.351 ps, hold +0.700 ps, 119.44 mW, 0 router and deck markers, lvs and rtl pass. For B: frozen passes 5 of 5 (98 nets rerouted), setup +26.351 ps, hold +0.746 ps, 119.43 mW, 0 router and deck markers, lvs and rtl pass. Both respin configurations caught 86.7% of the drawn mutants (26 of 30, against 85% at least) and 90% of the control draw.

``make check-xor`` found every layer below M1 identical between revision A and each revision, with the changed shapes per metal layer of revb-2 (flag: M1 86, M2 2,878, M3 2,026, M4 694, M5 217, M6 58, M7 3, V1 to V6 1,459; B: M1 97, M2 3,595, M3 3,027, M4 838, M5 250, M6 67, M7 3, V1 to V6 2,087; 17,844,653 shapes below M1 in each comparison). ``make check-xor-bad`` moved one INVx1 at (135.486, 120.420) um by a site, and the comparison failed on 12 layers below M1, as it must.

Equivalence: equiv leaves the same five registers unproved in both configurations as in revb-2 (``build_done_reg`` and the four ``ram_enable`` registers of the basis store channels), which stand open on their 'tool:' rows, and ``make check-clone-equiv`` proved all five in each (``CHECK CLONE EQUIV PASS (5 of 5 registers)``). The rtl check, which compares the final netlist with the patched RTL, passed in both.

The own checks passed on revision B's database, patched RTL and extracted views: scan shift through all 16 chains (52 items), the four-state reset check (16 items), cells (32 spare cells in use, each input driven, every free spare tied) and the clock tree (insertion 311.0 ps at SS; skew 48.3, 43.2 and 43.0 ps at SS, FF and TT; clock-pin slew 29.3 ps).

Hand-off views
~~~~~~~~~~~~~~

After the make, ``make views`` and ``make views-revb`` wrote the remaining views in the same clone (netlists, LEF, GDS copy and SDC files; the Liberty and SPEF files come from the sign-off targets). ``make check-views`` failed on all 34 items in the clone: the check runs its tools in its work folder, and the clean checkout's build folder is a relative path, which revb-2's absolute build folder had hidden. Commit 7991a61 takes the paths from the folder of the call, and from that commit's checkout on the same build folder ``make check-views`` passed 34 of 34 items on revision A's views, and 34 of 34 on revision B's (``make check-views-revb``), and ``make check-views-bad`` failed on exactly its seven faults.

Release bars
~~~~~~~~~~~~

After the make, ``signoff run signoff/norris_dpda.toml --release`` ran in the same clone on full-2's build of revision A, with an output folder of its own (22 minutes): ``SIGNOFF PASS norris_dpda: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults``, with the same figures. The respin configurations were not run with ``--release``, since their equiv item is open.

Not run
~~~~~~~

``SIGNOFF_ARGS=--record`` was not given, so runs/signoff.csv keeps the figures of route-4b and revb-2, which full-2's equal (record passes in each configuration). The flag configuration has no own checks or views of its own, since it is a fallback for revision B.

equiv-probe: the equivalence of the respin with signoff 1.6d
------------------------------------------------------------

Before full-2 reached its ECO routes, the equiv check of signoff 1.6d ran alone on a stand-in configuration (not committed): revision A's synthesised netlist, linked into a database, as the final netlist, and the flag's resynthesised netlist as files.synth, both from full-2's build. It failed on six registers: the same five as in revb-2, and ``s_axi_rdata[7]_reg``, which reads the flag that revision A lacks; ``overflow_reg`` has no partner. The five are not proved because the two netlists read different copies of merge_term[3], as before, so both 'tool:' rows stay in signoff/pending.
