lumbini_sync specification
==========================

lumbini_sync finds the Zadoff-Chu preamble of a microwave backhaul frame, estimates the frame's timing and
carrier offset, and replays the frame from its first sample to the demodulator. It is one flat block on
sky130hd with a 75 MHz core clock, about 37,000 standard cells and nine SRAM macros, built to the 15-year
long-life grade. The same layout is also signed off at 90 MHz (Speed grades). Ports and registers are specified in lumbini_sync interface, and the findings of the design
review with their tests are in lumbini_sync design review.

The transform length is the parameter ``FFT_LEN`` (N), which is 32, 64 or 128. The first synthesis fixed it
at 32 (see Size), and the derivative ``lumbini_sync_n64`` takes 64 (Derivative at N = 64). Figures below are
given for N = 32 where a single value is stated.

Data flow
---------

Samples arrive on ``s_axis`` at one per two core cycles and are counted from the core reset by a 16-bit
sample count s. Every accepted sample is written to the frame ring at its count. The input stage also rounds
a copy to 8-bit I/Q for the correlator and forms the window energy of each sample.

The correlator works in overlap-save blocks. Block b holds the N samples with counts b·N/2 - N/2 to
b·N/2 + N/2 - 1 (block positions 0 to N - 1). Its second half is new and its first half is the second half
of block b - 1. A block is read into the forward FFT, one point a cycle, as soon as its first new sample has
arrived, old half first. Reading never overtakes writing, because new samples arrive at half the read rate.
At one sample every two cycles a block is read every N cycles, so the transform is busy on every cycle.

The forward FFT output feeds two branches. In each branch a spectral multiplier multiplies every bin by the
conjugate of a reference spectrum read from the reference table, and an inverse FFT returns the circular
cross-correlation of the block with the reference. The references are N/2 + 1 samples long, so the first
N/2 outputs of each block (index m = 0 to N/2 - 1) are free of wrap-around. Output m is the correlation of the
window of N/2 + 1 samples ending at count b·N/2 + m, which is called the output's position. The up-chirp
branch uses the up-chirp reference and the down-chirp branch the down-chirp reference.

Each peak search forms a metric from the squared magnitude of each output and compares it with the threshold times the energy of the same
window. After the first crossing it tracks the largest metric over a window of W outputs, interpolates the
peak's fractional position from the largest metric and its neighbours, and reports the peak. The estimator
pairs a down-chirp peak with the stored up-chirp peak, forms the timing and carrier estimates, drives them on
the ``est_`` ports, and queues the frame. The replay unit reads the ring from the frame start and streams the
frame on ``m_axis``.

All pipelines of the correlator advance with the points that enter them (a valid bit per point). Samples are
never stalled, so ``s_axis_tready`` is high whenever the core is out of reset.

Units
-----

============== ==================== ======================================================================
unit           module               contents
============== ==================== ======================================================================
input stage    ``ls_input``         stream slave, sample count, rounding, window energy, block buffer,
                                    block reader, energy queue, ring write request
FFT            ``ls_fft``           radix-2² single-path delay feedback pipeline, one forward and two
                                    inverse instances (parameter ``INVERSE``)
multipliers    ``ls_specmul`` (x2)  complex multiply by the conjugate reference, rounding, saturation
peak searches  ``ls_peak`` (x2)     metric, normalized threshold, running maximum, interpolation divider
estimator      ``ls_estimate``      pairing, timing and carrier estimates, ``est_`` outputs, frame push
replay         ``ls_replay``        frame queue, ring reads, ``m_axis`` master
memories       ``ls_ring``,         ring banks and write/read arbitration, reference table and host port
               ``ls_reftable``
registers      ``ls_regs``          register file, table access, status and counters
host port      ``ls_axil``          AXI4-Lite slave on ``axil_clk``, request handshake, ``irq``
wrappers       ``ls_sram_512x32``,  the only places where kit cells and macros are instantiated
               ``ls_sram_256x32``,
               ``ls_clock_gate``,
               ``ls_reset_sync``,
               ``ls_sync``
============== ==================== ======================================================================

Arithmetic
----------

All values are two's complement integers unless stated. "Round by k" means (x + 2^(k-1)) >> k with an
arithmetic shift (halves round up), and "saturate to w bits" clips to [-2^(w-1), 2^(w-1) - 1]. The reference
model implements exactly this arithmetic, and the RTL must match it bit for bit.

Input rounding
  The 12-bit I and Q of each sample are rounded by 4 and saturated to 8 bits.

Window energy
  e(s) = I8² + Q8² (16 bits unsigned) for the sample with count s. The window energy E(s) is the sum of e over
  the N/2 + 1 samples ending at s, at most (N/2 + 1)·2^15: 557,056 at N = 32, 1,081,344 at N = 64 and
  2,129,920 at N = 128. It is kept exactly, unsigned, in 21 bits at N = 32 and 64 and in 22 bits at N = 128
  (never narrower than MIN_ENERGY). Samples before the core reset count as zero. The running sum adds e(s) and subtracts e(s - N/2 - 1), read back from the
  block buffer. The sum is cleared by the core reset and the subtraction is masked until N/2 + 1 samples
  have been written, so that the sum is exact from the first sample whatever the buffer held.

Twiddles
  W_M^k = exp(-j·2πk/M) is stored as wr = round(16384·cos(2πk/M)) and wi = round(-16384·sin(2πk/M)), rounded
  to the nearest integer with halves away from zero (no half occurs). The inverse FFT uses the conjugates.
  A rotation of x by W is (xr·wr - xi·wi) and (xr·wi + xi·wr), each rounded by 14. The tables are generated by
  ``model/gen_twiddles.py`` into ``rtl/ls_twiddle_pkg.sv``.

Forward FFT (decimation in frequency, natural order in, bit-reversed order out)
  The N points of a block pass log2(N)/2 radix-2² stages, and for N = 32 and 128 one final radix-2 stage.
  A radix-2² stage of span M (M = N, N/4, N/16, ...) takes, for n = 0 to M/4 - 1 in each group of M points,
  x0..x3 = x[n], x[n + M/4], x[n + M/2], x[n + 3M/4] and forms

  - a0 = x0 + x2, a1 = x1 + x3, b0 = x0 - x2, b1 = x1 - x3 (first butterfly);
  - y0 = a0 + a1, y1 = a0 - a1, y2 = b0 - j·b1, y3 = b0 + j·b1 (second butterfly, -j as a swap and negation);
  - y1, y2 and y3 rotated by W_M^(2n), W_M^(n) and W_M^(3n) (all by W^0 when M = 4).

  The results replace x[n], x[n + M/4], x[n + M/2], x[n + 3M/4]. The final radix-2 stage (M = 2) forms
  x[0] + x[1] and x[0] - x[1] of each pair. Every addition is exact. After k butterflies a component is at
  most 2^k·128·√2, so it is held in 9 + k bits and nothing overflows. Output point i is bin bitrev(i), rounded
  by log2(N) - 3 to 12 bits (at most 1,449, so no saturation is needed).

Spectral multiplier
  Y = X·conj(R) with X the 12-bit bin and R = Rr + j·Ri the 16-bit table word: Yr = Xr·Rr + Xi·Ri and
  Yi = Xi·Rr - Xr·Ri, each rounded by 15 and saturated to 12 bits.

