==========================================
Run 08 Whole Flow from a Clean Build
==========================================

1 Purpose
=========

Run 07 was signed off on the route before the routing stage's ``shift``
repair and antenna rounds, and its later stages ran by hand in a separate
folder. This run builds the design from an empty build folder with the flow
of commit 52e4649 through ``make global_route`` and ``make signoff``, to see
which misses the new ``shift`` stage and the repair margins close, and to
give the first routed GDS made whole by ``make signoff``.

2 Changes Since Run 07
======================

===========================  ==========================================================================
Change                       Effect looked for
===========================  ==========================================================================
``shift`` hold stage         ``flow/shift_hold.tcl`` after the tree reads the ``shift`` constraints
                             alone and repairs hold and removal with a 0.10 ns margin, in place of
                             the repair on extracted wires, which a new session cannot route
global route margins         slew and capacitance repaired with a 20% margin and ``func`` hold with
                             0.10 ns (was 0.05), and an incremental repair round after the second
                             route, since run 07 had 1.87 ns of slew at GR and 2.28 ns at sign-off
routing stage                the repair round on extracted wires runs only where ``func`` hold is
                             under 20 ps or a slew or capacitance limit is broken; two antenna
                             rounds at most
trunk                        the run from the ``clk`` pin to the root always gets a repeater
                             (review S6: ``clk_trunk_0`` extracted at 0.216 pF in run 07)
===========================  ==========================================================================

3 Flow
======

The RTL is that of the freeze (specification section 9.2). Every stage ran
at 14 threads from an empty build folder. The stage times and the setup and
hold slack of each stage report (setup at ss, hold at ff, placement
estimates up to the tree and global-route parasitics after it) are listed
below. The ``shift`` rows time ``shift`` alone; every other row times
``func`` with ``scan_en`` free.

=======================================  =======  ===========  ==========  ========
Stage                                    Time     Setup, ss    Hold, ff    Overflow
=======================================  =======  ===========  ==========  ========
synthesis                                144 s    -            -           -
floorplan, grid                          15 s     -            -           -
global placement                         372 s    -            -           -
placement                                51 s     +0.090 ns    +0.072 ns   -
scan                                     112 s    -0.006 ns    +0.072 ns   -
clock tree, after its repair             232 s    +0.080 ns    +0.044 ns   -
``shift``, before repair                 -        +18.817 ns   -0.598 ns   -
``shift``, after repair                  57 s     +17.582 ns   +0.092 ns   -
global route, before repair              -        -1.295 ns    +0.033 ns   0
global route, second route               -        -0.179 ns    +0.070 ns   0
global route, after the last round       1289 s   -0.179 ns    +0.102 ns   0
=======================================  =======  ===========  ==========  ========

The ``shift`` repair added 506 hold buffers. The repair at global route
found 723 slew and 64 capacitance violations on the first route, resized
651 cells and added 254 buffers, and setup repair took the worst path from
-1.219 to -0.063 ns. Its second full route needed about 130 extra
iterations to reach zero overflow, against 46 for the first, and disabled
the trunk rule of ``axi_clk`` and ``clk_branch_u_axi_clk_mux_0`` while it
routed (GRT-0273); both nets keep the rule in the database, and 27 nets
carry it in ``7_global_route``. The incremental round after it found 51
slew and 16 capacitance violations and added 29 buffers and 9 hold
buffers. Setup repair does not run in that round, so the stage ends at
-0.179 ns at ss (TNS -1.07 ns), on the recovery path from
``u_core_rst.sync_reg`` through ten placement buffers to
``u_soft_port.last_q[2]_reg``.

The detailed route moved 298 met5 guides of signal nets to met3 and reached
0 violations after 4,606 s. The stage's own extraction of that route gave
func setup +0.344 ns at ss and hold -0.155 ns at ff, on the scan path from
``u_trellis.u_traceback.u_end.gen_slice[0].slice_q[14]_reg`` to the
``SCD`` pin of ``u_trellis.u_mf.u_constants.gen_slice[2].slice_q[43]_reg``
(launch through ``clk_tap_axi``, capture through ``clk_tap_equalizer``),
with 5 slew and 2 capacitance pins over. The timer reading that SPEF
warned 1,001 times that a node was not found (STA-1652, for example
``clk_axi_domain_mid_5:22``): the tree names each buffer's output net after
the buffer, so a node ``NET:N`` reads as a pin of the instance of the same
name, and the final stage renames those nets only later. The clock nets'
parasitics in this session are therefore incomplete, and its hold figure
is not to be trusted. The repair round resized 2 cells for the slew and
capacitance pins and added no hold buffer (RSZ-0064), and its incremental
route took 518 s.

