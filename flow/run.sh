#!/bin/sh
# ============================================================================
# run.sh : run one flow step into its log
# ============================================================================

# Usage: flow/run.sh LOG COMMAND...

log=$1
shift
mkdir -p "$(dirname "$log")"
echo "$*  > $log"
start=$(date +%s)
if "$@" > "$log" 2>&1; then
  echo "done in $(( $(date +%s) - start )) s"
else
  status=$?
  tail -n 30 "$log"
  echo "failed with status $status after $(( $(date +%s) - start )) s, see $log"
  exit $status
fi
