#!/bin/sh
# ============================================================================
# xcheck.sh : four-state control-output check after reset
# ============================================================================
#
# Usage: scripts/xcheck.sh [--undriven PORT]
#
# With --undriven, the check runs on a copy of the top level in which the
# named output's instance connection is removed, and it must then fail.

set -eu

root=$(cd "$(dirname "$0")/.." && pwd)
out="$root/build/xcheck"
undriven=""

if [ "${1:-}" = "--undriven" ]; then
  undriven="${2:?port name}"
fi

mkdir -p "$out"
cd "$root"

# RTL file list from the design description
files=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')

# Copy of the top level with one output left undriven
if [ -n "$undriven" ]; then
  copy="$out/undriven"
  mkdir -p "$copy"
  sed -E "s/^([[:space:]]*\.$undriven[[:space:]]+)\($undriven\)/\1()/" \
    rtl/serang_acq.sv > "$copy/serang_acq.sv"
  if cmp -s rtl/serang_acq.sv "$copy/serang_acq.sv"; then
    echo "xcheck: no instance connection of $undriven found in rtl/serang_acq.sv"
    exit 1
  fi
  files=$(echo "$files" | sed "s#rtl/serang_acq.sv#$copy/serang_acq.sv#")
fi

iverilog -g2012 -o "$out/xcheck.vvp" -s xcheck_tb tb/models/*.v $files tb/xcheck_tb.sv
vvp -n "$out/xcheck.vvp" | tee "$out/xcheck.log"

if [ -n "$undriven" ]; then
  if grep -q "XCHECK FAIL.*$undriven" "$out/xcheck.log"; then
    echo "xcheck: the undriven $undriven was caught"
    exit 0
  fi
  echo "xcheck: the undriven $undriven was not caught"
  exit 1
fi

grep -q "^XCHECK PASS" "$out/xcheck.log"
