5.7 Sequencer
-------------

The sequencer runs the acquisition steps, schedules every read of the ring,
delays the read tags to the derotator output, owns the neighbor table and its
arbiter, builds the handoff records and drives the timebase corrections. It
runs on ``core_clk``. Its sub-modules are ``read_scheduler``, ``nbr_arbiter``
and ``record_builder``, and register banks that load on an enable are
``load_bank`` instances behind clock gates of at most 20 flip-flops.

5.7.1 Register Interface
~~~~~~~~~~~~~~~~~~~~~~~~

The configuration bus ``cfg`` (``REG_CFG_W`` = 36 bits) is driven by
register flip-flops of the AXI slave and is used live. Its fields are given
below.

=========  ===============  ==================================================
Bits       Field            Register field
=========  ===============  ==================================================
[0]        wake enable      ``CONTROL.WAKE_EN``
[3:1]      TSC              ``CONTROL.TSC``
[7:4]      cell             ``CONTROL.CELL``
[15:8]     FB threshold     ``SETTINGS.FB_THRESH``
[23:16]    FB tries         ``SETTINGS.FB_TRIES``
[27:24]    SB frames        ``SETTINGS.SB_FRAMES``
[35:28]    FN timeout       ``SETTINGS.FN_TIMEOUT``
=========  ===============  ==================================================

The status bus ``status`` (``REG_STS_W`` = 328 bits) is driven by sequencer
flip-flops, and its field offsets are constants of ``serang_pkg``. Bits
[27:0] are the ``STATUS`` register, followed by the FB frequency, FB
position, FB metric, freeze count, peak position, fraction, peak metric,
taps, equalizer state and metric, frame number, frame count, SB quarter bit
and ``LAGS``.

A command is seen when ``cmd_toggle`` differs from the sequencer's copy, and
the copy follows ``cmd_toggle`` every cycle. In the first cycle after reset
(``CORE_READY`` still 0) the copies of ``cmd_toggle`` and ``nbr_req_toggle``
are loaded without acting, so a toggle left over from before the reset is
discarded. ``evt_toggle`` bit 0 toggles on DONE, bit 1 on ERROR and bit 2 when
a timing record enters the handoff port.

The configuration fields cell, TSC and the command code are latched when a
command is accepted. The others are read live.

5.7.2 Step Machine
~~~~~~~~~~~~~~~~~~

The commands run through the states below. Each transition takes one cycle
unless stated.

===============  ====  ==========================================================
State            Step  Action and exit
===============  ====  ==========================================================
``IDLE``         0     wait for a command or wake
``TABLE``        10    read words 0 to 1 (SB_ONLY), 0 (NB_ESTIMATE) or 0 to 9
                       (HANDOFF) of the cell on port 1 into the result registers
``RING_START``   1     ``ring_start`` for one cycle, ``ring_run`` = 1, base B = 0,
                       target K = 2,500, then 6 cycles in which the count is not used
``RING_WAIT``    1     wait for the goal G = B + K; ACQUIRE starts the FB read,
                       SB_ONLY and NB_ESTIMATE freeze the ring (cycle Z)
``FB_READ``      2     2,500 reads at zero frequency, oldest first
``FB_WAIT``      2     wait for ``fb_done``; on no FB, count the try and fail once
                       the count is at or past ``FB_TRIES`` (0 as 256), or else
                       set B = B + 2,500 and return to ``RING_WAIT``
``FB_TARGET``    2     K = ``fb_pos`` + 1,400, less 2,500 with ``fb_prior``, then
                       K = K + 2,500 once for each SB frame
``SB_WAIT``      3     wait for the goal G = B + K, which is cycle Z, and freeze
``SEARCH``       4     P passes from Z + 4, until the last tag has reached the units
``PEAK``         4     wait for ``peak_valid``
``EQ_LOAD``      6     ``eq_taps_load`` one cycle after the peak, range check, scheduler
                       start
``EQ_READ``      6     152 reads from the fifth cycle after the peak, until the last
                       tag has reached the trellis
``EQ_WAIT``      6     wait for ``eq_done``
``SOFT_START``   7     ``soft_start`` once ``soft_done`` is high
``SOFT_WAIT``    7     wait for ``soft_done``
``FN_WAIT``      8     wait for the frame number or the time-out
``FN_CALC``      8     one cycle, the arithmetic of section 5.7.6 is ready
``FN_APPLY``     8     one or two ``tb_adjust`` pulses, then ``tb_fn_load``
``RECORD_T``     5     HANDOFF and NB_ESTIMATE: offer the timing record
``RECORD_S``     9     offer the state record
``WRITE``        9     write words 0 to 9 of the cell on port 0
``DRAIN``        9     wait until the handoff port is empty
``FINISH``       0     toggle the DONE or ERROR event, back to ``IDLE``
===============  ====  ==========================================================

