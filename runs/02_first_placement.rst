=====================================
Run 02 First Placement
=====================================

1 Purpose
=========

The first full-size floorplan and placement check the outline arithmetic,
the macro and pin placement and the placed timing at the slow corner, with
scan flip-flops, clock gates, OCV, aging and uncertainty in. The target for
this stage is a setup WNS no worse than 5% of the 12.82 ns period (-0.64 ns).

2 Runs
======

Three runs were made on the way. They are summarized below.

====================================  ===============  ===============  ==============================================
Run                                   Global place     Detailed place   Finding
====================================  ===============  ===============  ==============================================
default ABC mapping, first outline    -0.984 ns        not run          ripple carries in the derotator and correlator
delay mapping, reset ports unbounded  -0.273 ns        not run          ``check-place`` failed on 14,451 unconstrained
                                                                        endpoints and 429 registers on two clocks
delay mapping, constraints fixed      -0.365 ns        -0.036 ns        one trellis path 36 ps short
====================================  ===============  ===============  ==============================================

The second run showed two faults of the constraints. The reset ports had no
input delay, so the synchronizer inputs were unconstrained. Each reset port
now has a 0 ns input delay on its own clock and a 12.82 ns maximum delay
with ``-ignore_clock_latency`` and no hold check. The timer also did not cut
the ``clk`` input of the two clock multiplexers by the constant on their
select, so ``core_clk`` reached the 429 ``axi_clk`` and ``sample_clk``
registers as a second clock. In ``func`` the multiplexers' ``A1`` to ``X``
arcs are disabled, with the reason written above the command.

3 Result
========

The last run (flow scripts of commit eeb5589, 8 threads) gave the figures
below.

==========================================  ==================================
Figure                                      Value
==========================================  ==================================
cells after synthesis                       71,261 (107 buffers, 12 ties)
cell area after the scan swap               513,944 um2
core                                        3,313.84 x 2,208.64 um
die                                         3,334.08 x 2,230.40 um
utilization of the L, start / placed        45.93% / 46.92%
scan flip-flops                             7,099 of 7,099
setup at ss, global placement               -0.365 ns, TNS -1.473 ns
setup at ss, detailed placement             -0.036 ns, TNS -0.036 ns
hold at ff, detailed placement              +0.075 ns
largest legalization move                   149 um
runtime, global placement                   394 s
==========================================  ==================================

The worst path ends in the trellis matched filter, a carry-save level
feeding ``u_trellis.u_mf.gen_level[9].gen_add[0].b[11]_reg`` with about 12 ns
of logic::

    2  0.02  0.62  0.63   8.81 ^ _117619_/X (sky130_fd_sc_hd__xor2_1)
    ...
    1  0.01  0.81  0.91  12.01 ^ _118605_/Y (sky130_fd_sc_hd__a21boi_0)
                                11.97   data required time
                               -12.01   data arrival time
                                -0.04   slack (VIOLATED)

The correlator's ``ref_last`` to ``cross_*`` path is also near the limit.
Both lie within 5% of the period. They are the first candidates for an
added pipeline register once the clock tree shows its real skew.

4 Not Run
=========

No clock tree, routing, IR-drop or sign-off timing was run. The capture read
register rows are not pre-placed, and the port registers of the notch
interfaces are not yet held within 100 um of their pins. The scan chains are
not stitched, so 14,198 scan pins have no driver in this database.
