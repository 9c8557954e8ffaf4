Implementation Flow
===================

The block is implemented by the project's own Yosys and OpenROAD scripts in
``flow/``, one script for each stage, with the constraints of each mode in
``constraints/``. The Makefile runs the stages in order and keeps a database
of each stage under ``build/serang_acq/``.

1 Floorplan
-----------

1.1 Outline
~~~~~~~~~~~

The outline is an L. Its bounding box is 1.5:1, and the northeast quarter is
left free for the channel decoder, so the L covers 0.75 of the box. The core
is sized so that standard cells and macros fill 46% of the L. The cell area is
taken after every flip-flop has been replaced by its scan twin, since the
swap happens before placement. Taps and end caps are not counted.

The derivation from the synthesis of the frozen netlist (73,513 cells,
commit 99c4912) is given below.

==================================================  ======================
Figure                                              Value
==================================================  ======================
standard cells after the scan swap                  529,029 um2
macros (five 512 x 32, two 256 x 32, 1024 x 8)      2,007,391 um2
core height, rounded up to two rows                 2,214.08 um
core width (1.5 x height), rounded up to two sites  3,321.20 um
L area as drawn                                     5,515,052 um2
utilization of the L as drawn                       45.99%
die margin (x, y)                                   10.12 um, 10.88 um
die                                                 3,341.44 x 2,235.84 um
==================================================  ======================

The height is rounded to a pair of rows and the width to a pair of sites, so
that the notch edges at half the width and half the height fall on a row
boundary and a site boundary. The notch of the core starts at (1,660.60,
1,107.04) um from the core's southwest corner. The notch of the die is set
back from it by the die margin, so that the die keeps the same margin around
the whole L.

The die and core are drawn as the bounding box. Rows above the notch line
end at the notch, a hard placement blockage covers the core's notch, and
routing obstructions on every routing and cut layer cover the die's notch.
The power grid stops at these obstructions, so the notch carries neither
cells nor metal. The abstract describes the L (section 3.3).

The installed OpenROAD was probed with the L as a polygon during run 12.
``initialize_floorplan`` takes the polygon for the die and the core, and
``make_tracks``, ``tapcell`` and ``pdngen`` work on it. ``place_pins`` with
region constraints stops with a vector range error, also on a 120 um test
design, while ``place_pins`` without regions and ``place_pin`` work.
``global_placement`` sees the bounding-box core and fills the notch with
dummy instances. Stopped early, it left 325 instances over the notch, which
``detailed_placement`` moved out. Global and detailed routing work on a
small L design. The flow places the pins of the outer edges by region, so
it keeps the bounding box.

The outline followed the cell area until RTL freeze, and is now fixed by
``core_size`` in ``flow/settings.tcl``.

1.2 Macros
~~~~~~~~~~

Macros are found by their master and by the unit that holds them. The five
capture macros take their roles in name order, so that ``cap0`` holds the
first 512 samples. Each macro keeps its distance to the edges that it faces,
so the plan's positions carry over to any outline. The placement of the
current floorplan is given below, in um from the core's southwest
corner.

====  ============================  ==================  ===========  ===============================
Role  Instance                      Lower left          Orientation  Kept distance
====  ============================  ==================  ===========  ===============================
cap0  ``u_capture.u_cap0.u_macro``  (40.55, 40.95)      R0           40 from west and south
cap1  ``u_capture.u_cap1.u_macro``  (785.75, 40.95)     R0           785 from west, 40 from south
cap2  ``u_capture.u_cap2.u_macro``  (1,530.03, 40.95)   R0           1,530 from west, 40 from south
cap3  ``u_capture.u_cap3.u_macro``  (40.55, 1,751.83)   MX           40 from west and north
cap4  ``u_capture.u_cap4.u_macro``  (785.75, 1,751.83)  MX           785 from west, 40 from north
surv  ``u_trellis.u_surv.u_macro``  (2,773.83, 40.95)   R0           60 from east, 40 from south
soft  ``u_soft_mem.u_macro``        (2,773.87, 603.99)  R0           540 from east, 500 below notch
nbr   ``u_seq.u_nbr.u_macro``       (40.51, 1,104.47)   MX           40 from west, on the notch line
====  ============================  ==================  ===========  ===============================

Macros stay in R0 or MX, because their pins are on met4 on the north and
south edges. The capture macros in the south row face the hub with port 1 in
R0, and those in the north row face it in MX. The rules below are held by
``scripts/check_floorplan.tcl``.

