Norris-DPDA surviving mutants
=============================

The sign-off command's mutants check draws 30 mutants over all modules and 20 more in control logic, each one bit of one operator, condition, constant or register inverted or stuck, or a reset lost, and runs the bench on each. Its bars are 85% of the full draw (26 of 30) and 70% of the control draw (14 of 20). A mutant that a proof shows to change no output is replaced ("equivalent"), and one that changes only a RAM's pins while idle is "set aside"; a proof still undecided at the command's fixed limit of 20 CPU seconds leaves a survivor. This record answers every survivor of the default draw in the three configurations and of two further draws on revision A, either with a bench check that fails with the mutant on, or with the reason, read from the RTL, why no output can change. Mutant numbers are the command's, from mutants/mutants.csv of the run named; the respin configurations number the default draw differently from mutant 20 on, because the flag adds logic. Line numbers are those of the RTL that the configuration reads: rtl/ for revision A, the patched copy for the flag and revision B.

Runs
----

=============  ========  =============  ===================  =================================  ===================
Run            Commit    Configuration  Drawn caught         Drawn survivors                    Control caught
=============  ========  =============  ===================  =================================  ===================
full-3         54676ce   A              27 of 30 (1 eq.)     15, 18, 22                         18 of 20 (1 eq.)
full-3         54676ce   flag           26 of 30             1, 15, 18, 23                      18 of 20 (1 eq.)
full-3         54676ce   B              26 of 30             1, 15, 18, 23                      18 of 20 (1 eq.)
full-4         97dc4ff   A              27 of 30 (1 eq.)     15, 18, 22                         18 of 20 (1 eq.)
full-4         97dc4ff   flag           26 of 30             1, 15, 18, 23                      18 of 20 (1 eq.)
full-4         97dc4ff   B              26 of 30             1, 15, 18, 23                      18 of 20 (1 eq.)
full-5         53c653a   A              26 of 30             1, 15, 18, 22                      18 of 20 (1 eq.)
full-5         53c653a   flag           26 of 30             1, 15, 18, 23                      18 of 20 (1 eq.)
full-5         53c653a   B              26 of 30             1, 15, 18, 23                      18 of 20 (1 eq.)
full-6         3b7cded   A              27 of 30 (1 eq.)     15, 18, 22                         18 of 20 (1 eq.)
full-6         3b7cded   flag           26 of 30             1, 15, 18, 23                      18 of 20 (1 eq.)
full-6         3b7cded   B              26 of 30             1, 15, 18, 23                      18 of 20 (1 eq.)
probe-seed1    b9d5110   A, seed 1      28 of 30 (1 eq.)     1, 7                               20 of 20
probe-seed2    b9d5110   A, seed 2      28 of 30             14, 27                             19 of 20 (94)
probe-seed1b   b9d5110+  A, seed 1      29 of 30 (1 eq.)     7                                  20 of 20
probe-seed2b   97dc4ff   A, seed 2      28 of 30             14, 27                             19 of 20 (94)
probe-seed2c   6d23793   A, seed 2      29 of 30             14                                 19 of 20 (94)
=============  ========  =============  ===================  =================================  ===================

"eq." counts mutants proved equivalent and replaced; each respin configuration also sets one mutant aside (17, an address bit of a store macro inverted at every access), as revision A does. The control survivors of the default draw are 94 and 104 in all three configurations (93 is proved equivalent). full-3's, full-4's and full-5's rows are from their recording sign-off runs (``make signoff SIGNOFF_ARGS=--record``, clean clone); full-4 and full-5 have the registers run's staging check, and full-5 is release 1.2's run (commit 53c653a, whose build and sign-off inputs are commit 97dc4ff's). Their survivors are full-3's, except that mutant 1 survived in full-5's recording run of revision A, whose proof was still undecided at the limit (`Mutant 1`_); full-5's ``--release`` run of revision A proved it equivalent and caught 27 of 30. full-6 is release 1.2.1's run (commit 3b7cded), whose bench adds the read-wait check and the changes to the reset runs, and whose make keeps the jobs beside each sign-off run within the cores that the run leaves free; its survivors are full-3's, and its ``--release`` runs, each alone on the machine, drew the same: revision A 27 of 30 with mutant 1 proved equivalent, the flag and revision B 26 of 30 with survivors 1, 15, 18 and 23. The probe runs are ``signoff run signoff/norris_dpda.toml --only mutants --seed N`` with a folder of their own, on the RTL and bench of the commit given: probe-seed1 and probe-seed2 on the bench of release 1.1, probe-seed1b and probe-seed2b on the bench with the staging check below (commit 97dc4ff; probe-seed1b ran on the work tree just before that commit, with the same bench, marked ``+``), which catches seed 1's mutant 1 and leaves the other probe survivors as they were, and probe-seed2c on the bench of release 1.2.1 (commit 6d23793), whose registers run checks the read wait (`Seed 2, mutant 27`_). The release keeps the default draw; the probes show that the bench is not fitted to one draw.

