# Serang-ACQ

Serang-ACQ is the wake-up and idle-frame reacquisition engine of a GSM/EDGE
baseband for automotive telematics. After a paging wake-up, or in an idle
frame of dedicated mode, it captures one TDMA frame of transceiver samples
into a ring of five SRAMs, finds the frequency-correction and synchronization
bursts, estimates timing, frequency and a five-tap channel with a bank of
complex correlators, equalizes the SB with a 16-state MLSE, streams the soft
bits to the channel decoder, corrects the frame counter from the reduced frame
number that the decoder returns, and hands the result to the live-burst
equalizer. It is one flat block, `serang_acq`, in sky130hd at 78 MHz with
eight kit SRAMs, on an L-shaped outline whose northeast quarter is left to the
channel decoder.

![Routed design, run 19](runs/9_final.png)

## Status

The block is not signed off. The layout of the current RTL has not been
built: run 20, a clean `make signoff` from an empty build, stopped in the
detailed route stage at commit 8481d77 (DPL-0033 after the antenna repair)
and again at commit 4a95522 (DRT-0218 on four trunk nets' guides), and the
mend of commit 3ed3cd3 has not been run (record in
`runs/20_clean_make_signoff.rst`). Every layout check and every project
script that reads the final database stands in `signoff/pending`. The
latest layout, run 19 (`runs/19_trunk_layers.rst`), is of the RTL before
the FB detector's mend below, and the layout figures in the table are of
that layout.

The FB detector's blocks and windows run on from one FB try's frame into
the next, since the tries read consecutive samples (specification section
5.3, interface datasheet section 5.1). A window is reported only once the
seven windows after it have been seen without a larger tone quality, so an
FB that begins near the end of a try's frame is taken from a window that
holds it whole, by the next try. The first window of a command's first try
is never reported, so an FB that began before the ring's first sample
gives no result, and the command goes on to a later FB or ends with
`FB_FAIL`. The bench has a test of each case that fails on the RTL before
the mend.

The RTL also holds four mends at the ports (commit 7b0b8e9, specification
section 9.2): an ABORT in a command's last cycle ends the command with
ABORTED and RESULT clear, a soft burst held in its port is kept until it is
taken, a lowered FN_TIMEOUT or FB_TRIES ends its step once the count is at
or past it, and an SB window more than 32,767 samples ahead leaves the ring
running at the FB decision. Every clock trunk segment is routed on met4 or
met5 at twice the default width: the detailed route stage moves the
trunks' met5 guides off gcell rows where the trunk rule cannot fit between
the met5 supply straps.

Release 1.0 is commit ce76217, judged by run 15 (record in
`runs/15_release_1_0.rst`); it is the RTL before the mends. The repository
holds no ECO script or metal patch of an earlier layout: the flow's own ECO
stage (`flow/eco.tcl`) is part of `make`.

The RTL is frozen (commit 99c4912, with the later changes listed in
specification section 9.2) and the outline is fixed. The flow takes it
through scan stitching, a clock tree built by the flow's own clustering
below a trunk from the `clk` pin at the notch's inner corner, a `shift`
and `capture` hold and removal repair, a global route that routes the
trunks first and alone, then the tree below them alone on met3 and met4,
and every other net on met1 to met4, repair on routed parasitics and
antenna repair, detailed routing with its own antenna round, a repair
stage on the routed database that balances the tree again on the
extraction of its wires and routes its rounds step by step in the same
session, a `shift` and `capture` hold repair on the routed wires, an ECO
stage that resizes drivers over the slew or capacitance limit, fill,
extraction, the GDS and the hand-off views.

The table below gives each target against its measured figure and the run
that measured it. "signoff" is the sign-off run of `make signoff` in run 19
on its final database (commits d465ae9 and f0665bb), which lays out the RTL
before the FB detector's mend; none of its layout figures is of the
current RTL. The bench, coverage and mutant rows are of run 19 as well;
the current RTL's bench passes 17 of 17 (CI at commit 4a95522).

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Setup, func, every corner | >= 0 at 12.820 ns with OCV and aging | +0.098 ns (ss), +3.497 ns (tt), +4.240 ns (ff) | signoff slack, runs/19 |
| Hold, func, every corner | >= 0 with 50 ps uncertainty | +0.046 ns (ff), +0.126 ns (tt), +0.344 ns (ss); the project's derated report +0.046 ns at ff | signoff slack and timing report, runs/19 |
| Recovery and removal, func | >= 0 | recovery +5.056 ns (ss), removal +0.107 ns (ff) | signoff slack, runs/19 |
| Setup, hold and removal, shift | >= 0 | setup +19.297 ns and recovery +17.815 ns (ss); hold +0.046 ns (ff); removal +0.217 ns (ff) | signoff slack, runs/19 |
| Setup, hold and removal, capture | >= 0 | the figures of `shift`, group for group | signoff slack, runs/19 |
| Full-frame search | 14,000 cycles | 13,845 cycles | signoff bench, runs/19 |
| Handoff latency | 16 cycles | 16 cycles | signoff bench, runs/19 |
| Bench | every run passes, 40 s aim | 17 of 17 items (12 runs); 41.4 s of simulation with sign-off's other checks side by side, over the aim (run 18: 31.3 s) | signoff bench, runs/19 |
| Gate-level bench | every run on both netlists | pass (24 items) | signoff gatesim, runs/19 |
| Coverage | 90% of lines and branches | 99.6% of lines, 98.6% of branches | signoff coverage, runs/19 |
| Mutants | 26 of 30 and 14 of 20 caught | 28 of 30 and 19 of 20; the survivors are not observable at the ports (verification plan, 7.2) | signoff mutants, runs/19 |
| Equivalence, RTL, structure, crossings | pass | pass | signoff, runs/19 |
| Cells | 38,000 planned, 76,000 ceiling | 73,733 after synthesis (73,608 logic cells) at LAGS = 29; the current RTL 74,018 (synthesis report) | signoff size, runs/18 and 19; synthesis stage, runs/20 |
| Start utilization of the L | 46% | 46.02% | floorplan stage, runs/18 (kept in run 19) |
| Scan | 8 chains within one flip-flop | 8 chains of 918 to 919, 2 lockups, shift passes | scan stage and scan checks, runs/18 and 19 |
| Clock insertion | 3.5 ns | core_clk 3.350 ns, axi_clk 3.220 ns, scan_clk 3.350 ns at ss on sign-off's extraction | clock report, runs/19 |
| Clock skew | 0.6 ns | core_clk with axi_clk 0.410 ns at ss; scan_clk 0.410 ns in shift and capture | clock report, runs/19 |
| Clock slew | 0.45 ns tree, 150 ps at registers (tt) | 0.405 ns at ss on the worst tree pin; register clock pins at most 0.115 ns at tt | clock report and signoff clocks, runs/19 |
| Trunk on met4 and met5 at double width | every segment, driver load 0.2 pF | every segment on met4 or met5 at twice the default width; every driver within 0.2 pF (at most 0.1950 pF) on sign-off's extraction | trunk report, runs/19 |
| Detailed route | no violation | 0 violations; every route of the repair and ECO stages ended at 0 | signoff routing and flow stages, runs/19 |
| Routing and layers | clean, signals on met1 to met4 | no open, no short, 0 router violations; no net other than a trunk on met5 | signoff routing and trunk report, runs/19 |
| Antennas | clean | pass | signoff antenna, runs/19 |
| Electrical | Liberty and SDC limits | pass; worst slew 0.791 ns at u_capture.u_cap4.u_macro/addr1[6] (0.9 ns, ss) | signoff electrical, runs/19 |
| Static IR drop | 2% per rail | 0.72 mV, 0.04% | signoff ir, runs/19 |
| Power | - | 87.62 mW on the workload run | signoff power, runs/19 |
| LVS | clean | pass | signoff lvs, runs/19 |
| DRC | clean | pass | signoff drc, runs/19 |

The cell count is far above the planned 38,000 even at the bottom of the
`LAGS` range, because the trellis, FB detector and derotator came out at two
to three times their estimates (runs/01). `LAGS` is 29. Paths through the SRAMs are timed
on the kit's typical-only SRAM views at every corner. The mutant
survivors and the coverage gaps are listed in `doc/verification.rst`, and
the findings of the design review, the later ones among them, in
`doc/design_review.rst`.

## Layout of the repository

| Folder | Content |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file, top level `serang_acq.sv` |
| `tb/` | top-level self-checking testbench, SRAM models, four-state check bench |
| `model/` | bit-accurate Python reference model, signal generator, test-frame generator |
| `tests/cases/` | generated test frames and the checks' bad inputs |
| `tests/unit/` | unit tests of each RTL unit against its model, and the FB detector model's start-phase sweep |
| `constraints/` | SDC of the modes `func`, `shift` and `capture` |
| `flow/` | Yosys and OpenROAD scripts, one per stage |
| `scripts/` | the project's own checks and the CI script |
| `signoff/` | sign-off configuration and the specification's locked limits |
| `doc/` | specification, interface and integration datasheets, design review, verification plan |
| `runs/` | table and records of the runs that decided something |

## Tools

The project needs the machine's `signoff` command, which is its sign-off, and
Yosys (with `read_slang`), OpenROAD with OpenSTA, Verilator, Icarus Verilog,
Python 3 with numpy, make and Tcl (tcllib), with the sky130A PDK in
`$PDK_ROOT` and OpenROAD-flow-scripts' sky130hd platform files in
`$FLOW_HOME`. Only SIGNOFF PASS from `signoff run signoff/serang_acq.toml`
signs the design off.

## Use

The test command, which CI runs, is

    make ci

It runs the bench with coverage and mutants through `signoff`, the flow
through global placement with the placement, floorplan and derate checks,
`signoff --early` on the placed database, the scan stage with its chain
check and shift simulation, the four-state check, the bad inputs of the
project's checks and the unit tests. The bench, coverage and mutants run
beside the flow for the whole job, and the checks on the placed and
scan-stitched databases run side by side once the flow has built them. It
ends with a line `N passed, N failed`. On a clean clone at 8 threads it took
13.6 minutes at commit 0bccf95 (at scheduling priority 10, beside a
3-thread repair trial and a sign-off run), against the 20-minute aim; the
bench, coverage and mutants, at six jobs beside the flow, are the longest
part (811 s). At commit 40d3ae5, on the machine of the runs before run 15,
it took 24.7 minutes. At commit 43feb77, with the twelve bench runs, it
took about 15 minutes (18 passed, 0 failed) on a clean clone with an empty
HOME, at scheduling priority 10 beside run 18's sign-off run at 12
threads. At commit 7cdf9dc it took 19 minutes (18 passed, 0 failed) on a
clean clone with an empty HOME, at scheduling priority 10 beside run 19's
verdict run at 10 jobs.

`make place image` builds the placed database and its picture under
`build/serang_acq/`, and `make global_route`, `detail_route`, `final`, `gds`
and `views` take it further. `make views` writes the GDS, abstract,
netlists, SPEF and Liberty of each corner and SDC of each mode to
`build/serang_acq/views/` and reads each back with the tool that consumes
it; `doc/integration.rst` describes them for the integrating level. `make
route_hold` repairs `shift` and `capture` hold on the routed wires, after
the repair stage, and `make eco` then resizes in place every driver over the
slew or capacitance limit on that database's extraction and routes its nets
again, or passes the database on unchanged, ahead of `final`. Each stage keeps a database and is
rerun only when the content of its inputs changes. `THREADS` sets the thread count
(default 8). `make signoff` builds the views, runs `signoff run
signoff/serang_acq.toml` and every project script, and fails at the end if
one of them failed. It takes hours and runs outside CI.
`python3 model/gen_cases.py` regenerates the test frames.

Serang-ACQ is one flat hardened level, so the sign-off command times it flat
and no timing script across levels is needed. The project's own scripts
cover what the command does not measure: `scripts/timing_report.tcl`
(derated timing of every mode at the three corners), `scripts/clock_report.tcl`
(clock slew at every tree pin, insertion delay, skew and the spread of port
registers), `scripts/trunk_report.tcl` (every `core_clk` trunk segment with
its layer and width, and no other net on met5), `scripts/check_floorplan.tcl`
(outline, macros, pins, routing layers and scan chains), `scripts/scan_shift.sh`
(a shift through every chain) and `scripts/xcheck.sh` (no unknown control
output after reset).
