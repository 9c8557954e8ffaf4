=====================================
Serang-ACQ Verification Plan
=====================================

1 Testbench
===========

The top-level testbench ``tb/serang_acq_tb.sv`` drives ``serang_acq`` at its
ports and checks what it sees there against the interface datasheet, the
specification and the test frames of the acquisition model in
``tests/cases/``. It was written from those documents and from the
top-level port list alone, and it does not look inside the design. It builds
with Verilator (``--binary --timing``) together with the SRAM models in
``tb/models/``, and a plusarg ``+test=NAME`` selects the run. The last line
of a run is ``BENCH PASS``, or ``BENCH FAIL`` after one line for each
mismatch, which gives the core cycle, the port or register, the value seen
and the value expected. Every run has a watchdog on the core cycle count, and
a run stops after 20 failures.

1.1 Clocks
----------

The clocks are generated as listed below. ``+period_ns`` sets the core
period, and the other two follow from it.

==============  ===================================  ================================================
Clock           Period                               Phase
==============  ===================================  ================================================
``clk``         ``+period_ns`` (12.820 ns)           first rising edge at half a period
``axi_clk``     two ``clk`` periods                  rises with every second rising edge of ``clk``,
                                                     set in the same step as ``clk``
``sample_clk``  six ``clk`` periods plus 37 ppm      random start from ``+seed``, so its edges drift
                (76.923 ns)                          across the ``clk`` cycle by 2.8 ps a cycle
==============  ===================================  ================================================

The workload run uses exactly six ``clk`` periods for ``sample_clk``, with
each rising edge 4 ns after a rising edge of ``clk``, so that no edge of the
two clocks meets in that run.

Inputs are changed at each falling edge of ``clk``, and the monitors then
read inputs and outputs in the same time step. A transfer is counted in the
cycle before the rising edge that makes it. Because every output of the
design comes from a flip-flop, a driver may read the outputs right after it
has changed its inputs. The transceiver inputs change at the falling edges
of ``sample_clk``.

1.2 Samples
-----------

Line k of a case's ``samples.hex`` is sent as the k-th sample written after
``ring_start``. The bench therefore starts the stream 24 ``clk`` cycles after
the response to the command write, when the ring has been restarted, and
sends zeros past the end of the file. A run can also insert a number of zero
samples at a given sample of the stream, which delays the rest of the file by
that number.

The transceiver strobes ``rx_valid`` once every 24 ``sample_clk`` cycles.
Every run sends a sample at every ``sample_clk`` edge instead, one every 6
``clk`` cycles, which the block accepts and at which every ring reader works
(interface, section 1.2). ACQUIRE at this rate starts each FB read at the
oldest sample as the writer is about to overwrite it, which is the closest
that the writer comes to the reader. The case results do not depend on the
rate, except the quarter bit of the SB and the frame count, which the bench
derives from the timebase position at the freeze.

1.3 Resets
----------

Every reset port starts deasserted, so that each asynchronous clear in the
design sees a falling edge, and all three are then asserted together at a
random point of a ``clk`` cycle. The minimum length of each reset is 410.24
ns, 32 ``clk`` cycles, which covers the 4 ``sample_clk`` cycles of ``rst_n``
and ``sample_rst_n`` and the 16 ``axi_clk`` cycles of ``axi_aresetn``. The
bench holds every reset for exactly that length plus 10 ps unless a run says
otherwise, and releases each port at a random point of a ``clk`` cycle.