The first antenna check on the routed wires found 631 nets, 520 of their
751 violations on met3 side area. The side-area ratios over the limit have
a median of 1.81 times it (the worst 33.8 times), and 244 of the 745 are
under 1.4 times.
The global router's repair had found 63 on the guides and placed 82 diodes
before routing, after the met5 guides had been moved to met3 and read
back. Why the routed wires break the rule ten times as often is not traced
yet. The first antenna round found 999 violations from the routed wires and
placed 2,800 diodes.

The route after that round started from 26,629 violations and stood at
5,002 after its sixth iteration, 66 minutes after the check, where the
first route had been at 753. The legalizer's summary after the diodes
counts 358 cells (``Total cells: 358``), and a probe with every placed cell
locked (section 5) counts the same 358, so those are diodes, not the cells
around them. The route was not converging in
the time left in the session and was stopped, so ``make signoff`` did not
reach the final stage. The sign-off below therefore ran on the database of
the route before the repair round and the antenna rounds (``8_0_route``),
taken through ``flow/final.tcl`` and ``flow/gds.py`` directly in a separate
checkout of commit 52e4649, as in run 07. The repair round's 2 resized
cells are not in it.

4 Sign-off
==========

The final stage took 2 minutes and the GDS 21 s. The sign-off command ran
once with every check but ``bench``, ``coverage`` and ``mutants``, which
read only the RTL and were not changed since run 07 (``-j 4``, 2,937 s,
the DRC deck the longest). Its results are given below, with the run 07
result beside each.

===========  ==============  =============================================================  ===============
Check        Result          Figure                                                         Run 07
===========  ==============  =============================================================  ===============
lock         pass            2 of 2                                                         pass
design       pass            14 of 14                                                       pass
gatesim      pass            22 of 22, both netlists                                        pass
size         pass            2 of 2, 73,484 cells                                           pass
structure    pass            7 of 7                                                         pass
equiv        pass            6 of 6                                                         pass
rtl          pass            7 of 7                                                         pass
crossings    fail, then      6 of 8: chain 7 now ends on another FIFO word bit than the     pass
             pass            entry named; 8 of 8 with the entry widened to every word bit
placement    pass            4 of 4, 36.7% of the core                                      pass
macros       pass            15 of 15                                                       pass
grid         pass            7 of 7                                                         pass
routing      pass            6 of 6, 0 router violations                                    pass
antenna      fail (pending)  629 nets, worst ratio 2,242.6 against 400                      690 nets
power        pass            86.3 mW on ``test=workload`` at tt                             84.8 mW
ir           pass            0.72 mV, 0.04%                                                 pass
corners      pass            12 of 12                                                       pass
parasitics   pass            3 of 3                                                         pass
slack        fail (row)      48 of 49: every timing item passes, and the pending row, with  42 of 48
                             nothing under it, was removed; setup +0.200, hold +0.047 ns
clocks       pass            16 of 16                                                       pass
electrical   fail (pending)  11 of 19, slew 12 pins at ss, capacitance 2 SRAM output pins   9 of 19
sdc          pass            24 of 24                                                       pass
lvs          pass            12 of 12, 1,512 s after the start                              pass
drc          pass            3 of 3                                                         pass
constrained  pass            19 of 19                                                       pass
exceptions   pass            3 of 3                                                         pass
goals        error           0 of 2: the goals read the bench's figures, which this run     pass
                             left out
===========  ==============  =============================================================  ===============

The crossing entry for the end of chain 7 named the register that ended
it in run 07 (``g_entry[0].entry_hi[11]``). The chains are stitched by
location, and in this placement chain 7 ends on ``g_entry[2].entry_hi[6]``,
so the entry now names every FIFO word bit (``u_capture.u_fifo.g_entry*``),
and ``signoff run --only crossings`` then passed 8 of 8.

The derated timing report (``scripts/timing_report.tcl`` on the command's
own extraction) agrees with the command::

    func  ss_100C_1v60  setup WNS    0.200 TNS      0.000  hold WNS    0.186 TNS      0.000
    func  tt_025C_1v80  setup WNS    3.134 TNS      0.000  hold WNS    0.095 TNS      0.000
    func  ff_n40C_1v95  setup WNS    3.991 TNS      0.000  hold WNS    0.047 TNS      0.000
    shift ss_100C_1v60  setup WNS   17.620 TNS      0.000  hold WNS    0.186 TNS      0.000
    shift tt_025C_1v80  setup WNS   21.724 TNS      0.000  hold WNS    0.095 TNS      0.000
    shift ff_n40C_1v95  setup WNS   22.581 TNS      0.000  hold WNS    0.047 TNS      0.000

The ``shift`` stage closed the removal and hold misses of run 07 (-1.571
and -0.720 ns at ss). The scan path that the routing stage's own
extraction put at -0.155 ns passes in both modes on the command's
extraction, which supports the reading above that the routing stage's
SPEF lost nodes of the clock nets.

