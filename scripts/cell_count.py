#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# cell_count.py: standard cells by unit from a netlist
# -----------------------------------------------------------------------------

import argparse
import fnmatch
import re
import sys
from collections import Counter, defaultdict

KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "reg", "assign", "supply0", "supply1"}
INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(")
MODULE = re.compile(r"^\s*module\s+(\\\S+|[A-Za-z_][\w$]*)")


def read_modules(path):
    """{module: [(cell type, instance)]} from a structural netlist."""
    modules, current = {}, None
    with open(path) as handle:
        for line in handle:
            if found := MODULE.match(line):
                current = found[1]
                modules[current] = []
            elif line.strip().startswith("endmodule"):
                current = None
            elif current and (found := INSTANCE.match(line)) and found[1] not in KEYWORDS:
                modules[current].append((found[1], found[2].lstrip("\\")))
    return modules


def unit_name(module):
    """The source module of a variant, such as tda_bank_port$3 or tda_sync__53134dfe."""
    return re.sub(r"(__[0-9a-f]{6,}|\$\d+)+$", "", module)


def attribute(modules, module, unit, fold, instances, cells):
    """Adds each library cell to the innermost unit above it, folding wrappers into their parent."""
    for cell, _ in modules[module]:
        if cell not in modules:
            cells[unit][cell] += 1
            continue
        inner = unit if any(fnmatch.fnmatch(unit_name(cell), pattern) for pattern in fold) else unit_name(cell)
        instances[inner] += inner != unit
        attribute(modules, cell, inner, fold, instances, cells)


def main():
    parser = argparse.ArgumentParser(description="Counts standard cells and registers by unit.")
    parser.add_argument("netlist", help="hierarchical netlist with one module per unit")
    parser.add_argument("--top", default="tda")
    parser.add_argument("--macro", action="append", default=["sky130_sram_*"], help="cell pattern counted as a macro")
    parser.add_argument("--fold", action="append", default=["tda_sync"], help="module pattern counted in its parent")
    parser.add_argument("--register", default=r"__(s?e?df|dl[xr])", help="regular expression of register cell names")
    parser.add_argument("--tsv", action="store_true", help="tab-separated output")
    options = parser.parse_args()

    modules = read_modules(options.netlist)
    if options.top not in modules:
        sys.exit(f"cell_count.py: no module {options.top} in {options.netlist}")

    instances, cells = Counter(), defaultdict(Counter)
    attribute(modules, options.top, f"{options.top} (top level)", options.fold, instances, cells)

    def is_macro(cell):
        return any(fnmatch.fnmatch(cell, pattern) for pattern in options.macro)

    register = re.compile(options.register)
    rows = []
    for unit in sorted(cells, key=lambda name: -sum(cells[name].values())):
        standard = Counter({cell: count for cell, count in cells[unit].items() if not is_macro(cell)})
        count = sum(standard.values())
        flops = sum(number for cell, number in standard.items() if register.search(cell))
        macros = sum(cells[unit].values()) - count
        rows.append((unit, instances[unit], count, flops, macros))
    totals = ("total", sum(row[1] for row in rows), *(sum(row[at] for row in rows) for at in (2, 3, 4)))

    header = ("Unit", "Instances", "Cells", "Registers", "Macros")
    if options.tsv:
        for row in [header, *rows, totals]:
            print("\t".join(map(str, row)))
        return
    width = max(len(row[0]) for row in [header, *rows])
    line = f"{{:<{width}}}  {{:>9}}  {{:>8}}  {{:>9}}  {{:>6}}"
    print(line.format(*header))
    for row in [*rows, totals]:
        print(line.format(*row))


if __name__ == "__main__":
    main()
