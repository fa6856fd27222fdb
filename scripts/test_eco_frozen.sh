#!/usr/bin/env bash
# -----------------------------------------------------------------------------
# test_eco_frozen.sh: the frozen check fails on a moved SRAM
# -----------------------------------------------------------------------------
set -uo pipefail

start=$1
eco=$2
work=$3
here=$(dirname "$0")
mkdir -p "$work"

# One SRAM moved by one site to the east
awk '!done && $1 == "-" && $3 ~ /^sky130_sram/ { sub(/\( [0-9-]+ /, "( " $(NF-4) + 460 " "); done = 1 } { print }' \
  "$eco" > "$work/moved_sram.def"
if cmp -s "$eco" "$work/moved_sram.def"; then
  echo "FAIL the test input is not changed"
  exit 1
fi

python3 "$here/eco_frozen.py" "$start" "$work/moved_sram.def" > "$work/moved_sram.log"
status=$?
cat "$work/moved_sram.log"
if [ $status -ne 1 ] || ! grep -q '^FAIL SRAM' "$work/moved_sram.log"; then
  echo "FAIL the check passed a moved SRAM (exit $status)"
  exit 1
fi
rm -f "$work/moved_sram.def"
echo "ECO frozen check test: a moved SRAM fails, as it must"
