#!/usr/bin/env bash
# -----------------------------------------------------------------------------
# test_handoff_check.sh: the view checks fail on an edited view
# -----------------------------------------------------------------------------

set -u
root=$(cd "$(dirname "$0")/.." && pwd)
mkdir -p "$HANDOFF_TEST"

# -----------------------------------------------------------------------------
# Model check
# -----------------------------------------------------------------------------

test_model() {
  # desc_ready's setup arc is moved by 0.2 ns, four times the tolerance
  edited=$HANDOFF_TEST/edited.lib
  awk '
    /pin\("desc_ready"\)/ { pin = 1 }
    pin && /timing_type : setup_rising;/ { arc = 1 }
    arc && /values\(/ { editing = 1 }
    editing {
      line = $0
      out = ""
      while (match(line, /-?[0-9]+\.[0-9]+/)) {
        out = out substr(line, 1, RSTART - 1) sprintf("%.5f", substr(line, RSTART, RLENGTH) + 0.2)
        line = substr(line, RSTART + RLENGTH)
      }
      $0 = out line
      if (/\);/) { editing = 0; count++ }
      if (count == 2) { pin = 0; arc = 0 }
    }
    { print }
  ' "$HANDOFF_MODEL" > "$edited"

  changed=$(diff "$HANDOFF_MODEL" "$edited" | grep -c '^>')
  if [ "$changed" -eq 0 ]; then
    echo "FAIL: no setup table of desc_ready found in $HANDOFF_MODEL"
    exit 1
  fi

  # The check must fail, and on that arc alone
  HANDOFF_MODEL=$edited HANDOFF_REPORT=$HANDOFF_TEST/edited.rpt \
    $HANDOFF_CHECK_TOOL "$root/scripts/handoff_check.tcl" > "$HANDOFF_TEST/edited.log" 2>&1
  status=$?
  failed=$(grep -c '  FAIL$' "$HANDOFF_TEST/edited.rpt")
  if [ "$status" -eq 0 ] || ! grep -q '^desc_ready  *setup .* FAIL$' "$HANDOFF_TEST/edited.rpt" || [ "$failed" -ne 2 ]; then
    echo "FAIL: the check passed or failed elsewhere on a model whose desc_ready setup arc was moved by 0.2 ns (exit $status, $failed failing rows)"
    exit 1
  fi
  grep '  FAIL$' "$HANDOFF_TEST/edited.rpt"
  echo "PASS: the model check fails on the edited desc_ready setup arc (exit $status)"
}

# -----------------------------------------------------------------------------
# Port slack check
# -----------------------------------------------------------------------------

test_slack() {
  # desc_ready's -max input delay is raised by 0.2 ns, four times the tolerance
  edited=$HANDOFF_TEST/edited.sdc
  awk '
    /^set_input_delay .* -max [-0-9.]+ \[get_ports desc_ready\]$/ {
      for (field = 1; field < NF; field++) {
        if ($field == "-max") { $(field + 1) = sprintf("%.3f", $(field + 1) + 0.2); count++ }
      }
    }
    { print }
    END { exit count != 1 }
  ' "$HANDOFF_VIEW_SDC" > "$edited"
  if [ $? -ne 0 ]; then
    echo "FAIL: no single -max input delay of desc_ready found in $HANDOFF_VIEW_SDC"
    exit 1
  fi

  # The check must fail, and on desc_ready's setup alone
  HANDOFF_VIEW_SDC=$edited HANDOFF_REPORT=$HANDOFF_TEST/edited_slack.rpt \
    $HANDOFF_SLACK_TOOL "$root/scripts/handoff_slack.tcl" > "$HANDOFF_TEST/edited_slack.log" 2>&1
  status=$?
  failed=$(grep -c '  FAIL$' "$HANDOFF_TEST/edited_slack.rpt")
  if [ "$status" -eq 0 ] || ! grep -q '^desc_ready  *max  *setup .* FAIL$' "$HANDOFF_TEST/edited_slack.rpt" || [ "$failed" -ne 1 ]; then
    echo "FAIL: the check passed or failed elsewhere on an SDC whose desc_ready -max delay was raised by 0.2 ns (exit $status, $failed failing rows)"
    exit 1
  fi
  grep '  FAIL$' "$HANDOFF_TEST/edited_slack.rpt"
  echo "PASS: the port slack check fails on the edited desc_ready input delay (exit $status)"
}

case ${1:-} in
  model) test_model ;;
  slack) test_slack ;;
  *) echo "usage: $0 model|slack"; exit 2 ;;
esac
