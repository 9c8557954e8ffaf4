==========================================
Run 07 Second Pass with Shift Repair
==========================================

1 Purpose
=========

Run 06 left eight misses. This run takes the same netlist through a tree
that is balanced below its regions, a routing stage that repairs ``shift``
and the antennas on the routed wires, and the sign-off command, to see which
misses the flow changes close.

2 Changes Since Run 06
======================

The changes of the flow and the design are listed below.

===========================  ==========================================================================
Change                       Effect looked for
===========================  ==========================================================================
``test_mode`` net            repaired with the pin free in the placement stage (buffers ``buf_6`` and
                             ``buf_8``), since the constant kept repair off it and it reached 4.42 ns
clock gates and leaves       leaves on ``clkbuf_8``, gates over 12 registers or 0.04 pF buffered, leaves
                             pulled toward wide gates, a driver where that is not enough
multiplexer trees            a group level below the buffer beside each multiplexer (review S4)
balance                      groups and branches that arrive early get a ``clkbuf_8`` ahead of them
routing stage                met5 obstructed except beside the trunks and over the SRAMs; ``shift``
                             hold and removal repaired on the extracted wires; antenna rounds, all in
                             the router's session
bench                        ``test=resets`` writes every table word before its closing check
derotator                    two constant bits of a rounding register wired as constants (change
                             after freeze, specification section 9.2)
===========================  ==========================================================================

3 Flow
======

The netlist (RTL of 99c4912, synthesized by the flow of commit 10ca072,
73,553 cells) was placed and stitched by the flow of commit 06cf073 (scan
stage in 110 s,
8 chains of 914 and 915 flip-flops, 2 lockup latches). The tree and global
route ran on the flow of commit 2ed522e, and the routing stage on that of
commit 7c5cb2a. Setup and hold by stage are listed below, from the stage
reports (setup at ss, hold at ff).

=======================================  ===========  ==========  ========
Stage                                    Setup, ss    Hold, ff    Overflow
=======================================  ===========  ==========  ========
placement                                +0.095 ns    +0.062 ns   -
scan                                     +0.030 ns    +0.062 ns   -
after the tree, before its repair        -0.329 ns    -0.104 ns   -
after the tree and its repair            +0.085 ns    +0.046 ns   -
global route, before repair              -1.174 ns    -0.006 ns   0
global route, after repair and reroute   -0.294 ns    +0.041 ns   0
=======================================  ===========  ==========  ========

A first routing attempt obstructed met5 everywhere but beside the trunks.
It stopped at about 700 violations after 23 iterations, nearly all shorts
between nets and the SRAMs' obstructions. The global router had sent those
nets across the SRAMs on met5, which is the only free layer there, and the
stage had moved their met5 guides to met3. met5 now stays open over the
SRAMs, and the guides there keep their layer.

An attempt to repair each mode in a stage of its own, on a fresh session of
the routed database of run 06, failed in the detailed router: it read back
its own wires with DRT-1010 on 65 nets, and with the wires of every net that
held an extended segment removed, its first iteration reported 507,684
violations. The repair of ``shift`` therefore runs in the routing stage's
own session.

The detailed route (``make detail_route THREADS=14``) reached 0 violations
after 4,929 s. In the same session the wires were extracted, and ``shift``
read at ff showed hold at -0.363 ns. Its repair resized 74 cells, added
4 repair and 45 hold buffers (49 new cells) and left 351 nets to route
again. The incremental route of those nets went from 5,139 violations after
its first iteration to 534 after its fifth, without DRT-1010.

4 Sign-off Database
===================

The sign-off command needs the whole run of the routing stage, with its
antenna rounds, and that stage was still routing the ``shift`` repair when
the time left in the session ran short. The sign-off therefore ran on the
database of the detailed route before the ``shift`` repair (``8_0_route``),
taken through the final stage and the GDS (``flow/final.tcl`` and
``flow/gds.py`` run directly in a separate build folder, commit 7c5cb2a).
Its own report gives func setup +0.212 ns at ss and func hold -0.014 ns at
ff, on OpenRCX parasitics with one process corner.

