#!/bin/sh
# ============================================================================
# xcheck.sh : four-state control-output check after reset
# ============================================================================
#
# Usage: scripts/xcheck.sh [--undriven PORT]
#
# Icarus reads only part of the RTL's SystemVerilog, so Yosys elaborates the
# RTL first and writes it back as plain Verilog. A condition that is unknown
# then selects X through a multiplexer instead of taking the else branch,
# which makes the check stricter than the RTL's own semantics. With
# --undriven, the check runs on a copy of the top level in which the named
# output's instance connection is removed, and it must then fail.

set -eu

root=$(cd "$(dirname "$0")/.." && pwd)
out="$root/build/xcheck"
pdk="${PDK_ROOT:-/opt/pdk}/sky130A/libs.ref/sky130_fd_sc_hd"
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

# Elaborated RTL as plain Verilog, macros and kit cells left as instances
yosys -q -q -l "$out/yosys.log" -p "
  read_verilog -lib $(ls tb/models/*.v | tr '\n' ' ')
  read_liberty -lib $pdk/lib/sky130_fd_sc_hd__tt_025C_1v80.lib
  read_slang $files --top serang_acq
  hierarchy -top serang_acq
  proc
  bwmuxmap
  opt_clean
  write_verilog -noattr $out/serang_acq_rtl.v
"

# Four-state simulation with the kit's functional cell models
iverilog -g2012 -DFUNCTIONAL -DUNIT_DELAY=#0 -o "$out/xcheck.vvp" -s xcheck_tb \
  "$pdk/verilog/primitives.v" "$pdk/verilog/sky130_fd_sc_hd.v" \
  tb/models/*.v "$out/serang_acq_rtl.v" tb/xcheck_tb.sv 2> "$out/iverilog.log" || {
  cat "$out/iverilog.log"
  exit 1
}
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
