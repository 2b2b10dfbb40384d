Norris-DPDA interface
=====================

Norris-DPDA is seen from the chip through three groups of ports: the sample streams on the west edge, the AXI4-Lite slave and interrupt on the north edge, and the clocks, resets and scan ports. Firmware writes the term table and the half-band coefficients, writes START, waits for DONE and reads the 152 accumulated sums from the results window. This document gives everything that can be seen at the ports and registers. The internal organisation is in the plan (Norris-DPDA plan).

Ports
-----

All ports are scalars or packed vectors. Inputs are sampled on the rising edge of the clock named in the table, and outputs change only after a rising edge of that clock.

=================  =====  =====  ========  ===============================================
Port               Dir    Width  Clock     Use
=================  =====  =====  ========  ===============================================
clk_core           in     1      --        core clock, 1.0625 GHz (941.176 ps)
cfg_phase          in     1      clk_core  phase of clk_cfg (see Clocks)
rst_core_n         in     1      async     core reset, active low
rst_cfg_n          in     1      async     register file reset, active low
s_axi_awaddr       in     12     clk_cfg   write address (byte address)
s_axi_awprot       in     3      clk_cfg   ignored
s_axi_awvalid      in     1      clk_cfg
s_axi_awready      out    1      clk_cfg
s_axi_wdata        in     32     clk_cfg
s_axi_wstrb        in     4      clk_cfg   ignored, every write is a whole word
s_axi_wvalid       in     1      clk_cfg
s_axi_wready       out    1      clk_cfg
s_axi_bresp        out    2      clk_cfg   OKAY (0) or SLVERR (2)
s_axi_bvalid       out    1      clk_cfg
s_axi_bready       in     1      clk_cfg
s_axi_araddr       in     12     clk_cfg   read address (byte address)
s_axi_arprot       in     3      clk_cfg   ignored
s_axi_arvalid      in     1      clk_cfg
s_axi_arready      out    1      clk_cfg
s_axi_rdata        out    32     clk_cfg
s_axi_rresp        out    2      clk_cfg   OKAY (0) or SLVERR (2)
s_axi_rvalid       out    1      clk_cfg
s_axi_rready       in     1      clk_cfg
irq                out    1      clk_cfg   DONE and IRQ_ENABLE.DONE, from a register
clk_smp            in     1      --        sample clock, 491.52 MHz, asynchronous
rst_smp_n          in     1      async     sampling reset, active low
ref_i, ref_q       in     16     clk_smp   reference sample, two's complement
ref_valid          in     1      clk_smp   reference sample valid
obs_i, obs_q       in     16     clk_smp   observation sample, two's complement
obs_valid          in     1      clk_smp   observation sample valid
scan_en            in     1      --        scan shift enable, 0 in functional mode
scan_in            in     16     --        scan chain inputs
scan_out           out    16     --        scan chain outputs (0 in the RTL)
=================  =====  =====  ========  ===============================================

The block has no AXI ID, burst or cache signals. Addresses are byte addresses, and bits 1 and 0 of an address are ignored.

Clocks
------

clk_cfg is clk_core divided by two inside the block. It clocks the AXI4-Lite slave and irq, and the chip's AXI master runs on the chip's own clk_cfg, so the two must rise on the same clk_core edges. The chip's clock generator tells the block the phase on cfg_phase:

- cfg_phase is launched on clk_core and is high in the clk_core cycle that begins at a rising edge of the chip's clk_cfg, and low in the other.
- The block registers cfg_phase on every clk_core edge and uses the register as the enable of the divider's clock gate. With the gate's own latch, the block's clk_cfg then rises on the clk_core edges where the chip's clk_cfg rises.
- cfg_phase must toggle in every clk_core cycle whenever the block is in functional mode, through every reset. The divider has no reset, so clk_cfg runs through every reset and stops only with clk_core.
- Outside a reset, clk_core and clk_smp may stop and restart, and the block carries on where it stopped.

In scan shift mode (scan_en high) every clock gate passes its clock, so clk_cfg equals clk_core.

The AXI4-Lite and irq budgets are counted from the mean arrival of the clock at the block's clk_cfg registers, which are balanced with its clk_core registers. The chip must balance its AXI master's clock to that same arrival, as it does clk_core.

Sample streams and captures
---------------------------

A capture takes 1,024 reference samples x[0] to x[1023] and 512 observation samples y[0] to y[511]. The observation receiver samples at half the transmit rate, so y[j] is taken beside x[2j].

