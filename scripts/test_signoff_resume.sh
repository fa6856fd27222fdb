#!/usr/bin/env bash
# -----------------------------------------------------------------------------
# test_signoff_resume.sh: the resume marks of make signoff on made-up reports
# -----------------------------------------------------------------------------
# A level may be taken from an earlier run only with the same stamp, an
# unchanged report whose verdict is PASS (with the release bars if asked) and
# unchanged inputs. Each case below breaks one of these and must be refused.
set -uo pipefail

here=$(cd "$(dirname "$0")" && pwd)
python=${PYTHON_EXE:-python3}
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT
passed=0
failed=0
stamp="commit=0123abc tree=clean signoff=signoff_1.6d flags=--release,-j,6"

# One level with one input and a passing release report, and its mark
setup() {
  rm -rf "$work/project"
  mkdir -p "$work/project/build/signoff/lvl" "$work/project/build/lvl"
  cd "$work/project" || exit 1
  echo "routed layout" > build/lvl/final.def
  digest=$(sha256sum build/lvl/final.def | cut -d' ' -f1)
  printf '{"verdict": "%s", "release": %s, "inputs": {"build/lvl/final.def": "%s"}}\n' \
    "${1:-PASS}" "${2:-true}" "$digest" > build/signoff/lvl/report.json
  "$python" "$here/signoff_resume.py" mark lvl "$stamp" > /dev/null
}

expect() {
  local want=$1 name=$2 got
  "$python" "$here/signoff_resume.py" check lvl "${3:-$stamp}" > "$work/out.txt"
  got=$?
  if [ "$got" -eq "$want" ]; then
    passed=$((passed + 1)); echo "pass  $name: $(cat "$work/out.txt")"
  else
    failed=$((failed + 1)); echo "FAIL  $name: exit $got, wanted $want: $(cat "$work/out.txt")"
  fi
}

setup;                                  expect 0 "unchanged level is taken"
setup; echo "moved" >> build/lvl/final.def;  expect 1 "changed input"
setup; rm build/lvl/final.def;          expect 1 "missing input"
setup;                                  expect 1 "other commit" "${stamp/0123abc/4567def}"
setup;                                  expect 1 "other flags" "${stamp/--release,/}"
setup;                                  expect 1 "dirty tree" "${stamp/clean/dirty}"
setup; sed -i 's/"PASS"/"PASS" /' build/signoff/lvl/report.json; expect 1 "report edited after the mark"
setup; rm build/signoff/lvl.mark;       expect 1 "no mark"
setup; echo "{" > build/signoff/lvl.mark; expect 1 "unreadable mark"
setup PASS false;                       expect 1 "release asked, report without release bars"
setup; sed -i 's/"inputs": {[^}]*}/"inputs": {}/' build/signoff/lvl/report.json
"$python" "$here/signoff_resume.py" mark lvl "$stamp" > /dev/null; expect 1 "report without inputs"

# A failed report gets no mark, and an old mark doesn't make it pass
setup; sed -i 's/"PASS"/"FAIL"/' build/signoff/lvl/report.json
if "$python" "$here/signoff_resume.py" mark lvl "$stamp" > /dev/null; then
  failed=$((failed + 1)); echo "FAIL  a failed report was marked"
else
  passed=$((passed + 1)); echo "pass  a failed report is not marked"
fi
expect 1 "failed verdict under an old mark"

echo "test_signoff_resume: $passed passed, $failed failed"
[ "$failed" -eq 0 ] && [ "$passed" -eq 13 ]
