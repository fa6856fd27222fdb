#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# run_bench.py: builds the testbench once and runs every listed run
# -----------------------------------------------------------------------------

import json
import os
import subprocess
import sys
import time

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
BUILD = os.environ.get("BENCH_BUILD", os.path.join(ROOT, "build", "bench"))
THREADS = 4
RUN_TIMEOUT_S = 300

# The simulator: a hook script (the project's make include names it), called
# as 'HOOK build LIST LOG' and 'HOOK run LIST SEED CACHE PLUSARGS...', with
# LIST an option file of the bench; or "verilator", which builds the bench
# once with Verilator and runs the binary. Either way a run passes only with
# exit 0, no %Error line and BENCH PASS as the last line.
SIMULATOR = os.environ.get("BENCH_SIM", "verilator")


def sources(design, bench, root=ROOT):
    models = sorted(os.path.join("tb", "models", name)
                    for name in os.listdir(os.path.join(root, "tb", "models")) if name.endswith(".v"))
    options = ["--top-module", bench["top"]]
    if bench.get("timescale"):
        options += ["--timescale", bench["timescale"]]
    for folder in design.get("inc", []) + bench.get("inc", []):
        options.append("-I" + folder)
    return options + design["files"] + models + bench["files"]


def build(design, bench):
    """Returns the command that starts a run, without its seed and plusargs."""
    log = os.path.join(BUILD, "build.log")
    if SIMULATOR != "verilator":
        listing = os.path.join(BUILD, "bench.f")
        with open(listing, "w") as handle:
            handle.write("\n".join(sources(design, bench)) + "\n")
        result = subprocess.run([SIMULATOR, "build", listing, log], cwd=ROOT)
        if result.returncode != 0:
            print("build failed, see %s" % log)
            return None
        return [SIMULATOR, "run", listing]
    command = ["verilator", "--binary", "--timing", "-Wno-fatal", "-j", str(THREADS),
               "--x-assign", "unique", "--x-initial", "unique", "-Mdir", os.path.join(BUILD, "obj")]
    command += sources(design, bench)
    with open(log, "w") as handle:
        result = subprocess.run(command, cwd=ROOT, stdout=handle, stderr=subprocess.STDOUT)
    binary = os.path.join(BUILD, "obj", "V" + bench["top"])
    if result.returncode != 0 or not os.path.exists(binary):
        print("build failed, see %s" % log)
        return None
    return [binary, "+verilator+quiet", "+verilator+error+limit+200", "+verilator+rand+reset+2"]


def last_line(text):
    lines = [line for line in text.splitlines() if line.strip()]
    return lines[-1].strip() if lines else ""


def run(start, plusargs, period_ns, index):
    name = ",".join(word.lstrip("+") for word in plusargs.split())
    if SIMULATOR != "verilator":
        command = start + [str(index + 1), os.path.join(BUILD, "cache")]
    else:
        command = start + ["+verilator+seed+%d" % (index + 1)]
    command += plusargs.split() + ["+period_ns=%s" % period_ns]
    log = os.path.join(BUILD, "logs", name.replace("=", "_").replace(",", "_") + ".log")
    start = time.time()
    try:
        result = subprocess.run(command, cwd=ROOT, capture_output=True, text=True, timeout=RUN_TIMEOUT_S)
        output = result.stdout + result.stderr
        printed = result.stdout
        code = result.returncode
    except subprocess.TimeoutExpired as expired:
        output = (expired.stdout or b"").decode(errors="replace") + "\nrun timed out\n"
        printed = output
        code = -1
    seconds = time.time() - start
    with open(log, "w") as handle:
        handle.write(output)

    figures = [line.strip() for line in output.splitlines() if line.startswith("FIGURE ")]
    errors = [line for line in output.splitlines() if "%Error" in line]
    # The verdict is the bench's last printed line; the simulator's own
    # warnings go to the error stream and may come after it
    passed = code == 0 and last_line(printed) == "BENCH PASS" and not errors
    verdict = "PASS" if passed else "FAIL"
    print("%-4s %-28s %6.2f s  %s" % (verdict, name, seconds, "" if passed else last_line(printed)))
    for line in errors[:5]:
        print("       " + line.strip())
    if len(errors) > 5:
        print("       ... %d more errors in %s" % (len(errors) - 5, os.path.relpath(log, ROOT)))
    for figure in figures:
        print("       " + figure)
    return passed, seconds


def main():
    with open(os.path.join(ROOT, "design.json")) as handle:
        design = json.load(handle)
    bench = design["bench"]
    # Runs named on the command line replace the listed ones and have no budget
    if len(sys.argv) > 1:
        bench["plusargs"] = sys.argv[1:]
        bench["seconds"] = None
    period_ns = design["clocks"][0]["period_ns"]
    os.makedirs(os.path.join(BUILD, "logs"), exist_ok=True)

    start = build(design, bench)
    if start is None:
        print("0 passed, %d failed" % len(bench["plusargs"]))
        return 1

    passed = 0
    failed = 0
    total = 0.0
    for index, plusargs in enumerate(bench["plusargs"]):
        ok, seconds = run(start, plusargs, period_ns, index)
        total += seconds
        if ok:
            passed += 1
        else:
            failed += 1
    if bench.get("seconds"):
        print("runs took %.1f s together, the budget is %s s" % (total, bench["seconds"]))
    else:
        print("runs took %.1f s together" % total)
    if bench.get("seconds") and total > bench["seconds"]:
        print("over the time budget")
        failed += 1
    print("%d passed, %d failed" % (passed, failed))
    return 0 if failed == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
