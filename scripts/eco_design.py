#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# eco_design.py: design.json of a patched copy, for the sign-off
# -----------------------------------------------------------------------------

import json
import sys


def main():
    source, prefix = sys.argv[1], sys.argv[2].rstrip("/")
    with open(source) as handle:
        design = json.load(handle)

    # The sign-off takes these paths from the project root
    def moved(path):
        return prefix + "/" + path

    for key in ("files", "inc"):
        design[key] = [moved(path) for path in design.get(key) or []]
    for key in ("spec", "model"):
        if design.get(key):
            design[key] = moved(design[key])
    flow = design.get("flow") or {}
    if flow.get("config"):
        flow["config"] = moved(flow["config"])
    flow["sdc"] = [moved(path) for path in flow.get("sdc") or []]

    bench = design["bench"]
    for key in ("files", "inc", "data"):
        bench[key] = [moved(path) for path in bench.get(key) or []]

    # The bench runs from the project root, so it is told where the copy's
    # vectors are
    defines = [entry for entry in bench.get("defines") or [] if not entry.startswith("TDA_CASES=")]
    bench["defines"] = defines + ['TDA_CASES="%s"' % moved("tests/cases")]

    json.dump(design, sys.stdout, indent=2)
    sys.stdout.write("\n")


if __name__ == "__main__":
    main()
