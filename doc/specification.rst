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
handoff latency                        16 cycles, the limit
=====================================  ==========================================

3 Units
=======

3.1 Data Flow
-------------

Samples enter in the ``sample_clk`` domain, cross an asynchronous FIFO and are
written into the ring. Every later step reads the ring through one read path:
the sequencer presents a ring address, the capture unit holds the word in
the addressed macro's read register two cycles later, and the derotator
selects it and returns the derotated sample in cycle 8. The derotated stream,
with tags that the sequencer delays by the same eight cycles, is broadcast to
the FB detector, the correlator bank and the equalizer. Each consumer
registers the broadcast on its own input.

The units are listed below.

==================  ============================================================  ==========
Module              Function                                                      Clock
==================  ============================================================  ==========
``capture``         input register, 8-entry FIFO, ring writer, read registers     sample, core
``derotator``       24-bit NCO phase, read select, 6-stage CORDIC                  core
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
``clock_gate``, ``clock_mux``, ``sync_2ff`` and ``reset_sync``.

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
2      local read register of the addressed macro, ``cap_hit`` at the
       derotator, which selects the word and starts the gain
3-7    CORDIC stages
8      ``rot_valid``, final carry and saturation, broadcast to the consumers
9      broadcast register inside each consumer
=====  =======================================================================

The sequencer delays its tags (first, last and the consumer select) by eight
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


4.3 Sizing
----------

``LAGS`` is 29. The first synthesis of the full design at 32 lags counted
72,661 cells, against a planned 38,000, so the parameter takes the bottom of
its range. At 29 lags a search is 87 passes of 159 cycles, 13,833 cycles
against the limit of 14,000. The count of each unit is recorded with the
runs.

5 Units
=======

The units are specified below in the order of the data flow. Each section
gives the unit's ports, its arithmetic and its pipeline cycle by cycle, and
the reference model in ``model/`` computes the same values bit for bit.

.. include:: units/capture.rst

.. include:: units/derotator.rst

.. include:: units/fb_detector.rst

.. include:: units/corr_bank.rst

.. include:: units/trellis.rst

.. include:: units/timebase.rst

.. include:: units/sequencer.rst

.. include:: units/ports.rst

.. include:: units/wrappers.rst

.. include:: units/model.rst

6 Memories
==========

The eight macros are kit SRAMs behind the wrappers of section 5.9. A read
and a write of one address in the same cycle return undefined data in these
macros, so the logic never lets them meet. Their roles and word layouts are
listed below.

========  =====================================  ============  =================================  ===================
Instance  Kit macro                              Words x bits  Port 0                             Port 1
========  =====================================  ============  =================================  ===================
cap0-4    ``sky130_sram_2kbyte_1rw1r_32x512_8``  512 x 32      ring write, {Q, I} in bits [23:0]  every ring reader
surv      ``sky130_sram_1kbyte_1rw1r_32x256_8``  256 x 32      16 decisions and a soft margin     traceback read
soft      ``sky130_sram_1kbyte_1rw1r_8x1024_8``  1024 x 8      traceback write, 78 soft values    soft-bit port read
nbr       ``sky130_sram_1kbyte_1rw1r_32x256_8``  256 x 32      AXI and result writes, arbitrated  sequencer reads
========  =====================================  ============  =================================  ===================

Sample address a (0 to 2,499) maps to macro a / 512 and row a mod 512. The
neighbor table holds 16 words for each of 16 cells, laid out as the interface
datasheet gives. The macros keep their contents through every reset.

The soft buffer holds two bursts, one in each half, at addresses 0 to 77 and
512 to 589 (address bit 9 selects the half). The soft-bit port streams the
half that it took at its last start, the trellis writes the other half, and
the port takes that half at its next start. A burst held in the port, for
example after ABORT with ``soft_ready`` low, is therefore delivered as its own
trellis wrote it, and the next command's burst follows it. The half select is
cleared by ``rst_n``, so the first burst after a core reset is written to
addresses 512 to 589.

7 Clocks, Resets and Modes
==========================

7.1 Clocks
----------

The clocks are named as below in the constraints and the sign-off limits.

