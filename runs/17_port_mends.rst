Run 17: the mends at the ports
==============================

What was run
------------

``make signoff THREADS=12`` on a clean checkout of commit 7b0b8e9 under the
project's parent folder, with an empty build, to lay out the RTL after its
four mends at the ports (specification section 9.2): ABORT in a command's
last cycle, the two halves of the soft buffer, limits compared at or past
the count, and 24-bit ring positions. Synthesis gave 73,741 cells against
73,513 at freeze.

The clock tree stage stopped on its own trunk plan check::

    Error: cts.tcl, 1310 trunk nets planned over 0.2 pF: clk_root_u_smp_clk_mux 0.200 pF

    net                            hpwl_um receivers   plan_pF
    clk_root_u_smp_clk_mux           814.4         1     0.200
    clk_branch_u_smp_clk_mux_1       790.5         1     0.195

The shift branch to the sample-clock multiplexer (1,573 um from the root)
was split into two equal segments measured from the root, but its driver
stands in the row of root drivers, here about 30 um farther from the
multiplexer, so the first segment's pins spanned 814.4 um, 1.2 um over
the plan's 813.2 um. Commit e174e93 measures and splits each multiplexer branch from
its driver, with 12 um left for pin offsets and legalization. The run took
it and went on from the clock tree stage; every earlier stage is 7b0b8e9's.

Figures
-------

===================  =========  ========  =========  ========
Stage                WNS ns     TNS ns    Hold ns    Overflow
===================  =========  ========  =========  ========
clock tree           +0.091     0.000     +0.049     -
global route         -0.074     -0.220    +0.101     0
detailed route       +0.175     0.000     +0.042     -
===================  =========  ========  =========  ========

Clock tree stage: latest register 3.178 ns on the stage's estimate; trunk
plan at most 0.197 pF (both segments of the sample-clock branch, 802.4 and
802.5 um), clk_trunk_0 0.193 pF. Shift and capture hold repair: 423 and 22
cells, shift hold +0.100 ns at ff. Global route: no overflow on either full
route; the worst setup path is the recovery of
``u_trellis.surv_rd_addr[1]_reg`` from ``u_core_rst.sync_reg`` at ss.

Detailed route (``reports/8_route_steps.txt``)::

    detailed route                                     1705 s
    antenna check after the detailed route: 102 nets      5 s
    antenna repair: 215 diodes                           14 s
    detailed route around the diodes: 2 antenna nets    653 s
    detailed route: 0 violations                          0 s

The repair stage's extraction of that route read func hold +0.042 ns and
16 slew pins, and its round lifted 164 tree branches and changed 506 nets
(212 new cells), which it was routing when this record was committed.

Not judged
----------

The run was in its repair stage's route when the work of this record was
committed, and it ends with that work, so it has no database after the
repair stage and no sign-off verdict. The
layout figures of the README remain those of runs 15 and 16, on the RTL
before the mends. The next run is ``make signoff`` on a clean checkout of
this record's commit, whose later changes are documents, the testbench, the
sign-off configuration's waiver reason and SDC comments.