B, K and G are 24 bits wide, like the count, and the difference of the
count from G is formed at the same width. The goal G is summed in a register
from B and K, so every change of B or K is followed by 4 cycles in which the
count is not compared. The count is compared with G for equality in the
cycle in which it changes. A registered comparison that finds the count past
G acts one cycle later, so that a goal that was missed while another state
ran does not stop the command.

An ABORT, a failure or an FN time-out leads to ``FINISH`` (the time-out by
way of the state record and the table write). ``ring_broken`` in
``RING_WAIT``, ``FB_READ``, ``FB_WAIT``, ``FB_TARGET`` or ``SB_WAIT`` stops
the scheduler, sets ``BROKEN`` and returns to ``RING_START``. The sequencer
ignores ``ring_broken`` in ``RING_START`` and in the cycles that follow it
while the count is not used.

5.7.3 Capture Contract
~~~~~~~~~~~~~~~~~~~~~~

``ring_count`` is the number of samples written since ``ring_start``, and the
sample with count k is at ring address k mod 2,500, so ``ring_wr_addr`` (the
address of the next write) is the oldest sample once the ring is full. Both
change in the cycle in which the write is presented to the macro, and both
are zero in the cycle after ``ring_start``. The sequencer drops ``ring_run``
in cycle Z + 1 and samples ``ring_wr_addr`` as the oldest address O in cycle
Z. Two writes are at least 5 cycles apart, so the next sample leaves the
FIFO after ``ring_run`` is low and is dropped.

5.7.4 Read Schedule
~~~~~~~~~~~~~~~~~~~

``read_scheduler`` drives ``rd_en``, ``rd_addr`` and ``rd_index`` from
flip-flops. A start in cycle s gives the first read in cycle s + 3. Three
read modes are given below, with n the unwrapped index and O the oldest
address.

======  ===========================================  =====================  ========
Mode    Reads                                        ``rd_addr``            Freq
======  ===========================================  =====================  ========
FB      n = 0 to 2,499, one a cycle                  (O + n) mod 2,500      0
SEARCH  pass m = 0 to P-1, t = 0 to R-1,             (O + n) mod 2,500      FB or
        n = m LAGS + t, then 4 idle cycles                                  table
EQ      n = p0 - 84 + 2k, k = 0 to 151               (O + n) mod 2,500      FB or
                                                                            table
======  ===========================================  =====================  ========

Here P = ceil(2500 / LAGS), R = LAGS + 126 with the SB sequence and LAGS +
50 with a TSC, and ``rd_index`` = n (12 bits). In FB mode O is
``ring_wr_addr`` sampled in the cycle in which ``RING_WAIT`` ends, and the
first read follows in the fourth cycle. ``nco_freq`` is a register written
in the cycle before the scheduler starts and held during the reads.

Each read carries its tags in a register beside ``rd_en`` and through eight
more stages, so the tag outputs are flip-flops in cycle 8 of the read path,
together with ``rot_valid``. The tags are listed below.

=======================  ===================================================
Output                   High in cycle 8 of a read of
=======================  ===================================================
``fb_in_valid``          every FB read
``fb_in_first``          n = 0 of an FB read
``fb_in_last``           n = 2,499 of an FB read
``corr_in_valid``        every SEARCH read
``corr_search_first``    m = 0, t = 0
``corr_search_last``     m = P-1, t = R-1
``corr_pass_first``      t = 0
``corr_pass_last``       t = R-1
``eq_in_valid``          every EQ read
``eq_in_first``          k = 0
``eq_in_last``           k = 151
=======================  ===================================================

``fb_in_next`` is a register written when an FB read starts and held until
the next one starts. It is high for every FB try after the first since
``RING_START``, whose samples follow those of the try before (B > 0).

``corr_tsc_mode`` is high during an NB_ESTIMATE search, and ``corr_tsc`` holds
the latched TSC.

During the FB read the sequencer checks that the writer never reaches an
address that has not been read. With w = ``ring_count`` - B - 2,500, the
samples written since the read started, and r the number of reads presented
up to and including the cycle, the read fails with ``OVERRUN`` when w > 0
and w >= r. The comparison is registered, so it acts two cycles later.