==============  ==============  ==========  ==============================================================
Clock           Source port     Period      Content
==============  ==============  ==========  ==============================================================
``core_clk``    ``clk``         12.820 ns   processing, memories, FIFO read side, decoder ports, timebase
``axi_clk``     ``axi_clk``     25.640 ns   AXI4-Lite slave and registers
``sample_clk``  ``sample_clk``  76.920 ns   input register and FIFO write side
``scan_clk``    ``clk``         50.000 ns   every flip-flop, modes ``shift`` and ``capture``
==============  ==============  ==========  ==============================================================

``axi_clk`` is a synchronous divide-by-two of ``core_clk`` made outside the
block, with rising edges on alternate rising edges of ``core_clk``. Paths
between the two are timed as ordinary synchronous paths. ``sample_clk`` is
asynchronous to both, and only the FIFO's Gray pointers and the reset
synchronizers cross between it and ``core_clk``.

7.2 Resets
----------

Each domain has its own active-low reset port. Every reset is synchronized
by a ``reset_sync`` wrapper whose two flip-flops sample the port, so the
internal reset asserts and releases on an edge of its own clock. Flip-flops
that feed another domain or an SRAM pin therefore never see an assertion
inside their setup window. Only the VALID and READY flip-flops of the ports
clear directly from the reset port. ``rst_n`` and ``sample_rst_n`` are both
synchronized into each FIFO domain, and either one empties the FIFO on both
sides. The minimum lengths and the effect of a reset of one domain alone are
given in the interface datasheet, section 2.2.

7.3 Modes
---------

The block has three timing modes, set by the two test ports as listed below.

===========  =============  ===========  ============================================
Mode         ``test_mode``  ``scan_en``  Clocks
===========  =============  ===========  ============================================
``func``     0              0            ``core_clk``, ``axi_clk``, ``sample_clk``
``shift``    1              1            ``scan_clk`` at every flip-flop
``capture``  1              0            ``scan_clk`` at every flip-flop
===========  =============  ===========  ============================================

In ``func`` the clock multiplexers pass ``axi_clk`` and ``sample_clk``, and
every reset is synchronized. In ``shift`` and ``capture`` the clock
multiplexers of the ``axi_clk`` and ``sample_clk`` domains select ``clk``, and
every reset synchronizer passes its port, so the tester drives the resets as
data. In ``shift`` all eight scan chains shift on ``scan_clk``. In ``capture``
every flip-flop takes its functional data on one ``scan_clk`` edge.

The paths between the functional domains, which ``func`` bounds to one
``core_clk`` period or times as synchronous, are single-cycle paths of
``scan_clk`` in ``capture``. That mode has no asynchronous clock groups and
no timing exception, and it must meet setup and hold at every corner, so
that a capture edge never takes a wrong value across a domain boundary.
``scan_clk`` reaches the ``axi_clk`` and ``sample_clk`` registers through the
multiplexer branches, later than the core registers, and that offset is hold
delay on every path from the core domain into those domains. The flow repairs
hold and removal in ``shift`` and ``capture`` after the clock tree. In both
scan modes the tester drives and strobes every port with 40% of the
``scan_clk`` period (20.0 ns).

8 Test
======

Every flip-flop is a scan flip-flop. The chains are stitched after placement
into eight chains balanced within one flip-flop. A chain that passes from one
functional domain to another gets a lockup latch, and no chain ends on the
first stage of a synchronizer. Clock gates are ``sky130_fd_sc_hd__sdlclkp``
cells in the ``clock_gate`` wrapper, with the test enable on ``scan_en``.
The scan ports are declared in the RTL, with ``scan_out`` tied low until the
chains are stitched.

9 Floorplan
===========

9.1 Outline
-----------

The block is an L. Its bounding box is 1.5:1, and the northeast quarter is
left to the channel decoder. The core is sized from the synthesized cell and
macro area at a starting utilization of 46% of the L, and rounds up to whole
rows and sites, so that the notch edges fall on rows and sites. The die adds
10.12 um on the west and east and 10.88 um on the south and north. The outline
was fixed at RTL freeze from the netlist of that commit (73,513 cells, of
which 529,029 um2 are standard cells, and 2,007,391 um2 of macros), and the
flow now takes it from ``core_size`` in ``flow/settings.tcl`` instead of
deriving it. The outline is given below in um from the die's origin.

