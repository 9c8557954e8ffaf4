#!/usr/bin/env bash
# ============================================================================
# run.sh : build and run the sequencer unit test
# ============================================================================
set -euo pipefail

root=$(cd "$(dirname "$0")/../../.." && pwd)
build="$root/build/unit/control/sequencer"
cells="$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/verilog"
mkdir -p "$build"

rtl=(
  "$root/rtl/serang_pkg.sv"
  "$root/rtl/clock_gate.sv"
  "$root/rtl/load_bank.sv"
  "$root/rtl/read_scheduler.sv"
  "$root/rtl/nbr_arbiter.sv"
  "$root/rtl/record_builder.sv"
  "$root/rtl/sequencer.sv"
  "$root/rtl/handoff_port.sv"
  "$root/rtl/soft_port.sv"
  "$root/rtl/fn_port.sv"
  "$root/rtl/sram_256x32.sv"
  "$root/rtl/sram_1024x8.sv"
  "$root"/tb/models/*.v
  "$cells/primitives.v"
  "$cells/sky130_fd_sc_hd.v"
)

python3 "$root/tests/unit/sequencer/gen.py" "$build"
iverilog -g2012 -DFUNCTIONAL -DUNIT_DELAY=#0 -s sequencer_tb -o "$build/sequencer_tb.vvp" \
  "${rtl[@]}" "$root/tests/unit/sequencer/sequencer_tb.sv" > "$build/build.log" 2>&1 \
  || { cat "$build/build.log"; echo "UNIT FAIL"; exit 1; }
(cd "$build" && vvp -n sequencer_tb.vvp > run.log) || true
grep -v "^OBS" "$build/run.log" | tail -n 20
python3 "$root/tests/unit/sequencer/check.py" "$build/run.log" | tee "$build/check.log"

if grep -q "^TB PASS" "$build/run.log" && grep -q "^CHECK PASS" "$build/check.log"; then
  echo "UNIT PASS"
else
  echo "UNIT FAIL"
fi
