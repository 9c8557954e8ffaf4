=====================================
Serang-ACQ Specification
=====================================

1 Design
========

Serang-ACQ is the wake-up and idle-frame reacquisition engine of a GSM/EDGE
baseband. After a paging wake-up, or in an idle frame of dedicated mode, it
captures transceiver samples into a ring of one TDMA frame, finds the
frequency-correction burst (FB) and the synchronization burst (SB), estimates
timing, frequency and a five-tap channel, equalizes the SB with a 16-state
MLSE, hands the soft bits to the channel decoder, corrects the frame counter
from the reduced frame number that the decoder returns, and hands the result
to the live-burst equalizer.

The block is one flat hardened level, ``serang_acq``, in sky130hd with eight
kit SRAM macros. It runs at 78 MHz on ``core_clk`` and is signed off at the
slow corner (ss, 1.60 V, 100 C) with 5% OCV and a further 7% late cell derate
for aging.

2 Main Figures
==============

The figures below follow from the 78 MHz core clock and the GSM frame. The
sizing parameter ``LAGS`` is the number of complex correlator lags.

=====================================  ==========================================
Figure                                 Value
=====================================  ==========================================
core period (SDC)                      12.820 ns
quarter bit                            72 core cycles
timeslot (625 quarter bits)            45,000 core cycles
TDMA frame (8 timeslots)               360,000 core cycles, 2,500 samples
sample rate                            2 per symbol (one per 144 core cycles)
ring                                   2,500 samples in five 512 x 32 macros
search passes                          ceil(2500 / LAGS), each LAGS + 130 cycles
search time, LAGS = 32                 79 x 162 = 12,798 cycles (limit 14,000)
smallest LAGS within 14,000 cycles     29 (13,833 cycles)
handoff latency                        15 cycles budget, 16 limit
=====================================  ==========================================

3 Units
=======

3.1 Data Flow
-------------

Samples enter in the ``sample_clk`` domain, cross an asynchronous FIFO and are
written into the ring. Every later step reads the ring through one read path:
the sequencer presents a ring address, the capture unit returns the word
three cycles later, and the derotator returns the derotated sample four cycles
after that. The derotated stream, with tags that the sequencer delays by the
same seven cycles, is broadcast to the FB detector, the correlator bank and the
equalizer. Each consumer registers the broadcast on its own input.

The units are listed below.

==================  ============================================================  ==========
Module              Function                                                      Clock
==================  ============================================================  ==========
``capture``         input register, 8-entry FIFO, ring writer, read registers     sample, core
``derotator``       24-bit NCO phase from the sample index, 4-stage CORDIC        core
``fb_detector``     differential phase, window sums, tone test, frequency         core
``corr_bank``       LAGS complex lags, reference, energy, window sum, peak        core
``trellis``         matched filter, branch metrics, 16 ACS, traceback, soft bits  core
``timebase``        quarter-bit, timeslot and frame counters, corrections         core
``sequencer``       acquisition steps, read scheduler, table arbiter, records     core
``axi_slave``       AXI4-Lite slave, registers, interrupt                         axi
``handoff_port``    two-beat record output, valid/ready                           core
``soft_port``       soft-bit stream from the ``soft`` buffer, valid/ready         core
``fn_port``         frame-number input, valid/ready                               core
==================  ============================================================  ==========

The wrappers are ``sram_512x32``, ``sram_256x32``, ``sram_1024x8``,
``clock_gate``, ``clock_mux``, ``sync_2ff``, ``reset_sync`` and
``reset_sync_async``.

3.2 Read Path Timing
--------------------

The read path is fixed in length. A read presented in cycle 0 produces the
following events.

=====  =======================================================================
Cycle  Event
=====  =======================================================================
0      ``rd_en`` and ``rd_addr`` (ring address) at the capture unit,
       ``rd_index`` (unwrapped sample index) at the derotator
1      address registered in the macro, read data after the falling edge
2      local read register of the addressed macro
3      5:1 select register, ``cap_valid`` at the derotator
4-7    CORDIC stages, ``rot_valid`` at the end of cycle 7
8      broadcast register inside each consumer
=====  =======================================================================

The sequencer delays its tags (first, last and the consumer select) by seven
cycles so that they arrive with ``rot_valid``.

4 Operation
===========

4.1 Acquisition Steps
---------------------

An acquisition starts on the ACQUIRE command, or on ``tb_wake`` when wake is
enabled. It runs the steps below in order. SB_ONLY, for the idle frame of
dedicated mode, starts at step 4 with the frequency stored for the cell in the
neighbor table.

====  ===========  ===============================================================
Step  Name         Action
====  ===========  ===============================================================
1     RING         restart the ring writer, wait for 2,500 samples (frame N)
2     FB           read frame N oldest first at zero frequency into the FB detector
3     SB_WINDOW    keep writing until the ring holds the SB window, then freeze it
4     SEARCH       full-frame timing search, ceil(2500 / LAGS) passes
5     HANDOFF_T    timing and taps record (two beats) to the handoff port
6     EQUALIZE     read the SB at symbol spacing into the trellis
7     SOFT         stream the soft decisions of the SB's data bits
8     FN           wait for the reduced frame number, correct the timebase
9     HANDOFF_S    state record (two beats), write the result to the table
====  ===========  ===============================================================

The SB follows the FB by exactly one TDMA frame (2,500 samples) on the BCCH
carrier. With the FB found at absolute sample A, the SB window is frozen when
the writer reaches A + 2,500 + 1,400, so the SB lies near the middle of the
frozen ring and no reader needs samples that are not yet written. The ring
stays frozen until step 7 ends, and incoming samples are dropped meanwhile.

4.2 Read Schedule
-----------------

The search reads the frozen ring by unwrapped index n, counted from the oldest
sample. The ring address is (oldest + n) mod 2,500 and the NCO phase is formed
from n, so the phase never jumps where the ring address wraps. Pass m streams
indices m x LAGS + t for t = 0 to LAGS + 125 in consecutive cycles, followed by
four idle cycles. Indices of 2,500 and above wrap to the start of the ring,
which only affects positions past the end of the frame.


