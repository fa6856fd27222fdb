#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# clear_end.py: the bench's reset run at the end of a bank clear
# -----------------------------------------------------------------------------
#
# The interface specification (section 3.3) states that evt_ready is low and
# no event is transferred in the first cycle after a bank clear ends, in every
# revision. This check shows that the bench's reset run tests that cycle at
# the ports. For the base, tda_eco2 and tda_100 it runs the reset run of the
# revision's bench list with a probe bound into each event queue
# (scripts/clear_end_probe.sv), and requires that the run passes, that each
# view was offered an event in that cycle at least once, and that none was
# transferred there. It then runs the same with a copy of the queue that takes
# an event in that cycle while the queue is empty, and requires the bench to
# fail there. The ECO copies come from make eco-src.
#
#   clear_end.py    exit 0 only when all six runs give what is required

import json
import os
import re
import subprocess
import sys

import run_bench

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
OUT = os.path.join(ROOT, "build", "clear_end")
PROBE = os.path.join(ROOT, "scripts", "clear_end_probe.sv")
SIMULATOR = os.environ.get("BENCH_SIM", "")
RUN_TIMEOUT_S = 300

REVISIONS = [
    ("base", ROOT),
    ("tda_eco2", os.path.join(ROOT, "build", "eco", "tda_eco2", "src")),
    ("tda_100", os.path.join(ROOT, "build", "eco", "tda_100", "src")),
]

QUEUE = "rtl/tda_event_queue.sv"
# The queue's transfer, and the copy's: also taken in a normal-mode cycle
# while the queue is empty, which after a clear is only its first cycle
TRANSFER = "assign transfer   = evt_valid && room_q;"
# (CLEAR_END_MUTATED replaces it for the check's own test)
MUTATED = os.environ.get("CLEAR_END_MUTATED", "assign transfer   = evt_valid && (room_q || (normal && empty));")

PROBE_LINE = re.compile(r"^PROBE (\S+) clear_ends=(\d+) offers_first=(\d+) taken_first=(\d+) "
                        r"ready_first=(\d+) offers_second=(\d+) taken_second=(\d+)\s*$")


def listing(root, design, queue):
    """The bench's option file, with the given queue source and the probe."""
    lines = run_bench.sources(design, design["bench"], root)
    if QUEUE not in lines:
        raise SystemExit("clear_end.py: %s is not among the design's files" % QUEUE)
    return [queue if line == QUEUE else line for line in lines] + [PROBE]


def run(name, root, design, queue, plusargs, seed, period_ns):
    folder = os.path.join(OUT, name)
    os.makedirs(folder, exist_ok=True)
    option_file = os.path.join(folder, "bench.f")
    with open(option_file, "w") as handle:
        handle.write("\n".join(listing(root, design, queue)) + "\n")
    command = [SIMULATOR, "run", option_file, str(seed), os.path.join(folder, "cache")]
    command += plusargs.split() + ["+period_ns=%s" % period_ns]
    try:
        result = subprocess.run(command, cwd=root, capture_output=True, text=True, timeout=RUN_TIMEOUT_S)
        printed, output, code = result.stdout, result.stdout + result.stderr, result.returncode
    except subprocess.TimeoutExpired as expired:
        printed = output = (expired.stdout or b"").decode(errors="replace") + "\nrun timed out\n"
        code = -1
    with open(os.path.join(folder, "run.log"), "w") as handle:
        handle.write(output)
    lines = [line.strip() for line in printed.splitlines() if line.strip()]
    bench_lines = [line for line in lines if not line.startswith("PROBE ")]
    errors = [line for line in output.splitlines() if "%Error" in line]
    passed = code == 0 and bool(bench_lines) and bench_lines[-1] == "BENCH PASS" and not errors
    probes = {}
    for line in lines:
        if line.startswith("PROBE "):
            match = PROBE_LINE.match(line)
            if not match:
                raise SystemExit("clear_end.py: unread probe line in %s: %s" % (name, line))
            probes[match.group(1)] = [int(value) for value in match.groups()[1:]]
    return passed, probes, len(errors)


def main():
    if not SIMULATOR or SIMULATOR == "verilator" or not os.access(SIMULATOR, os.X_OK):
        print("clear_end.py: BENCH_SIM must name the simulator hook (make sets it)")
        return 1
    failed = []
    print("%-9s %-8s %-6s %-40s %s" % ("revision", "queue", "bench", "per view: ends, offers / taken / ready in the first cycle",
                                         "next cycle offers / taken"))
    for revision, root in REVISIONS:
        design_file = os.path.join(root, "design.json")
        if not os.path.exists(design_file):
            print("%-9s no copy at %s (make eco-src)" % (revision, os.path.relpath(root, ROOT)))
            failed.append(revision)
            continue
        with open(design_file) as handle:
            design = json.load(handle)
        runs = design["bench"]["plusargs"]
        resets = [index for index, plusargs in enumerate(runs) if plusargs.split()[0] == "+test=resets"]
        if len(resets) != 1:
            print("%-9s the bench list has %d reset runs, not one" % (revision, len(resets)))
            failed.append(revision)
            continue
        index = resets[0]
        period_ns = design["clocks"][0]["period_ns"]

        with open(os.path.join(root, QUEUE)) as handle:
            source = handle.read()
        if source.count(TRANSFER) != 1:
            print("%-9s the queue's transfer line was not found once in %s" % (revision, QUEUE))
            failed.append(revision)
            continue
        mutant_folder = os.path.join(OUT, revision + "_mutant")
        os.makedirs(mutant_folder, exist_ok=True)
        mutant = os.path.join(mutant_folder, os.path.basename(QUEUE))
        with open(mutant, "w") as handle:
            handle.write(source.replace(TRANSFER, MUTATED))

        for kind, queue in (("design", QUEUE), ("mutant", mutant)):
            name = revision if kind == "design" else revision + "_mutant"
            passed, probes, errors = run(name, root, design, queue, runs[index], index + 1, period_ns)
            views = "; ".join("%d, %d / %d / %d" % (values[0], values[1], values[2], values[3])
                              for _, values in sorted(probes.items()))
            nexts = "; ".join("%d / %d" % (values[4], values[5]) for _, values in sorted(probes.items()))
            print("%-9s %-8s %-6s %-40s %s" % (revision, kind, "pass" if passed else "fail", views, nexts))
            if len(probes) != 2:
                print("          %d probe lines, not one a view" % len(probes))
                failed.append(name)
            elif kind == "design":
                if not passed:
                    print("          the reset run failed (%d errors, %s)" % (errors, os.path.relpath(OUT, ROOT)))
                    failed.append(name)
                if any(values[1] == 0 for values in probes.values()):
                    print("          a view had no offer in the first cycle after a clear")
                    failed.append(name)
                if any(values[2] != 0 or values[3] != 0 for values in probes.values()):
                    print("          an event was transferred, or evt_ready was high, in that cycle")
                    failed.append(name)
            else:
                if passed:
                    print("          the reset run passed on a queue that takes the event in that cycle")
                    failed.append(name)
                if all(values[2] == 0 for values in probes.values()):
                    print("          the changed queue took no event in that cycle, so the run shows nothing")
                    failed.append(name)
    if failed:
        print("clear-end check failed: %s" % " ".join(sorted(set(failed))))
        return 1
    print("clear-end check passed: the reset run offers in the first cycle after a clear in every revision, "
          "none is taken, and the run fails on a queue that takes it")
    return 0


if __name__ == "__main__":
    sys.exit(main())
