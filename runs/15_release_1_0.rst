======================================================
Run 15 Release 1.0
======================================================

1 Purpose
=========

Release 1.0 of ``serang_acq``: ``make signoff`` from a clean checkout on
the release commit, then ``signoff run signoff/serang_acq.toml
--release``. The run is also the first full run of the fixes made after
run 14 (section 3), so it doubles as the closure run that follows run 14.

2 How the Run Was Made
======================

- Release commit ce76217. A clean clone of main at that commit, with an
  empty ``build/`` of its own, ran ``make signoff THREADS=12`` from 02:30 to
  06:35 on 2026-12-28 (15 cores, 48 GB), and ended ``make signoff: FAIL in
  signoff-run trunk-report``. Its stages are timed below.
- ``signoff run signoff/serang_acq.toml --release -j 6 --out
  build/signoff/release`` ran on the same database after ``make
  signoff``'s own sign-off step (section 8).
- A first start of the same run on 2026-12-27 (commit a185871, whose
  changes up to ce76217 touch only the repair stage and documents) was
  stopped by a machine replacement during the detailed route, and its
  build was lost. Every figure here is from the run of 2026-12-28. Where
  both starts reached a stage, their figures agree: the tree stage's
  latest register (3.242 ns), the global route's end timing (-0.113 /
  +0.100 ns) and diodes (4,112), and the detailed route's counts through
  the antenna round's third iteration.
- The clone lay outside the project's parent folder, so sign-off's
  ``lock`` check had no locked copy to compare and reported N/A. ``signoff
  lock`` in the project's own checkout passed (0 of 1 locked files missing
  or changed), and ``signoff/`` is the same at ce76217 and at the commit
  that records this run.

3 Changes Since Run 14
======================

Each was run here for the first time.

- ``fa43af5``: an empty incremental global route that allows congestion
  after each antenna repair of the repair stage (run 14's first antenna
  round stopped with DRT-0352).
- ``24369d1``: lift nets named with the tree's ``_clk`` suffix.
- ``7b9edcc``: the routed balance takes the ``sample_clk`` domain at its
  shift arrival.
- ``07c6c9a``: a ``clkbuf_16`` beside the ``axi_clk`` port, and an
  electrical margin of 12% in the repair stage.
- ``7ef0c71``: the scan hold test case.
- ``a185871``: the detailed route's two routes end after 24 iterations.
- ``ce76217``: the repair round's changed tree nets keep the global route
  stage's guides.

4 Stages
========

=============================================  ====================  ====================
Figure                                         Run 14                Run 15
=============================================  ====================  ====================
synthesis, floorplan, grid, global place,      run 13's              139, 7, 8, 269,
place, scan (s)                                                      41, 73
tree stage: latest register after balance      3.277 ns (1)          3.242 ns
tree stage: setup / hold after repair          +0.039 / +0.039 ns    +0.039 / +0.039 ns
tree stage time                                334 s                 170 s
scan hold stage time                           191 s                 108 s
global route: tree nets routed alone           2,010                 2,006
global route: diodes placed                    3,978, and 30 on the  4,112, and 30 on the
                                               tree                  tree
global route: end setup / hold                 -0.056 / +0.100 ns    -0.113 / +0.100 ns
global route time                              1,254 s               970 s
detailed route: first route                    3 after 40            0 after 19
                                               iterations            iterations
detailed route: antenna round                  94 nets, 215 diodes   103 nets, 285 diodes,
                                                                     0 after 17
                                                                     iterations
detailed route stage time                      11,515 s              6,246 s
repair stage: tree on the extraction (ss)      2.529 to 3.325 ns     2.535 to 3.290 ns
repair stage: lifts in three rounds            128                   131
repair round: cells, nets routed               140, 224              138, 306
repair round's route                           0 in 10 steps         0 in 10 steps
antenna rounds of the repair stage             8 nets, route         19, then 2, then 1
                                               stopped (DRT-0352)    net; both routes 0
