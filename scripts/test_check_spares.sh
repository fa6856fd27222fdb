#!/usr/bin/env bash
# -----------------------------------------------------------------------------
# test_check_spares.sh: the spare check on a layout and broken copies
# -----------------------------------------------------------------------------
set -uo pipefail

if [ $# -lt 2 ] || [ $# -gt 3 ]; then
  echo "usage: test_check_spares.sh DEF CONFIG [CHAINS]"
  exit 2
fi
def=$1
config=$2
chains=${3:-}
here=$(dirname "$0")
for input in "$def" "$config" $chains; do
  if [ ! -r "$input" ]; then
    echo "FAIL $input can't be read"
    exit 1
  fi
done

work=$(mktemp -d "${TMPDIR:-/tmp}/check_spares_test.XXXXXX") || exit 1
trap 'rm -rf "$work"' EXIT
chain_option=()
[ -n "$chains" ] && chain_option=(--chains "$chains")
passed=0
failed=0

# Runs the check and compares its verdict, and for a broken copy the group of
# its FAIL lines, with the expectation
expect() {
  local name=$1 group=$2 layout=$3 settings=$4
  shift 4
  local start=$(date +%s) status
  if [ "$layout" != "$def" ] && cmp -s "$layout" "$def"; then
    echo "FAIL $name: the copy is not changed"
    failed=$((failed + 1))
    return
  fi
  python3 "$here/check_spares.py" "$layout" "$settings" "$@" > "$work/$name.log" 2>&1
  status=$?
  local seconds=$(( $(date +%s) - start ))
  if [ -z "$group" ]; then
    if [ $status -eq 0 ] && tail -n 1 "$work/$name.log" | grep -q '^Spare check: PASS'; then
      echo "PASS $name: the check passed ($seconds s)"
      passed=$((passed + 1))
    else
      echo "FAIL $name: the check failed (exit $status, $seconds s)"
      grep '^FAIL' "$work/$name.log" | head -n 5 | sed 's/^/    /'
      failed=$((failed + 1))
    fi
  elif [ $status -eq 0 ]; then
    echo "FAIL $name: the check passed ($seconds s)"
    failed=$((failed + 1))
  elif [ $status -eq 1 ] && grep -Eq "^FAIL ($group):" "$work/$name.log"; then
    echo "PASS $name: the check failed on $group ($seconds s)"
    grep -E "^FAIL ($group):" "$work/$name.log" | head -n 2 | sed 's/^/    /'
    passed=$((passed + 1))
  else
    echo "FAIL $name: the check failed, but not on $group (exit $status, $seconds s)"
    grep '^FAIL' "$work/$name.log" | head -n 5 | sed 's/^/    /'
    failed=$((failed + 1))
  fi
  [ "$layout" = "$def" ] || rm -f "$layout"
}

# Unchanged layout
expect unchanged "" "$def" "$config" "${chain_option[@]}"

# The highest cluster, which only the planned count shows missing, and a spare flop of it
cluster=$(grep -oE '^ *- spare_[0-9]{2}_tie ' "$def" | awk '{ print $2 }' | sort | tail -n 1)
cluster=${cluster%_tie}
if [ -z "$cluster" ]; then
  echo "FAIL the layout holds no spare cluster, so no broken copy can be made"
  echo "$passed passed, $((failed + 1)) failed"
  exit 1
fi
flop=$(awk -v prefix="${cluster}_" '$1 == "-" && index($2, prefix) == 1 && $3 ~ /__s?e?df[a-z]+_[0-9]+$/ { print $2; exit }' "$def")
echo "Broken copies of cluster ${cluster#spare_}, spare flop $flop"

# One whole cluster removed, with its tie net
members=$(grep -cE "^ *- ${cluster}_([0-9]{2}|tie) " "$def")
awk -v prefix="${cluster}_" -v tie_net="${cluster}_low" -v members="$members" '
  skip { skip = ($NF != ";"); next }
  $1 == "-" && ($2 == tie_net || $2 ~ ("^" prefix "([0-9][0-9]|tie)$")) { skip = ($NF != ";"); next }
  $1 == "COMPONENTS" && NF == 3 { $2 -= members }
  $1 == "NETS" && NF == 3 { $2 -= 1 }
  { print }' "$def" > "$work/no_cluster.def"
expect no_cluster "numbering|reach|clusters" "$work/no_cluster.def" "$config" "${chain_option[@]}"

# Moves one connection from the cluster's tie net to the net named by $3,
# or to a new net when $3 is empty
move_pin() {
  local inst=$1 pin=$2 target=$3
  awk -v tie_net="${cluster}_low" -v inst="$inst" -v pin="$pin" -v target="$target" '
    $1 == "-" { inside = ($2 == tie_net) }
    inside { gsub("\\( " inst " " pin " \\) ?", "") }
    $1 == "-" && $2 == target {
      at = index($0, " " target " ") + length(target) + 1
      $0 = substr($0, 1, at) "( " inst " " pin " ) " substr($0, at + 1)
    }
    $1 == "NETS" && NF == 3 && target == "" { $2 += 1 }
    $0 == "END NETS" && target == "" { print "    - moved_input ( " inst " " pin " ) + USE SIGNAL ;" }
    { print }' "$def"
}

# One spare input moved off the tie net onto a net of its own
set -- $(awk -v tie_net="${cluster}_low" -v tie="${cluster}_tie" '
  $1 == "-" && $2 == tie_net { inside = 1 }
  inside {
    for (i = 1; i <= NF; i++) {
      if ($i == "+" || $i == ";") exit
      if ($i == "(" && $(i + 1) != tie) { print $(i + 1), $(i + 2); exit }
    }
  }' "$def")
if [ $# -eq 2 ]; then
  move_pin "$1" "$2" "" > "$work/moved_input.def"
  expect moved_input "inputs" "$work/moved_input.def" "$config" "${chain_option[@]}"
else
  echo "FAIL moved_input: ${cluster}_low has no spare input to move"
  failed=$((failed + 1))
fi

# One spare PLACED instead of FIXED
sed "/^ *- ${cluster}_00 /s/+ FIXED (/+ PLACED (/" "$def" > "$work/placed_spare.def"
expect placed_spare "fixed" "$work/placed_spare.def" "$config" "${chain_option[@]}"

# A spare flop's clock pin on a register's clock net
register=$(awk '$1 == "-" && $2 !~ /^spare_/ && $3 ~ /__s?e?df[a-z]+_[0-9]+$/ { print $2; exit }' "$def")
clock_net=$(awk -v connection="( $register CLK )" '
  /^NETS / { inside = 1 }
  inside && $1 == "-" { net = $2 }
  inside && index($0, connection) { print net; exit }' "$def")
if [ -n "$flop" ] && [ -n "$clock_net" ]; then
  move_pin "$flop" CLK "$clock_net" > "$work/clock_joined.def"
  expect clock_joined "clock" "$work/clock_joined.def" "$config" "${chain_option[@]}"
else
  echo "FAIL clock_joined: no spare flop or no register clock net found"
  failed=$((failed + 1))
fi

# A spare flop in the scan chain list
if [ -z "$chains" ]; then
  echo "SKIP in_chain: no chain list given"
elif [ -n "$flop" ]; then
  cp "$chains" "$work/chains.txt"
  echo "0 99999 $flop" >> "$work/chains.txt"
  expect in_chain "scan" "$def" "$config" --chains "$work/chains.txt"
fi

# Spares without a plan, and a layout cut off after its components
sed '/^export TDA_SPARE_MIX/{:join;/\\$/{N;b join};d}' "$config" > "$work/no_plan.mk"
expect no_plan "spares" "$def" "$work/no_plan.mk" "${chain_option[@]}"
sed '/^END NETS/,$d' "$def" > "$work/cut.def"
expect cut "input" "$work/cut.def" "$config" "${chain_option[@]}"

echo "$passed passed, $failed failed"
test $failed -eq 0
