#!/bin/sh
# ============================================================================
# expect_fail.sh : a check that must fail on a bad input
# ============================================================================

# Usage: flow/expect_fail.sh MESSAGE LOG COMMAND...
# Passes only when the command fails and its log holds MESSAGE.

message=$1
log=$2
shift 2
mkdir -p "$(dirname "$log")"
if "$@" > "$log" 2>&1; then
  echo "FAIL: the check passed on a bad input, see $log"
  exit 1
fi
if ! grep -q -- "$message" "$log"; then
  tail -n 20 "$log"
  echo "FAIL: the check failed without '$message', see $log"
  exit 1
fi
grep -- "$message" "$log" | head -n 5
echo "PASS: the check failed as expected"
