#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# reset_crossing.py: reset-crossing cases before and after the mend
# -----------------------------------------------------------------------------

import json
import os
import re
import subprocess
import sys
import time

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
OUT = os.path.join(ROOT, "build", "reset_crossing")
BENCH = os.path.join("scripts", "reset_crossing_tb.sv")
SIMULATOR = os.environ.get("BENCH_SIM", "")
RUN_TIMEOUT_S = 120
RUN_BUDGET_S = 40.0

CASES = ["control", "copies", "resend"]

# Name, copy, whether it carries the mend, whether it has SATURATED
REVISIONS = [
    ("base", ".", False, False),
    ("tda_eco1", "build/eco/tda_eco1/src", False, False),
    ("tda_eco2", "build/eco/tda_eco2/src", False, False),
    ("tda_100", "build/eco/tda_100/src", False, False),
    ("tda_100_eco3", "build/eco/tda_100_eco3/src", False, True),
    ("tda_rdc", "build/eco/tda_rdc/src", True, False),
    ("tda_eco1_rdc", "build/eco/tda_eco1_rdc/src", True, False),
    ("tda_eco2_rdc", "build/eco/tda_eco2_rdc/src", True, False),
    ("tda_100_rdc", "build/eco/tda_100_rdc/src", True, False),
    ("tda_100_eco3_rdc", "build/eco/tda_100_eco3_rdc/src", True, True),
]

# Checks that each case must fail without the mend
FAULT_CHECKS = {
    "control": ["control_hold"],
    "copies": ["copies_stable", "reply_value"],
    "resend": ["completion_source", "counts_new"],
}
SATURATED_CHECKS = ["saturated_reply"]

# Checks whose failure means the run proves nothing about the design
BENCH_CHECKS = {"stimulus", "watchdog"}

SATURATED_REGISTER = re.compile(r"localparam\s+logic\s+\[6:0\]\s+SATURATED\s*=\s*7'h04")
ARMED_SYNC = re.compile(r"\btda_sync\s+u_status_armed_sync\b")
ERROR_LINE = re.compile(r"%Error: .*?\[(\w+)\] (\w+): (.*)$")


def selected():
    """The revision table, or the part of it named in RESET_CROSSING_REVISIONS
    (NAME or NAME=mended|unmended, the second form for the check's own test)."""
    wanted = os.environ.get("RESET_CROSSING_REVISIONS", "").split()
    if not wanted:
        return REVISIONS
    table = {row[0]: row for row in REVISIONS}
    rows = []
    for word in wanted:
        name, _, kind = word.partition("=")
        if name not in table or kind not in ("", "mended", "unmended"):
            raise SystemExit("reset_crossing.py: unknown revision or kind in RESET_CROSSING_REVISIONS: %s" % word)
        row = table[name]
        rows.append((row[0], row[1], row[2] if not kind else kind == "mended", row[3]))
    return rows


def option_file(name, root, design, defines):
    models = os.path.join(root, "tb", "models")
    lines = ["--top-module reset_crossing_tb", "--timescale 1ns/1ps"]
    lines += ["+define+%s" % define for define in defines]
    copy = os.path.relpath(root, ROOT)
    lines += ["-I" + os.path.normpath(os.path.join(copy, folder)) for folder in design.get("inc", [])]
    lines += [os.path.normpath(os.path.join(copy, source)) for source in design["files"]]
    lines += sorted(os.path.relpath(os.path.join(models, model), ROOT)
                    for model in os.listdir(models) if model.endswith(".v"))
    lines.append(BENCH)
    folder = os.path.join(OUT, name)
    os.makedirs(folder, exist_ok=True)
    path = os.path.join(folder, "bench.f")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    return path


def run_case(name, listing, case, period_ns):
    folder = os.path.join(OUT, name)
    command = [SIMULATOR, "run", listing, "1", os.path.join(folder, "cache"),
               "+case=%s" % case, "+period_ns=%s" % period_ns]
    start = time.time()
    try:
        result = subprocess.run(command, cwd=ROOT, capture_output=True, text=True, timeout=RUN_TIMEOUT_S)
        printed, output, code = result.stdout, result.stdout + result.stderr, result.returncode
    except subprocess.TimeoutExpired as expired:
        printed = output = (expired.stdout or b"").decode(errors="replace") + "\nrun timed out\n"
        code = None
    seconds = time.time() - start
    with open(os.path.join(folder, case + ".log"), "w") as handle:
        handle.write(output)
    lines = [line.strip() for line in printed.splitlines() if line.strip()]
    verdict = lines[-1] if lines else ""
    errors = [line for line in output.splitlines() if "%Error" in line]
    failed = {}
    unread = []
    for line in errors:
        match = ERROR_LINE.search(line)
        if match and match.group(1) == case:
            failed.setdefault(match.group(2), match.group(3).strip())
        else:
            unread.append(line.strip())
    notes = [line for line in lines if line.startswith(("READ ", "RESEND "))]
    return {
        "code": code,
        "seconds": seconds,
        "passed": code == 0 and verdict == "BENCH PASS" and not errors,
        "ended": code is not None and (verdict == "BENCH PASS" or verdict.startswith("BENCH FAIL")),
        "failed": failed,
        "unread": unread,
        "errors": errors,
        "notes": notes,
    }


