#!/bin/sh
# ============================================================================
# run.sh : FB detector start-phase sweep on the model
# ============================================================================

ROOT=$(cd "$(dirname "$0")/../../.." && pwd)
BUILD=$ROOT/build/unit/dsp/fb_sweep
mkdir -p "$BUILD"

python3 "$ROOT/model/fb_accuracy.py" --check > "$BUILD/sweep.log" 2>&1
status=$?
sed -n '/^Signal/,/^   all/p' "$BUILD/sweep.log"
if [ $status -eq 0 ] && grep -qx "PASS" "$BUILD/sweep.log"; then
  echo "UNIT PASS"
else
  tail -20 "$BUILD/sweep.log"
  echo "UNIT FAIL"
  exit 1
fi
