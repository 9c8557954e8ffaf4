=====================================
Serang-ACQ Integration
=====================================

``serang_acq`` is delivered as one hardened block on an L-shaped outline in
sky130hd, with its supply pins on met5 and its signal pins on the edges of
the L. The northeast quarter of the bounding box, the notch, is left free
for the channel decoder, which meets the block's decoder ports and its
``clk`` pin on the two notch edges. This datasheet gives what the
integrating level needs to place, connect, time and test the block as the
design now stands, with ``clk`` on the notch's south edge, the clock trees
rebuilt for that pin, and three timing modes. The pin positions are those of
run 12's floorplan. The clock, timing, alignment and status figures of
sections 3 and 9 are from run 19 (its final database, of the RTL before
the FB detector's change in specification section 9.2, whose layout has
not been built yet); the other figures are from run 11 (final database of commit
a70a8d5), which had ``clk`` on the south edge, unless another run is named.
The views are rebuilt from each later run by ``make views``.

1 Views
=======

``make views`` builds the views below from the final database into
``build/serang_acq/views/`` and reads each of them back with the tool that
consumes it. A view that cannot be read, or that fails its check, stops the
build. ``make test-views`` shows each read-back failing on a view cut short.

=============================  =====================================  ==========================================================
View                           File                                   Read back by, checked for
=============================  =====================================  ==========================================================
layout                         ``serang_acq.gds``                     KLayout: one top cell, no undefined or empty cell, 8
                                                                      SRAMs, fill cells, no li1 to met5 shape in the notch
abstract                       ``serang_acq.lef``                     OpenROAD: size, pins on their edges and layers,
                                                                      supply straps, antenna data, obstructions over the L
                                                                      only and clear of every pin
netlist                        ``serang_acq.v``                       OpenSTA: links on the kit's Liberty, 259 ports, 8 SRAMs
netlist with supply pins       ``serang_acq_power.v``                 OpenSTA: links, the same ports with ``vccd1`` and
                                                                      ``vssd1``, only fill and tap cells without Liberty
parasitics                     ``serang_acq_CORNER.spef``             OpenSTA: every loaded net of the netlist annotated
timing model                   ``serang_acq_CORNER.lib``              OpenSTA: every port a pin, clock pins, an arc on every
                                                                      pin but those of section 8
constraints                    ``serang_acq_MODE.sdc``                OpenSTA: clocks and periods of the mode, every input
                                                                      delayed, no unconstrained endpoint, derates set
=============================  =====================================  ==========================================================

CORNER is ``ss_100C_1v60``, ``tt_025C_1v80`` or ``ff_n40C_1v95``. MODE is
``func``, ``shift`` or ``capture``, and the constraints of each mode are
written from the final database as listed below. Run 11's views hold
``func`` and ``shift`` only, because the ``capture`` constraints came after
that run.

============================  =========  =================================================================
File                          Mode       Content
============================  =========  =================================================================
``serang_acq_func.sdc``       func       ``core_clk``, ``axi_clk`` and ``sample_clk``, the port budgets of
                                         section 2.2, the exceptions between the functional domains
``serang_acq_shift.sdc``      shift      ``scan_clk`` on ``clk``, the tester's port budgets of section 5
``serang_acq_capture.sdc``    capture    ``scan_clk`` on ``clk``, the tester's port budgets of section 5,
                                         no functional exception
============================  =========  =================================================================

Every mode holds ``test_mode`` and ``scan_en`` by case analysis at the
values of section 5. The SPEF of each corner is extracted with the kit's
maximum, nominal and minimum OpenRCX rules at the slow, typical and fast
corner, with the kit's nominal via resistance at every corner. In run 11
each of them matches the sign-off command's own extraction line for line
past the date in its header. The SRAM views of the kit are typical only
(section 8).

2 Outline and Pins
==================

2.1 Outline
-----------

The outline is given below in um from the die's origin. The abstract's
``SIZE`` is the bounding box, and its obstructions describe the L.

===============  =============================================  ========================
Item             Corners                                        Size
===============  =============================================  ========================
bounding box     (0, 0) to (3,341.44, 2,235.84)                 3,341.44 x 2,235.84
south half       (0, 0) to (3,341.44, 1,128.80)                 3,341.44 x 1,128.80
northwest arm    (0, 1,128.80) to (1,680.84, 2,235.84)          1,680.84 x 1,107.04
notch            (1,680.84, 1,128.80) to (3,341.44, 2,235.84)   1,660.60 x 1,107.04
===============  =============================================  ========================

