Run 16: post-release commits with the ECO stage
================================================

What was run
------------

``make signoff THREADS=12`` on a clean checkout of commit f65b3f2 under
the project's parent folder (so that sign-off's lock check compares), with
an empty build. Before its ECO stage started, the checkout took commits
e1fe6da and 20986c9, which change ``flow/eco.tcl`` and the flow document
alone; every earlier stage ran from f65b3f2's inputs, which those commits
do not change. Started 07:52, sign-off step ended before 13:45.

Stage times (12 threads): detailed route 3,192 s and its route around the
diodes 1,876 s, repair stage 4,759 s, route hold 106 s, ECO 1,758 s, final
128 s.

The first step (``signoff-build``) failed on the view check of the ss SPEF
(three loaded nets without parasitics, the open nets below). make deleted
the route's extraction stamps as intermediate files at its end, so each
later step extracted the route again and, the SPEFs' dates being new, ran
the repair stage again (5,388 s in the ``test-views`` step). The run was
stopped by its process id during the third repair stage, after
``signoff-run``; the steps after it (timing, crossing, clock and trunk
reports, the bad-input steps) did not run. The Makefile keeps those stamps
since this run.

Figures
-------

Clock tree stage: latest register 3.183 ns on the stage's estimate; trunk
plan (``6_cts_trunk.txt``) at most 0.199 pF (clk_root_u_smp_clk_mux),
clk_trunk_0 0.192 pF. Global route: setup -0.012 ns at ss, hold +0.100 ns
at ff, no overflow. Detailed route: 0 violations, antenna round 110 nets
and 242 diodes, 5 antenna nets after its route around them.

Repair stage, on the route's extraction: func hold +0.046 ns, 10 slew
pins; its round (106 lifts, 139 new cells, 348 nets, 208 on their former
guides) routed to 0 violations in 10 steps; antenna check 9 nets.

ECO stage (``reports/8_eco_steps.txt``)::

    input: 18 pins over 0.9 ns and 2 drivers over their capacitance limit at ss
    resized: 5, left: 1
    buffered nets: 0, 0 nets changed
    ECO route: violations by step: 11 3 1 1 1 0
    ECO antenna check 1: 0 nets
    output: 0 pins over 0.9 ns, 2 over 0.81 ns, 0 drivers over their capacitance limit at ss
    slack: setup -0.0034 to -0.0034 ns, hold 0.0463 to 0.0463 ns

Sign-off (``signoff run``, step ``signoff-run``)::

    SIGNOFF FAIL serang_acq (not signed off): 23 passed; failed: routing, antenna, lvs, parasitics, slack, electrical, record; not applicable: frozen, rebuilt, levels, faults
    FAIL  antenna      fail pending/*: nothing fails under the pending row serang_acq:antenna: remove the row
    FAIL  electrical   fail pending/*: nothing fails under the pending row serang_acq:electrical: remove the row
    FAIL  parasitics   3 of 84550 loaded nets have no or partial parasitics (unrouted or open?): net21308, net21309, net21310
    FAIL  slack        setup/func/ss_100C_1v60: -0.003392 ns, u_corr.ref_last[8]_reg/Q to u_corr.cross_q[10]_reg/D; 1 of 15394 endpoints
    FAIL  routing      opens: 3 of 84808 signal nets open: net21309 (ANTENNA_585/DIODE on li1 at 1318.360 1078.480 um does not reach place14767/A), net21308 (ANTENNA_583/DIODE ...)
    FAIL  lvs          opens: net21309 in 3 pieces, net21308 in 11 pieces, net21310 in 3 pieces
    FAIL  record       excepted_endpoints: 182, recorded as 136
    PASS  lock, design, size, structure, equiv, bench, crossings, placement, coverage, corners, gatesim, grid, power, macros, mutants, constrained, clocks, exceptions, sdc, rtl, ir, drc, goals

So the electrical and antenna items of run 15 pass in run 16, and their
pending rows are removed. The lock check passed (the checkout sat under the
project's parent folder). func hold is +0.046 ns.

Not judged
----------

- The three open nets: each joins a repair-stage wire buffer's input
  (place14763/A, place14767/A) and an antenna diode that the repair stage's
  antenna rounds placed; the router's own count was 0. Not traced.
- The setup miss of 3.4 ps: the ECO stage read the same figure and changed
  nothing on that path. Not repaired.
- The record: 182 excepted endpoints against 136; the reset-cone trace was
  not run, and the record was not renewed.
- The trunk report on the final database did not run. On the route
  (``8_0_route``, read by hand with ``scripts/trunk_report.tcl``) trunk
  drivers whose output pin stands on or beside a met4 supply strap left it
  on lower layers: clk_root_west (pin at x 1475.27 um, strap 1474.88 to
  1476.48 um) with 21.2 um of met3, 11.2 um of met2 and 17.4 um of met1;
  clk_branch_u_smp_clk_mux_1 (pin 2.6 um from a strap) with 22.6 um of
  met3; clk_root_nw_arm (1.2 um) with 4.0 um of met3. Drivers with their
  pin 2.8 um or more from a strap routed on met4 and met5. The likely fix,
  placing each trunk driver's output pin midway between two met4 straps,
  is not made.
- Clock, timing and crossing reports of the project did not run on this
  database.

ECO stage trial on run 15's database
------------------------------------

``flow/eco.tcl`` of commit 20986c9 on run 15's ``8_hold.odb`` (3 threads):
input 14 slew pins and 1 capacitance pin (as sign-off read on run 15);
9 drivers resized, reg_status[49], _035053_ and _035170_ buffered, 34
nets routed to 0 violations in 11 steps, three antenna rounds (2, 1, 0
nets); output 0 pins over 0.9 ns, 0 capacitance pins; setup 0.1187 to
0.1217 ns, hold -0.0202 ns before and after on the flow's extraction.
