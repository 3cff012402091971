# =============================================================================
# change_picture.py : PNG of a changed layout with its added cells
# =============================================================================

# Run as: klayout -zz -r flow/change_picture.py -rd gds_in=GDS -rd def_start=DEF
#         -rd def_final=DEF -rd marked=GDS -rd png_out=PNG
# Cells of def_final that def_start lacks, fillers and decaps aside, get a
# red box on layer 250 of a copy of the GDS, which is then drawn.

import re

import pya


def components(path):
    text = open(path).read()
    block = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
    found = {}
    for match in re.finditer(r"^\s*- (\S+) (\S+) .*?\+ (?:PLACED|FIXED) \( (\d+) (\d+) \)", block, re.M):
        found[match.group(1)] = (match.group(2), int(match.group(3)), int(match.group(4)))
    return found


layout = pya.Layout()
layout.read(gds_in)
top = layout.top_cell()
marker = layout.layer(250, 0)

start = components(def_start)
added = 0
for name, (master, x, y) in components(def_final).items():
    if name in start or master.startswith(("FILLER", "DECAP")):
        continue
    box = pya.DBox(x / 1000.0 - 1.5, y / 1000.0 - 1.5, x / 1000.0 + 1.9, y / 1000.0 + 1.8)
    top.shapes(marker).insert(box)
    added += 1
print(f"{added} added cells marked")
layout.write(marked)

# Markers red and solid, other layers as KLayout draws them
view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.load_layout(marked, True)
view.add_missing_layers()
view.max_hier()
layers = view.begin_layers()
while not layers.at_end():
    properties = layers.current().dup()
    if properties.source_layer == 250:
        properties.fill_color = 0xFF0000
        properties.frame_color = 0xFF0000
        properties.dither_pattern = 0
    view.set_layer_properties(layers, properties)
    layers.next()
view.zoom_fit()
view.save_image(png_out, 800, 580)