Inverse FFT (decimation in time, bit-reversed order in, natural order out)
  The conjugate transpose of the forward FFT, stage by stage, in reverse order: for N = 32 and 128 the
  radix-2 stage comes first, then the radix-2² stages from the smallest span to M = N. In a stage of span M,
  for each n, the points y0..y3 at n, n + M/4, n + M/2, n + 3M/4 are first rotated (y1 by conj W_M^(2n), y2 by
  conj W_M^(n), y3 by conj W_M^(3n)), then

  - a0 = y0 + y1, a1 = y0 - y1, b0 = y2 + y3, b1 = j·(y2 - y3) (first butterfly, span M/4);
  - x0 = a0 + b0, x1 = a1 + b1, x2 = a0 - b0, x3 = a1 - b1 (second butterfly, span M/2),

  and x0..x3 replace the four points. The delay lines therefore run from 1 up to N/2. Inputs are the 12-bit
  multiplier outputs in the order that the forward FFT delivers them, and after k butterflies a component is
  held in 13 + k bits. The result y(n) = sum of Y(k)·exp(+j·2πkn/N) is not divided by N. Each output is
  saturated to 14 bits (a matched full-scale preamble peaks at about 3,500 at N = 32, so saturation is reached
  only by inputs far beyond the preamble's level).

  A rotation by W^0 leaves a value unchanged, so a stage may skip it. For the order of stages, points and
  rotations the reference model is normative.

Metric
  metric = (cr² + ci²) >> 10, 18 bits unsigned, never saturated (at most 2^17).

Threshold
  An output crosses when E ≥ MIN_ENERGY and metric > (THRESHOLD·E) >> 16. Both compares use the output's own
  window energy E. The product is 37 bits (38 at N = 128), and its upper 21 bits (22) are compared in full.

Peak search and interpolation
  A search is idle until an output crosses. That output opens a window of W outputs (W from the WINDOW
  register, values below 8 taken as 8, because the interpolation divider takes a new peak at most every
  nine outputs) and is the first candidate. Within the window the search keeps the largest metric
  m0, the metric of the output before it (m-1) and, once it arrives, the one after it (m+1), replacing the
  candidate only when a metric is strictly larger. The output after the window is read for the last
  candidate's right neighbour and is not itself a candidate. Outputs arrive at consecutive positions, also
  across block boundaries, and m-1 of the first output after a restart is 0.

  With a = m+1 - m-1 and d = 2·m0 - m-1 - m+1, the fraction is f = sign(a)·min(128, floor(128·abs(a) / d)) in
  units of 1/256 sample, and f = 0 where d ≤ 0. Within the window d ≥ 0, but the output before the first
  candidate and the output after the window did not compete for the maximum and may exceed m0. The peak is
  reported with position P = (n0·256 + f) mod 2^24 (n0 the position of m0, 16.8 fixed point) and metric m0.
  The search is then idle again, so the output after the window can open the next window only if it crosses
  once the search is idle, that is from the output after it.

Pairing
  The estimator stores one unpaired up-chirp peak. Peaks are taken in order of arrival, and a peak arrives at
  its closing output (the output after its window). At one output the expiry of the stored peak (below) is
  taken first, then a down-chirp peak, then an up-chirp peak, so an up-chirp peak that closes at the expiry is
  stored afresh. With S from SPACING and D from SHIFT_MAX, and all distances on the integer positions n0 of
  the peaks modulo 2^16:

  - A down-chirp peak at n_d pairs with the stored up-chirp peak at n_u if (n_d - n_u) mod 2^16 lies in
    [S - D, S + D]. The stored peak is then cleared. A down-chirp peak that pairs with nothing is counted as
    unpaired.
  - A new up-chirp peak is stored if none is stored. If one is stored, the new one replaces it only if its
    metric is strictly larger. The peak that is dropped is counted as unpaired.
  - The stored up-chirp peak expires, and is counted as unpaired, once the correlator's output position
    reaches n_u + S + D + 32. The margin of 32 covers the down-chirp search window (at most 16 outputs) and
    the interpolation divider, so a down-chirp peak within S + D always arrives before the expiry as
    long as S + D + 32 is below 65,536 (lumbini_sync interface, Register map).

Estimates
  With spacing σ = (P_d - P_u) mod 2^24:

  - timing T = (P_u + (σ >> 1)) mod 2^24, 16.8 fixed point on the sample count;
  - carrier estimate C = (σ - 256·S) >>> 1, 16 bits signed, in units of 1/256 sample of peak shift;
  - metric M = min(m0 of the up-chirp peak, m0 of the down-chirp peak);
  - tag: a 4-bit count of estimates since the core reset, starting at 0;
  - frame start F = ((T + FRAME_OFFSET) mod 2^24) >> 8, a sample count.

  Because SHIFT_MAX is at most 127 and below SPACING, abs(σ - 256·S) ≤ 128·256 and C fits 16 bits. The
  ``est_`` data ports are undefined until the first ``est_valid`` after a core reset. Timing and spacing are taken
  modulo the counter's length, so a pair that straddles the ring's or the counter's wrap is handled.

Frames
  Each estimate pushes the frame (start F, length FRAME_LENGTH + 1, tag) into a two-entry frame queue. The
  ``est_`` ports show every estimate on the cycle it is formed, whatever the queue holds, and the tag on the
  ``est_`` ports and on ``m_axis_tuser`` ties the two together.

Memories
--------

=========================== ===================================== ==============================================
instance                    macro                                 use
=========================== ===================================== ==============================================
``u_ring.u_bank[0..7]``     sky130_sram_2kbyte_1rw1r_32x512_8     4,096-sample ring; count bits [2:0] select the
                                                                  bank and [11:3] the word
``u_reftable.u_ram``        sky130_sram_1kbyte_1rw1r_32x256_8     both reference spectra; words 0 to 127 the
                                                                  up-chirp, 128 to 255 the down-chirp
=========================== ===================================== ==============================================

A ring word is the replay word: I in bits [15:0] and Q in bits [31:16], each sign-extended from 12 bits. Only
port 0 of each bank is used. Each accepted sample is written to its bank in the cycle after it is accepted,
unless a replay read of the same bank is issued in that cycle. The read then goes first, and the write
follows in the next cycle from a one-entry buffer; the next read, if any, is to the next bank, so the write
never waits longer. Because a new frame's first read could fall on the bank of a waiting write, the replay
leaves one cycle without a read after a frame's last read. A sample can be read once its write has been
issued to its bank. Reads therefore never wait for writes, and
the replay catches up with the write pointer after a stall at up to one sample a cycle. Port 1 is disabled
(csb1 high, clk1 and addr1 tied) and wmask0 is tied high.

The reference table holds R at entry i for bin bitrev(i), i = 0 to N - 1, so that the table is read in the
order in which the forward FFT delivers its bins. Port 1 reads the up-chirp spectrum (word i) and port 0 the
down-chirp spectrum (word 128 + i), one word each per point. Port 0 also serves the host, only while the
correlator is idle. The table has no reset and keeps its contents through both resets.

Both macros give read data after the falling edge of their clock. Every read port is captured by a register
at the macro's pins with no logic in between, and the ring's bank select follows in the next cycle. The
address pins allow only 0.04 ns of transition (10 to 90% in the SRAM views, which the timer reads as 4/3 of
the cells' 20 to 80% figure), so each address pin has its own inverter in the wrapper, placed at the pin and
kept from resizing, and each bank has its own address net. The layout makes it a clkinv_16 at the free site
nearest the pin, with two inverters ahead of it (clkinv_8, then clkinv_16) abutted beside it and the address
register beside those: from a 0.05 ns edge into about 9 fF, a clkinv_16 gives 0.027 to 0.029 ns at ss, 0.036
to 0.039 ns at the pin. Chip selects
are held inactive while ``scan_mode`` is 1, so shift never writes or reads a macro.

Ring and replay
---------------

The ring holds the last 4,096 samples. The write count w is the sample count of the next sample to be
written. The head frame of the queue is replayed from its start F: a read of count r is issued only when
sample r has been written (r < w by signed 16-bit difference), and at most one read is issued per cycle. Beats leave on ``m_axis`` in
order, with ``m_axis_tuser[0]`` on the first beat, ``m_axis_tlast`` on the last, and the frame's tag on
``m_axis_tuser[5:2]``. The next frame starts after the last beat of the previous one.

A frame is cut short when a sample that it still has to read is overwritten: the write of count w reaches a
frame's unread count r when w - r = 4,096. For the head frame after its first beat, the beat already
presented is completed unchanged, and the next beat is an extra beat with data 0, ``m_axis_tuser[1]`` (cut
short) and ``m_axis_tlast`` set, which ends the frame. A queued frame whose start is overwritten before its
first beat is sent as one beat with data 0 and ``m_axis_tuser[1:0]``, ``m_axis_tlast`` and its tag set. Both
cases set STATUS.CUT. A frame whose start is not yet written waits for it. When an estimate finds both queue
entries taken, the new frame is dropped, STATUS.DROP is set and the drop counter advances; its ``est_`` output
is still given.

The ring holds only samples written since the core reset, after which the sample count starts at 0. Until
4,096 samples have been written since the reset, a head start F whose distance d = w - F (modulo 2^16) is
larger than w and below 32,768 lies before count 0, was never written, and counts as overwritten, so its frame
is sent as the single cut beat with STATUS.CUT. A flag set when w first reaches 4,096 ends this test, and
d > 4,096 covers such a start from then on. A frame in the second entry is judged when it reaches the head.

These rules hold for both queue entries however long ``m_axis_tready`` stays low, also past a full turn of
the 16-bit sample count. Once the start of a waiting frame has been overwritten, the frame is marked, and
when its turn comes it is sent as the single cut beat. The head frame is marked when its distance
d = w - F reaches 16,384 (d from 16,384 to 32,767). The frame in the second entry has no distance of its own,
and is marked when the write count enters the upper half of the 16,384-sample block after the block that
holds F (``w[15:14] = F[15:14] + 1`` and ``w[13] = 1``), which comes when d is between 8,193 and 24,576.
Because w advances by one, neither point is skipped, and both come before d reaches 32,768, where the signed
difference would read the start as not yet written. A mark that is set while a frame is in the second entry
goes with it to the head, and a marked head reads as overwritten whatever its distance. The head frame is
also cut from its distance alone (d > 4,096). Release 1.2 had no mark. Its distance test read such a frame
as not yet written once d passed 32,767, and replayed it as ordinary beats from sample F + 65,536.

A frame leaves the queue when its last read is issued, or when its cut beat is issued, and not when its last
beat is taken. Up to six of its beats (the five-entry buffer and the port register) can then still be on their
way to ``m_axis``. Without back-pressure the last beat is presented four cycles after the last read is issued,
so an estimate formed in those cycles finds the entry free and its frame is queued, not dropped. With
back-pressure the entry can be free while beats of the frame wait in the buffer for any number of cycles.

FRAME_OFFSET places F relative to the timing estimate. The rules above hold when F lies no more than 4,096
samples before and less than 32,768 samples after the write count in the cycle of ``est_valid``
(-32,768 < d <= 4,096). A start further back is outside that range. If its frame reaches the head while
4,096 < d < 32,768 it is sent as one cut beat; if it waits longer in the second entry it may instead be
replayed as ordinary beats from F + 65,536, and a start 32,768 samples or more back reads as a start that
is not yet written and is replayed from F + 65,536 when the count comes round.

Samples must come at most one every two cycles. If a sample is accepted in the cycle right after another
while that one's write waits behind a replay read of its bank, the waiting write stores the later sample at
the earlier sample's address, the later sample is not written, and the write count stays one behind the
accepted samples until the next core reset. Nothing flags this, since the front end guarantees the rate.

Enable, idle and restart
------------------------

CTRL.ENABLE starts and stops the correlator at block boundaries. After ENABLE is set, the first block read is
the first one whose first new sample has not yet been accepted (block b0). The peak searches ignore the
outputs of blocks b0 and b0 + 1, and take outputs from block b0 + 2 on, because the pipelines hold points of
earlier blocks until then. The energy queue, the peak searches and the estimator are cleared at the
restart, in the cycle before the inverse FFTs give the output that the first point of block b0 completes (7
cycles after that point). A peak of the previous run is taken as usual if it is reported at least two cycles
before the restart, and is otherwise lost. Neither a lost peak nor a stored up-chirp peak that the restart
clears is counted as unpaired. The window energy, the sample count and the ring run whatever the enable.

When ENABLE is cleared, the block being read is completed and no further block is read. Once the last point
has left the multipliers' table reads, STATUS.IDLE is set; this takes at most 32 cycles after the last point
is read. STATUS.IDLE is 0 whenever ENABLE is 1. A table access is answered SLVERR, without touching the
macro, unless STATUS.IDLE is 1. Peaks and frames already in the estimator and replay complete normally.

Clocks, resets and modes
------------------------

============ ============ ========== ===========================================================================
clock        port         period     clocks
============ ============ ========== ===========================================================================
``clk``      ``clk``      13.333 ns  everything except the AXI4-Lite front end (11.111 ns at 90 MHz)
``axil_clk`` ``axil_clk`` 26.667 ns  ``ls_axil`` only; divided from the core clock outside the block, each
                                     rising edge aligned with every second ``clk`` edge (22.222 ns at 90 MHz)
============ ============ ========== ===========================================================================

The two clocks are related, so paths between them are timed as ordinary synchronous paths, with no
synchronizer. ``axil_clk`` arrives up to 0.6 ns after ``clk`` at the ports, which the constraints model as a
source latency range. A ``clk`` cycle can fall between two ``axil_clk`` edges, so the front end and the
register file exchange requests by a four-phase level handshake: the request is held until the acknowledge
rises, and the acknowledge is held until the request falls. The register file copies address and data when
it takes a request. A ``core_ready`` level from the core domain tells the front end whether the register file
is out of reset. Every ``s_axil_`` output and ``irq`` comes from an ``axil_clk`` register. The constraints write the
``axil_clk`` period as exactly twice the ``clk`` period (26.666 ns), so that the timer finds the common period of
the two clocks.

Each domain has its own active-low reset, whose assertion and release both pass through a two-stage
``ls_reset_sync`` on the domain's own clock, so that every register that feeds the other domain or a port
changes at a timed instant. The core's ``ls_reset_sync`` adds three more ``clk`` stages after its synchronizer.
The synchronizer's output is the core reset warning (``core_warning_n``), and the third stage's output is the
core reset. If the first stage takes a low ``rst_n`` at edge s, the warning falls just after edge s + 1 and the
core registers clear just after edge s + 4, and the same counts hold at release. The chip must keep both
clocks running while either reset is asserted.

Core reset alone (``rst_n``)
  Clears the control logic, the sample count, the ring and replay pointers, the frame queue, the energy sum,
  the peak searches, the estimator and the register file (registers to their reset values). It deasserts
  ``s_axis_tready``, ``m_axis_tvalid`` and ``est_valid`` and drops ``core_ready``. Datapath registers of the
  FFTs and multipliers are not reset. The reference table keeps its contents. The front end lowers its
  readies on the warning and answers SLVERR to every transfer that it has not answered by the first
  ``axil_clk`` edge after the warning (below). It accepts again once ``core_ready`` is high. The register file takes a request only after it has seen the
  request low since its reset.

AXI4-Lite reset alone (``axil_rst_n``)
  Clears the front end and ``irq``. The core keeps its configuration and keeps running. An access in progress
  in the core completes, and its response is dropped. The reset ends at the second ``axil_clk`` edge that
  takes ``axil_rst_n`` high. The front end notes the warning at the first ``axil_clk`` edge after that, takes
  the register file as settled at the next edge if the acknowledge is low, and registers its readies high at
  the edge after that, so the first transfer is taken at the fourth ``axil_clk`` edge after the reset ends.

The core's registers at the ports (``s_axis_tready``, ``m_axis_tvalid``, ``m_axis_tuser``, ``m_axis_tlast`` and
``est_valid``) take no clear from the core reset, whose fall would reach the ports through the reset tree at an
instant that no port budget covers, while the front end and the demodulator go on outside the reset. They are
lowered synchronously by ``port_enable`` of ``ls_reset_sync``, the AND of the third stage and its input, which
falls one edge ahead of the core reset and rises with it. They therefore fall at the edge at which the core
reset takes effect and rise at the first edge after its release, the edges at which a clear would change them,
and every change at these ports is a clock-to-output path within the port budgets. In scan mode the reset pin
clears and releases them at once, as it does every other register. The AXI4-Lite front end's registers at its
ports and ``irq`` keep the AXI4-Lite reset's clear, whose paths to the ports meet the AXI4-Lite output budget
(Verification).

No port accepts a transfer while the logic behind it is in reset. The core reset takes effect at the
``clk`` edge after which its registers are clear. ``s_axis_tready`` is a register of the core, so it is low
at every ``clk`` edge after that one, and a sample accepted at that edge is lost with the reset like any
sample in flight. ``s_axil_awready``, ``s_axil_wready`` and ``s_axil_arready`` are low during an AXI4-Lite
reset, and at every ``axil_clk`` edge from the one at which the core reset takes effect until ``core_ready``
is high again. They are held one edge stricter than the stream, because the front end must not read the
register file at the edge at which the reset clears it (below). The readies are registered on ``axil_clk``,
so they can only fall at an ``axil_clk`` edge, and a master may sample them anywhere in its 13.3 ns budget
before that edge. They therefore fall on the warning. Let the warning fall just after ``clk`` edge k, so that the core reset
takes effect at edge k + 3. The ready registers sample the warning at the first ``axil_clk`` edge after k,
called w below:

=============================== ======= =============================== ===============
phase of ``axil_clk``           edge w  last edge that takes a transfer core reset
=============================== ======= =============================== ===============
edge k is an ``axil_clk`` edge  k + 2   k + 2                           k + 3
edge k + 1 is one               k + 1   k + 1                           k + 3
=============================== ======= =============================== ===============

At edge k the ready registers still take the warning's old value, because the path between the clocks is
timed as synchronous and repaired for hold, so in the first phase a ready registered at k is high at k + 2.

The core reset clears ``core_ready``, the register file's acknowledge, its response and the interrupt level
through the registers' asynchronous resets, at a ``clk`` edge that the timer by default follows only to the
clear pins, not on through the cleared outputs. The front end therefore registers the warning at every
``axil_clk`` edge and reads the four only while the warning it last registered is high, through gates that
this registered warning (``core_running``) holds shut: with it at 0 no path from the core reset through a
cleared register reaches an ``axil_clk`` register, so the clear needs no timing into ``axil_clk``. At every edge from w + 2 on it treats the core as not ready, until the warning it
registered is high again and ``core_ready`` has risen. The core reset must take effect after the last edge at
which the front end still reads them, which is w (k + 2 in the first phase, k + 1 in the second). Two stages
would clear them at k + 2, at an edge at which the front end reads them and a ready registered at k takes a
transfer, so three is the fewest that serve both phases.

Responses around a core reset are as follows:

- a response registered at edge w or earlier is given as usual;
- every transfer answered from edge w + 2 until ``core_ready`` is high again gets SLVERR (read data 0), and
  a request waiting in the front end is answered at once;
- a register write answered SLVERR in this way may have reached the register file, which the core reset
  then clears. A table write answered so may or may not have reached the table, which keeps its contents;
- a write of which only the address or only the data was taken before the reset is held, and is carried out
  as usual once its other half is taken after the reset;
- ``irq`` is registered low from edge w + 2.

At release the warning rises just after edge m and the core reset ends at m + 3. The register file raises
``core_ready`` at m + 4, and the ready registers take it at the next ``axil_clk`` edge:

=============================== ============================ ================================
phase of ``axil_clk``           readies registered high at   first edge that takes a transfer
=============================== ============================ ================================
edge m + 5 is an ``axil_clk``   m + 5                        m + 7
edge m + 4 is one               m + 6                        m + 8
=============================== ============================ ================================

``core_ready`` rises at a clock edge, through a timed path. The warning rises three cycles before the core
reset ends, so only ``core_ready`` holds the readies low at release.

The AXI4-Lite reset clears the front end's request through the registers' asynchronous resets too. That
clear starts at an ``axil_clk`` edge, which never comes before the ``clk`` edge that it is aligned with, so
the register file sees the old request at that edge and the cleared request at the next.

The three stages sit inside ``ls_reset_sync``, ahead of its scan bypass (``reset_n = scan_mode ? raw_reset_n
: delayed``). They are ordinary scan flops, and a value shifted through them reaches only the multiplexer's
unselected input, while the warning reaches only data inputs of the front end and ``port_enable`` only those
of the port registers. Stages after the bypass
would reset the core in mid-shift whenever a 0 passed through them. The warning itself is not bypassed.

Minimum reset lengths
  ``rst_n`` must be held low for at least 10 ``clk`` cycles and ``axil_rst_n`` for at least 7 ``axil_clk``
  cycles, and each may be asserted again at any time after its release. A pin held low for L cycles is taken
  low by the first stage on L or L - 1 edges, because metastability can lose an edge, so the reset and, for
  the core, the warning stay low for at least L - 1 cycles. The design counts on the warning staying low until
  the core reset has taken effect (three cycles), so that the front end has registered it low by then and the
  readies stay low from the warning into the reset, so 4 cycles are the fewest. The AXI4-Lite reset must stay
  low for two ``axil_clk`` cycles once synchronized. The longest access is a table access that the register
  file takes at the ``clk`` edge at which the request falls. Counting that edge as the first, its acknowledge
  rises at the fifth ``clk`` edge and, since the request is low, falls at the sixth. The front end's first
  edge out of reset must come after the sixth, so that it finds the register file waiting and never takes that
  acknowledge as the answer to a new request. Released two ``axil_clk`` cycles after it took effect, that is
  after the fifth ``clk`` edge, the front end's first edge is the seventh, so 3 cycles are the fewest. The
  rest of each figure is margin. The warning stages delay assertion and release alike, so they add to the
  latency of a reset but not to its length. Below the fewest the outcome is not specified. A core reset
  asserted again within a cycle of its release can let ``s_axis_tready`` and ``core_ready`` rise for part of
  one ``clk`` cycle, between two edges and never at one, so no sample is taken and the front end, which reads
  ``core_ready`` only while its registered warning is high, never sees it.

Scan mode entry and exit
  ``scan_mode`` changes only while both resets are held low, with the clocks stopped at least one period on
  either side of the change. To enter test, both resets are held low for their minimum lengths with the
  functional clocks running, the clocks stop, ``scan_mode`` rises, the resets are released, and ``scan_en``
  rises before the first shift clock. The bypass then switches from a low stage to the low pin, and the
  release through the bypass is at no clock edge. To leave test, shifting stops, ``scan_en`` falls, both
  resets are asserted, and the functional clocks run for the minimum lengths with ``scan_mode`` still high,
  so that the synchronizers and the warning stages fill with the low reset. The clocks stop, ``scan_mode``
  falls, the clocks start again, and the resets are held low for their minimum lengths counted from then
  and released. The bypass switches from the low pin to a low stage, so no register leaves reset on the
  way, and the values that shift left in the stages never reach the core.

=========== ======================== ============================================== ===============================
mode        constraints              clocks                                         held
=========== ======================== ============================================== ===============================
``func``    functional constraints   ``clk`` 13.333 ns, ``axil_clk`` 26.667 ns      ``scan_en`` 0, ``scan_mode`` 0
                                     (11.111 and 22.222 ns at 90 MHz)
``shift``   scan shift constraints   the 25 MHz test clock (40 ns) on both ports    ``scan_en`` 1, ``scan_mode`` 1
``capture`` scan capture constraints the same                                       ``scan_mode`` 1 (Production
                                                                                    test)
=========== ======================== ============================================== ===============================

Full scan uses 16 chains. Chains never mix clock domains, and the ``axil_clk`` registers form one chain of
their own. No chain ends on a synchronizer's first stage. Clock gates are ``ls_clock_gate`` around
sky130_fd_sc_hd__sdlclkp, with the test enable on ``scan_en``. Scan flops are swapped in after the floorplan
and stitched by location after the first global placement. The scan ports are declared in the RTL, with
``scan_out`` tied low until stitching.

Port budgets
------------

=========================================== ======================================== ==========================
ports                                       budget                                   clock
=========================================== ======================================== ==========================
``s_axis_tdata``, ``s_axis_tvalid``,        input delay 5.3 ns, plus the insertion   ``clk``
``m_axis_tready``                           delay tolerance (below)
``m_axis_*``, ``est_*``, ``s_axis_tready``  output delay 6.0 ns, plus the tolerance  ``clk``
``s_axil_*``, ``irq``                       input and output delay 13.3 ns           ``axil_clk``
``scan_in``, ``scan_out`` in functional     input and output delay 2.0 ns (Speed     ``clk``, chain 15
mode                                        grades)                                  ``axil_clk``
every timed port in shift mode              10 ns                                    test clock
=========================================== ======================================== ==========================

Budgets count from the mean clock arrival at the block's registers. The front end and the demodulator are
built to the same mean insertion delay as this block (Clock and power), each within a tolerance of 0.25 ns,
so the clocks of two neighbours may differ by up to 0.5 ns. The stream budgets therefore carry 0.5 ns more:
inputs are constrained with -max 5.8 ns and -min -0.5 ns, outputs with -max 6.5 ns and -min -0.5 ns.
The driver of every input is sky130_fd_sc_hd__buf_2, and every output drives 20 fF (40 fF on the AXI4-Lite
side). Every port has a buffer at its pin.

Timing plan
-----------

Setup is closed at ss_100C_1v60 with 5% OCV on cells and nets and a 5% aging derate on top of it for late
cell delays (late cell derate 1.05 × 1.05), 0.4 ns setup uncertainty, a 0.75 ns transition limit on data
nets and 0.5 ns on clock nets. Hold is closed at ss_100C_1v60 and ff_n40C_1v95 with 50 ps uncertainty. The
SRAM views are typical only and take a 10% derate. The long-life grade (derates, transition limits and the
clock routing rule) is one script applied over the installed kit, ``constraints/long_life_grade.tcl``, and it
only tightens.

=============================================== =============================================================
known risk                                      design
=============================================== =============================================================
SRAM read data after the falling edge           a capture register at each read port, placed at the pins,
                                                with 2.91 ns of the half cycle left at ss after the derated
                                                access at 90 MHz and 4.02 ns at 75 MHz (run r99)
SRAM address pins limited to 0.04 ns            a dedicated clkinv_16 at every address pin, kept from
                                                resizing, with two inverters ahead of it; sign-off holds
                                                the pins to the views' limit
forward FFT output fans out to both branches    one input register copy in each multiplier
running-maximum update loops on itself          metric and threshold product registered ahead of it, so the
                                                loop is one 18-bit compare and select
twiddle and spectral multipliers                each complex multiply split over two pipeline stages
estimates leave from the east edge              the estimator's output registers placed near the east edge
nets detoured round the channel crossings       the last global route makes one pass against congestion, the
after the last repair                           last repair on it keeps 30% of slew margin, and after
                                                detailed routing the flow repairs slew on its own extraction
                                                with 15% of margin and routes only the changed nets again
=============================================== =============================================================

Constraints
-----------

The constraints are written by mode (Clocks, resets and modes), and both modes read the long-life grade
script on top of the installed kit. The functional constraints take the ``clk`` period from
``CORE_CLOCK_PERIOD``, so that both speed grades read one file (Speed grades). The sign-off configuration adds the entries that the sign-off command
accepts only with a written reason. Every exception carries its reason where it stands, and the table below
gives all of them once more. The constraints hold no multicycle path and no false path between registers of
one clock. The only false path is the hold check from the two reset pins, which carry no clock.

.. list-table::
   :header-rows: 1
   :widths: 26 13 33 28

   * - exception
     - where
     - reason
     - proof or check
   * - ``set_clock_latency -source`` on ``axil_clk``, 0 ns early and 0.6 ns late
     - functional constraints
     - ``axil_clk`` is divided from ``clk`` outside the block and reaches its port up to 0.6 ns after ``clk``,
       so the two are timed as related clocks over that range
     - not a path exception. Paths between the clocks are timed at both ends of the range.
   * - ``set_case_analysis 0`` on ``scan_mode``
     - functional constraints
     - functional mode, with the reset synchronizers and the SRAM selects in use
     - mode setting. The reset bypass serves only in test, where the shift constraints hold both resets
       released. No capture mode is constrained.
   * - ``set_case_analysis 0`` on ``scan_en``; the layout flow leaves it free with a 2.0 ns input delay
     - functional constraints
     - functional mode, shift off. In layout, repair also sees the shift paths through the scan inputs.
     - mode setting. The shift paths are timed in the shift mode at 40 ns.
   * - ``set_max_delay 5.0 -ignore_clock_latency`` from ``rst_n`` and ``axil_rst_n``
     - functional constraints
     - the pins are asynchronous and reach only the first stages of their two-stage synchronizers, and the
       bound keeps the wire from each pin short
     - not inside one clock. The sign-off crossings check holds each raw reset to its synchronizer (the
       ``[[crossing]]`` entry below).
   * - ``set_false_path -hold`` from ``rst_n`` and ``axil_rst_n``
     - functional constraints
     - the second synchronizer stage resolves either outcome of the first
     - not inside one clock, as above. The testbench task ``transfer_sweep`` in ``tb/lumbini_sync_tb.sv``
       asserts each reset at its minimum length 0.4 ns before each of 28 ``clk`` edges of a register write,
       a register read, a table write and a table read (224 resets), without cell delays.
   * - ``set_case_analysis 1`` on ``scan_en``
     - scan shift constraints
     - shift mode, in which ``scan_en`` selects the chains
     - mode setting
   * - ``set_case_analysis 1`` on ``scan_mode``
     - scan shift constraints
     - shift mode, which bypasses the reset synchronizers and blocks the SRAM selects
     - mode setting
   * - ``set_case_analysis 1`` on ``rst_n`` and ``axil_rst_n``
     - scan shift constraints
     - the tester holds both resets released through shift, and ``scan_mode`` takes them straight to the
       registers
     - mode setting
   * - ``set_timing_derate -cell_delay``, 1.1025 late and 0.95 early
     - long-life grade
     - 5% on-chip variation, and 5% aging on top of it for late cell delays. Aging only slows the cells, so
       early delays take the variation alone.
     - tightens only
   * - ``set_timing_derate -net_delay``, 1.05 late and 0.95 early
     - long-life grade
     - 5% on-chip variation on nets
     - tightens only
   * - ``set_timing_derate -cell_delay`` on the SRAM cells, 1.155 late and 0.90 early
     - long-life grade
     - the SRAMs have a typical view only, so they take 10% of variation, and the aging on top of it for
       late delays
     - tightens only
   * - ``set_max_transition 0.75`` on the design
     - long-life grade
     - data transition limit of the grade, below the cell library's own limits
     - tightens only
   * - ``set_max_transition -clock_path 0.5`` on every clock
     - long-life grade
     - clock transition limit of the grade
     - tightens only
   * - ``related_clocks`` ``clk`` and ``axil_clk``
     - sign-off configuration
     - ``axil_clk`` is ``clk`` divided by two outside the block, with aligned rising edges, so paths between
       the two are timed as synchronous paths
     - the crossings check leaves these paths to timing, where the functional constraints time them
       together
   * - ``[[crossing]]``, scheme reset, ``rst_n`` and ``axil_rst_n``, functional mode
     - sign-off configuration
     - each reset is asserted and released through its own two-stage synchronizer
     - the sign-off crossings check (passed in run r99 for both designs, with the warning stages)
   * - ``[[inserted]]``, ``scan_in*`` and ``scan_out*``, held with ``scan_en`` and ``scan_mode`` at 0
     - sign-off configuration
     - scan flops are swapped in after the floorplan and stitched after global placement
     - equivalence with the RTL is checked with both held at 0 and without the scan outputs. The project's
       scan shift check shifts a pattern through every chain.
   * - ``[[allow]]`` unread inputs ``s_axil_araddr[1:0]`` and ``s_axil_awaddr[1:0]``
     - sign-off configuration
     - transfers are 32-bit on word addresses, and the interface ignores address bits [1:0]
     - interface document (AXI4-Lite)
   * - ``[[allow]]`` unread input ``s_axil_wstrb[3]``
     - sign-off configuration
     - no register has a writable bit in byte 3, and table writes take the whole word whatever the strobes
     - interface document (Register map)

Clock and power
---------------

``clk`` enters at the north mouth of a vertical channel. A root buffer at the pin drives a trunk on met3 and
met4 at twice the minimum width to the centre of the sinks, from where the tree branches along the channels
to leaf clusters. Leaf nets may use met1 to met4. The ``axil_clk`` tree is local to the south-edge front end
and is built to the insertion delay of ``clk`` so that paths between the two need little hold repair.

Clock tree
~~~~~~~~~~

Every register and clock gate is the same number of cells from its clock pin, and the tree is built from the
sinks up. A leaf driver takes at most 24 sinks and 0.10 pF, a driver above it at most 12
loads and the lightest load from 0.14 to 0.18 pF that keeps the tree at its fewest levels (0.15 pF in run
r38, 0.18 pF in run r57), and a clock gate at most 0.04 pF. A gate counts as a level of the tree and stands beside what it
drives. Each SRAM clock pin hangs beside the leaf drivers from a driver of the second level, one cell nearer
the clock pin than the registers. The ring banks' clock pins stand behind clock gates (Clock gating), and each
such gate takes the place of that second-level driver: the planner counts a macro pin behind a gate as a
macro pin, a node of the first level, and the gate as a node of the second, so the gate drives the pin alone
and the pin stays one cell nearer the clock pin than the registers. An sdlclkp_4 into the pin's 6.9 fF and a
short wire takes about 0.38 ns, where the clkbuf_16 that it replaces took 0.41 to 0.45 ns. Counted as a plain
sink, the pin would fit under its gate at the first level, the gate would hang among the leaf drivers, and
the pin would come one cell later. The review of the plan estimated 3.32 to 3.35 ns at ss against 2.942 ns in
run r46, about 0.4 ns less of the half-cycle read slack (2.28 ns at ss in r46) and about 0.15 ns less of hold
at the bank's inputs at ff (0.31 ns into bank 7 in r46). A test layout with the ring gates and the old rule
read 3.471 ns (runs record of release 1.5). An SRAM pin is read at its late arrival, which the aging derate puts about
0.4 ns after the midway at which the registers are read, and a leaf driver of its own added a 0.28 ns stage
for one pin (run r34: latest SRAM pin 3.398 ns late; run r35 without the stage: 3.108 ns). The SRAM paths
have the room: in run r34 every path into an SRAM kept 5.78 ns of setup and 0.39 ns of hold slack at ss, and
every path out of one 1.54 ns of setup slack. From the second level on, every driver,
under a gate or above the gates, moves toward the tree's centre as far as its load allows, and the load
counts a route round a macro that lies across the way. Where the centre of the sinks lies on a macro (the
reference table), the tree converges on the point round the macro that makes the longest route, from the
clock pin to that point and on to a sink, the shortest. The root at the clock pin drives the top level of
drivers itself, up to 0.30 pF, rather than through one more driver.

The level budget follows from the cells at ss_100C_1v60 with the aging derate, midway between early and
late delay. A clkbuf_16 takes 0.33 to 0.45 ns into 0.05 to 0.18 pF. A clock gate (sdlclkp_4) into 0.04 pF
takes 0.49 ns from a 0.26 ns edge and gives a 0.22 ns edge, about what a clkbuf_16 takes into 0.16 to
0.18 pF (0.47 to 0.49 ns, 0.25 to 0.29 ns edge), so a path through a gate costs what a path through a buffer
does. At 0.08 pF a gate took 0.62
ns and its 0.39 ns edge slowed the next buffer by up to 0.15 ns, so registers behind a gate came 0.2 ns later
on average. The clock port adds about 0.08 ns.

================================ ============== ===================================================
level                            count          reason
================================ ============== ===================================================
leaf                             542            9,535 ``clk`` sinks, at most 24 and 0.10 pF each
two cluster levels               98, 27         12 loads and 0.18 pF each, the clock gates among them
                                                (the 8 ring gates at the second level) and the
                                                reference table's two clock pins
two trunk levels                 8, 4           toward the centre, as far as 0.18 pF reaches
root                             1              from the pin along the trunk to the four top drivers,
                                                0.30 pF
================================ ============== ===================================================

The table gives the base's tree of run r99. A delay stage stands at the clock pin ahead of the root
(Speed grades, Clock tree).

Release 1.4's tree had seven levels at about 0.41 ns (run r38: 505, 110, 31, 11, 5 and 1 buffers, and the
root, at 0.15 pF). Release 1.5's gates give the upper levels more nodes: at 0.14 to 0.18 pF the tree then
needed one more level, or the heavier 0.16 pF on every level, and its east half, where most of the new gates
stand, came 0.15 to 0.3 ns later than in release 1.4 (runs r51 and r52: latest register 3.397 and 3.522 ns).
The root now drives the top level itself, so six levels at 0.18 pF reach the sinks (run r57: mean 2.780 ns at
ss, registers 2.089 to 3.151 ns, ring clock pins up to 2.757 ns and the reference table's 2.917 ns at their
late arrival, clock slew 0.401 ns).

