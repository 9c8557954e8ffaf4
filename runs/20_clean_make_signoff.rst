Run 20: clean make signoff of the FB detector mend, stopped in detailed route
=============================================================================

What was run
------------

``make signoff`` from a clean clone of the repository with an empty build
folder, twice: at commit 8481d77 (``THREADS=12``) and, after a flow mend,
at commit 4a95522 (``THREADS=14``). Both commits hold the FB detector's mend
(specification section 9.2) and the comment edits of the met5 keep-out and
trunk guide scripts. Neither run reached the final database, so no figure
of the layout of this RTL exists and the block is not signed off. Each run
was stopped (its own process group) once make had begun the detailed route
again for a later sign-off step, which would only have repeated the stop.

Stages that ran
---------------

Both runs are alike up to the global route: the two runs and a probe of
the same RTL at 8 threads read the same slack at the clock tree and the
global route.

===================  =========  ========  =========
Stage                WNS ns     TNS ns    Hold ns
===================  =========  ========  =========
clock tree           +0.047     0.000     +0.037
global route         -0.129     -0.328    +0.100
===================  =========  ========  =========

Synthesis counts 74,018 cells (``reports/synth_cells.txt``), 313 more than
run 19's 73,705, of which 254 in ``u_fb`` and 87 in ``u_seq``. The global
route's worst setup path runs from ``u_corr.ref_last[2]_reg`` to
``u_corr.cross_i[10]_reg``, away from the changed units.

First run (8481d77)
-------------------

The detailed route stage stopped after 2,121 s in its antenna round. The
repair placed 208 diodes, and the placement check failed::

    [WARNING DPL-0011] Padding check failed (1).
     u_trellis.u_surv.u_macro_323
    [ERROR DPL-0033] detailed placement checks failed.

``u_trellis.u_surv.u_macro_323`` is a ``conb_1`` tie cell at (3,048.88,
38.08) um, padded one site on each side, and ``repair_antennas`` placed a
diode beside it without that padding. On the run's global-route database
a diode put beside that cell gave the same padding error, and locking
every other cell and legalizing moved the diode by 2.7 um and passed the
check. Commit 4a95522 does this after every antenna repair of the
detailed route, repair and ECO stages (``legalize_diodes`` in
``flow/common.tcl``), inside an incremental global route.

Second run (4a95522)
--------------------

The detailed route stage passed the antenna round's placement check and
stopped after 2,310 s in the route around the diodes::

    [ERROR DRT-0218] Guide is not connected to design for net clk_root_west
    [ERROR DRT-0229] genGuides_split split_indices is empty on met5.
    [ERROR DRT-0218] Guide is not connected to design for net clk_root_u_smp_clk_mux
    [ERROR DRT-0218] Guide is not connected to design for net clk_root_equalizer
    [ERROR DRT-0218] Guide is not connected to design for net clk_root_hub

The incremental global route around the legalization is the only change
of this stage from the layouts before, and commit 3ed3cd3 takes it out of
the detailed route stage (the repair and ECO stages had their own
incremental route in every earlier run and keep it). How that route broke
the trunks' guides was not traced, and a detailed route stage with commit
3ed3cd3 has not been run.

Open
----

Every layout check of the sign-off run and every project script that reads
the final database stands in ``signoff/pending``. The sign-off step of the
second run read::

    SIGNOFF FAIL serang_acq (not signed off): 6 passed; failed: gatesim, equiv, rtl, structure, crossings, placement, macros, grid, routing, antenna, power, ir, drc, lvs, corners, parasitics, slack, clocks, electrical, sdc, constrained, exceptions, goals

The checks that need no layout passed there and in CI: ``signoff run
--only lock,design,bench,coverage,mutants`` on the working tree of
8481d77 passed the bench (17 of 17, 52 s of simulation beside other jobs),
coverage and mutants (the three known survivors of the verification plan),
and CI on clean clones of 8481d77 (19 passed, 0 failed) and of 4a95522
(19 passed, 0 failed) ran beside these runs at four threads.

``runs/signoff.csv`` was renewed before the runs with ``signoff run
--record`` on run 19's final database (SIGNOFF PASS, 29 passed), so the
record check compares the next layout with run 19's figures.