The kit's technology LEF defines no ``OVERLAP`` layer, so the abstract
carries no overlap outline. Read against that LEF, an ``OVERLAP``
obstruction makes OpenROAD drop every obstruction of the macro with a
warning (ODB-0176), which the abstract check would report. Every routing and
cut layer, li1 to met5, is obstructed over the L and nowhere in the notch,
so the decoder can be placed and routed there from the notch edges on. A
window of one routing pitch is left open around each signal pin on its own
layer, and inside it only the block's own wires are obstructed. In run 11
the ``sample_clk`` trunk wire on met5 ended 0.22 um west of the die, at y =
1,037.1 to 1,040.3 um, and the abstract covered that end too, so a neighbour
on the west edge had to keep its met5 at the layer's spacing from it. From
run 12 on, the ``sample_clk`` port run is routed with the signals on met1 to
met4, and only the ``core_clk`` trunk may use met5.

2.2 Pins
--------

The signal pins lie on the edges below. South and notch-south pins are
0.14 um wide on met2, west and notch-west pins 0.30 um wide on met3. The
span is the range of pin centres along the edge.

==================================================  ============  =====  ========================
Ports                                               Edge          Layer  Span along the edge, um
==================================================  ============  =====  ========================
``rx_i``, ``rx_q``, ``rx_valid``, ``sample_clk``,   west          met3   y 1,072.02 to 1,107.38
``sample_rst_n``
``scan_in``, ``scan_out``, ``tb_*``                 south         met2   x 744.51 to 784.99
``rst_n``, ``test_mode``, ``scan_en``               south         met2   x 1,527.43 to 1,529.27
``s_axi_*``, ``irq``, ``axi_clk``, ``axi_aresetn``  south         met2   x 2,233.99 to 2,333.35
``handoff_*``                                       notch west    met3   y 1,229.44 to 1,408.96
``clk``                                             notch south   met2   x 1,702.92
``fn_*``, ``soft_*``                                notch south   met2   x 1,832.64 to 1,918.20
==================================================  ============  =====  ========================

The pins toward the decoder are laid out in name order at a fixed pitch:
``handoff_data[0]`` to ``[63]``, then ``handoff_last``, ``handoff_ready``
and ``handoff_valid`` every 2.72 um up the notch-west edge, and ``fn_data``,
``fn_ready``, ``fn_valid``, ``soft_data``, ``soft_last``, ``soft_ready`` and
``soft_valid`` every 2.76 um along the notch-south edge. The positions of
every pin are in the abstract.

``clk`` is the notch-south pin nearest the inner corner, 22.08 um east of
it, with its centre at (1,702.92, 1,128.30) um. The decoder in the notch can
therefore take ``core_clk`` from the chip's clock net beside the block's
pin. ``axi_clk`` stays on the south edge beside the AXI unit, 578.91 um east
of ``clk`` and 1,128.06 um south of it, and the chip must still deliver the
two clocks within the alignment budget of section 3.2. Run 11's abstract
still shows ``clk`` on the south edge at x = 1,489.71 um.

The block was timed with the drivers and loads below. The chip's drivers
must be at least as strong and its loads no larger.

=================================================  =============================  ===========
Ports                                              Driver assumed                 Load
=================================================  =============================  ===========
``clk``, ``axi_clk``, ``sample_clk``               ``sky130_fd_sc_hd__clkbuf_8``  -
every other input                                  ``sky130_fd_sc_hd__buf_2``     -
``handoff_*``, ``soft_*``, ``fn_ready`` outputs    -                              10 fF
every other output                                 -                              25 fF
=================================================  =============================  ===========

In run 11 each input pin drives one cell input, except ``test_mode``, which
drives two, and the four unread address bits, which drive none. Most data
inputs drive the hold delay cell (``dlygate4sd3_1``) that hold repair put at
the port, the clock inputs drive the first cell of their trees, and 19
inputs also carry an antenna diode. Every output is driven by a ``buf_4``
port buffer, except two driven by a ``buf_2`` and one by a ``buf_6``. The
port budgets of the ``func`` mode are those of the interface datasheet and
the constraints: 5.1 ns in and out on the decoder and timebase ports against
``core_clk``, 12.8 ns on the AXI ports against ``axi_clk`` and 35.0 ns on
the transceiver inputs against ``sample_clk``, each counted from the mean
clock arrival at the block's port registers.

