5.6 Timebase
------------

The timebase keeps the GSM time of the serving cell in ``core_clk`` cycles.
A prescaler divides the 78 MHz clock by 72 into quarter bits, 625 quarter bits
make a timeslot and 8 timeslots a TDMA frame. The frame number is kept as its
three parts T1, T2 and T3 (3GPP TS 45.002, section 3.3.2.2). The sequencer
corrects the frame number from the reduced frame number that the channel
decoder returns, and the quarter-bit position from the measured timing.

5.6.1 Ports
~~~~~~~~~~~

The ports of ``timebase`` are listed below. Every output is a register, except
``wake``, which is decoded from two registers.

================  =========  =====  ==========================================================
Port              Direction  Width  Function
================  =========  =====  ==========================================================
``clk``           in         1      ``core_clk``
``rst_n``         in         1      core reset, synchronized to ``clk``
``scan_en``       in         1      clock gate test enable
``wake_in``       in         1      ``tb_wake`` port
``wake``          out        1      one-cycle pulse on a rising ``tb_wake``
``fn_load``       in         1      load the frame number, one cycle
``fn_value``      in         19     reduced frame number, {T1[10:0], T2[4:0], T3'[2:0]}
``fn_frames``     in         8      frames elapsed since the frame of ``fn_value``
``adjust``        in         1      move the quarter-bit position, one cycle
``adjust_qbits``  in         12     position change in quarter bits, two's complement
``qbit``          out        10     quarter bit in the timeslot, 0 to 624
``slot``          out        3      timeslot in the frame, 0 to 7
``t1``            out        11     T1, 0 to 2,047
``t2``            out        5      T2, 0 to 25
``t3``            out        6      T3, 0 to 50
``frame_tick``    out        1      frame boundary, to the sequencer
``qbit_strobe``   out        1      quarter-bit boundary, ``tb_qbit_strobe`` port
``slot_strobe``   out        1      timeslot boundary, ``tb_slot_strobe`` port
``frame_strobe``  out        1      frame boundary, ``tb_frame_strobe`` port
================  =========  =====  ==========================================================

5.6.2 Counters
~~~~~~~~~~~~~~

The timebase holds a prescaler ``p`` (0 to 71), the quarter bit ``qbit``, the
timeslot ``slot`` and the frame counters T1, T2 and T3. The quarter-bit
position within the frame is ``Q = 625 slot + qbit`` (0 to 4,999). Reset sets
all of them to 0, which is frame number 0.

In each cycle ``p`` advances by one and wraps from 71 to 0. Let ``s`` be 1 in a
cycle in which ``p`` is 71. Without a correction, ``Q`` advances by ``s`` and
wraps from 4,999 to 0. A count boundary is a cycle in which ``s`` is 1 and
``Q`` is 4,999, and after it the frame counters advance by one frame as
follows.

* T2 becomes T2 + 1, or 0 when T2 is 25 or more.
* T3 becomes T3 + 1, or 0 when T3 is 50 or more.
* T1 becomes (T1 + 1) mod 2,048 when T2 is 25 or more and T3 is 50 or more,
  and holds otherwise.

The frame number is FN = 51 ((T3 - T2) mod 26) + T3 + 1,326 T1, so that T2 =
FN mod 26, T3 = FN mod 51 and T1 = FN div 1,326, and one frame advance takes
FN to (FN + 1) mod 2,715,648 (3GPP TS 45.002, section 3.3.2.2).

5.6.3 Strobes
~~~~~~~~~~~~~

The strobes are registered, so each one is 1 in the cycle after the condition
below. They follow the count alone, so a correction never produces or removes
a strobe.

================  ==============================================================
Output            1 in the cycle after a cycle with
================  ==============================================================
``qbit_strobe``   ``s`` = 1
``slot_strobe``   ``s`` = 1 and ``qbit`` = 624
``frame_strobe``  ``s`` = 1, ``qbit`` = 624 and ``slot`` = 7 (a count boundary)
``frame_tick``    the same as ``frame_strobe``
================  ==============================================================

Each strobe therefore marks the first cycle of a quarter bit, timeslot or
frame reached by counting, and the counters show the new values in that cycle.
All strobes are 0 in the first 72 cycles after reset.

5.6.4 Wake
~~~~~~~~~~

``tb_wake`` is registered at every rising edge of ``clk``, which meets its
5.1 ns input budget, and the register is delayed by one more cycle. ``wake`` is
1 in a cycle in which the first register holds 1 and the second holds 0, so a
rising ``tb_wake`` sampled at the end of cycle ``t`` gives ``wake`` in cycle
``t + 1``. Both registers are 0 after reset, so a ``tb_wake`` that is held at
1 through the reset gives ``wake`` in the first cycle after the first clock
edge that follows the reset.

5.6.5 Position Correction
~~~~~~~~~~~~~~~~~~~~~~~~~

``adjust`` = 1 in cycle ``t`` moves the quarter-bit position by
``a = adjust_qbits`` (-2,048 to 2,047) in a three-stage pipeline, as listed
below. A positive ``a`` moves the position back, which delays the following
boundaries by ``a`` quarter bits.

=========  =============================================================================
Cycle      Action
=========  =============================================================================
t          ``D = (-a) mod 5,000`` is registered as ``D div 2,500`` and ``D mod 2,500``
t + 1      ``D div 625`` and ``D mod 625`` are registered
t + 2      ``Q`` becomes ``(Q + s + D) mod 5,000`` at the end of the cycle
=========  =============================================================================

The correction is added to the count of cycle ``t + 2``, so ``Q`` in cycle
``t + 3`` is ``(Q + s - a) mod 5,000`` with ``Q`` and ``s`` of cycle ``t + 2``.
The prescaler, T1, T2 and T3 and the strobes are not changed by the
correction. A count boundary in cycle ``t + 2`` still advances the frame
counters and gives ``frame_strobe``, even though ``Q`` need not be 0 in the
next cycle. Corrections in consecutive cycles pass the pipeline one after
another, each added two cycles after its ``adjust``.

5.6.6 Frame-Number Load
~~~~~~~~~~~~~~~~~~~~~~~

``fn_value`` holds the reduced frame number that the channel decoder returns
for an SB (3GPP TS 45.003, section 4.7), with T3 = 10 T3' + 1. T3' is 0 to 4
for an SB frame, and a larger value loads (10 T3' + 1) mod 64. ``fn_frames``
is the number of frame boundaries between that SB's frame and the frame in
which ``fn_load`` is presented. The load uses a pending-frame counter ``P``
(0 to 256, 0 after reset), and in each cycle ``t`` the frame counters and ``P``
change at the end of the cycle as listed below, in order of priority.

=========================  ======================================  ==================
Condition in cycle ``t``   T1, T2, T3                              ``P``
=========================  ======================================  ==================
``fn_load`` = 1            T1, T2, 10 T3' + 1 of ``fn_value``      ``fn_frames`` + b
``P`` > 0 and b = 1        advance one frame                       holds
``P`` > 0 and b = 0        advance one frame                       ``P`` - 1
``P`` = 0 and b = 1        advance one frame                       holds
otherwise                  hold                                    holds
=========================  ======================================  ==================

Here b is 1 when cycle ``t`` is a count boundary. The frame counters step one
frame a cycle until ``P`` reaches 0, and then hold the number of the current
frame. Stepping takes at most 256 cycles, against 360,000 cycles in a frame,
so at most one count boundary falls within it, and the counters are final by
cycle ``t + fn_frames + 2``. Stepping produces no strobe. A ``fn_load`` during
stepping starts a new load.

5.6.7 Clock Gating
~~~~~~~~~~~~~~~~~~

The banks below load on an enable and are clocked through a ``clock_gate``
with ``test_enable`` on ``scan_en``. The prescaler, the strobes and the wake
registers load in every cycle.

========================  ======  ==============================================
Bank                      Gates   Enable
========================  ======  ==============================================
``qbit`` and ``slot``     1       ``s`` = 1 or a correction in its third cycle
T1                        1       ``fn_load``, or an advance with T1 changing
T2 and T3                 1       ``fn_load`` or a frame advance
``P``                     1       ``fn_load`` or ``P`` > 0
first correction stage    1       ``adjust``
second correction stage   2       correction in its second cycle
========================  ======  ==============================================