repair stage time                              2,779 s               2,389 s
route hold: shift / capture hold               +0.002 / +0.045 ns    +0.045 / +0.045 ns,
                                                                     no repair
final stage: setup / hold                      -                     +0.363 / +0.021 ns
=============================================  ====================  ====================

(1) Run 14's figure on its tree stage's estimate, from its record.

The stage times are not comparable between the two runs: run 15 ran on a
replacement machine that took 139 s for synthesis where the former took
229 s. The repair and route hold figures are on the flow's extraction of
that time (the platform's nominal rules, one SPEF for both corners).

The repair stage's route after its repair round went by steps as below,
and the antenna round that fa43af5 unblocked routed its 19 nets:

    route after the repair: violations by step: 1074 463 280 313 266 315 351 55 3 0
    route after antenna repair 1: violations by step: 555 235 179 116 110 101 90 121 104 75 10 0
    route after antenna repair 2: violations by step: 34 0
    after routing: 1 antenna nets, 4481 diodes, 0 other nets on met5

5 Clock Tree and Trunk on Sign-off's Extraction
===============================================

``make signoff``'s clock report, read with sign-off's own extraction at
each corner, passed in ``func``, ``shift`` and ``capture``:

===================================  ===========  ===========  ===========
Figure at ss                         Limit        Run 14       Run 15
===================================  ===========  ===========  ===========
``core_clk`` insertion               3.5 ns       3.546 ns     3.411 ns
``axi_clk`` insertion                3.5 ns       -            3.118 ns
skew, ``core_clk`` and ``axi_clk``   0.6 ns       0.528 ns     0.560 ns
``core_clk`` port registers          0.25 ns      0.195 ns     0.203 ns
``axi_clk`` port registers           0.25 ns      -            0.173 ns
``scan_clk`` in ``shift`` and        3.5 ns,      3.546,       3.411,
``capture``: insertion, skew         0.6 ns       0.650 ns     0.489 ns
``scan_clk`` port registers          0.25 ns      0.256 ns     0.249 ns
worst tree pin slew                  0.45 ns      0.524 ns     0.431 ns
===================================  ===========  ===========  ===========

At tt the ``func`` skew is 0.317 ns and at ff 0.240 ns. The ``scan_clk``
port register ``u_axi.s_axi_bresp[1]_reg`` passes by 1 ps.

The trunk report on the same extraction failed, on two classes:

- Driver load: ``clk_trunk_0`` 0.2087 pF and ``clk_root_nw_arm`` 0.2133 pF
  against 0.2 pF; ``clk_root_equalizer`` 0.1997 pF, ``clk_root_axi``
  0.1920 pF and ``clk_root_u_smp_clk_mux`` 0.1907 pF pass with little
  room. The cause and its fix are in section 9.2.
- Single width: the runs of run 14, on the same places: 35.3 um of met3 on
  ``clk_root_hub`` at y = 785 um between the net's met4 legs at x = 1,415
  and 1,450 um, and 22.6 um of met3 on ``clk_branch_u_smp_clk_mux_1`` from
  its driver's output to the foot of its met5 run. Not traced further.

No net other than a trunk has a met5 wire. The report's excerpt is in
``runs/15_reports.rst``.

6 Timing
========

The project's timing report, with the specification's derates on
sign-off's extraction, passed in every mode and corner (worst setup and
hold per clock in ``runs/15_reports.rst``):

========  ============  ============  ============
Mode      Corner        Setup WNS ns  Hold WNS ns
========  ============  ============  ============
func      ss            +0.119        +0.219
func      tt            +3.551        +0.105
func      ff            +4.262        +0.036
shift     ss, tt, ff    +18.993       +0.036 (ff)
capture   ss, tt, ff    +18.993       +0.036 (ff)
========  ============  ============  ============

The ``soft_ready`` hold path that read -0.014 ns in run 14 no longer
leads. The crossing report gives the alignment budget at the ports:
``axi_clk`` may lag ``clk`` by up to 0.146 ns and lead it by up to
0.136 ns (ff limits both).

7 Sign-off
==========

