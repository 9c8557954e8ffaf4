======================================================
Run 13 Tree Routed on met3 and met4, Stepped Repair Routes
======================================================

1 Purpose
=========

Run 12's routed tree came out 0.49 ns later and 0.63 ns more skewed than
the tree stage's estimate, its repair stage's route stood at 294
violations in the hub and was dropped, and sign-off found hold and removal
misses of up to 0.050 ns at ff in all three modes. This run routes the
tree on the layers that its estimate assumes, routes every repair round's
nets step by step in the session that changed them, and repairs ``shift``
and ``capture`` hold again on the routed wires. It also carries the trunk
loads in pF at global route and the detailed route stage's own antenna
round, both landed after run 12 and not run before.

2 Cause
=======

The global router gives its clock layer range only to clock nets that
reach no register clock pin (its non-leaf test). Run 12 had marked the
tree below the trunks as signal for every route, and the router put
128 mm of the tree's 171 mm of routed wire on met1 and met2, whose
resistance per um is 5.7 times that of met3 and met4. The tree stage
estimates its wires on met4. The largest single gap was the twin buffer
of the northwest arm's first group: 809 um of met1 and 641 um of met2 to
``clk_nw_arm_area_0``, whose wire delay was 0.214 ns extracted against
0.044 ns estimated. Marking the tree as clock again, with the clock range
at met3 and met4, left the leaf nets on met1 and met2 (102 mm of their
122 mm in a probe), since every leaf net reaches register clock pins.

3 Changes Since Run 12
======================

- Global route (commit 9c6ef51): after the trunks, every net that the
  router takes for a clock is routed alone with both layer ranges at met3
  and met4, and set aside with the wire load of its route as a set load
  for every later route, repair and diode pass of the stage. Drivers of
  tree nets are firm while aside; a tree net whose sinks moved in a later
  legalization is routed again alone at the end of the stage. The antenna
  repair after the detailed route keeps the global router's ranges.
- Trunk loads at global route in pF, and the detailed route stage's own
  antenna round (landed after run 12, first run here).
- Repair stage (commit 4e5ab90): each round's nets are routed step by step
  in the stage's own session, on worker grids whose edges miss the wire
  ends that the detailed route split over pins (``flow/eco_route.tcl``),
  with the trunks set aside during the repair. A kept database is
  extracted in a session of its own.
- Route hold stage (commit 0a0cc88): ``shift`` and then ``capture`` hold
  and removal repaired on the repair stage's extraction with a 0.03 ns
  margin, each in a session of its own, and the changed nets routed step
  by step in a third session. The final stage reads its database.

The run used ``make global_route THREADS=12`` and ``make detail_route
THREADS=12`` on commit cc06198, then ``make route_hold``, ``make
signoff-build`` and the sign-off steps of ``make signoff`` one by one
(section 6), every stage from synthesis on rebuilt in the same session.
The tree stage's database equals run 12's, since no input of that stage
or the ones before it changed in content.

4 Stage Figures
===============

Setup is the worst slack at ss and hold the worst at ff, from each
stage's own report: placement estimates up to the scan hold stage, the
routes at global route, and the flow's own extraction from the detailed
route on.

========================================  ==================  ==================
Figure                                    Run 12              Run 13
========================================  ==================  ==================
global route, setup before repair         -1.644 ns           -1.326 ns
global route, hold before repair          -0.083 ns           +0.061 ns
global route, end of stage                -0.372 / +0.100 ns  -0.024 / +0.101 ns
global route stage time                   1,673 s             1,285 s
tree guides on met1 or met2 over a gcell  (not counted)       0
detailed route                            0 after 11          0 after 31
                                          iterations          iterations
antenna round of the routing stage        not in the flow     95 nets, 212
                                                              diodes, 9 nets left
detailed route stage time                 3,212 s             9,544 s
extraction of the route, setup / hold     +0.279 / -0.059 ns  +0.400 / +0.015 ns
slew and capacitance pins there           18 and 0            2 and 1
repair stage round                        4 cells, 294        5 cells, 12 nets,
                                          violations, dropped 0 violations in 2
                                                              steps
repair stage antenna round                not reached         9 nets, 0
                                                              violations in 10
                                                              steps, 2 nets left
repair stage, setup / hold                (dropped)           +0.399 / +0.052 ns
repair stage time                         -                   3,497 s
route hold, shift / capture hold          -                   +0.032 / +0.032 ns,
                                                              no repair
diodes in the design                      4,252               4,325
========================================  ==================  ==================

The detailed route stood at 2 or 3 violations in the hub from its 17th
iteration to its 30th and ended with none after its 31st. Its antenna
round's route ended with none after 20 iterations and took another
3,021 s. Both routes of the repair stage ran on one
worker grid (19 gcells, no offset), since no grid of 7 gcells missed
every split pin end. The incremental steps of the antenna round's route
stood at 4 violations from the fourth step to the ninth, and the first
search and repair step cleared them.

5 Clock Tree on the Routed Wires
================================

The clock report on the final database, read with the flow's own
extraction (``9_final.spef``), gave the figures below at ss. Run 12's
column is its clock report on sign-off's extraction; both tree stage
estimates were 3.490 ns and 0.579 ns.

===================================  ===========  ===========  ===========
Figure at ss                         Limit        Run 12       Run 13
===================================  ===========  ===========  ===========
``core_clk`` insertion               3.5 ns       3.983 ns     3.591 ns
``core_clk`` earliest register       -            -            2.688 ns
``axi_clk`` insertion                3.5 ns       3.434 ns     3.356 ns
skew, ``core_clk`` and ``axi_clk``   0.6 ns       1.209 ns     0.903 ns
``scan_clk`` in ``shift``            3.5, 0.6 ns  3.983,       3.591,
                                                  1.209 ns     0.903 ns
