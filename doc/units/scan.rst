Scan Insertion
==============

Every flip-flop of the block is a scan flip-flop, swapped in at the floorplan
so that the outline counts its area. The chains are stitched on the placed
database by ``flow/scan.tcl``, which reads ``5_place.odb`` and writes
``5_1_scan.odb`` and the netlist ``5_1_scan.v``. The shift is then simulated
on that netlist through every chain.

1 Chains
--------

1.1 Ports and Modes
~~~~~~~~~~~~~~~~~~~

The scan ports are declared in the RTL. ``scan_out`` is tied low there, and
the stage removes the tie cells and synthesis buffers that hold it, so that
each chain tail drives its port through a buffer. The ports are listed below.

=================  =========  ==================================================
Port               Direction  Use
=================  =========  ==================================================
``test_mode``      in         1 in shift, selects ``clk`` at both clock muxes
``scan_en``        in         1 in shift, the SCE pin of every flip-flop
``scan_in[7:0]``   in         head of chain k, through a ``buf_4``
``scan_out[7:0]``  out        tail of chain k, through a ``buf_4``
=================  =========  ==================================================

In shift mode the ``axi_clk`` and ``sample_clk`` domains run from ``clk``
through ``u_axi_clk_mux`` and ``u_smp_clk_mux``, and every clock gate is held
open by its SCE pin on ``scan_en``. The reset synchronizers pass their ports,
so the tester holds ``rst_n``, ``axi_aresetn`` and ``sample_rst_n`` high
while shifting.

1.2 Balance and Domains
~~~~~~~~~~~~~~~~~~~~~~~

The N flip-flops are cut into eight chains of floor(N / 8) flip-flops, and the
remainder of N / 8 chains take one more, so that the chains are balanced
within one flip-flop. Each flip-flop belongs to the domain of the clock root
that its clock pin is traced back to, through clock gates and buffers
(``core_clk`` from ``clk``, ``axi_clk`` and ``sample_clk`` from their muxes).
In shift mode the three domains see ``clk`` at different insertion delays.

The stage chains the domains one after the other, and chooses their order and
the places of the longer chains so that the fewest domain boundaries fall
inside a chain. A boundary inside a chain gets a lockup latch
(``sky130_fd_sc_hd__dlxtn_1``), whose enable is the clock net of the last
flip-flop before it. The latch is transparent while that clock is low, so the
next domain takes the bit half a period after it was launched. It adds no
shift cycle. The domain sizes of the current netlist do not fall on a chain
boundary in any order, so two latches are the least that the balance allows.

1.3 Order by Location
~~~~~~~~~~~~~~~~~~~~~

Within a domain the flip-flops are taken in horizontal strips 48 um high,
swept alternately east and west, so that each scan connection joins near
neighbours. The first stage of every synchronizer (``meta`` in ``sync_2ff``
and ``reset_sync``) is kept directly ahead of its second stage. No chain
then ends on a first stage, and a first stage never drives a lockup latch or
a port. The block has no falling-edge flip-flop, and the stage stops on one.

After stitching, ``repair_design`` buffers the enable tree of ``scan_en`` and
the long connections to the south pins, the new cells are legalized, and the
cells are joined to the supply nets.

2 Results
---------

The chains of the current database are listed below. They are written to
``reports/scan_chains.txt`` and, one cell a line, to
``reports/scan_order.txt``.

=====  ============  =============  =============================
Chain  Flip-flops    Lockups        Domains
=====  ============  =============  =============================
0      888           1              ``axi_clk``, ``core_clk``
1      888           0              ``core_clk``
2      888           0              ``core_clk``
3      887           0              ``core_clk``
4      887           0              ``core_clk``
5      887           0              ``core_clk``
6      887           0              ``core_clk``
7      887           1              ``core_clk``, ``sample_clk``
=====  ============  =============  =============================

The figures of the stage are given below. Timing is taken with ideal clocks,
so hold in the ``shift`` mode is checked again after the clock tree.

=====================================================  ==================
Figure                                                 Value
=====================================================  ==================
scan flip-flops                                        7,099
``core_clk``, ``axi_clk`` and ``sample_clk`` domains   6,670, 193, 236
synchronizer pairs kept together                       13
lockup latches                                         2
scan connections, mean length                          21.4 um
buffers added by ``repair_design``                     162 in 41 nets
``shift`` setup WNS, ss / ff                           21.58 / 23.31 ns
``shift`` hold WNS through SCD pins, ss / ff           0.52 / 0.14 ns
``func`` setup WNS at ss, before / after stitching     -0.036 / -0.101 ns
=====================================================  ==================

The worst hold in the ``shift`` mode (-0.41 ns at ss) is the removal check
from ``axi_aresetn`` to the AXI VALID and READY flip-flops, which the chains
do not touch.

3 Shift Test
------------

``scripts/scan_shift.sh`` simulates the netlist in Icarus with the kit's
functional cell models and the SRAM models of ``tb/models/``. The
testbench ``tb/scan_shift_tb.sv`` holds ``test_mode`` and ``scan_en`` at 1,
runs ``clk`` at 50 ns, and shifts a pseudo-random bit stream from its own
32-bit LFSR into every ``scan_in``. Each ``scan_out`` must give the same
stream back after exactly the chain length of ``scan_chains.txt``, for 256
cycles past the longest chain, with no unknown bit. The flip-flop models
switch one time unit after their clock, so that muxed and gated clocks arrive
ahead of any data change. The script prints ``SCAN PASS`` or ``SCAN FAIL``.

The make targets are listed below.

==============  ======================================================================
Target          Action
==============  ======================================================================
``scan``        the stage, ``5_1_scan.odb`` and ``5_1_scan.v``
``check-scan``  the shift through every chain, must print ``SCAN PASS``
``test-scan``   the shift on a copy with the middle SCD pin of chain 0 tied low, must fail
==============  ======================================================================
