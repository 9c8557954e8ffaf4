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
Section 4 reviews two later changes in the same way: the derotator's read
path with the read select in its first stage and an unregistered broadcast,
and the clock tree that the flow builds below the first-level buffers.
Section 5 reviews the clock and test changes that followed run 11.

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
   * - S11
     - The sequencer sees a command when ``cmd_toggle`` differs from its own
       copy, and after one COMMAND write the toggle is 1. ``rst_n`` alone
       clears the copy and not the toggle, so after the release the old
       write would be seen again and start an acquisition that software did
       not request, or restart the one that the reset stopped.
       ``axi_aresetn`` alone clears the toggle under a copy of 1, and a code
       that kept its value would start that command again. A second COMMAND
       write waiting behind the first response had no stated outcome under
       either reset.
     - high
     - In the first cycle after the core reset the copy loads the toggle
       without acting, so a toggle left from before the reset is discarded.
       The AXI reset clears the toggle and the code together, so the
       sequencer sees NOP and ignores it. A write waiting behind a response
       is dropped by ``axi_aresetn``, and under ``rst_n`` it is made when the
       response is taken, with SLVERR and no effect while ``CORE_READY`` is
       0 (interface, section 2.2).
     - ``test=reset_sweep``: each reset alone after one COMMAND write of
       ACQUIRE, alone and with a COMMAND write of HANDOFF waiting behind its
       response (taken inside the core reset, taken after it, or dropped by
       the AXI reset), each core reset followed by an AXI reset, and
       ``rst_n`` at 12 offsets of the write.
   * - S12
     - The decoder never returns the frame number. Step FN waits, and every
       command for the next neighbor is rejected meanwhile. A frame number
       that arrives later could still load the timebase with the correction
       of the SB that timed out.
     - medium
     - ``FN_TIMEOUT`` frame ticks end step FN with the ``FN_TIMEOUT`` flag,
       the state record and the table words are still written, and the
       command ends with ERROR. A frame number after step FN or while idle
       is dropped with ``FN_EXTRA`` and loads nothing (interface, section 8).
     - ``test=timeout``: SB_ONLY with ``FN_TIMEOUT`` = 1 and no frame number.
       The first frame tick ends step FN, a frame number offered in step 9
       and another while idle are dropped with ``FN_EXTRA``, a HANDOFF and an
       NB_ESTIMATE of the next cell follow, and the next slot strobe shows no
       timebase load.

4 Later Changes
===============

