lumbini_sync interface
======================

This document gives every port and register of lumbini_sync and what is seen at them. The behaviour behind
them (arithmetic, pairing, frames, resets) is in the specification. The derivative at N = 64,
lumbini_sync_n64, has the same ports, pins, registers and rules, and the few values that follow from N are
given under Register map.

lumbini_sync is signed off at 75 MHz and at 90 MHz (specification, Speed grades). The host sees the same
block in both grades: every port, register, reset value and rule here holds in ``clk`` and ``axil_clk``
cycles, and the estimates come the same number of cycles after the last preamble sample, which at 90 MHz is
five sixths of the time.

Ports
-----

Every port is on the edge given here, is timed to the clock given, and has a buffer at its pin.

==================== ===== ====== ========== ==========================================================================
port                 dir   width  clock      meaning
==================== ===== ====== ========== ==========================================================================
``clk``              in    1      (north)    core clock, 75 MHz or 90 MHz by speed grade
``rst_n``            in    1      (north)    core reset, active low, asynchronous at the pin
``scan_en``          in    1      (north)    scan shift enable; 0 in functional mode
``scan_mode``        in    1      (north)    test mode: bypasses the reset synchronizers (not the core reset warning),
                                                blocks the SRAM selects; changes only while both resets are low
``scan_in``          in    16     (north)    scan chain inputs
``scan_out``         out   16     (north)    scan chain outputs (0 until the chains are stitched)
``s_axis_tdata``     in    24     ``clk``    sample {Q[11:0], I[11:0]}, two's complement (west)
``s_axis_tvalid``    in    1      ``clk``    sample valid (west)
``s_axis_tready``    out   1      ``clk``    high whenever the core is out of reset (west)
``m_axis_tdata``     out   32     ``clk``    replayed sample {Q, I}, each sign-extended to 16 bits (east)
``m_axis_tvalid``    out   1      ``clk``    replay beat valid (east)
``m_axis_tready``    in    1      ``clk``    demodulator ready (east)
``m_axis_tuser``     out   6      ``clk``    [0] first beat of a frame, [1] frame cut short, [5:2] frame tag (east)
``m_axis_tlast``     out   1      ``clk``    last beat of a frame (east)
``est_valid``        out   1      ``clk``    one-cycle pulse: a new estimate is on the other ``est_`` ports (east)
``est_timing``       out   24     ``clk``    timing T, sample count in 16.8 fixed point (east)
``est_cfo``          out   16     ``clk``    carrier estimate C, signed, 1/256 sample of peak shift (east)
``est_metric``       out   18     ``clk``    smaller of the two peak metrics (east)
``est_tag``          out   4      ``clk``    tag of the estimate, equal to ``m_axis_tuser[5:2]`` of its frame (east)
``axil_clk``         in    1      (south)    AXI4-Lite clock, 37.5 MHz or 45 MHz, divided from ``clk``
``axil_rst_n``       in    1      (south)    AXI4-Lite reset, active low, asynchronous at the pin
``s_axil_awaddr``    in    12     axil_clk   write address (south)
``s_axil_awvalid``   in    1      axil_clk
``s_axil_awready``   out   1      axil_clk
``s_axil_wdata``     in    32     axil_clk
``s_axil_wstrb``     in    4      axil_clk   byte strobes; register writes honour them, table writes ignore them
``s_axil_wvalid``    in    1      axil_clk
``s_axil_wready``    out   1      axil_clk
``s_axil_bresp``     out   2      axil_clk   OKAY (0) or SLVERR (2)
``s_axil_bvalid``    out   1      axil_clk
``s_axil_bready``    in    1      axil_clk
``s_axil_araddr``    in    12     axil_clk
``s_axil_arvalid``   in    1      axil_clk
``s_axil_arready``   out   1      axil_clk
``s_axil_rdata``     out   32     axil_clk
``s_axil_rresp``     out   2      axil_clk   OKAY (0) or SLVERR (2)
``s_axil_rvalid``    out   1      axil_clk
``s_axil_rready``    in    1      axil_clk
``irq``              out   1      axil_clk   level: any STATUS bit set whose IRQ_ENABLE bit is set (south)
==================== ===== ====== ========== ==========================================================================

