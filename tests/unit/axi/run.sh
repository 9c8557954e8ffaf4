#!/usr/bin/env bash
# ============================================================================
# run.sh : build and run the AXI slave unit test
# ============================================================================
set -euo pipefail

root=$(cd "$(dirname "$0")/../../.." && pwd)
build="$root/build/unit/control/axi"
cells="$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/verilog"
mkdir -p "$build"

rtl=(
  "$root/rtl/serang_pkg.sv"
  "$root/rtl/clock_gate.sv"
  "$root/rtl/load_bank.sv"
  "$root/rtl/axi_regs.sv"
  "$root/rtl/axi_slave.sv"
  "$cells/primitives.v"
  "$cells/sky130_fd_sc_hd.v"
)

iverilog -g2012 -DFUNCTIONAL -DUNIT_DELAY=#0 -s axi_tb -o "$build/axi_tb.vvp" \
  "${rtl[@]}" "$root/tests/unit/axi/axi_tb.sv" > "$build/build.log" 2>&1 \
  || { cat "$build/build.log"; echo "UNIT FAIL"; exit 1; }
(cd "$build" && vvp -n axi_tb.vvp > run.log) || true
tail -n 20 "$build/run.log"
tail -n 3 "$build/run.log" | grep -q "^UNIT PASS" || { echo "UNIT FAIL"; exit 1; }
