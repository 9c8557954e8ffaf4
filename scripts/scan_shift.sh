#!/bin/sh
# ============================================================================
# scan_shift.sh : scan shift simulation of the stitched netlist
# ============================================================================
#
# Usage: scripts/scan_shift.sh [--cut CHAIN]
#
# With --cut, the simulation runs on a copy of the netlist in which the scan
# data pin of the middle flip-flop of the named chain is tied low, and it
# must then fail.

set -eu

root=$(cd "$(dirname "$0")/.." && pwd)
build="${BUILD_DIR:-build/serang_acq}"
case "$build" in
  /*) ;;
  *)  build="$root/$build" ;;
esac
out="$build/scan_shift"
pdk="${PDK_ROOT:-/opt/pdk}/sky130A/libs.ref/sky130_fd_sc_hd"
netlist="$build/5_1_scan.v"
chains="$build/reports/scan_chains.txt"
order="$build/reports/scan_order.txt"
cut=""
run=scan_shift

if [ "${1:-}" = "--cut" ]; then
  cut="${2:?chain number}"
  run="scan_shift_cut_$cut"
fi

for file in "$netlist" "$chains" "$order"; do
  if [ ! -f "$file" ]; then
    echo "SCAN FAIL: $file is missing, run make scan"
    exit 1
  fi
done
mkdir -p "$out"
cd "$root"

# Copy of the netlist with one chain cut
if [ -n "$cut" ]; then
  length=$(awk -v k="$cut" '$1 == k { print $2 }' "$chains")
  target=$(awk -v k="$cut" -v p="$(( ${length:?no chain $cut} / 2 ))" '$1 == k && $2 == p && $4 != "lockup" { print $3 }' "$order" | tr -d '\\')
  echo "scan_shift: chain $cut cut at flip-flop $(( length / 2 )), $target"
  copy="$out/cut_$cut.v"
  awk -v target="$target" '
    $2 == "\\" target || $2 == target { inside = 1 }
    inside && /\.SCD\(/ { sub(/\.SCD\([^)]*\)/, ".SCD(1'"'"'b0)"); inside = 0; done = 1 }
    { print }
    END { if (!done) exit 1 }
  ' "$netlist" > "$copy" || {
    echo "SCAN FAIL: $target not found in $netlist"
    exit 1
  }
  netlist="$copy"
fi

# Chain lengths as written by the scan stage
lengths=$(awk 'NR > 1 { printf "+length%d=%d ", $1, $2 }' "$chains")

# Functional cell models, flip-flops one time unit after their clock, so
# that gated and muxed clocks arrive before any data changes.
iverilog -g2012 -DFUNCTIONAL -DUNIT_DELAY=#1 -o "$out/$run.vvp" -s scan_shift_tb \
  "$pdk/verilog/primitives.v" "$pdk/verilog/sky130_fd_sc_hd.v" \
  tb/models/*.v "$netlist" tb/scan_shift_tb.sv 2> "$out/$run.iverilog.log" || {
  tail -n 20 "$out/$run.iverilog.log"
  echo "SCAN FAIL: the netlist did not compile"
  exit 1
}
# shellcheck disable=SC2086
vvp -n "$out/$run.vvp" $lengths | tee "$out/$run.log"

grep -q "^SCAN PASS" "$out/$run.log"