- A capture begins on the first clk_smp rising edge, after the capture is armed, at which ref_valid and obs_valid are both high. That edge stores x[0] and y[0]. The capture is armed within 8 clk_smp cycles after an accepted START.
- After that, each edge with ref_valid high stores the next reference sample until 1,024 are stored, and each edge with obs_valid high stores the next observation sample until 512 are stored. The two counts run independently.
- An observation sample belongs to the reference sample that is valid in the same cycle. With obs_valid high on every second ref_valid edge, starting at the first edge of the capture, y[j] pairs with x[2j], as the filter expects. Other patterns are stored in the same way, but the pairing is then the firmware's concern.
- The capture is complete when both counts are reached. Processing starts then, and samples that arrive later are ignored until the next START.

Processing forms term t_k[n] for k from 0 to 15 and n from 0 to 1023, filters and decimates each term to u_k[j] for j from 0 to 511, and adds 152 sums into the Gram store. The arithmetic is given exactly below, so that a model can reproduce every bit.

Basis terms
~~~~~~~~~~~

Term k takes its order p, signal lag l, envelope lag m and shift s from TERM k at START. Samples before the capture read as zero (x[n] = 0 for n < 0). Floor division rounds toward minus infinity, and sat16 clamps to the range -32768 to 32767.

- Envelope of sample n: e[n] = min(floor((xi[n]^2 + xq[n]^2) / 2^15), 65535). It is unsigned, with 1.0 at 32768.
- Gain: g = 32768 for p = 1, g = e for p = 3, g = e2 = min(floor(e * e / 2^15), 65535) for p = 5, and g = min(floor(e2 * e / 2^15), 65535) for p = 7, with e = e[n-m].
- Term: ti_k[n] = sat16(floor(xi[n-l] * g / 2^(15-s))), and tq_k[n] likewise from xq[n-l].

With p = 1, l = 0 and s = 0 the term is the reference sample itself.

Half-band filter
~~~~~~~~~~~~~~~~

The filter has 23 taps h[d], d from -11 to 11: h[0] = COEF0, h[d] = h[-d] = COEFi for d = 2i - 1 (i from 1 to 6), and h[d] = 0 for the other even d. Term samples outside the capture read as zero (t_k[n] = 0 for n < 0 or n > 1023).

- acc = sum over d of h[d] * ti_k[2j + d], an exact sum.
- ui_k[j] = sat16(floor((acc + 2^14) / 2^15)), and uq_k[j] likewise.

Output j is centred on term sample 2j. Outputs 0 to 5 and 507 to 511 reach past an end of the capture. An output also carries zero-filled lag inputs when 2j - 11 < max(l, m), which for the largest lags (7) holds for outputs 0 to 8. The respin's change that skips decimated samples skips 0 to 5 and 506 to 511 at each end, as the requirement fixes, so outputs 6 to 8 still carry lag zeros where a term's lag is 2 or more.

Sums
~~~~

Each of the 152 entries is a complex sum over j from 0 to 511 of conj(a[j]) * b[j]:

- Entries 0 to 135 are the Gram products with a = u_A and b = u_B for 0 <= A <= B <= 15, in the order A ascending, then B ascending. Entry p(A, B) = 16A - A(A-1)/2 + (B - A), so (0, 0) is entry 0, (0, 15) entry 15, (1, 1) entry 16 and (15, 15) entry 135.
- Entries 136 to 151 are the cross-correlations with a = u_k and b = y, entry 136 + k.
- conj(a) * b has real part ai*bi + aq*bq and imaginary part ai*bq - aq*bi. A sum over one capture fits in 42 bits and is exact.

At the end of processing each entry of the Gram store becomes, in 64-bit two's complement with wrap-around, its old value plus the capture's sum if ACCUMULATE was 1 at START, or the capture's sum alone if it was 0. With 48-bit sums, a store of 64 bits cannot overflow in fewer than 2^16 captures from zero; a value preset through the results window can overflow, and then wraps.

Registers
---------

Registers are 32 bits wide. Reserved bits read 0 and ignore writes, and a write to a read-only register (ID) answers OKAY and changes nothing. Any address not in the table answers SLVERR, with read data 0, and a write to it changes nothing.