The read path and clock tree changes were reviewed on their RTL and scripts
at commit e95ac4d and on the latest ``6_cts`` and ``7_global_route``
databases of the flow. Timing figures marked as a review session come
from OpenSTA on the ``7_global_route`` database with global-route
parasitics, so they are estimates. The cases found are listed below.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S4
     - Below each clock multiplexer there is no group level, so a large
       clock gate hangs on an area buffer and its registers sit one driver
       deeper than free registers. ``u_axi.u_w`` (the write data port
       registers) is reached through the domain root,
       ``clk_axi_domain_area_5``, the gate and ``clk_gate248_leaf_4``, and
       ``u_axi.irq_reg`` through the root, an area and a mid. At ss
       ``u_axi.u_w.g_group[0].bits[10]`` is clocked at 4.17 ns and the port
       registers ``s_axi_wready_reg`` and ``s_axi_bvalid_reg`` at 3.03 ns,
       1.14 ns apart against the 0.25 ns allowed about their mean. In
       ``shift`` at ff the same bank is clocked 0.48 ns after the
       ``scan_clk`` mean, and ``s_axi_wdata[4]`` misses hold by 0.10 ns
       (review session).
     - high
     - Hang the large gates of the ``axi_clk`` and ``sample_clk`` trees on
       the domain root, in an area buffer's place, as the core tree hangs
       them on its group buffers.
     - Fixed at commit 2ed522e: a group level below each multiplexer.
       ``make clock-report`` on run 07 puts the ``axi_clk`` port registers
       within 0.182 ns of their mean at ss in ``func``, and ``scan_clk``
       port registers 0.723 ns from theirs in ``shift``, which is still
       open. Commit dc2ad38 removed the domain root and the group level
       again, with each multiplexer at ``mux2_8`` driving its area buffers
       and large gates, and commit 65eec14 moved each multiplexer to the
       centre of its domain (finding T1). Run 12, tree stage: ``axi_clk``
       port registers within 0.174 ns of their mean at ss.
   * - S5
     - The global route stops the ``axi_clk`` tree at
       ``clk_axi_domain_root`` by its exact name, but the clone step gave
       that buffer a twin (``clk_axi_domain_root_twin``), which drives
       ``clk_axi_domain_area_2``, ``_4`` and ``_5``. The port walk that
       marks the ``axi_clk`` run also passes the twin, so the tree nets
       ``clk_axi_domain_root_twin``, ``clk_axi_domain_area_4`` and
       ``clk_axi_domain_mid_1`` carry the trunk rule, and ``_2`` and ``_5``
       stay clocks to the router and take met5. In all, the
       ``7_global_route`` guides give met5 to 7 tree nets without the rule
       (0.70 mm, of which 455 um is ``clk_tap_axi``) and 270 signal nets
       (35.0 mm, up to 738 um a net), 199 of them nets of repair buffers. The
       stop does not explain these, and their cause is not traced yet.
     - high
     - Fixed. The clocks stop and the port walk ends at every
       ``*_domain_root*`` buffer, twins included, and the whole design is
       routed again after repair with the layer ranges set again. The
       second route still left met5 guides on about 270 signal nets, so the
       detailed route stage moves every met5 guide of a net without the
       trunk rule to met3. The trunk script fails on any net other than a
       trunk with a met5 wire or guide. Since commit 7d668a2 no guide is
       moved. The trunks are routed first and set aside, every other net
       routes on met1 to met4, the ``axi_clk`` and ``sample_clk`` runs no
       longer carry the trunk rule, and the global and detailed route
       stages stop on a met5 guide off the trunks. A probe of that routing
       on run 11's database left no such guide, where run 11's second
       route had 198.
     - ``make trunk-report`` on the routed database (routed wires), and
       ``check-trunk`` on ``7_global_route``, which fails on those guides.
   * - S6
     - ``clk_trunk_0`` drives the 1,015 um run from the ``clk`` pin to the
       root, which is under the 1,100 um segment length and gets no
       repeater, and the inputs of seven root drivers (five regions and the
       two multiplexer branches). At 0.15 fF/um and 7.5 fF a pin that is
       152 fF and 53 fF, and the stage reports 0.208 pF (``6_cts``, met4
       estimate), over the 0.2 pF limit.
     - medium
     - Derive the segment length from the load with the pins at its end
       (under about 980 um for seven root drivers), or feed the two
       multiplexer branches from a repeater.
     - ``make trunk-report``. The first run gets a repeater since commit
       52e4649, and ``clk_trunk_0`` loads 0.084 pF on the extracted wires
       of run 08 (0.216 pF in run 07). Open: in run 08 the root drivers
       ``clk_root_nw_arm`` (0.223 pF) and ``clk_root_equalizer``
       (0.206 pF) are over, since their balance cells stand at the far end
       of the branch run. Since commit dc2ad38 the balance buffers stand at
       the driver end and a segment is at most 800 um (finding T3).
   * - S7
     - The first-level buffers switch about 1.9 ns after ``clk`` at ss
       (``clk_tap_west`` at 1.93 ns, one balance cell included), and group,
       area and mid add 1.34 ns, so a free register arrives at 3.27 ns and a
       gated one later. The balance
       then delays every region to within 0.15 ns of the slowest mean
       (``nw_arm``, 3.829 ns), which takes the hub from 3.317 ns to
       3.758 ns with two ``clkbuf_8`` (the stage's balance log). After
       global route the latest ``core_clk`` register clock pin is at
       4.20 ns and the latest ``axi_clk`` pin at 4.29 ns, with a ``core_clk``
       mean of 3.56 ns (limit 3.5, review session).
     - high
     - The tree needs about 0.8 ns less. Drop the group level where the
       first-level buffer can drive the area buffers within 0.2 pF, and
       shorten the ``nw_arm`` branch instead of delaying the other regions.
     - ``make clock-report``. Open: the balance of commit 2ed522e gives
       3.805 ns of ``core_clk`` insertion and 0.898 ns of skew on the
       extracted wires of run 07, and with the trunk repeater of commit
       52e4649 run 08 gives 4.809 ns and 0.961 ns. Four tree-stage probes
       on run 08's scan database (placement estimates, one thread, not
       routed and not in the flow yet) found two faults: the AXI
       first-level buffer stands exactly one segment (1,100 um) from the
       root and a rounding error splits that run with a repeater
       (``clk_branch_axi_1``, 0.46 ns), and the group buffers are pulled
       toward their first-level buffer on an estimate that counts 3 fF a
       pin where a ``clkbuf_16`` input has 7.45 fF, so ``clk_tap_axi`` and
       ``clk_tap_hub`` carry 0.39 and 0.38 pF. The AXI region then sets the
       insertion of every region through the balance. With both fixed, a
       900 um segment and a 0.22 pF first-level limit checked on the
       timer's estimate, the estimates go from 4.809 to 3.948 ns of
       ``core_clk`` insertion and from 0.634 to 0.551 ns of skew, with no
       tree pin over 0.45 ns, but ``scan_clk`` skew in ``shift`` rises from
       1.199 to 1.563 ns at ss, and 3.5 ns needs one tree level fewer.
       Both fixes are in the flow since commit f58aa22. Six more tree-stage
       probes on run 11's scan database (placement estimates, ss, 2
       threads, not routed and not in the flow) took the latest register
       from 3.948 to 3.357 ns (``core_clk``) and from 3.962 to 3.382 ns
       (``axi_clk``) with 0.536 ns of skew and no tree pin over 0.38 ns.
       The steps were a root within 700 um of ``clk_trunk_0`` in place of
       ``clk_trunk_1`` (3.765 ns), a first-level buffer of its own for the
       17 gates that have a driver buffer, so that their registers sit three
       levels below the first level like the rest (3.575 ns), a second
       first-level buffer where the groups had to be pulled in (3.547 ns),
       and area and group loads of 0.12 and 0.16 pF in place of 0.20 and
       0.22 pF (3.357 ns). The first step moves the root off the centroid
       of the L, where the trunk of the clock unit places it, and on the
       timer's wire estimate puts ``clk_trunk_0`` at 0.200 pF and the root
       drivers at 0.219 to 0.221 pF, so it is not taken as it stands.
       ``scan_clk`` skew in ``shift`` stayed over 0.6 ns in every probe
       (1.512 ns in the last). On run 11's routed and extracted wires
       (with commit f58aa22) the clock report gives 3.940 ns of
       ``core_clk`` insertion, 4.004 ns of ``axi_clk`` insertion and
       0.833 ns of skew at ss, with no tree pin over 0.45 ns, and 1.826 ns
       of ``scan_clk`` skew in ``shift``. Commits b7f2f80, dc2ad38 and
       65eec14 took these steps into the flow: the root at (1,450, 700) um,
       645 um from ``clk_trunk_0`` with no repeater between, first-level
       buffers of their own for the gates with a driver, second first-level
       buffers, and area and group loads of 0.12 and 0.16 pF, with 800 um
       segments and the balance at the driver end for the loads that kept
       the first step out (finding T3). Run 12, tree stage: 3.490 ns of
       ``core_clk`` insertion, 3.284 ns of ``axi_clk`` insertion and
       0.579 ns of skew at ss, and 0.579 ns of ``scan_clk`` skew in
       ``shift``, with two tree pins over 0.45 ns (0.492 ns at worst).
       Routed figures: not yet measured.
   * - S8
     - The flow now keeps ``test_mode`` at 0 in every repair, so no stage
       times ``shift``, in which the scan clock reaches the ``axi_clk`` and
       ``sample_clk`` registers through the multiplexer branches and the
       sample FIFO and the resets are timed on one clock. At ff in ``shift``
       ``u_capture.u_fifo.g_entry[7].entry_lo[9]`` to
       ``u_capture.wr_data_lo[9]`` misses hold by 0.10 ns and
       ``axi_aresetn`` to ``u_axi.s_axi_bvalid_reg`` by 0.21 ns, and 0.67 ns
       at ss to ``u_axi.u_w`` (review session).
     - medium
     - Repair hold with the ``shift`` constraints as a second scenario after
       the ``func`` repair, in the tree and global route stages.
     - The sign-off timing check in ``shift``. Fixed at commit 52e4649: a
       stage after the tree (``flow/shift_hold.tcl``) repairs ``shift``
       hold and removal with its constraints alone, and in run 08 the
       sign-off command passes every ``shift`` timing item (hold +0.047 ns
       at ff, removal met at ss), where run 07 missed removal by
       1.571 ns.
   * - S9
     - The derotator's datasheet (section 5.2.1) requires every consumer to
       register ``out_i`` and ``out_q`` without logic, but the equalizer's
       first delay-line register takes them through the ``in_valid`` zeroing
       and the ``taps_load`` select. The path from
       ``u_derotator.end_x_8[4]`` to ``u_trellis.u_mf`` line 0 carries
       0.69 ns of that logic after a 2.4 ns broadcast and meets with
       1.54 ns at ss (review session).
     - low
     - Register the broadcast at the equalizer's input as the correlator
       bank does, zero it behind that register and delay the equalizer's
       tags by one more cycle, or state the exception in section 5.2.1 with
       its figure. The RTL is frozen, so the exception is stated in section
       5.2.1 and the path is timed as any other.
     - OpenSTA on run 11's final netlist and extracted parasitics at ss in
       ``func``, with propagated clocks: the worst path to line 0 runs from
       ``u_derotator.end_x_8[21]`` to bit 3 of the I register and meets setup
       with 1.870 ns, the two cells after the broadcast taking 0.36 ns. Run
       11's sign-off timing check, which passes at every corner, times the
       path with every other.
   * - S10
     - The main figures (section 2) give a 15-cycle handoff latency budget,
       but with the unregistered fraction the correlator bank gives
       ``peak_valid`` in read cycle 14 and beat 1 leaves in cycle 16, as
       the bench measures. The latency has no margin left.
     - low
     - State 16 cycles and no margin in section 2.
     - ``test=workload`` (``FIGURE handoff_latency_cycles``, bounded at 16).

