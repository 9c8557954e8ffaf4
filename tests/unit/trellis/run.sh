#!/bin/sh
# ============================================================================
# run.sh : trellis unit test (Icarus)
# ============================================================================

ROOT=$(cd "$(dirname "$0")/../../.." && pwd)
HERE=$ROOT/tests/unit/trellis
BUILD=$ROOT/build/unit/trellis
CELLS=$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/verilog
mkdir -p "$BUILD"

# vectors
python3 "$HERE/make_vectors.py" "$BUILD/vectors.hex" "${SEED:-1}" ${WRONG:+wrong} || { echo "UNIT FAIL"; exit 1; }

# build
iverilog -g2012 -DFUNCTIONAL -DUNIT_DELAY=#0 -DVECTOR_FILE=\"$BUILD/vectors.hex\" \
  -o "$BUILD/sim" \
  "$CELLS/primitives.v" "$CELLS/sky130_fd_sc_hd.v" \
  "$ROOT/rtl/clock_gate.sv" "$ROOT/rtl/sram_256x32.sv" \
  "$ROOT/tb/models/sky130_sram_1kbyte_1rw1r_32x256_8.v" \
  "$ROOT/rtl/trellis_bank.sv" "$ROOT/rtl/trellis_mf.sv" "$ROOT/rtl/trellis_acs.sv" \
  "$ROOT/rtl/trellis_traceback.sv" "$ROOT/rtl/trellis.sv" \
  "$HERE/trellis_tb.sv" > "$BUILD/build.log" 2>&1 || { cat "$BUILD/build.log"; echo "UNIT FAIL"; exit 1; }

# run
vvp -n "$BUILD/sim" > "$BUILD/sim.log" 2>&1
grep -v "^UNIT " "$BUILD/sim.log"
if grep -qx "UNIT PASS" "$BUILD/sim.log" && ! grep -q "UNIT FAIL" "$BUILD/sim.log"; then
  echo "UNIT PASS"
else
  echo "UNIT FAIL"
  exit 1
fi
