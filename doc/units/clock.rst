Clock Tree and Global Route
===========================

The clock tree stage (``flow/cts.tcl``) builds the ``core_clk`` trunk and
every tree below it by script, balances the regions and ``axi_clk``, and
repairs setup and hold with propagated clocks. It reads the scan-stitched
database ``5_1_scan`` (or the stage named by ``CTS_INPUT``) and writes
``6_cts.odb``. The global route stage (``flow/global_route.tcl``) reads
``6_1_shift.odb``, the result of the scan hold stage, routes it, repairs it
on the routes and writes ``7_global_route.odb``.

1 Trunk
-------

1.1 Structure
~~~~~~~~~~~~~

Every ``core_clk`` sink on the ``clk`` port net is taken off that net. The
``clk`` pin stands on the notch's south edge beside its inner corner, and
the port drives one ``clkbuf_16`` (``clk_trunk_0``) placed inside the core
15 um below the pin. ``clk_trunk_0`` drives the run to the root in one
segment. At the root one ``clkbuf_16`` for each region
(``clk_root_REGION``) drives the branch to that region's first-level buffer
(``clk_tap_REGION``), and one for each clock multiplexer
(``clk_root_u_axi_clk_mux``, ``clk_root_u_smp_clk_mux``) drives the branch
to the multiplexer's shift input. A run longer than one segment is split
by ``clkbuf_16`` repeaters (``clk_trunk_N``, ``clk_branch_NAME_N``) at
equal distances along its path, vertical leg first.

Each trunk net is planned as sign-off extracts it: 0.235 fF for each um
of the half perimeter of its pins and 8.9 fF for each receiver, a
``clkbuf_16`` input with its diode. Run 15's detailed route, extracted
with the kit's maximum rules at ss as sign-off extracts it, carried 0.17
to 0.25 fF of wire for each um of routed trunk and up to 0.232 fF for each
um of half perimeter (``clk_root_equalizer``), and put ``clk_trunk_0`` at
0.207 pF, ``clk_root_nw_arm`` at 0.211 pF and ``clk_root_equalizer`` at
0.201 pF, with runs of 610 to 800 um; sign-off's own extraction of the
final database read 0.209, 0.213 and 0.200 pF, against the 0.2 pF allowed
on a trunk driver. Up to run 15 a segment was 800 um, from run 08's extraction of
about 0.2 fF/um with the pins. A segment to one receiver is now at most
(0.2 - 0.0089) / 0.235e-3 = 813 um, and a branch to a first-level buffer
with up to three twins and a gates buffer, 12 um apart, reaches at most
(0.195 - 5 x 0.0089) / 0.235e-3 - 48 = 592 um, which leaves 5 fF for the
spread of those receivers. The stage writes each trunk net's planned load
to ``reports/6_cts_trunk.txt`` and stops on one over 0.2 pF.

The root is fixed in the settings (``clock_root``) and is not derived from
the placed loads. The floorplan puts a soft placement blockage of 120 x
22 um around it, and the seven root drivers stand in one row across it at a
12 um pitch. The places are given below in um from the core's southwest
corner. The multiplexers' places depend on placement and are those of run
12.

==========================  =====================  ==========================================
Item                        Place                  Note
==========================  =====================  ==========================================
``clk`` pin                 (1,692.80, 1,117.42)   met2, (1,702.92, 1,128.30) on the die
``clk_trunk_0``             (1,692.80, 1,102.42)   15 um below the pin
root                        (1,500.00, 790.00)     keep-out of 120 x 22 um
``u_axi_clk_mux.u_cell``    (1,925.2, 416.9)       centre of the ``axi_clk`` clock pins
``u_smp_clk_mux.u_cell``    (193.8, 1,028.0)       centre of the ``sample_clk`` clock pins
==========================  =====================  ==========================================

The ``clk`` pin group is set 20 um east of the die's notch corner, which
the pin pitch of 2.76 um rounds up to 22.08 um. The root lies south of the
hub's read select and broadcast, and outside the area where the repair
routes of runs 09 and 11 did not converge (x 1,300 to 1,600 um, y 850 to
1,060 um). The root lies within two segments of each clock multiplexer,
both where placement puts it and where the stage moves it. In run 11 the pin stood on the south
edge between ``cap1`` and ``cap2`` and the root at the centroid of the L,
and the run between them had a repeater (``clk_trunk_1``).

Up to run 15 the root stood at (1,450, 700) um, and the net from
``clk_trunk_0`` to the seven root drivers ran 628 um (met4 and met5) and
carried 0.207 pF on run 15's extraction with the kit's maximum rules, of
which 0.062 pF are the drivers' inputs and their diodes. Within 0.2 pF
that net's half perimeter is at most about 585 um, so the root moved
toward the pin. On run 15's floorplan inputs (3 threads, the flow from the
floorplan to the global route with the trunk plan above) the root at
(1,500, 790) um gave the figures below, against run 15's own stages.