=======================================  ======  =================================================
Rule                                     Value   Reason
=======================================  ======  =================================================
space between macros                     60 um   routable channel between SRAM pin rows
space to the core edge and notch edges   40 um   pin access and power rails beside the edge
placement halo around each macro         10 um   access to the macro pins
soft blockage in channels narrower than  100 um  the placer would fill them and block their mouths
=======================================  ======  =================================================

The channels between ``cap0`` and ``cap1``, ``cap1`` and ``cap2``, and
``cap3`` and ``cap4`` are 62 um wide and get soft blockages. The 245 um gap
between ``cap3`` and ``nbr`` and the opening between ``cap2`` and ``surv``
stay open for the read registers and the AXI slave.

1.3 Pins
~~~~~~~~

Pins on the outer edges are placed by the pin placer inside the gap between
two macros, so that their nets enter the core between the macros. Pins on the
notch edges are laid out by the flow in name order from an offset along the
edge, at four met3 tracks on the west edge of the notch and six met2 tracks on
its south edge. The edges are listed below.

================  ==================================================  =====  ====================================
Edge              Ports                                               Layer  Place
================  ==================================================  =====  ====================================
west              ``rx_*``, ``sample_clk``, ``sample_rst_n``          met3   between ``cap0`` and ``nbr``
south             ``s_axi_*``, ``irq``, ``axi_clk``, ``axi_aresetn``  met2   between ``cap2`` and ``surv``
south             ``rst_n``, ``test_mode``, ``scan_en``               met2   between ``cap1`` and ``cap2``
south             ``tb_*``, ``scan_in``, ``scan_out``                 met2   between ``cap0`` and ``cap1``
notch west edge   ``handoff_*``                                       met3   from 100 um above the notch corner
notch south edge  ``clk``                                             met2   20 um east of the notch corner
notch south edge  ``soft_*``, ``fn_*``                                met2   from 150 um east of the notch corner
================  ==================================================  =====  ====================================

1.4 Taps and Power Grid
~~~~~~~~~~~~~~~~~~~~~~~

Taps (``tapvpwrvgnd_1``) are placed every 14 um in a checkerboard, so that
every cell lies within 7 um of a tap along its row, under the kit's 15 um. Rows
end in ``decap_3`` end caps, also beside each macro halo.

The grid is made of the straps listed below, on the nets ``vccd1`` and
``vssd1``.

=====  ==========  =====  =====  ============================================
Layer  Direction   Width  Pitch  Connection
=====  ==========  =====  =====  ============================================
met1   horizontal  0.48   row    follow pins of every row
met4   vertical    1.60   27.14  to met1 by via stacks
met5   horizontal  1.60   27.20  to met4, and to each SRAM's met4 supply ring
=====  ==========  =====  =====  ============================================

The met5 straps cross every SRAM and join its met4 ring where they cross it.
The met5 straps are the block's supply pins.

1.5 Clock Root
~~~~~~~~~~~~~~

The ``core_clk`` trunk starts at the ``clk`` pin beside the notch's inner
corner, at (1,702.92, 1,128.30) um on the die, where the offset of 20 um is
rounded up to the pin pitch. Its root is set in the settings at (1,450,
700) um from the core's southwest corner, south of the hub's read select
and broadcast, and the floorplan puts a soft placement blockage of 120 x
22 um around it, so that the placer leaves room for the root drivers and
their via stacks. The place lies within one 800 um trunk segment of the pin
and outside the area where the repair routes of runs 09 and 11 did not
converge. ``axi_clk`` stays on the south edge beside the AXI unit. The
clock tree document gives the trunk and the reasons for these places.

2 Clocks and Constraints
------------------------

2.1 Clocks and Modes
~~~~~~~~~~~~~~~~~~~~

The clocks of each mode are listed below.

==============  ==============  ===========  ==============  =========================================================================
Clock           Port            Period (ns)  Mode            Relation
==============  ==============  ===========  ==============  =========================================================================
``core_clk``    ``clk``         12.820       func            reference
``axi_clk``     ``axi_clk``     25.640       func            rising edges on alternate ``core_clk`` rising edges, timed as synchronous
``sample_clk``  ``sample_clk``  76.920       func            asynchronous to both
``scan_clk``    ``clk``         50.000       shift, capture  every flip-flop
==============  ==============  ===========  ==============  =========================================================================