Default draw
------------

.. list-table::
   :header-rows: 1

   * - A
     - flag, B
     - Place (A / flag, B)
     - Change, as the command states it
     - Answer
   * - 1
     - 1
     - dpda_gram.sv:135 / 138
     - the value after 'if (sweep_end) begin' stuck at 1, in the logic of u_gram.previous_valid
     - no output can change: `Mutant 1`_
   * - 15
     - 15
     - dpda_gram_ram.sv:11
     - u_gram.ram_enable stuck at 1 at pin ce_in of u_gram.u_ram.u_macro
     - no output can change: `Mutant 15`_
   * - 18
     - 18
     - dpda_gram.sv:302 / 305, 309 (B)
     - u_basis.rst_n stuck at 1 in 'if (!rst_n) begin', in the logic of u_gram.result_ack_toggle
     - no output can change within the interface's resets: `Mutant 18`_
   * - 22
     - 23
     - dpda_channel.sv:77
     - u_store.gen_channel[0].u_channel.merge_slot[0] stuck at 1 in 'merge_slot == 3'(slot)', in the logic of u_store.gen_channel[0].u_channel.merged ($eq, pin A, bit 0 of 3)
     - no output can change: `Mutant 22`_
   * - 94 (ctl.)
     - 94
     - dpda_gram.sv:157 / 160, 164 (B)
     - u_gram.lane_clock_enable stuck at 1
     - no output can change: `Mutant 94`_
   * - 104 (ctl.)
     - 104
     - dpda_store.sv:139 / 149
     - 'build_index[8] == 1'(channel)' stuck at 1 in 'build_valid && build_index[8] == 1'(channel)', in the logic of u_store.gen_channel[0].build_read
     - no output can change: `Mutant 104`_

The command's verdict for each is "survived" with its proof undecided: the sequential proof (ABC's dprove under ``prlimit --cpu=20``) left an empty log in full-3, full-4 and full-5, as a proof ended at the limit does. Mutant 1 is the exception in revision A, where the command proved it equivalent in every sign-off run kept on this machine but full-5's recording run (see `Mutant 1`_).

Mutant 1
~~~~~~~~

The change: at the end of each sweep every lane's previous_valid becomes 1, not the lane's current_valid. The schedule holds 152 entries in 51 sweeps of three lanes, so only the last sweep has a lane without an entry (lane 2, entry 152, whose current_valid is 0); in every other sweep current_valid is 1 in all lanes and the mutant changes nothing. After the last sweep the Gram adder then also reads and writes entry 152 of the Gram store. Lane 2 had its accumulate enable at 0 for that whole sweep (lane_accumulate_enable takes next_valid) and its accumulator restarted at sample 0 (accumulate_first follows the sample index alone), so its held sum is 0 and the write puts back the old value of entry 152, or 0 with ACCUMULATE 0. Entry 152 is outside the results window, whose rows 0x40 to 0xD7 give entries 0 to 151 (result_select in dpda_regs.sv), and no other logic reads the Gram store. In the flag and revision B, the overflow taps of that add see an addend of 0, and an add of 0 cannot overflow, so OVERFLOW cannot change either. With the skip of revision B the lane's enable is also masked by sample_inside, which changes nothing here.

The command's verdicts: revision A, equivalent in full-2's, full-3's and full-4's sign-off runs and in their ``--release`` runs; the first proof step decided it, in 11.0, 12.8, 19.2, 13.4, 19.4 and 29.8 s of wall time (from the proof's command file to its log, in that order), under a limit of 20 CPU seconds, so that the last, in a ``--release`` run that shared the machine with two other runs, used less CPU time than wall time. It was a survivor in the CI run of commit 19bec4c recorded in release 1.1 (26 of 30), so the step's time reaches the limit on a busier machine. It was a survivor again in full-5's recording run of revision A, the release run: the proof's command file was written at 05:15:43 and its log, empty, at 05:18:50 (187 s of wall time), while the same make ran the flag's ECO route (8 threads) beside the sign-off run, whose other checks also ran side by side (revision A's views and own checks had ended at 05:12), and the proof ended undecided at the limit. Revision A then stood at the bar, 26 of 30, and passed. In full-5's ``--release`` run of revision A, alone on the machine, the first step decided it in 9.9 s. In full-6's recording run, at 7 cores beside the flag's 8-thread ECO route, the command proved it equivalent again; its proof's command file was written at 12:01:48 and its log at 12:03:28, an interval that includes any wait in the command's queue of jobs. Flag and revision B: survived in full-2, preview-1.1, full-3, full-4 and full-5; the first step did not decide it and the sequential proof's log is empty at the limit, except revision B in full-2, where it reached "No output failed in 7 frames" and its limit of 8 frames before the CPU limit.