5 Clock and Test Changes
========================

The clock and test changes that followed run 11 were reviewed in the same
way, by reading, against run 11's figures: the ``clk`` pin at the notch's
inner corner, a root placed where the latest first-level buffer is
earliest, and the ``capture`` mode. Figures marked run 12, tree stage are
the clock report's estimates on run 12's ``6_cts.odb`` with placement
parasitics. The cases found are listed below.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - T1
     - In ``shift`` and ``capture`` ``scan_clk`` reached the ``axi_clk``
       and ``sample_clk`` registers through the trunk, a root driver, a
       branch driver, the multiplexer, the domain root and the group, area
       and mid buffers, two stages more than the core registers. Run 11's
       tree gave 4.973 ns of ``scan_clk`` insertion and 1.563 ns of skew at
       ss at the tree stage, and 1.826 ns of skew on its routed wires. A
       skew taken within each tree alone would have passed this, and in
       ``capture`` the offset is hold delay on every path from the core
       registers into those domains.
     - high
     - Insertion and skew hold for every clock in every mode, and
       ``scan_clk`` is judged over all its registers. Each multiplexer's
       shift input has a root driver and a branch of its own, and each
       multiplexer, at ``mux2_8`` in the centre of its domain, drives the
       area buffers and large gates with no domain root and no group level
       (commits dc2ad38 and 65eec14). The scan hold stage repairs
       ``capture`` hold after ``shift`` (commit 3c288fd).
     - The clock report in ``shift``, and sign-off timing in ``capture``.
       Run 12, tree stage: ``scan_clk`` insertion 3.490 ns and skew
       0.579 ns in ``shift`` at ss, against 4.973 ns and 1.563 ns for run
       11's tree. The clock report reads ``capture`` as well (commit
       5060764), where ``scan_clk`` takes the same path through the
       multiplexers as in ``shift``. Routed, at ss: run 12, 3.983 ns and
       1.209 ns on sign-off's extraction; run 13, with the tree routed on
       met3 and met4, 3.591 ns and 0.903 ns on the flow's extraction, in
       ``shift`` as in ``func``; run 14, with the tree balanced again on the
       routed wires, 3.546 ns and 0.650 ns in ``shift`` and ``capture`` on
       sign-off's extraction, the ``sample_clk`` domain holding the
       earliest registers; run 15, with that domain in the routed balance,
       3.411 ns and 0.489 ns, within both limits.
   * - T2
     - With ``axi_clk`` beside ``clk`` at the inner corner, about 1.6 mm
       would lie between the ``axi_clk`` pin and its multiplexer near the
       south edge. Unbuffered, the chip's ``clkbuf_8`` would drive about
       0.34 pF with about 0.85 ns of slew, and with two repeaters the
       ``axi_clk`` tree would come to about 3.6 ns, later than
       ``core_clk``, which the balance cells cannot correct since they only
       add delay.
     - high
     - Only ``clk`` moves (commit b7f2f80). ``axi_clk`` stays on the south
       edge beside the AXI unit, and the integration datasheet gives the
       alignment that the chip must hold between the ``clk`` and
       ``axi_clk`` ports.
     - The clock report (``core_clk`` and ``axi_clk`` insertion and skew)
       and the integration datasheet, whose alignment budget rests on run
       11's extraction. Run 12, tree stage: ``axi_clk`` insertion 3.284 ns
       and ``core_clk`` 3.490 ns, skew 0.579 ns at ss. Routed, at ss: run
       12, ``axi_clk`` 3.434 ns and ``core_clk`` 3.983 ns on sign-off's
       extraction; run 13, 3.356 ns and 3.591 ns on the flow's extraction;
       run 14, 3.222 ns and 3.546 ns, skew 0.528 ns, on sign-off's
       extraction, and an alignment budget of 0.197 ns late and 0.068 ns
       early from run 14's crossing report; run 15, 3.118 ns and 3.411 ns,
       skew 0.560 ns, and a budget of 0.146 ns late and 0.136 ns early.
   * - T3
     - With 900 um segments, run 11's extraction put ``clk_root_equalizer``
       at 0.212 pF (``clk_root_nw_arm`` at 0.180 pF). From a root placed
       for the shortest reach, three root drivers would each drive a full
       segment, about 0.196 pF before a balance buffer or a multiplexer
       branch is added.
     - medium
     - Segments of at most 800 um, each multiplexer branch split into
       equal segments, the region balance buffers at the driver end of
       their branches, and every trunk driver checked on its extracted load
       (commit dc2ad38).
     - The trunk report on the routed database. Run 12 (sign-off's
       extraction): ``clk_trunk_0`` at 0.209 pF, every other trunk driver
       under 0.2 pF. Run 14 (sign-off's extraction): ``clk_trunk_0`` at
       0.210 pF and ``clk_root_nw_arm`` at 0.209 pF. Run 15: 0.209 pF and
       0.213 pF, ``clk_root_equalizer`` at 0.200 pF. The tree stage now
       plans each trunk net at sign-off's figures and stops over 0.2 pF,
       with the root moved to (1,500, 790) um (commit 0bccf95), judged at
       the global route only (run 15 record, section 9.2).
   * - T4
     - The repair routes of runs 09 and 11 did not converge at x 1,300 to
       1,600 um, y 850 to 1,060 um (316 and 35 violations). A root at the
       point of shortest reach from a pin at the inner corner, about
       (1,550, 975) um, lies inside that area, and the trunk from the pin
       would cross it.
     - medium
     - The root is fixed south of that area at (1,450, 700) um, with a
       120 x 22 um keep-out for the root drivers (commit b7f2f80). The
       place was chosen by distance, and no trial route of the hub with it
       is recorded. The stage logs 2,038 um from ``clk_trunk_0`` through
       the root to the farthest region centre, against 1,552 um through
       the best point of a 25 um grid, which was not tried.
     - The tree-stage estimate, the global route's congestion report and
       the detailed route's violation count. Run 12, tree stage:
       ``core_clk`` insertion 3.490 ns at ss against the 3.5 ns limit, with
       the earliest register at 2.911 ns. The detailed routes of runs 12
       and 13 ended with no violation (run 13 after 31 iterations, 2 or 3
       violations in the hub from the 17th to the 30th), and run 13's
       repair stage routed its rounds there to none (runs 12 and 13). Run
       15's routes ended at none too, but its repair round's route
       lengthened three signal nets in the hub (x 1,340 to 1,533 um, y 905
       to 938 um) to 14 slew pins over the limit. The root at (1,500,
       790) um of commit 0bccf95 lies south of the area too; its global
       route trial ended with no overflow.
   * - T5
     - A limit entry naming a mode that the project did not yet have could
       fail the sdc check, and CI with it, as soon as the limits were
       copied in.
     - low
     - The ``capture`` period of ``scan_clk`` is an entry of its own marked
       optional, so it came in alone (commit de774a7), and the mode
       followed with its constraints, sign-off mode and hold repair (commit
       3c288fd). The tester's port budgets in ``capture`` are the
       project's own, 20.0 ns in and out of the 50 ns period as in
       ``shift``, since the specification sets none.
     - The sign-off sdc check in ``capture``, which passes in runs 13,
       14 and 15.
   * - S13
     - The limits carry a ``scan_clk`` period for ``capture``, but no mode
       timed the capture cycle. In it ``test_mode`` is 1 and ``scan_en`` 0,
       every domain runs on ``scan_clk``, and the FIFO pointers, the resets
       and the paths from ``core_clk`` into ``axi_clk`` and ``sample_clk``
       are single-cycle paths of one clock, which ``func`` bounds or cuts.
       ``scan_clk`` reaches the multiplexed domains later than the core
       registers (run 11: 1.826 ns of ``scan_clk`` skew in ``shift`` at
       ss), and that offset is hold delay on every path into them. A limit
       entry for a mode that did not exist could also fail the sdc check.
     - low
     - The ``capture`` mode: constraints with every domain on ``scan_clk``,
       ``test_mode`` at 1 and ``scan_en`` at 0, no clock groups and none of
       the ``func`` exceptions, the tester's 20.0 ns port budgets as in
       ``shift``, and a sign-off mode. The scan hold stage repairs
       ``capture`` hold and removal after ``shift`` and checks ``func`` and
       ``shift`` again. On run 11's clock-tree database it adds 18 buffers
       for ``capture``, on endpoints under the 0.10 ns margin and none
       negative, and leaves ``func`` setup at +0.032 ns at ss.
     - The sign-off sdc, constrained, exceptions and crossings checks in
       ``capture`` (all pass on run 11's final database), the timing report
       in ``capture`` (run 11: hold +0.251, +0.005 and +0.019 ns at ss, tt
       and ff, no failing endpoint) and the clock report in ``capture``
       (run 11: ``scan_clk`` at all 7,329 registers, no tree pin over
       0.45 ns, 1.826 ns of skew at ss, which stays open as in ``shift``).
       These equal the ``shift`` figures group for group, because the kit's
       scan flip-flops check D without a condition on SCE, so ``shift`` had
       timed the D paths on ``scan_clk`` already. Sign-off timing in
       ``capture`` runs with the next ``make signoff``.
