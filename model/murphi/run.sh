#!/usr/bin/env bash
# -----------------------------------------------------------------------------
# run.sh: build and check both Murphi models
# -----------------------------------------------------------------------------
set -euo pipefail

here=$(cd "$(dirname "$0")" && pwd)
repo=$(cd "$here/../.." && pwd)
build=${MURPHI_BUILD:-$repo/build/murphi}
limit_seconds=300

for tool in rumur cc timeout; do
  if ! command -v "$tool" >/dev/null; then
    echo "FAIL: $tool not found (rumur comes from the Debian package rumur)"
    exit 1
  fi
done
mkdir -p "$build"

# -----------------------------------------------------------------------------
# check NAME MODEL VARIANT THREADS EXPECTED
# EXPECTED is "pass", or the start of the error message the variant must give
# -----------------------------------------------------------------------------
passed=0
failed=0
summary=$build/summary.txt
: > "$summary"

check() {
  local name=$1 model=$2 variant=$3 threads=$4 expected=$5
  local source=$build/$name.m
  local log=$build/$name.log
  local status=0
  local verdict message states

  sed -E "s/^(  VARIANT +: )0;/\1$variant;/" "$here/$model" > "$source"
  if ! grep -Eq "^  VARIANT +: $variant;" "$source"; then
    verdict="FAIL (variant $variant not set)"
  elif ! rumur --quiet --threads "$threads" --deadlock-detection stuck --pack-state off \
         --output "$build/$name.c" "$source" > "$build/$name.rumur.log" 2>&1; then
    verdict="FAIL (rumur could not translate the model)"
  elif ! cc -O2 -mcx16 -o "$build/$name" "$build/$name.c" -lpthread > "$build/$name.cc.log" 2>&1; then
    verdict="FAIL (checker did not compile)"
  else
    timeout "$limit_seconds" "$build/$name" > "$log" 2>&1 || status=$?
    message=$(grep -A2 "error trace for the error" "$log" | sed -n '3p' | sed 's/^[[:space:]]*//' || true)
    if [ "$status" -eq 124 ]; then
      verdict="FAIL (time-out after $limit_seconds s)"
    elif [ "$expected" = pass ]; then
      if [ "$status" -eq 0 ] && grep -q "No error found" "$log"; then
        verdict="PASS"
      else
        verdict="FAIL (${message:-exit status $status})"
      fi
    else
      if [ "$status" -ne 0 ] && [[ "$message" == "$expected"* ]]; then
        verdict="PASS (fails as expected: $message)"
      else
        verdict="FAIL (expected \"$expected\", got \"${message:-exit status $status}\")"
      fi
    fi
  fi

  states=$(grep -Eo "[0-9]+ states, [0-9]+ rules fired in [0-9]+s" "$log" 2>/dev/null | tail -1 || true)
  printf '%-18s %-44s %s\n' "$name" "${states:-no state count}" "$verdict" | tee -a "$summary"
  if [[ "$verdict" == PASS* ]]; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
  fi
}

# -----------------------------------------------------------------------------
# Adopted protocol and pipeline
# -----------------------------------------------------------------------------
check event_link    event_link.m    0 4 pass
check bank_pipeline bank_pipeline.m 0 4 pass

# -----------------------------------------------------------------------------
# Variants that must fail
# -----------------------------------------------------------------------------
# Single-threaded, so that the first trace is the same on every run
check event_keep_b      event_link.m    1 1 "close of a label the segmenter had freed was executed"
check event_early_start event_link.m    2 1 "closed object's count differs from its pixels and merges"

# The per-half run stops at the first of several traces of one length, a merge
# add or a pixel increment of the other half, so either message is accepted.
check bank_per_half     bank_pipeline.m 1 4 "undefined read data reached a"
check bank_two_sources  bank_pipeline.m 2 4 "undefined read data reached a"

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