=============================================  ===============  ===============
Figure                                         Run 15           Trial
=============================================  ===============  ===============
root                                           (1,450, 700)     (1,500, 790)
``clk_trunk_0`` half perimeter, plan           692 um (1)       552 um, 0.192 pF
largest planned trunk load                     -                0.199 pF
                                                                (``clk_root_u_smp_clk_mux``)
tree stage: latest register after the balance  3.242 ns         3.183 ns
tree stage: setup / hold after repair          +0.039 /         +0.084 /
                                               +0.039 ns        +0.043 ns
scan hold stage, ``core_clk`` insertion, skew  3.271, 0.426 ns  3.247, 0.430 ns
with ``axi_clk`` (clock report, estimate, ss)
``scan_clk`` in ``shift``, same report         3.275, 0.407 ns  3.247, 0.430 ns
global route: end setup / hold                 -0.113 /         -0.012 /
                                               +0.100 ns        +0.100 ns
global route: overflow                         0                0
=============================================  ===============  ===============

(1) Run 15's tree stage with the trunk plan on its own scan database and
the root at (1,450, 700) um, the tree stage alone; it stopped on
``clk_trunk_0`` planned at 0.225 pF, and its latest register was 3.227 ns.

The root should stand where the latest first-level buffer is earliest. The
stage logs the length from ``clk_trunk_0`` through the root to the farthest
region centre, for the root and for the best point of a 25 um grid over the
core's southern half. In run 12 it was 2,038 um through the root and
1,552 um through (1,700, 675) um. The length is a measure of distance and
not of timing, and a tree from the grid point was not tried.

1.2 Layers and Width
~~~~~~~~~~~~~~~~~~~~

The trunk nets, from the ``clk`` port to the inputs of the first-level
buffers and of the multiplexers' shift inputs, carry the non-default rule
``clock_trunk``. It sets twice the default width and twice the default
spacing on met4 and met5 and leaves the other layers at their defaults, so
that pin access stays ordinary. The widths are listed below.

=====  ===============  ==============  ================
Layer  Default width    Trunk width     Trunk spacing
=====  ===============  ==============  ================
met4   0.30 um          0.60 um         twice default
met5   1.60 um          3.20 um         twice default
=====  ===============  ==============  ================

