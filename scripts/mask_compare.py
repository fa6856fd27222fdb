#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# mask_compare.py: masks a metal-only ECO must keep
# -----------------------------------------------------------------------------

import argparse
import multiprocessing
import sys
import time
from collections import Counter
from concurrent.futures import ProcessPoolExecutor

import klayout.db as db

# -----------------------------------------------------------------------------
# sky130 layer numbers
# -----------------------------------------------------------------------------

# GDS layers that a metal-only ECO may redraw, as the kit's layer map numbers
# them. Layer 67 holds li1 beside mcon and layer 71 holds via4 beside met4, so
# those two are split by datatype. Every datatype of 68 to 70 is met1 to met3
# or via1 to via3, the fill datatype (28) included.
MCON_DATATYPES = {41, 44, 48, 60}
VIA4_DATATYPES = {41, 44, 48, 60}
METAL_LAYERS   = {68, 69, 70}

# Names of the kit's layer numbers, for the report only
LAYER_NAMES = {
    22:  "cfom",
    33:  "cp1m",
    64:  "nwell, pwell, dnwell",
    65:  "diff, tap",
    66:  "poly, licon1",
    67:  "li1",
    71:  "via4",
    72:  "met5",
    78:  "hvtp",
    81:  "areaid",
    83:  "text",
    93:  "nsdm",
    94:  "psdm",
    95:  "npc",
    122: "pwell pin",
    125: "lvtn",
    235: "prBoundary",
}

# DEF layer names of the grid against their drawing layers in the GDS
DEF_LAYERS = {
    "li1":  (67, 20),
    "mcon": (67, 44),
    "met1": (68, 20),
    "via":  (68, 44),
    "met2": (69, 20),
    "via2": (69, 44),
    "met3": (70, 20),
    "via3": (70, 44),
    "met4": (71, 20),
    "via4": (71, 44),
    "met5": (72, 20),
}
CUT_LAYERS = {"mcon", "via", "via2", "via3", "via4"}
DISPLAY    = {"via": "via1"}

SAMPLES = 5

# Both layouts and the grid's footprints, read before the workers fork
SIDES      = []
FOOTPRINTS = {}


def may_change(layer, datatype):
    if layer == 67:
        return datatype in MCON_DATATYPES
    if layer == 71:
        return datatype not in VIA4_DATATYPES
    return layer in METAL_LAYERS


class Unparsed(Exception):
    pass


# -----------------------------------------------------------------------------
# DEF grid
# -----------------------------------------------------------------------------

def statements(handle, section):
    statement = []
    for line in handle:
        words = line.split()
        if not words:
            continue
        if words[0] == "END" and words[1:2] == [section]:
            if statement:
                raise Unparsed(f"statement not closed before END {section}: {' '.join(statement[:8])}")
            return
        statement.extend(words)
        if statement[-1] == ";":
            yield statement[:-1]
            statement = []
    raise Unparsed(f"END {section} missing")


def point(tokens, index, previous):
    if tokens[index] != "(":
        raise Unparsed(f"point expected at '{' '.join(tokens[index:index + 4])}'")
    end = tokens.index(")", index)
    values = tokens[index + 1:end]
    if len(values) not in (2, 3):
        raise Unparsed(f"point '{' '.join(tokens[index:end + 1])}'")
    x = previous[0] if values[0] == "*" else int(values[0])
    y = previous[1] if values[1] == "*" else int(values[1])
    extension = values[2] if len(values) == 3 else None
    return (x, y, extension), end + 1


