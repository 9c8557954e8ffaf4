Run 18: the mended RTL through sign-off
=======================================

What was run
------------

``make signoff THREADS=12`` on a clean checkout of commit 7cab751 under the
project's parent folder, with an empty build, to lay out and sign off the
RTL after its four mends at the ports (specification section 9.2). Two
faults of the flow showed in the run and were mended in it; each time the
checkout took the new commit and ``make signoff`` went on, and the content
stamps ran again only the stages whose scripts had changed:

- The repair stage (from commit 1820466). Its round of 506 nets ran on a
  worker grid of 26 gcells, the smallest that missed all 73 split pin ends
  on 45 gcell lines, with about two of the 12 threads busy: its first step
  took 2,063 s and its second about 35 minutes. A grid of 7 gcells alone
  stopped at once with DRT-1231 at ``u_seq.rd_index[6]_reg/RESET_B``
  (a trial in a build of its own at 8 threads). Commit 1820466 routes on
  7-gcell grids and routes again the 20 nets whose split ends lie on their
  edges.
- The route hold stage and everything after it (from commit fc55da3). The
  first sign-off run found three open nets, ``net21343`` to ``net21345``,
  and the view check three loaded nets without parasitics: the route hold
  stage had read the detailed route's guide file, which has no entry for
  the repair stage's wire-buffer nets, over the database's guides, and the
  ECO stage resized those nets' drivers and routed them without a guide,
  which the router left unrouted and did not count. Commit fc55da3 keeps
  the repair stage's guides and stops a route where a net to route has no
  guide.

The stages up to the detailed route are those of 7cab751, whose flow
scripts for them equal those of this record's commit. Synthesis gave
73,733 cells (run 17: 73,741).

Figures
-------

===================  =========  ========  =========  ========
Stage                WNS ns     TNS ns    Hold ns    Overflow
===================  =========  ========  =========  ========
clock tree           +0.091     0.000     +0.049     -
global route         -0.074     -0.220    +0.101     0
detailed route       +0.175     0.000     +0.042     -
repair stage         +0.064     0.000     +0.042     -
ECO stage            +0.089     0.000     +0.045     -
sign-off             +0.089     0.000     +0.045     -
===================  =========  ========  =========  ========

The clock tree, global route and detailed route equal run 17's (same
scripts, same thread count). Repair stage (``reports/8_route_steps.txt``)::

    extraction: func hold 0.042 ns, 16 slew and 0 capacitance pins
    tree lifts after round 1: 164, registers from 2.971 to 3.370 ns with the set loads
    repair: 212 new cells, 506 nets to route again
    worker grids: first 7 0, then {7 -4} {7 -3}; nets of split pin ends on their edges routed again: 20
    route after the repair: violations by step: 2440 463 269 255 235 187 199 235 34 1 1 0
    antenna check 1: 6 nets
    route after antenna repair 1: violations by step: 363 44 7 6 3 6 3 3 0
    after routing: 0 antenna nets, 4719 diodes, 0 other nets on met5

The stage took 1,415 s. Route hold: shift and capture hold +0.045 ns on
the routed wires, no repair. ECO stage: 6 pins over 0.9 ns and 1 driver
over its capacitance limit at ss on the input's extraction, 4 drivers
resized, 8 nets routed again (violations by step 58 5 0), no antenna net,
0 pins over 0.9 ns after it.

Sign-off
--------

``signoff run signoff/serang_acq.toml -j 12`` (step ``signoff-run``),
about 22 minutes::

    SIGNOFF FAIL serang_acq (not signed off): 25 passed; failed: routing, lvs, parasitics, slack, record; not applicable: frozen, rebuilt, levels, faults

Routing, LVS, parasitics and slack failed only on their pending rows,
under which nothing failed ("remove the row"): no open net, no short, 0
router violations, LVS and the parasitics clean, every slack met. The
record failed on two figures::

    fail excepted_endpoints: 190, recorded as 136 (within 0.02)
    fail power_mw: 87.71, recorded as 85.91 (within 1.72)

