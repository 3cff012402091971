# =============================================================================
# gds_pins.py : block pin shapes drawn as metal in the GDS
# =============================================================================

import pya

PIN_DATATYPE = 251
DRAWN_DATATYPE = 0
METALS = {"M1": 19, "M2": 20, "M3": 30, "M4": 40, "M5": 50, "M6": 60, "M7": 70, "M8": 80, "M9": 90}

layout = pya.Layout()
layout.read(gds_in)
top = layout.top_cell()

# Only the top cell is touched, and the cells keep their own layouts
copied = {}
for name, number in METALS.items():
    pin = layout.find_layer(number, PIN_DATATYPE)
    if pin is None:
        continue
    drawn = layout.layer(number, DRAWN_DATATYPE)
    count = 0
    for shape in top.shapes(pin).each():
        if shape.is_box() or shape.is_polygon() or shape.is_path():
            top.shapes(drawn).insert(shape)
            count += 1
    if count:
        copied[name] = count

layout.write(gds_out)

print(f"Pin shapes of {top.name} drawn as metal:")
for name, count in copied.items():
    print(f"  {name:4s} {count:6d}")
