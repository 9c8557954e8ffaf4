======================================================
Run 14 New Tree and Balance on the Routed Wires
======================================================

1 Purpose
=========

Run 13's routed tree reached 3.591 ns of ``core_clk`` insertion and
0.903 ns of skew at ss on the flow's extraction, against 3.5 ns and
0.6 ns, and sign-off left two antenna nets, four slew pins at 0.909 ns
and one SRAM output over its load open. This run routes the tree that
the tree stage now builds to 3.277 ns and 0.447 ns on its estimate,
balances that tree again on the extraction of its detailed route, and
carries the fixes of each open item at its cause.

2 Cause
=======

On run 13's final database the tree stage's estimate and the flow's
extraction were compared pin by pin at ss. The wire delays of the tree
nets agreed within about 0.01 ns, and the gap lay in the cell delays,
which follow the wire loads: on the long tree nets the extracted load was
0.54 to 1.15 times the estimate (``clk_tap_west`` 0.096 pF against
0.176 pF), so that the registers arrived from 0.46 ns earlier to 0.09 ns
later than estimated. Estimates with other clock wire capacitances, from
1.2e-4 to 2.15e-4 pF/um and with met3 and met4 taken for the two
directions, moved all arrivals together and left a spread of 0.08 to
0.09 ns (one standard deviation) against the extraction. The tree is
therefore balanced again where its wires are known.

The routed tree's antenna net (``clk_mid_93_clk``) came from the tree
being set aside through every diode pass of global route. The four slew
pins read 0.909 ns at sign-off and passed on the flow's extraction, so no
round repaired them. The SRAM output ``u_capture.u_cap1.u_macro/dout1[0]``
drove a buffer 21 um away over a route that ran 120 um along the SRAM's
edge and back (30.5 fF of wire), which no resizing mends.

3 Changes Since Run 13
======================

- Clock tree (merge 578f56c): the tree of the clock document's section
  2.1 and 2.2, first routed here.
- Global route (d3d8734): at the end of the stage the tree is routed again
  alone on met3 and met4 and gets a diode pass of its own.
- Repair stage (d3d8734, 40d3ae5): the early branches of the tree are
  lifted on the extraction (clock document, section 2.3); a pin within 5%
  of its slew or capacitance limit calls for the repair round, which
  repairs to that margin with the trunk cells kept from resizing; a macro
  output over its capacitance limit is routed again; up to two antenna
  rounds; the step-by-step route ends its incremental steps after two
  steps without a new lowest count.
- Route hold stage: the bookkeeping of changed cells and nets and the
  renaming of the detailed route's guides are shared with the repair
  stage in ``flow/eco_route.tcl``.
- After this run, not used by it (sections 4, 5 and 7): an empty
  incremental route that allows congestion after each antenna repair
  (fa43af5), lift nets named with the tree's suffix (24369d1), the
  ``sample_clk`` domain in the routed balance (7b9edcc), a buffer beside
  the ``axi_clk`` port and an electrical margin of 12% (07c6c9a).

The run used ``make shift_hold THREADS=12`` and then ``make final
THREADS=12`` on commit 40d3ae5 for the global route and every later
stage; the tree stage and the scan hold stage ran on 578f56c with the
same inputs. The first start of the global route (d3d8734 before its
last change) put the tree's diode pass right after the tree's first
route and stopped at the first repair with EST-0104; the pass moved to the
end of the stage and the stage ran again. Stages before the tree are run
13's, since none of their inputs changed in content.

4 Stages
========

The stage figures are given below against run 13.

========================================  ==================  ==================
Figure                                    Run 13              Run 14
========================================  ==================  ==================
tree stage, setup / hold after repair     +0.120 / +0.041 ns  +0.039 / +0.039 ns
tree stage time                           344 s               334 s
scan hold stage time                      243 s               191 s
global route: tree nets routed alone      2,040               2,010
global route: diodes placed               4,106               3,978, and 30 on
                                                              the tree