2.3 Antenna Data
----------------

Each signal pin of the abstract gives the metal and cut area connected to
it inside the block, layer by layer (``ANTENNAPARTIALMETALAREA``,
``ANTENNAPARTIALMETALSIDEAREA``, ``ANTENNAPARTIALCUTAREA``), the gate area
that it reaches (``ANTENNAGATEAREA``, model ``OXIDE1``) and the diffusion
area on it (``ANTENNADIFFAREA``), taken from the routed wires and the kit's
cell views. The two low address bits of each AXI channel drive no gate.
The block's own antenna check is open (section 9), so these figures cover
the pin nets only and say nothing of the nets inside.

3 Clocks
========

3.1 Clocks at the Ports
-----------------------

The clocks are listed below. ``scan_clk`` enters on ``clk``.

==============  ==============  ===========  ========  =========================================
Clock           Port            Period (ns)  Mode      Relation
==============  ==============  ===========  ========  =========================================
``core_clk``    ``clk``         12.820       func      reference
``axi_clk``     ``axi_clk``     25.640       func      divide-by-two of ``core_clk``, rising
                                                       edges on alternate ``core_clk`` rising
                                                       edges, timed as synchronous
``sample_clk``  ``sample_clk``  76.920       func      asynchronous to both
``scan_clk``    ``clk``         50.000       shift,    every scan flip-flop
                                             capture
==============  ==============  ===========  ========  =========================================

``clk`` drives one ``clkbuf_16`` (``clk_trunk_0``) just inside the core
below the pin. It drives the trunk, on met4 and met5 at twice the default
width, in one segment of about 650 um to the clock root at (1,460.12,
710.88) um, with no repeater on the run. The root drivers of the five core
regions and of the two clock multiplexers' ``clk`` inputs stand in one row
at the root. ``axi_clk`` and ``sample_clk`` each run from their port to a
clock multiplexer (``mux2_8``) at the centre of their domain's clock pins,
which drives the domain's area buffers and large clock gates without a
further level. The tree stage adds delay cells to the ``axi_clk`` run ahead
of its multiplexer where its registers would otherwise be earlier than the
``core_clk`` registers that exchange data with them. In ``shift`` and
``capture`` both multiplexers select ``clk``, so ``scan_clk`` reaches every
flip-flop and the ``axi_clk`` and ``sample_clk`` ports are unused.

The insertion delays of run 19's trees from each port, the latest
register clock pin on sign-off's extraction, are listed below. They are
also in each Liberty model as its clock tree path. The trunk starts from
``clk`` at the notch's inner corner.

==============  ========  ========  ========
Clock           ss        tt        ff
==============  ========  ========  ========
``core_clk``    3.350 ns  1.837 ns  1.227 ns
``axi_clk``     3.220 ns  1.767 ns  1.167 ns
``sample_clk``  1.696 ns  0.918 ns  0.609 ns
==============  ========  ========  ========

The port budgets of section 2.2 count from the mean clock arrival at the
block's port registers, which in run 19 at ss is 3.109 ns for ``core_clk``,
3.075 ns for ``axi_clk`` and 1.643 ns for ``sample_clk`` from their ports.
The chip's registers that face
the block are clocked with about the same insertion delay, or the budgets
shift by the difference.

3.2 Alignment of clk and axi_clk
--------------------------------

Both clocks are timed from time 0 at their ports, so the block assumes that
every rising edge of ``axi_clk`` reaches its port together with the
``core_clk`` edge that it was divided from. The offset that the chip may
add between the two ports comes out of the slack of the paths between the
domains. If ``axi_clk`` arrives d later than ``clk``, the ``core_clk`` to
``axi_clk`` paths gain d of setup slack and lose d of hold slack, and the
``axi_clk`` to ``core_clk`` paths the reverse. The worst slack of these
paths in run 19, on sign-off's extraction with every derate and the clock
uncertainty, is given below (``make crossing-report``).

===========================  =====  ========  ========  ========
Paths                        Check  ss        tt        ff
===========================  =====  ========  ========  ========
``core_clk`` to ``axi_clk``  setup  0.466 ns  6.120 ns  6.561 ns
``core_clk`` to ``axi_clk``  hold   0.543 ns  0.236 ns  0.119 ns
``axi_clk`` to ``core_clk``  setup  0.564 ns  6.509 ns  8.805 ns
``axi_clk`` to ``core_clk``  hold   0.857 ns  0.352 ns  0.169 ns
===========================  =====  ========  ========  ========

