=====================================
Serang-ACQ Interface
=====================================

Serang-ACQ is controlled through an AXI4-Lite register interface and
delivers its results on three valid/ready streams toward the channel
decoder. This datasheet gives every port, register and stream, the timing
that a testbench can observe at the ports, and the outcome wherever two
requests meet on one address or resource. The arithmetic of each unit is
given in the specification.

1 Ports
=======

1.1 Clock, Reset and Test
-------------------------

The clock, reset and test ports are listed below.

===============  =====  =====  ==========  ==================================================
Port             Dir    Width  Clock       Function
===============  =====  =====  ==========  ==================================================
``clk``          in     1      -           core clock, 78 MHz (12.820 ns)
``rst_n``        in     1      async       core reset, active low
``test_mode``    in     1      -           1 in scan shift, 0 in function
``scan_en``      in     1      -           scan enable, 0 in function
``scan_in``      in     8      ``clk``     scan chain inputs
``scan_out``     out    8      ``clk``     scan chain outputs (0 until chains are stitched)
===============  =====  =====  ==========  ==================================================

1.2 Transceiver
---------------

The transceiver ports are sampled on ``sample_clk``.

================  =====  =====  ==============  ================================================
Port              Dir    Width  Clock           Function
================  =====  =====  ==============  ================================================
``sample_clk``    in     1      -               sample clock, 13 MHz, asynchronous to ``clk``
``sample_rst_n``  in     1      async           sample-domain reset, active low
``rx_i``          in     12     ``sample_clk``  in-phase sample, two's complement
``rx_q``          in     12     ``sample_clk``  quadrature sample, two's complement
``rx_valid``      in     1      ``sample_clk``  sample strobe, 2 samples per symbol
================  =====  =====  ==============  ================================================

The transceiver sends a sample once every 24 ``sample_clk`` cycles (one per
144 ``clk`` cycles). The block also accepts a sample at every ``sample_clk``
edge, which shortens simulation, and every ring reader works at that rate.

1.3 AXI4-Lite
-------------

The AXI4-Lite ports follow the AMBA AXI4-Lite protocol with a 12-bit byte
address and 32-bit data. Every port of the group is sampled or driven on
``axi_clk``.

==================  =====  =====  ===================================================
Port                Dir    Width  Function
==================  =====  =====  ===================================================
``axi_clk``         in     1      39 MHz, ``clk`` divided by two, rising edges on
                                  alternate rising edges of ``clk``
``axi_aresetn``     in     1      AXI reset, active low
``s_axi_awaddr``    in     12     write address (bits [1:0] ignored)
``s_axi_awvalid``   in     1      write address valid
``s_axi_awready``   out    1      write address ready
``s_axi_wdata``     in     32     write data
``s_axi_wstrb``     in     4      byte strobes
``s_axi_wvalid``    in     1      write data valid
``s_axi_wready``    out    1      write data ready
``s_axi_bresp``     out    2      write response, OKAY (00) or SLVERR (10)
``s_axi_bvalid``    out    1      write response valid
``s_axi_bready``    in     1      write response ready
``s_axi_araddr``    in     12     read address (bits [1:0] ignored)
``s_axi_arvalid``   in     1      read address valid
``s_axi_arready``   out    1      read address ready
``s_axi_rdata``     out    32     read data
``s_axi_rresp``     out    2      read response, OKAY (00) or SLVERR (10)
``s_axi_rvalid``    out    1      read data valid
``s_axi_rready``    in     1      read data ready
``irq``             out    1      interrupt, active high level
==================  =====  =====  ===================================================

1.4 Timebase
------------

The timebase ports are synchronous to ``clk``.

===================  =====  =====  ===================================================
Port                 Dir    Width  Function
===================  =====  =====  ===================================================
``tb_wake``          in     1      wake request, a rising edge starts ACQUIRE when
                                   ``CONTROL.WAKE_EN`` is set
``tb_qbit_strobe``   out    1      one-cycle pulse at the start of each quarter bit
``tb_slot_strobe``   out    1      one-cycle pulse at the start of each timeslot
``tb_frame_strobe``  out    1      one-cycle pulse at the start of each TDMA frame
===================  =====  =====  ===================================================