Every mode sets 0.38 ns of setup and 0.05 ns of hold uncertainty on every
clock. ``test_mode`` and ``scan_en`` are held by case analysis, at 0 and 0
in ``func``, 1 and 1 in ``shift``, and 1 and 0 in ``capture``. The timer
does not cut a mux input by the constant on its select, so in ``func`` the
``clk`` input of the two clock muxes is disabled. Otherwise ``core_clk``
would reach the ``axi_clk`` and ``sample_clk`` registers as a second clock.
``capture`` carries none of the functional exceptions, since every domain
runs on ``scan_clk`` and the paths between domains are single-cycle paths
of one clock with setup and hold.

2.2 Ports
~~~~~~~~~

Port budgets count from the mean clock arrival at the port registers
(``at_mean_arrival``). Each budget below is applied with ``-max``, and ``-min``
is 0.

=============================================  ==========  =======  =======
Ports                                          Clock       Input    Output
=============================================  ==========  =======  =======
``rx_i``, ``rx_q``, ``rx_valid``               sample_clk  35.0 ns  -
``s_axi_*``, ``irq``                           axi_clk     12.8 ns  12.8 ns
``handoff_*``, ``soft_*``, ``fn_*``, ``tb_*``  core_clk    5.1 ns   5.1 ns
all data ports in ``shift`` and ``capture``    scan_clk    20.0 ns  20.0 ns
=============================================  ==========  =======  =======

Data inputs are driven by ``sky130_fd_sc_hd__buf_2`` and clock inputs by
``sky130_fd_sc_hd__clkbuf_8``. Outputs toward the decoder (``handoff_*``,
``soft_*``, ``fn_ready``) carry 10 fF and all others 25 fF.

2.3 Resets and Crossings
~~~~~~~~~~~~~~~~~~~~~~~~

The reset ports ``rst_n``, ``axi_aresetn`` and ``sample_rst_n`` are asserted
at any time and released on an edge of their own clock. Each feeds reset
synchronizers, one of them in another clock's domain, and the asynchronous
clear of the port VALID and READY flip-flops. In ``func`` each reset port
therefore has an input delay of 0 on its own clock, so that its endpoints are
clocked, and a bound of one ``core_clk`` period (12.820 ns) from the port
with ``set_max_delay -ignore_clock_latency``, with no hold check. The bound
also covers the path through the synchronizers' test bypass, which is idle in
this mode. In ``shift`` and ``capture`` the synchronizers are bypassed and
the resets come from the tester, so they are timed on ``scan_clk`` like the
data.

Between ``sample_clk`` and ``core_clk`` only the capture FIFO crosses. Its
Gray pointers pass through two-flip-flop synchronizers, and a FIFO word is
read only after its pointer has crossed. Paths in both directions are bounded
to one ``core_clk`` period with ``set_max_delay -ignore_clock_latency`` and
have no hold check, so that the pointer bits arrive within one capture edge
of each other. No false path covers a whole clock, and no clock groups are
set. In ``capture`` these paths are single-cycle paths of ``scan_clk`` with
setup and hold checks.

2.4 Derates and Limits
~~~~~~~~~~~~~~~~~~~~~~

The derates below apply at every corner and in every mode. The late cell
derate is 1.05 for OCV times 1.07 for aging. The SRAM views are typical only,
so the macro cells get a further 10% both ways.

==========  =====  =======  ======================
Delay       Early  Late     Objects
==========  =====  =======  ======================
cells       0.950  1.1235   every cell
nets        0.950  1.050    every net
SRAM cells  0.855  1.23585  the three SRAM masters
==========  =====  =======  ======================

``constraints/max_transition.tcl`` reads ``default_max_transition`` (1.5 ns)
from the installed kit's slow Liberty each time the constraints are read, and
sets 0.9 ns on data and 0.45 ns on clock paths wherever these are tighter.

The SRAM Liberty limits the transition at the address and mask pins to
0.04 ns, which no kit cell can drive. The flow therefore reads run-time copies
of the SRAM views in ``build/kit/`` (``flow/kit_views.tcl``) that leave out
that line, and the SDC's own limit holds those pins. The copies of the SRAM
LEFs also give each input pin a gate area of 0.06 um2, so that antenna repair
sees the nets into the macros.

3 Flow Settings by Stage
------------------------

3.1 Stages
~~~~~~~~~~

Each stage reads the database of the stage before it and writes its own. The
stages are listed below.