The chip must therefore deliver ``axi_clk`` at its port no more than 0.119
ns after ``clk`` and no more than 0.169 ns before it, at every corner, with
its own skew and jitter between the two included. Both limits come from hold
at ff. The budget applies in ``func`` alone, since ``axi_clk`` is unused in
the scan modes. It was measured on run 19's final database, and a later
run that rebuilds the trees measures it again.

4 Resets
========

Each domain has its own active-low reset port. The port is synchronized in
the block, so it may be asserted at any time. The chip releases it on a
rising edge of the domain's own clock and holds it for at least the length
below. Inside the block each reset net is bounded to one ``core_clk``
period (12.820 ns) from its port.

==================  =============================================  ==========================================================
Reset               Minimum length                                 Cleared
==================  =============================================  ==========================================================
``rst_n``           32 ``clk`` cycles and 4 ``sample_clk`` cycles  sequencer, processing units, timebase, decoder ports,
                                                                   FIFO read side and both FIFO pointers
``axi_aresetn``     16 ``axi_clk`` cycles                          AXI slave, register file, interrupt status
``sample_rst_n``    4 ``sample_clk`` cycles and 32 ``clk`` cycles  input register, FIFO (both pointers)
==================  =============================================  ==========================================================

Every clock must run while its reset is asserted. The effect of a reset of
one domain alone is given in the interface datasheet, section 2.2.

5 Test
======

Every flip-flop is a scan flip-flop on one of eight chains, stitched by
placement. The chains of run 11 are listed below. A lockup latch
(``sky130_fd_sc_hd__dlxtn_1``) sits where a chain passes from one domain
to the next and adds no shift cycle.

=====  ============  =======  ===========================
Chain  Flip-flops    Lockups  Domains, in chain order
=====  ============  =======  ===========================
0      915           1        ``axi_clk``, ``core_clk``
1-6    914 each      0        ``core_clk``
7      914           1        ``core_clk``, ``sample_clk``
=====  ============  =======  ===========================

The settings of the test pins in each mode are given below.

===========  =============  ===========  ========================================================================
Mode         ``test_mode``  ``scan_en``  Clocks and resets
===========  =============  ===========  ========================================================================
``func``     0              0            three functional clocks, reset synchronizers in use
``shift``    1              1            ``clk`` as ``scan_clk`` (50 ns) on every flip-flop, ``axi_clk`` and
                                         ``sample_clk`` unused, resets held high
``capture``  1              0            ``clk`` as ``scan_clk`` (50 ns) on every flip-flop, ``axi_clk`` and
                                         ``sample_clk`` unused, resets driven as data past their synchronizers
===========  =============  ===========  ========================================================================

``scan_in[k]`` is the head and ``scan_out[k]`` the tail of chain k, each
through a ``buf_4``. In both scan modes the tester's budget is 20.0 ns in
and out of the 50 ns period on every data port, counted from the mean
``scan_clk`` arrival at the port registers.

In ``capture`` the tester holds ``test_mode`` at 1 and ``scan_en`` at 0 and
clocks ``clk`` as ``scan_clk``. Every flip-flop then takes its functional
data, and the paths between the functional domains are single-cycle paths
of ``scan_clk``, timed for setup and hold with none of the ``func``
exceptions. The reset synchronizers pass their ports, so ``rst_n``,
``axi_aresetn`` and ``sample_rst_n`` are inputs of the test pattern and are
timed like the data. Every mode holds ``scan_en`` constant, so its change
between ``shift`` and ``capture`` is not timed, and the tester must let it
settle before the next ``clk`` edge.

Run 11 closes ``shift`` with +17.838 ns of setup at ss, on a recovery check,
and +0.005 ns of hold at tt. On run 11's final database and the sign-off
extraction the timing report gives ``capture`` the same worst slacks, with
no failing endpoint. The kit's scan flip-flops check D whatever their SCE
pin holds, so ``shift`` had already timed the D paths on ``scan_clk``. The
sign-off command has not yet timed ``capture``, and run 11's database
predates the ``capture`` hold repair of the scan hold stage.

6 Power
=======

The block has one supply pair, ``vccd1`` and ``vssd1``, at 1.60 V to
1.95 V with the kit's corners. Its grid is the one listed below, and its
supply pins are the met5 straps.