``make signoff``'s sign-off step (``signoff run signoff/serang_acq.toml
-j 12``) ended:

    SIGNOFF FAIL serang_acq (not signed off): 26 passed; failed: record; open: antenna, electrical; not applicable: lock, frozen, rebuilt, levels, faults

===========  ==========================================================
Check        Run 15
===========  ==========================================================
slack        pass, 72 of 72; func setup +0.119 ns at ss, worst hold or
             removal +0.012 ns (sign-off's figure)
clocks       pass
electrical   open: 14 pins over 0.9 ns of slew at ss in every mode,
             worst ``_098909_/C1`` at 2.599 ns; ``_098908_/Y``
             (``nand4_2``) at 157.9 fF against 86.99 fF; at tt 2 pins
             (1.052 ns); ff passes
antenna      open: 1 net, ``net18449`` on met3 at
             ``u_seq.u_nbr.u_macro/csb1`` (ratio 10,020.4, at most
             8,172.8 with its diode)
record       fail: ``excepted_endpoints`` 136 against the recorded 166
drc, lvs     pass
routing      pass
power, ir    87.05 mW, pass
bench        pass, 13,845 search cycles, 16 cycles of handoff
coverage     pass
mutants      pass
gatesim      pass
equiv        pass
===========  ==========================================================

Electrical. The pins over the limit lie on three nets, each far longer
on the final database than on the detailed route that the repair stage
started from. On the flow's extraction:

===================  ======  =====================  ========================
Net                  Pins    ``8_0_route`` (pF)     ``8_detail_route`` (pF)
===================  ======  =====================  ========================
``_035053_``         2       0.024                  0.143
``reg_status[49]``   5       0.054                  0.178
``net21420``         3       (new in the repair)    0.062
===================  ======  =====================  ========================

``_035053_`` joins ``_098908_/Y`` and ``_098909_/C1``, 77 um apart in the
hub (x = 1,456 to 1,533 um, y = 933 um), and came out of the repair
stage's routes with about six times its wire. The stage's checkpoints,
extracted afterwards with the kit's maximum rules, put the growth in the
repair round's route: 0.156, 0.194 and 0.067 pF on the three nets after
that route (``8_1_repair``), the same after the first antenna round.
The three nets are on cells that the round resized or moved
(``_098908_`` from ``nand4_1`` to ``nand4_2`` and one row down,
``u_seq.u_freq.g_group[1].bits[21]_reg`` to ``sdfrtp_2``) or added
(``wire21420``), so the round routed them again on its incremental global
route's guides in the hub's congestion, as it had routed run 14's tree
net ``clk_hub_group_16_clk`` before ce76217 kept the tree nets on their
former guides; signal nets still take the incremental route's guides.
Whether the guides or the detailed route made the detours was not
traced. The repair stage judges slew
and capacitance on the extraction before its rounds only, and no later
stage repairs a net that a route lengthened.

Record. ``make reset-cone`` on the final database counts 15 diode inputs
on the ``rst_n`` nets (run 14: 30), and 2 x (53 + 15) = 136, the figure
that sign-off found. The constraints and exceptions did not change. The
record's figure was renewed afterwards with ``signoff run --record
--only exceptions -j 3`` on this run's database (551 s for the check),
which wrote 136 to ``runs/signoff.csv``.

The other steps of ``make signoff``:

=========================  ======  ======================================================
Step                       Result  Note
=========================  ======  ======================================================
signoff-build (views)      pass
test-views                 pass
signoff-run                fail    above
timing-report              pass    section 6
crossing-report            pass    section 6
clock-report               pass    section 5
trunk-report               fail    section 5
check-floorplan-scan       pass
check-derates              pass
check-scan                 pass
xcheck                     pass
test-timing                pass
test-crossing              pass
test-clocks                pass
test-clocks-capture        pass
test-trunk                 pass    the bad input fails; run 15's trunk fails the same way
                                   without it, so the case shows nothing on this database
test-floorplan-scan        pass
test-scan                  pass
test-shift-hold            pass
=========================  ======  ======================================================

8 Release Run
=============

``signoff run signoff/serang_acq.toml --release -j 6 --out
build/signoff/release`` on run 15's database (34 min 52 s) ended:

    SIGNOFF FAIL serang_acq (not signed off): 26 passed; failed: antenna, electrical, record; not applicable: lock, frozen, rebuilt, levels, faults

Under the release bars the two pending items fail instead of standing
open, with the figures of section 7; every other check gives the result
of section 7. The record was renewed after both runs, so both compared
against run 14's 166. Release 1.0 is therefore not signed off, and goes
on from this database with its misses listed (README, integration
datasheet section 9).

9 Trials on This Run's Databases
================================

9.1 Extraction with the Kit's Rules
-----------------------------------

The flow extracted with the platform's one nominal rule set for both
corners, and sign-off with the kit's maximum rules at ss, minimum at ff
and the kit's via resistances. Commit eda6a9f extracts each flow corner
as sign-off does (``flow/extract.tcl``). On this run's detailed route
(``8_0_route``) the repair stage's plan read, at ss:

=======================================  ==============  ==============
Figure                                   Nominal rules   Maximum rules
=======================================  ==============  ==============
tree, register and macro clock pins      2.535 to        2.677 to
                                         3.290 ns        3.405 ns
setup WNS                                +0.343 ns       +0.195 ns
func hold WNS (ff, minimum rules)        +0.048 ns       +0.061 ns
slew pins over the limit                 4               6
lifts after three rounds                 131             127
=======================================  ==============  ==============

The stage's plan on the maximum rules put the latest register at
3.405 ns, within 0.006 ns of sign-off's 3.411 ns on the final database,
where the nominal rules put it 0.12 ns early. The trunk loads on the
maximum rules (``clk_trunk_0`` 0.207 pF, ``clk_root_nw_arm`` 0.211 pF,
``clk_root_equalizer`` 0.201 pF, pins included) are within 0.003 pF of
sign-off's. The whole repair stage then ran on these extractions (3
threads, in a build of its own, 8,304 s), with run 15's scripts
otherwise. Its figures, on its own extraction of its database at each
corner with the kit's rules:

=============================================  ==============  ==============
Figure                                         Run 15          Trial
=============================================  ==============  ==============
repair round: cells, nets routed               138, 306        161, 394
repair round's route                           0 in 10 steps   0 in 13 steps
antenna rounds                                 19, 2, 1 net    17, 3, 1 net
setup / hold at the stage's end                +0.368 /        +0.102 /
                                               +0.046 ns (1)   +0.047 ns
``core_clk`` insertion, ss                     3.411 ns (2)    3.414 ns
skew, ``core_clk`` and ``axi_clk``, ss         0.560 ns (2)    0.434 ns
``scan_clk`` skew in ``shift``, ss             0.489 ns (2)    0.409 ns
pins over 0.9 ns of slew, ss                   14 (2)          27
``clk_trunk_0``, ``clk_root_nw_arm``           0.209,          0.208,
                                               0.213 pF (2)    0.214 pF
=============================================  ==============  ==============

(1) On the platform's nominal extraction. (2) On sign-off's extraction of
the final database.

The balance on the maximum rules brought the skew down by 0.13 ns at the
same insertion. The slew pins lie on the new wire-buffer nets of section
9.3 and on the two nets of section 7. The session stopped with a Tcl
error after its last report, once its databases and extractions had been
written: its script had been edited on disk during the trial (section
9.3's change), and the session, which reads its script as it runs, met
the changed text at its end.

9.2 Trunk Plan and Root
-----------------------

The tree stage placed trunk segments of up to 800 um, from run 08's
estimate of 0.2 fF/um with pins. On sign-off's extraction of this run a
trunk net carried 0.17 to 0.25 fF of wire per um of its route, up to
0.232 fF per um of its pins' half perimeter, and 8.9 fF for each
``clkbuf_16`` input with its diode; the seven root drivers alone put
0.062 pF on ``clk_trunk_0``. Commit 0bccf95 plans each trunk net at those
figures: a segment to one receiver of at most 813 um, a first-level buffer
at most 592 um from its root driver, the planned loads written to
``reports/6_cts_trunk.txt``, and a stop on a planned load over 0.2 pF; and
it moves the root to (1,500, 790) um, where ``clk_trunk_0`` plans at
0.192 pF. Three trials, each with 3 threads in a build of its own:

=====================================  ============  ============  ============
Figure                                 Run 15        Plan, old     Plan, new
                                                     root          root
=====================================  ============  ============  ============
input                                  -             run 15's      run 15's
                                                     scan          floorplan
                                                     database      inputs
stages run                             -             tree          floorplan to
                                                                   global route
latest register after the balance      3.242 ns      3.227 ns      3.183 ns
``clk_trunk_0`` planned                -             0.225 pF,     0.192 pF
                                                     stop
largest other planned trunk load       -             0.195 pF      0.199 pF
tree stage setup / hold                +0.039 /      -             +0.084 /
                                       +0.039 ns                   +0.043 ns
global route end setup / hold          -0.113 /      -             -0.012 /
                                       +0.100 ns                   +0.100 ns
global route overflow                  0             -             0
=====================================  ============  ============  ============

A tree-stage trial with the new plan and the root moved on run 15's scan
database (the keep-out left in place) gave 3.171 ns and planned every
trunk net at or under 0.198 pF. On the scan hold stage's estimate the
clock report gave ``core_clk`` 3.247 ns of insertion and 0.430 ns of skew
with ``axi_clk`` against 3.271 and 0.426 ns in run 15. None of these
trials was routed in detail.

9.3 Former Guides for the Changed Signal Nets
---------------------------------------------

Since ce76217 the repair round's changed tree nets keep the global route
stage's guides. The change after this run keeps every changed net that is
not a lift's trunk net so, signal nets as tree nets. A trial of the repair
stage with it and with the extraction of section 9.1 ran on this run's
detailed route (6 threads, in a build of its own); the figures below are
on the extraction of its repair round's route (``8_1_repair``) with the
kit's maximum rules at ss, against the same extraction of this run's own
``8_1_repair``:

=========================================  ==============  ==============
Figure                                     Run 15          Trial
=========================================  ==============  ==============
changed nets on their former guides        59 (tree only)  233, 161 new
repair round's route                       0 in 10 steps   0 in 11 steps
``_035053_``                               0.156 pF        0.025 pF
``reg_status[49]``                         0.194 pF        0.054 pF
pins over 0.9 ns of slew, ss               16              18
pins over their capacitance limit, ss      1               3
=========================================  ==============  ==============

The two nets that the round had lengthened kept their length. Every pin
over the limit in the trial lies on the six nets of the round's new wire
buffers (``wire21420`` to ``wire21425``, each a ``clkbuf_1``), which are
new nets and take the incremental route's guides; in this run one such net
(``net21420``) was among the three. The trial's repair, on the maximum
rules, placed 161 cells against run 15's 138. Open: the new nets' routes
in the hub and the weak wire buffers that drive them.

10 Open and Unchecked
=====================

- Electrical (section 7): three nets lengthened by the repair round's
  route, with no repair after it. The changed signal nets now keep their
  former guides (section 9.3); the round's new wire-buffer nets still
  detour in the hub. Leads: a slew and capacitance check on the repair
  stage's last extraction, and the ECO stage (``flow/eco.tcl``, run 12's
  trial, not in the Makefile) on the nets it finds.
- Antenna: one SRAM input (``u_seq.u_nbr.u_macro/csb1``) on met3.
- Trunk: two drivers over 0.2 pF (fix in 0bccf95, judged at global route
  only) and the single-width runs of section 5 (no fix).
- Record: renewed on this run's traced figure; the next run's diode
  passes will move it again.
- The figures of sections 4 and 5 before sign-off come from the platform's
  nominal extraction, which read the tree 0.12 ns early (section 9.1).
- A flow script edited on disk while a session runs it can stop that
  session (section 9.1); a run's scripts stay untouched until it ends.