def wiring(net, tokens, index, elements):
    while True:
        layer, width = tokens[index], int(tokens[index + 1])
        index += 2
        options = []
        while index + 1 < len(tokens) and tokens[index] == "+" and tokens[index + 1] in ("SHAPE", "STYLE", "MASK"):
            options.append(f"{tokens[index + 1]} {tokens[index + 2]}")
            index += 3
        options = " ".join(options)

        previous = None
        mask = ""
        while index < len(tokens) and tokens[index] not in ("NEW", "+"):
            token = tokens[index]
            if token == "(":
                current, index = point(tokens, index, previous or (0, 0))
                if previous is not None:
                    ends = sorted([previous, current])
                    elements.append(("wire", net, layer, width, options + mask, *ends[0], *ends[1]))
                previous = current
                mask = ""
            elif token == "MASK":
                mask = f" MASK {tokens[index + 1]}"
                index += 2
            else:
                if previous is None:
                    raise Unparsed(f"via {token} of {net} without a point")
                array = ""
                index += 1
                if index < len(tokens) and tokens[index] == "DO":
                    array = " ".join(tokens[index:index + 8])
                    if tokens[index + 2] != "BY" or tokens[index + 4] != "STEP":
                        raise Unparsed(f"via array '{array}' of {net}")
                    index += 8
                elements.append(("via", net, token, previous[0], previous[1], array + mask))
                mask = ""
        if index < len(tokens) and tokens[index] == "NEW":
            index += 1
            continue
        return index


def special_net(tokens, elements, headers):
    if tokens[0] != "-":
        raise Unparsed(f"special net statement '{' '.join(tokens[:6])}'")
    net = tokens[1]
    index = 2
    while index < len(tokens) and tokens[index] != "+":
        index += 1
    header = []
    while index < len(tokens):
        if tokens[index] != "+":
            raise Unparsed(f"'{' '.join(tokens[index:index + 6])}' in {net}")
        keyword = tokens[index + 1]
        index += 2
        if keyword in ("ROUTED", "FIXED", "COVER"):
            index = wiring(net, tokens, index, elements)
        elif keyword == "SHIELD":
            index = wiring(f"{net} shield {tokens[index]}", tokens, index + 1, elements)
        elif keyword == "RECT":
            layer = tokens[index]
            first, index = point(tokens, index + 1, (0, 0))
            second, index = point(tokens, index, first)
            elements.append(("rect", net, layer, first[0], first[1], second[0], second[1]))
        elif keyword == "POLYGON":
            layer = tokens[index]
            index += 1
            corners = []
            while index < len(tokens) and tokens[index] == "(":
                corner, index = point(tokens, index, corners[-1] if corners else (0, 0))
                corners.append(corner[:2])
            elements.append(("polygon", net, layer, tuple(corners)))
        elif keyword in ("USE", "SOURCE", "PATTERN", "WEIGHT", "VOLTAGE", "ESTCAP", "ORIGINAL", "FIXEDBUMP", "PROPERTY"):
            start = index
            while index < len(tokens) and tokens[index] != "+":
                index += 1
            header.append(f"{keyword} {' '.join(tokens[start:index])}")
        else:
            raise Unparsed(f"special net {net} keyword {keyword}")
    headers[net] = " ".join(header)


def read_def(path):
    units = None
    vias = {}
    elements = []
    headers = {}
    found = False
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS":
                units = int(words[3])
            elif words[0] == "VIAS":
                for tokens in statements(handle, "VIAS"):
                    vias[tokens[1]] = tokens[2:]
            elif words[0] == "SPECIALNETS":
                for tokens in statements(handle, "SPECIALNETS"):
                    special_net(tokens, elements, headers)
                found = True
                break
    if units is None:
        raise Unparsed(f"{path}: no UNITS DISTANCE MICRONS")
    if not found:
        raise Unparsed(f"{path}: no SPECIALNETS section")
    return units, vias, elements, headers


def cut_boxes(name, definition):
    fields = {}
    index = 0
    while index < len(definition):
        if definition[index] != "+":
            raise Unparsed(f"via {name}: '{' '.join(definition[index:index + 4])}'")
        keyword = definition[index + 1]
        start = index + 2
        index = start
        while index < len(definition) and definition[index] != "+":
            index += 1
        fields.setdefault(keyword, []).append(definition[start:index])

    if "VIARULE" in fields:
        if "PATTERN" in fields:
            raise Unparsed(f"via {name}: PATTERN is not read")
        cut_layer = fields["LAYERS"][0][1]
        cut_x, cut_y = map(int, fields["CUTSIZE"][0])
        space_x, space_y = map(int, fields["CUTSPACING"][0])
        rows, columns = map(int, fields.get("ROWCOL", [["1", "1"]])[0])
        origin_x, origin_y = map(int, fields.get("ORIGIN", [["0", "0"]])[0])
        left = origin_x - (columns * cut_x + (columns - 1) * space_x) // 2
        bottom = origin_y - (rows * cut_y + (rows - 1) * space_y) // 2
        return [(cut_layer, db.Box(left + column * (cut_x + space_x), bottom + row * (cut_y + space_y),
                                   left + column * (cut_x + space_x) + cut_x, bottom + row * (cut_y + space_y) + cut_y))
                for row in range(rows) for column in range(columns)]

    boxes = []
    for rect in fields.get("RECT", []):
        numbers = [int(value) for value in rect if value not in ("(", ")")]
        boxes.append((rect[0], db.Box(*numbers[-4:])))
    if fields.get("POLYGON") or not boxes:
        raise Unparsed(f"via {name}: neither a via rule nor rectangles")
    return boxes