=====  ==========  ========  ========  =================================================
Layer  Direction   Width     Pitch     Use
=====  ==========  ========  ========  =================================================
met1   horizontal  0.48 um   2.72 um   cell rails
met4   vertical    1.60 um   27.14 um  straps, inside the block only
met5   horizontal  1.60 um   27.20 um  straps and supply pins, ``vccd1`` and ``vssd1``
                                       alternating 13.60 um apart
=====  ==========  ========  ========  =================================================

There are 81 straps of each net. The 41 of each below y = 1,128.80 um run
from x = 10.12 to 3,331.32 um, and the 40 above it from x = 10.12 um to the
notch edge (1,679.24 um for ``vccd1``, 1,680.03 um for ``vssd1``). The
lowest ``vssd1`` strap is centred at y = 24.48 um and the lowest ``vccd1``
strap at y = 38.08 um.

The chip grid joins the block on met5, either by straps of its own that lie
exactly on the block's straps, or at the strap ends on the west, east and
notch-west edges, where the abstract leaves one pitch clear. The block has
no metal above met5 to join it from, and its met4 is covered by the
abstract.

The specification gives the block an IR budget of 2% of the supply on each
rail, measured from its met5 pins. Run 11 shows 0.721 mV (0.040%) on
``vssd1`` with 85.16 mW on the workload run at tt, with every met5 strap
held at the supply along its whole length. Where the chip feeds the straps
only at their ends, the drop along the 3.3 mm straps is larger, and it has
not been analysed. The SRAM power is the kit's Liberty figure, so power and
drop are estimates.

7 Routing over the Block
========================

The chip may not route over the L on any layer from li1 to met5, and the
abstract obstructs all of them. The only metal that the chip may lay over
the L is its own ``vccd1`` and ``vssd1`` met5 on the block's straps of the
same net (section 6). The notch is free on every layer.

8 Timing Models and Derates
===========================

Each Liberty model is written by OpenSTA from the final database with the
corner's SPEF and the ``func`` constraints, and holds setup and hold arcs
from each clock pin to the inputs, clock-to-output arcs and the clock tree
paths. The block's derates are in the model. Its internal delays carry 5%
OCV early and late, 7% aging on late cell delays (late cells 1.1235, late
nets 1.050, early 0.950), and the SRAMs a further 10% both ways (late
1.23585, early 0.855). The model holds neither the 0.38 ns setup and
0.05 ns hold clock uncertainty nor any port budget, and it was written
without the port drivers of section 2.2, so the chip's own drivers and
loads set the delays at the pins.

The chip applies its own uncertainty and its own derates on its own paths
and on the clock paths up to the block's pins. It leaves the model's arcs
at a derate of 1.0, since the block's derates are already in them, and a
cell derate set on the whole design would apply them twice. Where the chip
times the block flat, with ``serang_acq.v`` and the SPEF, it applies the
block's derates above to the block's cells and nets.

``test_mode`` and ``scan_en`` have no arcs, because ``func`` holds them at
0, nor do bits 1 and 0 of ``s_axi_awaddr`` and ``s_axi_araddr`` (not
decoded) and bit 0 of ``s_axi_bresp`` and ``s_axi_rresp`` (always 0). The
supply pins are ``pg_pin`` groups on the library's voltage map.

The kit provides the SRAM views at the typical corner only, and the block
times the SRAMs on them at every corner with the extra 10%. Every margin
through an SRAM, the clock-to-output of the read ports and the setup of
the address, data and control pins, is therefore an estimate at ss and ff.

9 Status
========

The block is not signed off. The layout of the current RTL, with the FB
detector's change of specification section 9.2, has not been built: its
clean ``make signoff`` (run 20) stopped in the detailed route stage, and
every layout check stands open in ``signoff/pending``. The figures of this
datasheet are of run 19, whose layout of the RTL before that change read
SIGNOFF PASS (30 checks) on its own final database, in a run built on an
earlier run's stages. The block's ports, pins, clocks and modes are the
same in both RTL versions. Release 1.0 (commit ce76217, run 15) is the RTL
before the mends and was not signed off.

One item stays outside every check: the change of ``scan_en`` between
``shift`` and ``capture`` is not timed in any mode.

Timing closes at every corner in run 19 with +0.098 ns of ``func`` setup
at ss and +0.046 ns of ``func`` hold at ff on sign-off's timing; the
project's derated report reads ``func`` hold at ff at +0.046 ns. Those
slacks rest on the typical-only SRAM views (section 8).
