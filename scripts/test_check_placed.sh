#!/usr/bin/env bash
# -----------------------------------------------------------------------------
# test_check_placed.sh: the placed-layout check fails on bad inputs
# -----------------------------------------------------------------------------
set -uo pipefail
cd "$(dirname "$0")/.."
work=build/checks/placed_test
mkdir -p $work
def=${TDA_DEF:-build/tda/flow/placed.def}
if [ -z "${TDA_LAYOUT_TOOL:-}" ]; then
  echo "No layout tool: TDA_LAYOUT_TOOL is not set (the make include sets it)"
  echo "0 passed, 1 failed"
  exit 1
fi
passed=0
failed=0

expect_fail() {
  local name=$1 item=$2
  shift 2
  if env "$@" $TDA_LAYOUT_TOOL scripts/check_placed.tcl > $work/$name.log 2>&1; then
    echo "FAIL $name: the check passed"
    failed=$((failed + 1))
  elif grep -q "^FAIL $item" $work/$name.log; then
    echo "PASS $name: the check failed on $item"
    passed=$((passed + 1))
  else
    echo "FAIL $name: the check failed, but not on $item"
    failed=$((failed + 1))
  fi
}

# Deliberate test faults: a name that matches nothing, an output without its
# delay, a rotated macro
cp constraints/tda_func.sdc $work/unmatched.sdc
printf '\nset_false_path -to [get_pins u_no_such_unit/no_such_register/D]\n' >> $work/unmatched.sdc
grep -v 'set_output_delay.*desc_outputs' constraints/tda_func.sdc > $work/unconstrained.sdc
sed -e '/u_front_bank_lbp.u_macro sky130_sram/s/ ) [A-Z]* ;$/ ) W ;/' $def > $work/rotated.def

expect_fail unmatched sdc TDA_DEF=$def TDA_SDC=$work/unmatched.sdc
expect_fail unconstrained constrained TDA_DEF=$def TDA_SDC=$work/unconstrained.sdc
expect_fail rotated macros TDA_DEF=$work/rotated.def

echo "$passed passed, $failed failed"
test $failed -eq 0