The resets and reset_sweep runs also release ``rst_n``, ``axi_aresetn`` and
both together 0.3 ns (resets) or 0.05 ns (reset_sweep) before and after a
rising edge of the port's clock, and at a random point at least 0.3 ns from
it. Every input that could set a port flag is held active through each
release. At the first two edges of the port's clock after the release, the
second of which releases the internal reset (interface, section 2.2), every
VALID and READY output of that port must still be low, and ``fn_ready`` or
the three AXI READY outputs must rise at the third. This holds the reason of
the sign-off crossing entry for these flip-flops, whose recovery and removal
the constraints do not time. A build with the ``rst_n`` term of
``s_axi_awready`` removed, or with ``fn_ready`` loading 1, fails the resets
run at every release of its port (``tests/cases/port_reset/``). The gating
terms of ``handoff_valid``, ``handoff_last``, ``soft_valid``, ``s_axi_bvalid``
and ``s_axi_rvalid``, removed together, leave the run passing, because the
logic that would set those flags is itself in reset and keeps their inputs
at the reset value.

2 Start Event and Figures
=========================

The start event Z of a search is located from the ``sample_clk`` edge E1 that
writes the last sample of the frozen window into the FIFO, one edge after the
one that takes it. With e1 the ``clk`` cycle in which E1 falls, the capture
section places Z after two or three cycles of crossing, the FIFO read and the
count, which reads as e1 + 4 or e1 + 5. It also admits a reading in which
the word leaves the FIFO in the cycle in which the crossing completes, which
gives e1 + 3. The bench therefore takes Z as e1 + 3 to e1 + 5.

The figures use the earliest Z, so they are the largest that the ports
allow. They are defined as follows, with P = ceil(2,500 / LAGS) and LAGS read
from ``ID``.

=================================  =========================================================================
Figure                             Definition
=================================  =========================================================================
``handoff_latency_cycles``         cycle in which beat 1 of the timing record is first on ``handoff_data``,
                                   less the cycle of the search's last read, Z + 4 + P(LAGS + 130) - 5
``search_cycles``                  cycles from the search's first read, Z + 4, to the cycle in which beat 1
                                   of the timing record is on the port, both included
=================================  =========================================================================

``search_cycles`` contains the handoff latency, so it bounds the search time
of P(LAGS + 130) cycles from above. The workload run prints both as ``FIGURE``
lines. Every run with ``handoff_ready`` high checks them against 14,000 and
16 cycles.

The timebase position Qf at Z is counted from the strobes. With X the value
of line 18 of the case, the bench expects ``SB_QBIT`` = Qsb = (Qf - X) mod
5,000, and as the frame count the whole frames from the SB's first symbol to
the frame number, X + 5,000 T + Qn - Qf divided by 5,000, where T is the
number of frame strobes after Z and Qn the position when the frame number
is taken. A frame boundary of the corrected timebase within 4 quarter bits
after that point leaves the count open by one, because the load may wait
for it. The timebase must then move back by Qsb within 300 cycles, which the
next slot strobe shows. Where a quarter-bit strobe falls inside the window
of Z, either position is accepted, and the first slot strobe after the
correction decides between them.

3 Checks in Every Run
=====================

The monitors below run throughout every run.

==================  ===========================================================================================
Monitor             Rule
==================  ===========================================================================================
AXI4-Lite           no READY or VALID output while ``axi_aresetn`` is low; BVALID and BRESP, and RVALID, RDATA
                    and RRESP, held until accepted; no response without an accepted address (and write data)
                    that has not been answered; OKAY on every access that the run does not expect to fail
interrupt           ``irq`` low from the fourth ``axi_clk`` edge of an AXI reset
handoff, soft bits  no VALID while ``rst_n`` is low; a beat held unchanged until accepted; ``handoff_last``
                    on beat 1 alone; ``soft_last`` on the 78th value alone
frame number        ``fn_ready`` low while ``rst_n`` is low
timebase            quarter-bit strobes 72 cycles apart and none in the 72 cycles after reset; a slot strobe
                    only with a quarter-bit strobe at a position that is a multiple of 625, and a frame
                    strobe only with a slot strobe at position 0, also after every expected correction
watchdog            the run ends within its cycle limit
==================  ===========================================================================================