Every driver of the tree is a clkbuf_16. The smallest drivers that hold the 0.5 ns clock transition at ss,
clkbuf_8 and clkbuf_4, would draw less power, but on the path to the latest register of run r46 they add
1.20 ns of cell delay at ss (0.41 ns at ff). The mean would come near 4.2 ns against 3.0 ± 0.25 ns and the
3.5 ns cap, and the block's clock would lag that of the front end and the demodulator, which are built to the
same mean, by 1.2 ns, which the sign-off cannot see because it measures the port budgets from the block's
own mean. Leaf drivers alone at clkbuf_4 (0.624 ns into 0.10 pF, against 0.397 ns) put a full leaf near
3.45 ns. A leaf driver may be a clkbuf_8 only where the clock tree check still passes.
A clkbuf_16 from a 0.26 ns edge takes 0.489 ns into 0.18 pF and 0.467 ns into 0.16 pF, with edges of 0.29 and
0.25 ns, so the lightest load that keeps seven levels also makes the latest registers earliest. The layout flow estimates wires with resistance and
capacitance per layer fitted to the sign-off extraction of a routed layout, one set for the slow corner and
one for the fast; on run r14's placement its estimate of the tree read 0.055 ns below the sign-off extraction
on average, and 0.15 ns below at the latest registers. On the later layouts r31 and r38, which the values were
not fitted to, it read 0.085 and 0.082 ns below on average, and the per-layer values of those layouts stay
within the spread of the fit but for met2 resistance on r38 (+0.17%). On release 1.5's tree it reads 0.11 ns below on
average (run r55). In this tree the latest SRAM clock pin, the reference table's, comes about 0.14 ns
after the registers' mean at its late arrival, and the latest register about 0.37 ns after it, so holding the
SRAM pins within 0.1 ns of release 1.4's 2.942 ns and the registers below the release's 3.35 ns keeps the
mean below about 2.9 ns at the sign-off. The flow pads ``clk`` with delay stages toward a target by its estimate,
never past it (2.90 ns for the base, 2.75 ns for the derivative).