def judge(mended, saturated, case, outcome):
    """The reasons why the run is not what the revision requires, if any."""
    problems = []
    if not outcome["ended"]:
        problems.append("the run ended without the bench's verdict (exit %s)" % outcome["code"])
    if outcome["unread"]:
        problems.append("%d error lines that name no check of the case" % len(outcome["unread"]))
    if outcome["seconds"] > RUN_BUDGET_S:
        problems.append("the run took %.1f s, over its %.0f s" % (outcome["seconds"], RUN_BUDGET_S))
    if mended:
        if not outcome["passed"]:
            problems.append("failed where the mend must pass")
        return problems
    bench_faults = sorted(BENCH_CHECKS & set(outcome["failed"]))
    if bench_faults:
        problems.append("the bench's own checks failed: %s" % ", ".join(bench_faults))
    required = FAULT_CHECKS[case] + (SATURATED_CHECKS if saturated and case == "copies" else [])
    missing = [check for check in required if check not in outcome["failed"]]
    if outcome["passed"]:
        problems.append("passed on the RTL before the mend")
    elif missing:
        problems.append("did not fail the fault's checks %s" % ", ".join(missing))
    return problems


def main():
    if not SIMULATOR or SIMULATOR == "verilator" or not os.access(SIMULATOR, os.X_OK):
        print("reset_crossing.py: BENCH_SIM must name the simulator hook (make sets it)")
        return 1
    failures = []
    print("%-17s %-8s %-6s %-8s %-6s %7s  %s" % ("revision", "mend", "clk ns", "case", "result", "seconds", "checks failed"))
    for name, path, mended, saturated in selected():
        root = os.path.join(ROOT, path)
        design_file = os.path.join(root, "design.json")
        ring_file = os.path.join(root, "rtl", "tda_ring.sv")
        if not os.path.exists(design_file) or not os.path.exists(ring_file):
            print("%-17s no copy at %s (make eco-src)" % (name, path))
            failures.append(name)
            continue
        with open(design_file) as handle:
            design = json.load(handle)
        with open(ring_file) as handle:
            ring = handle.read()
        if bool(SATURATED_REGISTER.search(ring)) != saturated:
            print("%-17s SATURATED at 0x04 is %s in the ring's source, the table says otherwise"
                  % (name, "present" if not saturated else "absent"))
            failures.append(name)
            continue
        defines = []
        if saturated:
            defines.append("RESET_CROSSING_SATURATED")
        if ARMED_SYNC.search(ring):
            defines.append("RESET_CROSSING_ARMED")
        period_ns = design["clocks"][0]["period_ns"]
        listing = option_file(name, root, design, defines)

        log = os.path.join(OUT, name, "build.log")
        if subprocess.run([SIMULATOR, "build", listing, log], cwd=ROOT).returncode != 0:
            print("%-17s the bench did not build, see %s" % (name, os.path.relpath(log, ROOT)))
            failures.append(name)
            continue

        print("%-17s bench defines: %s" % (name, " ".join(defines) or "none"))
        for case in CASES:
            outcome = run_case(name, listing, case, period_ns)
            problems = judge(mended, saturated, case, outcome)
            result = "pass" if outcome["passed"] else "fail"
            print("%-17s %-8s %-6s %-8s %-6s %7.2f  %s" % (name, "yes" if mended else "no", period_ns, case, result,
                                                        outcome["seconds"], ", ".join(sorted(outcome["failed"])) or "-"))
            for note in outcome["notes"]:
                print("    " + note)
            if not mended:
                required = FAULT_CHECKS[case] + (SATURATED_CHECKS if saturated and case == "copies" else [])
                for check in required:
                    if check in outcome["failed"]:
                        print("    %s: %s" % (check, outcome["failed"][check]))
            for problem in problems:
                print("    NOT AS REQUIRED: " + problem)
            if problems:
                for line in outcome["errors"][:5]:
                    print("      " + line.strip())
                failures.append("%s %s" % (name, case))

    if failures:
        print("reset-crossing check failed: %s" % "; ".join(failures))
        return 1
    print("reset-crossing check passed: every case fails its fault's checks before the mend and passes after it")
    return 0


if __name__ == "__main__":
    sys.exit(main())