1.5 Decoder Streams
-------------------

The state handoff, soft-bit and frame-number ports are synchronous to
``clk``. A transfer takes place at a rising edge of ``clk`` at which VALID and
READY are both high.

===================  =====  =====  ===================================================
Port                 Dir    Width  Function
===================  =====  =====  ===================================================
``handoff_data``     out    64     record beat (section 6)
``handoff_valid``    out    1      beat valid
``handoff_last``     out    1      high on beat 1, the last beat of a record
``handoff_ready``    in     1      beat accepted
``soft_data``        out    8      soft decision (section 7)
``soft_valid``       out    1      soft decision valid
``soft_last``        out    1      high on the last soft decision of a burst
``soft_ready``       in     1      soft decision accepted
``fn_data``          in     19     reduced frame number (section 8)
``fn_valid``         in     1      frame number valid
``fn_ready``         out    1      frame number accepted
===================  =====  =====  ===================================================

Every VALID and READY output comes from a flip-flop, and no output depends
combinationally on an input.

2 Clocks and Resets
===================

2.1 Clocks
----------

The clocks are listed below. ``axi_clk`` is generated outside the block from
the same source as ``clk``, so paths between the two domains are timed as
single-cycle ``clk`` paths and carry no synchronizer. One-cycle events
between them are passed as toggles or as levels held until acknowledged, so
that none is seen twice or missed.

==============  ==========  ===================================================
Clock           Period      Use
==============  ==========  ===================================================
``clk``         12.820 ns   processing, memories, decoder streams, timebase
``axi_clk``     25.640 ns   AXI4-Lite slave and register file
``sample_clk``  76.920 ns   input register and FIFO write side
==============  ==========  ===================================================

2.2 Resets
----------

Each domain has its own active-low reset port. The port is synchronized
inside the block by two flip-flops, so the internal reset asserts on the
second rising edge of the domain's clock after the port falls and releases on
the second rising edge after it rises. The VALID and READY flip-flops of the
ports are cleared directly by the reset port and stay low until the internal
reset has released, so no port accepts a transfer while the logic behind it
is in reset. The minimum lengths are given below.

==================  =============================================  ==========================================================
Reset               Minimum length                                 Cleared
==================  =============================================  ==========================================================
``rst_n``           32 ``clk`` cycles and 4 ``sample_clk`` cycles  sequencer with ``STATUS`` and the result registers,
                                                                   all processing units, timebase, decoder ports, FIFO
                                                                   read side and both FIFO pointers
``axi_aresetn``     16 ``axi_clk`` cycles                          AXI slave, register file (``CONTROL``, ``SETTINGS``,
                                                                   ``INT_STATUS``, ``INT_ENABLE``)
``sample_rst_n``    4 ``sample_clk`` cycles and 32 ``clk`` cycles  input register, FIFO (both pointers)
==================  =============================================  ==========================================================

A reset of one domain alone has the effects below. The SRAM contents,
including the neighbor table, are kept through every reset. A write that is
presented to a macro in the cycle in which the internal reset asserts is
completed, and no later one is started, so a reset never leaves a partly
written word.

- ``rst_n`` alone: a running command stops without an event, the streams
  drop VALID at once (a record or soft burst in progress is lost), and the
  timebase restarts from quarter bit 0 of timeslot 0 of frame 0.
  ``STATUS.CORE_READY`` reads 0 until the second ``clk`` cycle after the
  internal reset releases. Register accesses continue. A neighbor-table
  access or a COMMAND write made while ``CORE_READY`` is 0 completes with
  SLVERR and has no effect. This holds for a COMMAND write that waits behind
  an earlier write response and is made once that response is taken, and
  the same write made after ``CORE_READY`` has returned starts its command.
  A command toggle that was in flight when the reset asserted is discarded,
  so after the reset no command starts until the next COMMAND write or
  wake. ``STATUS`` and the result registers, which are core registers,
  clear to 0. The register file keeps its contents, so the configuration
  survives.
