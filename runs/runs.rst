=====================================
Serang-ACQ Runs
=====================================

Every run that decided something is listed below, newest last. Setup is the
worst slack at ss 1.60 V 100 C and hold the worst at ff 1.95 V -40 C, with
ideal clocks before the clock tree and propagated clocks after it. DRC
counts wait for detailed routing. Area is standard cells without macros.

===  ===================  ==========  =======  ========  =========  ========  ====  ===========  ====================================
Run  Stage reached        Commit      WNS ns   TNS ns    Hold ns    Overflow  DRC   Area um2     Record
===  ===================  ==========  =======  ========  =========  ========  ====  ===========  ====================================
01   synthesis, LAGS 32   5462b27     -        -         -          -         -     478,600      ``01_first_synthesis.rst``
01   synthesis, LAGS 29   52a92d2     -        -         -          -         -     470,000      ``01_first_synthesis.rst``
02   global placement     eeb5589     -0.365   -1.473    +0.075     -         -     -            ``02_first_placement.rst``
02   detailed placement   eeb5589     -0.036   -0.036    +0.075     -         -     513,944 (1)  ``02_first_placement.rst``
03   clock tree           a37c4d8     -0.223   -13.7     -0.056     -         -     -            ``03_first_clock_tree.rst``
03   global route         a37c4d8     -1.666   -281.6    -0.066     0         -     -            ``03_first_clock_tree.rst``
04   clock tree           c42d052     +0.063   0.000     +0.041     -         -     -            ``04_clustered_clock_tree.rst``
04   global route         c42d052     -0.269   -3.049    +0.038     0         -     -            ``04_clustered_clock_tree.rst``
05   detailed route       c42d052     -        -         -          -         0     -            ``05_first_detailed_route.rst``
06   sign-off             9998748     +0.174   0.000     -0.666     -         0     608,371      ``06_first_signoff.rst``
07   clock tree           2ed522e     +0.085   0.000     +0.046     -         -     -            ``07_second_pass.rst``
07   global route         2ed522e     -0.294   -3.917    +0.041     0         -     -            ``07_second_pass.rst``
07   sign-off             7c5cb2a     +0.075   0.000     -1.571     -         0     620,454      ``07_second_pass.rst``
08   clock tree           52e4649     +0.080   0.000     +0.044     -         -     -            ``08_whole_flow.rst``
08   global route         52e4649     -0.179   -1.074    +0.102     0         -     -            ``08_whole_flow.rst``
08   antenna round        52e4649     -        -         -          -         5002  -            ``08_whole_flow.rst``
08   sign-off             52e4649     +0.200   0.000     +0.047     -         0     634,225      ``08_whole_flow.rst``
09   global route         77e7af5     -0.182   -0.960    +0.060     0         -     -            ``09_antennas_and_repair_stage.rst``
09   detailed route       77e7af5     +0.377   0.000     +0.032     -         0     -            ``09_antennas_and_repair_stage.rst``
09   repair stage         bc96ceb     -        -         -          -         316   -            ``09_antennas_and_repair_stage.rst``
09   sign-off             77e7af5     +0.236   0.000     +0.050     -         0     645,120      ``09_antennas_and_repair_stage.rst``
10   clock tree           91d5e88     +0.109   0.000     +0.045     -         -     -            ``10_trunks_aside_and_repair_after_diodes.rst``
10   global route         91d5e88     -0.091   -0.175    +0.100     -         -     -            ``10_trunks_aside_and_repair_after_diodes.rst``
10   detailed route (2)   91d5e88     -        -         -          -         5     -            ``10_trunks_aside_and_repair_after_diodes.rst``
11   clock tree           a70a8d5     +0.109   0.000     +0.045     -         -     -            ``11_clean_build.rst``
11   global route         a70a8d5     -0.091   -0.176    +0.100     1868 (3)  -     -            ``11_clean_build.rst``
11   detailed route       a70a8d5     +0.352   0.000     +0.066     -         0     -            ``11_clean_build.rst``
11   repair stage         a70a8d5     -        -         -          -         35    -            ``11_clean_build.rst``
11   sign-off             a70a8d5     +0.156   0.000     +0.063     -         0     642,053      ``11_clean_build.rst``
12   clock tree           65eec14     +0.120   0.000     +0.041     -         -     -            ``12_notch_clock_pin_and_trunk_first.rst``
12   global route         65eec14     -0.372   -1.343    +0.100     0         -     -            ``12_notch_clock_pin_and_trunk_first.rst``
12   detailed route       65eec14     +0.279   0.000     -0.059     -         0     -            ``12_notch_clock_pin_and_trunk_first.rst``
12   repair stage         65eec14     -        -         -          -         294   -            ``12_notch_clock_pin_and_trunk_first.rst``
12   sign-off             65eec14     +0.155   0.000     -0.049     -         0     647,356      ``12_notch_clock_pin_and_trunk_first.rst``
13   clock tree           cc06198     +0.120   0.000     +0.041     -         -     -            ``13_tree_on_met3_met4_and_stepped_repair.rst``
13   global route         cc06198     -0.024   -0.049    +0.101     0         -     -            ``13_tree_on_met3_met4_and_stepped_repair.rst``
13   detailed route       cc06198     +0.400   0.000     +0.015     -         0     -            ``13_tree_on_met3_met4_and_stepped_repair.rst``
13   repair stage         cc06198     +0.399   0.000     +0.052     -         0     -            ``13_tree_on_met3_met4_and_stepped_repair.rst``
13   sign-off             cc06198     +0.292   0.000     +0.012     -         0     644,471      ``13_tree_on_met3_met4_and_stepped_repair.rst``
14   clock tree           578f56c     +0.039   0.000     +0.039     -         -     -            ``14_new_tree_and_routed_balance.rst``
14   global route         40d3ae5     -0.056   -0.091    +0.100     0         -     -            ``14_new_tree_and_routed_balance.rst``
14   detailed route       40d3ae5     +0.333   0.000     +0.025     -         3     -            ``14_new_tree_and_routed_balance.rst``
14   repair stage         40d3ae5     -        -         -          -         0     -            ``14_new_tree_and_routed_balance.rst``
14   sign-off             40d3ae5     +0.200   0.000     +0.024     -         0     645,030      ``14_new_tree_and_routed_balance.rst``
15   clock tree           ce76217     +0.039   0.000     +0.039     -         -     -            ``15_release_1_0.rst``
15   global route         ce76217     -0.113   -0.369    +0.100     0         -     -            ``15_release_1_0.rst``
15   detailed route       ce76217     +0.343   0.000     +0.048     -         0     -            ``15_release_1_0.rst``
15   repair stage         ce76217     +0.368   0.000     +0.046     -         0     -            ``15_release_1_0.rst``
15   sign-off             ce76217     +0.119   0.000     +0.012     -         0     645,540      ``15_release_1_0.rst``
15   global route (4)     0bccf95     -0.012   -0.021    +0.100     0         -     -            ``15_release_1_0.rst``
17   clock tree           e174e93     +0.091   0.000     +0.049     -         -     -            ``17_port_mends.rst``
17   global route         e174e93     -0.074   -0.220    +0.101     0         -     -            ``17_port_mends.rst``
17   detailed route       e174e93     +0.175   0.000     +0.042     -         0     -            ``17_port_mends.rst``
18   repair stage         1820466     +0.064   0.000     +0.042     -         0     -            ``18_mended_rtl_signoff.rst``
18   sign-off             fc55da3     +0.089   0.000     +0.045     -         0     647,601      ``18_mended_rtl_signoff.rst``
19   detailed route       d465ae9     +0.151   0.000     +0.038     -         0     -            ``19_trunk_layers.rst``
19   repair stage         d465ae9     +0.075   0.000     +0.050     -         0     -            ``19_trunk_layers.rst``
19   sign-off             f0665bb     +0.098   0.000     +0.046     -         0     647,375      ``19_trunk_layers.rst``
20   clock tree           8481d77     +0.047   0.000     +0.037     -         -     -            ``20_clean_make_signoff.rst``
20   global route         8481d77     -0.129   -0.328    +0.100     -         -     -            ``20_clean_make_signoff.rst``
20   detailed route (5)   4a95522     -        -         -          -         -     -            ``20_clean_make_signoff.rst``
===  ===================  ==========  =======  ========  =========  ========  ====  ===========  ====================================