Sample input
  A sample is accepted on each ``clk`` edge with ``s_axis_tvalid`` and ``s_axis_tready`` high. The source may
  present a sample in any cycle; the correlator is specified for at most one sample every two cycles, which
  the front end guarantees. ``s_axis_tready`` is low during a core reset and in the first cycle after it, and
  high from then on.

Replay stream
  AXI4-Stream rules hold: once ``m_axis_tvalid`` is high, the beat does not change until it is accepted.
  A frame's beats carry its tag on ``m_axis_tuser[5:2]``, ``m_axis_tuser[0]`` on its first beat and
  ``m_axis_tlast`` on its last. A frame that is cut short ends with a beat of data 0 with
  ``m_axis_tuser[1]`` and ``m_axis_tlast`` set. A frame whose start was overwritten before its first beat, or
  lies before the first sample since the core reset, is one such beat, with ``m_axis_tuser[0]`` set as well. ``m_axis_tready`` may be low for any number of cycles,
  and these rules hold for every queued frame whatever the length of the stall. A frame leaves the queue when its
  last read is issued, while up to six of its beats are still to be taken, so an estimate in that span is queued.
  FRAME_OFFSET must place the frame start no more than 4,096 samples before, and less than 32,768 samples
  after, the sample count at ``est_valid`` (specification, Ring and replay, gives the outcome outside it).

Estimates
  ``est_valid`` is high for one cycle for each estimate, in the order in which the estimates are formed. The
  other ``est_`` ports hold their values until the next estimate. The same estimate's frame may be replayed
  much later, or dropped when the frame queue is full; the tag ties the two.

AXI4-Lite
  Reads and writes are single 32-bit transfers on word addresses (address bits [1:0] are ignored). One
  request is handled at a time. A write needs both its address and its data, which may come in either order
  or together. When a write and a read are both waiting, the read is taken first. ``bvalid`` and ``rvalid``
  stay high until taken. ``awready``, ``wready`` and ``arready`` are low during an AXI4-Lite reset, and are
  first registered high at the third ``axil_clk`` edge after it ends. On a core reset they are registered low
  at the first ``axil_clk`` edge after the core reset warning (edge w), which comes one or two ``clk`` cycles
  before the core reset takes effect, so no transfer is taken at any ``axil_clk`` edge from the ``clk`` edge
  at which the core reset takes effect. Every transfer answered from the ``axil_clk`` edge after w until
  the core is ready again gets SLVERR, with read data 0; a table write answered so may or may not have
  reached the table. After the core reset ends, the readies are registered high at the second or third
  ``clk`` edge (specification, Clocks, resets and modes, gives every edge and outcome).

Register map
------------

All registers are 32 bits wide. Unused bits read 0 and ignore writes. An address outside the map is answered
SLVERR and has no effect.

======= ================ ====== ============ ================================================================
address name             access reset        fields
======= ================ ====== ============ ================================================================
0x000   CTRL             RW     0            [0] ENABLE: run the correlator
0x004   STATUS           mixed  0x1          [0] IDLE (RO), [1] CUT, [2] DROP, [3] DETECT (write 1 to clear)
0x008   IRQ_ENABLE       RW     0            [3:1] enables STATUS[3:1] onto ``irq``
0x00C   THRESHOLD        RW     see below    [15:0] threshold, 16 fractional bits
0x010   MIN_ENERGY       RW     0x00400      [20:0] smallest window energy that may cross
0x014   WINDOW           RW     8            [3:0] W, peak search window in outputs (below 8 behaves as 8)
0x018   SPACING          RW     N/2 + 1      [15:0] S, nominal distance from up-chirp to down-chirp peak;
                                             S + D + 32 must be below 65,536
