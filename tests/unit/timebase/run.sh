#!/usr/bin/env bash
# ============================================================================
# run.sh : build and run the timebase unit test
# ============================================================================
set -uo pipefail

root=$(cd "$(dirname "$0")/../../.." && pwd)
build="$root/build/unit/timebase"
cells="$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/verilog"
seed=${1:-1}
mkdir -p "$build"

cycles=$(python3 "$root/tests/unit/timebase/gen_vectors.py" "$build/vectors.hex" "$seed") \
  || { echo "UNIT FAIL"; exit 1; }

iverilog -g2012 -DFUNCTIONAL -DUNIT_DELAY=#0 -s timebase_tb -o "$build/timebase_tb.vvp" \
  "$root/tests/unit/timebase/timebase_tb.sv" "$root/rtl/timebase.sv" "$root/rtl/clock_gate.sv" \
  "$cells/primitives.v" "$cells/sky130_fd_sc_hd.v" \
  > "$build/build.log" 2>&1 || { cat "$build/build.log"; echo "UNIT FAIL"; exit 1; }

vvp -n "$build/timebase_tb.vvp" "+vectors=$build/vectors.hex" "+cycles=$cycles" > "$build/timebase_tb.log" 2>&1
grep -v "finish called" "$build/timebase_tb.log"

if tail -n 3 "$build/timebase_tb.log" | grep -q "^UNIT PASS"; then
  echo "UNIT PASS"
  exit 0
fi
echo "UNIT FAIL"
exit 1