=============  ==========================  ======================  ============================================================================================================================================================================================================================================================================================================================================================================================================
Stage          Script                      Output                  Main settings
=============  ==========================  ======================  ============================================================================================================================================================================================================================================================================================================================================================================================================
synthesis      ``flow/synth.tcl``          ``1_synth.v``           ss Liberty, ABC delay target 7,000 ps (3,000 ps for the derotator), clock and delay cells barred, units counted before flattening, registers named after their signals
floorplan      ``flow/floorplan.tcl``      ``2_floorplan.odb``     scan swap, L outline, clock root keep-out, macros, halos, channels, pins, taps
power grid     ``flow/pdn.tcl``            ``3_pdn.odb``           met1 rails, met4 and met5 straps, SRAM rings joined on met5
global place   ``flow/global_place.tcl``   ``4_global_place.odb``  port buffers, one tie cell for each tie load, timing driven at the slow and fast corners, density 0.60
place          ``flow/place.tcl``          ``5_place.odb``         ``repair_design``, ``repair_timing -setup``, detailed placement
scan           ``flow/scan.tcl``           ``5_1_scan.odb``        eight chains stitched by location, lockup latches between domains
clock tree     ``flow/cts.tcl``            ``6_cts.odb``           trunk from the notch pin to the fixed root, clustered tree (clock tree document), region, ``axi_clk`` and group balance, trunk diodes, setup and hold repair
scan hold      ``flow/shift_hold.tcl``     ``6_1_shift.odb``       ``shift`` then ``capture`` constraints, each in a session of its own, hold and removal repair with a 0.10 ns margin, then ``func`` and ``shift`` hold checked
global route   ``flow/global_route.tcl``   ``7_global_route.odb``  trunks routed first and alone on met4 and met5 and set aside, then the tree below them alone on met3 and met4 and set aside with its wire loads, every other net on met1 to met4, repair on routed parasitics (slew and capacitance margin 20%, hold margin 0.10 ns), the design routed again, one incremental repair round, diodes on the routes with a 30% margin, a repair round after the diodes, one more diode pass, the tree routed again alone with a diode pass of its own, a stop on overflow of a full route or on a met5 guide off the trunks
detail route   ``flow/detail_route.tcl``   ``8_0_route.odb``       guides read as written except the trunks' met5 guides on rows where the trunk rule cannot fit between the met5 straps, which move to the nearest row with a usable track, a stop on a met5 guide off the trunks, detailed routing (24 iterations) with met5 obstructed except beside the trunks, one antenna repair (10% margin, trunks aside) and a route around the diodes in the same session
route extract  ``flow/route_extract.tcl``  ``8_0_route.*.spef``    OpenRCX extraction of the route at ss and ff with the kit's rules of each corner, a session each
route repair   ``flow/route_repair.tcl``   ``8_detail_route.odb``  a ``func`` repair round on the extracted wires where needed (hold under 20 ps, a pin within 12% of its slew or capacitance limit, or an early tree branch), with the early branches of the tree lifted, the changed nets (tree and signal) kept on the global route stage's guides, repair to a 12% electrical margin and macro outputs over their capacitance limit routed again, up to three antenna rounds (10% margin), each round's nets routed step by step in the same session on worker grids of 7 gcells, with the nets of split pin ends on the grids' edges routed again, the last database whose route added no violation kept
route hold     ``flow/route_hold.tcl``     ``8_hold.odb``          ``shift`` then ``capture`` hold and removal repair on the repair stage's extraction (0.03 ns margin), each in a session of its own with an incremental global route of the changed nets, then those nets routed step by step in a third session; a stop on any violation left
ECO            ``flow/eco.tcl``            ``8_eco.odb``           on the route hold stage's extraction (kit rule sets, ss and ff): drivers over 0.81 ns of slew or their capacitance limit resized in place, nets still over a limit buffered at their driver, signal nets with a met5 wire added to the changed nets, the changed nets routed step by step, up to three antenna rounds; the input passed on where nothing changes, the route does not end clean or timing gets worse below zero
final          ``flow/final.tcl``          ``9_final.odb``         fill, netlists, OpenRCX extraction at ss and ff with the kit's rules of each corner
GDS            ``flow/gds.py``             ``9_final.gds``         KLayout merge of the DEF with the kit's cell and SRAM layouts
=============  ==========================  ======================  ============================================================================================================================================================================================================================================================================================================================================================================================================

Both OpenROAD corners, ``ss_100C_1v60`` and ``ff_n40C_1v95``, read the kit
Liberty of their corner and the typical SRAM views. The placement stages read
the ``func`` constraints with ``scan_en`` left free, so that repair also
buffers its net and repairs hold on the shift paths. ``test_mode`` stays at 0,
because with it free the reset bypass puts every register's clear under the
one-period bound of the reset ports. The placement stage frees it for its
electrical repair alone, since the constant keeps both port buffering and
repair off its net. Signals are routed on met1 to met4, and met5 carries only
power straps and clock trunks. Hold is repaired after the clock tree, again
on routed parasitics.

