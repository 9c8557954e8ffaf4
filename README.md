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

![Routed design, run 15 (release 1.0)](runs/9_final.png)

## Status

Release 1.0 is commit ce76217, built and judged by run 15 (`make signoff`
on a clean checkout of that commit, then `signoff run
signoff/serang_acq.toml --release`; record in `runs/15_release_1_0.rst`).
Its verdict is **SIGNOFF FAIL: the design is not signed off**, and the
release bars fail with it. The release goes to integration from run 15's
database with the misses below listed; the views are built from it.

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
session, a `shift` and `capture` hold repair on the routed wires, fill,
extraction, the GDS and the hand-off views.

In run 15, setup, hold, recovery and removal pass in `func`, `shift` and
`capture` at every corner, and so do the clock, routing, DRC and LVS
checks and the project's clock report: on sign-off's extraction
`core_clk` insertion is 3.411 ns and its skew with `axi_clk` 0.560 ns.
Open are 14 slew pins (worst 2.599 ns) and one capacitance pin on three
nets that the repair stage's route lengthened, one antenna net at an SRAM
input, two trunk drivers over 0.2 pF and two single-width trunk runs. The
record's excepted endpoints (136 against 166) follow the diodes on the
`rst_n` nets; they were traced and the record renewed. Every miss stands
in `signoff/pending` with its figure. The commits after ce76217 extract
the flow's corners with sign-off's rule sets, plan the trunk loads as
sign-off extracts them with the clock root moved (judged at the global
route), and keep the repair round's changed signal nets on their former
guides (judged on the repair round's route, where the round's new
wire-buffer nets still detour); none was part of the release, and none
has been through a full run.

Run 16 (`make signoff THREADS=12` on a clean checkout of f65b3f2, whose
ECO stage took commit 20986c9 before it ran; record in
`runs/16_eco_stage.rst`) built the post-release commits with the ECO
stage: sign-off's electrical and antenna checks pass there, and its
pending rows are removed. It ended SIGNOFF FAIL on three open nets
(routing, LVS, parasitics), func setup at -0.003 ns on one endpoint at ss,
and the record (182 excepted endpoints against 136); these stand in
`signoff/pending`. The release figures above remain run 15's.