0x01C   SHIFT_MAX        RW     8            [6:0] D, largest peak shift accepted; must be below S
0x020   FRAME_OFFSET     RW     0            [23:0] signed offset from T to the frame start, 1/256 sample
0x024   FRAME_LENGTH     RW     0x7FF        [11:0] frame length in samples, minus one
0x028   UNPAIRED         RO     0            [15:0] unpaired up-chirp peaks, [31:16] unpaired down-chirp peaks
0x02C   FRAMES           RO     0            [15:0] estimates formed, [31:16] frames dropped
0x030   INFO             RO     N            [8:0] FFT_LEN
0x400   TABLE            RW     (none)       256 words, 0x400 + 4·i; {Ri[15:0], Rr[15:0]} of entry i
======= ================ ====== ============ ================================================================

STATUS bits
  IDLE is 1 while ENABLE is 0 and the correlator has stopped reading the table. CUT is set when a frame is cut
  short or lost before its first beat. DROP is set when an estimate's frame is dropped because the queue is
  full. DETECT is set when an estimate is formed, at the ``clk`` edge after the one at which ``est_valid`` is
  registered high. A write of 1 clears CUT, DROP or DETECT. Where an event and a clearing write meet in one
  cycle, the event wins and the bit stays set. ``irq`` is registered at the first ``axil_clk`` edge after the
  ``clk`` edge at which STATUS or IRQ_ENABLE changes.

Counters
  The UNPAIRED fields count up to 0xFFFF and hold there. The FRAMES fields wrap. Any write to UNPAIRED or
  FRAMES clears both of its fields, whatever its strobes; where a count and the clearing write meet in one
  cycle, the field becomes 0 and the count is lost.

Reference table
  Entries 0 to 127 hold the up-chirp spectrum and 128 to 255 the down-chirp spectrum, each at entry i the bin
  bitrev(i) of the N-point spectrum, for i = 0 to N - 1. A table read or write is answered SLVERR, without
  touching the macro, while STATUS.IDLE is 0. A table write writes the whole word whatever ``s_axil_wstrb``.

The two designs differ for the host only in the values that follow from N:

=============================== ============================ ============================
item                            ``lumbini_sync`` (N = 32)    ``lumbini_sync_n64`` (N = 64)
=============================== ============================ ============================
INFO                            32                           64
THRESHOLD reset                 0x0480                       0x0300
SPACING reset                   17                           33
up-chirp entries read           0 to 31                      0 to 63
down-chirp entries read         128 to 159                   128 to 191
=============================== ============================ ============================

The entries that the correlator does not read can be written and read back like the others. A host that
serves both cells loads each with the spectra of its own length and may read INFO to tell them apart.

Where requests meet
-------------------

Reference table port 0
  The host and the down-chirp multiplier share it. The multiplier reads only while the correlator is not idle,
  and the host only while it is idle, so the two never meet. A host access that arrives while STATUS.IDLE is 0
  is answered SLVERR at once. A write of ENABLE = 1 while a table access is in the register file cannot
  happen, because the register file handles one request at a time.

Ring bank port 0
  The sample write and a replay read can target the same bank in one cycle. The read goes first and the
  write follows in the next cycle, so neither is dropped and reads never wait for writes. A read and a write
  of the same word cannot meet, because a read is issued only for a sample already written and not yet
  overwritten.

Register file between the two clocks
  The front end holds one request at a time, so the register file sees accesses in the order the front end
  accepts them. Where the core logic and a host write update the same register bit in one cycle, the outcome
  is given under STATUS bits and Counters above. Configuration registers (THRESHOLD to FRAME_LENGTH) may be
  written at any time. A change takes effect from the next correlation output (THRESHOLD, MIN_ENERGY), the
  next window opened (WINDOW), the next peak (SPACING, SHIFT_MAX) or the next estimate (FRAME_OFFSET,
  FRAME_LENGTH).
