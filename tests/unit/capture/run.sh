#!/usr/bin/env bash
# ============================================================================
# run.sh : build and run the capture and wrapper unit tests
# ============================================================================
set -uo pipefail

root=$(cd "$(dirname "$0")/../../.." && pwd)
build="$root/build/unit/capture"
cells="$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/verilog"
seed=${1:-1}
mkdir -p "$build"

rtl=(
  "$root/rtl/capture.sv"
  "$root/rtl/capture_fifo.sv"
  "$root/rtl/sram_512x32.sv"
  "$root/rtl/sram_256x32.sv"
  "$root/rtl/sram_1024x8.sv"
  "$root/rtl/clock_gate.sv"
  "$root/rtl/clock_mux.sv"
  "$root/rtl/sync_2ff.sv"
  "$root/rtl/reset_sync.sv"
  "$root"/tb/models/*.v
  "$cells/primitives.v"
  "$cells/sky130_fd_sc_hd.v"
)

status=0
for bench in wrappers_tb capture_tb; do
  iverilog -g2012 -DFUNCTIONAL -DUNIT_DELAY=#0 -s "$bench" \
    -o "$build/$bench.vvp" "$root/tests/unit/capture/$bench.sv" "${rtl[@]}" \
    > "$build/$bench.build.log" 2>&1 || { cat "$build/$bench.build.log"; echo "UNIT FAIL"; exit 1; }
  vvp -n "$build/$bench.vvp" "+seed=$seed" > "$build/$bench.log" 2>&1
  grep -v "finish called" "$build/$bench.log"
  tail -n 5 "$build/$bench.log" | grep -q "^UNIT PASS" || status=1
done

if [ "$status" -eq 0 ]; then
  echo "UNIT PASS"
else
  echo "UNIT FAIL"
fi
exit "$status"
