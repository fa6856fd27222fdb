#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# check_spares.py: spare cell clusters against the spare plan
# -----------------------------------------------------------------------------

import argparse
import math
import os
import re
import sys
from collections import Counter, defaultdict

CELL_PREFIX    = "sky130_fd_sc_hd__"
CLUSTER_RADIUS = 60.0
SHOWN          = 10

REGISTER   = re.compile(r"__(s?e?df[a-z]+|dl[rx][a-z]+)_[0-9]+$")
CLOCK_GATE = re.compile(r"__s?dlclkp_[0-9]+$")
SPARE_NAME = re.compile(r"spare_(\d\d)_(\d\d|tie)")
TIE_NET    = re.compile(r"spare_(\d\d)_low")
ROTATED    = {"E", "W", "FE", "FW"}


class InputError(Exception):
    pass


# -----------------------------------------------------------------------------
# Inputs
# -----------------------------------------------------------------------------

def read_settings(path):
    with open(path) as handle:
        text = handle.read().replace("\\\n", " ")
    settings = {}
    for line in text.splitlines():
        match = re.match(r"\s*export\s+(\w+)\s*[:?]?=\s*(.*?)\s*$", line)
        if match:
            settings[match[1]] = match[2]
    if not settings:
        raise InputError(f"{path} holds no 'export NAME = value' line")
    return settings


def setting(settings, name):
    value = settings.get(name, "")
    if not value:
        raise InputError(f"the config gives no value for {name}")
    if "$" in value:
        raise InputError(f"{name} = {value} refers to other variables, which this check does not expand")
    return value


def read_mix(text):
    words = text.split()
    if len(words) % 2:
        raise InputError(f"TDA_SPARE_MIX has an odd number of words: {text}")
    mix = {}
    for cell_type, count in zip(words[0::2], words[1::2]):
        if not count.isdigit() or int(count) == 0:
            raise InputError(f"TDA_SPARE_MIX gives {cell_type} the count '{count}'")
        if cell_type in mix:
            raise InputError(f"TDA_SPARE_MIX names {cell_type} twice")
        mix[cell_type] = int(count)
    return mix


def read_lef(paths):
    masters = {}
    for path in paths:
        macro = pin = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                    masters[macro] = {"size": None, "pins": {}}
                elif macro is None:
                    continue
                elif words[0] == "SIZE" and pin is None:
                    masters[macro]["size"] = (float(words[1]), float(words[3]))
                elif words[0] == "PIN":
                    pin = words[1]
                    masters[macro]["pins"][pin] = {"direction": None, "use": "SIGNAL"}
                elif words[0] == "DIRECTION" and pin is not None:
                    masters[macro]["pins"][pin]["direction"] = words[1]
                elif words[0] == "USE" and pin is not None:
                    masters[macro]["pins"][pin]["use"] = words[1]
                elif words[0] == "END" and len(words) > 1:
                    if words[1] == pin:
                        pin = None
                    elif words[1] == macro:
                        macro = None
    if not masters:
        raise InputError(f"no MACRO in {', '.join(paths)}")
    return masters


def read_connections(tokens, where):
    connections = []
    position = 0
    while position < len(tokens):
        if tokens[position] != "(" or ")" not in tokens[position:]:
            raise InputError(f"{where}: unparsed net connection at '{tokens[position]}'")
        close = tokens.index(")", position)
        inner = tokens[position + 1:close]
        if len(inner) < 2 or inner[0] == "*":
            raise InputError(f"{where}: unparsed net connection '( {' '.join(inner)} )'")
        connections.append((inner[0], inner[1]))
        position = close + 1
    return connections