global route: end setup / hold            -0.024 / +0.101 ns  -0.056 / +0.100 ns
global route time                         1,285 s             1,254 s
detailed route: first route               0 after 31          3 after 40
                                          iterations          iterations
detailed route: antenna round             95 nets, 212        94 nets, 215
                                          diodes              diodes
detailed route stage time                 9,544 s             11,515 s
extraction of the route: setup / hold     +0.400 / +0.015 ns  +0.333 / +0.025 ns
extraction: slew / capacitance pins       2 / 1               2 / 0
repair round: cells, nets routed          5, 12               140 (128 lifts,
                                                              12 hold buffers), 224
repair round's route                      0 in 2 steps        0 in 10 steps
antenna rounds of the repair stage        9 to 2 nets         8 nets, route
                                                              stopped (DRT-0352)
repair stage time                         3,497 s             2,779 s
route hold: shift / capture hold          +0.032 / +0.032 ns  +0.002 / +0.045 ns
========================================  ==================  ==================

The detailed route ended its 40 iterations with three met1 shorts in the
hub (nets ``net15622`` and ``net15963`` at (1,486.9, 978.3) um, and
``_000486_`` and ``_000487_`` at (1,505.3, 972.5) um), and its antenna
round's route ended with the same three. The repair round's step-by-step
route cleared them with the round's own nets:

    route after the repair: step 0, incremental, size 34, offset 0: 300 violations   1626 s
    route after the repair: violations by step: 300 102 80 95 67 88 78 1 1 0
    route ended with 0 violations, kept as 8_1_repair.odb

Its incremental steps stood between 67 and 102 violations from the
second step on, the rule of section 3 moved to search and repair after
the seventh, and three search and repair steps ended at none. The first
step took 27 minutes: only a worker size of 34 gcells missed every split
pin end, against 19 in run 13.

The repair stage's first antenna round found 8 nets over the rule and
placed 18 diodes, and its route stopped at once:

    [ERROR DRT-0352] Input route guides are congested.
    route ended with -1 violations, more than the 0 it started from (-1: a step stopped)
    the stage keeps 8_1_repair.odb, the last database whose route added no violation

The antenna repair routes the diodes' nets again without allowing
congestion, which marks their guides congested where the repair round's
incremental route had left overflow, and the detailed router then takes
no guide at all. The stage kept the repair round's database, with its 8
antenna nets (the closing note of the stage, "0 antenna nets", counted
the design in the session, which was not the one kept). Commit fa43af5
adds an empty incremental route that allows congestion after each antenna
repair, as the global route stage does after its diode passes; it has not
been run.

5 Clock Tree on the Routed Wires
================================

The clock report on the final database, read with the flow's own
extraction (``9_final.spef``), gave the figures below at ss. Both trees
were balanced again on the extraction of the detailed route, where they
reached from 2.529 to 3.325 ns; the repair stage lifted 128 branches in
three rounds (99, 28 and 1), which took them to 2.926 to 3.325 ns on the
timer with the set loads.

===================================  ===========  ===========  ===========
Figure at ss                         Limit        Run 13       Run 14
===================================  ===========  ===========  ===========
``core_clk`` insertion               3.5 ns       3.591 ns     3.421 ns
``core_clk`` earliest register       -            2.688 ns     2.897 ns
``axi_clk`` insertion                3.5 ns       3.356 ns     3.162 ns
skew, ``core_clk`` and ``axi_clk``   0.6 ns       0.903 ns     0.524 ns
``core_clk`` port registers          0.25 ns      0.398 ns     0.171 ns
``scan_clk`` in ``shift``            3.5, 0.6 ns  3.591,       3.421,
and ``capture``                                   0.903 ns     0.647 ns
tree pins over 0.45 ns               0            1            1
===================================  ===========  ===========  ===========