def element_text(element, units):
    kind, net = element[0], element[1]
    if kind == "wire":
        _, _, layer, width, options, x1, y1, _, x2, y2, _ = element
        return f"{net} {layer} {width / units:g} wide ({x1 / units:g}, {y1 / units:g}) to ({x2 / units:g}, {y2 / units:g})"
    if kind == "via":
        return f"{net} {element[2]} at ({element[3] / units:g}, {element[4] / units:g}) {element[5]}".rstrip()
    return f"{net} {kind} {element[2:]}"


def element_group(element, vias):
    if element[0] == "via":
        definition = vias.get(element[2], [])
        layers = [value for value in definition if value in CUT_LAYERS]
        return f"{DISPLAY.get(layers[0], layers[0]) if layers else element[2]} vias"
    return f"{element[2]} {element[0]}s"


def compare_grid(start, eco, failures):
    start_units, start_vias, start_elements, start_headers = start
    eco_units, eco_vias, eco_elements, eco_headers = eco
    if start_units != eco_units:
        failures.append(f"DEF units {start_units} and {eco_units}")
        return

    if not start_elements:
        failures.append("grid: the start DEF has no special wiring")
    for net in sorted(set(start_headers) | set(eco_headers)):
        if start_headers.get(net) != eco_headers.get(net):
            failures.append(f"grid net {net}: start '{start_headers.get(net)}', ECO '{eco_headers.get(net)}'")

    used = {element[2] for element in start_elements + eco_elements if element[0] == "via"}
    for name in sorted(used):
        if name not in start_vias or start_vias.get(name) != eco_vias.get(name):
            failures.append(f"grid via {name} is not defined alike in both DEF files")

    before = Counter(start_elements)
    after = Counter(eco_elements)
    groups = Counter(element_group(element, start_vias) for element in start_elements)
    differ = Counter(element_group(element, start_vias) for element in (before - after) + (after - before))
    for group in sorted(groups | differ):
        print(f"def    {'grid ' + group:<28} {groups[group]:>10} shapes {differ[group]:>8} differ")
    for label, extra in (("only in the start", before - after), ("only in the ECO", after - before)):
        for element in list(extra)[:SAMPLES]:
            failures.append(f"grid {label}: {element_text(element, start_units)}")
        if extra:
            failures.append(f"grid: {sum(extra.values())} special net shapes {label}")


# -----------------------------------------------------------------------------
# GDS grid shapes from the DEF
# -----------------------------------------------------------------------------

def grid_regions(units, vias, elements, dbu):
    scale = 1.0 / (units * dbu)
    if abs(scale - round(scale)) > 1e-9:
        raise Unparsed(f"DEF units {units} do not map onto the GDS grid of {dbu} um")
    scale = int(round(scale))
    regions = {}
    cuts = {}

    for element in elements:
        kind = element[0]
        if kind == "wire":
            _, _, layer, width, options, x1, y1, extension1, x2, y2, extension2 = element
            if extension1 or extension2 or "STYLE" in options:
                raise Unparsed(f"special wire with an extension or style: {element}")

            # Special wires end flush at their points
            half = width // 2
            if x1 == x2:
                box = db.Box(x1 - half, y1, x2 + half, y2)
            elif y1 == y2:
                box = db.Box(x1, y1 - half, x2, y2 + half)
            else:
                raise Unparsed(f"diagonal special wire: {element}")
            regions.setdefault(layer, db.Region()).insert(box)
        elif kind == "rect":
            box = db.Box(element[3], element[4], element[5], element[6])
            regions.setdefault(element[2], db.Region()).insert(box)
        elif kind == "via":
            _, _, name, x, y, array = element
            if array:
                raise Unparsed(f"via array on the grid: {element}")
            if name not in cuts:
                if name not in vias:
                    raise Unparsed(f"via {name} is not defined in the DEF")
                cuts[name] = [(layer, box) for layer, box in cut_boxes(name, vias[name]) if layer in CUT_LAYERS]
            for layer, box in cuts[name]:
                regions.setdefault(layer, db.Region()).insert(box.moved(x, y))
        else:
            raise Unparsed(f"special net shape {kind} is not drawn in the GDS check")
    return {layer: region.transformed(db.ICplxTrans(float(scale))) for layer, region in regions.items()}