Commit 7b0b8e9 mends four faults at the ports (specification section 9.2):
an ABORT in a command's last cycle left RESULT set beside ABORTED, a soft
burst held in its port was overwritten by the next command's trellis, a
lowered FN_TIMEOUT or FB_TRIES was met only when its count wrapped, and an
SB window more than 32,767 samples ahead froze the ring at the FB decision.
The bench has a test for each that fails on the RTL before the mend. The
layout figures in the table below are of runs 15 and 16, on the RTL before
these mends, and no layout of the mended RTL has been signed off yet. Run
17 (`make signoff THREADS=12` on a clean checkout of 7b0b8e9, clock tree
stage from e174e93; record in `runs/17_port_mends.rst`) passed the clock
tree stage, the global route (setup -0.074 ns at ss, no overflow) and the
detailed route (0 violations, setup +0.175 ns, hold +0.042 ns on the
stage's report) and was in its repair stage when this status was written;
it has no final database or verdict. The bench, coverage and mutant rows below come from
`signoff run --only lock,design,bench,coverage,mutants` on commit 84487ce,
the mended RTL with its tests; the other rows, gate-level bench,
equivalence and every layout figure among them, are of the earlier RTL.

The table below gives each target against its measured figure and the run
that measured it.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Setup, func, every corner | >= 0 at 12.820 ns with OCV and aging | +0.119 ns (ss) | signoff slack, runs/15, ce76217 |
| Hold, func, every corner | >= 0 with 50 ps uncertainty | +0.013 ns (ff), +0.105 ns (tt), +0.287 ns (ss); the project's derated report +0.036 ns at ff | signoff slack and timing report, runs/15, ce76217 |
| Setup, hold and removal, shift | >= 0 | setup +19.989 ns (ss); hold +0.012 ns (ff); removal +0.016 ns (ff) | signoff slack, runs/15, ce76217 |
| Setup, hold and removal, capture | >= 0 | the figures of `shift`, group for group | signoff slack, runs/15, ce76217 |
| Full-frame search | 14,000 cycles | 13,845 cycles | signoff bench, 84487ce (also runs/15, ce76217) |
| Handoff latency | 16 cycles | 16 cycles | signoff bench, 84487ce (also runs/15, ce76217) |
| Bench | every run passes, 40 s aim | 17 of 17 items (12 runs), 35.5 s of simulation on a loaded machine | signoff bench, coverage and mutants, 84487ce |
| Gate-level bench | every run on both netlists | pass with the bench and RTL of ce76217; not run on the mended RTL | signoff gatesim, runs/15, ce76217 |
| Coverage | 90% of lines and branches | 99.6% of lines, 98.6% of branches | signoff coverage, 84487ce |
| Mutants | 26 of 30 and 14 of 20 caught | 28 of 30 and 19 of 20; the survivors are not observable at the ports (verification plan, 7.2) | signoff mutants, 84487ce |
| Equivalence, RTL, structure, crossings | pass | pass | signoff, runs/15, ce76217 |
| Cells | 38,000 planned, 76,000 ceiling | 73,359, buffers and ties aside, at LAGS = 29 | signoff size, runs/15, ce76217 |
| Start utilization of the L | 46% | 45.99% | floorplan, 9998748 |
| Scan | 8 chains within one flip-flop | 8 chains of 914 to 915, 2 lockups, shift passes | scan stage and scan checks, runs/15, ce76217 |
| Clock insertion | 3.5 ns | core_clk 3.411 ns, axi_clk 3.118 ns, scan_clk 3.411 ns at ss on sign-off's extraction | clock report, runs/15, ce76217 |
| Clock skew | 0.6 ns | core_clk with axi_clk 0.560 ns at ss; scan_clk 0.489 ns in shift and capture | clock report, runs/15, ce76217 |
| Clock slew | 0.45 ns tree, 150 ps at registers (tt) | 0.431 ns at ss on the worst tree pin; register clock pins within 150 ps at tt | clock report and signoff clocks, runs/15, ce76217 |
| Trunk on met4 and met5 at double width | every segment, driver load 0.2 pF | single-width runs on two trunk nets (35.3 um of met3 on clk_root_hub, 22.6 um of met3 on clk_branch_u_smp_clk_mux_1); clk_trunk_0 at 0.209 pF and clk_root_nw_arm at 0.213 pF on sign-off's extraction | trunk report, runs/15, ce76217 |
| Detailed route | no violation | 0 violations; every route of the repair stage ended at 0 | signoff routing and repair stage, runs/15, ce76217 |
| Routing and layers | clean, signals on met1 to met4 | signoff routing passes; no net other than a trunk on met5 | trunk report and signoff routing, runs/15, ce76217 |
| Antennas | clean | 1 net over the ratio (net18449 on met3 at u_seq.u_nbr.u_macro/csb1, 10,020.4 against 8,172.8 with its diode) | signoff antenna, runs/15, ce76217 |
| Electrical | Liberty and SDC limits | 14 pins over 0.9 ns of slew at ss (worst 2.599 ns at _098909_/C1) and 1 capacitance pin (157.9 fF against 86.99 fF), on three nets | signoff electrical, runs/15, ce76217 |
| Static IR drop | 2% per rail | 0.72 mV, 0.04% | signoff ir, runs/15, ce76217 |
| Power | - | 87.05 mW on the workload run | signoff power, runs/15, ce76217 |
| LVS | clean | pass | signoff lvs, runs/15, ce76217 |
| DRC | clean | pass | signoff drc, runs/15, ce76217 |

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
| `tests/unit/` | unit tests of each RTL unit against its model |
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
it took 24.7 minutes. At commit 0de03e4, with the twelve bench runs, it took about 16
minutes on a clean clone with an empty HOME, beside run 17's detailed
route at 12 threads.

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