At tt and ff every figure passes (``func`` skew 0.301 ns at tt and
0.213 ns at ff, ``shift`` 0.371 ns and 0.262 ns). The pin over the slew
limit is ``clk_axi_delay_020314/A`` at 0.501 ns, the first delay cell of
``axi_clk``, which the port drives over 837 um of wire (0.517 ns in run
13). In ``shift`` and ``capture`` the ``sample_clk`` domain, which
``scan_clk`` reaches through its multiplexer's shift input and which the
balance left out, holds the earliest registers. The same report on the
repair stage's kept database and its extraction gave 3.421 ns and
0.528 ns in ``func``; there the 128 lift nets had no parasitics, since
the extraction's session had renamed them with the tree's suffix. The
final stage renames them too, so the figures above include them.

The trunk report on the same extraction lists every trunk driver under
0.2 pF (``clk_root_nw_arm`` at 0.184 pF, ``clk_trunk_0`` at 0.183 pF) and
single-width runs on two nets where run 13 had four:

    clk_root_hub_clk           met1         35.1    0.140    0.140  (1415.1 781.1) (1450.2 781.2)
    clk_branch_u_smp_clk_mux_1_clk met3     22.6    0.300    0.300  (975.5 1039.2) (998.1 1039.5)

The ``clk_root_hub`` run lies where its global-route guide held met5 at
y = 765.9 to 772.8 um, as in run 13; the detailed router took met4 up to
781 um and met1 across instead. No net other than a trunk has a met5 wire.

6 Sign-off
==========

``signoff run signoff/serang_acq.toml -j 12`` on run 14's final database
(working tree of commit 7b9edcc, whose changes after 40d3ae5 the run did
not use) ended:

    SIGNOFF OPEN serang_acq (not signed off): 27 passed; open: antenna, electrical, record; not applicable: frozen, rebuilt, levels, faults

===========  ===========  ==========================================================
Check        Run 13       Run 14
===========  ===========  ==========================================================
slack        fail (1)     pass, 72 of 72: func setup +0.200 ns at ss, worst hold or
                          removal of every mode +0.024 ns
clocks       fail (1)     pass
electrical   open         open: 6 slew pins at 0.9098 ns at ss (``_062081_/Y``,
                          ``a22oi_1``), read at 0.855 ns on the flow's extraction; no
                          capacitance pin (the SRAM output routed again)
antenna      open         open: 8 nets, worst ``net17126`` on met4 at
                          ``u_trellis.u_surv.u_macro/din0[18]`` (5,103.9 against
                          400), two tree nets at lift inputs; no net of run 13's two
record       fail         open: ``excepted_endpoints`` 166 against the recorded 138
drc, lvs     pass         pass
routing      pass         pass
power, ir    86.1 mW,     87.1 mW, pass
             0.72 mV
bench        pass         pass, the figures of run 13
coverage     pass         pass, 99.5% of lines and 98.3% of branches
mutants      pass         pass, 28 of 30 and 19 of 20
gatesim      pass         pass
===========  ===========  ==========================================================

(1) Run 12's pending rows covered no failing item.