Mutant 15
~~~~~~~~~

The change: the Gram store macro is enabled in every clk_core cycle. The write enable is unchanged, and ram_write is 1 only where ram_enable is also 1 (dpda_gram.sv, GRAM STORE ACCESS), so the mutant adds only reads, at whatever address is registered. read_word loads from the macro only in the cycle after an enabled read, that is, with add_valid[2] and add_access[2] (issued with ram_enable = previous_valid of the same lane) or with result_stage[2] and result_read (issued with ram_enable = result_take). In both cases the read in the cycle before is the one that the unmutated design makes, and an extra read one cycle later changes the macro's output only after read_word has loaded. A RESULT access and an add never meet, because result_take needs BUSY low and the adds end before BUSY falls. No output can change; these are reads that no output uses, the case the command sets aside where its analysis finishes.

Mutant 18
~~~~~~~~~

The change: the core reset no longer clears result_ack_toggle. The register file sees the toggle only as an edge, ack_event = ack_sampled ^ ack_seen (dpda_regs.sv, CORE SIGNALS), so the toggle's level after a reset does not matter, and a core reset clears result_request_toggle and result_seen together, so no access is taken from a stale toggle. The one difference is the edge that the unmutated reset makes when the toggle was 1. That edge comes after core_rst_n is low, so the register file samples core_reset in the same clk_cfg edge or before, and the interface's minimum low time of rst_core_n (16 clk_core cycles, Norris-DPDA interface, Resets) keeps core_reset high for the event's cycle. While core_reset is high an outstanding RESULT access ends with SLVERR whether or not the event comes (wait_ends and wait_okay), and result_refused refuses new ones, so the event changes nothing. No output can change for any reset that the interface allows. A core reset shorter than one clk_cfg cycle could be missed by the register file and would show the difference (an outstanding access that never ends); the interface does not allow it, and the bench keeps to the interface.

Mutant 22
~~~~~~~~~

The comparator that the mutant changes is slot 1's: in mutated.v of full-3 the mutant's bit drives ``{merge_slot[2:1], merge_slot[0] | on[22]} == 1``. Channel 0 then also writes the sample of term 0 (and of term 8, in the high half) into slot 1 of each word. The build runs in term-major order (dpda_basis.sv), so every word of channel 0 is read, merged and written again in term 1's pass (term 9's for the high half), which puts term 1's sample into slot 1 and keeps the other slots. The sweeps start only after build_done, when every slot holds what the unmutated design holds, and a build cut short by a reset is redone in full by the next capture. No output can change. (An even slot's comparator with bit 0 forced to 1 would never match and would leave its slot unwritten, which every capture check fails on.)

Mutant 94
~~~~~~~~~

The change: the lanes' clock gate is always open. In the unmutated design it opens at START and closes when the Gram adds end. While it is open with no sweep, the lanes' accumulate enables are 0 (lane_accumulate_enable is 0 outside the sweeps), so enable_stage holds 0, the accumulators add 0, and hold_real and hold_imag load only with accumulate_handoff, which follows the last sample of a sweep. The operand and product pipelines do load while idle, but at the next sweep every product that reaches the accumulator is masked by enable_stage until the sweep's own products arrive, and accumulate_first restarts the sum at sample 0. No output can change. This is a power-saving enable whose extra loads nothing uses; the command's proof of it did not finish.

Mutant 104
~~~~~~~~~~

The change: channel 0 also reads its macros in the build cycles of channel 1 (indices 256 to 511). Channel 0's read register loads every cycle, but its merge is written back only three cycles after one of its own reads (build_write needs merge_index[3][8] = 0), and the read register then holds the word of that read, because a later extra read changes the macro's output only after the read register has loaded. Where an extra read meets one of channel 0's own writes (indices 253 to 255 against 256 to 258), both come from the same term and so the same half, the write keeps its address (build_write comes first in access_address) and the macro writes as before. The sweeps do not overlap a build. No output can change; these are reads that no output uses.

Probe draws
-----------