tree pins over 0.45 ns               0            11           1
===================================  ===========  ===========  ===========

The one tree pin over the limit is ``clk_axi_delay_020314/A`` at
0.517 ns, on the ``axi_clk`` port net. The latest registers came 0.10 ns
later than the tree stage's estimate, and the earliest 0.22 ns earlier
(2.911 ns estimated), so that the skew grew by 0.32 ns where run 12's grew
by 0.63 ns.

The early branches are the ones behind long trunk segments. On the path to
``u_timebase.wake_reg_reg`` (the ``core_clk`` port register 0.398 ns from
the mean) the routed arrival at ``clk_tap_west/A`` is 1.010 ns against
1.148 ns estimated, with 0.226 ns of slew against 0.310 ns, and the
register comes 0.424 ns early, most of it in the root driver, the
first-level buffer and the group buffer that the faster edge feeds. The tree
stage estimates every clock wire on met4, while the trunks route on met4
and met5 at double width, and met5's resistance per um is about a ninth of
met4's. Each region's arrival therefore moves earlier by an amount that
grows with its trunk length. This comparison was made with the flow's
extraction of the detailed route (``8_0_route.spef``) against the tree
stage's estimate, on the register clock pins without indexed names alone
(180 pins).

6 Sign-off
==========

``make signoff`` was run as its steps: ``signoff-build`` (the views and
their read-backs), then ``signoff-run`` (``signoff run
signoff/serang_acq.toml -j 12``) beside ``test-views``,
``check-floorplan-scan``, ``check-derates``, ``check-scan``, ``xcheck``,
``test-floorplan-scan``, ``test-scan`` and ``test-shift-hold``, each of
which passed. The report scripts on sign-off's extraction
(``timing-report``, ``crossing-report``, ``clock-report``,
``trunk-report``) and their tests were not run in this session; the clock
and trunk reports of sections 5 and 7 read the flow's extraction instead.

The sign-off command's items on run 13's database:

=============  ===========  ===============================================================
Check          Result       Figure
=============  ===========  ===============================================================
slack          pass         func setup +0.292 ns at ss (``u_corr.high_square_q[7]_reg``),
                            hold +0.070 ns at ff; ``shift`` and ``capture`` removal
                            +0.012 ns at ff (``u_handoff.handoff_valid_reg``)
clocks         pass         register clock pins within 150 ps at tt, port registers within
                            their window
electrical     open         4 slew pins at 0.909 ns (0.9 ns) at ss; one SRAM output
                            (``u_capture.u_cap1.u_macro/dout1[0]``) at 35.72 fF (27.56 fF)
antenna        open         2 nets: ``clk_mid_93_clk`` on met3 (437.2 against 400),
                            ``net20210`` on met1 (578.9 against 400)
routing, lvs   pass         6 of 6 and 12 of 12
drc            pass         3 of 3, 3,055 s
record         fail         ``excepted_endpoints`` 136 against the 138 recorded
other items    pass         ir 0.721 mV, power 86.1 mW, bench 16 of 16, coverage 99.5% and
                            98.3%, mutants 28 of 30 and 19 of 20, gatesim 22 of 22
=============  ===========  ===============================================================

The verdict was SIGNOFF FAIL, 25 checks passed, failed slack, clocks and
record, open antenna and electrical. The slack and clocks failures were
each one item, which said that nothing failed under run 12's pending row
for that check any more. The two endpoints of the record check were not
traced; run 12 traced that count to two endpoints per antenna diode on the
reset nets, and run 13's diodes differ. The record was not renewed.

Both ``slack`` and ``clocks`` reported their pending rows of run 12 as
rows under which nothing fails, and those rows were removed after the
run. Run 12's
slack misses (hold -0.049 ns at ff, removal -0.050 ns) closed without a
repair on the routed wires: the route hold stage found +0.032 ns in both
scan modes on the flow's extraction and inserted nothing, and the repair
stage's ``func`` round took the extraction's +0.015 ns of hold to
+0.052 ns.

7 Trunk Report
==============

The trunk report on the final database with the flow's extraction
(``9_final.spef``) failed on single-width segments beside pins, where the
global route's guides held met4 and met5 alone: 34.6 um of met3 and
23.4 um of met2 on ``clk_root_hub``, 31.3 um of met3 on ``clk_root_axi``,
22.6 um of met3 on ``clk_branch_u_smp_clk_mux_1``, and runs of 0.5 to
3.5 um on ``clk_trunk_0``. Every trunk driver stays under 0.2 pF, the
highest being ``clk_trunk_0`` at 0.182 pF (run 12: 0.209 pF). No other net
has a met5 wire.

8 Open
======

- The routed tree: 3.591 ns and 0.903 ns at ss against 3.5 ns and 0.6 ns.
  The trunk's estimate on met4 at the tree stage is the traced cause of
  the early branches (section 5). The tree stage on the next commit builds
  to 3.277 ns and 0.447 ns on its estimate and has not been routed.
- The detailed route took 9,544 s, 6,465 s of it in its first route and
  3,021 s in the antenna round's route, against 3,212 s for run 12's
  without that round.
- The step-by-step routes spent their incremental steps at a standing
  count (4 violations for six steps of about three minutes), where the
  first search and repair step ended them.
- The antenna net on the tree (``clk_mid_93_clk``) comes from the tree
  being set aside at global route, where no diode pass sees it.
- The tree comparison of section 5 covers 180 register clock pins, those
  without indexed names.