def grid_footprints(start, eco, dbu):
    footprints = grid_regions(*start[:3], dbu)
    for layer, region in grid_regions(*eco[:3], dbu).items():
        footprints[layer] = footprints.get(layer, db.Region()) + region
    for layer in footprints:
        if layer not in DEF_LAYERS:
            raise Unparsed(f"grid layer {layer} has no GDS layer")
    return {layer: region.merged() for layer, region in footprints.items()}


def compare_grid_in_gds(layer, footprint, failures):
    number, datatype = DEF_LAYERS[layer]
    drawn = []
    for side in SIDES:
        index = side.layers.get((number, datatype))
        if index is None:
            drawn.append(db.Region())
        elif layer in CUT_LAYERS:
            drawn.append(db.Region(db.RecursiveShapeIterator(side.layout, side.top, index, footprint, True)))
        else:
            # Every cell's own met1 rail lies under a followpin, so wires are
            # taken from the top cell alone, which holds the DEF's wiring
            drawn.append(db.Region(side.top.shapes(index)))

    dbu = SIDES[0].layout.dbu
    faults = 0
    for side, region in zip(("start", "ECO"), drawn):
        missing = footprint - region
        faults += missing.count()
        if not missing.is_empty():
            failures.append(f"grid {layer} not drawn in the {side} GDS at {samples(missing, dbu)}")
    changed = (drawn[0] ^ drawn[1]) & footprint
    faults += changed.count()
    if not changed.is_empty():
        failures.append(f"grid {layer} differs between the GDS files at {samples(changed, dbu)}")
    title = f"grid {DISPLAY.get(layer, layer)}"
    return f"gds    {title:<28} {footprint.count():>10} shapes {faults:>8} differ   {number}/{datatype}"


# -----------------------------------------------------------------------------
# GDS layers
# -----------------------------------------------------------------------------

class Side:
    def __init__(self, path, top_name):
        self.layout = db.Layout()
        self.layout.read(path)
        self.top = self.layout.cell(top_name)
        if self.top is None:
            raise Unparsed(f"{path}: no top cell {top_name}")
        self.layers = {}
        for index in self.layout.layer_indexes():
            info = self.layout.get_info(index)
            if not self.top.begin_shapes_rec(index).at_end():
                self.layers[(info.layer, info.datatype)] = index

    def region(self, key, dss):
        return db.Region(self.top.begin_shapes_rec(self.layers[key]), dss)

    def labels(self, key, dss):
        return db.Texts(self.top.begin_shapes_rec(self.layers[key]), dss).polygons(1, "string")


def samples(region, dbu):
    points = []
    for polygon in region.each():
        center = polygon.bbox().center()
        points.append(f"({center.x * dbu:.3f}, {center.y * dbu:.3f})")
        if len(points) == SAMPLES:
            break
    return " ".join(points)


def compare_layer(key, failures):
    dss = db.DeepShapeStore()
    dbu = SIDES[0].layout.dbu
    before, after = (side.region(key, dss) for side in SIDES)
    difference = before ^ after
    if not difference.is_empty():
        failures.append(f"layer {key[0]}/{key[1]} differs at {samples(difference, dbu)}")

    same = db.PropertyConstraint.SamePropertiesConstraint
    labels_before, labels_after = (side.labels(key, dss) for side in SIDES)
    moved = labels_before.not_(labels_after, same) + labels_after.not_(labels_before, same)
    if not moved.is_empty():
        failures.append(f"labels on {key[0]}/{key[1]} differ at {samples(moved, dbu)}")
    return before.count() + labels_before.count(), difference.count() + moved.count()