Hold and removal in ``shift`` and then in ``capture`` are repaired in the
scan hold stage after the clock tree, on placement estimates, and again
on the routed wires in the route hold stage, which reads the repair
stage's extraction. Run 12 repaired them on placement estimates alone and
signed off with shift and capture hold at -0.047 ns at ff and removal from
``rst_n`` at -0.050 ns. In a trial on run 12's routed database after the
repair stage's round (read with the extraction from before that round),
the route hold stage found shift removal at -0.052 ns at ff
(``u_handoff.handoff_valid_reg``) and mended it with one buffer, after
which capture stood at +0.055 ns and needed none, and its two nets routed
to 0 violations in two steps. One session
holds the constraints of one mode, since reading the ``shift`` constraints
over the ``func`` ones in one session stopped the timer with a
segmentation fault. The stage therefore runs four sessions of its own:
the ``shift`` repair, the ``capture`` repair on its result, and a check of
``func`` and one of ``shift`` on the result, since the ``capture`` repair
cannot see their paths. In ``capture`` the paths between the functional
domains are paths of ``scan_clk``, and the later tree below each clock
multiplexer is hold delay on every path from the core registers into its
domain. A check fails the stage where hold at ff is no longer met, and logs
setup at ss, which global route repairs again. Every later stage times
``func`` alone, and ``shift`` and ``capture`` are judged at sign-off.
The stage starts from the guides that the repair stage's database holds,
which cover the nets that the repair stage made. The route hold and ECO
stages stop a route where a net to route has neither wires nor a guide
(``flow/guides.tcl``), since the router leaves such a net open and counts
no violation for it.

The ECO stage (``flow/eco.tcl``) ends the flow's repairs on the route hold
stage's database. In run 15 the repair round's route had lengthened three
nets in the hub (``_035053_``, ``reg_status[49]`` and ``net21420``, from
0.024 and 0.054 pF to 0.156 and 0.194 pF), and sign-off read 14 slew pins,
up to 2.599 ns, and one capacitance pin there, which no later stage looked
at. The stage extracts its input at ss and ff with the kit's rule sets, and
every driver whose net is over 0.81 ns of slew (the 0.9 ns limit less 10%)
or over its capacitance limit at ss takes the smallest stronger cell of its
family that fits its row without moving a neighbour. A net still over a
limit, whose driver is a register, the strongest of its family or has no
room, gets a ``buf_8`` beside its driver that takes over every load; the
net keeps its guide, with the buffer's gcells added, and the driver's new
net gets a guide over the two cells' gcells. The changed nets are routed
step by step (``flow/eco_route.tcl``) and up to three antenna rounds
follow. A route that does not end clean, or a result that misses setup or
hold where the input did not (or by more than it did), leaves the input
database to ``final``, as does an input with nothing to change. Trial on
run 15's ``8_hold.odb`` (3 threads): the stage read the same 14 slew pins
and one capacitance pin as sign-off, resized 9 drivers (``_098908_``,
``nand4_2`` to ``nand4_4``: 2.599 to 1.414 ns; ``wire21420``, ``clkbuf_1``
to ``clkbuf_2``: 1.278 to 0.579 ns), buffered ``reg_status[49]``,
``_035053_`` and ``_035170_``, and routed 34 nets to 0 violations in 11
steps; its first antenna round took 2 nets to 1.