==========================  ===========  ======  ==========================================================
Offset                      Name         Access  Contents
==========================  ===========  ======  ==========================================================
0x000                       ID           RO      0x4450_4441
0x004                       CONTROL      RW      bit 0 START (write 1 to start, reads 0), bit 1 ACCUMULATE
0x008                       STATUS       RO/W1C  see below
0x00C                       IRQ_ENABLE   RW      bit 0 DONE
0x040 + 4k (k = 0 to 15)    TERM k       RW      bits 1:0 ORDER, 6:4 LAG, 10:8 ENV_LAG, 14:12 SHIFT
0x080 + 4i (i = 0 to 6)     COEF i       RW      bits 15:0, two's complement
0x400 + 16p + 4w            RESULT       RW      entry p (0 to 151), word w (0 to 3)
==========================  ===========  ======  ==========================================================

STATUS:

===  ==========  ======  ================================================================================
Bit  Name        Access  Meaning
===  ==========  ======  ================================================================================
0    BUSY        RO      a capture or its processing is under way
1    DONE        W1C     processing finished; set with BUSY falling, cleared by writing 1
2    CORE_RESET  RO      the core logic is in reset
3    SMP_RESET   RO      the sampling logic is in reset
7    OVERFLOW    RO/W1C  revision B: an add into the Gram store overflowed (see Revision B). Revision A:
                         reserved, reads 0
===  ==========  ======  ================================================================================

TERM k: ORDER 0, 1, 2 and 3 select p = 1, 3, 5 and 7. LAG is l, ENV_LAG is m and SHIFT is s, each from 0 to 7.

Reset values: CONTROL 0, STATUS.DONE 0, IRQ_ENABLE 0, and in revision B STATUS.OVERFLOW 0, which only rst_core_n resets. TERM k resets to p = 1, l = k mod 8, m = 0, s = 0 for k < 8 and to p = 3, l = k - 8, m = k - 8, s = 0 for k >= 8, so that the block can run straight after reset. COEF0 to COEF6 reset to a half-band response with unity gain at DC: 16384, 10276, -2931, 1266, -521, 178 and -76.

RESULT word w of entry p: w = 0 is the real part's bits 31:0, w = 1 its bits 63:32, w = 2 the imaginary part's bits 31:0 and w = 3 its bits 63:32. A read returns the entry as it is in the Gram store. Writes to words 0, 1 and 2 of any entry go to a staging register, and a write to word 3 of entry p writes the staging register and the new word together into entry p. Firmware can so preset an entry, for example to zero the store or to test the respin's overflow flag. Only an accepted write to word 0, 1 or 2 changes the staging register; a commit, a refused write and the resets leave it.

irq is high while STATUS.DONE and IRQ_ENABLE.DONE are both 1. It comes from a register, one clk_cfg cycle after the change that causes it.

AXI4-Lite protocol
------------------

- The slave takes one write and one read at a time. It accepts a write when AWVALID and WVALID are both high, asserting AWREADY and WREADY together for one cycle, and answers on B. It accepts a read with ARREADY and answers on R. VALID is held until READY, and the response does not change while it waits.
- A read or write of a register answers within 4 clk_cfg cycles of its handshake. A RESULT access goes to the core clock and answers within 16 clk_cfg cycles.
- The slave executes a write in the clk_cfg cycle that begins at its handshake, the rising edge at which AWVALID, AWREADY, WVALID and WREADY are all high.
- A read and a write that are in flight together are served in an order that the slave chooses. Where they name the same address, the order is free, and the read returns either the old or the new value.
- Neither kind of transfer can hold off the other. An offered read waits for at most one write that the slave decides to accept after it sees the read, however often writes are offered beside it, and an offered write waits for at most one read in the same way. A write counts as offered when AWVALID and WVALID are both high.
- The slave raises READY in the cycle after it sees VALID. A transfer already offered at the previous response's handshake is accepted in the cycle after that handshake, and a transfer offered later is accepted, at the earliest, in the cycle after its VALID rises.

Outcomes where requests meet
----------------------------

============================================================================================  ======================================================================
Request                                                                                       Outcome
============================================================================================  ======================================================================
START while idle, core and sampling logic out of reset                                        OKAY. ACCUMULATE is written from the write's bit 1, then TERM, COEF and
                                                                                              ACCUMULATE are copied, and BUSY is set