- ``axi_aresetn`` alone: the register file returns to its reset values, so
  the interrupt status clears and ``irq`` falls. ``STATUS`` and the result
  registers keep their values. A command already running
  continues, and reads the configuration registers at their reset values
  from then on. The sequencer sees the command request return to code 0
  (NOP) and ignores it. A neighbor-table write whose request had not been
  granted when the internal reset asserted is dropped, and one that had been
  granted is completed, so the table word holds either the old or the new
  value. A write that waits behind a write response that has not been
  taken when the port falls is dropped, a COMMAND write or a table write
  alike, so its command never starts and its word keeps the old value, and
  no response follows the reset. The port's clear of ``s_axi_bvalid`` is not
  a handshake, even with ``s_axi_bready`` high. After the reset the first
  neighbor-table access may wait for one internal dummy read of word 0 (at
  most 8 ``clk`` cycles).
- ``sample_rst_n`` alone: the FIFO is emptied on both sides. During an
  acquisition step that writes the ring (steps 1 to 3), the capture is marked
  broken and the sequencer restarts it at step 1, keeping the count of FB
  tries, and sets ``STATUS.BROKEN``. With the ring frozen, the frozen samples
  are kept and the command continues.

An access in the first cycle after a reset is served normally.

3 Registers
===========

3.1 Register Map
----------------

The registers are 32 bits wide at word-aligned byte addresses. Bits that are
not listed read 0 and ignore writes. Writes to read-only registers are
answered with OKAY and ignored. An access to an address that is not listed
is answered with SLVERR, a read then returning 0. A write with any byte
strobe set writes the whole word, in the registers and in the neighbor table
alike, and a write with all strobes low has no effect.

==========  ===============  ======  =============================================
Address     Name             Access  Content
==========  ===============  ======  =============================================
0x000       ``ID``           RO      identification and ``LAGS``
0x004       ``CONTROL``      RW      wake enable, TSC, cell
0x008       ``COMMAND``      WO      command code, reads 0
0x00C       ``STATUS``       RO      step, flags, outcome
0x010       ``INT_STATUS``   RW1C    sticky event bits
0x014       ``INT_ENABLE``   RW      interrupt enables
0x018       ``SETTINGS``     RW      FB threshold, FB tries, SB frames, FN timeout
0x020       ``FB_FREQ``      RO      FB frequency word
0x024       ``FB_POS``       RO      FB position and metric
0x028       ``FREEZE``       RO      sample count at the freeze
0x030       ``SB_POS``       RO      SB timing
0x034       ``SB_METRIC``    RO      peak metric
0x038       ``TAP0``         RO      tap h0
0x03C       ``TAP1``         RO      tap h1
0x040       ``TAP2``         RO      tap h2
0x044       ``TAP3``         RO      tap h3
0x048       ``TAP4``         RO      tap h4
0x04C       ``EQ_RESULT``    RO      equalizer end state and metric
0x050       ``FN_RESULT``    RO      frame number and frame count
0x054       ``SB_QBIT``      RO      quarter bit of the SB before the correction
0x400-7FC   ``NBR[0:255]``   RW      neighbor table, 16 words for each of 16 cells
==========  ===============  ======  =============================================

3.2 Register Fields
-------------------

The fields of the control registers are given below with their reset values.

==============  =======  ===============  =======  ==========================================================
Register        Bits     Field            Reset    Meaning
==============  =======  ===============  =======  ==========================================================
``ID``          [31:16]  ``MAGIC``        0x5341   constant
``ID``          [15:8]   ``REVISION``     0x01     constant
``ID``          [7:0]    ``LAGS``         LAGS     number of correlator lags (29)
``CONTROL``     [0]      ``WAKE_EN``      0        ``tb_wake`` starts ACQUIRE
``CONTROL``     [3:1]    ``TSC``          0        training sequence code for NB_ESTIMATE
``CONTROL``     [7:4]    ``CELL``         0        neighbor-table cell of SB_ONLY, NB_ESTIMATE,
                                                   HANDOFF and of the result write
``COMMAND``     [3:0]    ``CODE``         -        command (section 4)
``SETTINGS``    [7:0]    ``FB_THRESH``    0x40     FB detector threshold
``SETTINGS``    [15:8]   ``FB_TRIES``     12       frames read for the FB before failing (0 means 256). A
                                                   value at or below the tries already made ends step FB
                                                   at the end of the try being read, with ``FB_FAIL`` if
                                                   that try finds no FB