The insertion delay of ``clk`` at every register and macro clock pin is at most 3.5 ns at ss, with clock
transitions of at most 0.5 ns. Its mean is built to a target of 3.0 ns at ss_100C_1v60 within ±0.25 ns, and
the same tree's mean at ff_n40C_1v95 is stated with the result, so that the neighbours can be held to the
same figures. The tolerance is part of the port budgets above.

Clock gating
~~~~~~~~~~~~

A group of registers, or an SRAM clock pin, that loads in few of the workload's cycles is clocked through a
clock gate, so that neither it nor the leaf drivers behind the gate toggle in the other cycles. Every gate is
``ls_clock_gate``, an sdlclkp_4 whose latch takes the enable while the clock is low, so an enable that is high
before a rising edge passes that edge alone. Its test enable is ``scan_en``. Release 1.4 gated the transforms
and the input stage (26 gates). Release 1.5 adds the gates below, because most of release 1.4's power went to
clock pins that toggle in every cycle without loading anything (Power).

The duty is the share of the workload run's edges at which the enable is high (12,611 ``clk`` edges and
6,306 ``axil_clk`` edges, counted in the simulator on release 1.4's RTL). Every enable is high in each cycle in
which a register of its group changes. "Exact" means the enable is the OR of the group's load conditions and
is high in no other cycle. Where the enable is wider (every other row), it is formed from fewer and earlier
signals than the exact one, and a register of the group still loads only under its own condition. Under an
exact enable too, each register keeps its own condition where the group's registers load at different
times: the divider's quotient loads only on a step and its held peak only on the load, and each of the front
end's request registers only on the transfer of its own channel.

============================== ========================================= ====== ============================================ ========
gate                           registers                                 flops  enable                                       duty
============================== ========================================= ====== ============================================ ========
``u_ring.u_bank[i]``, bank     the bank's ``clk0``                       macro  the bank's registered select, or that         13.4%
                                                                                select one cycle earlier
``u_ring.u_bank[i]``, capture  the bank's 32 read capture registers      32     registered "selected and not written"        3.05%
                                                                                (exact)
``u_peak_*``, search           position, last metric, window count,      109    restart or the metric's valid bit            27.8%
                               centre and neighbour metrics, centre
                               position
``u_peak_*``, divider          remainder, quotient, divisor, held peak   83     divider load or a divider step (exact)       0.43%
``u_peak_*``, report           peak position, metric and integer         58     last divider step (exact)                    0.05%
                               position
``u_estimate``, store          stored up-chirp peak and its expiry       74     up-chirp peak valid                          0.05%
``u_estimate``, estimate       ``est_`` outputs and frame start          78     pair formed (exact)                          0.05%
``u_replay``, entry k (x5)     beat k of the output buffer, data and     39     a beat arrives and the write pointer is k    4.9%
                               flags
``u_replay``, stream           ``m_axis_tdata``, ``tuser``, ``tlast``    39     the output buffer is not empty               28.4%
``u_replay``, next frame       the queue's second entry                  32     frame pushed by the estimator                0.05%
``u_regs``, take               the request's copy: write bit, address,   67     request taken (exact)                        2.4%
                               data and mask
``u_regs``, registers          configuration registers and the four      168    register write or a counted event            0.15%
                               event counters
``u_regs``, response           read response data                        32     the file executes a request or waits for     8.9%
                                                                                the table
``u_axil``, request            write data, strobes, write and read       55     an address or data transfer is taken         8.0% of
                               addresses (``axil_clk``)                         (exact)                                      ``axil_clk``
``u_input``, restart           restart position                          16     restart taken (exact)                        0.008%
``u_input``, energy            energy popped to the peak searches        21     energy from the queue or direct (exact)      27.8%
``u_input``, sum               window energy sum                         21     energy step (exact)                          29.3%
============================== ========================================= ====== ============================================ ========

In all, release 1.5 has 16 gates at the ring banks and 22 at register groups, with 1,298 registers behind the
group gates and 256 behind the capture gates. The ring's write data register and the waiting write's address
(44 registers, 30% duty) stay on the free clock: they stand at the eight banks' data pins, up to 1,100 µm
apart, so their gate needed a subtree of its own across the die and an enable that crossed it, which missed
the data slew limit in run r52, for about 0.15 mW. The FFTs and multipliers are not gated further, since their pipelines load in
every cycle, and registers that load in every cycle are not made into enable registers.

Each ring bank's ``clk0`` is enabled by the bank's registered select, the register that also drives its chip
select. Set at edge k - 1, it opens the gate for edge k, at which the macro samples its chip select low. Its
clock falls at the next falling edge, after which read data appear as before. The macro ends an access only
at its next rising clock edge: its word line and its sense or write enables stay on while the clock is low
after an access. So the gate also passes the edge after each access (edge k + 1), enabled by a register that
takes the select one cycle later, and the macro takes its chip select high there and closes the access as it
did in release 1.4, where every edge reached it. A bank is therefore clocked at the edge of each write or
read and at the edge after it, 13.4% of the workload's edges, and is otherwise left with its clock low and
the access closed. That register has no reset, so that an access at the edge at which the core reset takes
effect is closed by the next edge too. The chip select keeps its own logic and is held inactive while
``scan_mode`` is 1.

