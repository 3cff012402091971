# =============================================================================
# outline_picture.py : two final layouts side by side at one scale
# =============================================================================

# Run as: klayout -zz -r flow/outline_picture.py -rd left=DEF -rd left_name=TEXT
#         -rd right=DEF -rd right_name=TEXT -rd png_out=PNG
# Both layouts go into one drawing, so they share one scale. Each is labelled
# below its die with its name and die size.

import re

import pya

MACROS = {"fakeram_256x64": (16720, 42000), "fakeram_256x128": (16720, 84000)}
GAP_UM = 24.0
LABEL_UM = 7.0

layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("releases")
outline_layer = layout.layer(1, 0)
macro_layer = layout.layer(2, 0)
cell_layer = layout.layer(3, 0)
label_layer = layout.layer(4, 0)
text_generator = pya.TextGenerator.default_generator()

# -----------------------------------------------------------------------------
# One layout from its DEF
# -----------------------------------------------------------------------------

def draw(def_path, name, x_offset):
    text = open(def_path).read()
    scale = 1000 // int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [scale * int(value) for value in
           re.search(r"DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \)", text).groups()]
    shift = pya.Trans(x_offset - die[0], -die[1])
    top.shapes(outline_layer).insert(pya.Box(die[0], die[1], die[2], die[3]).transformed(shift))

    section = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
    macros = 0
    cells = 0
    for match in re.finditer(r"^\s*- \S+ (\S+) .*?\+ (?:PLACED|FIXED) \( (\d+) (\d+) \)", section, re.M):
        master, x, y = match.group(1), scale * int(match.group(2)), scale * int(match.group(3))
        if master.startswith(("FILLER", "DECAP", "TAPCELL")):
            continue
        if master in MACROS:
            width, height = MACROS[master]
            top.shapes(macro_layer).insert(pya.Box(x, y, x + width, y + height).transformed(shift))
            macros += 1
        else:
            top.shapes(cell_layer).insert(pya.Box(x, y, x + 300, y + 270).transformed(shift))
            cells += 1

    width_um = (die[2] - die[0]) / 1000.0
    height_um = (die[3] - die[1]) / 1000.0
    lines = [name, f"{width_um:.3f} x {height_um:.3f} um, {width_um * height_um:,.0f} um2"]
    for number, line in enumerate(lines):
        region = text_generator.text(line, layout.dbu, LABEL_UM / text_generator.dheight())
        region.move(x_offset, -int((2.0 + 1.6 * number) * LABEL_UM * 1000))
        top.shapes(label_layer).insert(region)
    print(f"{name}: die {width_um:.3f} x {height_um:.3f} um ({width_um * height_um:.1f} um2), "
          f"{macros} macros, {cells} cells")
    return die[2] - die[0]


# -----------------------------------------------------------------------------
# Both layouts, bottom edges aligned
# -----------------------------------------------------------------------------

left_width = draw(left, left_name, 0)
draw(right, right_name, left_width + int(GAP_UM * 1000))

colours = {1: 0x000000, 2: 0x8a8a8a, 3: 0x9fb4d4, 4: 0x000000}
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
view.zoom_box(top.dbbox().enlarged(4.0, 4.0))
view.save_image(png_out, 1000, 440)
print(f"{png_out}: written")