``SETTINGS``    [19:16]  ``SB_FRAMES``    1        frames from FB to SB (0 is taken as 1)
``SETTINGS``    [31:24]  ``FN_TIMEOUT``   4        frame ticks to wait for the frame number (0: no limit).
                                                   A value at or below the ticks already counted in step
                                                   FN ends the step with ``FN_TIMEOUT`` in the next cycle
``INT_STATUS``  [0]      ``DONE``         0        a command ended with success
``INT_STATUS``  [1]      ``ERROR``        0        a command ended with failure or ABORT
``INT_STATUS``  [2]      ``TIMING``       0        a timing record entered the handoff port, in the first
                                                   cycle with its beat 0 on ``handoff_data``
``INT_ENABLE``  [2:0]    ``ENABLE``       0        enables of ``INT_STATUS[2:0]``
==============  =======  ===============  =======  ==========================================================

The status register is given below. All its fields reset to 0 with
``rst_n``. The flags in bits [15:6] and ``TRIES`` are cleared, and
``LAST_CMD`` is loaded, when a command other than NOP and ABORT is accepted.

==============  =======  ===============  ==========================================================
Register        Bits     Field            Meaning
==============  =======  ===============  ==========================================================
``STATUS``      [0]      ``BUSY``         a command is running
``STATUS``      [4:1]    ``STEP``         running step (section 4.2), 0 when idle
``STATUS``      [5]      ``CORE_READY``   the core domain is out of reset
``STATUS``      [6]      ``REJECTED``     a command or wake arrived while busy, or an unknown code
``STATUS``      [7]      ``ABORTED``      the last command was stopped by ABORT
``STATUS``      [8]      ``FB_FAIL``      no FB in ``FB_TRIES`` frames
``STATUS``      [9]      ``OVERRUN``      the ring writer reached an address before the FB reader
``STATUS``      [10]     ``EQ_RANGE``     the SB burst reaches outside the frozen ring
``STATUS``      [11]     ``FN_EARLY``     a frame number arrived before step FN and was dropped
``STATUS``      [12]     ``FN_EXTRA``     any other frame number that was dropped (section 8)
``STATUS``      [13]     ``FN_TIMEOUT``   no frame number within ``FN_TIMEOUT`` frame ticks
``STATUS``      [14]     ``BROKEN``       the capture was restarted after a sample reset
``STATUS``      [15]     ``RESULT``       the last command ended with success
``STATUS``      [19:16]  ``LAST_CMD``     code of the last accepted command
``STATUS``      [27:20]  ``TRIES``        FB frames read by the last ACQUIRE
==============  =======  ===============  ==========================================================

The result registers are given below. They are loaded when the step that
produces them ends, and they hold their value until that step runs again, so
a command that fails leaves the earlier results in place. An ``FB_FAIL``
leaves ``FB_FREQ`` and ``FB_POS`` as they were. HANDOFF loads the registers
from the table, except ``FB_POS.METRIC`` and ``FREEZE``, which the table does
not hold and which HANDOFF leaves unchanged.

==============  =======  ===============  ==========================================================
Register        Bits     Field            Meaning
==============  =======  ===============  ==========================================================
``FB_FREQ``     [31:0]   ``FREQ``         signed 24-bit NCO word (turns per sample x 2^24),
                                          sign-extended to 32 bits
``FB_POS``      [11:0]   ``POS``          first index of the FB window in the frame of the try in
                                          which the window begins: try ``TRIES``, or try
                                          ``TRIES`` - 1 for a window that began in the frame
                                          before (section 5.1)
``FB_POS``      [31:16]  ``METRIC``       FB detector metric
``FREEZE``      [23:0]   ``COUNT``        samples written since ``ring_start`` when the ring froze
``SB_POS``      [11:0]   ``POS``          peak position p0, unwrapped index from the oldest sample
``SB_POS``      [17:12]  ``FRAC``         fraction of a sample (correlator output), 6-bit two's
                                          complement, with bits [31:18] zero
``SB_METRIC``   [31:0]   ``METRIC``       peak metric
``TAPk``        [15:0]   ``I``            signed 11-bit in-phase part of tap hk, sign-extended to
                                          16 bits
