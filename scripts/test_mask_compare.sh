#!/usr/bin/env bash
# -----------------------------------------------------------------------------
# test_mask_compare.sh: the mask compare on a small fixture
# -----------------------------------------------------------------------------
set -uo pipefail

here=$(cd "$(dirname "$0")" && pwd)
python=${PYTHON_EXE:-python3}
cells=${FLOW_HOME:-/opt/orfs/flow}/platforms/sky130hd/gds/sky130_fd_sc_hd.gds
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT
passed=0
failed=0

# -----------------------------------------------------------------------------
# Fixture
# -----------------------------------------------------------------------------

# A few kit cells in two rows under a VPWR and a VGND met4 strap, with their
# via stacks onto the met1 rails and a met5 strap on via4. Each copy changes
# one thing in the GDS and, where the change is part of the grid, in the DEF.
"$python" - "$cells" "$work" <<'EOF'
import sys

import klayout.db as db

cells_gds, work = sys.argv[1:3]

ROW_HEIGHT = 2720
SITE       = 460
PLACEMENTS = [
    ("u_tap0",  "sky130_fd_sc_hd__tapvpwrvgnd_1", 2760,  5440, "N"),
    ("u_nand",  "sky130_fd_sc_hd__nand2_1",       4600,  5440, "N"),
    ("u_flop",  "sky130_fd_sc_hd__dfrtp_1",       7360,  5440, "N"),
    ("u_tap1",  "sky130_fd_sc_hd__tapvpwrvgnd_1", 2760,  8160, "FS"),
    ("u_inv",   "sky130_fd_sc_hd__inv_1",         4600,  8160, "FS"),
    ("u_buf",   "sky130_fd_sc_hd__buf_2",         20240, 8160, "FS"),
]

# Via rules as the grid generator writes them: cut size, spacing, columns
VIAS = {
    "via2_3_1600_480_1_5_320_320":    ("M1M2_PR", "met1 via met2",   150, 170, 5, ((68, 20), (68, 44), (69, 20))),
    "via3_4_1600_480_1_4_400_400":    ("M2M3_PR", "met2 via2 met3",  200, 200, 4, ((69, 20), (69, 44), (70, 20))),
    "via4_5_1600_480_1_4_400_400":    ("M3M4_PR", "met3 via3 met4",  200, 200, 4, ((70, 20), (70, 44), (71, 20))),
    "via5_6_1600_1600_1_1_1600_1600": ("M4M5_PR", "met4 via4 met5",  800, 800, 1, ((71, 20), (71, 44), (72, 20))),
}
STACK = list(VIAS)[:3]

RAILS   = [("VGND", 5440), ("VPWR", 8160), ("VGND", 10880)]
STRAPS  = {"VPWR": 10000, "VGND": 25000}
MET5    = ("VPWR", 20000)
STRAP_Y = (3000, 28000)