(1) Cell area after the scan swap, before placement repair.

(2) Run 10's detailed route stood at 5 violations from its 22nd iteration
to its 24th, when the machine was shut down; its global route overflow was
not kept, and the stage's log was lost with the build folder.

(3) Overflow of run 11's second full global route, after the repair on
the first route's parasitics; the first route ended with none. Its repair
stage row gives the violations of the route after its repair round, which
the stage did not keep, and its sign-off row is the detailed route.

The hold figures of runs 06 and 07 are the worst hold or removal slack of
both modes, which lies in ``shift``. In run 08 both modes pass, and the
figure is the worst of both. Its antenna round row gives the router's
violations when that route was stopped, and its sign-off row is the route
before that round. In run 07 the worst func hold slack is
+0.00002 ns at ff. In ``func`` the worst hold slack is +0.020 ns at ff. Its
area is the sign-off command's cell area.

Run 09's detailed route row gives the repair stage's extraction of that
route. Its repair stage row gives the router's violations at the end of
the repair route, and its sign-off row is the route before that stage.

Run 11's timing, trunk and clock crossing reports are excerpted in
``11_reports.rst``.

Run 13's detailed route row gives the repair stage's extraction of the
route after the routing stage's antenna round, and its repair stage row
that stage's own extraction at its end. Its sign-off hold is the worst of
every mode, the ``shift`` and ``capture`` removal at ff; ``func`` hold is
+0.070 ns at ff.

