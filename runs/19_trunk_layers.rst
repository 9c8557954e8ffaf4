Run 19: trunks on their layers, the mended RTL signed off again
===============================================================

What was run
------------

``make signoff THREADS=12`` in a checkout of commit d465ae9 under the
project's parent folder, on a copy of run 18's build. The content stamps
kept synthesis, floorplan, power grid, placement, scan, clock tree, scan
hold and global route from run 18 (their scripts and inputs are unchanged
since), and make ran the detailed route and every stage after it again.
The ECO stage and later stages ran from commit f0665bb, which the checkout
took while the repair stage was running.

Why: on run 18's final database the project's trunk report listed
single-width met3 runs on four trunk nets, about 500 um against the 58 um
listed for run 15.

Cause
-----

Traced on run 18's databases with the trunk report at each stage: the
global route's guides keep every trunk on met4 and met5 (trunk report PASS
on ``7_global_route``), and the met3 runs first appear in the detailed
route (``8_0_route``) and stay to the end. The met5 supply straps are
1.6 um wide every 13.6 um (vccd1 and vssd1 alternating) and the met5
tracks lie every 3.4 um, so a trunk wire of 3.2 um that keeps 3.2 um from
a strap fits on one track in each 12 um gap, 7.82 um above the strap
below. The global router counts met5 capacity by gcell row (6.9 um) and
put ``clk_root_axi`` on the row 579.6 to 586.5 um, which the vccd1 strap at
581.28 to 582.88 um crosses, and ``clk_root_u_smp_clk_mux`` on the row
917.7 to 924.6 um (strap at 921.28 um). Neither row holds a usable track,
and the detailed router ran the trunks on met3 in the same row. Routed
alone on run 18's global route (a probe with every other net special, 4
threads), the trunks gave the same kind of runs, 322.5 um of met3 on
``clk_root_axi`` and 549.1 um on ``clk_root_u_smp_clk_mux``; with each
met5 guide box moved to the nearest row that holds a usable track, 20
boxes of 6 trunk nets moved, the same probe routed every trunk on met4 and
met5 with 0 violations and the trunk report passed. ``clk_root_nw_arm``'s
row missed its track by 0.1 um; ``clk_root_hub``'s held one but its route
beside the signal nets in run 18 still left met5.

The mend (commits 5f1a30b and d465ae9, ``flow/trunk_guides.tcl``) moves
the guides in the detailed route stage, for every trunk net. A first start
of this run also routed the trunks alone before the other nets (commits
5f1a30b and fccece6): a second route in the same session stopped with
DRT-0218, and as a stage of its own the full route kept the trunks through
its first iterations and then ripped up ``clk_root_hub`` and
``clk_root_nw_arm`` in its later iterations, leaving both open between the
root drivers' met4 and the first-level buffers with 0 router violations.
That stage was removed (d465ae9) and the route started again from the
global route.

