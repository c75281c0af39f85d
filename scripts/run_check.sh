#!/bin/bash
# Check runner with a time limit and a closing count
#
# Usage: run_check.sh LOG SECONDS COMMAND...
# The command's output goes to the terminal and to LOG. The check passes only
# if the command exits 0 within SECONDS and its last line 'N passed, N failed'
# counts no failure. A crash, a time-out or a missing count is one more
# failure. The runner repeats the count as its own last line.

set -uo pipefail

log=$1
seconds=$2
shift 2
mkdir -p "$(dirname "$log")"

timeout --kill-after=30 "$seconds" "$@" 2>&1 | tee "$log"
status=${PIPESTATUS[0]}

# Take the command's own count, if it printed one
passed=0
failed=0
count=$(grep -E '^[0-9]+ passed, [0-9]+ failed$' "$log" | tail -n 1)
if [ -n "$count" ]; then
  read -r passed _ failed _ <<< "${count//,/}"
fi

# Count a time-out, a crash or a missing count as a failure of its own
if [ "$status" -eq 124 ] || [ "$status" -eq 137 ]; then
  echo "check: stopped after $seconds s"
  failed=$((failed + 1))
elif [ -z "$count" ]; then
  echo "check: exit $status with no closing count"
  failed=$((failed + 1))
elif [ "$status" -ne 0 ] && [ "$failed" -eq 0 ]; then
  echo "check: exit $status although nothing failed"
  failed=1
fi

echo "check: log in $log"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ] && [ "$passed" -gt 0 ]