An 800 um segment on met5 at twice the width is far over the antenna ratio
at the buffer input that it reaches. Every trunk receiver therefore gets a
``diode_2`` beside it at the tree stage (25 in run 12, 32 in the tree-stage
trials on run 13's scan database, which have more first-level buffers),
since the antenna
repair at global route leaves the trunks aside. Section 3 gives how the
global router is held to the trunk layers.

1.3 Regions
~~~~~~~~~~~

The regions are derived from the placed loads of the area level (mid
buffers, clock gates with their registers, and the SRAM clock buffers) and
from the large clock gates. Each is assigned to the nearest of five seeds,
and each seed then moves to the centre of its loads for eight rounds. The
first-level buffer of a region is placed at that centre, or 592 um from
the root on the way there (vertical leg first) when the centre is farther,
since a repeater would add a stage that every other region must then match.
The seeds, in um from the core's southwest corner, are west (500, 550), hub
(1,325, 1,100), NW arm (800, 1,700), equalizer (2,450, 800) and AXI (2,300,
250).

Each clock multiplexer's shift input (``A1``) gets a root driver and a
branch of its own, split into equal segments, so that ``scan_clk`` reaches
the multiplexer as early as a first-level buffer of the core tree. In run
12 the ``axi_clk`` multiplexer's branch is 758 um (one segment) and the
``sample_clk`` multiplexer's 1,584 um (two segments). In run 11 these
branches started beside the nearest first-level buffer.

2 Trees
-------

2.1 Levels
~~~~~~~~~~

The tree builder of the first run put three or four buffer levels under
each first-level buffer and missed the insertion delay by 1.7 ns (run 03).
The tree below the first-level buffers is therefore built by the stage
itself, by clustering the loads of each level. Every register clock pin sits
three drivers below its region's first-level buffer, as listed below.

======  ===============================================  ===================
Level   Drives                                           Cell
======  ===============================================  ===================
group   area buffers and large clock gates of a quarter  ``clkbuf_16``
area    mid buffers, clock gates, SRAM clock buffers     ``clkbuf_16``
mid     free registers                                   ``clkbuf_16``
gate    its own registers, in a mid's place              ``sdlclkp_4``
leaf    registers behind a large clock gate              ``clkbuf_8``
SRAM    one macro clock pin                              ``clkbuf_8``
======  ===============================================  ===================

The first-level buffer drives the group buffers of the four quarters of its
region, or of more parts where a quarter would load its group buffer past
the group limit. A first-level buffer that can drive the area buffers and
large gates itself within ``tap_cap`` (0.22 pF) on the group estimate below
drives them without a group level. No region met this in run 12. Where the
group buffers at their groups' centres would load the first-level buffer
past 0.22 pF, they are split in two halves by place, and into four parts
where a half would still be over 0.275 pF (1.25 times 0.22 pF). A further
first-level buffer beside the first (``clk_tap_REGION_twin``,
``clk_tap_REGION_twin_2``, ``clk_tap_REGION_twin_3``) drives each part after
the first. The group buffers of each part then move toward their driver
along the lines to their centres until it is within 0.22 pF, so that the
group nets take that wire. With halves only, the far groups of the west, NW
arm and AXI regions moved to 0.41 to 0.60 of their distance, and
``clk_axi_group_8`` drove 0.225 pF at 0.63 ns on the way to the latest
registers of the tree. With four parts the far part of each of these regions
moves to 0.47 to 0.63 of its distance and the near parts do not move. The
west, NW arm and AXI regions now have four first-level buffers each, and the
hub and equalizer two. The group estimate counts 3 fF for a ``clkbuf_16``
input of 7.5 fF and the legalizer spreads the moved buffers, so one move
left ``clk_tap_hub`` at 0.37 pF in run 08. After legalization the load of
every first-level buffer and clock multiplexer is therefore read from the
timer's estimate, and its loads move again until it is within 2% of 0.22 pF,
in up to four rounds. On that estimate a ``clkbuf_16`` reaches about 0.34 ns
of slew at ss at 0.22 pF, and run 08's extraction added about 10% to the
estimated tree slews.

Below the first level, the loads of a level are split in two at the median of
their longer side until each group has few enough loads and an estimated
load within the limit listed below. The estimate counts 3 fF for each pin
and a Steiner estimate of the wire from the group's bounding box,
(W + H)(0.5 + 0.25 sqrt(n)) for n pins, at the kit's 0.215 fF/um clock wire.
Each buffer is placed at the centre of its group. The mid and leaf limits
keep register clock pins under 0.15 ns at tt, the limit of the sign-off
command. The area and group limits sit below what the slew needs, since at
0.20 and 0.22 pF the timer saw up to 0.24 pF on those buffers and 0.6 ns a
stage at ss, and those stages held the latest registers of the tree. At a
group limit of 0.16 pF the latest registers still sat behind group buffers
of 0.12 to 0.23 pF at 0.5 to 0.63 ns, which also gave their clock gates an
input slew near 0.3 ns, so the group limit is 0.12 pF.

======  ===============  ===========
Level   Loads            Load limit
======  ===============  ===========
group   one quarter      0.12 pF
area    8                0.12 pF
mid     20               0.10 pF
leaf    16               0.05 pF
======  ===============  ===========

A clock gate with more than 12 registers, or whose pins, its own included,
make more than 0.04 pF, is a large gate. The ``sdlclkp_4`` output reaches
0.15 ns at tt near 0.045 pF. The registers of a large gate hang on leaf
buffers below it, and it hangs on a group buffer, so that its registers stay
three levels below the first-level buffer. Gates clocked by a large gate
hang on it directly. The leaves of a gate whose registers spread over a wide
bank loaded it with up to 0.15 pF, so they move toward the gate until it
sees 0.05 pF, by at most 100 um, and where it still sees more than 0.07 pF a
``clkbuf_16`` beside the gate drives them. The move aims below the driver
limit because the ``sdlclkp_4`` delay grows by about 3.3 ns/pF at ss and a
``clkbuf_8`` leaf's by about 1.9 ns/pF, and the wire that the move takes off
the gate is shared among its leaves. Such a gate has its registers one level
deeper than the rest, so it hangs one level higher, on a first-level buffer
of its own (``clk_tap_REGION_gates``) beside ``clk_tap_REGION`` on the same
branch.

A tree buffer whose loads still see more than 0.40 ns at ss on the timer's
estimate gets a twin that drives the far half of them. The twin stands at
the centre of that half, except on a first-level net, where it stands beside
its original so that the first-level load does not grow. The check is made
again after the balance buffers of section 2.2, which load some of these
nets again. A clock gate whose loads see more than 0.40 ns gets a
``clkbuf_16`` driver beside it (``clk_gate_driver_N``), since its leaves can
load it past its estimate where they lie far apart (10 gates in run 12).

A group or area buffer with a single load has no half to give a twin. Where
that load still sees more than 0.40 ns, the buffer moves toward it until
its own net and its input net carry about the same load. The wire's
resistance adds little at these lengths, so the move only shifts
capacitance from one driver to the other. ``clk_nw_arm_group_1``, which
carries the clock to the SRAM clock buffers in the NW corner about 2,100 um
from its first-level buffer, moved 178 um and left 0.297 pF for about
0.26 pF on each side.

Each clock multiplexer (``u_axi_clk_mux.u_cell``, ``u_smp_clk_mux.u_cell``)
is moved to the centre of its domain's clock pins and resized from
``mux2_2`` to ``mux2_8``. Each domain holds about 200 registers, so the
multiplexer drives its domain's area buffers and large gates itself, with
no domain root buffer and no group level below it. Large gates with a
driver of their own hang on the multiplexer as well. Up to run 12 they hung
on a ``clkbuf_16`` beside it (``clk_axi_domain_root_gates``), which put
their registers two levels below the rest of the domain, and on run 13's
scan database ``u_axi.u_w.g_group[0]`` then held the latest ``axi_clk``
registers at 3.286 ns, 0.47 ns of it in that buffer. The ``mux2_8`` reached
0.45 ns of slew at ss at 0.171 pF, so the area buffers move toward the
multiplexer until it is within 0.15 pF, on the group estimate and again on
the timer's. ``scan_clk`` then reaches these registers through the root
driver, the branch, the multiplexer, an area buffer and a mid. The trials
that led to this arrangement are given in section 5.2.

2.2 Balance
~~~~~~~~~~~

The regions arrive apart, since their trunk branches and sizes differ. The
mean register arrival of each region is measured at the slow corner, and a
``clkbuf_16`` (``clk_balance_REGION_N``) is inserted at the driver end of
the branch of each region that is more than 0.15 ns earlier than the
slowest region, between the root driver and the branch, until none is.
There it takes the branch's wire off the root driver. In run 11, with the
balance buffer at the branch's far end, ``clk_root_equalizer`` drove the
whole branch and extracted at 0.212 pF. A region whose latest register
would then pass the latest register of the tree is left as it is, since
such a buffer adds up to 0.4 ns at ss. The added nets carry the trunk
rule.

``axi_clk`` arrives with ``core_clk`` at the ports, and its tree is
shallower. Its port lies about 840 um of Manhattan distance from its
multiplexer, and in run 14 that unbuffered run reached the first delay
cell with 0.501 ns of slew at ss, so a ``clkbuf_16`` beside the port
drives it. On run 14's scan database the tree stage then gave 0.400 ns of
slew at most at ss, at ``clk_nw_arm_area_0/A``, on its estimate. The core_clk and axi_clk registers that exchange data are found
from the timing paths between the two clocks, and delay cells
(``clkdlybuf4s50_2`` while the gap exceeds 0.9 ns, ``clkbuf_2`` after) are
placed ahead of the ``axi_clk`` mux input until the axi_clk mean is within
0.10 ns of the core_clk mean, and also until the functional input ``A0`` is
within 0.10 ns of the shift input ``A1``. They sit on the functional input
only, so the shift path through the mux is unchanged. In ``shift`` and
``capture`` ``scan_clk`` reaches the ``axi_clk`` registers through ``A1``,
and with the mean alone ``A0`` stayed 0.19 ns ahead of it, so that
``scan_clk`` reached 3.356 ns in the ``axi_clk`` domain against 3.093 ns
for ``axi_clk`` in ``func``. With both inputs matched, the ``axi_clk``
registers that exchange data with ``core_clk`` arrive 0.13 ns after their
``core_clk`` partners on the stage's mean.

Group buffers at different distances from their first-level buffer still
differ by up to 0.3 ns within a region. In two rounds, every load of a
first-level buffer, of its twin and of the ``axi_clk`` multiplexer that is
more than 0.15 ns earlier than the slowest region gets a ``clkbuf_8`` ahead
of it, under the same condition on its latest register. Last, every branch
below them and below the gates buffers whose earliest register arrives more
than 0.40 ns before the latest register of the tree gets a ``clkbuf_8``
ahead of it, or, where its own latest register stands in the way, its
branches one level down do. This runs three times, since a buffer ahead of
a lightly loaded branch adds only 0.25 ns. The window sits 0.1 ns inside
the 0.5 ns of skew that the stage builds to, because a branch whose own
spread blocks its lift stays where it is. At a window of 0.45 ns the
earliest ``axi_clk`` register ended 0.488 ns before the latest register.

2.3 Balance on the Routed Wires
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The stage balances on its own estimate, and the routed tree departs from
it branch by branch. On run 13's final database the extracted wire load of
the long tree nets was 0.54 to 1.15 times the estimate (``clk_tap_west``
0.096 pF against 0.176 pF), the registers arrived from 0.46 ns earlier to
0.09 ns later than estimated, and the skew of ``core_clk`` and ``axi_clk``
grew from the estimate's 0.58 ns to 0.90 ns. Changing the estimate's wire
capacitance for all clock nets moved every arrival together and left their
spread against the extraction at 0.08 to 0.09 ns (one standard deviation),
so the tree is balanced once more where its wires are known.

The repair stage reads the extraction of the detailed route and lifts the
early branches there in the way of section 2.2. The window is again
0.40 ns below the latest register of the two trees, a lift may not bring a
branch's own latest register within 0.30 ns of that register, and no lift
goes on a trunk net. The ``axi_clk`` tree is taken from its
multiplexer's output, since a lift ahead of the multiplexer would delay
``axi_clk`` and not ``scan_clk``. A net that loses a load to a lift keeps its extracted
wire load as a set load while later lifts are planned and while the
round's hold repair runs. The lifts are part of the stage's repair round,
whose hold repair, legalization and step-by-step route take them in. On
run 13's routed database the plan lifted 222 branches in three rounds and
took the registers from 2.686 to 3.589 ns up to 3.192 to 3.591 ns with the
set loads, and the round's repair then resized 5 cells, placed 30 hold buffers and left
functional setup at +0.431 ns at ss and hold at +0.051 ns at ff. That
database was not routed again, so these are the timer's figures before a
route.

Run 14 is the first routed run of the balance. On the extraction of its
detailed route the two trees reached from 2.529 to 3.325 ns at ss, the
plan lifted 128 branches in three rounds, and the flow's extraction of
the final database gave ``core_clk`` 3.421 ns of insertion and 0.524 ns
of skew with ``axi_clk`` in ``func`` at ss, within both limits. In
``shift`` the skew of ``scan_clk`` was 0.647 ns, since the ``sample_clk``
domain, which ``scan_clk`` reaches through its multiplexer's shift input,
was not part of the plan. The plan now takes that domain too, at its
shift arrival: its arrivals in ``func`` are moved by the lead of the
multiplexer's shift input over its functional input. On run 14's routed
database that plan lifted 107 branches in its first round and 138 in
three rounds, against 99 and 128 without that domain; it has not been
routed.

In run 14 the latest register of ``core_clk`` was at 3.325 ns on the
extraction that the plan read and at 3.421 ns on the extraction of the
stage's route. Pin by pin along its clock path the gap lay on one net:
``clk_hub_group_16_clk``, where a lift 11 um from the load that it took
over had come with 661 um of wire against the former 349 um (0.138 pF
against 0.078 pF), through a loop north of the hub; of the 2,020 tree
nets that both extractions hold, no other changed by more than 0.010 pF.
The round's incremental global route had routed the changed tree nets
among the signals and around the hub's congestion, where the global route
stage routes the tree alone. A changed tree net now keeps the guide that
the global route stage gave it, with a box on every layer up to met4 from
each of its pins outside it to the nearest gcell of that guide; a net with
a pin more than four gcells away, and a new net, keep the incremental
route's guide. On run 14's routed database (3 threads, the stage's
repair round alone) the 59 changed tree nets that are not new kept their
former guides with 645 boxes added, the round's route went from 1,135
violations after its first step to 0 after its seventeenth, and the
flow's extraction of that route gave ``core_clk`` 3.339 ns of insertion
and 0.412 ns of skew with ``axi_clk`` at ss in ``func``, and ``scan_clk``
0.563 ns of skew in ``shift``. The flow's extraction of run 14's own
repair stage database gave 3.421 and 0.528 ns, and that of its final
database 0.647 ns in ``shift``.

2.4 Repair
~~~~~~~~~~

After the tree, ``clock_tree_built`` is set and the ``func`` constraints are
read again, so that clocks are propagated and the port budgets count from the
built tree. Setup is repaired at the slow corner and hold at the fast corner
with a margin of 0.05 ns above the SDC's 0.05 ns uncertainty, then the design
is legalized.

3 Global Route
--------------

Signals route on met1 to met4, and met5 carries only the power straps and
the trunks. The trunks are every net with the trunk rule: the ``core_clk``
nets from the ``clk`` port to the first-level buffers and to the
multiplexers' shift inputs. The ``axi_clk`` and ``sample_clk`` runs from
their ports through the balance cells to the multiplexers carry no trunk
rule and route with the signals as tree nets. In run 11 they carried it,
and the 1,868 overflow of its second full route sat on the nets of the
``axi_clk`` delay cells.

The trunks are routed first and alone, on met4 and met5, with every other
net marked special for that command. They are then set aside (their nets
special and their cells firm) for every later route, repair and antenna
pass of the stage. The tree below them, every other net that the router
takes for a clock (the ``axi_clk`` and ``sample_clk`` runs and every leaf
net included), is routed next and alone, with both the signal and the
clock layer range at met3 and met4, and set aside in the same way, its
drivers firm and its sinks left placed. The global router gives its clock
range only to clock nets that reach no register clock pin, so a leaf net
takes the signal range: run 12 routed the tree with the signals, and 128 mm
of its 171 mm of routed wire lay on met1 and met2, whose resistance per um
is 5.7 times that of met3 and met4, the layers that the tree stage's
estimate assumes. Its extracted tree was 0.49 ns later and 0.63 ns more
skewed than that estimate. Every later route runs with both ranges at
met1 to met4, so that no net other than a trunk can get met5. A net that is
set aside has no wires in an estimate on the routes, so the wire load of
each trunk and tree net from its own route is set on the net in the timer
(``set_load``, in pF; run 12 passed farads, which the timer took as no
load). On met3 to met5 the wire resistance of a tree net adds a few ps at
most, which the set load leaves out. At the end of the stage, a tree net
whose sink moved in a legalization is routed again alone (161 nets in
run 13), both come back, and the guides are written. The clocks are ideal
while the router works. The layer ranges and adjustments are set again
before each command, because a second command in one session otherwise
gave met5 to over 500 signal nets.

The layer adjustments below are set in the global route stage and not
before placement, because the placer reads them too. Higher values on met1
and met2 (0.60 and 0.45) left the router with overflow after 30 extra
iterations, so the lower layers keep these.

=====  ==========
Layer  Adjustment
=====  ==========
met1   0.45
met2   0.35
met3   0.10
met4   0.10
met5   0.10
=====  ==========

After the first full route, the electrical limits, setup and hold are
repaired on the routes' parasitics, the cells are legalized and the whole
design is routed again. A full route stops the stage on overflow, and the
incremental routes after the later repairs and diode passes allow it. The
stage also stops on any met5 guide of a net other than a trunk. A probe of
this routing on run 11's database routed the trunks in 4 s and every other
net in 57 s, with no overflow and no met5 guide off the trunks. Run 11's own
second route had given met5 guides to 210 nets, 198 of them not trunks,
most of them in the hub at x 1,300 to 1,650 um and y 850 to 1,010 um and
not over an SRAM.

The routes are written as guides (``7_global_route.guide``) and the
congestion report as ``reports/7_congestion.rpt``. The detailed route
stage reads the guides as they are written, stops on a met5 guide of a net
other than a trunk (design review S5), and moves each trunk met5 guide off
a gcell row where the trunk rule cannot fit between the met5 straps. The
straps are 1.6 um wide every 13.6 um and the met5 tracks lie every 3.4 um,
so a 3.2 um trunk wire that keeps 3.2 um from the straps has one usable
track in each gap. The global router counts capacity by 6.9 um row and may
place a trunk on a row without one, where the detailed router would run
that trunk on met3.

4 Checks
--------

Two project scripts check the clock structure. ``make check-clocks`` runs
``scripts/clock_report.tcl`` on ``CLOCK_STAGE`` (``6_cts`` by default) and
``make check-trunk`` runs ``scripts/trunk_report.tcl`` on ``7_global_route``.
``make clock-report`` and ``make trunk-report`` run the same scripts on the
final database with its extracted parasitics. Each fails where one figure is
over its limit. The limits are listed below.

==================================  ===============  ================================================
Figure                              Limit            Measured at
==================================  ===============  ================================================
clock slew at every tree pin        0.45 ns          every mode and corner
insertion delay from a clock port   3.5 ns           every mode and corner
skew, macro pins included           0.6 ns           ``core_clk`` with ``axi_clk``, each other clock
port registers to their mean        0.25 ns          each clock
trunk segment layer                 met4 or met5     every guide longer than its gcell
trunk segment width                 2 x default      every such guide
trunk driver load                   0.2 pF           every trunk driver
==================================  ===============  ================================================

The clock script reads each mode and corner in a session of its own with one
corner loaded. Its modes are ``func``, ``shift`` and ``capture``, and in
``shift`` and ``capture`` ``scan_clk`` takes the multiplexers' shift inputs.
The tree pins are
found from the clock ports through buffers, inverters, clock gates and the
mux input that the mode selects. The registers of each clock are taken from
the timer, so that a clock passes a mux only where the mode lets it, and the
macro clock pins go with the clock that reaches them. ``scan_clk`` is judged
over all its registers. Latency is the late arrival at each clock pin.
Without a SPEF of the stage (``STAGE.CORNER.spef``), parasitics are
estimated from placement with the kit's wire values, so figures before
extraction are estimates.

The trunk script follows the trunk from the ``clk`` port to the first-level
buffers and the multiplexers' shift inputs, past the trunk diodes, and reads
the routed wires of each net, or its global route guides before detailed
routing. A guide longer than 1.5 times its own width is a segment, and
shorter guides are pin access and vias. Each segment is listed with its
layer, length and width from the net's rule. The script also fails on any
other net with a met5 wire or guide. Loads come from the extracted
parasitics at the slow corner where they exist, and are otherwise estimated
with met5 wires.

5 Figures
---------

5.1 Tree-Stage Trials on Run 13's Scan Database
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The tree stage was run on run 13's ``5_1_scan.odb`` at two threads, once
for each change of sections 2.1 and 2.2. The stage builds to about 3.3 ns
of insertion and 0.5 ns of skew at ss on its own estimate, so that the
routed tree keeps margin to the limits of section 4. Every figure below is
an estimate at the tree stage, with parasitics estimated from placement,
and none of these trees was routed or extracted. The clock report on the
stage's database before the trials and on the rebuild after the last one
gives the figures below.

==========================================  ========  =========================  ==========================
Figure                                      Limit     Before the trials          After the trials
==========================================  ========  =========================  ==========================
``core_clk`` insertion, ``func``, ss        3.5 ns    3.490 ns                   3.277 ns
``core_clk`` earliest register, ss          -         2.911 ns                   2.830 ns
``axi_clk`` insertion, ``func``, ss         3.5 ns    3.284 ns                   3.064 ns
skew, ``core_clk`` and ``axi_clk``, ss      0.6 ns    0.579 ns                   0.447 ns
skew, ``core_clk`` and ``axi_clk``, tt/ff   0.6 ns    0.378 / 0.270 ns           0.268 / 0.216 ns
``scan_clk`` insertion, ``shift``, ss       3.5 ns    3.490 ns                   3.277 ns
``scan_clk`` skew, ``shift``, ss            0.6 ns    0.579 ns                   0.447 ns
``scan_clk``, ``capture``, ss               3.5 ns,   3.490 ns, 0.579 ns         3.277 ns, 0.447 ns
                                            0.6 ns
worst tree pin slew, ss                     0.45 ns   0.492 ns, 2 pins over      0.403 ns, none over
worst register clock pin slew, tt           0.15 ns   0.108 ns                   0.108 ns
trunk driver load, met4 estimate            0.2 pF    0.158 pF                   0.159 pF
``core_clk`` port registers, ``func``, ss   0.25 ns   0.135 ns from the mean     0.188 ns from the mean
``scan_clk`` port registers, ``shift``, ss  0.25 ns   0.224 ns from the mean     0.200 ns from the mean
clock report                                -         FAIL (9)                   PASS
==========================================  ========  =========================  ==========================

The worst tree pin before the trials was ``clk_nw_arm_area_0/A`` and after
them is the ``axi_clk`` port's first delay cell (``clk_axi_delay_020314/A``).
The largest trunk load after the trials is ``clk_root_west``, before them
``clk_trunk_0``. The stage's own report after its repair gives a setup WNS
of +0.039 ns at ss (+0.120 ns before) and a hold WNS of +0.039 ns at ff
(+0.041 ns before), both with no negative slack. The stage placed 1,395
tree buffers before the balance and 206 lifts after it, against 1,379 and
227 before, and it took 6.9 to 7.5 minutes in each trial. No figure of the routed tree exists yet
for this arrangement.

The trials are listed below in order, each with the change it added. The
stage's log gives the latest register after the group balance. The clock
report was run on each trial's database, except for the sixth, whose
script differs from the committed one in comments only and whose
database was overwritten by the rebuild.

=====  =============================================  ==============  =============================================
Trial  Change                                         Latest after    Clock report at ss
                                                      group balance
=====  =============================================  ==============  =============================================
-      before the trials                              3.465 ns        FAIL, 3.490 ns and 0.579 ns in every mode,
                                                                      2 tree pins over 0.45 ns
1      first level in two or four parts               3.403 ns        FAIL, ``func`` 3.430 ns and 0.519 ns,
                                                                      ``shift`` 3.568 ns and 0.657 ns
2      group limit 0.12 pF, gate leaves to 0.05 pF    3.242 ns        FAIL, ``func`` 3.277 ns and 0.488 ns,
                                                                      ``shift`` 3.356 ns and 0.536 ns, 2 tree
                                                                      pins at 0.458 ns, port registers 0.263
                                                                      and 0.290 ns from their mean
3      single far loads shared, lift window 0.40 ns   3.242 ns        FAIL, ``func`` 3.277 ns and 0.447 ns,
                                                                      ``shift`` 3.353 ns and 0.523 ns, a
                                                                      ``scan_clk`` port register 0.270 ns from
                                                                      the mean
4      ``A0`` within 0.10 ns of ``A1``                3.317 ns        FAIL, ``func`` 3.327 ns and 0.421 ns,
                                                                      ``shift`` 3.358 ns and 0.452 ns, an
                                                                      ``axi_clk`` port register 0.254 ns from
                                                                      the mean
5      gates with a driver on the ``axi_clk``         3.242 ns        FAIL, 3.277 ns and 0.447 ns in every
       multiplexer                                                    mode, 17 tree pins at 0.451 ns on the
                                                                      multiplexer's output net
6      multiplexer loads held to 0.15 pF              3.242 ns        not run, the rebuild passes
=====  =============================================  ==============  =============================================

The first trial moved the latest register from behind ``clk_axi_group_8``
(0.225 pF, 0.63 ns) to 3.430 ns and left the other branches as they were.
Its faster core tree needed only two ``clkbuf_2`` ahead of ``A0``, so that
from then on the ``axi_clk`` domain arrived about 0.26 ns later in
``shift`` than in ``func``. The second trial took 0.15 ns off the branches
of the large clock gates, which are 330 of the 351 ``core_clk`` gates on
the stage's count. The fourth matched ``A0`` to ``A1``, and the registers
of the one gate behind ``clk_axi_domain_root_gates`` then arrived at
3.286 ns, while a lift put a ``u_capture.u_fifo`` clock gate 0.010 ns past
the latest register that the lifts were set against. The last tree was
built once more from the committed script, and the first table gives its
clock report.

5.2 Tree Stage of Run 12
~~~~~~~~~~~~~~~~~~~~~~~~

The clock report on run 12's ``6_cts.odb`` gives the figures below, with
parasitics estimated from placement, so each is an estimate at the tree
stage. Run 11's tree at the same stage is given beside them, and a dash
marks a figure that was not recorded for it.

====================================  =======  ===============================  ===================
Figure                                Limit    Run 12, tree stage               Run 11, tree stage
====================================  =======  ===============================  ===================
``core_clk`` insertion, ss            3.5 ns   3.490 ns (earliest 2.911 ns)     3.948 ns
``axi_clk`` insertion, ss             3.5 ns   3.284 ns                         3.962 ns
``sample_clk`` insertion, ss          3.5 ns   1.628 ns                         -
skew, ``core_clk`` and ``axi_clk``    0.6 ns   0.579 ns ss, 0.378 ns tt,        0.551 ns ss
                                               0.270 ns ff
``scan_clk`` insertion, shift, ss     3.5 ns   3.490 ns                         4.973 ns
``scan_clk`` skew, shift, ss          0.6 ns   0.579 ns                         1.563 ns
``axi_clk`` port registers            0.25 ns  0.174 ns from their mean         -
tree pins over 0.45 ns, ss            none     2                                -
====================================  =======  ===============================  ===================

The worst tree pin is ``clk_nw_arm_area_0/A`` at 0.492 ns, driven by
``clk_nw_arm_group_0_twin``. The stage gave 10 clock gates a driver and
placed 25 trunk diodes.

The multiplexer domains were built three ways on run 12's placement before
the stage took its run 12 form. The trials are listed below, each
estimated at the tree stage at ss.

==============================================  ===============  ===================  ==========================
Multiplexer domains                             Skew, core_clk   ``scan_clk``         Tree pins over 0.45 ns
                                                and axi_clk      insertion, shift
==============================================  ===============  ===================  ==========================
domain root buffer below each ``mux2_2``        0.888 ns         4.571 ns             -
``mux2_8`` at its placed spot, no domain root   0.807 ns         -                    38, an ``axi_clk`` gate at
                                                                                      0.89 ns and the
                                                                                      multiplexer output at
                                                                                      0.52 ns
``mux2_8`` at the domain's centre, gate         0.579 ns         3.490 ns             2
drivers (run 12's stage)
==============================================  ===============  ===================  ==========================

The ``core_clk`` insertion of the first trial was 3.490 ns, as in run 12's
stage.

5.3 First Run
~~~~~~~~~~~~~

The first run built the tree on ``5_place`` and routed it globally. Every
clock figure below rests on placement estimates of the parasitics with the
kit's met3 clock wires, and on the typical-only SRAM views, so all of them
are estimates. Detailed routing and extraction were not run.

The clock figures of the ``func`` mode at the slow corner are given below
against their limits.

==================================  ===============  ==============================
Figure                              Limit            First run (ss, func)
==================================  ===============  ==============================
``core_clk`` insertion delay        3.5 ns           5.23 ns
``axi_clk`` insertion delay         3.5 ns           4.31 ns
``sample_clk`` insertion delay      3.5 ns           2.16 ns
skew, ``core_clk`` and ``axi_clk``  0.6 ns           2.39 ns
skew, ``sample_clk``                0.6 ns           0.62 ns
clock slew, worst pin               0.45 ns          0.76 ns (``cap4`` ``clk0``)
tree pins over 0.45 ns              none             109
``core_clk`` port registers         0.25 ns          1.20 ns from the mean
trunk segments                      met4 or met5     all 48, at twice the width
trunk driver load                   0.2 pF           0.199 pF (``clk_trunk_0``)
==================================  ===============  ==============================

The timing and routing figures are given below. Setup is read at the slow
corner and hold at the fast corner, with 0.38 ns and 0.05 ns of uncertainty.
The figures after the tree come from a new session that reads ``6_cts.odb``
and the constraints again. The stage's own report, taken in the session
that repaired the design, gives -0.041 ns of setup and +0.036 ns of hold.

=========================  ====================  ====================
Figure                     After the tree        After global route
=========================  ====================  ====================
setup WNS, ss              -0.223 ns             -1.666 ns
setup TNS, ss              -13.7 ns              -281.6 ns
hold WNS, ff               -0.056 ns             -0.066 ns
hold TNS, ff               -0.48 ns              -0.59 ns
overflow                   -                     0
wire length                -                     3.64 m
met1 to met5 usage         -                     24.6, 21.0, 13.1, 7.2, 2.4%
=========================  ====================  ====================

The tree misses its insertion delay, skew and slew limits. The trunk alone
takes about 2.0 ns to the first-level buffers, and the tree builder adds
three or four levels of ``clkbuf_16`` below them, so the deepest gated
registers arrive after 5 ns. The worst slews sit on nets that drive the
macro clock pins and distant leaf buffers. In ``shift`` the scan clock also
passes the ``axi_clk`` and ``sample_clk`` trees after the trunk, so its
insertion delay is 7.4 ns and its skew 4.5 ns. The worst setup path after
global route is a derotator CORDIC stage (``x_5`` to ``y_6``, 12.2 ns of
logic), which the tree does not cause. The next worst is the ``rst_n``
bound of one period, at -1.22 ns into the equalizer load registers of the
sequencer.
