#!/bin/sh
# Logged run with a verdict line
# Usage: run_logged.sh LOG PASS_LINE COMMAND [WORD...]
# Passes only when the command exits 0 and its log holds a line that starts with PASS_LINE.

log=$1
pass=$2
shift 2
mkdir -p "$(dirname "$log")"
rm -f "$log" "$log.status"

# Keep the exit code, which the pipe into tee would lose
{ "$@" 2>&1; echo $? > "$log.status"; } | tee "$log"
status=$(cat "$log.status" 2>/dev/null || echo missing)
if [ "$status" != 0 ]; then
  echo "run failed with exit $status: $*"
  exit 1
fi
if ! grep -q "^$pass" "$log"; then
  echo "run ended without a line '$pass' in $log"
  exit 1
fi