The record's figure was traced with ``make reset-cone``
(``scripts/reset_cone.tcl``) on the final databases of runs 13 and 14.
The bound and hold false path on the reset ports end at every leaf of
each port's cone in ``func``, and an antenna diode's input is such a
leaf, each counting twice, over a base of 53 leaves (run 11's trace):

==============================  ========  ========
Leaves of the reset cones       Run 13    Run 14
==============================  ========  ========
``rst_n``: registers            6         6
``rst_n``: diode inputs         15        30
``rst_n``: gate held by test    1         1
other reset ports, each     1         1
2 x (53 + diodes)               136       166
sign-off's excepted endpoints   136       166
==============================  ========  ========

Run 14's diode passes put 15 diodes more on the ``rst_n`` nets, and the
constraints and exceptions did not change. The record's figures of that
check were renewed afterwards with ``signoff run --record --only
exceptions -j 4`` (839 s), which wrote 166 to ``runs/signoff.csv``; every
other figure of the record was within its bound.

The steps of ``make signoff`` were run one by one on the same database
from a work tree at 7b9edcc with ``VIEWS_ONLY=1``, since the tree stage's
script on the current commit would have started the build again from that
stage:

=========================  ======  ======================================================
Step                       Result  Note
=========================  ======  ======================================================
signoff-build (views)      pass    642 s
test-views                 pass
check-floorplan-scan       pass
check-derates              pass
check-scan                 pass
xcheck                     pass
test-floorplan-scan        pass
test-scan                  pass
test-shift-hold            fail    the bad input passed: its one delay cell made a buf_16
                                   left func hold at +0.014 ns; fixed in 7ef0c71
timing-report              pass    func ff hold -0.014 ns, shift and capture ff -0.022 ns
crossing-report            pass    axi_clk may lag clk by 0.197 ns and lead by 0.068 ns
clock-report               fail    sign-off's extraction, below
trunk-report               fail    sign-off's extraction, below
test-timing                pass
test-crossing              pass
test-clocks                pass
test-clocks-capture        pass
test-trunk                 pass
=========================  ======  ======================================================

The timing report times the block with the project's own derates and
finds func hold at ff -0.014 ns on ``soft_ready`` to ``u_soft_port.done_reg``
and -0.022 ns in ``shift`` and ``capture``, where sign-off's slack check
passes every hold and removal item. The capturing register's clock passes
two lift buffers (``clk_route_lift_101``, ``clk_route_lift_20``) and arrives
0.30 ns after the port registers' mean, from which the port's input delay
counts. This is not traced further and is listed in section 7.

On sign-off's extraction the clock report gives ``core_clk`` 3.546 ns of
insertion at ss (3.421 ns on the flow's extraction), 0.528 ns of skew with
``axi_clk``, port registers within 0.195 ns, ``clk_axi_delay_020314/A`` at
0.524 ns of slew, and in ``shift`` and ``capture`` ``scan_clk`` at
3.546 ns and 0.650 ns with one port register 0.256 ns from the mean. The
trunk report finds ``clk_trunk_0`` at 0.210 pF and ``clk_root_nw_arm`` at
0.209 pF there (0.183 pF and 0.184 pF on the flow's extraction), besides the
single-width runs of section 5.

7 Open and Unchecked
====================

- Antennas: the repair stage's antenna round stopped with DRT-0352 after
  the repair round's route of 224 nets, so 8 nets stay over the rule. The
  empty incremental route after each antenna repair (fa43af5) has not
  been run.
- Slew: sign-off reads 6.5% more slew than the stage's extraction at the
  worst pin; the margin is 12% since 07c6c9a, not run.
- Clock tree on sign-off's extraction: ``core_clk`` insertion 3.546 ns
  against 3.5 ns, about 3.7% above the flow's extraction; the balance
  reads the flow's extraction, which puts every arrival about 0.12 ns
  early at the latest register. ``scan_clk`` skew 0.650 ns in ``shift``
  and ``capture`` (the ``sample_clk`` domain, taken into the balance in
  7b9edcc, not run) and the ``axi_clk`` port net's slew (a buffer beside
  the port in 07c6c9a, not routed).
- Trunk: two drivers at 0.209 and 0.210 pF on sign-off's extraction, and
  single-width runs on ``clk_root_hub`` (35.1 um of met1) and
  ``clk_branch_u_smp_clk_mux_1`` (22.6 um of met3), where the detailed
  router left the trunk's met5 guide.
- The project's timing report finds hold at ff at -0.014 ns in ``func``
  and -0.022 ns in ``shift`` and ``capture`` on the ``soft_ready`` input
  path, where sign-off passes; not traced. A lift on a port register's
  branch moves it from the port's budget.
- The repair stage's first step on a worker grid of 34 gcells took 27
  minutes of its route and 10.6 minutes of the route hold stage's.
- Run 14 did not run ``make signoff`` as one command; its steps ran one
  by one as listed in section 6.
