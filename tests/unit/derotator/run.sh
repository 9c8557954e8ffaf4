#!/bin/sh
# ============================================================================
# run.sh : derotator unit test (Icarus)
# ============================================================================

ROOT=$(cd "$(dirname "$0")/../../.." && pwd)
BUILD=$ROOT/build/unit/dsp/derotator
CELLS=$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/verilog
mkdir -p "$BUILD"

# vectors
python3 "$ROOT/tests/unit/derotator/make_vectors.py" "$BUILD/vectors.hex" "${SEED:-1}" || { echo "UNIT FAIL"; exit 1; }

# build
iverilog -g2012 -DFUNCTIONAL -DUNIT_DELAY=#0 -DVECTOR_DIR=\"$BUILD\" \
  -o "$BUILD/sim" \
  "$CELLS/primitives.v" "$CELLS/sky130_fd_sc_hd.v" \
  "$ROOT/rtl/clock_gate.sv" "$ROOT/rtl/derotator.sv" \
  "$ROOT/tests/unit/derotator/derotator_tb.sv" > "$BUILD/build.log" 2>&1 || { cat "$BUILD/build.log"; echo "UNIT FAIL"; exit 1; }

# run
vvp -n "$BUILD/sim" > "$BUILD/sim.log" 2>&1
grep -v "^UNIT " "$BUILD/sim.log"
if grep -qx "UNIT PASS" "$BUILD/sim.log" && ! grep -q "UNIT FAIL" "$BUILD/sim.log"; then
  echo "UNIT PASS"
else
  echo "UNIT FAIL"
  exit 1
fi