def run(task):
    failures = []
    try:
        if task[0] == "grid":
            return compare_grid_in_gds(task[1], FOOTPRINTS[task[1]], failures), failures
        return compare_layer(task[1], failures), failures
    except Exception as error:
        return (f"gds    grid {task[1]} could not be compared" if task[0] == "grid" else (0, 0)), \
            [f"could not compare {task[1]}: {error}"]


# -----------------------------------------------------------------------------
# Main
# -----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Compares the layers that a metal-only ECO must keep.")
    parser.add_argument("start_gds")
    parser.add_argument("start_def")
    parser.add_argument("eco_gds")
    parser.add_argument("eco_def")
    parser.add_argument("top", nargs="?", default="tda")
    parser.add_argument("--processes", type=int, default=8)
    arguments = parser.parse_args()
    started = time.time()
    failures = []
    tasks = []

    # Grid in the DEF
    try:
        start_grid = read_def(arguments.start_def)
        eco_grid = read_def(arguments.eco_def)
        compare_grid(start_grid, eco_grid, failures)
    except (Unparsed, OSError, ValueError, IndexError) as error:
        failures.append(f"could not compare the DEF grid: {error}")
        start_grid = eco_grid = None

    # Fixed layers of the GDS
    try:
        SIDES.extend(Side(path, arguments.top) for path in (arguments.start_gds, arguments.eco_gds))
        present = set(SIDES[0].layers) | set(SIDES[1].layers)
        for key in sorted(present):
            if may_change(*key):
                continue
            if key in SIDES[0].layers and key in SIDES[1].layers:
                tasks.append(("layer", key))
            else:
                side = "ECO" if key in SIDES[0].layers else "start"
                failures.append(f"layer {key[0]}/{key[1]} is missing from the {side} GDS")
        if not tasks:
            failures.append("the GDS files hold no fixed layer")
    except (Unparsed, OSError, RuntimeError) as error:
        failures.append(f"could not read the GDS: {error}")
        tasks = []

    # Grid in the GDS
    try:
        if tasks and SIDES[0].layout.dbu != SIDES[1].layout.dbu:
            failures.append(f"GDS units {SIDES[0].layout.dbu} and {SIDES[1].layout.dbu} um differ")
        elif tasks and start_grid and eco_grid:
            FOOTPRINTS.update(grid_footprints(start_grid, eco_grid, SIDES[0].layout.dbu))
            tasks += [("grid", layer) for layer in sorted(FOOTPRINTS)]
    except (Unparsed, ValueError, KeyError) as error:
        failures.append(f"could not draw the DEF grid: {error}")

    # The workers share both layouts by fork
    lines = {}
    layer_counts = {}
    try:
        context = multiprocessing.get_context("fork")
        with ProcessPoolExecutor(arguments.processes, mp_context=context) as pool:
            for task, (result, faults) in zip(tasks, pool.map(run, tasks)):
                failures.extend(faults)
                if task[0] == "grid":
                    lines[task[1]] = result
                else:
                    shapes, differ = layer_counts.get(task[1][0], (0, 0))
                    layer_counts[task[1][0]] = (shapes + result[0], differ + result[1])
    except RuntimeError as error:
        failures.append(f"a comparison stopped: {error}")

    for number in sorted(layer_counts):
        shapes, differ = layer_counts[number]
        title = f"{number} {LAYER_NAMES.get(number, '')}".strip()
        names = " ".join(f"{key[0]}/{key[1]}" for kind, key in tasks if kind == "layer" and key[0] == number)
        print(f"gds    {title:<28} {shapes:>10} shapes {differ:>8} differ   {names}")
        if shapes == 0:
            failures.append(f"layer {number} has no shapes to compare")
    for layer in sorted(lines):
        print(lines[layer])

    for failure in failures:
        print(f"FAIL {failure}")
    seconds = time.time() - started
    if failures:
        print(f"Mask compare: FAIL, {len(failures)} faults in {seconds:.0f} s")
        return 1
    print(f"Mask compare: PASS in {seconds:.0f} s")
    return 0


if __name__ == "__main__":
    sys.exit(main())