5.7.5 Records and Handoff Latency
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``record_builder`` forms the 128-bit record ``rec_data`` with beat 0 in bits
[63:0]. In ``PEAK``, ``rec_valid`` equals ``peak_valid`` and ``rec_data`` is
formed from ``peak_pos``, ``peak_frac`` and ``peak_taps`` without a register,
as {``peak_taps``, ``peak_frac``, ``peak_pos``}. The peak outputs are also
loaded into the result registers. If ``rec_ready`` is low in that cycle, the
record stays pending and is offered from the result registers until it is
taken, and the steps continue meanwhile. Every other record is offered from
the result registers. The state record is given in the interface section,
beat 0 = {flags, EQ metric, EQ state, cell, FB position, frequency} and beat 1
= {0, frames, SB quarter bit, FN}.

With ``peak_valid`` in cycle 14 after the last read, ``rec_valid`` is high in
cycle 14, the handoff port shows beat 0 in cycle 15 and beat 1 in cycle 16.

5.7.6 Frame Number and Timebase
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

In cycle Z the sequencer records ``tb_slot`` and ``tb_qbit`` and clears a
frame-tick counter T (8 bits, saturating), which counts ``tb_frame_tick``
from cycle Z + 1. A frame number is taken in ``FN_WAIT``, or in
``SOFT_WAIT`` in a cycle in which ``soft_done`` is high. Frame numbers in
other states of ACQUIRE and SB_ONLY set ``FN_EARLY`` (before ``SOFT_WAIT``
ends) or ``FN_EXTRA``, and those during NB_ESTIMATE or HANDOFF or while idle
set ``FN_EXTRA``. ``FN_TIMEOUT`` acts when the frame ticks counted from the
start of ``FN_WAIT`` reach or pass ``FN_TIMEOUT`` (not 0).

A free-running register pipeline forms the values below from the registers
of the freeze and the peak, so they are ready long before step FN. Here p0
is the peak position and N the current position 625 ``tb_slot`` +
``tb_qbit``, registered one cycle late.

- Qf = 625 slot + quarter bit of cycle Z, and X = 2(2,583 - p0),
- D0 = Qf - X (14-bit signed),
- Qsb = D0 + 5,000 if D0 < 0, else D0 (13 bits),
- the first pulse a1 and the second a2: a1 = Qsb and a2 = 0 for Qsb up to
  2,047, a1 = Qsb - 5,000 and a2 = 0 for Qsb from 2,953, and a1 = 2,047 and
  a2 = Qsb - 2,047 otherwise.

``FN_APPLY`` starts in the first cycle in which N is neither 4,999 nor 0 nor
(Qsb - 1) mod 5,000, so that no boundary of the uncorrected or the corrected
frame is near and T matches N. In that cycle it registers F = T + [D0 < 0] -
[N < Qsb] (clamped to 0 to 255), which is the number of frame boundaries of
the corrected timebase between the SB's frame and the current one. It then
raises ``tb_adjust`` with a1 in the next cycle, two cycles later with a2 if
a2 is not 0, and six cycles after the first pulse ``tb_fn_load`` with
``tb_fn_value`` = FN and ``tb_fn_frames`` = F. The timebase moves its position back by each
``tb_adjust_qbits`` and leaves its frame counters alone, so the load that
follows sets them for the corrected position.

5.7.7 Neighbor Table Arbiter
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The table is ``sram_256x32`` instance ``u_nbr``. Every pin of it is driven by
a flip-flop that takes the synchronized reset. Port 0 serves AXI requests
and the sequencer's result writes, and the AXI request has priority. Port 1
serves the sequencer's reads. The pipeline of one access is given below.

=====  =========================================================================
Cycle  Event
=====  =========================================================================
0      grant: request seen, port pins loaded at the end of the cycle
1      pins at the macro, sampled at the end of the cycle
2      read data after the falling edge, captured at the end of the cycle
3      data in the register; for an AXI request ``nbr_ack_toggle`` and
       ``nbr_ack_rdata`` change at the start of this cycle
=====  =========================================================================

An AXI request is seen when ``nbr_req_toggle`` differs from
``nbr_ack_toggle``, ``CORE_READY`` is 1 and no AXI access is in its cycles 1
and 2. In cycle 0 of a port-0 write to address a, a port-1 read of a is not
granted and is granted in the next cycle instead, so it returns the new word.
Words are written whole (``wmask0`` = 1111).
