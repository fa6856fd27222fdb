# -----------------------------------------------------------------------------
# gds_final.py: pins on the drawing layers, fill in the top cell
# -----------------------------------------------------------------------------

import pya

layout = pya.Layout()
layout.read(source)
top = layout.top_cell()

# The DEF's pins are streamed on the pin datatype (16) alone. The decks and a
# wire at the next level read metal on the drawing datatype (20), so every
# pin shape of the top cell is copied there.
metals = {"li1": 67, "met1": 68, "met2": 69, "met3": 70, "met4": 71, "met5": 72}
for name, number in metals.items():
    pin = layout.find_layer(number, 16)
    if pin is None:
        continue
    region = pya.Region(top.shapes(pin))
    print(f"{name}: {region.count()} pin shapes copied to {number}/20")
    top.shapes(layout.layer(number, 20)).insert(region)

# The DEF reader puts the metal fill into a cell of its own, which is
# flattened so that the fill lies in the design's top cell
for instance in list(top.each_inst()):
    if instance.cell.name.endswith("_DEF_FILL"):
        fill = instance.cell
        instance.flatten()
        print(f"{fill.name}: flattened into {top.name}")
        layout.delete_cell(fill.cell_index())

layout.write(target)