Run 19's detailed route put one signal net, ``net17660``, 105 um on met5
at y = 925.7 um, in the 20 um band of the met5 keep-out that the
sample-clock multiplexer's trunk had opened 8 um away (trunk report on
``8_0_route``: "net net17660 is no trunk and uses met5"; the repair stage
counted "1 other nets on met5"). Commit f0665bb cuts the keep-out along
the corridors' own edges and has the ECO stage route such nets again below
met5; the ECO stage of this run did so ("signal nets on met5: 1
(net17660)").

Figures
-------

===================  =========  ========  =========  ========
Stage                WNS ns     TNS ns    Hold ns    Overflow
===================  =========  ========  =========  ========
clock tree           +0.091     0.000     +0.049     -
global route         -0.074     -0.220    +0.101     0
detailed route       +0.151     0.000     +0.038     -
repair stage         +0.075     0.000     +0.050     -
ECO stage            +0.098     0.000     +0.046     -
sign-off             +0.098     0.000     +0.046     -
===================  =========  ========  =========  ========

The clock tree and global route are run 18's (kept by their stamps).
Detailed route (12 threads): 2,045 s to 0 violations, the log's list of
trunk wires off met4 and met5 over 15 um empty; antenna check 105 nets,
213 diodes, a route around them of 666 s, 2 antenna nets left, the list
still empty. Repair stage (``reports/8_route_steps.txt``)::

    extraction: func hold 0.038 ns, 10 slew and 0 capacitance pins
    tree lifts after round 1: 151, registers from 2.952 to 3.351 ns with the set loads
    repair: 193 new cells, 485 nets to route again
    worker grids: first 7 0, then {7 -4} {7 -3}; nets of split pin ends on their edges routed again: 22
    route after the repair: violations by step: 2240 391 258 181 162 159 155 160 156 2 0
    antenna check 3: 0 nets
    after routing: 0 antenna nets, 4718 diodes, 1 other nets on met5

Route hold: shift and capture hold +0.046 ns on the routed wires, no
repair. ECO stage (``reports/8_eco_steps.txt``): ``net17660`` routed again
below met5, 9 pins over 0.9 ns and 1 driver over its capacitance limit at
ss on the input's extraction, 5 drivers resized, 11 nets routed again
(violations by step 94 4 3 10 2 12 2 0), no antenna net, 0 pins over 0.9
ns after it; setup 0.0983 to 0.0981 ns, hold 0.0460 ns. The trunk report
on ``8_eco`` with estimated loads passed, with no net other than a trunk
on met5.

Sign-off
--------

``signoff run signoff/serang_acq.toml -j 12`` (step ``signoff-run`` of
``make signoff``), about 26 minutes::

    SIGNOFF FAIL serang_acq (not signed off): 29 passed; failed: record; not applicable: frozen, rebuilt, levels, faults
    fail pending/power_mw: nothing fails under the pending row serang_acq:record:power_mw: remove the row

Power read 87.62 mW, within the record's bar of the recorded 85.91 mW, so
the row of ``signoff/pending`` was removed (commit 7979ef7), and the trunk
row too once the trunk report had passed (commit 7cdf9dc). A second
``signoff run signoff/serang_acq.toml -j 10 --out build/signoff/verdict``
on the same database, at scheduling priority 5 beside CI, gave::

    SIGNOFF PASS serang_acq: 30 passed; not applicable: frozen, rebuilt, levels, faults

==========================  ==============================================================
Check                       Figure
==========================  ==============================================================
slack, func                 setup +0.098 ns (ss), +3.497 (tt), +4.240 (ff); hold +0.046 ns (ff), +0.126 (tt), +0.344 (ss)
slack, shift and capture    setup +19.297 ns and recovery +17.815 ns (ss); hold +0.046 ns (ff); removal +0.217 ns (ff)
recovery and removal, func  recovery +5.056 ns (ss); removal +0.107 ns (ff)
electrical                  pass; worst slew 0.791 ns at ``u_capture.u_cap4.u_macro/addr1[6]`` (0.9 ns limit, ss)
antenna, drc, lvs           pass, pass, pass (501,424 instances, 85,013 nets, 261 ports compared)
routing                     0 opens of 84,871 signal nets, 0 shorts, 0 router violations; 3,168,865 um of wire, 588,018 vias, 3,273 um on met5
bench                       17 of 17, search 13,845 cycles, handoff 16 cycles; 41.4 s of simulation (51 s in the verdict run beside CI)
gatesim, equiv              pass (24 items), pass
coverage, mutants           99.6% of lines, 98.6% of branches; 28 of 30 and 19 of 20
size, placement             73,733 cells after synthesis; 647,375 um2 of cells, 88,996 placed
power, ir                   87.62 mW; 0.72 mV (0.04%)
==========================  ==============================================================

The bench's simulation time, 41.4 s with sign-off's other checks side by
side and 51 s beside CI, is over the 40 s aim; run 18 read 31.3 s. The
runs are those of run 18; the time was not measured on an idle machine.

The other steps of ``make signoff`` (see "How make was run" below)
passed: the views
and their bad inputs, the timing report (func hold +0.046 ns at ff, every
mode and corner), the crossing report (``axi_clk`` may lag ``clk`` by
0.119 ns and lead it by 0.169 ns at the ports), the clock report, the
trunk report, the floorplan, derate and scan checks, the four-state check
and every bad-input step, ``test-trunk-fit`` among them.

==================================  ===========  ===============
Figure at ss                        Limit        Run 19
==================================  ===========  ===============
``core_clk`` insertion              3.5 ns       3.350 ns
``axi_clk`` insertion               3.5 ns       3.220 ns
skew, ``core_clk`` and ``axi_clk``  0.6 ns       0.410 ns
``scan_clk`` insertion, skew        3.5, 0.6 ns  3.350, 0.410 ns
worst tree pin slew                 0.45 ns      0.405 ns
register clock pin slew             -            0.192 ns
==================================  ===========  ===============

Trunk report on the final database with sign-off's extraction: PASS.
Every trunk segment lies on met4 or met5 at twice the default width; the
driver loads are 0.1708 pF (``clk_trunk_0``), 0.1249, 0.1950
(``clk_root_u_smp_clk_mux``), 0.1520, 0.1409, 0.1019, 0.1612, 0.1802 and
0.1525 pF; no net other than a trunk uses met5.

How make was run. After ``signoff-build`` had built the final database
and the views, the next step found the detailed route's stamp changed,
since commit f0665bb, which the checkout had taken during the repair
stage, edits the keep-out script that the detailed route stage reads, and
began the detailed route again. That make was stopped by its process
group; it had rewritten ``8_detail_route.guide`` with the same content and
``reports/8_route_steps.txt`` from its start (the repair stage's lines
above were read before). The remaining steps ran as ``make signoff
THREADS=12 VIEWS_ONLY=1 SIGNOFF_STEPS=...`` without ``test-guides``, whose
target depends on the repair stage's database, and ``test-guides`` ran by
hand on that database (``flow/expect_fail.sh "nets to route have no
guide"`` with ``tests/cases/guides/unguided_net.tcl``): the check stopped
on ``_000000_`` as expected. A clean checkout of commit 7cdf9dc would
redo the detailed route and later stages with the keep-out of f0665bb
from the start; that run was not made.
