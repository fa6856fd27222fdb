#!/usr/bin/env bash
# -----------------------------------------------------------------------------
# test_clear_end.sh: the clear-end check must fail on a bad input
# -----------------------------------------------------------------------------
#
# With the queue's copy left as the queue itself, the reset run passes on it
# and the probe sees no event taken in the cycle after a clear, so the check
# must fail and say so. Run from the project's root, after make eco-src.

set -uo pipefail
log=build/clear_end/test.log
mkdir -p build/clear_end
CLEAR_END_MUTATED='assign transfer   = evt_valid && room_q;' python3 scripts/clear_end.py > "$log" 2>&1
status=$?
cat "$log"
if [ $status -eq 0 ]; then
  echo "FAIL: the clear-end check passed with an unchanged queue as its mutant"
  exit 1
fi
if ! grep -q 'passed on a queue that takes the event' "$log" || ! grep -q 'took no event in that cycle' "$log"; then
  echo "FAIL: the clear-end check failed, but not on the unchanged queue"
  exit 1
fi
echo "PASS: the clear-end check fails with an unchanged queue as its mutant (exit $status)"
