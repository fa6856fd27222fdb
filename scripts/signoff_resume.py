#!/usr/bin/env python3
"""Resume marks for `make signoff SIGNOFF_RESUME=1`.

A whole release run of every level takes longer than one working session on
this machine, so the target can be started again on a fresh clone of the same
commit with the build folder kept. A level is then taken from its earlier run
only when all of these hold; otherwise it is laid out and signed off again:

  * its mark exists and names the same commit, a clean tree, the same
    sign-off version and the same sign-off flags (the stamp);
  * the mark's hash of the level's report equals the report on disk;
  * the report's verdict is SIGNOFF PASS ("PASS"), with the release bars if
    the flags ask for them;
  * every input file that the report lists still has the hash it lists.

  signoff_resume.py stamp FLAGS...            print the stamp of this checkout
  signoff_resume.py mark LEVEL STAMP          after a passing run: write the mark
  signoff_resume.py check LEVEL STAMP         exit 0 if LEVEL may be taken, else 1

Paths: build/signoff/LEVEL/report.json and build/signoff/LEVEL.mark, from the
project's root. Any file that can't be read or parsed means "run it again".
"""

import hashlib
import json
import os
import subprocess
import sys


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def stamp(flags):
    commit = subprocess.run(["git", "rev-parse", "HEAD"], capture_output=True,
                            text=True, check=True).stdout.strip()
    dirty = subprocess.run(["git", "status", "--porcelain", "--untracked-files=no"],
                           capture_output=True, text=True, check=True).stdout.strip()
    version = subprocess.run(["signoff", "--version"], capture_output=True,
                             text=True, check=True).stdout.strip()
    return "commit={} tree={} signoff={} flags={}".format(
        commit, "dirty" if dirty else "clean", version.replace(" ", "_"),
        ",".join(sorted(flags)) or "none")


def paths(level):
    folder = os.path.join("build", "signoff", level)
    return os.path.join(folder, "report.json"), folder + ".mark"


def why_not(level, current):
    """Reason that LEVEL can't be taken from its earlier run, or None."""
    report_path, mark_path = paths(level)
    if "tree=dirty" in current:
        return "the checkout has changes"
    try:
        with open(mark_path) as handle:
            mark = json.load(handle)
        with open(report_path) as handle:
            report = json.load(handle)
        if mark["stamp"] != current:
            return "its mark is from another commit, version or flags"
        if mark["report_sha256"] != sha256(report_path):
            return "its report changed after the mark"
        if report["verdict"] != "PASS":
            return "its verdict is " + str(report["verdict"])
        if "--release" in current and report["release"] is not True:
            return "its run had no release bars"
        inputs = report["inputs"]
        if not inputs:
            return "its report lists no inputs"
        for name, digest in inputs.items():
            if not os.path.isfile(name):
                return "input {} is missing".format(name)
            if sha256(name) != digest:
                return "input {} changed".format(name)
    except (OSError, ValueError, KeyError, TypeError) as error:
        return "no readable mark or report ({})".format(error)
    return None


def main(argv):
    if len(argv) >= 2 and argv[1] == "stamp":
        print(stamp(argv[2:]))
        return 0
    if len(argv) == 4 and argv[1] == "mark":
        level, current = argv[2], argv[3]
        report_path, mark_path = paths(level)
        with open(report_path) as handle:
            report = json.load(handle)
        if report.get("verdict") != "PASS":
            print("signoff_resume: {} did not pass; no mark".format(level))
            return 1
        with open(mark_path, "w") as handle:
            json.dump({"level": level, "stamp": current,
                       "report_sha256": sha256(report_path)}, handle, indent=1)
            handle.write("\n")
        return 0
    if len(argv) == 4 and argv[1] == "check":
        level, current = argv[2], argv[3]
        reason = why_not(level, current)
        if reason is None:
            print("signoff_resume: {} passed at this stamp in an earlier run; "
                  "its report and inputs are unchanged".format(level))
            return 0
        print("signoff_resume: {} runs: {}".format(level, reason))
        return 1
    print(__doc__)
    return 2


if __name__ == "__main__":
    sys.exit(main(sys.argv))
