#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# added_cells.py: cells of the routed layout by the step that added them
# -----------------------------------------------------------------------------

import argparse
import collections
import re
import sys

OUTPUTS = {"X", "Y", "Q", "Q_N", "SUM", "COUT", "HI", "LO", "GCLK"}
PHYSICAL = re.compile(r"__(fill|tapvpwrvgnd|decap)")


def components(def_file):
    text = open(def_file).read()
    start = text.index("\nCOMPONENTS")
    block = text[start:text.index("END COMPONENTS", start)]
    cells = {}
    for line in block.split("\n"):
        match = re.match(r"\s*-\s+(\S+)\s+(\S+)", line)
        if match:
            cells[match.group(1).replace("\\", "")] = match.group(2)
    return cells


def connections(verilog_file):
    text = open(verilog_file).read()
    drivers = {}
    loads = collections.defaultdict(list)
    inputs = {}
    for master, name, body in re.findall(r"\n\s*(sky130_\w+)\s+(\S+)\s*\((.*?)\);", text, re.S):
        name = name.replace("\\", "")
        pins = {pin: net.strip().replace("\\", "") for pin, net in re.findall(r"\.(\w+)\(([^()]*)\)", body)}
        inputs[name] = pins
        for pin, net in pins.items():
            if pin in OUTPUTS:
                drivers[net] = name
            else:
                loads[net].append((name, pin))
    return drivers, loads, inputs


def areas(lef_files):
    size = {}
    for lef in lef_files:
        master = None
        for line in open(lef):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                master = words[1]
            elif master and len(words) >= 4 and words[0] == "SIZE":
                size[master] = float(words[1]) * float(words[3])
    return size


def powers(tsv_file):
    total = {}
    if not tsv_file:
        return total
    with open(tsv_file) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        column = header.index("total_w")
        for line in handle:
            words = line.rstrip("\n").split("\t")
            total[words[0].replace("\\", "")] = float(words[column])
    return total


# -----------------------------------------------------------------------------
# Classes
# -----------------------------------------------------------------------------

def buffer_root(name, drivers, inputs):
    net = inputs[name].get("A", "")
    for _ in range(100):
        driver = drivers.get(net)
        if driver is None or not re.match(r"(rebuffer|load_slew|max_cap|wire|split|input)", driver):
            return net
        net = inputs[driver].get("A", "")
    return net


def hold_class(name, loads, inputs):
    # Follow the hold buffer's chain forward to the pins it feeds
    seen = set()
    frontier = [name]
    pins = set()
    while frontier:
        cell = frontier.pop()
        if cell in seen:
            continue
        seen.add(cell)
        out = inputs[cell].get("X", "")
        for load, pin in loads.get(out, []):
            if load.startswith(("hold", "rebuffer")) and pin == "A":
                frontier.append(load)
            else:
                pins.add((load, pin))
    kinds = {"scan data" if pin == "SCD" else "SRAM input" if ".u_macro" in load else "function" for load, pin in pins}
    return "hold, " + "/".join(sorted(kinds)) if kinds else "hold, unloaded"


def classify(name, master, first_stage, drivers, loads, inputs, reset_nets):
    kind = master.replace("sky130_fd_sc_hd__", "")
    if kind.startswith("conb"):
        return "tie cells"
    if name.startswith("clkbuf") or name.startswith("clkload"):
        return "clock tree buffers"
    if name.startswith("hold"):
        return hold_class(name, loads, inputs)
    if name.startswith(("ANTENNA", "antenna")):
        return "antenna diodes"
    if name.startswith(("antbuf", "antload")):
        return "antenna repair buffers"
    if name.startswith(("input", "output")):
        return "port buffers"
    if name.startswith("scan_out_gate"):
        return "scan output gates"
    if name.startswith(("load_slew", "max_cap", "wire", "split", "rebuffer")):
        root = buffer_root(name, drivers, inputs)
        if root == "scan_en":
            return "scan enable tree"
        if root in reset_nets:
            return "reset tree"
        if name.startswith("rebuffer") and first_stage.get(name) == "placement":
            return "placement buffering (slew, load, fanout, gain)"
        if name.startswith("rebuffer"):
            return "setup repair buffers"
        return "slew, load and fanout repair"
    if name.startswith("remap"):
        return "setup repair, restructured logic"
    return "synthesized logic (scan flops swapped in)"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--verilog", required=True)
    parser.add_argument("--placed", required=True, help="placed DEF, to tell the placer's buffers from later ones")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--power", help="instance power table of the sign-off")
    parser.add_argument("--total-mw", type=float, help="the block's power, if more than the table's sum")
    parser.add_argument("--synth-cells", type=int, required=True)
    args = parser.parse_args()

    cells = components(args.def_file)
    placed = components(args.placed)
    first_stage = {name: "placement" for name in placed}
    drivers, loads, inputs = connections(args.verilog)
    size = areas(args.lef)
    power = powers(args.power)

    # The reset nets are the synchronizers' outputs that reach the most reset pins
    reset_loads = collections.Counter()
    for net, pins in loads.items():
        for load, pin in pins:
            if pin == "RESET_B":
                reset_loads[net] += 1
    reset_nets = {net for net, count in reset_loads.items() if count > 100}
    for net in list(reset_nets):
        stack = [net]
        while stack:
            current = stack.pop()
            driver = drivers.get(current)
            while driver and re.match(r"(rebuffer|load_slew|max_cap|wire|split)", driver):
                current = inputs[driver].get("A", "")
                driver = drivers.get(current)
            reset_nets.add(current)

    count = collections.Counter()
    area = collections.Counter()
    watts = collections.Counter()
    missing = 0
    for name, master in cells.items():
        if PHYSICAL.search(master) or "sram" in master:
            continue
        if name not in inputs and "__diode" in master:
            kind = "antenna diodes"
        elif name not in inputs:
            missing += 1
            continue
        else:
            kind = classify(name, master, first_stage, drivers, loads, inputs, reset_nets)
        count[kind] += 1
        area[kind] += size.get(master, 0.0)
        watts[kind] += power.get(name, 0.0)
    if missing:
        print("%d placed cells are missing from the netlist" % missing, file=sys.stderr)
        return 1

    total_power = sum(power.values()) if power else 0.0
    if args.total_mw:
        total_power = args.total_mw / 1000.0
    total = sum(count.values())
    print("%-48s %7s %12s %8s" % ("Class", "Cells", "Area um2", "Power %"))
    for kind, number in sorted(count.items(), key=lambda item: -item[1]):
        share = 100.0 * watts[kind] / total_power if total_power else float("nan")
        print("%-48s %7d %12.0f %8.2f" % (kind, number, area[kind], share))
    print("%-48s %7d %12.0f" % ("all logic cells", total, sum(area.values())))
    print("%-48s %7d" % ("synthesized netlist", args.synth_cells))
    return 0


if __name__ == "__main__":
    sys.exit(main())
