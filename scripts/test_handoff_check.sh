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

# A model of the slow corner read as the fast corner's, as a view written with
# several corners loaded would give the fast corner the slow delays: the check
# must fail on clock-to-output arcs, which are the ones that hide hold misses
test_model_corner() {
  case $HANDOFF_MODEL in
    *ss_100C_1v60.lib) ;;
    *) echo "FAIL: the corner test wants the slow model, not $HANDOFF_MODEL"; exit 1 ;;
  esac
  case $HANDOFF_CORNER in
    ff_*) ;;
    *) echo "FAIL: the corner test wants the fast corner, not $HANDOFF_CORNER"; exit 1 ;;
  esac
  HANDOFF_REPORT=$HANDOFF_TEST/corner.rpt \
    $HANDOFF_CHECK_TOOL "$root/scripts/handoff_check.tcl" > "$HANDOFF_TEST/corner.log" 2>&1
  status=$?
  failed=$(grep -c '  FAIL$' "$HANDOFF_TEST/corner.rpt")
  outputs=$(grep -c '^[^ ]*  *early .* FAIL$' "$HANDOFF_TEST/corner.rpt")
  if [ "$status" -eq 0 ] || [ "$outputs" -eq 0 ]; then
    echo "FAIL: the check passed, or failed on no early clock-to-output arc, with the slow model at $HANDOFF_CORNER (exit $status, $failed failing rows)"
    exit 1
  fi
  echo "PASS: the model check fails with the slow model at $HANDOFF_CORNER (exit $status, $failed failing rows, $outputs of them early clock-to-output)"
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
  model_corner) test_model_corner ;;
  slack) test_slack ;;
  *) echo "usage: $0 model|model_corner|slack"; exit 2 ;;
esac