A replay read of bank i issued in cycle c sets the bank's select at edge c + 1, the macro reads at edge
c + 2, its data appear after that cycle's falling edge, and the capture registers take them at edge c + 3.
The capture enable is a register that takes "selected and not written" at edge c + 2, so the capture gate
passes edge c + 3 alone. Each bank's capture registers then hold the word last read from that bank. The ring's
read data select the bank read three cycles before, as in release 1.4, so the replay takes the same words in
the cycles in which it uses them.

A gate stands one to three cells of the tree above its registers (one for a group that one leaf driver can
take, two or three for larger groups, and the ring gates at the second level), so it takes its clock about
0.4 ns earlier for each cell. Its enable must arrive before the gate's own clock edge, less the latch's setup
(about 0.5 ns at ss) and the 0.4 ns of uncertainty. The enables are formed from registers by up to six
levels of logic, and the front end's request enable from the ``s_axil_`` valid inputs, which arrive 13.3 ns
into the 26.667 ns ``axil_clk`` period, by three. On the placed design the least setup slack at a gate's
enable is 5.8 ns at ss (the input stage's restart gate), with ideal clocks. A group is gated where its
registers and the leaf drivers that stop with them save more than the gate (about 8 µW at tt) costs: a
register clocked in every cycle draws 2.5 to 3.5 µW at tt and a leaf driver about 20 µW. Groups of fewer than
about a dozen registers are not gated.

The gates in each mode:

================== =====================================================================================
mode               gates
================== =====================================================================================
core reset         the bank selects are cleared with the core reset, so the banks and their capture
                   registers are not clocked while it is held, but for the edge after the one at which the
                   reset takes effect: a bank accessed at that edge is closed there, and a read taken there
                   is captured there, since the closing and capture enable registers have no reset; gated
                   registers with an asynchronous reset clear without a clock
restart            the restart's clear of the peak searches' position and last metric is part of the
                   search gate's enable; the divider, report and estimator groups are not cleared by a
                   restart (their valid bits, outside the gates, are)
table load         the reference table is not gated; a table access is a request, so the take gate opens for it, and the
                   response gate opens while the file waits for the table
scan shift         ``scan_en`` at 1 opens every gate, so every register shifts and every macro is clocked;
                   the chip selects are held inactive by ``scan_mode``, so no macro is written or read
scan capture       ``scan_en`` at 0 with ``scan_mode`` at 1: each gate follows its enable as shifted in, and
                   the chip selects stay inactive
================== =====================================================================================

Power
~~~~~

The power is computed by the sign-off at the workload run's activity on the final netlist, at
tt_025C_1v80 with the extracted parasitics. Every SRAM is taken as active, so the sign-off adds 8 mW to each of
the nine on top of its Liberty power. That 72.0 mW cannot move. Resting on the typical-only SRAM model, every
power figure is an estimate. ``make power-parts`` splits the figure by part, as below, and sums each clock
gate's branch (the gate, the tree cells under it and what they clock).

=============================== ======== =========================================================================
part                            run r46  what drives it
=============================== ======== =========================================================================
ring SRAMs                      16.7 mW  13.8 pJ a clock edge, rise and fall, on every bank's ``clk0`` in every
                                         cycle, selected or not
reference table                 2.9 mW   9.6 pJ an edge on both ports, read in nearly every cycle
clock tree                      15.2 mW  662 tree cells, all clkbuf_16 but the delay stages, each leaf driver
                                         with up to 24 sinks and 0.10 pF
clock gates                     0.2 mW   26 gates
flip-flops                      26.4 mW  9,758 registers, 1,056 of them enable flip-flops (sedfxtp, 4.0 mW)
                                         clocked in every cycle
other logic                     17.4 mW  datapath, repair and hold buffers, address inverters
fixed SRAM power                72.0 mW  8 mW on each of the nine SRAMs
total                           150.8 mW
=============================== ======== =========================================================================

Release 1.5's items against this, as estimated from r46's per-instance power and the duties above:

====================================== =============== ==========================================================
item                                   estimate        basis
====================================== =============== ==========================================================
ring bank gates                        14.3 mW saved   each bank's select is high in 6.8% of the workload's cycles
                                                       (3,694 writes and 3,072 replay reads over the sign-off's
                                                       12,483 cycles; 6.7% of the simulator's 12,611 edges),
                                                       and its clock runs at twice that with the closing edge,
                                                       so the ring's 16.6 mW of clock energy falls to about
                                                       2.2 mW; the gates and closing registers add about
                                                       0.1 mW (the plan's 15.4 mW had no closing edge)
read capture gates                     0.7 to 0.9 mW   256 registers (0.79 mW in r46) clocked in 3.05% of cycles
register groups                        about 5.2 mW    1,298 registers and their leaf drivers, by the duties above
                                                       (the plan's first figure was 2 to 3 mW, for the 1,056
                                                       enable flip-flops alone)
release 1.5                            about 130 mW    against the goal of at most 135 mW
====================================== =============== ==========================================================

The clock tree keeps its drivers (Clock tree), so its power falls only where leaf drivers stand behind a
closed gate. Run r57 measures 128.7 mW against r46's 150.8 mW (``make power-parts``):

=============================== ======== ======== =========================================================
part                            run r46  run r57  change
=============================== ======== ======== =========================================================
ring SRAMs                      16.7 mW  2.1 mW   bank gates and closing edges
reference table                 2.9 mW   2.9 mW
clock tree                      15.2 mW  12.7 mW  leaf drivers behind closed gates, and the tree of six
                                                  levels (724 cells, 662 in r46)
clock gates                     0.2 mW   0.3 mW   64 gates
flip-flops                      26.4 mW  21.5 mW  capture and group registers behind gates
other logic                     17.4 mW  17.2 mW
fixed SRAM power                72.0 mW  72.0 mW
total                           150.8 mW 128.7 mW
=============================== ======== ======== =========================================================

====================================== =============== ==========================================================
item                                   estimate        run r57 against r46
====================================== =============== ==========================================================
ring bank gates                        14.3 mW         14.6 mW: the ring SRAMs with their gates and closing
                                                       registers, 16.72 to 2.16 mW
read capture gates                     0.7 to 0.9 mW   0.66 mW: the 256 capture registers with their gates,
                                                       enable registers and drivers, 0.79 to 0.13 mW
register groups                        5.2 mW          3.89 mW on the groups' own branches (1,298 registers,
                                                       4.76 mW in r46, with their gates and drivers 0.88 mW in
                                                       r57); the tree outside every gate fell from 9.43 to
                                                       6.70 mW, for these groups, the capture registers and
                                                       the new tree together
====================================== =============== ==========================================================

Signals route on met1 to met4, and met5 carries power only. The grid has met1 rails, met4 vertical straps in
the channels and met5 horizontal straps over the whole die, including over the macros, which join their met4
supply rings. Static IR drop must stay within 2% per rail at the workload's power. Every SRAM is taken as
active, since the interleaved ring reaches each bank in turn, and 8 mW is added to each on top of its Liberty
power, so the figure is an upper bound and, resting on the typical-only SRAM model, an estimate.

Floorplan
---------

The nine macros take two thirds of the core, so the logic lives in the channels between them. They are
placed in a three-by-three grid, found by their master names. The reference table is in the centre with
channels on all four sides, so that each of its address inverters can sit where its pin lies. The ring banks
take the eight outer places, each turned so that its port 0 data and address edges face the nearest
channel crossing and its port 1 pins face the core edge. The outer banks stand about 20 µm inside the core
edge, which leaves rows for taps and for the ties of those port 1 pins.

Utilization is the standard-cell area, taps included and fill excluded, over the core area less the
macros, measured right after the scan flops are swapped in and before placement and repair. The macros take
2,467,020 µm² (eight banks of 683.10 × 416.54 µm and the table of 479.78 × 397.50 µm). With the frozen RTL
the cells and taps take 532,304 µm², so 45% needs 1,182,898 µm² of placeable area and a core of
3,649,918 µm². At 1.5:1 on the site grid (0.46 µm) and the row grid (2.72 µm) the core is
2,340.02 × 1,558.56 µm, and the die adds 15.18 µm at the sides, 8.16 µm at the bottom and 13.53 µm at the
top. This outline is frozen with the RTL:

=============================== ====================================================
outline                         value
=============================== ====================================================
die                             2,370.38 × 1,580.25 µm (3,745,793 µm², 1.5:1)
core                            (15.18, 8.16) to (2,355.20, 1,566.72) µm
utilization after the scan swap 45.2% (532,977 µm² with the taps of this core)
bank columns (x)                35.42, 843.64, 1,651.86 µm
bank rows (y)                   29.92, 579.36, 1,128.80 µm
reference table                 (945.30, 587.52) µm
vertical channels               125.1 µm wide
horizontal channels             132.9 µm wide
channels around the table       227 µm east and west, 141 and 144 µm south and north
=============================== ====================================================

Every channel is wider than the 60 µm that the SRAMs need between them. The sample input sits in the west
channel near the west pins, together with the block buffer and the forward transform. The spectral
multipliers sit at the reference table, the up-chirp branch runs along the north channel and the down-chirp
branch along the south one, and the estimator, replay and output registers sit in the east channel. The
register file and the AXI4-Lite front end sit at the south mouth of a vertical channel. Pins lie only at
channel mouths, never behind a macro: the sample input on the west edge, the replay stream and estimates on
the east edge, AXI4-Lite, ``axil_clk``, ``axil_rst_n`` and ``irq`` on the south edge, and ``clk``, ``rst_n``
and the scan ports on the north edge.

Spare cells
-----------

The base layout carries clusters of spare cells, so that a late functional fix can be made by changing only
metal and via layers. Every cluster holds the same mix:

============ ============================= ===== =====================================================
spare        cell                          count use
============ ============================= ===== =====================================================
``inv2``     ``sky130_fd_sc_hd__inv_2``    1     inversion of a control bit
``inv4``     ``sky130_fd_sc_hd__inv_4``    1     inversion that drives a long net or many loads
``buf2``     ``sky130_fd_sc_hd__buf_2``    1     repeater, or a delay for a hold fix
``buf4``     ``sky130_fd_sc_hd__buf_4``    1     repeater of a net that a fix extends
``nand2``    ``sky130_fd_sc_hd__nand2_2``  1     two-input gate, and any function with the others
``nor2``     ``sky130_fd_sc_hd__nor2_2``   1     two-input gate
``and2``     ``sky130_fd_sc_hd__and2_2``   1     a qualifying enable in one cell
``or2``      ``sky130_fd_sc_hd__or2_2``    1     a second set or clear condition in one cell
``xor2``     ``sky130_fd_sc_hd__xor2_2``   1     polarity, parity and count bits
``mux2``     ``sky130_fd_sc_hd__mux2_2``   1     a select, or a register's hold path
``aoi21``    ``sky130_fd_sc_hd__a21oi_2``  1     and-or of three inputs, as synthesis writes them
``oai21``    ``sky130_fd_sc_hd__o21ai_2``  1     or-and of three inputs
``dff0``,    ``sky130_fd_sc_hd__sdfrtp_1`` 2     a state bit, the scan flip-flop with asynchronous
``dff1``                                         reset of the design's resettable registers
``tie``      ``sky130_fd_sc_hd__conb_1``   1     holds every input of the cluster low
============ ============================= ===== =====================================================

The gates are the two-input and three-input functions from which most control fixes are made, and a fix
that needs another function combines them within the cluster. They are of drive strength 2, because a fix
can run a net up to 200 µm to the cluster and back. The flip-flops take the block's reset like the
registers they join, and a metal change can also put one on a scan chain.

The clusters are planned on the free core, outside the macros and their halos, sampled on a 10 µm grid.
They are chosen one at a time where they cover the most samples not yet within 170 µm (Manhattan) of a
cluster, until every sample is covered (``flow/spare_plan.py``). This gives 72 clusters, 42 in the channels
and 30 in the rows between the outer banks and the core edge, where the port buffers and hold cells of
nearby pins can stand. A cell's centre lies within 10 µm of a sample, and a cluster's spares spread up to
13 µm from its centre, so every cell has a cluster with every spare type within 193 µm, under the 200 µm
that this layout must meet. The cells of each cluster are fixed at the free sites nearest its centre before
the first global placement, and the placer works round them.

In all there are 1,008 spares (144 flip-flops) and 72 ties, 1.69% of the 59,569 logic cells of run r99's layout,
with 11,531 µm² of cell area. Every input of a cluster is on its tie cell's ``LO`` output and every output
is open. The flip-flops are held in reset with their clock low, so they hold 0 and are no clock sinks. The
tie cell stands one site apart from the ``inv2`` and ``buf2`` that flank it, because its poly contact
breaks the implant spacing (npc.2) next to some cells. The gates, the tie and the tie net are kept from
every later change of the flow. The flip-flops are not, because the clock tree builder stops on a flip-flop
that it may not change, and no later step removes or resizes a cell whose output is open. No spare is on a
scan chain.

Each spare is named ``spare_NN_TYPE``, with NN the cluster's number (from 00, row by row from the
south-west) and TYPE from the table above, and the tie net is ``spare_NN_low``. The integration notes list
every spare with its place, and say how a fix uses them.

Release 1.9 makes a new layout of each design, so every spare is free. Release 1.3's fix, which took 24 spares on
release 1.2's layout, is in the RTL (Ring and replay) and needs no spare. ``make check-spares`` prints, for
each spare type, the logic cell farthest from a free spare of that type.

Power grid
----------

The grid has met1 rails under every row, met4 vertical straps of 1.6 µm at a 27.14 µm pitch, and met5
horizontal straps of 1.6 µm at a 27.2 µm pitch over the whole die, including the macros, whose met4 supply
rings join the met5 straps that cross them. The block's supply pins are its met5 straps. The chip's grid
feeds the block at both ends of every met5 strap, on the west and east edges of the die, and the static IR
drop is computed with those feed points. The sign-off configuration lists them as its power sources, one
strap width inside each end of the 58 VDD and 58 VSS straps, where the straps stop at the core edge. They are
read from the floorplan database by ``flow/power_sources.tcl``.

Latency
-------

The latency is counted from the cycle in which the last preamble sample is accepted on ``s_axis`` to the
cycle in which ``est_valid`` is high. With a zero carrier offset the down-chirp peak lies at the last
preamble sample, whose count is b·N/2 + m (output m of block b, 0 ≤ m < N/2). At one sample every two cycles
the block reader delivers one point a cycle without a gap. The steps are:

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - step
     - cycles
   * - sample accepted to its own point out of the block reader
     - 3 + N/2 - m
   * - that point to the reader's point 2·DEPTH - N/2 later
     - 2·DEPTH - N/2
   * - forward FFT (an output leaves after the point DEPTH later is taken), spectral multiplier and inverse
       FFT, for the last of those points
     - 7
   * - window: the output W positions after the peak leaves the inverse FFT
     - W, or N/2 + W (below)
   * - closing output to peak report (search, interpolation divider)
     - 16
   * - peak report to ``est_valid``
     - 3

DEPTH is 40 points at N = 32 and 140 points at N = 128, for both forms. Output m of block b needs every point
of its block and DEPTH more behind it in each FFT, so it leaves the inverse FFT 2·DEPTH + 10 - m cycles after
its sample was accepted. The peak is reported once the output W positions later has left. Within a block,
outputs leave one a cycle; where the window runs past output N/2 - 1, the rest of it waits N/2 cycles for the
next block. The latency is therefore

- 2·DEPTH + 29 + W - m, where m + W < N/2 (the window ends inside the block), and
- 2·DEPTH + 29 + W + N/2 - m, where m + W ≥ N/2 (the window ends in the next block).

The worst case is m = N/2 - W, which gives 2·DEPTH + 29 + 2·W = 125 cycles at N = 32 and W = 8. A carrier
offset moves the down-chirp peak k samples after the last preamble sample, at most SHIFT_MAX (8 at reset). Its
sample arrives 2·k cycles later, and its output can still stand at the worst block position, so the bound is
2·DEPTH + 29 + 2·W + 2·SHIFT_MAX = 141 cycles at the reset values, and 393 cycles at the largest register
values (W = 15, SHIFT_MAX = 127), against the limit of 520. At N = 128 the bound is 341 cycles at the reset
values and 593 cycles at the largest register values, and it stays within 520 cycles for SHIFT_MAX up to 90 at
W = 15. Where the first crossing lies before the largest metric, the window closes earlier and the latency is
shorter.

Size
----

Synthesis counted the cells at each length, with the registers kept as written:

========== ======== ============ ==================
FFT_LEN    cells    registers    area (µm², macros
                                 included)
========== ======== ============ ==================
32         40,348   9,571        2,917,638
64         47,919   14,087       3,030,800
128        69,780   23,932       3,324,015
========== ======== ============ ==================

N = 32 comes nearest the planned 37,000 cells and was chosen (the first synthesis, before the multipliers
were split over their two stages, gave 38,701, 46,267 and 66,679 and the same choice). Its cost is detection
gain: the preamble halves are 17 samples, and a matched preamble reaches about 2,200 on the THRESHOLD scale
(metric·65,536/E) where its peak falls on an output, but only about 1,000 where it falls half a sample
between two. Noise alone reaches 1,070 to 1,110 once in 10,000 outputs. At the reset THRESHOLD of 0x0480
(1,152), noise crosses about once in 26,000 outputs per branch, and a preamble whose peak lies more than
about 0.35 sample from an output is not detected. At N = 64 both were met with a clear gap (preambles above
825, noise below 550 once in 10,000).

Derivative at N = 64
--------------------

``lumbini_sync_n64`` is the same design at ``FFT_LEN`` = 64, for modems on long or noisy hops that need the
detection gain of the longer transform. A wrapper instantiates ``lumbini_sync`` with ``FFT_LEN`` = 64 as
``u_core`` and has the base's ports, so the pin order and sides, register map, clocks, modes, resets, scan
ports, grade, port budgets and interface rules are the base's, and a chip can take either cell. Every
section above holds for the derivative with N = 64, except where this section states otherwise. It is one
flat block with its own outline, signed off on its own (``signoff/lumbini_sync_n64.toml``). RTL that only
N = 64 needs stands behind the parameter, so none of it enters the base's netlist.

What changes with N
~~~~~~~~~~~~~~~~~~~

========================================= ============================ ============================
item                                      ``lumbini_sync`` (N = 32)    ``lumbini_sync_n64`` (N = 64)
========================================= ============================ ============================
reference length (N/2 + 1 samples)        17                           33
reference table entries read              0 to 31, 128 to 159          0 to 63, 128 to 191
FFT stages                                two radix-2², one radix-2    three radix-2²
forward FFT, last stage                   radix-2 at 13 bits           radix-2² at 13 and 14 bits
forward FFT output                        14 bits rounded by 2 to 12   15 bits rounded by 3 to 12
inverse FFT, last stage's rotator         16 bits                      17 bits
inverse FFT before saturation to 14 bits  18 bits                      19 bits
block buffer                              32 samples                   64 samples
window energy                             17 samples, 21 bits          33 samples, 21 bits
DEPTH of each FFT                         40 points                    73 points
THRESHOLD reset value                     0x0480                       0x0300
SPACING reset value                       17                           33
INFO                                      32                           64
========================================= ============================ ============================

The first butterflies of each transform keep their widths, and the running-maximum compare stays 18 bits.
The forward transform's bins reach at most 1,449 at both lengths. A matched full-scale preamble gives at
most about 4,300 in a component of the inverse output at N = 64 in the model, inside its 14 bits. Throughput stays one
sample per two cycles with no stalls. With DEPTH = 73 the latency of the Latency section is 191 cycles at
W = 8 with no carrier offset, 207 cycles with SHIFT_MAX = 8, and 459 cycles at the largest register values,
against the limit of 520. The testbench measures 191 cycles at the worst block position.

Detection
~~~~~~~~~

``model/detection.py`` gives these levels on the THRESHOLD scale (metric·65,536/E) from the model, with
noise at σ = 12 and preambles at amplitude 100 on the 12-bit scale, as in the workload:

============================================ ======================= =======================
figure                                       N = 32                  N = 64
============================================ ======================= =======================
noise, once in 10,000 outputs                1,073                   541
noise, largest of 16,000,000 outputs         1,750                   933
noise crossings a branch at reset THRESHOLD  1 in 24,500 to 27,100   1 in 1.3 to 1.6 million
preamble on an output, smallest of 1,000     2,282                   2,077
preamble half a sample off, smallest         902                     815
preamble half a sample off, median           1,016                   879
============================================ ======================= =======================

At N = 32 the reset THRESHOLD of 0x0480 (1,152) lies above 999 of 1,000 preambles half a sample off an
output. At N = 64 the reset THRESHOLD of 0x0300 (768) lies below every such preamble and above the noise of
all but about one output in a million.

Size
~~~~

Synthesis of release 1.6's RTL counted 48,316 cells and 14,146 registers for the derivative (run r64), 7,779
cells and 4,516 registers more than the base (run r57), almost all in the transforms' delay lines, the block
buffer and the energy alignment buffer. Release 1.9's synthesis of the base counts 43,681 cells and 9,631
registers (run r99). The units below are release 1.6's. Cells that synthesis names by a register are counted
with that register's unit, and the other cells with the unit of the registers that they feed:

=================== ============= ============= ============= =============
unit                cells, N = 32 cells, N = 64 registers, 32 registers, 64
=================== ============= ============= ============= =============
``u_fft_up``        8,079         10,199        1,757         3,040
``u_fft_down``      7,980         10,253        1,757         3,040
``u_fft_forward``   6,109         7,252         1,261         2,001
``u_input``         3,284         5,381         1,621         2,829
``u_peak_up``       2,758         2,778         528           529
``u_peak_down``     2,611         2,677         501           502
``u_specmul_up``    2,444         2,442         268           268
``u_specmul_down``  2,582         2,561         268           268
``u_replay``        1,148         1,171         350           350
``u_estimate``      1,158         1,196         425           425
``u_regs``          1,202         1,208         277           277
``u_ring``          837           853           430           430
``u_axil``          225           226           114           114
other               120           119           73            73
total               40,537        48,316        9,630         14,146
=================== ============= ============= ============= =============

Outline
~~~~~~~

Right after the scan swap the derivative's cells take 656,260 µm² and its taps 0.0061 µm² for each µm² of
core (run r63, on a first outline from the plan's estimate). At 45% of the core less the macros' 2,467,020
µm² this needs a core of 3,979,400 µm². At 1.5:1 on the site and row grids that is 5,311 sites by 599 rows,
and the die adds 15.18 µm at the sides, 8.16 µm at the bottom and 11.51 µm at the top so that it is 1.5:1 as
well. This outline is frozen:

=============================== ====================================================
outline                         value
=============================== ====================================================
die                             2,473.42 × 1,648.95 µm (4,078,546 µm², 1.5:1)
core                            (15.18, 8.16) to (2,458.24, 1,637.44) µm
utilization after the scan swap 45.0% (680,823 µm² with the taps of this core, run r99)
bank columns (x)                35.42, 978.42, 1,754.90 µm
bank rows (y)                   29.92, 614.72, 1,199.52 µm
reference table                 (1,080.08, 625.60) µm
=============================== ====================================================

The grid of macros, their orientations and edge assignments, the edge strips and the pins' order and sides
are the base's. Each channel is sized by the units that sit in it. A channel's placeable area is its strip
between the macros, with half of each crossing that it shares. The units' cells are counted right after the
scan swap, as for utilization (runs r57 and r64). The ring's read registers, the reference table's registers
and the taps spread over every channel and are not counted here:

============ ========================================= ========== ========== ========== ==========
channel      units                                     width,     use,       width,     use,
                                                       N = 32     N = 32     N = 64     N = 64
============ ========================================= ========== ========== ========== ==========
west         input stage, forward FFT                  125.1 µm   73%        259.9 µm   51%
north        up-chirp multiplier, inverse FFT, search  132.9 µm   53%        168.3 µm   51%
south        down-chirp multiplier, inverse FFT,       132.9 µm   52%        168.3 µm   51%
             search
east         estimator, replay, register file,         125.1 µm   30%        93.4 µm    39%
             front end
============ ========================================= ========== ========== ========== ==========

The west channel holds 192,325 µm² of cells at N = 64 (130,691 at N = 32), the north and south ones
195,483 and 195,277 µm² (155,540 and 154,217), and the east one 53,341 µm² (53,076). The west and south
widths are set (``WEST_CHANNEL``, ``SOUTH_CHANNEL``), and the east and north ones take the rest of the core.
Every channel is wider than the 60 µm that the SRAMs need between them. The power grid keeps its pitch. It
has 62 VDD and 60 VSS straps on met5, and the sign-off configuration of the derivative feeds both ends of
each, as ``flow/power_sources.tcl`` reads them from its floorplan.

Clock tree
~~~~~~~~~~

The tree's rules and aims are the base's (Clock tree), with loads of the derivative's own above the leaves and at
the root. The derivative has 14,051 ``clk`` sinks against the base's 9,535. The base reaches six levels only at
both of its limits (0.18 pF a driver above the leaves and 0.30 pF at the root), and on the derivative's first
placed sinks (run r63) its settings give seven levels at 0.14 pF, where the base's seven-level trees put the latest
register at 3.38 to 3.52 ns. Above the leaves the derivative takes the lightest load from 0.18 to 0.22 pF that
keeps the fewest levels, and the root drives up to 0.33 pF, which keeps six levels at 0.18 pF on the same sinks and
on those of run r99. The base's settings stay as they were: on run r57's sinks they give r57's plan byte for byte
(``make clock-tree-plan``). Run r99 builds the tree as follows:

================================ ============== ===================================================
level                            count          reason
================================ ============== ===================================================
leaf                             774            14,051 ``clk`` sinks, at most 24 and 0.10 pF each
two cluster levels               131, 35        12 loads and 0.18 pF each, 67 gates among them
two trunk levels                 12, 4          toward the centre, as far as 0.18 pF reaches
root                             1              from the pin to the four top drivers and one gate, up to
                                                0.33 pF
================================ ============== ===================================================

The flow's estimate reads the derivative's tree 0.083 ns below the sign-off extraction (run r99: 2.690 ns
against 2.773 ns), and the base's 0.101 ns below (2.864 ns against 2.965 ns). The latest register comes
0.35 ns after the mean, so a mean above about 3.00 ns would take it past the 3.35 ns aim. The flow aims the
derivative at 2.75 ns by its estimate and pads only a tree that falls short of it by a whole stage. Run r99's
tree needs no stage and reads 2.773 ns at the sign-off (registers 2.139 to 3.119 ns, SRAM clock pins up to
2.634 ns, clock slew 0.425 ns at ss), within 3.0 ± 0.25 ns, the 3.35 ns aim and the 0.5 ns limit.

Speed grades
------------

Modems with a 45 MS/s front end take the synchronizer at 90 MHz, at one sample every two cycles as before.
The base cell ``lumbini_sync`` is laid out once, closed at 90 MHz on release 1.5's outline, pins, macro
places, power grid, tree structure and spare plan, and signed off at both clocks, so a chip takes one GDS, LEF
and netlist for either grade. Every section above holds at 90 MHz except where this section states
otherwise. The derivative keeps release 1.6's structure, has a layout of its own and has no 90 MHz grade.

=================== ============== ============== ========================================= =====================
grade               ``clk``        ``axil_clk``   sign-off configuration                    layout
=================== ============== ============== ========================================= =====================
75 MHz              13.333 ns      26.666 ns      ``signoff/lumbini_sync.toml``             the base's build
90 MHz              11.111 ns      22.222 ns      ``signoff/lumbini_sync_90mhz.toml``       the same files
derivative, 75 MHz  13.333 ns      26.666 ns      ``signoff/lumbini_sync_n64.toml``         its own build
=================== ============== ============== ========================================= =====================

Only the period differs. The functional constraints take it from ``CORE_CLOCK_PERIOD``, which each
configuration's functional mode sets and the flow takes from the design's settings (11.111 ns for the base,
13.333 ns for the derivative), and ``axil_clk`` is twice it with the same 0.6 ns source latency range. Scan
shift stays at 40 ns. The uncertainties, the grade, the insertion delay cap and its 3.0 ± 0.25 ns aim, the
clock slew and trunk rules and the SRAM pin limits are the same in both grades. So are the port budgets
(Port budgets): they come from the neighbours' clock-to-output delays and the wire across the die, which do not
shrink with the clock. Throughput, the latency and its bound of 520 cycles, which the demodulator counts in core
cycles, and STATUS.IDLE's 32 cycles are the same in cycles. Each SRAM is taken at 9.6 mW at 90 MHz, the 8 mW of
75 MHz scaled with the clock. The flow closes the layout at 90 MHz, and the 75 MHz configuration signs off the
same files, so power and the release 1.5 power goal of at most 135 mW are judged at 75 MHz.

The scan ports had a functional budget of 10 ns, the tester's shift budget, which leaves a chain's last
register 0.7 ns at 90 MHz where it needs about 1.06 ns at ss. In functional mode the chip holds every
``scan_in`` steady and takes ``scan_out`` into none of its registers (integration notes, Scan), so no transfer
crosses them. Both grades therefore give them 2.0 ns outside the block, enough for a holding register of the
chip's test controller at the north edge and its wire, and keep the hold check at 0 ns. The derivative's flow
keeps release 1.6's 10 ns (``LAYOUT_SCAN_PORT_DELAY``), which is the stricter budget at 75 MHz. Its sign-off
takes the 2.0 ns of the base.

Where the time goes
~~~~~~~~~~~~~~~~~~~

Release 1.5's layout (run r57), timed at 11.111 ns with its own sign-off extraction, has 994 setup endpoints
below zero at ss, the worst at -1.460 ns. The adders in them are ripple chains of full adders at about 0.8 ns a
bit, which synthesis at 13.333 ns had no reason to shorten:

=================================== ========== ============ ==============================================
unit                                endpoints  worst (ns)   paths
=================================== ========== ============ ==============================================
inverse FFTs (``u_fft_up``,         363        -1.460       rotator outputs into the butterflies, rotator
``u_fft_down``)                                             partial products and sums
forward FFT                         141        -1.412       butterfly outputs behind the position muxes
estimator                           102        -1.340       expiry and offset arithmetic
spectral multipliers                144        -1.417       products from the table's read registers
peak searches                       143        -1.416       threshold products from THRESHOLD
replay                              50         -1.414       ``m_axis_tready`` into the buffer counters
input stage                         19         -1.217       window energy sum
ring                                4          -0.223       bank selects
stream outputs                      28         -0.581       ``m_axis_tdata``, ``est_*``
=================================== ========== ============ ==============================================

Synthesis at 11.111 ns builds faster adders, and placement leaves 21 endpoints below zero with ideal clocks
(worst -0.75 ns, seven of them in the input stage's energy sum), 9 after the placement repair (run r77,
release 1.6's RTL at 90 MHz, before the replay's late ready). The flow's repair closes the rest: r77's layout meets setup at +0.478 ns at ss. What
repair could not close is the port window of ``m_axis_tready``. The demodulator gives its ready 5.8 ns into the
cycle (5.3 ns and the neighbours' 0.5 ns of insertion delay tolerance) and may change it 0.5 ns before this
block's mean clock arrival. Its paths into the replay's 3-bit counters ran through two full adders, so they
needed 4.4 ns at ss and left 0.48 ns of setup, while the shortest, into ``m_axis_tvalid``, missed hold at ff by
0.226 ns. Delay for hold on the shared input would have cost the counters their setup, and r77 missed hold at
five registers (-0.226 ns at ff, -0.045 ns at tt).

RTL cut
~~~~~~~

One cut closes the grade. With ``GRADE_90MHZ`` at 1 (the default of ``lumbini_sync``), the replay takes the ready
only as the last select: the pop and the buffer, reservation and head counts are worked out for both of its levels,
and the ready picks one (``LATE_READY`` of ``ls_replay``). The function is the same in every cycle, so the latency,
the estimates, the stream and STATUS.IDLE are unchanged, and no register is added. The flow's hold repair then
closes the window: in run r99 the registers whose worst path starts at the ready keep +0.552 ns of setup at ss at
90 MHz with their hold delay, and +0.129 ns of hold at ff. No stage went ahead of the multipliers' table reads, the
running-maximum loop is one cycle, and the SRAM reads keep their half cycle. ``lumbini_sync_n64`` sets
``GRADE_90MHZ`` to 0, which elaborates release 1.6's replay.

Budgets
~~~~~~~

The plan allowed three budgets for the cuts, and moving a stage was preferred to adding one. The grade spent
the following of each, on run r99 against release 1.5's r57:

=============================================== ================================= ===============================
budget                                          room                              spent
=============================================== ================================= ===============================
power at 75 MHz, at most 135 mW                 6.3 mW above r57's 128.7 mW       1.0 mW (129.7 mW);
                                                                                  no register added for the
                                                                                  grade
clock tree levels                               r57 reaches six only at both of   six levels, with up to 0.20 pF
                                                its limits                        above the leaves (Clock tree,
                                                                                  below)
utilization on the frozen outline               about 2% (25,000 µm² of cells)    19,350 µm² of cells
                                                                                  (46.0% after the scan swap)
=============================================== ================================= ===============================

Clock tree
~~~~~~~~~~

The 90 MHz placements spread the sinks a little further than r57's. At the base's settings the planner gives
six ``clk`` levels on some (run r77, 0.17 pF) and seven on others (run r78, 0.14 pF), and r78's seven-level
tree put its latest register at 3.397 ns, past the 3.35 ns aim. A root of 0.33 pF kept six levels (run r79),
but the root then drove six top drivers, one of them about 1,300 µm down the trunk, whose input reached
0.528 ns of clock slew at ss. The grade therefore takes up to 0.20 pF above the leaves (0.14 pF at the
lightest, the lightest that keeps the fewest levels) with the root at 0.30 pF as before. On the sinks of r76
to r79 the planner then gives six levels at 0.17 to 0.19 pF with the root driving two to four top drivers, and
on r57's sinks it still takes 0.18 pF (``make clock-tree-plan``). Run r99 builds six levels at 0.18 pF, with
the root driving four top drivers. By the flow's estimate that tree came to 2.642 ns, a whole delay stage
short of the base's target of 2.90 ns, so the flow put one stage (a clkbuf_2) at the clock pin ahead of the
root, which brought the estimate to 2.864 ns. On the sign-off extraction at ss the tree reads a ``clk`` mean of
2.965 ns with the registers at 2.268 to 3.367 ns, SRAM clock pins up to 3.000 ns, and a worst clock slew of
0.415 ns. The mean lies within 3.0 ± 0.25 ns and every pin under the 3.5 ns cap. The latest register comes
0.017 ns after the 3.35 ns aim, and the latest SRAM clock pin 0.058 ns after release 1.4's 2.942 ns, within
the 0.1 ns allowed.

Power
~~~~~

At the workload's activity on run r99, with every SRAM taken as active, the sign-off gives 129.7 mW at
75 MHz (8 mW a macro) and 155.6 mW at 90 MHz (9.6 mW a macro), both estimates. IR drop is 0.36% at
75 MHz and 0.43% at 90 MHz.

``make power-parts`` splits the power by part (at 75 MHz against release 1.5's r57, and at 90 MHz):

=============================== ======== ========= ========= ===============================================
part                            r57      r99,      r99,      change at 75 MHz
                                75 MHz   75 MHz    90 MHz
=============================== ======== ========= ========= ===============================================
ring SRAMs                      2.1 mW   2.1 mW    2.5 mW
reference table                 2.9 mW   2.9 mW    3.5 mW
clock tree                      12.7 mW  12.8 mW   15.4 mW   694 tree cells, the delay stage among them,
                                                             against 724
clock gates                     0.3 mW   0.3 mW    0.4 mW
flip-flops                      21.5 mW  21.4 mW   25.7 mW   9,775 flip-flops against 9,774
other logic                     17.2 mW  18.2 mW   21.8 mW   upsizing for 90 MHz and the hold delay at the
                                                             stream ports
fixed SRAM power                72.0 mW  72.0 mW   86.4 mW   8 mW a macro at 75 MHz, 9.6 mW at 90 MHz
total                           128.7 mW 129.7 mW  155.6 mW
=============================== ======== ========= ========= ===============================================

Production test
---------------

A tester checks each die for stuck-at faults through the full scan. The capture cycle has constraints of its
own, the patterns of both designs come with their coverage, and the patterns are checked on the routed
netlists. Figures are from release 1.9's layouts (run r99).

Modes
~~~~~

============= ====================== ========================================= =============================
mode          constraints            held                                      free, at the tester's 10 ns
============= ====================== ========================================= =============================
``func``      functional constraints ``scan_en`` 0, ``scan_mode`` 0
``shift``     scan shift constraints ``scan_en`` 1, ``scan_mode`` 1, both      data and scan ports
                                     resets released
``capture``   scan capture           ``scan_mode`` 1, both resets released     data and scan ports,
              constraints                                                      ``scan_en``
============= ====================== ========================================= =============================

Both test modes take the test clock as the chip drives it: 25 MHz (40 ns) at ``clk``, and at ``axil_clk``
through the path of the chip's divider, 0 to 0.6 ns later, as in functional mode. They are two related clocks of
one period, named ``clk`` and ``axil_clk`` as in functional mode, and every port counts its 10 ns from the clock
of its registers (chain 15 and the AXI4-Lite ports from ``axil_clk``).

Test protocol
~~~~~~~~~~~~~

Every tester cycle is one test clock period, and both clock ports pulse together.

1. Load. With ``scan_mode`` and ``scan_en`` at 1 and both resets released, the tester shifts the 16 chains for
   the length of the longest chain. Shorter chains take their leading filler bits first.
2. Capture. Within 10 ns of the last shift edge the tester applies the pattern's data inputs and lowers
   ``scan_en``. It strobes the outputs before the next edge, pulses both clock ports once exactly one period
   after the last shift edge, and raises ``scan_en`` within 10 ns of that capture edge. With ``scan_en`` low
   each clock gate opens by its functional enable, so a gated register captures only where the enable that
   the loaded state and the inputs give is high.
3. Unload. The chains shift out while the next pattern loads. The last cell of each chain is on its
   ``scan_out`` before the first unload edge.

The pattern set starts with a chain flush, which loads a known sequence (0011 repeated) and unloads it with no
capture, and then has one reset pattern for each reset port. A reset pattern loads the chains, stops the
clocks, pulses its reset low for one test period, and unloads. ``scan_mode`` takes the reset pin straight to the
clears, so every cleared register unloads 0 and every preset register 1. The pulse needs a dead time without
clock edges before and after it. At ss the clears are reached from ``rst_n`` in 2.0 to 9.8 ns and from
``axil_rst_n`` in 0.8 to 2.7 ns over both designs (``make report-reset-trees``, run r99), and the clear pins
need about 0.34 ns of recovery. A dead time of at least 11 ns on each side covers these, and the protocol
takes one test period.

``scan_mode`` holds every SRAM select inactive, so the macros neither read nor write in test and their outputs
are unknown to the patterns. The SRAMs are not tested by scan.

Capture timing
~~~~~~~~~~~~~~

The capture constraints hold ``scan_mode`` and both resets and leave ``scan_en`` free at the tester's 10 ns, so
its fall after the last shift edge is timed to every scan mux and clock gate test enable before the capture
edge, and its rise after the capture edge before the first unload edge. The scan paths and the functional paths
are both timed at the test period, and the paths between the two trees (the handshake and ``core_ready``),
which launch and capture at one tester edge, keep the functional hold check at ff. The resets are not timed
inputs in any test mode: a reset pattern pulses them with the clocks stopped, and the dead time covers them.
The sign-off's crossing search finds no reset crossing in capture, so the resets' crossing entry is the
functional mode's alone.

On the released layouts (run r99) every mode of the three configurations passes at every corner:

================================================== ===================== =====================
figure                                             ``lumbini_sync``      ``lumbini_sync_n64``
                                                   (both grades)
================================================== ===================== =====================
``scan_en`` fall to the scan flops, setup at ss    +18.536 ns            +16.634 ns
``scan_en`` fall to the clock gates, setup at ss   +18.551 ns            +16.744 ns
``scan_en`` rise to the scan flops, setup at ss    +18.351 ns            +17.132 ns
``scan_en`` rise to the clock gates, setup at ss   +18.571 ns            +16.784 ns
``scan_en`` hold at ff, scan flops                 +1.350 ns             +1.570 ns
``scan_en`` hold at ff, clock gates                +1.758 ns             +1.983 ns
hold at ff, ``clk`` to ``axil_clk``                +0.182 ns             +0.218 ns
hold at ff, ``axil_clk`` to ``clk``                +0.164 ns             +0.111 ns
worst setup at ss                                  +17.353 ns            +16.598 ns
worst hold at ff                                   +0.108 ns             +0.046 ns
inputs, setup at ss and hold at ff                 +23.185 / +0.185 ns   +22.347 / +0.046 ns
outputs, setup at ss and hold at ff                +24.417 / +0.333 ns   +23.983 / +0.343 ns
================================================== ===================== =====================

The ``scan_en`` figures and those between the trees and at the inputs are from ``make report-test-timing``, the
others from the sign-off. Shift has the same worst setup at ss and hold at ff as capture in both designs.

Fault model and coverage
~~~~~~~~~~~~~~~~~~~~~~~~

The fault model is single stuck-at 0 and 1 on every input and output pin of every cell of the routed netlist
but the SRAMs. The spare cells are counted apart, and the fill, tap and antenna diode cells, which stand in the
DEF only, have no logic pins. The generator is the project's own (``make patterns``, Stuck-at test patterns). It
models capture in three values from the kit's Liberty functions, with the SRAM outputs unknown, settles the
faults that break the shift by the chain flush, simulates the reset patterns, then keeps the random patterns
that detect a new fault, and targets each fault left by a search for satisfiability with a solver package from
the registry. Every test that the search finds is fault-simulated, and only the simulation counts a fault as
detected. A fault without a test is searched again with the test conditions freed, which tells a fault that
is untestable under the test conditions (``AU``, kept in the test coverage's denominator) from a redundant one
(``RE``), and gives the cause.

================================= ===================== =====================
figure                            ``lumbini_sync``      ``lumbini_sync_n64``
                                  (run r99)             (run r99)
================================= ===================== =====================
faults, logic                     421,890               488,836
faults after collapsing           284,248               337,582
``DS`` detected by simulation     328,392               357,562
``DI`` detected by the flush      79,055                112,580
``PT`` possibly detected          5,875                 8,467
``AU`` untestable in test         6,690                 7,247
``ND`` not detected               203                   139
``UU``, ``TI``, ``BL``, ``RE``    628, 186, 0, 861      704, 149, 0, 1,988
fault coverage                    96.58%                96.18%
test coverage                     96.96%                96.74%
test coverage after collapsing    97.31%                97.00%
patterns                          1,564                 1,793
generation at 8 threads           365 s                 358 s
================================= ===================== =====================

Both designs are above the aim of 95% test coverage. What stays below full coverage is, as shares of the testable
faults (both in run r99): possibly detected through the flush, 1.40% and 1.74%, mostly a
scan flop's scan enable stuck at 0, whose cell the flush, started from an unknown state, unloads as an unknown bit
(given no credit); observable only at an SRAM input, 0.98% and 0.85%; in need of an SRAM output, 0.50% and 0.54%;
in need of both an SRAM output and ``scan_en`` high in capture, 0.08% and 0.07%; and 202 and 137 faults at which
the search stopped at its conflict limit. The coverage documents give every class by cause and by unit. The spare
clusters' 1,080 and 1,185 cells (1,008 and 1,106 spares with their tie cells) have 7,056 and 7,742 faults, all
unused, since the spares' outputs drive nothing.

Pattern checks
~~~~~~~~~~~~~~

Three checks of the project's own, each written apart from the generator, read the hand-off's pattern and
fault files and the routed netlist (Stuck-at test patterns; testbench notes):

- ``make pattern-sim`` runs every pattern through the protocol on the routed netlist with the kit's cell models
  in the two-state simulator, comparing every unmasked unload bit and every strobed output, and a sample of
  eleven patterns (the first of each kind and eight spread over the file) in four states from an unknown
  start, where a masked bit must come out unknown and an unmasked one known.
- ``make fault-inject`` draws about 100 faults that the list calls detected, over stems, branches, clock gate
  pins, clears and presets and over every way of detection (random, search, flush and reset patterns),
  injects each into one copy of the netlist behind a run-time select, and runs it on its own detecting
  pattern, which must fail at an unmasked bit.
- ``make untestable-proof`` proves up to 20 verdicts of each untestable cause again, as a miter of the good and
  faulty capture logic on two rails, built by a netlist reader of its own and solved by Z3 (the generator's
  search uses Glucose). A verdict is confirmed only by an unsatisfiable miter or by a test constant that blocks
  the fault before every observation point, and a disagreement or an undecided proof fails the check.

Each fails on its bad input: a pattern file with one expected unload bit flipped, a netlist copy with a
detected fault held, an unused fault run as if detected, and a detected fault proved as if untestable. The
proof found every "blocked by a tie" verdict of the first complete fault lists wrong, faults on a tied net at
the other value, which undo the tie's constants; the generator now searches them (62 of the base's 69 are
detected, and 7 reach only an SRAM input).

================================================ ===================== =====================
check                                            ``lumbini_sync``      ``lumbini_sync_n64``
                                                 (run r99)             (run r99)
================================================ ===================== =====================
patterns simulated in two states                 1,564                 1,793
unload bits compared (masked)                    14,760,516 (302,368)  25,022,979 (342,592)
strobed outputs compared (masked)                227,906 (0)           261,340 (0)
four-state sample: bits, masked                  105,765, 1,344        155,281, 1,504
masked but known, unmasked but unknown           0, 0                  0, 0
injected faults caught                           104 of 104            104 of 104
untestable verdicts proved (disagreed)           230 (0)               232 (0)
================================================ ===================== =====================

The proof shares the generator's fault model (single capture, three values, SRAM outputs unknown), so an error
common to both would not show in it. The pattern simulation rests on the kit's cell models instead. Both
simulations run at zero delay.

Hand-off
~~~~~~~~

The patterns of each design are in the hand-off (``patterns/NAME.patterns``, format in the integration notes),
beside its fault list and coverage report. Every hand-off SDC loads from the hand-off folder alone (integration
notes, Hand-off constraints).

Not covered
~~~~~~~~~~~

The SRAMs, which need a memory test of their own, at-speed (transition and path delay) faults and bridging
faults are not covered. The patterns are simulated at zero delay, so capture timing rests on the sign-off's
timing alone. The logic that ``scan_mode`` blocks, the reset synchronizers' paths into the bypass among it, is
untestable in test: 39 faults of the base, 68 more that also need an SRAM input observed and one that also
needs a reset port freed (run r99). The derivative's are 64 faults, 74 more that also need an SRAM input observed
and one that also needs a reset port freed (run r99).

Verification
------------

The reference model (``model/lumbini_model.py``) implements this specification's arithmetic and rules on a
sample stream and writes the expected estimates of each case in ``tests/cases``. The top-level testbench
checks every ``est_`` output against the model, every replayed beat against the samples it sent, and the
rules of the interface document. The sign-off's bench runs the twelve runs below. Release 1.2 fails ``held``
by design, and releases 1.2 and 1.3 fail ``ready_reset`` (Clocks, resets and modes):

============================ =====================================================================
run                          cases and purpose
============================ =====================================================================
``workload``                 several frames with different delays and carrier offsets at one sample
                             every two cycles; throughput, input stalls and latency figures
``resets``                   each reset alone in mid-traffic, an access in the first cycle after each
                             reset taken at its exact edge, both at their minimum lengths alone and
                             together in several phases, each asserted again one cycle after its
                             release, a write's halves on either side of a core reset, a reset in
                             each cycle of a register and a table transfer, scan-mode entry and exit
``detect`` (three runs)      a preamble followed by silence and by strong data, peaks half a sample
                             between outputs, lone crossings in each branch, echoes, a window of 15
                             outputs, echoes above the peak in the half block that the search
                             ignores, peaks across the counter's wrap, a frame read across it,
                             down-chirp peaks just outside S ± D
``restart``                  table accesses around a disable, STATUS.IDLE bounds, restart
``stalls``                   back-to-back frames and stalls of 1,000 cycles with the read slots owed
``overflow``                 the queue full, a frame cut in mid-frame and one lost before its beat
``latency``                  a preamble ending at every block position
``close``                    estimates 20 to 40 samples apart, some while the head frame's last beats
                             are still on their way (when a frame leaves the queue)
``early_start``, ``held``    frame starts before the first sample since the core reset (after
                             power-up, after a core reset in mid-traffic, and from the second queue
                             entry), then frames held behind a replay stall of 40,000 samples and of a
                             full turn of the count, and released at w - F = 4,096 and 4,097
``ready_reset``              core resets in each phase of ``axil_clk`` with AR, AW and W taken before
                             the reset, waiting through it, or held in the front end or the register
                             file, each take, response and ``irq`` edge against this specification
============================ =====================================================================

``make ready-reset`` also runs ``ready_reset`` in the simulator on the RTL and on a routed netlist, and ``make
netlist-bench`` runs every run in four states on the routed netlist, where unknown values count. ``make
bench-n128`` runs the base's top elaborated at N = 128 on the case ``full_scale`` (windows up to 2,129,920) in
the simulator, since no signed-off design has that length. Release 1.8 fails it and ``early_start``.
The derivative runs the same twelve runs on cases of its own, which the model writes at N = 64 into
``tests/cases/n64``, with the testbench's ``LUMBINI_SYNC_N64`` define. Its ``half_sample`` case is found at
the reset THRESHOLD, and its ``workload`` case ends a preamble at the worst block position.

A unit bench holds each form of ``ls_fft`` to the model at N = 32, 64 and 128. The project's own checks
shift a pattern through every scan chain of the placed netlist, run a four-state start-up of the RTL, and
hold the placed design to the floorplan and scan targets and to its constraints. On the routed layout they
measure the clock tree, the clock trunks, the SRAM address pins, the grade script's trunk nets and the spare
clusters (every logic cell within 200 µm of a full cluster), and check the hand-off views against the
layout.

The resets' clears are timed on the routed layout at every corner and grade with the timer's clear and preset arcs on
(``make check-clear-paths``): a path from a reset through a cleared register into the other clock's
registers meets one cycle; a path within the reset's own clock meets the reset's minimum length once
synchronized (9 ``clk`` or 6 ``axil_clk`` cycles, Minimum reset lengths), the first edge at which a cleared
register takes its input again, and is also reported at one cycle; and the core reset's paths into
``axil_clk`` are judged with ``core_running`` at 0, where none is left. ``make reset-clear`` checks on the RTL
what that rests on: in the ``ready_reset`` run, at every fall of ``core_ready`` from 1, ``core_running`` is 0
and fell at an earlier time step. A path from a reset through a cleared register to an output port meets that
port's output budget in one cycle, setup and hold, at every corner and grade, because the port's neighbour is
not in the reset; the scan outputs, which no register takes in functional mode, are reported only. Both fail on
bad inputs: the first with the arcs off and with a 10 ns margin on setup and on hold at the ports, the second on
a copy with two warning stages, which clears ``core_ready`` at the edge at which ``core_running`` falls.
