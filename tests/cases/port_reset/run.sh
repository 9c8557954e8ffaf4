#!/bin/sh
# ============================================================================
# run.sh : resets run on RTL with one port-flag patch
# ============================================================================
#
# Usage: tests/cases/port_reset/run.sh PATCH [SIGNOFF_DIR]
#
# SIGNOFF_DIR is the output folder of a sign-off bench run, whose
# bench/models.sv and design/probe.sv are reused. The script exits with
# status 0 only when the run prints BENCH FAIL.

set -eu

root=$(cd "$(dirname "$0")/../../.." && pwd)
patch_file=$(cd "$(dirname "$1")" && pwd)/$(basename "$1")
signoff_dir=${2:-$root/build/signoff/serang_acq}
out="$root/build/port_reset/$(basename "$1" .patch)"

cd "$root"

# Patched copy of the RTL
rm -rf "$out"
mkdir -p "$out"
cp -r rtl "$out/rtl"
patch -s -d "$out" -p1 < "$patch_file"

# Bench build
files=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))' | sed "s#rtl/#$out/rtl/#g")
verilator --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP \
  -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL -DUNIT_DELAY= --Mdir "$out/obj" --cc --main --exe \
  --prefix Vbench --top-module serang_acq_tb -o bench --x-initial unique --x-assign unique \
  --output-groups 4 --output-split-cfuncs 1000 -I"$root/tb" -I"$out/rtl" -I"$root" \
  "$signoff_dir/bench/models.sv" $files tb/serang_acq_tb.sv "$signoff_dir/design/probe.sv" \
  > "$out/build.log" 2>&1
make -s -C "$out/obj" -f Vbench.mk -j 4 OPT_FAST=-O1 OPT_GLOBAL=-O1 OBJCACHE= > "$out/compile.log" 2>&1

# Resets run
"$out/obj/bench" +test=resets +seed=1 +period_ns=12.82 > "$out/resets.log" 2>&1 || true
grep "BENCH" "$out/resets.log" || true
if grep -q "^BENCH FAIL" "$out/resets.log"; then
  echo "port_reset: $(basename "$1") caught"
  exit 0
fi
echo "port_reset: $(basename "$1") not caught"
exit 1