Figures of that run:

==========================  ==============================================================
Check                       Figure
==========================  ==============================================================
slack, func                 setup +0.089 ns (ss), +3.499 (tt), +4.240 (ff); hold +0.045 ns (ff), +0.116 (tt), +0.357 (ss)
slack, shift and capture    setup +17.786 ns (ss); hold +0.045 ns (ff); removal +0.228 ns (ff)
recovery and removal, func  recovery +5.071 ns (ss); removal +0.111 ns (ff)
electrical                  pass; worst slew 0.791 ns at ``u_capture.u_cap4.u_macro/addr1[6]`` (0.9 ns limit, ss)
antenna, drc, lvs           pass, pass (0 violations), pass
routing                     0 opens, 0 shorts, 0 router violations; 3,168,553 um of wire, 588,558 vias
bench                       17 of 17, search 13,845 cycles, handoff 16 cycles, 31.3 s of simulation
gatesim, equiv              pass (24 items), pass
coverage, mutants           99.6% of lines, 98.6% of branches; 28 of 30 and 19 of 20
size, placement             73,733 cells after synthesis; 647,601 um2 of cells, 89,016 placed
power, ir                   87.71 mW; 0.72 mV (0.04%)
==========================  ==============================================================

Record. ``make reset-cone`` (``scripts/reset_cone.tcl``) on the final
database had counted one leaf for each reset port: its walk took the hold
delay cells on the reset ports' nets (``hold20486`` on ``rst_n``) for
registers. Mended in commit b76a422, it reads 40 diode inputs on ``rst_n``
and the timer's paths from the three ports end at 59 pins, 42 of them
diode inputs (40 on ``rst_n``, 2 on ``sample_rst_n``), so 2 x (53 + 42) =
190, the figure that sign-off found, where run 15's record had 15 diode
inputs and 136. The constraints and exceptions did not change. The figure
was renewed with ``signoff run --record --only exceptions -j 4`` on this
run's database (441 s for the check). Power, 87.71 mW against 85.91 mW
(run 15's first sign-off run; its release run read 87.05 mW), was not
traced to units and stands open in ``signoff/pending``.

The other steps of ``make signoff``: ``signoff-build`` and ``test-views``
pass (on the first ECO output they had failed on the ss SPEF's three
loaded nets without parasitics), the timing report passes in every mode
and corner (func hold +0.045 ns at ff), the crossing report passes (worst
core_clk to axi_clk setup +0.347 ns at ss), and the clock report passes:

==================================  ===========  ===============
Figure at ss                        Limit        Run 18
==================================  ===========  ===============
``core_clk`` insertion              3.5 ns       3.373 ns
``axi_clk`` insertion               3.5 ns       3.223 ns
skew, ``core_clk`` and ``axi_clk``  0.6 ns       0.406 ns
``scan_clk`` insertion, skew        3.5, 0.6 ns  3.373, 0.406 ns
worst tree pin slew                 0.45 ns      0.405 ns
register clock pin slew             -            0.194 ns
==================================  ===========  ===============

The trunk report fails on single-width runs on four trunk nets (191.7 um
of met3 on ``clk_root_u_smp_clk_mux_clk``, 164.5 um and five shorter runs
on ``clk_root_axi_clk``, 63.8 um on ``clk_root_nw_arm_clk``, 31.6 um of met3
and 1.5 um of met2 on ``clk_root_hub_clk``); every trunk driver's load is
within 0.2 pF on sign-off's extraction (at most 0.1988 pF). This stands
in ``signoff/pending``.

After the pending rows and the record were renewed, a second
``signoff run`` on the same database gave the verdict in the README.

Not judged
----------

- Power's rise over the record was not traced.
- The trunk detours were not traced on this run's route.
- The guide check's bad input (``make test-guides``) was run by hand on
  this run's repair stage database (it stopped with "1 nets to route have
  no guide"); ``make signoff`` of this run started before the step was
  added.
