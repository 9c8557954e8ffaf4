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

![Routed design, run 14](runs/9_final.png)

## Status

The design is **not signed off**. The RTL is frozen (commit 99c4912, with
one later change listed in specification section 9.2) and the outline is
fixed. The flow takes it through scan stitching, a clock tree built by the
flow's own clustering below a trunk from the `clk` pin at the notch's inner
corner, a `shift` and `capture` hold and removal repair, a global route
that routes the trunks first and alone, then the tree below them alone on
met3 and met4, and every other net on met1 to met4, repair on routed
parasitics and antenna repair, detailed routing with its own antenna
round, a repair stage on the routed database that balances the tree again
on the extraction of its wires and routes its rounds step by step in the
same session, a `shift` and `capture` hold repair on the routed wires,
fill, extraction, the GDS and the hand-off views. Run 14 (commit 40d3ae5,
from the clock tree on) routed the new tree, and sign-off's verdict was
SIGNOFF OPEN with 27 checks passed: setup, hold, recovery and removal pass
in `func`, `shift` and `capture` at every corner, and so do the clock,
routing, DRC and LVS checks. Open are eight antenna nets, six slew pins at
0.910 ns, and the record's excepted endpoints, which follow the antenna
diodes on the reset nets and were traced and renewed since. On sign-off's
extraction the project's clock report finds `core_clk` insertion at
3.546 ns against 3.5 ns, `core_clk` with `axi_clk` skew at 0.528 ns,
`scan_clk` skew at 0.650 ns in `shift` and `capture`, and one tree pin at
0.524 ns of slew; the trunk report finds two trunk drivers at 0.21 pF and
single-width runs on two trunk nets. The commits after 40d3ae5 carry a fix
for the antenna nets, the slew pins, the `scan_clk` skew and the port
net's slew, none of them routed yet; the insertion delay, the trunk runs
and the trunk drivers' loads have none. Every miss stands in `signoff/pending` with its figure.

The table below gives each target against its measured figure and the run
that measured it.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Setup, func, every corner | >= 0 at 12.820 ns with OCV and aging | +0.200 ns (ss) | signoff slack, runs/14, 40d3ae5 |
| Hold, func, every corner | >= 0 with 50 ps uncertainty | +0.027 ns (ff), +0.114 ns (tt), +0.306 ns (ss); the project's derated report reads -0.014 ns at ff (runs/14, section 6) | signoff slack, runs/14 |
| Setup, hold and removal, shift | >= 0 | setup +19.615 ns (ss); hold +0.024 ns (ff); removal +0.130 ns (ff) | signoff slack, runs/14 |
| Setup, hold and removal, capture | >= 0 | the figures of `shift`, group for group | signoff slack, runs/14 |
| Full-frame search | 14,000 cycles | 13,845 cycles | signoff bench, runs/14 |
| Handoff latency | 16 cycles | 16 cycles | signoff bench, runs/14 |
| Bench | every run passes, 40 s aim | 16 of 16 items | signoff bench, runs/14 |
| Gate-level bench | every run on both netlists | pass | signoff gatesim, runs/14 |
| Coverage | 90% of lines and branches | 99.5% of lines, 98.3% of branches | signoff coverage, runs/14 |
| Mutants | 26 of 30 and 14 of 20 caught | 28 of 30 and 19 of 20; the three survivors are not observable at the ports (verification plan, 7.2) | signoff mutants, runs/14 |
| Equivalence, RTL, structure, crossings | pass | pass | signoff, runs/14 |
| Cells | 38,000 planned, 76,000 ceiling | 73,359, buffers and ties aside, at LAGS = 29 | signoff size, runs/14 |
| Start utilization of the L | 46% | 45.99% | floorplan, 9998748 |
| Scan | 8 chains within one flip-flop | 8 chains of 914 to 915, 2 lockups, shift passes | scan stage and scan checks, runs/14 |
| Clock insertion | 3.5 ns | core_clk 3.546 ns at ss on sign-off's extraction, 3.421 ns on the flow's (run 13: 3.591 ns on the flow's) | clock report, runs/14 |
| Clock skew | 0.6 ns | core_clk with axi_clk 0.528 ns at ss; scan_clk 0.650 ns in shift and capture (run 13: 0.903 ns) | clock report, runs/14 |
| Clock slew | 0.45 ns tree, 150 ps at registers (tt) | one tree pin over 0.45 ns at ss (0.524 ns on the axi_clk port net); register clock pins within 150 ps at tt | clock report and signoff clocks, runs/14 |
| Trunk on met4 and met5 at double width | every segment, driver load 0.2 pF | single-width runs on two trunk nets (35.1 um of met1 on clk_root_hub, 22.6 um of met3); clk_trunk_0 and clk_root_nw_arm at 0.210 and 0.209 pF on sign-off's extraction | trunk report, runs/14 |
| Detailed route | no violation | 0 violations; the repair round's route cleared the detailed route's 3 | signoff routing and repair stage, runs/14 |
| Routing and layers | clean, signals on met1 to met4 | signoff routing passes; no net other than a trunk on met5; no tree guide on met1 or met2 | trunk report and global route stage, runs/14 |
| Antennas | clean | 8 nets over the ratio (worst 5,103.9 against 400 on met4 at an SRAM input), none on met5 | signoff antenna, runs/14 |
| Electrical | Liberty and SDC limits | 6 pins over 0.9 ns of slew at ss (worst 0.910 ns); no capacitance pin over | signoff electrical, runs/14 |
| Static IR drop | 2% per rail | 0.72 mV, 0.04% | signoff ir, runs/14 |
| Power | - | 87.1 mW on the workload run | signoff power, runs/14 |
| LVS | clean | pass | signoff lvs, runs/14 |
| DRC | clean | pass | signoff drc, runs/14 |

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
24.7 minutes at commit 40d3ae5 at the lowest scheduling priority beside a
detailed route, against the 20-minute aim; the mutants, at six jobs beside
the flow, are the longest part (1,346 s).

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