The clock script on the extracted database gives the figures below at ss,
against run 07.

====================================  ==========  ==========  ======
Figure                                Run 08      Run 07      Limit
====================================  ==========  ==========  ======
``core_clk`` insertion                4.809 ns    3.805 ns    3.5
``axi_clk`` insertion                 4.879 ns    3.617 ns    3.5
skew, ``core_clk`` and ``axi_clk``    0.961 ns    0.898 ns    0.6
tree pins over 0.45 ns                29          3           0
worst register clock slew             0.184 ns    0.196 ns    0.23
``scan_clk`` insertion, shift         5.191 ns    4.471 ns    3.5
``scan_clk`` skew, shift              1.349 ns    1.564 ns    0.6
====================================  ==========  ==========  ======

Insertion is about 1 ns later than in run 07. The repeater on the first
trunk run adds one ``clkbuf_16`` (0.49 ns at ss on the tree stage's worst
path), and the tree stage's own report already has ``clk_tap_hub``
driving 16 group buffers with 0.37 pF and 0.57 ns of slew, which is where
the 29 pins over 0.45 ns lie (``clk_hub_group_*/A``, up to 0.633 ns
extracted). The trunk script gives ``clk_trunk_0`` at 0.084 pF (0.216 pF in
run 07), but the root drivers ``clk_root_nw_arm`` (0.223 pF) and
``clk_root_equalizer`` (0.206 pF) are now over 0.2 pF: the region balance
cells stand at the far end of the branch run, so each root driver carries
the whole run. Short single-width segments near pins remain on six trunk
nets, and 18 signal nets have met5 wires across the SRAMs, among them the
two SRAM output nets that break their capacitance limit.

5 Misses and Next Steps
=======================

Each miss stands in ``signoff/pending`` with its figure. The causes found in
this run, for the next pass:

- The routing stage's extraction reads back nets named after an instance
  (STA-1652), so its repair decision rests on incomplete clock parasitics.
  Commit 0c1c46c renames those nets before that extraction. A probe on
  ``8_0_route`` with the 1,728 nets renamed first gave no STA-1652, func
  setup +0.387 ns at ss, hold +0.020 ns at ff and +0.172 ns at ss, and 5
  slew and 2 capacitance pins, so the repair round would still run on the
  electrical pins. The final stage on this route, with the rename moved to
  a shared file, wrote the same netlist and DEF as before (``cmp``).
- The antenna round placed 2,800 diodes on about 1,000 nets, and the route
  after it did not converge. A probe in a new session on ``8_0_route``,
  with every placed cell locked around ``repair_antennas`` (629 antenna
  nets before, 998 violations found, 2,805 diodes inserted), started its
  route from 11,796 violations after the first iteration at 6 threads, so
  locking the cells does not help, and the number of diodes is the
  likelier cause. Fewer antennas before the route are the next thing to
  try. A larger ratio margin on the guides alone will not do, since the
  routed ratios stand at a median of 1.81 times the limit where the
  guides' check found 63 nets at a margin of 30%. That points to the
  router's wires lying on other layers than the guides (the moved met5
  guides among them), which is not traced yet.
  ``repair_antennas -jumper_only``, which this OpenROAD offers, is another
  way that adds no cell.
- Runs 06 and 07 found that a router reading back a routed database in a
  new session stopped with DRT-1010. A probe on ``8_0_route`` in a new
  session (``detailed_route -droute_end_iter 1`` at 4 threads, met1 to met5
  open, no keep-out) gave no DRT-1010 and 1 violation after its first
  iteration (158 s), and was then stopped. So an ECO stage on the routed
  database, for the antennas and the last electrical pins, may be possible
  in a session of its own; the probe did not check the wires it kept.
- The tree needs a shallower structure (review S7), a limit on the
  first-level buffers' load (``clk_tap_hub``), and balance cells at the
  root drivers' end of each branch (review S6). The tree stage's balance
  log has the ``axi`` region of ``core_clk`` at 4.235 ns and the others
  between 3.443 and 3.562 ns, and its rounds delay them to 3.888 to
  4.193 ns (the hub from 3.539 ns), so the latest region sets the
  insertion of all. The hub's group buffers, pulled to 0.33 of their
  distance, still load ``clk_tap_hub`` with 0.37 pF in the stage report,
  against the 0.18 pF that the pull aims at: the pull scales the wire
  linearly from one estimate and is not checked again.
- The two SRAM output nets that cross an SRAM on met5 need a buffer at the
  pin or a route around it.

``runs/signoff.csv`` holds the figures of ``signoff run --only
size,placement,power,slack,exceptions --record`` on this database, after
the slack row was removed from ``signoff/pending`` (slack then passed 48 of
48). The bench figures and the wire length in it are those of run 07.