After detailed routing, the nets that carry an instance's name
(the tree names each buffer's output net after the buffer) are renamed,
since their SPEF nodes would read as that instance's pins, and the routed
wires are extracted at ss and ff, each with the kit's OpenRCX rule set of
its corner (maximum at ss, minimum at ff) and the kit's nominal via
resistance, as sign-off extracts them (``flow/extract.tcl``). Up to run
15 the flow extracted once with the platform's nominal rules for both
corners, and on run 14's routed tree that put ``core_clk``'s latest
register at 3.421 ns where sign-off read 3.546 ns, and the worst slew pin
at 0.855 ns where sign-off read 0.910 ns. The repair stage then runs a ``func`` repair round
only where hold at either corner is under 20 ps or a slew or capacitance
limit is broken, followed by the antenna rounds. Each extraction runs in a
session of its own, ahead of the repair stage's session. OpenRCX orders
the wires of every net that it extracts, and a detailed router that then
reads those wires stops with DRT-1010 on segments that join at a wire
extension. On run 09's route, extraction alone followed by a route gave
DRT-1010 on 76 nets, and the same route without the extraction gave none.
The routing stage's own repair route stopped the same way in run 09, as
did run 07's trial on run 06's routed database, for which it was not
checked whether that database had been extracted before it was written.
A whole detailed route in a new session can stop on a pin without an
access point (DRT-1231, on a net that the round did not touch). Up to run
12 the stage then removed that net's wires and started again, and the
route, which then carried reset nets of hundreds of pins, stood at 35
violations in run 11 and 294 in run 12, so the stage kept the detailed
route without its repair. The cause is a wire end that the detailed route
split on a worker's edge over a pin whose access points lie beyond that
edge (run 11: 71 such ends); a worker whose edge falls on the same gcell
line in a later session takes the pin without an access point. The
stage's rounds therefore route their nets step by step in the same
session (``flow/eco_route.tcl``), on worker grids of 7 gcells, the
router's default. The nets whose split ends lie on the edges of the grids
taken lose their wires and are routed with the round's nets; a trunk net
keeps its wires, and a grid with a trunk's split end on its edges is not
taken. Incremental steps come first, which move only the nets without
wires, then search and repair steps where violations remain. Grids
chosen to miss every split end were of 13 to 34 gcells, on which few
workers ran at once (run 18's first step of 506 nets took 34 minutes). A step that
stops the router counts as a route that did not end clean. On run 11's
routed database this took 29 nets to 0 violations in 14 steps (run
12's ECO trial record).

Antenna diodes go in at the end of the global route stage, on the routes that
the global router holds in that session. Read back from the guide file in a
new session, the same routes showed 51 nets over the rule, where they show
709 in their own session and run 08's detailed wires showed 631; the
routing stage of run 08 repaired on the guides and left 631 nets for its
antenna rounds (probe on run 08's ``7_global_route.odb``, runs/09). The
repair stage's round uses a margin of 10%, since each diode placed on a
routed design disturbs the wires around it. Up to run 12 the stage ran one
antenna round, since each round's route started over the whole design and
the first round took about an hour in runs 08 and 09 (run 09: 4,914
violations after its first iteration and 624 after its eleventh, 55
minutes later). With the step-by-step route, run 13's round took 9 nets
to 2 in 39 minutes, 18 of them in incremental steps that stood at 4
violations until the first search and repair step cleared them. The route
now leaves its incremental steps after two steps in a row that find no new
lowest count, and the stage runs up to two rounds. In a trial of the
resizing ECO on run 13's routed database (two threads), that rule ended
the incremental steps at 120, 69, 49, 34 and 53 violations with the first
version of the rule, one step without a new lowest count, and the search
and repair steps then stood at 20; the trial was stopped by its time
limit there.

The tree is set aside through the stage's diode passes, and run 13's
routed tree kept one leaf net over the rule (``clk_mid_93_clk``, 437
against 400 on met3 at a register clock pin). At the end of the stage the
tree is therefore routed again alone on met3 and met4 and gets a diode
pass of its own (two iterations, 30% margin) with every other net special.
Placed after the tree's first route, where the repairs of the stage still
follow, the pass stopped the first repair on the routes with EST-0104
(inconsistent parasitics state). In that trial, on run 13's scan hold database, the
pass found 15 tree nets over the rule and placed 30 diodes, one on each
net in each of its two iterations.

The antenna repair judges every net that is not marked special, and a
diode makes its net dirty, so that the global router routes it again; with
the trunk rule off for the incremental route, run 09 put 81 diodes on trunk
nets, routed a trunk branch on met3 for 729 um and loaded two root drivers
over 0.2 pF. The trunk nets are therefore marked special and the cells on
them firm (``trunks_aside`` in ``flow/trunk_rules.tcl``) while the global
router works beside them. Since commit 7d668a2 the trunks are routed first
and alone and set aside in this way for every later route, repair and
antenna pass of the stage, and each trunk receiver carries a diode from the
tree stage. A probe on run 09's ``8_0_route.odb`` with the
diodes on trunk nets disconnected found 3 of the 27 trunk nets over the
rule on their detailed wires: ``sample_clk`` on met4 (619 against 400),
``net20195`` on a met3 run (1,686 against 400) and
``clk_branch_u_axi_clk_mux_0`` on met4; the met3 run was one of the runs
routed off the trunk rule.

Each diode loads its net with about 1 fF. In run 09, where the diodes went
in after the last repair, 26 diode pins were over the slew limit at the end
of global route and an SRAM output drove eleven loads at 36 fF, and the
repair stage had 26 slew and 2 capacitance pins to repair on the routed
wires. The global route stage now repairs the electrical limits and
functional hold once more after the diodes, routes the changed nets
incrementally, and gives the nets that this repair changed one more diode
pass. On global routes read back from a guide file, that repair stopped with
RSZ-0074 (no route to a pin of a net without diodes), so should it stop,
the design is routed again whole and the repair tried once more.

Run 09's repair route stood at 316 violations from its 26th iteration to
its 40th, nearly all beside that run's trunk root at the centroid of the L
(x 1,300 to 1,600 um, y 900 to 1,000 um), where a resized register met the
met1 wires of its neighbours' nets. A probe on run 09's ``8_0_route.odb``
(3 threads) that also routed again every net whose met1 or met2 guides
cross a new, resized or moved cell (161 nets more) started from 2,688 violations and stood at 1,101 from
its 4th iteration to its 15th, so that was not taken into the flow. A route
of the same database in a new session with nothing changed (8 threads)
found 1 violation in its first iteration, so the new session alone does not
disturb the region. The stage now stops each route at 25 iterations, builds
on a route only where it ended with no more violations than the route it
started from, and otherwise keeps the last such database (the routed
database it started from, until a round of its own qualifies), saying so
in ``reports/8_route_steps.txt``. Where the detailed route ended with
violations and no repair round ran, the nets named in its report (trunk
and supply nets aside) lose their wires and are routed again before the
antenna rounds. In run 11 the route after a repair round of one resized
cell stood at 35 violations beside the trunk root, so the stage kept the
detailed route and ran no antenna round, and in run 12 it stood at 294
in the hub with the same outcome. The kept copy is dated when it
is written, since the copy otherwise keeps its source's date and make
then runs the stage again. Since run 12 the routing stage itself makes one
antenna repair on its detailed routes and routes again around the diodes
in its own session, before any extraction (first run in run 13).

Both routes of the routing stage end after 24 iterations. Run 14's two
routes reached 3 violations at their 21st and 20th iterations and stood
there to the end of a 40-iteration schedule, and the repair stage's
step-by-step route cleared them; run 13's first route went from 2 at its
21st iteration to 0 at its 30th. What the routes leave goes to the repair
stage.

Global routing of every net other than a trunk ends at met4, and the
global route stage stops on a met5 guide of any other net. The global
router gives its clock range only to clock nets that reach no register
clock pin; the tree's leaf nets take the signal range. Up to run 12 the
tree routed with the signals on met1 to met4, and run 12's routed tree had
128 mm of its 171 mm of wire on met1 and met2, whose resistance per um is
5.7 times that of met3 and met4: the extracted tree was 0.49 ns later and
0.63 ns more skewed than the tree stage's estimate, which takes met4's
resistance. Since commit 9c6ef51 the tree routes alone after the trunks,
with both ranges at met3 and met4, and is set aside with its wire loads;
a tree net whose sink moved in a later legalization is routed again alone
at the end of the stage. A probe on run 12's scan hold database left no
tree guide on met1 or met2 longer than a gcell, and the signal route after
it had no overflow. The detailed
route stage reads the guides as they are written and stops on such a guide
too.

The detailed router needs met5 in its signal range for the trunks, and the
first routed run still put 24 other nets there despite their guides. Each
detailed route therefore runs with met5 obstructions everywhere except in
corridors 4 um either side of the trunks' met5 guides, over the SRAMs too,
and the obstructions are removed before the database is written. The
obstructions follow the corridors' own edges, so met5 is open only within
4 um of a trunk. The route repair, route hold and ECO stages obstruct met5
in the same way, and the ECO stage routes every signal net with a met5
wire again below met5. The global router's incremental maze stage stops with GRT-0183 on the trunk rule, so the trunks
lose the rule while the global router works after detailed routing and get
it back before each detailed route.

The met5 supply straps are 1.6 um wide every 13.6 um, and the met5 tracks
lie every 3.4 um. A trunk wire on met5 is 3.2 um wide and keeps 3.2 um
from a strap, so one track in each 12 um gap between straps can carry it.
The global router counts met5 capacity by gcell row (6.9 um) and may put a
trunk's met5 run on a row with no such track, such as a row that a strap
crosses; the detailed router then runs the trunk on met3 in that row. The
detailed route stage (``trunk_guides_copy`` in ``flow/trunk_guides.tcl``)
therefore moves each trunk met5 guide box whose rows hold no usable track
to the nearest row that holds one, adds a met4 guide over both rows, and
stops if no usable track lies within two rows. The log lists each moved
box and every trunk wire off met4 and met5 longer than 15 um after each
route; the trunk report stays the check.

3.2 Make Targets
~~~~~~~~~~~~~~~~

Make reruns a stage when the content of one of its inputs changes. Each stage
has a stamp that holds the hashes of its scripts, settings, constraints and
input database, and the stamp is rewritten only when the hashes change. The
targets are listed below. ``THREADS`` (8 by default) sets the OpenROAD thread
count.

===================  ===========================================================================================
Target               Action
===================  ===========================================================================================
``place``            every stage through detailed placement
``image``            picture of the placed design, ``reports/5_place.png``
``ci-place``         the flow through global placement and the three checks below
``check-place``      unconstrained endpoints and unmatched names in every mode, macros legal, supply pins joined
``check-floorplan``  utilization of the L, macro rules, notch, pin edges, layers, scan
``check-derates``    the derates in each mode at each corner
``test-derates``     ``check_derates`` on ``func`` without aging, ``capture`` without SRAM derate, must fail
``test-floorplan``   ``check_floorplan`` on settings with a macro in the notch must fail
``scan``             the scan stage, ``check-floorplan-scan`` and ``check-scan`` check it
``shift_hold``       every stage through the scan hold stage
``test-shift-hold``  the scan hold stage's ``func`` check on a copy without the hold-repair cells of a worst hold path must fail
``global_route``     every stage through global route
``detail_route``     detailed routing, the repair round where needed and the antenna rounds
``route_hold``       ``shift`` and ``capture`` hold and removal repair on the routed wires and the route of its cells
``test-guides``      the guide check of the route hold and ECO stages on a copy with one net's wires and guides taken off must fail
``test-trunk-fit``   the trunk guide fit must move a met5 box off a row with no usable track and stop with every row covered by a strap
``final``            fill, netlists and extraction
``gds``, ``views``   the GDS, and every view of section 3.3, each read back
``test-views``       each view's read-back on a view cut short, and the abstract's on one that blocks the notch
``signoff``          the views, the sign-off command and every project script (sign-off document)
===================  ===========================================================================================

``VIEWS_ONLY=1`` takes ``9_final.odb`` as it stands and checks none of the
stages before it. It serves a build copied from an earlier commit whose
stage scripts have changed since.

The start utilization is held to 46% within one point. The band takes the
rounding of the outline to rows and sites and the drift of the netlist after
the outline is fixed, about 4,000 cells.

3.3 Views
~~~~~~~~~

The views for the integrating level are built from the final database into
``build/serang_acq/views/`` and read back by the tool that consumes them.
Each passing read-back leaves a file in ``views/checks/``, so that a view
that failed is checked again on the next run. The views are listed below,
and the integration datasheet describes them for the integrating level.

==============================  ==========================  ===========================================
View                            Made by                     Read back by
==============================  ==========================  ===========================================
``serang_acq.gds``              ``flow/gds.py``             ``scripts/check_gds.py`` (KLayout)
``serang_acq.lef``              ``flow/abstract.py``        ``scripts/check_abstract.py`` (OpenROAD)
``serang_acq.v``, ``_power.v``  ``flow/final.tcl``          ``scripts/check_views.tcl`` (OpenSTA)
``serang_acq_CORNER.spef``      ``flow/view_spef.tcl``      ``scripts/check_views.tcl``
``serang_acq_CORNER.lib``       ``flow/timing_model.tcl``   ``scripts/check_views.tcl``
``serang_acq_MODE.sdc``         ``flow/final_sdc.tcl``      ``scripts/check_views.tcl``
==============================  ==========================  ===========================================

The modes are ``VIEW_MODES`` in the Makefile: ``func``, ``shift`` and
``capture``. The abstract is the one that
``write_abstract_lef`` writes, with two changes. Its obstructions are
replaced by the L on every routing and cut layer, with a window of one
pitch around each pin on its layer, because the writer blocks either the
whole bounding box or every shape of the block, and the notch must stay
open. Each signal pin gets its antenna areas, which the writer leaves out,
from the pin's routed wires and the kit's cell views. The notch is taken
from the database, where it is the die polygon or, as the flow draws it,
the obstructions that reach the die's northeast corner.

Each corner's SPEF is extracted with the kit's OpenRCX rules of that corner
(maximum at ss, nominal at tt, minimum at ff) and the kit's nominal via
resistance, and the Liberty model of the corner is written on it. The
model's supply ports are turned into ``pg_pin`` groups.