Run 14's detailed route row gives the repair stage's extraction of the
route after the routing stage's antenna round, whose three met1 shorts
the repair round's route cleared. Its repair stage row has no timing,
since the stage kept its repair round's database after its antenna round
stopped and extracted it in a session of its own without a timing
report. Its sign-off hold is the worst of every mode.

Run 15 is release 1.0, ``make signoff`` on a clean checkout of its commit.
Its detailed route row gives the repair stage's extraction of the route
after the routing stage's antenna round, and its repair stage row that
stage's own extraction at its end, both with the platform's nominal rules.
Its sign-off hold is the worst of every mode, ``shift`` and ``capture`` at
ff; ``func`` hold is +0.013 ns at ff. Its timing, trunk and clock crossing
reports are excerpted in ``15_reports.rst``.

Run 16 is ``make signoff`` on a clean checkout of f65b3f2, whose ECO stage
took 20986c9 before it ran; its sign-off step ended SIGNOFF FAIL on three
open nets, func setup -0.003 ns and the record, with electrical and
antenna passing. Its record is ``16_eco_stage.rst``; it has no row in the
table above, since its project reports did not run.

Run 17 is ``make signoff`` on a clean checkout of 7b0b8e9, the RTL after
its mends at the ports, which took e174e93 for its clock tree stage. Its
detailed route row is the stage's own report; the run was in its repair
stage when its record was committed, and it has no sign-off row. Its
record is ``17_port_mends.rst``.

Run 18 is ``make signoff`` on a clean checkout of 7cab751, whose stages up
to the detailed route equal run 17's; the repair stage ran from 1820466
and the stages after it from fc55da3, which the checkout took as they
landed. Its record is ``18_mended_rtl_signoff.rst``.

Run 19 is ``make signoff`` in a checkout of d465ae9 on a copy of run 18's
build: the stages up to the global route are run 18's, kept by their
content stamps, the detailed route moves the trunks' met5 guides off rows
where the trunk rule cannot fit between the straps, and the ECO stage and
later stages ran from f0665bb. Its sign-off verdict is SIGNOFF PASS. Its
record is ``19_trunk_layers.rst``.

(4) Trial of the trunk plan and clock root of commit 0bccf95 on run 15's
floorplan inputs, from the floorplan to the global route with 3 threads,
not routed in detail (run 15 record, section 9.2).

(5) Clean ``make signoff`` of the FB detector's mend from an empty build, at
commit 8481d77 and again at 4a95522 (the same up to the global route). The
detailed route stage stopped both times, first with DPL-0033 after the
antenna repair and then with DRT-0218 on four trunk nets, so no final
database exists. Its record is ``20_clean_make_signoff.rst``.