def read_def(path):
    """Components, the nets that touch a spare_* instance or carry a spare_*
    name, and the database units. Other nets are only counted."""
    units = None
    components = {}
    nets = {}
    declared = {}
    closed = set()
    section = None
    statement = []
    head = None
    in_tail = False
    net_count = 0

    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not words:
                continue

            if section is None:
                if words[0] == "UNITS" and words[1:3] == ["DISTANCE", "MICRONS"]:
                    units = float(words[3])
                elif words[0] in ("COMPONENTS", "NETS"):
                    section = words[0]
                    declared[section] = int(words[1])
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == section:
                if statement or head is not None or in_tail:
                    raise InputError(f"{path}:{number}: {section} ends inside a statement")
                closed.add(section)
                section = None
                continue

            # Components, one statement each
            if section == "COMPONENTS":
                statement.extend(words)
                if words[-1] != ";":
                    continue
                text = " ".join(statement)
                statement = []
                match = re.match(r"- (\S+) (\S+)", text)
                if not match:
                    raise InputError(f"{path}:{number}: unparsed component '{text[:80]}'")
                placement = re.search(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", text)
                if placement:
                    status, x, y, orient = placement[1], int(placement[2]), int(placement[3]), placement[4]
                else:
                    status, x, y, orient = "UNPLACED", None, None, None
                components[match[1]] = (match[2], status, x, y, orient)
                continue

            # Nets: the connections come before the first '+', and the routing
            # after it is skipped up to the statement's ';'
            if in_tail:
                in_tail = words[-1] != ";"
                continue
            if head is None:
                if words[0] != "-" or len(words) < 2:
                    raise InputError(f"{path}:{number}: unparsed line in NETS")
                net_count += 1
                head = []
                words = words[1:]
            cut = next((index for index, word in enumerate(words) if word in ("+", ";")), None)
            head.extend(words if cut is None else words[:cut])
            if cut is None:
                continue
            if any("spare_" in word for word in head):
                nets[head[0]] = read_connections(head[1:], f"{path}:{number}")
            head = None
            in_tail = words[-1] != ";"

    for name in ("COMPONENTS", "NETS"):
        if name not in declared:
            raise InputError(f"{path} has no {name} section")
        if name not in closed:
            raise InputError(f"{path}: the {name} section is not closed")
    if units is None:
        raise InputError(f"{path} has no UNITS DISTANCE MICRONS line")
    if len(components) != declared["COMPONENTS"]:
        raise InputError(f"{path} declares {declared['COMPONENTS']} components and holds {len(components)}")
    if net_count != declared["NETS"]:
        raise InputError(f"{path} declares {declared['NETS']} nets and holds {net_count}")
    return units, components, nets, net_count


def read_chains(path):
    members = set()
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            if len(words) != 3 or not words[0].isdigit() or not words[1].isdigit():
                raise InputError(f"{path}:{number}: unparsed chain line '{line.strip()}'")
            members.add(words[2])
    if not members:
        raise InputError(f"{path} lists no chain member")
    return members


# -----------------------------------------------------------------------------
# Check
# -----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Holds a placed or routed DEF to the spare plan of its config.")
    parser.add_argument("def_file")
    parser.add_argument("config")
    parser.add_argument("--chains", help="scan chain list of the layout")
    parser.add_argument("--lef", action="append", help="cell LEF (the kit's merged LEF by default)")
    options = parser.parse_args()

    faults = defaultdict(list)

    def fault(group, text):
        faults[group].append(text)

    # Settings, libraries, layout and chains
    try:
        settings = read_settings(options.config)
        lefs = options.lef
        if not lefs:
            flow_home = os.environ.get("FLOW_HOME")
            if not flow_home:
                raise InputError("no --lef given and FLOW_HOME is not set")
            lefs = [os.path.join(flow_home, "platforms/sky130hd/lef/sky130_fd_sc_hd_merged.lef")]
        masters = read_lef(lefs)
        units, components, nets, net_count = read_def(options.def_file)
        chain_members = read_chains(options.chains) if options.chains else None

        mix = None
        if "TDA_SPARE_MIX" in settings:
            mix = read_mix(setting(settings, "TDA_SPARE_MIX"))
            reach = float(setting(settings, "TDA_SPARE_REACH"))
            planned_clusters = int(setting(settings, "TDA_SPARE_CLUSTERS"))
            tie_master = setting(settings, "TDA_TIE_CELL")
            for master in [CELL_PREFIX + cell_type for cell_type in mix] + [tie_master]:
                if master not in masters:
                    raise InputError(f"{master} of the spare plan is in no LEF given")
            if not {"LO", "HI"} <= set(masters[tie_master]["pins"]):
                raise InputError(f"the tie cell {tie_master} has no LO and HI pins")
    except (OSError, ValueError, InputError) as error:
        print(f"FAIL input: {error}")
        print("Spare check: FAIL (inputs not read)")
        return 1

    print(f"DEF     {options.def_file}: {len(components):,} components, {net_count:,} nets")
    print(f"Config  {options.config}")

    # No spare plan
    spare_names = sorted(name for name in components if name.startswith("spare_"))
    spare_nets = sorted(name for name in nets if name.startswith("spare_"))
    if mix is None:
        print("The config sets no TDA_SPARE_MIX, so the layout must hold no spare cells")
        for name in spare_names[:SHOWN]:
            print(f"FAIL spares: {name} ({components[name][0]}) is in the DEF")
        for name in spare_nets[:SHOWN]:
            print(f"FAIL spares: net {name} is in the DEF")
        if spare_names or spare_nets:
            print(f"Spare check: FAIL ({len(spare_names)} spare_* instances, {len(spare_nets)} spare_* nets)")
            return 1
        print("Spare check: PASS (no spare plan, no spare_* instance or net)")
        return 0

    per_cluster = sum(mix.values())
    print(f"Plan    {per_cluster} spare cells and one tie a cluster, reach {reach:g} um, "
          f"cluster radius {CLUSTER_RADIUS:g} um")

    # Clusters by name
    clusters = defaultdict(dict)
    for name in spare_names:
        match = SPARE_NAME.fullmatch(name)
        if match:
            clusters[match[1]][match[2]] = name
        else:
            fault("names", f"{name} is neither spare_<cluster>_<index> nor spare_<cluster>_tie")
    for name in spare_nets:
        match = TIE_NET.fullmatch(name)
        if not match or match[1] not in clusters:
            fault("names", f"net {name} is no tie net of a cluster in the DEF")
    numbers = sorted(clusters)
    missing = sorted(set(range(int(numbers[-1]) + 1)) - {int(number) for number in numbers}) if numbers else []
    if missing:
        fault("numbering", f"clusters run to {numbers[-1]} without {', '.join(f'{number:02d}' for number in missing)}")
    if not clusters:
        fault("clusters", "the DEF holds no spare cluster")
    elif len(clusters) != planned_clusters:
        fault("clusters", f"the DEF holds {len(clusters)} clusters, the plan {planned_clusters}")
    spares = {name for members in clusters.values() for name in members.values()}

    # Types, tie cell and placement status
    found = Counter()
    tie_count = 0
    for number in numbers:
        members = clusters[number]
        types = Counter()
        for index, name in members.items():
            master = components[name][0]
            if index == "tie":
                tie_count += master == tie_master
                if master != tie_master:
                    fault("tie", f"spare_{number}_tie is {master}, not {tie_master}")
            else:
                types[master.removeprefix(CELL_PREFIX)] += 1
        found.update(types)
        if "tie" not in members:
            fault("tie", f"cluster {number} has no spare_{number}_tie")
        if types != Counter(mix):
            difference = ", ".join(f"{cell_type} {types[cell_type]} of {mix.get(cell_type, 0)}"
                                   for cell_type in sorted(set(types) | set(mix))
                                   if types[cell_type] != mix.get(cell_type, 0))
            fault("mix", f"cluster {number}: {difference}")
        indices = sorted(index for index in members if index != "tie")
        if indices != [f"{index:02d}" for index in range(len(indices))]:
            fault("numbering", f"cluster {number} has the indices {' '.join(indices)}")
    for name in sorted(spares):
        if components[name][1] != "FIXED":
            fault("fixed", f"{name} is {components[name][1]}")

    # Ties and open outputs
    net_of = {}
    for net, connections in nets.items():
        for connection in connections:
            if connection[0] in spares:
                if connection in net_of:
                    fault("nets", f"{connection[0]}/{connection[1]} is on {net_of[connection]} and {net}")
                net_of[connection] = net
    for number in numbers:
        tie_net = f"spare_{number}_low"
        tie = f"spare_{number}_tie"
        expected = {(tie, "LO")}
        if tie_net not in nets:
            fault("tie", f"cluster {number} has no net {tie_net}")
        for index, name in sorted(clusters[number].items()):
            master = components[name][0]
            if master not in masters:
                fault("lef", f"{name}: {master} is in no LEF given")
                continue
            for pin, info in sorted(masters[master]["pins"].items()):
                net = net_of.get((name, pin))
                if info["use"] in ("POWER", "GROUND"):
                    continue
                if index == "tie":
                    if pin == "LO" and net != tie_net:
                        fault("tie", f"{name}/LO is on {net or 'no net'}, not {tie_net}")
                    elif pin != "LO" and net and len(nets[net]) > 1:
                        fault("outputs", f"{name}/{pin} is on {net} with {len(nets[net]) - 1} other pins")
                elif info["direction"] == "INPUT":
                    expected.add((name, pin))
                    if net != tie_net:
                        fault("inputs", f"{name}/{pin} is on {net or 'no net'}, not {tie_net}")
                elif info["direction"] in ("OUTPUT", "INOUT"):
                    if net and len(nets[net]) > 1:
                        fault("outputs", f"{name}/{pin} is on {net} with {len(nets[net]) - 1} other pins")
                else:
                    fault("lef", f"{master}/{pin} has no direction")
        for connection in sorted(set(nets.get(tie_net, [])) - expected):
            fault("tie net", f"{tie_net} also reaches {connection[0]}/{connection[1]}")

    # Clock pins of registers and clock gates on spare nets
    for net, connections in sorted(nets.items()):
        if not any(inst in spares for inst, _ in connections):
            continue
        for inst, pin in connections:
            if inst in spares or inst not in components:
                continue
            master = components[inst][0]
            if REGISTER.search(master) or CLOCK_GATE.search(master):
                use = masters.get(master, {}).get("pins", {}).get(pin, {}).get("use")
                if use == "CLOCK":
                    fault("clock", f"{net} joins spare pins and the clock pin {inst}/{pin}")

    # Scan chains
    if chain_members is not None:
        layout_names = {name.replace("\\", "") for name in components}
        for name in sorted(spares & chain_members):
            fault("scan", f"{name} is in the scan chain list")
        strangers = sorted(chain_members - layout_names)
        if strangers:
            fault("scan", f"{len(strangers)} chain members are not in the DEF, such as {strangers[0]}")

    # Cell centres
    def centre(name):
        master, status, x, y, orient = components[name]
        if status == "UNPLACED" or master not in masters or masters[master]["size"] is None:
            return None
        width, height = masters[master]["size"]
        if orient in ROTATED:
            width, height = height, width
        return (x / units + width / 2, y / units + height / 2)

    # Cluster spread
    centres = {}
    widest = (0.0, None)
    for number in numbers:
        points = {name: centre(name) for name in clusters[number].values()}
        placed = [point for point in points.values() if point]
        if len(placed) < len(points):
            fault("placement", f"cluster {number} has cells without a placement or LEF size")
        if not placed:
            continue
        middle = (sum(point[0] for point in placed) / len(placed), sum(point[1] for point in placed) / len(placed))
        centres[number] = middle
        for name, point in points.items():
            if point:
                distance = math.dist(point, middle)
                widest = max(widest, (distance, name))
                if distance > CLUSTER_RADIUS:
                    fault("spread", f"{name} lies {distance:.1f} um from its cluster centre")

    # Register reach
    registers = sorted(name for name, component in components.items()
                       if REGISTER.search(component[0]) and name not in spares)
    farthest = (0.0, None, None)
    beyond = []
    for name in registers:
        point = centre(name)
        if point is None:
            fault("reach", f"register {name} has no placement or LEF size")
            continue
        if not centres:
            continue
        distance, number = min((math.dist(point, middle), number) for number, middle in centres.items())
        farthest = max(farthest, (distance, name, number))
        if distance > reach:
            beyond.append((distance, name, number))
    if not registers:
        fault("reach", "the DEF holds no register")
    elif not centres:
        fault("reach", f"all {len(registers):,} registers are out of reach, since there is no cluster")
    for distance, name, number in sorted(beyond, reverse=True):
        fault("reach", f"{name} lies {distance:.1f} um from its nearest cluster {number}")

    # Summary
    print()
    print("Spare cells by type")
    print(f"  {'type':<18} {'a cluster':>9} {'expected':>9} {'found':>7}")
    for cell_type in list(mix) + sorted(set(found) - set(mix)):
        print(f"  {cell_type:<18} {mix.get(cell_type, 0):>9} {mix.get(cell_type, 0) * len(clusters):>9} "
              f"{found[cell_type]:>7}")
    tie_type = tie_master.removeprefix(CELL_PREFIX) + " (tie)"
    print(f"  {tie_type:<18} {1:>9} {len(clusters):>9} {tie_count:>7}")
    print(f"  {'total':<18} {per_cluster + 1:>9} {(per_cluster + 1) * len(clusters):>9} "
          f"{sum(found.values()) + tie_count:>7}")
    for cell_type in mix:
        if found[cell_type] != mix[cell_type] * len(clusters):
            fault("totals", f"{found[cell_type]} {cell_type} against {mix[cell_type] * len(clusters)}")
    print()
    print(f"Clusters                {len(clusters)}")
    if widest[1]:
        print(f"Largest cluster radius  {widest[0]:.1f} um ({widest[1]}), limit {CLUSTER_RADIUS:g} um")
    if farthest[1]:
        print(f"Farthest register       {farthest[0]:.1f} um ({farthest[1]}, cluster {farthest[2]}), "
              f"limit {reach:g} um")
    out_of_reach = len(beyond) if centres else len(registers)
    print(f"Registers beyond reach  {out_of_reach:,} of {len(registers):,}")
    if chain_members is None:
        print("Scan chains             not checked, since no chain list was given")
    else:
        print(f"Scan chains             {len(chain_members):,} members read")

    # Verdict
    if faults:
        print()
        for group, texts in faults.items():
            for text in texts[:SHOWN]:
                print(f"FAIL {group}: {text}")
            if len(texts) > SHOWN:
                print(f"FAIL {group}: {len(texts) - SHOWN} more")
        total = sum(len(texts) for texts in faults.values())
        print(f"Spare check: FAIL ({total} {'fault' if total == 1 else 'faults'} in {', '.join(faults)})")
        return 1
    skipped = ", scan chains not checked" if chain_members is None else ""
    print(f"Spare check: PASS ({len(clusters)} clusters{skipped})")
    return 0


if __name__ == "__main__":
    sys.exit(main())