``TAPk``        [31:16]  ``Q``            signed 11-bit quadrature part of tap hk, sign-extended to
                                          16 bits
``EQ_RESULT``   [3:0]    ``STATE``        equalizer end state
``EQ_RESULT``   [27:16]  ``METRIC``       equalizer end metric
``FN_RESULT``   [18:0]   ``FN``           reduced frame number as returned
``FN_RESULT``   [31:24]  ``FRAMES``       frames from the SB's frame to the timebase load
``SB_QBIT``     [12:0]   ``QBIT``         quarter bit Qsb of the SB's first symbol (section 8)
==============  =======  ===============  ==========================================================

3.3 Neighbor Table
------------------

The neighbor table is a 256 x 32 SRAM. Word w of cell c is at byte address
0x400 + 64c + 4w. Its contents are undefined after power-up and kept through
every reset. The sequencer writes words 0 to 9 of ``CONTROL.CELL`` at the end
of ACQUIRE and SB_ONLY, and reads them for SB_ONLY, NB_ESTIMATE and HANDOFF.
The words written hold the fields of the command's timing and state records,
also after an FN time-out, so a HANDOFF of the cell sends the same records.
Words 10 to 15 are never touched by the sequencer. The layout of a cell is
given below.

====  =======  ===============  ============================================================
Word  Bits     Field            Content
====  =======  ===============  ============================================================
0     [23:0]   ``FREQ``         signed NCO frequency word, used by SB_ONLY and NB_ESTIMATE
1     [11:0]   ``POS``          SB peak position p0
1     [17:12]  ``FRAC``         SB peak fraction
1     [29:18]  ``FB_POS``       ``FB_POS.POS``
2-6   [21:0]   ``TAP``          tap h(w-2), {Q[10:0], I[10:0]}, ``taps[22k+21:22k]``
7     [31:0]   ``METRIC``       peak metric
8     [3:0]    ``EQ_STATE``     equalizer end state
8     [15:4]   ``EQ_METRIC``    equalizer end metric
8     [23:16]  ``FLAGS``        record flags (section 6.2)
8     [31:24]  ``FRAMES``       frames from the SB to the timebase load
9     [18:0]   ``FN``           reduced frame number
9     [31:19]  ``SB_QBIT``      quarter bit Qsb of the SB's first symbol
====  =======  ===============  ============================================================

The sequencer writes 0 to the bits that the layout does not list (word 0
[31:24], word 1 [31:30] and words 2 to 6 [31:22]).

4 Commands
==========

4.1 Command Codes
-----------------

A command is started by a write to ``COMMAND`` or, for ACQUIRE, by a rising
edge on ``tb_wake`` while ``CONTROL.WAKE_EN`` is set. The sequencer sees a
COMMAND write in the first ``clk`` cycle in which its ``s_axi_bvalid`` is
high. Every command
other than NOP and ABORT ends with exactly one event, DONE on success and
ERROR otherwise. The codes are listed below.

====  ===============  ==================================================================
Code  Command          Action
====  ===============  ==================================================================
0     NOP              nothing, also while a command runs (not rejected)
1     ACQUIRE          steps 1 to 9 of section 4.2
2     SB_ONLY          capture one frame, freeze it, search with the frequency of the
                       cell, then steps 5 to 9
3     NB_ESTIMATE      capture one frame, freeze it, search with the TSC of ``CONTROL``
                       and the frequency of the cell, send the timing record, end
4     HANDOFF          send the timing and state records of the cell from the table
5     ABORT            stop the running command
6-15  (unknown)        rejected, ``STATUS.REJECTED`` set, no event
====  ===============  ==================================================================

A command that arrives while another is running is rejected and sets
``STATUS.REJECTED``, and the running command continues. ABORT stops a running
command at once, whenever ``STATUS.BUSY`` is 1, including the command's last
cycle. The ring is frozen, no further read is issued, and the command ends
with ERROR, ``STATUS.ABORTED`` set and ``STATUS.RESULT`` 0. A record or soft
burst that is already in its port is still delivered, and a record that has
not yet entered the port is dropped. ABORT during the table write leaves the
words written so far. ABORT in step FN after the first ``tb_adjust`` pulse
leaves the position changes already made in effect and loads no frame number
into the timebase. ABORT while idle has no effect.
For SB_ONLY in dedicated mode, the SB lies in the idle frame 52 frames after
the FB, so software issues SB_ONLY in that idle frame.

