#!/bin/sh
set -u

verifier=$1
log=$verifier.log
limit=600

if [ ! -x "$verifier" ]; then
  echo "model: $verifier not built" >&2
  exit 1
fi

start=$(date +%s)
timeout $limit "$verifier" > "$log" 2>&1
status=$?
seconds=$(( $(date +%s) - start ))

# A verifier stopped by the time limit or by memory has no verdict, so the
# exit status and the closing line must both say that nothing was found.
summary=$(grep -E '^[[:space:]]*[0-9]+ states, [0-9]+ rules fired' "$log" | tail -1 | sed 's/^[[:space:]]*//')
if [ $status -eq 0 ] && grep -q 'No error found' "$log"; then
  echo "model $(basename "$verifier"): pass, $summary (${seconds} s)"
  exit 0
fi

if [ $status -eq 124 ]; then
  echo "model $(basename "$verifier"): FAIL, no verdict within $limit s (see $log)" >&2
else
  echo "model $(basename "$verifier"): FAIL (see $log)" >&2
  grep -E 'failed|violated|error' "$log" | head -3 >&2
fi
exit 1
