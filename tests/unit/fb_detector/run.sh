#!/bin/sh
# ============================================================================
# run.sh : FB detector unit test (Icarus)
# ============================================================================

ROOT=$(cd "$(dirname "$0")/../../.." && pwd)
BUILD=$ROOT/build/unit/dsp/fb_detector
CELLS=$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/verilog
mkdir -p "$BUILD"

# frames
python3 "$ROOT/tests/unit/fb_detector/make_vectors.py" "$BUILD/frames.hex" "${SEED:-7}" || { echo "UNIT FAIL"; exit 1; }

# build
iverilog -g2012 -DFUNCTIONAL -DUNIT_DELAY=#0 -DVECTOR_DIR=\"$BUILD\" \
  -o "$BUILD/sim" \
  "$CELLS/primitives.v" "$CELLS/sky130_fd_sc_hd.v" \
  "$ROOT/rtl/clock_gate.sv" "$ROOT/rtl/fb_bank.sv" "$ROOT/rtl/fb_detector.sv" \
  "$ROOT/tests/unit/fb_detector/fb_detector_tb.sv" > "$BUILD/build.log" 2>&1 || { cat "$BUILD/build.log"; echo "UNIT FAIL"; exit 1; }

# run
vvp -n "$BUILD/sim" > "$BUILD/sim.log" 2>&1
grep -v "^UNIT " "$BUILD/sim.log"
if grep -qx "UNIT PASS" "$BUILD/sim.log" && ! grep -q "UNIT FAIL" "$BUILD/sim.log"; then
  echo "UNIT PASS"
else
  echo "UNIT FAIL"
  exit 1
fi
