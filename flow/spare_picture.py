# =============================================================================
# spare_picture.py : PNG of the spare cells and a metal change, from a DEF
# =============================================================================

# Run as: klayout -zz -r flow/spare_picture.py -rd def_in=DEF -rd cells=CSV
#         -rd png_out=PNG [-rd used=FILE -rd nets=FILE]
# Macros are drawn grey, logic cells light grey, unused spares blue and used
# spares red. Where nets names a file, the wiring of those nets is drawn red.

import csv
import re

import pya

SIZES = {"INVx1": 0.162, "BUFx2": 0.27, "HB1xp67": 0.216, "NAND2xp5": 0.216, "NOR2xp33": 0.216,
         "AND2x2": 0.324, "OR2x2": 0.324, "XOR2xp5": 0.486, "AOI21xp5": 0.27, "OAI21xp5": 0.27,
         "SDFHx1": 1.35, "TIEHIx1": 0.162, "TIELOx1": 0.162}

text = open(def_in).read()
units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
die = [int(value) for value in re.search(r"DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \)", text).groups()]

layout = pya.Layout()
layout.dbu = 1.0 / units
top = layout.create_cell("picture")
outline_layer = layout.layer(1, 0)
macro_layer = layout.layer(2, 0)
cell_layer = layout.layer(3, 0)
spare_layer = layout.layer(4, 0)
used_layer = layout.layer(5, 0)
wire_layer = layout.layer(6, 0)

top.shapes(outline_layer).insert(pya.Box(die[0], die[1], die[2], die[3]))

used_names = set()
if "used" in globals():
    used_names = set(open(used).read().split())
spare_names = {row["instance"] for row in csv.DictReader(line for line in open(cells) if not line.startswith("#"))}

# Components: macros, logic cells and spares
section = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
for match in re.finditer(r"^\s*- (\S+) (\S+) .*?\+ (?:PLACED|FIXED) \( (\d+) (\d+) \)", section, re.M):
    name, master, x, y = match.group(1), match.group(2), int(match.group(3)), int(match.group(4))
    if master.startswith(("FILLER", "DECAP", "TAPCELL")):
        continue
    if master == "fakeram_256x64":
        top.shapes(macro_layer).insert(pya.Box(x, y, x + 16720, y + 42000))
    elif master == "fakeram_256x128":
        top.shapes(macro_layer).insert(pya.Box(x, y, x + 16720, y + 84000))
    elif name in spare_names:
        # Spares are drawn larger than they are, so that each shows
        layer = used_layer if name in used_names else spare_layer
        top.shapes(layer).insert(pya.Box(x - 600, y - 600, x + 900, y + 870))
    else:
        top.shapes(cell_layer).insert(pya.Box(x, y, x + 300, y + 270))

# Wiring of the changed nets, as lines of 0.4 um
if "nets" in globals():
    wanted = set(open(nets).read().split())
    net_section = text[text.index("\nNETS"):text.index("END NETS")]
    for match in re.finditer(r"^\s*- (\S+)(.*?);\s*$", net_section, re.M | re.S):
        if match.group(1) not in wanted:
            continue
        for path in re.split(r"\+ ROUTED|\bNEW\b", match.group(2))[1:]:
            points = []
            x = y = None
            for point in re.finditer(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)", path.split("+")[0]):
                x = x if point.group(1) == "*" else int(point.group(1))
                y = y if point.group(2) == "*" else int(point.group(2))
                points.append(pya.Point(x, y))
            if len(points) > 1:
                top.shapes(wire_layer).insert(pya.Path(points, 400))

# Drawing
colours = {1: 0x000000, 2: 0x9a9a9a, 3: 0xd4d4d4, 4: 0x1f5fd0, 5: 0xe01010, 6: 0xe01010}
gds = png_out + ".gds"
layout.write(gds)
view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.load_layout(gds, True)
view.add_missing_layers()
view.max_hier()
layers = view.begin_layers()
while not layers.at_end():
    properties = layers.current().dup()
    colour = colours[properties.source_layer]
    properties.fill_color = colour
    properties.frame_color = colour
    properties.dither_pattern = 1 if properties.source_layer == 1 else 0
    view.set_layer_properties(layers, properties)
    layers.next()
view.zoom_fit()
view.save_image(png_out, 1100, 800)
print(f"{png_out}: {len(spare_names)} spares, {len(used_names)} used")