4.2 Acquisition Steps
---------------------

The steps are numbered as in ``STATUS.STEP`` below.

====  ===========  ===================================================================
Step  Name         End condition
====  ===========  ===================================================================
1     RING         ring full (2,500 samples since ``ring_start``)
2     FB           FB found, or ``FB_TRIES`` frames read without one (ERROR, FB_FAIL)
3     SB_WINDOW    ring frozen around the SB
4     SEARCH       timing search done, peak taken
5     HANDOFF_T    timing record taken by the handoff port (overlaps step 6)
6     EQUALIZE     SB equalized (ERROR with EQ_RANGE if p0 < 84 or p0 > 2,281)
7     SOFT         last soft decision accepted on the port
8     FN           frame number returned, or ``FN_TIMEOUT`` frame ticks passed
9     HANDOFF_S    state record accepted on the port, table words written
10    TABLE        neighbor-table read (SB_ONLY, NB_ESTIMATE, HANDOFF)
====  ===========  ===================================================================

5 Timing at the Ports
=====================

5.1 Ring Placement
------------------

Samples are counted from ``ring_start`` (the command's first ``clk`` cycles),
so sample k is the k-th sample written after the command is seen. The ring
holds the last 2,500 samples written. In step 2, FB try t (1, 2, ...) reads
samples 2,500(t-1) to 2,500t-1. Its first read, of the oldest sample, is
issued in the fourth cycle after the first cycle in which the capture unit's
count includes sample 2,500t-1, before the writer can present the next
sample, and the reader then outruns the writer at one sample a cycle. Every
ring address is therefore read at least one cycle before the writer presents
a new sample for it. The sequencer checks this in every cycle of the read and
ends the command with ERROR and ``OVERRUN`` if the writer ever reaches an
address that the reader has not read.

The FB detector's windows run on from one try's frame into the next, so an
FB that begins near the end of try t's frame is taken from a window that
ends in try t + 1. Such an FB is reported by try t + 1, and ``FB_POS.POS``
gives the window's first index in try t's frame. The FB's absolute sample A
is the first sample count of the try in which the window begins plus
``FB_POS.POS``: 2,500(``TRIES`` - 1) + ``POS``, or 2,500(``TRIES`` - 2) +
``POS`` for a window that began in the frame before. The registers do not
say which, but A equals ``FREEZE`` - 2,500F - 1,400 in both cases, with F
as below. An FB whose best window is the first window of try 1 (samples 0
to 255) may have begun before sample 0 and gives no result. A later FB, ten
frames on for the BCCH, is then found instead, or the step ends with
``FB_FAIL``.

With the FB at absolute sample A and ``SB_FRAMES`` = F, the ring freezes
when sample A + 2,500F + 1,400 - 1 has been written, so it holds samples A + 2,500F -
1,100 to A + 2,500F + 1,399 and the SB, expected near A + 2,500F, sits near
index 1,100. SB_ONLY and NB_ESTIMATE freeze the ring at sample 2,499. The
``FREEZE`` register gives the count at the freeze (A + 2,500F + 1,400, or
2,500).

5.2 Start Event and Search Schedule
-----------------------------------

The start event Z is the first ``clk`` cycle in which the capture unit's
sample count includes the last sample of the frozen window. With e the
``sample_clk`` edge that writes that sample into the FIFO (the edge after the
one at which its ``rx_valid`` is sampled), Z is the cycle that begins at the
third ``clk`` rising edge after e, or at the fourth when the write pointer's
synchronizer takes it one edge late.

The first read of the search is issued in cycle Z + 4. With P = ceil(2500 /
LAGS), pass m (0 to P-1) reads in cycles Z + 4 + m(LAGS + 130) + t for t = 0
to LAGS + 125, and NB_ESTIMATE uses LAGS + 54 per pass and t up to LAGS + 49.
The last read of the search is in cycle
Z + 4 + P(LAGS + 130) - 5, which is Z + 12,797 at LAGS = 32. The search time
is P(LAGS + 130) cycles (12,798 at LAGS = 32), from the first read to four
cycles after the last.

5.3 Handoff Latency
-------------------

The handoff latency is counted from the cycle of the search's last read
(cycle 0) to the cycle in which beat 1 of the timing record is on
``handoff_data``. The correlator bank raises its peak at cycle 14 at the
latest, beat 0 is on the port in the next cycle and beat 1 in the cycle after
that, so the latency is at most 16 cycles with ``handoff_ready`` high. With
``handoff_ready`` low the record waits in the port.

5.4 Later Steps
---------------

With the peak in cycle v, ``taps_load`` reaches the trellis in cycle v + 1
and the 152 SB samples at indices p0 - 84 + 2k are read one a cycle from
cycle v + 5. The soft burst starts when the trellis reports that it is done,
and its first value is on ``soft_data`` 7 cycles after the trellis's ``done``. The frame-number
window opens at the edge at which the last soft decision is accepted.

6 Handoff Records
=================

6.1 Timing Record
-----------------

A record is two 64-bit beats, beat 0 first with ``handoff_last`` low, then
beat 1 with ``handoff_last`` high. ``handoff_valid`` and ``handoff_data`` hold
until the beat is accepted. The timing record is sent by ACQUIRE, SB_ONLY
and NB_ESTIMATE at the end of the search, and by HANDOFF from the table. Its
fields are given below.

====  =======  ==========================================================
Beat  Bits     Content
====  =======  ==========================================================
0     [11:0]   p0, the peak position as an unwrapped index from the
               oldest sample of the frozen ring (h0 arrives at sample p0)
0     [17:12]  fraction of a sample
0     [63:18]  ``taps[45:0]``
1     [63:0]   ``taps[109:46]``
====  =======  ==========================================================

The taps are packed as {h4q, h4i, h3q, h3i, h2q, h2i, h1q, h1i, h0q, h0i},
11-bit two's complement each, with h0i in ``taps[10:0]``.

6.2 State Record
----------------

The state record follows the frame-number step of ACQUIRE and SB_ONLY, and
the timing record of HANDOFF. Its fields are given below.

====  =======  ==========================================================
Beat  Bits     Content
====  =======  ==========================================================
0     [23:0]   NCO frequency word of the SB
0     [35:24]  ``FB_POS.POS`` (from the table for SB_ONLY)
0     [39:36]  cell
0     [43:40]  equalizer end state
0     [55:44]  equalizer end metric
0     [63:56]  flags
1     [18:0]   reduced frame number as returned
1     [31:19]  quarter bit Qsb of the SB's first symbol (section 8)
1     [39:32]  frames from the SB's frame to the timebase load
1     [63:40]  0
====  =======  ==========================================================

The flags are bit 0 RESULT (a full result, set exactly when FN_OK is), bit 1
FN_OK (the frame number was returned in time and the timebase was loaded), bit
2 FN_TIMEOUT, bit 3 FN_EARLY, bit 4 SB_ONLY, and bits 5 to 7 zero.

7 Soft-Bit Stream
=================

A soft burst is 78 soft decisions, the SB's 39 + 39 data bits in burst order,
read from one half of the soft buffer. ``soft_last`` is high on the 78th.
``soft_data`` and ``soft_valid`` hold until accepted, and the stream never
drops a value under backpressure. A burst held in the port is delivered with
the values of its own SB, also when a later command equalizes another SB
meanwhile, and the next burst follows it. The sign convention is the trellis
section's.

8 Frame-Number Return
=====================

``fn_data`` carries the reduced frame number of the SB as {T1[10:0],
T2[4:0], T3'[2:0]} (3GPP TS 45.002, section 3.3.2.2.1). ``fn_ready`` is high
whenever the core domain is out of reset, so every frame number is accepted
at once. The outcomes are given below.

===========================================================  =========================================================
Arrival                                                      Outcome
===========================================================  =========================================================
in step FN, first                                            used, step FN ends, ``FN_OK`` in the record
in ACQUIRE or SB_ONLY, before step FN                        dropped, ``FN_EARLY``
after step FN, during NB_ESTIMATE or HANDOFF, or while idle  dropped, ``FN_EXTRA``
none within ``FN_TIMEOUT`` frame ticks                       step FN ends, ``FN_TIMEOUT``, no timebase load,
                                                             state record and table still written, ERROR.
                                                             ``FN_RESULT``, ``SB_QBIT`` and the record's frame
                                                             number, quarter bit and frames fields are 0, as are
                                                             the table words written
===========================================================  =========================================================

On the frame number, the timebase is corrected so that the SB's first symbol
falls at quarter bit 0 of timeslot 0 of frame FN. In the cycle Z of the
freeze, the timebase position Qf = 625 x timeslot + quarter bit is recorded.
The SB's first symbol is ring sample p0 - 84, and the last sample of the
ring was written at the freeze, one sample being two quarter bits, so the
symbol fell 2(2,583 - p0) quarter bits before Qf, at position Qsb = (Qf -
2(2,583 - p0)) mod 5,000. The fraction of the peak is not used.

The timebase position is moved back by Qsb quarter bits modulo 5,000 with
one ``tb_adjust`` pulse of Qsb (Qsb up to 2,047) or of Qsb - 5,000 (Qsb of
2,953 or more), or with two pulses of 2,047 and Qsb - 2,047 in between.
Six cycles after the first pulse the frame counters are loaded with FN
advanced by the number of frames between the SB's frame and the current
frame of the corrected timebase. The correction starts only when the
uncorrected position is not in quarter bit 4,999 or 0 and the corrected one
is not in quarter bit 4,999, so that no frame boundary falls within it. This
delays it by at most 216 cycles. ``FN_RESULT.FRAMES`` and ``SB_QBIT`` show the
values used.

9 Timebase Strobes
==================

A quarter bit is 72 ``clk`` cycles, a timeslot 625 quarter bits and a frame
8 timeslots. Each strobe is a registered one-cycle pulse. ``tb_slot_strobe``
coincides with the quarter-bit strobe of quarter bit 0 of a timeslot and
``tb_frame_strobe`` with that of timeslot 0. A timebase load moves the
strobes to the corrected position from the next quarter bit on. The timebase
section gives the prescaler phase after reset.

10 Interrupt
============

``irq`` is high while any bit of ``INT_STATUS`` is set whose bit in
``INT_ENABLE`` is set. It follows a change of either register in the next
``axi_clk`` cycle. An event sets its bit at the first ``axi_clk`` edge after
the ``clk`` cycle in which it occurs.

11 Contention and Ordering
==========================

The outcome wherever two requests meet is given below.

=====================================================  ==============================================================
Requests                                               Outcome
=====================================================  ==============================================================
AXI read and AXI write ready in the same cycle         the write is performed first, so a read of the same address
                                                       returns the new value
AXI write of a table word and a sequencer read of      the sequencer read is held one cycle and returns the new word
the same word (port 0 write and port 1 read in one
cycle)
AXI write granted before or after the sequencer's      the read returns the new or the old word respectively, never
read of that word                                      a mix
AXI access and a sequencer result write (port 0)       the AXI access has priority, the sequencer's write waits one
                                                       cycle for each
Capture write and any ring reader                      never in one cycle on one address: the FB reader reads each
                                                       address before the writer presents it (section 5.1), and the
                                                       other readers run only while the ring is frozen
Event and a write of 1 to its ``INT_STATUS`` bit in    the bit stays set
the same cycle
Backpressure on ``handoff_ready``                      the beat is held, the sequencer waits before the next record
Backpressure on ``soft_ready``                         the value is held, the trellis result waits in its buffer
Frame number early, late or twice                      section 8
Command while a step is running                        rejected with ``REJECTED`` (ABORT stops the command)
``tb_wake`` while a step is running                    ignored with ``REJECTED``
Command and ``tb_wake`` in the same ``clk`` cycle      the command is taken, the wake is rejected
Handoff record of a new command behind a record        the new record waits in the sequencer until the port is
still held in the port                                 empty, and the command's steps continue meanwhile, so its
                                                       soft burst may leave before the record
=====================================================  ==============================================================
