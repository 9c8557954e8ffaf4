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

![Placed design](runs/5_place.png)

## Status

The design is **not signed off**. It has been taken to a placed database on
its L-shaped floorplan with scan chains stitched, and a first clock tree and
global route have been tried; no detailed route, GDS or sign-off timing
exists yet. RTL freeze has not been declared. The table below gives each
target against its measured figure and the run that measured it.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Core clock | 12.820 ns (78 MHz) | placed setup WNS -0.036 ns at ss, ideal clocks | runs/02, eeb5589 |
| Hold | >= 0 with 50 ps uncertainty | placed +0.075 ns at ff, ideal clocks | runs/02, eeb5589 |
| Placed WNS within 5% of the period | -0.64 ns | -0.036 ns | runs/02, eeb5589 |
| Full-frame search | 14,000 cycles | 13,845 cycles | bench test=workload, 20cb49d |
| Handoff latency | 16 cycles | 16 cycles | bench test=workload, 20cb49d |
| Bench | every run passes, 40 s aim | 10 of 10 runs, 44 s | signoff bench, cecdbb2 |
| Mutants | 26 of 30 and 14 of 20 caught | passed, 6 survivors | signoff mutants, cecdbb2 |
| Cells | 38,000 planned, 76,000 ceiling | 71,225 at LAGS = 29 | runs/01, 52a92d2 |
| Start utilization of the L | 46% | 45.93% (46.92% placed) | runs/02, eeb5589 |
| Scan | 8 chains within one flip-flop | 887 to 888 flip-flops, 2 lockups, shift passes | scan stage, 356a582 |
| Clock insertion | 3.5 ns | 5.23 ns at ss (estimate) | runs/03, a37c4d8 |
| Clock skew | 0.6 ns | 2.39 ns at ss (estimate) | runs/03, a37c4d8 |
| Clock slew | 0.45 ns | 0.76 ns at ss, 109 pins over (estimate) | runs/03, a37c4d8 |
| Static IR drop | 2% per rail | not run | - |
| DRC, LVS, antennas | clean | not run | - |

The cell count is far above the planned 38,000 even at the bottom of the
`LAGS` range, because the trellis, FB detector and derotator came out at two
to three times their estimates (runs/01). `LAGS` is 29. The clock figures
rest on placement estimates and typical-only SRAM views. The mutant
survivors are listed in `doc/verification.rst`.

## Layout of the repository

| Folder | Content |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file, top level `serang_acq.sv` |
| `tb/` | top-level self-checking testbench, SRAM models, four-state check bench |
| `model/` | bit-accurate Python reference model, signal generator, test-frame generator |
| `tests/cases/` | generated test frames and the checks' bad inputs |
| `tests/unit/` | unit tests of each RTL unit against its model |
| `constraints/` | SDC of the modes `func` and `shift` |
| `flow/` | Yosys and OpenROAD scripts, one per stage |
| `scripts/` | the project's own checks and the CI script |
| `signoff/` | sign-off configuration and the specification's locked limits |
| `doc/` | specification, interface datasheet, design review, verification plan |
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

It runs the bench with mutants through `signoff`, the flow through global
placement with the placement, floorplan and derate checks, `signoff --early`
on the placed database, the four-state check, the bad inputs of the
project's checks and the unit tests. It ends with a line `N passed, N failed`.

`make place image` builds the placed database and its picture under
`build/serang_acq/`. Each stage keeps a database and is rerun only when the
content of its inputs changes. `THREADS` sets the thread count (default 8).
`python3 model/gen_cases.py` regenerates the test frames.

The design is flat, so no flat-timing script across levels is needed.
