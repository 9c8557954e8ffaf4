=====================================
Serang-ACQ Design Review Findings
=====================================

1 Scope
=======

The plan was reviewed against the requirements by working concrete cases
through it: area and pin counts against the floorplan, timing budgets across
boundaries and corners, the clock and power plans, and the design's own
hazards. Each finding gives the failing case, its severity, the fix (or the
reason for none) and the test or run that covers it. Runs named ``test=...``
are runs of the top-level testbench, described in the verification plan.

2 Findings
==========

The findings of the first review are listed below.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Timing (12 bits with a 6-bit fraction) and five complex taps need at
       least 72 bits, so two 64-bit beats. With the maximum known in cycle
       15, the second beat left in cycle 17, over the 16-cycle limit.
     - high
     - The timing record is two beats. The NCO phase is formed during the
       macro read, and energy, window sums and the running maximum follow
       each lag as it completes. The read schedule is stated from a port
       event, so the latency is measured from the ports.
     - ``test=workload`` prints the latency figure, bounded by the goal.
       ``test=streams`` holds ``handoff_ready`` low and checks that the
       record is held.
   * - R2
     - ``clk`` driven by ``buf_2`` into about 1 mm of double-width trunk gave
       0.70 ns of slew at the root. One ``clkbuf_16`` driving all five
       branches gave 0.77 ns and an insertion delay of 3.52 ns.
     - high
     - A ``clkbuf_16`` beside the pin, the trunk repeated so that no driver
       sees more than 0.2 pF, one driver for each branch at the root, and
       clock ports driven by ``clkbuf_8`` in the SDC.
     - The clock slew, insertion delay, skew and trunk scripts on the first
       routed database. Not run yet.
   * - R3
     - With both Gray pointers at 5, ``sample_rst_n`` alone cleared the write
       pointer while the read pointer stayed at 5. The read side saw a fill
       of 11 and every later sample landed 11 samples off.
     - high
     - Each of ``rst_n`` and ``sample_rst_n`` is synchronized into both FIFO
       domains, and either clears both pointers and both synchronizers. A
       sample reset in mid-capture marks the capture broken and the
       sequencer restarts it.
     - ``test=resets`` (each reset alone in mid-traffic, at its minimum
       length and across a pointer transfer, first sample after the reset).
   * - R4
     - ``axi_aresetn`` asserted asynchronously cleared request, address and
       data flip-flops that feed the core-side arbiter and the ``nbr`` pins.
       A partial clear inside the setup window wrote one cell's data into
       another word.
     - high
     - Flip-flops that feed another domain or an SRAM pin take a reset that
       asserts and releases on their own clock. Only the ports' VALID and
       READY flip-flops clear directly from the reset port.
     - ``test=table`` asserts ``axi_aresetn`` and ``rst_n`` during a
       neighbor-table write and reads back every word.
   * - R5
     - The sequencer read a word on port 1 in the cycle that an AXI write of
       the same word was granted on port 0, and the undefined read data went
       out on ``handoff_data``.
     - high
     - The arbiter compares the granted write address with the read address
       and holds the read one cycle on a match, so it returns the new word.
     - ``test=table`` issues the write in the cycle of the read and checks
       the handoff record.
   * - R6
     - On the BCCH carrier the SB follows the FB by one frame, so a ring of
       one frame never holds both.
     - high
     - Capture runs on as a ring. The FB detector reads frame N, and the SB
       search reads a window frozen around the expected SB.
     - ``test=workload`` (FB in one frame, SB in the next).
   * - R7
     - At 32 lags a five-tap window starting at lag 28 needs lags of the next
       pass and was never formed, so timing was one sample off.
     - high
     - The window sums run over the continuous stream of completed lags, so
       the last eight lags of a pass feed the windows of the next.
     - ``test=boundary`` places the true window across a pass boundary.
   * - R8
     - ``cells = 76000`` lets synthesis reach 114,000 cells before the size
       check fails.
     - high
     - No change. The value is a ceiling at twice the estimate, because
       synthesis settings alone move the count by half. The planned size is
       reached through ``LAGS`` at the first synthesis.
     - The cell count and ``LAGS`` recorded from the first synthesis, and the
       floorplan check in CI.
   * - R9
     - One ``sdlclkp_4`` driving 38 accumulator flip-flops gave 0.41 ns of
       clock slew at ss but 0.255 ns at tt, over the 150 ps bar.
     - medium
     - Leaves built to 0.23 ns at ss. A clock gate drives at most about 20
       flip-flops.
     - The sign-off clocks check and the clock slew script on the first
       routed database. Not run yet.
   * - R10
     - With port registers of ``core_clk`` on three edges, four timebase
       registers sat 0.57 ns from the mean arrival.
     - medium
     - The port registers of each clock are balanced as one group within
       0.25 ns of their mean.
     - The sign-off clocks check and the clock script. Not run yet.
   * - R11
     - The aging derate was planned at the slow corner only. A hold check at
       ff lost about 72 ps without it.
     - medium
     - The late cell derate of 1.1235 applies at every corner, and a project
       script reads the derates back in each mode and corner.
     - The derate check in CI, seen to fail on an SDC without the derate.
   * - R12
     - ``cap3`` port 1 faced ``nbr`` port 0 across a 60 um channel with about
       100 nets and 89 met3 tracks. Capture gaps were 59.9 um.
     - medium
     - ``nbr`` moved to leave a 245 um gap, macro spacing of 60 um and 40 um
       from the core edge, read register rows placed before placement.
     - The floorplan check in CI.
   * - R13
     - Nothing bound the timebase port budget, so 0 ns passed.
     - medium
     - The limits carry a ``tb_*`` entry.
     - The sign-off sdc check.
   * - R14
     - The equalizer had no sample input. One-cycle events between
       ``axi_clk`` and ``core_clk`` could be doubled or missed. Port 1 address
       pins of two macros sit on the south edge. A rectangular fallback
       outline would give a rectangular LEF. Four CORDIC stages need three to
       four iterations a cycle at ss.
     - low
     - The equalizer reads derotated samples from the read path. Events cross
       as toggles or held levels. The read address reaches both macro edges.
       The LEF abstract has obstructions over the L alone. The first placed
       timing confirms the CORDIC stages.
     - ``test=events`` for the crossing events, placed timing for the CORDIC.

3 Second Review
===============

A second reading of the plan found the cases below.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - In dedicated mode idle frame N holds a neighbor's FB, but frame N+1 is
       a traffic frame on the serving carrier. The SB is in the idle frame 52
       frames after the FB, so a search of frame N+1 never finds it.
     - high
     - The SB_ONLY command captures the idle frame that software selects and
       runs the full-frame search with the frequency stored for the cell in
       the neighbor table.
     - ``test=boundary`` (SB_ONLY on a fresh frame with the cell's stored
       frequency).
   * - S2
     - An SB near the ring's oldest sample was overwritten during the 12,798
       cycles of the search, and training near the ring's end needed samples
       not yet written.
     - high
     - The ring is frozen once the writer has passed the expected SB by 1,400
       samples, so the SB lies mid-ring, and it stays frozen until the soft
       bits are out.
     - ``test=late_fb`` (FB near the end of a frame).
   * - S3
     - The NCO phase formed from the ring address returns to 0 where the
       address wraps. At 108 Hz of offset the two halves of a training
       sequence split by the wrap cancel.
     - high
     - The phase is formed from the unwrapped index counted from the oldest
       sample, held for the whole read-out.
     - ``test=workload`` and ``test=boundary`` with a frequency offset and a
       ring start away from address 0.