.. list-table::
   :header-rows: 1

   * - Seed
     - Number
     - Place
     - Change, as the command states it
     - Answer
   * - 1
     - 1
     - dpda_regs.sv:197
     - u_regs.result_access stuck at 1 in 'result_access && access_is_write', in the logic of u_regs.staging_write
     - caught by ``test=registers`` in probe-seed1b
   * - 1
     - 7
     - dpda_halfband.sv:179
     - u_halfband.total[34] stuck at 0 in 'total[35:30] == '0', in the logic of u_halfband.rounded
     - no output can change: `Seed 1, mutant 7`_
   * - 2
     - 14
     - dpda_clock_gate.sv:9
     - scan_en inverted at pin SE of u_capture.u_write_clock_gate.u_cell
     - no output can change: `Seed 2, mutant 14`_
   * - 2
     - 27
     - dpda_regs.sv:108
     - u_regs.write_ready inverted in 'write_last <= write_ready;', in the logic of u_regs.write_last
     - caught by ``test=registers`` in probe-seed2c: `Seed 2, mutant 27`_
   * - 2
     - 94 (ctl.)
     - dpda_control.sv:114
     - 'next_state == BUILD' stuck at 1, in the logic of u_control.build_clock_enable
     - no output can change: `Seed 2, mutant 94`_

Seed 1, mutant 1: the staging register of the results window was written by every write at word offsets 0 to 2, whatever its address. The interface says that only writes to words 0 to 2 of the results window go to the staging register (Norris-DPDA interface, Registers, RESULT). The registers run now stages words 0 to 2 of entry 7, writes TERM 4 to 6, COEF 0 to 2 and three unmapped addresses at those offsets, then word 3, and compares the store with the model. With the mutant on, the command's rerun of it (mutants/runs/1.log.cmd of probe-seed1b) ends ``BENCH FAIL: staging beside other writes: 1 RESULT entries differ from the model``; without it every run passes (bench 15 of 15 items).

Seed 1, mutant 7
~~~~~~~~~~~~~~~~

The change: the saturation test of the half-band's sum ignores bit 34 when it checks for a small positive sum. That matters only for a sum in [2^34, 2^34 + 2^30), and the sum cannot reach 2^34: the centre tap's product is at most 2^15 · 2^15 = 2^30, each of the six pair products at most 2^16 · 2^15 = 2^31 (a pair sum of 17 bits times a 16-bit coefficient, both at their negative ends), and with the rounding constant the sum is at most 13 · 2^30 + 2^14 < 2^34. For a negative sum bit 35 is 1 and the test is false either way. No output can change, for any coefficients and samples.

Seed 2, mutant 14
~~~~~~~~~~~~~~~~~

The change: the capture's write clock gate is always open in the functional mode. Behind it, ref_count and obs_count change only with arm_event or a sample write, both of which come only while the unmutated gate is open (write_clock_enable = arm_pending || armed || running, and arm_event needs arm_pending). The sample registers do load while idle, but they are used only in the armed and running states, and each clock edge into those states already had the gate open (the gate opens in the cycle of the arm event, dpda_capture.sv, WRITE CLOCK GATE), so the samples that they hold there are the same. No output can change.

Seed 2, mutant 27
~~~~~~~~~~~~~~~~~

The change: after a write the slave prefers a write again, and after a read a read, where the unmutated slave alternates when a read and a write are offered together. Every transfer is still answered correctly, but a read offered beside a stream of writes can wait for ever. The interface now bounds that wait while it keeps the order of two offered transfers free: an offered read waits for at most one write that the slave decides to accept after it sees the read, and a write likewise for reads (Norris-DPDA interface, AXI4-Lite protocol).

The registers run checks the bound in both directions. A stream of writes to TERM 8 holds AWVALID, WVALID and BREADY high, so that its next write is offered in the cycle of each response, while three reads of TERM 10 are offered in turn through the bench's read channel; then a stream of reads of TERM 9 runs beside three writes to TERM 11. A transfer of the stream accepted at edge E was decided at edge E - 1, and the run fails if more than one such decision falls after the waiting transfer's offer and before its acceptance. A first form of the check sent the stream through the bench's write channel, which offers the next write only after the response's handshake edge; the slave takes a waiting read at that edge, before the write is offered, so the two never met, and seed 2's draw on that work tree (not committed) still had 27 as a survivor. With the held stream the command's rerun of mutant 27 (mutants/runs/27.log.cmd of probe-seed2c) ends ``BENCH FAIL: read of 068 not accepted in 25 cycles (test registers, 94163818)``, and without it every run passes.

Seed 2, mutant 94
~~~~~~~~~~~~~~~~~

The change: the basis generator's and the half-band filter's clock gate is always open. Outside the build, the generator's running is 0, so its counters hold and it reads no capture RAM (ref_read = running && !sample[0]); the filter's position counter and delay line move, but active stays 0 until first_stage brings the next build's first sample, which also restarts position, so output_valid is 0 throughout. In the next build the generator's lag windows select zero for lags before sample 0 and the filter masks taps outside the term by the output index (dpda_basis.sv, LAG WINDOWS; dpda_halfband.sv, PRE-ADDS), so no value left from the idle cycles reaches a valid output. No output can change.