A case run also compares every result that the case gives bit for bit: the
end event, ``STATUS`` with its flags and ``TRIES``, the result registers
``FB_POS``, ``FB_FREQ``, ``FREEZE``, ``SB_POS``, ``SB_METRIC``, ``TAP0`` to
``TAP4``, ``EQ_RESULT``, ``FN_RESULT`` and ``SB_QBIT``, both beats of the
timing and state records, the 78 soft values, and neighbor-table words 0 to 9
of the cell.

4 Runs
======

The runs are listed below. Times are wall-clock seconds of the Verilator
build on the project's build machine with clock-gate and multiplexer models
derived from the kit's Liberty, as sign-off builds them, in the run of
section 7, where the coverage and mutant checks ran beside them. The
late_fb, endings, streams and commands runs in their present form were timed
instead by ``signoff run signoff/serang_acq.toml --only lock,design,bench
-j 4`` at commit 453570b on the same machine. In that run all twelve runs
pass and take 30.1 s of simulation together. Cases tail_fb and early_fb
were added to the late_fb run after that timing. They lengthen it by about
100,000 ``clk`` cycles to 412,332, and run alone they took at least 1.5 s
and 1.3 s of simulation in five runs each.

.. list-table::
   :header-rows: 1
   :widths: 22 68 10

   * - Run (plusargs)
     - Content
     - Time (s)
   * - ``+test=workload``
     - ACQUIRE of case workload (FB in frame 0, SB in frame 1), full
       comparison, both figures, then the next slot strobe after the timebase
       correction. Its activity is the one used for power.
     - 2.9
   * - ``+test=boundary``
     - SB_ONLY of case boundary with the cell's stored frequency, the true
       window starting at lag 25 of a 29-lag pass.
     - 1.7
   * - ``+test=late_fb``
     - ACQUIRE of case late_fb (FB near the end of frame 0, found by try 2,
       ring frozen in frame 2) with ``SB_FRAMES`` at 0, which must act as 1, and the frame
       number offered in the cycle in which the last soft value is taken,
       which must be used.
       ACQUIRE of the same case then follows with ``SB_FRAMES`` at 15 and
       35,000 zero samples inserted after line 2,499, so that the SB lies
       15 frames after the FB and the frozen window holds the same samples.
       ``STATUS`` must show step 3 at sample 20,000, ``FREEZE`` must read
       41,076 (the case's count plus 35,000), and every other result must be
       the case's. The check fails when the ring freezes at the FB decision.
       ACQUIRE of case tail_fb follows, whose FB begins at sample 2,330 of
       frame 0, so that no window of FB try 1 holds it whole. It is compared
       in full like late_fb, so the window at 2,368 of frame 0 must be
       reported in try 2 (``TRIES`` = 2) and ``FREEZE`` must count from frame
       0. Last comes ACQUIRE of case early_fb with ``FB_TRIES`` = 3, whose FB
       began 120 samples before the first sample written and lies only in
       the command's first window. It must end with ERROR alone, ``STATUS``
       0x00310120 (``FB_FAIL``, ``TRIES`` = 3), ``FB_POS``, ``FB_FREQ`` and
       ``FREEZE`` still 0 as the reset left them, no handoff beat or soft
       value, and the end after sample 7,499 and before a further try's
       frame. The two cases also run alone as ``+test=tail_fb`` and
       ``+test=early_fb``.
     - 6.2
   * - ``+test=timeout``
     - SB_ONLY of case boundary with the SB 720 samples early and a frame
       number with T2 = 25, whose correction leaves the timebase at quarter
       bit 4,435. A HANDOFF cut by ABORT then leaves its timing record in the
       port, and SB_ONLY of case boundary with ``FN_TIMEOUT`` = 1 finds the
       port occupied at its peak. Its last soft value is held until quarter
       bit 4,990 and no frame number is sent, so the command must wait in
       step 8 and the first frame tick must end step FN within 20 cycles.
       The state record is then held in the port, and a frame number offered
       in step 9 must be dropped with ``FN_EXTRA``. Records, results, soft
       values and table words are compared, and AXI table reads from the
       first cycle of the state record meet the sequencer's result writes on
       port 0. A HANDOFF of the next cell, a frame number while idle (dropped
       with ``FN_EXTRA``) and NB_ESTIMATE of case rounding on that cell
       follow, and the next slot strobe must show no timebase load.
     - 6.8
   * - ``+test=endings``
     - ABORT across the end of HANDOFF. Beat 1 of the state record is held
       and then taken at 16 distances of one ``clk`` cycle from an ABORT
       write. Each outcome must be DONE with ``RESULT``, or ERROR with
       ``ABORTED`` and without ``RESULT``, and DONE must give way to ERROR
       once, so one distance puts the ABORT in the command's last cycle. The
       check fails when an ABORT in that cycle leaves ``RESULT`` set. The
       ABORT is then placed at that distance at the end of SB_ONLY of case
       boundary with the SB 720 samples early and T2 = 25, whose table words
       are written while the record is held, under the same rule. That
       correction leaves the timebase at quarter bit 4,436. SB_ONLY of case
       boundary with ``FN_TIMEOUT`` = 3 and no frame number follows, its last
       soft value held until quarter bit 4,990. After two frame ticks in step
       8, ``FN_TIMEOUT`` is lowered to 1, and the state record must follow
       within 20 cycles of that write, with ERROR, ``FN_TIMEOUT`` alone and the
       case's records and soft values. The check fails when a count past the
       lowered limit leaves the command in step 8.
     - 8.6
   * - ``+test=streams``
     - ACQUIRE of case nofb (the first FB try fails) with the stream 800
       samples late, so that the FB lies at 1,728 in its frame, with
       ``handoff_ready`` low for 3,000 cycles from the first beat and random
       after, ``soft_ready`` random with 300-cycle stalls, a frame number
       early, the used one 3,000 cycles late, one more after it, and one
       while idle. SB_ONLY of case boundary is then stopped by ABORT with
       ``soft_ready`` held low after 20 soft values, and SB_ONLY of the same
       cell follows on the frozen window of case workload, with that case's
       FB frequency and position as the cell's table words, so it gives that
       case's results. ``soft_ready`` stays low until 700 cycles after its
       timing record. The first burst's 78 values and then the second's must
       come out as the two cases give them, and the second command is
       compared in full. The check fails when the next command's trellis
       overwrites the held burst.
     - 2.6
   * - ``+test=commands``
     - Register rules (read-only, unlisted, strobes, unused bits), a write and
       a read of one address in the same cycle for three registers and two
       table words, HANDOFF, NB_ESTIMATE of case tsc with HANDOFF, an unknown
       code and a wake while it runs, ABORT in the ring step, wake while idle,
       a COMMAND write and a wake swept across each other, FB_FAIL after one
       try, and EQ_RANGE with the SB 1,150 samples earlier and 1,150 samples
       later. Then ACQUIRE on zero samples with ``FB_TRIES`` = 8, lowered to 1
       in try 3, must end at the end of that try, before sample 9,999, with
       ERROR, ``FB_FAIL`` and ``TRIES`` = 3. The check fails when a count past
       the lowered limit does not end the step.
     - 3.1
   * - ``+test=table``
     - Every table word written and read back, byte strobes, an AXI write of
       each of words 0 to 9 swept across the HANDOFF reads of that cell (12
       delays, one with back-to-back writes), one more HANDOFF so that the
       event toggles are odd, a table write held behind a write response that
       is not taken (read while it waits, then dropped by ``axi_aresetn``)
       eight times, three with BREADY low and five with BREADY rising 0.64
       to 5.77 ns before the port falls ahead of an ``axi_clk`` edge, a table
       write cut by ``axi_aresetn``, ``rst_n`` and both at 24 offsets each,
       then every word read back.
     - 2.0
   * - ``+test=events``
     - 48 HANDOFF commands with an ``INT_STATUS`` clear swept across the TIMING
       and DONE events, 8 ABORTs with the timing record held in the port (ERROR
       events), a HANDOFF that must wait behind such a record, and ABORT and an
       unknown code while idle.
     - 0.8
   * - ``+test=resets +seed=1``
     - ACQUIRE of case workload with ``sample_rst_n`` at sample 600 and the
       stream restarted from line 0, and ``axi_aresetn`` in the search; ACQUIRE
       cut by ``rst_n`` after 1,200 samples (step 1), with accesses during the
       reset and HANDOFF in the first cycle after it; each reset alone and all
       together at the minimum length, then every table word read back. Every
       table word is written first, since the SRAM starts with unknown
       contents at the gate level.
     - 2.9
   * - ``+test=reset_sweep +seed=2 +verilator+rand+reset+2 +verilator+seed+2``
     - Random start state, then ``axi_aresetn`` at 12 offsets of a CONTROL
       write and of a SETTINGS read, ``axi_aresetn`` with a second read and a
       second table write held behind responses that are not taken (no
       response may follow, and the write must be dropped), ``rst_n`` at 24
       offsets of a COMMAND write and its HANDOFF, each of ``rst_n`` and
       ``axi_aresetn`` alone after one COMMAND write of ACQUIRE, alone and
       with a COMMAND write of HANDOFF waiting behind its response (each
       ``rst_n`` case followed by an AXI reset), ``rst_n`` at 12 offsets of a
       COMMAND write of ACQUIRE, and three NB_ESTIMATE runs of case tsc with
       ``sample_rst_n`` asserted in the first, second and third ``clk`` cycle
       after a FIFO write edge.
     - 5.3
   * - ``+test=reset_sweep +seed=7 +verilator+rand+reset+2 +verilator+seed+7``
     - The same with another start state, and the sample resets in the fourth,
       fifth and sixth cycle after a FIFO write edge.
     - 5.0

The runs read the files below.

* ``tests/cases/workload/samples.hex`` and ``expect.hex``
* ``tests/cases/boundary/samples.hex`` and ``expect.hex``
* ``tests/cases/late_fb/samples.hex`` and ``expect.hex``
* ``tests/cases/nofb/samples.hex`` and ``expect.hex``
* ``tests/cases/rounding/samples.hex`` and ``expect.hex``
* ``tests/cases/tsc/samples.hex`` and ``expect.hex``
* ``tests/cases/tail_fb/samples.hex`` and ``expect.hex``
* ``tests/cases/early_fb/samples.hex`` and ``expect.hex``

5 Review Findings
=================

The findings of the design review that the testbench covers are listed
below with the runs and checks that cover them.

.. list-table::
   :header-rows: 1
   :widths: 6 20 74

   * - Id
     - Run
     - Check
   * - R1
     - workload, streams, timeout
     - Latency figure against 16 cycles in every run with ``handoff_ready``
       high. The timing record is held unchanged for 3,000 cycles with
       ``handoff_ready`` low and then delivered whole, and a timing record
       that finds the port occupied at the peak is delivered whole after the
       record ahead of it.
   * - R3
     - resets, reset_sweep
     - A sample reset in mid-capture, with the stream started again from line
       0, gives the case's results bit for bit, so the FIFO was empty on both
       sides and the first sample after the reset was the first written. The
       same holds with the reset in each of the six ``clk`` cycles after a FIFO
       write edge, which span one write-pointer crossing.
   * - R4
     - table, reset_sweep
     - ``axi_aresetn``, ``rst_n`` and both at each of 24 cycles of a table
       write. The word holds its old or new value (the new one when OKAY was
       answered), both outcomes occur, and every word of the table reads back
       as expected. A table write held behind a write response that is not
       taken is never performed, and ``axi_aresetn`` drops it, also when
       BREADY is high as the port clears BVALID, and no response follows.
   * - R5
     - table
     - The AXI write of a word is swept across the HANDOFF read of it. Each
       record carries the old or the new word whole, the result registers
       agree, and both outcomes occur for words 3 to 9, so the write's grant
       crosses each of those reads.
   * - R6
     - workload, late_fb, streams
     - FB in one frame and SB in the next, and FB near a frame end, in every
       case with the FB reader starting at the oldest sample while samples
       arrive at every ``sample_clk`` edge, which must pass without OVERRUN.
   * - R7
     - boundary
     - True window at lag 25 of 29, across a pass boundary. The run fails if
       the case no longer places it there.
   * - R14
     - events, commands
     - No TIMING or DONE event is lost before a clear or repeated after it, one
       ERROR comes for each ABORT, exactly two records for each HANDOFF, and a
       COMMAND write and a wake in neighbouring cycles start exactly one
       command.
   * - S1
     - boundary
     - SB_ONLY with the frequency stored in the table.
   * - S2
     - late_fb
     - FB near the end of a frame, an FB that begins in the last 256 samples
       of the frame read and is found in the next try, and an FB that began
       before the first sample written, which must not be reported.
   * - S3
     - workload, late_fb
     - Frequency offsets of +320 Hz and -250 Hz with the ring's oldest sample
       at addresses 2,104 and 1,076.
   * - S11
     - reset_sweep
     - After one COMMAND write of ACQUIRE, ``rst_n`` alone stops the command
       without an event and nothing starts after it, also when the AXI reset
       then returns the toggle. A COMMAND write of HANDOFF waiting behind the
       first response is answered SLVERR and does nothing when the response
       is taken inside the core reset, and sends both records with DONE when
       it is taken after ``CORE_READY`` is back. ``axi_aresetn`` alone leaves
       the ACQUIRE running in step 1 without ``REJECTED``, drops the waiting
       write with no response, and ABORT then ends the one command. ``rst_n``
       at 12 offsets of the write leaves the core idle with no event.
   * - S12
     - timeout
     - ``FN_TIMEOUT`` = 1 with no frame number: step 8 until the first frame
       tick, the state record within 20 cycles of it with ``FN_TIMEOUT``,
       the table words written, ERROR. A frame number in step 9 and one
       while idle are dropped with ``FN_EXTRA``. The first reaches neither
       ``FN_RESULT``, the state record nor the table, the second leaves
       ``FN_RESULT`` as the next HANDOFF loaded it, that HANDOFF and an
       NB_ESTIMATE are served, and the next slot strobe shows no load.

6 Four-State Check
==================

``scripts/xcheck.sh`` runs ``tb/xcheck_tb.sv`` in Icarus Verilog. Icarus
reads only part of the RTL's SystemVerilog, so Yosys elaborates the RTL from
the file list of ``design.json`` and writes it back as plain Verilog, with
the SRAM macros and kit cells left as instances. Icarus then simulates it
with the kit's functional cell models and the SRAM models from ``tb/models/``.
In the written-back RTL an unknown condition selects X through a
multiplexer, where the RTL's own ``if`` would take the else branch, so the
check is stricter than the RTL's semantics.

The bench holds all resets for 40 cycles from power-up and then releases
them, and afterwards resets each domain alone. From the last 8 cycles of the
first reset onwards, and in every window after each reset, every VALID,
READY and LAST output, ``irq``, the three timebase strobes and ``scan_out``
are read before each rising edge of ``clk``, and any X or Z fails the check.
The script ends with ``XCHECK PASS`` and exit status 0.

``scripts/xcheck.sh --undriven irq`` runs the same check on a copy of the top
level in ``build/xcheck/undriven/`` in which the ``irq`` connection of the AXI
slave is removed. That run reports ``irq is x`` in every checked cycle and
``XCHECK FAIL``, which the script requires, so it exits with status 0 only
when the undriven output is caught.

7 Results
=========

The runs were made by ``signoff run signoff/serang_acq.toml --only
lock,design,bench,coverage,mutants -j 4`` at commit 6da1699, on the frozen
RTL (specification, section 9.2) with this bench, and ``LAGS`` = 29. Every
run ends in BENCH PASS, and the eleven runs took 39.8 s of simulation
together, against the aim of 40 s. The same command with the bench of
commit de774a7 took 35.1 s on the same machine that day, and the timeout
run's wait for the slot strobe after the time-out (45,000 cycles) adds
most of the difference. The command took 38 minutes with the machine shared.
The results are given below.

================================  ======
Run                               Result
================================  ======
workload                          pass
boundary                          pass
late_fb                           pass
timeout                           pass
streams                           pass
commands                          pass
table                             pass
events                            pass
resets, seed 1                    pass
reset_sweep, seeds 2 and 7        pass
================================  ======

The workload run gives ``FIGURE search_cycles 13845`` and ``FIGURE
handoff_latency_cycles 16``. Every result of the cases agrees with the model
bit for bit, in every run, including after the resets.

An earlier version of the bench compared ``0x054`` with a negative
adjustment, the frame count with the uncorrected frame boundaries, and
expected OVERRUN with a sample at every ``sample_clk`` edge. The bench now
follows the interface datasheet, which gives ``SB_QBIT`` as the SB's quarter
bit before the correction and the frame count as whole frames from the SB to
the load, and every ACQUIRE sends a sample at every edge, so each of them
checks that the FB step passes without OVERRUN.

7.1 Held Table Write
--------------------

On commit 120b6f7 the AXI slave waited on ``s_axi_bvalid`` itself before it
performed a held write. The reset port clears that flip-flop one or two
``axi_clk`` edges before the internal reset asserts, and the held write was
started in that gap. With that slave the table run and the reset_sweep run
of seed 2 fail, because cell 8 word 12 reads 0x2468ace0 after the AXI reset
where the old 0x13579bdf is expected. The slave now waits on its own copy of
the response, which only the handshake or the internal reset clears
(specification, section 5.8.4, commit 99c4912), and both runs pass.

The table run now holds the write behind the waiting response over eight
AXI resets, three with BREADY low and five with BREADY rising 0.64 to 5.77 ns
before the port falls, ahead of the ``axi_clk`` edge that would have taken
the response. There the port's clear of BVALID meets BREADY, which is no
handshake (interface, section 2.2). In all eight the word keeps its old
value and no response follows, so the RTL agrees with the datasheet. A build
of the bench with the write condition of commit 120b6f7 (``s_axi_bvalid`` in
place of the slave's own copy) fails all eight, each word holding the new
value.

7.2 Mutants
-----------

Both bars were passed, with 28 of 30 mutants caught in all modules and 19
of 20 in control logic, by sign-off's bench, coverage and mutants on the
twelve runs of commit 84487ce. Seventeen were set aside by rule (idle RAM
pins, unused reads, order of words or scan mode) and redrawn, and five were
proved equivalent. The survivors are listed below with the reason each is not
caught.

=====  ========================================================  ====================================================
No.    Mutant                                                    Why no run catches it
=====  ========================================================  ====================================================
21     core reset removed from the FIFO write-pointer            equivalent for resets of the stated length, see
       synchronizer                                              below
24     bit 0 of the read-pointer synchronizer's first stage      equivalent while both clocks run, see below
       inverted
106    ``u_axi.ar_full_q`` without reset                         equivalent at the ports, see below
=====  ========================================================  ====================================================

None of the three changes a port in any run that the datasheet allows, for
the reasons below.

* Mutant 21. ``rst_n`` clears the write pointer on the sample side within two
  ``sample_clk`` cycles of its assertion, and the synchronizer, clocked
  throughout, takes that 0 within two more ``clk`` cycles. The core side
  leaves a reset of the stated length (32 ``clk`` and 4 ``sample_clk``
  cycles) long after that, with both pointers and the synchronizer at 0.
* Mutant 24. The synchronized read pointer forms only the write side's full
  flag. With bit 0 inverted, the flag is set when the binary write pointer
  and the synchronized read pointer differ in bits 3 and 0, 7 or 9 words
  apart. The read side holds at most two words (specification, section 5.1.2),
  and the synchronizer lags by two ``sample_clk`` edges, so the distance
  seen by the write side never exceeds 4.
* Mutant 106. The AXI reset clears the held read address to 0, the ``ID``
  register, and with no write and no response waiting in reset that read
  completes in the first cycle of the internal reset, clearing ``ar_full_q``
  as the reset would. Its response flip-flops are held in reset, so no port
  shows it. The internal reset lasts at least one ``axi_clk`` cycle.

The timeout run catches the mutant that inverts bit 2 of the rounding
constant of lag 19 (a survivor on commit 99c4912 with the bench before it),
since case rounding puts tap h4 at lag 19 with its quadrature sum 4 below a
rounding step.

The streams run catches the FB position bit 10 stuck at 0 (``u_fb.u_result``
slice 2 bit 5), since its FB lies at 1,728 and no case places its FB where
that bit is set.
The check of the AXI monitor for a response without a request, and the odd
event toggles before the table run's AXI resets, catch the mutant that leaves
``u_axi.u_regs.armed_q`` without reset.

7.3 Coverage
------------

Over all twelve runs of commit 84487ce, 99.6% of the RTL's lines (1,635 of
1,642) and 98.6% of its branches (690 of 700) were reached, against 90%
each. Over the eleven runs before the endings run and the port tests, with
the RTL before the mends of specification section 9.2, they were 99.5%
(1,628 of 1,636) and 98.3% (683 of 695). Before the timeout run and the
additions to the late_fb, events and table runs, the ten runs reached 98.6%
(1,560 of 1,582) and 96.5% (665 of 689) on the same check, with the RTL
before commit 99c4912. The lines and branches that are
not reached are listed below with the reason.

==============================  ===============================  ====================================================
Place                           Not reached                      Reason
==============================  ===============================  ====================================================
``derotator.sv`` 644, 649       I and Q saturated high           no case sample rounds past that limit
``read_scheduler.sv`` 174       else of the idle count           in a run, no read is issued only while the idle
                                                                 count runs, so the branch has no cycle
``reset_sync.sv`` 22            ``test_mode`` high               scan mode, covered by the shift simulation
``sequencer.sv`` 427            frame count clamped at 0 and     a negative count cannot arise, and 255 needs 255
                                at 255                           frames (92 million cycles)
``sequencer.sv`` 555 to 557,    OVERRUN                          the FB reader outruns the writer at the port's
792                                                              fastest rate
``sequencer.sv`` 668            FN_APPLY waiting for the guard   the frame number would have to arrive at quarter
                                                                 bit 4,999, 0 or Qsb - 1
``timebase.sv`` 252             T1 step                          T1 steps once in 1,326 frames
==============================  ===============================  ====================================================

8 Not Covered
=============

The items below are not covered by the testbench.

* Samples at the field rate of one every 24 ``sample_clk`` cycles. An
  acquisition would take about 920,000 cycles.
* ``SB_FRAMES`` of 2 to 14, a command that makes more than three FB tries,
  and the dedicated-mode case of an SB 52 frames after the FB. ``SB_FRAMES``
  of 0 and 15 are covered.
* The frame counters after a frame-number load, which no port shows beyond
  ``FN_RESULT``.
* The order of a pending timing record and the soft burst. The interface
  datasheet says that the command waits with a record held behind another in
  the port, while the sequencer section lets the steps continue. The timeout
  run sees the soft burst start before the record enters the port and does
  not judge the order.
* The exact cycle of a collision between an AXI table write and a sequencer
  read. The ports do not show it, so the table run sweeps the write across
  the reads and requires both outcomes.
* Metastability. The simulations have no delays, so a synchronizer never
  takes its extra cycle.
* Scan shift and ``test_mode``, which a separate shift simulation covers.