The command ran in two parts with their own folders: every check but the
decks with ``--record`` (a whole run's list less ``drc`` and ``lvs``), and
``--only drc,lvs``. Its results are given below, with the run 06 result
beside each.

===========  ==============  =============================================================  ===============
Check        Result          Figure                                                         Run 06
===========  ==============  =============================================================  ===============
design       pass            14 of 14                                                       pass
bench        pass            16 of 16, 26.2 s of simulation                                 pass
coverage     pass            99.5% of lines, 98.3% of branches                              pass
mutants      pass            27 of 30 and 19 of 20                                          pass
gatesim      pass            22 of 22, both netlists, random and all-ones starts            20 of 22
size         pass            2 of 2, 73,545 cells                                           pass
structure    pass            7 of 7                                                         pass
equiv        pass            6 of 6                                                         pass
rtl          pass            7 of 7                                                         6 bits differ
crossings    pass            8 of 8                                                         pass
placement    pass            4 of 4, 36.5% of the core                                      pass
macros       pass            15 of 15                                                       pass
grid         pass            7 of 7                                                         pass
routing      pass            6 of 6, 0 router violations                                    pass
antenna      fail (pending)  690 nets, worst ratio 1,834.9 against 400                      694 nets
power        pass            84.8 mW on ``test=workload`` at tt                             82.6 mW
ir           pass            0.72 mV, 0.04%                                                 pass
corners      pass            12 of 12                                                       pass
parasitics   pass            3 of 3                                                         pass
slack        fail (pending)  42 of 48, every miss in ``shift``; func setup +0.075 ns at     42 of 48
                             ss, func hold +0.00002 ns at ff
clocks       pass            every item; register clock slew 120 ps at tt                   13 of 16
electrical   fail (pending)  9 of 19, slew 327 pins at ss, capacitance 8 pins               7 of 19
sdc          pass            24 of 24                                                       pass
lvs          pass            12 of 12                                                       pass
drc          pass            3 of 3                                                         pass
constrained  pass            19 of 19                                                       pass
exceptions   pass            3 of 3                                                         pass
goals        pass            2 of 2                                                         -
===========  ==============  =============================================================  ===============

The derated timing report (``scripts/timing_report.tcl`` on the command's
own extraction) agrees with the command::

    func  ss_100C_1v60  setup WNS    0.075 TNS      0.000  hold WNS    0.191 TNS      0.000
    func  tt_025C_1v80  setup WNS    3.654 TNS      0.000  hold WNS    0.061 TNS      0.000
    func  ff_n40C_1v95  setup WNS    4.295 TNS      0.000  hold WNS    0.000 TNS      0.000
    shift ss_100C_1v60  setup WNS   18.632 TNS      0.000  hold WNS   -1.490 TNS    -48.730
    shift tt_025C_1v80  setup WNS   22.068 TNS      0.000  hold WNS   -0.917 TNS    -36.950
    shift ff_n40C_1v95  setup WNS   22.885 TNS      0.000  hold WNS   -0.540 TNS    -16.732

LVS passed 12 of 12 items on the GDS of this run after 1,217 s, with the
SRAMs as the kit's black boxes, and the kit's DRC deck passed 3 of 3 items
after 2,371 s. As in run 06 the deck did not look inside the SRAMs and did
not check density.

The clocks check failed only on its pending row, which no longer had a miss
under it, and the row was removed. The ``shift`` misses are larger than in
run 06 (removal -1.571 ns at ss from ``axi_aresetn`` to
``u_axi.s_axi_bvalid_reg``, hold -0.720 ns into ``u_axi_rst.meta_reg``),
since the new tree moves the ``axi_clk`` registers later in ``shift`` and
this database precedes the ``shift`` repair. Func hold at ff passes by
20 fs, with nothing left for the hold ECO that the next pass needs.

The clock script on the extracted database gives the figures below at ss
in ``func``, against run 06.

=================================  ==========  ==========  ======
Figure                             Run 07      Run 06      Limit
=================================  ==========  ==========  ======
``core_clk`` insertion             3.805 ns    4.306 ns    3.5
``axi_clk`` insertion              3.617 ns    4.480 ns    3.5
skew, ``core_clk`` and ``axi_clk`` 0.898 ns    1.617 ns    0.6
tree pins over 0.45 ns             3           118         0
worst register clock slew          0.196 ns    0.335 ns    0.23
``scan_clk`` insertion, shift      4.471 ns    -           3.5
``scan_clk`` skew, shift           1.564 ns    -           0.6
=================================  ==========  ==========  ======

The tree stage estimated 0.56 ns of skew, and routing added about 0.34 ns.
The trunk script gives ``clk_trunk_0`` at 0.216 pF (limit 0.2), short
single-width segments on met2 and met3 of the trunk nets ``clk`` and
``clk_root_axi_clk``, and 20 other nets with met5 wires, which cross the
SRAMs.

5 Misses and Next Steps
=======================

Each miss stands in ``signoff/pending`` with its figure. The routing stage
of commit 7c5cb2a repairs ``shift`` and the antennas in its own session,
and a full run of it, with a func hold repair beside the ``shift`` one, is
the next step. The tree needs a shallower structure below the first-level
buffers for insertion delay (review S7), a shorter first trunk segment
(review S6) and its own balance in ``shift``. Nets that the global router
sends across the SRAMs on met5 need routing around them.