START while BUSY (capture, build or sweeps)                                                   SLVERR. Nothing changes, ACCUMULATE included; the running capture goes on
START while CORE_RESET or SMP_RESET                                                           SLVERR. Nothing changes
CONTROL write with START 0                                                                    OKAY. ACCUMULATE is written; it counts from the next START
TERM or COEF write, any time                                                                  OKAY. It changes only the next capture
RESULT read or write while idle                                                               OKAY
RESULT read or write while BUSY                                                               SLVERR, read data 0. The Gram store is not touched
RESULT read or write while CORE_RESET                                                         SLVERR, read data 0
Core reset while a RESULT access is outstanding                                               the access ends with SLVERR (read data 0), held until its READY
STATUS write of 1 to DONE executed in the clk_cfg cycle that ends at the edge that sets DONE  DONE stays set. A write whose handshake is at that edge clears it
============================================================================================  ======================================================================

The register file decides BUSY, CORE_RESET and SMP_RESET in the cycle that it accepts the write.

Resets
------

The three resets are asynchronous at the pins and can be asserted and released in any order and at any time. Each is synchronized inside its own domain by two flip-flops, and the logic behind it acts on the synchronized reset.

=============  =========================  ===================================================================
Reset          Minimum low time           What it does
=============  =========================  ===================================================================
rst_core_n     16 clk_core cycles         returns the sequencer and every core unit to idle. A capture or its
                                          processing is abandoned: BUSY falls and DONE is not set. The Gram
                                          store keeps its contents, which are undefined if processing was cut
                                          short. An outstanding RESULT access ends with SLVERR
rst_cfg_n      8 clk_cfg cycles           resets every register to its reset value and returns the AXI slave
                                          to idle. While it is in reset the slave accepts nothing: AWREADY,
                                          WREADY, ARREADY, BVALID and RVALID are low. A transfer in flight gets
                                          no response, though a RESULT write already sent to
                                          the core can still take effect. A running capture
                                          goes on, but if it finishes while the register file
                                          is in reset, DONE is not set
rst_smp_n      8 clk_smp cycles           clears the capture writer. A capture still taking samples is
                                          abandoned: BUSY falls and DONE is not set. Once the capture is
                                          complete, a sampling reset does not affect its processing
=============  =========================  ===================================================================

These lengths cover both synchronizer stages, the reset of the logic behind them, and the other domain's view of the reset through its own synchronizer, which returns every handshake between the domains to idle.

The completion of a capture and a sampling reset cross into clk_core through separate synchronizers, so their order there is free when they come close together. A sampling reset asserted within 8 clk_smp cycles after the edge that stores the capture's last sample either abandons the capture (BUSY falls, DONE is not set) or leaves its processing to finish with DONE and the full sums. One asserted later never affects the processing.

The synchronized reset is released two or three cycles of its own clock after the pin rises. In the first cycles after a reset ends, a START or RESULT access can still see the logic in reset and answer SLVERR. Four clk_cfg cycles after rst_core_n rises and six after rst_smp_n rises, they are answered normally. An AXI transfer offered while the register file is still in reset waits and is accepted once it is out of reset.

Timing of a capture
-------------------

Processing takes at most 43,000 clk_core cycles at LANES = 3. Its schedule is fixed, and the term table, the coefficients, ACCUMULATE and the samples do not change it. The times below count rising edges from edge S, the clk_smp edge that stores the capture's last sample (its valid is high there). "After" means strictly later.

==================================================  ==========================================================
Event                                               Edge
==================================================  ==========================================================
Last sample written, completion sent to the core    clk_smp edge S + 1
Completion taken by the core                        edge C, the first clk_core edge after clk_smp edge S + 1
End of processing                                   clk_core edge C + 42,563
DONE set, BUSY cleared                              second clk_cfg edge after clk_core edge C + 42,563
irq high                                            third clk_cfg edge after clk_core edge C + 42,563
==================================================  ==========================================================

The 42,563 cycles are 2 for the synchronizer's second stage and the sequencer, 16,423 for the build (16,384 term samples and 39 cycles of generator, filter and store pipeline), 5 to load the first sweep's operand selections, 51 sweeps of 512 cycles, and 21 for the lane pipeline, the last three Gram store adds and the sequencer. Since clk_cfg rises on every second clk_core edge, irq rises 42,568 or 42,569 clk_core cycles after edge C.

Edge C is exact in a simulation without delays. In silicon the synchronizer can take the completion one clk_core edge later when the edges of the two clocks come close, and DONE and irq can then come one clk_cfg cycle later.

The testbench measures capture_cycles, the clk_core cycles from the first clk_core edge after clk_smp edge S to the clk_core edge at which irq rises, which includes the crossing. It also checks that irq rises at the edge given above in every capture that it completes with IRQ_ENABLE.DONE set.

