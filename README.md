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

![Routed design, run 13](runs/9_final.png)

## Status

The design is **not signed off**. The RTL is frozen (commit 99c4912, with
one later change listed in specification section 9.2) and the outline is
fixed. The flow takes it through scan stitching, a clock tree built by the
flow's own clustering below a trunk from the `clk` pin at the notch's inner
corner, a `shift` and `capture` hold and removal repair, a global route
that routes the trunks first and alone, then the tree below them alone on
met3 and met4, and every other net on met1 to met4, repair on routed
parasitics and antenna repair, detailed routing with its own antenna
round, a stage of repair and antenna rounds on the routed database whose
routes run step by step in the same session, a `shift` and `capture` hold
repair on the routed wires, fill, extraction, the GDS and the hand-off
views. Run 13 (commit cc06198) rebuilt every stage from synthesis and
signed off in `func`, `shift` and `capture` at every corner: setup, hold,
recovery and removal pass in every mode and corner, and so do the clock,
DRC and LVS checks; two antenna nets, four slew pins at 0.909 ns and one
SRAM output's load are open, and the record check fails on 136 excepted
endpoints against the 138 recorded. The command's verdict was SIGNOFF
FAIL with 25 checks passed: besides the record, slack and clocks failed
only because run 12's pending rows for them no longer covered a miss, and
those rows are removed since. The project's clock report on the flow's extraction
still finds 3.591 ns of `core_clk` insertion and 0.903 ns of skew at ss,
against 3.5 ns and 0.6 ns. Every miss stands in `signoff/pending` with its
figure. The tree stage on the current commit builds to 3.277 ns and
0.447 ns on its own estimate; no routed run of it exists yet.

The table below gives each target against its measured figure and the run
that measured it.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Setup, func, every corner | >= 0 at 12.820 ns with OCV and aging | +0.292 ns (ss) | signoff slack, runs/13, cc06198 |
| Hold, func, every corner | >= 0 with 50 ps uncertainty | +0.070 ns (ff), +0.117 ns (tt), +0.225 ns (ss) | signoff slack, runs/13 |
| Setup, hold and removal, shift | >= 0 | setup +19.895 ns (ss); hold +0.070 ns (ff); removal +0.012 ns (ff), +0.070 ns (tt) | signoff slack, runs/13 |
| Setup, hold and removal, capture | >= 0 | the figures of `shift`, group for group | signoff slack, runs/13 |
| Full-frame search | 14,000 cycles | 13,845 cycles | signoff bench, runs/13 |
| Handoff latency | 16 cycles | 16 cycles | signoff bench, runs/13 |
| Bench | every run passes, 40 s aim | 16 of 16 items, 34.8 s of simulation | signoff bench, runs/13 |
| Gate-level bench | every run on both netlists | 22 of 22 | signoff gatesim, runs/13 |
| Coverage | 90% of lines and branches | 99.5% of lines, 98.3% of branches | signoff coverage, runs/13 |
| Mutants | 26 of 30 and 14 of 20 caught | 28 of 30 and 19 of 20; the three survivors are not observable at the ports (verification plan, 7.2) | signoff mutants, runs/13 |
| Equivalence, RTL, structure, crossings | pass | pass | signoff, runs/13 |
| Cells | 38,000 planned, 76,000 ceiling | 73,484 at LAGS = 29 | signoff size, runs/13 |
| Start utilization of the L | 46% | 45.99% | floorplan, 9998748 |
| Scan | 8 chains within one flip-flop | 8 chains of 914 to 915, 2 lockups, shift passes | scan stage and scan checks, runs/13 |
| Clock insertion | 3.5 ns | core_clk 3.591 ns, axi_clk 3.356 ns at ss, flow extraction (run 12: 3.983 ns) | clock report, runs/13 |
| Clock skew | 0.6 ns | 0.903 ns at ss, 0.500 ns at tt, flow extraction, in every mode (run 12: 1.209 ns) | clock report, runs/13 |
| Clock slew | 0.45 ns tree, 150 ps at registers (tt) | one tree pin over 0.45 ns at ss (0.517 ns on the axi_clk port net); register clock pins within 150 ps at tt | clock report and signoff clocks, runs/13 |
| Trunk on met4 and met5 at double width | every segment | single-width met2 and met3 runs of up to 34.6 um beside pins on four trunk nets, from the detailed route; every trunk driver under 0.2 pF (0.182 pF at most) | trunk report (flow extraction), runs/13 |
| Detailed route | no violation | 0 violations; the repair stage's rounds routed to 0 in 2 and 10 steps | signoff routing and repair stage, runs/13 |
| Routing and layers | clean, signals on met1 to met4 | signoff routing passes; no net other than a trunk on met5; no tree guide on met1 or met2 | trunk report and global route stage, runs/13 |
| Antennas | clean | 2 nets over the ratio (worst 578.9 against 400 on met1), none on met5 | signoff antenna, runs/13 |
| Electrical | Liberty and SDC limits | 4 pins over 0.9 ns of slew at ss (worst 0.909 ns); one SRAM output at 35.7 fF against 27.6 fF | signoff electrical, runs/13 |
| Static IR drop | 2% per rail | 0.72 mV, 0.04% | signoff ir, runs/13 |
| Power | - | 86.1 mW on the workload run | signoff power, runs/13 |
| LVS | clean | pass, 12 of 12 | signoff lvs, runs/13 |
| DRC | clean | pass, 3 of 3 | signoff drc, runs/13 |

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
22.2 minutes at commit cc06198 with a detailed route running beside it,
against the 20-minute aim; the mutants, at six jobs beside the flow, are
the longest part (1,329 s).

`make place image` builds the placed database and its picture under
`build/serang_acq/`, and `make global_route`, `detail_route`, `final`, `gds`
and `views` take it further. `make views` writes the GDS, abstract,
netlists, SPEF and Liberty of each corner and SDC of each mode to
`build/serang_acq/views/` and reads each back with the tool that consumes
it; `doc/integration.rst` describes them for the integrating level. `make
route_hold` repairs `shift` and `capture` hold on the routed wires, between
the repair stage and `final`. Each stage keeps a database and is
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