===================  ==============================================  ========================
Item                 Corners                                         Size
===================  ==============================================  ========================
die                  (0, 0) to (3,341.44, 2,235.84)                  3,341.44 x 2,235.84
core                 (10.12, 10.88) to (3,331.32, 2,224.96)          3,321.20 x 2,214.08
core notch           (1,670.72, 1,117.92) to (3,331.32, 2,224.96)    1,660.60 x 1,107.04
die notch            (1,680.84, 1,128.80) to (3,341.44, 2,235.84)    1,660.60 x 1,107.04
===================  ==============================================  ========================

The L of the core is 5,515,052 um2, and the cells and macros of the frozen
netlist fill 45.99% of it at the start of placement. A probe of the
installed OpenROAD during run 12 found that the floorplan, tracks, taps and
power grid can be drawn on the L as a polygon, but that the pin placer
fails with region constraints and the global placer sees the bounding box.
The flow therefore draws the die and core as the bounding box, covers the
core notch by a placement blockage and the die notch by an obstruction on
every routing and cut layer. The abstract describes the L.

9.2 RTL Freeze
--------------

The RTL is frozen at commit 99c4912, with the outline above. After freeze an
RTL change needs a reason from a report, a review or a failing test, and the
commit that makes it names that reason. The outline stays as it is across
such a change. The changes made after freeze are listed below.

===========  ==============================================================  ==================================================================
Unit         Change                                                          Reason
===========  ==============================================================  ==================================================================
derotator    the x rounding constant of cycle 7 holds only its 3-bit count,  the sign-off rtl check started the two constant register bits
             and its bits 4:3 are wired as 10                                from 0, a value that they never hold once loaded, and found six
                                                                             end_x_8 bits different. Synthesis had already replaced both
                                                                             bits by constants, and the function is unchanged
sequencer    an ABORT seen while ``STATUS.BUSY`` is 1, also in the           an aborted command ends with ERROR and ``ABORTED`` (interface
             command's last cycle (``FINISH``), ends the command with ERROR  datasheet, section 4.1), and ``RESULT`` marks success. An ABORT in
             and leaves ``RESULT`` at 0                                      ``FINISH`` left ``RESULT`` set beside ``ABORTED``
serang_acq   the soft buffer holds two bursts in its halves. The port        a soft burst already in its port is still delivered (interface
             streams the half taken at its last start and the trellis        datasheet, section 4.1). The next command's trellis wrote
             writes the other                                                addresses 0 to 77 while a held burst was being read
sequencer    ``FN_TIMEOUT`` and ``FB_TRIES`` end their step when the count   the settings are read live (interface datasheet, section 3.2). A
             is at or past the limit, not only when it is equal              limit lowered below the count was met only when the 8-bit count
                                                                             wrapped
sequencer    the ring base, target and goal and their difference from the    the ring freezes at sample A + 2,500F + 1,400 - 1 for every
             ring count are 24 bits wide, like the count                     ``SB_FRAMES`` value (interface datasheet, section 5.1). At 16 bits
                                                                             a goal more than 32,767 samples ahead read as passed, so
                                                                             ``SB_FRAMES`` 14 and 15, and 13 for a late FB, froze the ring at
                                                                             the FB decision
fb_detector  the blocks and windows run on across the FB tries of one        the FB's first sample lies 0 to 44 samples before the position
             command, a window is reported once the 7 windows after it       without noise (section 5.3.6). Windows ended at each try's frame,
             have been seen without a larger quality, the command's first    so an FB beginning after index 2,240 of a frame was taken from a
             window is never reported, and ``prior`` marks a window that     window that held part of it, and an FB that began before the ring's
             began in the frame before                                       first sample from the window at index 0. Either gave a frequency
                                                                             kilohertz off and wrong SB bits with DONE
sequencer    ``fb_in_next`` marks every FB try after the first, and the SB   the FB's absolute sample A counts from the try in which its window
             target is 2,500 less for an FB window with ``prior``            begins (interface datasheet, section 5.1)
===========  ==============================================================  ==================================================================

10 Implementation
=================

The implementation is described in four companion documents: Implementation
Flow (floorplan, constraints and stages), Clock Tree and Global Route, Scan,
and Sign-off (the sign-off configuration and the project's own checks).
