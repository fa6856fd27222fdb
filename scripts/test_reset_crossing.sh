#!/usr/bin/env bash
# -----------------------------------------------------------------------------
# test_reset_crossing.sh: the reset-crossing check must fail on a bad input
# -----------------------------------------------------------------------------

# The base is declared mended and tda_rdc unmended, so the check must fail
# on both and say why. Run from the project's root, after make eco-src.

set -uo pipefail
log=build/reset_crossing/test.log
mkdir -p build/reset_crossing
RESET_CROSSING_REVISIONS='base=mended tda_rdc=unmended' python3 scripts/reset_crossing.py > "$log" 2>&1
status=$?
cat "$log"
if [ $status -eq 0 ]; then
  echo "FAIL: the reset-crossing check passed with the revisions' mend swapped"
  exit 1
fi
if ! grep -q 'failed where the mend must pass' "$log" || ! grep -q 'passed on the RTL before the mend' "$log"; then
  echo "FAIL: the reset-crossing check failed, but not on the swapped revisions"
  exit 1
fi
echo "PASS: the reset-crossing check fails with the revisions' mend swapped (exit $status)"