Scan
----

In functional mode scan_en must be 0 and scan_in is ignored. The chains are inserted by the layout flow: 16 chains, balanced in length, scan_in[i] to scan_out[i]. Scan flip-flops of the kit have only an inverted output, so a chain can invert the data it shifts. The RTL ties scan_out to 0.

Revision B
----------

Revision B is the metal-only respin of revision A. Its ports, register map and processing schedule are those of revision A, and it adds two changes:

- The lanes leave out decimated samples 0 to 5 and 506 to 511 of every capture, where the filter runs off the ends of the capture.
- STATUS.OVERFLOW, a sticky flag for an add into the Gram store that overflows.

The skip waits on the observation receiver's decision on pre-rolling its capture. The flag is made first, so that without the skip revision B has the flag alone and revision A's sums.

Skipped samples
~~~~~~~~~~~~~~~

Each of the 152 sums runs over j from 6 to 505 in place of 0 to 511. Terms, filter outputs u_k[j] and observation samples y[j] are formed as in revision A, so every entry, Gram product and cross-correlation alike, is revision A's sum less the twelve products at j = 0 to 5 and j = 506 to 511. The skip holds in every sweep and for any term table and coefficients. With LAG or ENV_LAG at 7, outputs 6 to 8 are still summed and still carry the zeros that stand for samples before the capture (2j - 11 < 7).

The accumulators restart and hand over their sums exactly as in revision A, and the skip changes neither the timing of a capture nor DONE, BUSY and irq.

Overflow flag
~~~~~~~~~~~~~

An add of a capture's sum into an entry overflows when, in the real or the imaginary part, the old value and the capture's sum have the same sign and the 64-bit two's complement result has the other. The entry wraps as in revision A. With ACCUMULATE 0 the old value is taken as zero, so no add overflows. Because a capture's sum fits in 42 bits, only an entry preset through the results window can in practice come near the limit.

OVERFLOW is set by an overflow in any entry and either part, and stays set until a STATUS write with bit 7 at 1 clears it or rst_core_n resets it. A write with bit 7 at 0 leaves it unchanged, and DONE and OVERFLOW can be cleared by one write. rst_cfg_n does not change it. It is set during the Gram store adds, before DONE is set, so a STATUS read that returns DONE for a capture also returns that capture's OVERFLOW. A clearing write takes effect in the clk_cfg cycle in which the slave executes it, ahead of its response.

The last sweep's adds, into entries 150 and 151, fall in the clk_core cycles that end at edges C + 42,557 and C + 42,559, counted as in Timing of a capture. Every other add falls before edge C + 42,542.

In the table, S is the capture's sum for the preset part: revision A's sum in a build without the skip, the sum over j from 6 to 505 with it.

======================================================  ======================================================================
Request                                                 Outcome
======================================================  ======================================================================
STATUS read while OVERFLOW is set                       bit 7 reads 1. A read does not clear it
STATUS read after a clearing write                      bit 7 reads 0 until a later add overflows
STATUS read in the clk_cfg cycle of an overflow         bit 7 reads 0 or 1. A later read returns 1
Overflow in the clk_cfg cycle of a clearing write       OVERFLOW stays set, whichever clk_core cycle of it the add falls in
Overflow before the clk_cfg cycle of a clearing write   OVERFLOW is cleared
Clearing write while CORE_RESET                         OKAY. OVERFLOW is 0, held so by the core reset
rst_core_n while OVERFLOW is set                        a STATUS read that returns CORE_RESET 1 returns OVERFLOW 0, and it
                                                        stays 0 after the reset
rst_cfg_n while OVERFLOW is set                         OVERFLOW stays set. A clearing write in flight may or may not take
                                                        effect
ACCUMULATE 1, part preset to 2^63 - 1 - S (S > 0)       the part reaches 2^63 - 1, OVERFLOW is unchanged
ACCUMULATE 1, part preset to 2^63 - S (S > 0)           the part wraps to -2^63 and OVERFLOW is set
ACCUMULATE 1, part preset to -2^63 - S (S < 0)          the part reaches -2^63, OVERFLOW is unchanged
ACCUMULATE 1, part preset to -2^63 - 1 - S (S < 0)      the part wraps to 2^63 - 1 and OVERFLOW is set
ACCUMULATE 0, any preset                                the entry is replaced, OVERFLOW is unchanged
======================================================  ======================================================================
