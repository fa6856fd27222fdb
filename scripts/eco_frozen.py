#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# eco_frozen.py: SRAM placement and grid straps against the start
# -----------------------------------------------------------------------------

import re
import sys
from collections import Counter

GRID_LAYERS = ("met4", "met5")


def read(path):
    macros = {}
    straps = Counter()
    section = None
    statement = []
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] in ("COMPONENTS", "SPECIALNETS") and section is None:
                section = words[0]
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
                continue
            if section == "COMPONENTS" and words[0] == "-":
                if words[2].startswith("sky130_sram"):
                    placement = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", line)
                    macros[words[1]] = (words[2],) + (placement.groups() if placement else ("UNPLACED",))
            elif section == "SPECIALNETS":
                statement.extend(words)
                if words[-1] == ";":
                    net = statement[1]
                    text = " ".join(statement)
                    for element in re.split(r"\+ ROUTED | NEW ", text)[1:]:
                        element = element.rstrip(" ;")
                        if element.split()[0] in GRID_LAYERS:
                            straps[(net, element)] += 1
                    statement = []
    return macros, straps


def main():
    if len(sys.argv) != 3:
        print("usage: eco_frozen.py START.def ECO.def")
        return 2
    start_macros, start_straps = read(sys.argv[1])
    eco_macros, eco_straps = read(sys.argv[2])
    faults = 0

    if len(start_macros) != 10:
        print(f"FAIL the start holds {len(start_macros)} SRAMs, not 10")
        faults += 1
    for name in sorted(set(start_macros) | set(eco_macros)):
        before = start_macros.get(name)
        after = eco_macros.get(name)
        if before != after:
            print(f"FAIL SRAM {name}: start {before}, ECO {after}")
            faults += 1

    if not start_straps:
        print(f"FAIL the start has no supply shapes on {' or '.join(GRID_LAYERS)}")
        faults += 1
    lost = start_straps - eco_straps
    gained = eco_straps - start_straps
    for (net, element), count in list(lost.items())[:5]:
        print(f"FAIL {net} lost {count} x '{element}'")
    for (net, element), count in list(gained.items())[:5]:
        print(f"FAIL {net} gained {count} x '{element}'")
    if lost or gained:
        print(f"FAIL grid on {', '.join(GRID_LAYERS)}: {sum(lost.values())} shapes lost, {sum(gained.values())} gained")
        faults += 1

    shapes = sum(start_straps.values())
    if faults:
        print(f"ECO frozen check: {faults} faults")
        return 1
    print(f"ECO frozen check: {len(start_macros)} SRAMs and {shapes} grid shapes on {', '.join(GRID_LAYERS)} unchanged")
    return 0


if __name__ == "__main__":
    sys.exit(main())