def build(name, moved_cell=0, moved_strap=0, moved_via4=0, route=False, extra_layer=False):
    layout = db.Layout()
    layout.read(cells_gds)
    top = layout.create_cell("tda")

    # Via cells
    via_cells = {}
    for via, (rule, layers, cut, space, columns, gds_layers) in VIAS.items():
        cell = layout.create_cell(via)
        height = 480 if columns > 1 else 1600
        cell.shapes(layout.layer(*gds_layers[0])).insert(db.Box(-800, -height // 2, 800, height // 2))
        cell.shapes(layout.layer(*gds_layers[2])).insert(db.Box(-800, -height // 2, 800, height // 2))
        left = -(columns * cut + (columns - 1) * space) // 2
        for column in range(columns):
            x = left + column * (cut + space)
            cell.shapes(layout.layer(*gds_layers[1])).insert(db.Box(x, -cut // 2, x + cut, cut // 2))
        via_cells[via] = cell.cell_index()

    # Cells
    components = []
    for instance, master, x, y, orientation in PLACEMENTS:
        if instance == "u_nand":
            x += moved_cell
        cell = layout.cell(master)
        if orientation == "N":
            transform = db.Trans(x, y)
        else:
            transform = db.Trans(db.Trans.M0, x, y + ROW_HEIGHT)
        top.insert(db.CellInstArray(cell.cell_index(), transform))
        components.append(f"    - {instance} {master} + PLACED ( {x} {y} ) {orientation} ;")

    # Grid
    special = {"VPWR": [], "VGND": []}
    met1, met4, met5 = (top.shapes(layout.layer(number, 20)) for number in (68, 71, 72))
    for net, y in RAILS:
        met1.insert(db.Box(2000, y - 240, 38000, y + 240))
        special[net].append(f"met1 480 + SHAPE FOLLOWPIN ( 2000 {y} ) ( 38000 {y} )")
    for net, x in STRAPS.items():
        if net == "VGND":
            x += moved_strap
        met4.insert(db.Box(x - 800, STRAP_Y[0], x + 800, STRAP_Y[1]))
        special[net].append(f"met4 1600 + SHAPE STRIPE ( {x} {STRAP_Y[0]} ) ( {x} {STRAP_Y[1]} )")
    for net, y in RAILS:
        x = STRAPS[net]
        for via in STACK:
            top.insert(db.CellInstArray(via_cells[via], db.Trans(x, y)))
            special[net].append(f"met{STACK.index(via) + 1} 0 + SHAPE STRIPE ( {x} {y} ) {via}")
    net, y = MET5
    met5.insert(db.Box(2000, y - 800, 38000, y + 800))
    special[net].append(f"met5 1600 + SHAPE STRIPE ( 2000 {y} ) ( 38000 {y} )")
    x = STRAPS[net] + moved_via4
    top.insert(db.CellInstArray(via_cells["via5_6_1600_1600_1_1_1600_1600"], db.Trans(x, y)))
    special[net].append(f"met4 0 + SHAPE STRIPE ( {x} {y} ) via5_6_1600_1600_1_1_1600_1600")

    # Signal route of an ECO: mcon, met1, via1, met2 and met4 away from the straps
    nets = []
    if route:
        top.shapes(layout.layer(67, 44)).insert(db.Box(5345, 6885, 5515, 7055))
        met1.insert(db.Box(5285, 6830, 14000, 7110))
        top.shapes(layout.layer(68, 44)).insert(db.Box(13855, 6895, 14005, 7045))
        top.shapes(layout.layer(69, 20)).insert(db.Box(13790, 6830, 14070, 16000))
        met4.insert(db.Box(31000, 12000, 31300, 16000))
        nets.append("    - eco_net ( u_nand Y ) ( u_buf A ) + ROUTED met1 ( 5430 6970 ) ( 13930 * ) M1M2_PR"
                    " NEW met2 ( 13930 6970 ) ( * 15860 ) ;")

    def statement(net, use):
        wiring = "\n      NEW ".join(special[net])
        return f"    - {net} ( * {net} ) + USE {use}\n      + ROUTED {wiring} ;"

    vias = [f"    - {via} + VIARULE {rule} + CUTSIZE {cut} {cut} + LAYERS {layers} + CUTSPACING {space} {space}"
            f" + ENCLOSURE 85 165 55 85" + (f" + ROWCOL 1 {columns}" if columns > 1 else "") + " ;"
            for via, (rule, layers, cut, space, columns, _) in VIAS.items()]
    with open(f"{work}/{name}.def", "w") as handle:
        handle.write("\n".join([
            "VERSION 5.8 ;", 'DIVIDERCHAR "/" ;', 'BUSBITCHARS "[]" ;', "DESIGN tda ;",
            "UNITS DISTANCE MICRONS 1000 ;", "DIEAREA ( 0 0 ) ( 40000 30000 ) ;",
            f"VIAS {len(vias)} ;", *vias, "END VIAS",
            f"COMPONENTS {len(components)} ;", *components, "END COMPONENTS",
            "SPECIALNETS 2 ;", statement("VPWR", "POWER"), statement("VGND", "GROUND"), "END SPECIALNETS",
            f"NETS {len(nets)} ;", *nets, "END NETS", "END DESIGN", ""]))

    # A well layer that the kit cells do not draw
    if extra_layer:
        top.shapes(layout.layer(64, 44)).insert(db.Box(30000, 4000, 34000, 6000))

    options = db.SaveLayoutOptions()
    options.select_cell(top.cell_index())
    layout.write(f"{work}/{name}.gds", options)


build("start")
build("same")
build("routed", route=True)
build("moved_cell", moved_cell=SITE)
build("moved_strap", moved_strap=1000)
build("moved_via4", moved_via4=400)
build("extra_layer", extra_layer=True)
EOF
if [ $? -ne 0 ] || [ ! -s "$work/extra_layer.gds" ]; then
  echo "FAIL the fixture was not built from $cells"
  echo "0 passed, 1 failed"
  exit 1
fi

# -----------------------------------------------------------------------------
# Expectations
# -----------------------------------------------------------------------------

# The verdict, and for a failure the faults that must be named
expect() {
  local name=$1 verdict=$2
  shift 2
  "$python" "$here/mask_compare.py" --processes 2 "$work/start.gds" "$work/start.def" "$work/$name.gds" "$work/$name.def" \
    > "$work/$name.log" 2>&1
  local status=$?
  local code=0
  [ "$verdict" = FAIL ] && code=1
  local missing=""
  for pattern in "$@"; do
    grep -q "^FAIL $pattern" "$work/$name.log" || missing="$missing '$pattern'"
  done
  if [ $status -eq $code ] && [ -z "$missing" ] && grep -q "^Mask compare: $verdict" "$work/$name.log"; then
    echo "PASS $name: the compare gave $verdict${*:+ on $*}"
    passed=$((passed + 1))
  else
    cat "$work/$name.log"
    echo "FAIL $name: exit $status where $verdict was expected${missing:+, lines not found:$missing}"
    failed=$((failed + 1))
  fi
}

expect same PASS
expect routed PASS
expect moved_cell FAIL 'layer 66/20 differs' 'layer 65/20 differs'
expect moved_strap FAIL 'grid only in the start: VGND met4' 'grid only in the ECO: VGND met4' 'grid met4 not drawn in the ECO GDS'
expect moved_via4 FAIL 'layer 71/44 differs' 'grid only in the start: VPWR via5_6' 'grid via4'
expect extra_layer FAIL 'layer 64/44 is missing from the start GDS'

# An ECO GDS that cannot be read
cp "$work/start.def" "$work/unreadable.def"
printf 'not a GDS file\n' > "$work/unreadable.gds"
expect unreadable FAIL 'could not read the GDS'

echo "$passed passed, $failed failed"
test $failed -eq 0
