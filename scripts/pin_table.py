#!/usr/bin/env python3
# =============================================================================
# pin_table.py : pin table of a layout by bus and edge
# =============================================================================
import argparse
import collections
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("def_file", help="final DEF, or with --supplies the LEF of the views")
parser.add_argument("--run", required=True, help="run that made the layout")
parser.add_argument("--commit", required=True, help="commit of the repository")
parser.add_argument("--supplies", action="store_true", help="list the supply straps instead")
arguments = parser.parse_args()


class DefError(Exception):
    pass


# -----------------------------------------------------------------------------
# DEF reader
# -----------------------------------------------------------------------------

def tokens_of(lines, first_number):
    for number, line in enumerate(lines, first_number):
        for token in line.split():
            yield number, token


def read_header_and_pins(path):
    try:
        with open(path) as layout:
            lines = layout.readlines()
    except OSError as error:
        raise DefError(f"cannot read {path}: {error.strerror}")

    units = die = None
    start = end = None
    for number, line in enumerate(lines, 1):
        fields = line.split()
        if not fields:
            continue
        if fields[0] == "UNITS":
            match = re.fullmatch(r"UNITS DISTANCE MICRONS (\d+) ;", " ".join(fields))
            if not match:
                raise DefError(f"line {number}: cannot parse UNITS: {line.strip()}")
            units = int(match.group(1))
        elif fields[0] == "DIEAREA":
            numbers = re.findall(r"-?\d+", line)
            if len(numbers) != 4 or not line.rstrip().endswith(";"):
                raise DefError(f"line {number}: only a rectangular DIEAREA is read: {line.strip()}")
            die = tuple(int(value) for value in numbers)
        elif fields[0] == "PINS":
            start = number
        elif fields[:2] == ["END", "PINS"]:
            end = number
            break

    if units is None:
        raise DefError(f"{path}: no UNITS DISTANCE MICRONS line")
    if die is None:
        raise DefError(f"{path}: no DIEAREA")
    if start is None or end is None:
        raise DefError(f"{path}: no complete PINS section")
    declared = lines[start - 1].split()
    if len(declared) != 3 or declared[2] != ";" or not declared[1].isdigit():
        raise DefError(f"line {start}: cannot parse {lines[start - 1].strip()}")
    pins = parse_pins(lines[start:end - 1], start + 1)
    if len(pins) != int(declared[1]):
        raise DefError(f"line {start}: PINS declares {declared[1]} pins, the section holds {len(pins)}")
    return units, die, pins


# -----------------------------------------------------------------------------
# PINS statements
# -----------------------------------------------------------------------------

ORIENTATIONS = {
    "N": lambda x, y: (x, y),
    "W": lambda x, y: (-y, x),
    "S": lambda x, y: (-x, -y),
    "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y),
    "FS": lambda x, y: (x, -y),
    "FW": lambda x, y: (y, x),
    "FE": lambda x, y: (-y, -x),
}
SINGLE_WORD = {"NET", "DIRECTION", "USE", "NETEXPR", "SUPPLYSENSITIVITY", "GROUNDSENSITIVITY"}


def expect(stream, wanted, context):
    number, token = next_token(stream, context)
    if token != wanted:
        raise DefError(f"line {number}: {context}: expected '{wanted}', found '{token}'")
    return number


def next_token(stream, context):
    try:
        return next(stream)
    except StopIteration:
        raise DefError(f"PINS section ends inside {context}")


def integer(stream, context):
    number, token = next_token(stream, context)
    if not re.fullmatch(r"-?\d+", token):
        raise DefError(f"line {number}: {context}: expected a number, found '{token}'")
    return int(token)


def point(stream, context):
    expect(stream, "(", context)
    x = integer(stream, context)
    y = integer(stream, context)
    expect(stream, ")", context)
    return x, y


def parse_pins(lines, first_number):
    stream = tokens_of(lines, first_number)
    pins = []
    for number, token in stream:
        if token != "-":
            raise DefError(f"line {number}: expected '- NAME' to start a pin, found '{token}'")
        _, name = next_token(stream, "a pin name")
        pins.append(parse_pin(stream, name, number))
    return pins


def parse_pin(stream, name, line_number):
    context = f"pin {name} (line {line_number})"
    pin = {"name": name, "direction": "", "use": "SIGNAL", "special": False, "ports": []}
    shapes = None
    while True:
        number, token = next_token(stream, context)
        if token == ";":
            break
        if token != "+":
            raise DefError(f"line {number}: {context}: expected '+' or ';', found '{token}'")
        _, keyword = next_token(stream, context)

        if keyword in SINGLE_WORD:
            _, value = next_token(stream, context)
            if keyword in ("DIRECTION", "USE"):
                pin[keyword.lower()] = value
        elif keyword == "SPECIAL":
            pin["special"] = True
        elif keyword == "PORT":
            shapes = []
            pin["ports"].append({"shapes": shapes, "origin": None, "orientation": None})
        elif keyword == "LAYER":
            _, layer = next_token(stream, context)
            low = point(stream, context)
            high = point(stream, context)
            if shapes is None:
                shapes = []
                pin["ports"].append({"shapes": shapes, "origin": None, "orientation": None})
            shapes.append((layer, low, high))
        elif keyword in ("FIXED", "PLACED", "COVER"):
            origin = point(stream, context)
            number, orientation = next_token(stream, context)
            if orientation not in ORIENTATIONS:
                raise DefError(f"line {number}: {context}: unknown orientation '{orientation}'")
            if not pin["ports"] or pin["ports"][-1]["origin"] is not None:
                raise DefError(f"line {number}: {context}: location without shapes")
            pin["ports"][-1]["origin"] = origin
            pin["ports"][-1]["orientation"] = orientation
        else:
            raise DefError(f"line {number}: {context}: cannot parse '+ {keyword}'")

    if not pin["ports"]:
        raise DefError(f"{context}: no pin shape")
    for port in pin["ports"]:
        if not port["shapes"] or port["origin"] is None:
            raise DefError(f"{context}: a port without shapes or location")
    return pin


def absolute_shapes(pin):
    if "lef_shapes" in pin:
        yield from pin["lef_shapes"]
        return
    for port in pin["ports"]:
        place = ORIENTATIONS[port["orientation"]]
        origin_x, origin_y = port["origin"]
        for layer, low, high in port["shapes"]:
            corners = [place(*low), place(*high)]
            xs = [origin_x + x for x, _ in corners]
            ys = [origin_y + y for _, y in corners]
            yield layer, min(xs), min(ys), max(xs), max(ys)


# -----------------------------------------------------------------------------
# LEF supply pins
# -----------------------------------------------------------------------------

# A macro LEF gives pin shapes in microns from the macro's origin, which is
# the die's lower left corner, so they are read in DEF units of 1000 per um.
LEF_UNITS = 1000


def read_lef_supplies(path):
    try:
        with open(path) as library:
            lines = library.readlines()
    except OSError as error:
        raise DefError(f"cannot read {path}: {error.strerror}")

    pins = []
    pin = None
    layer = None
    for number, line in enumerate(lines, 1):
        fields = line.replace(";", " ;").split()
        if not fields:
            continue
        if fields[0] == "PIN":
            pin = {"name": fields[1], "use": "SIGNAL", "special": False, "lef_shapes": []}
            layer = None
        elif pin is None:
            continue
        elif fields[:2] == ["END", pin["name"]]:
            if pin["use"] in ("POWER", "GROUND"):
                if not pin["lef_shapes"]:
                    raise DefError(f"line {number}: supply pin {pin['name']} has no RECT")
                pins.append(pin)
            pin = None
        elif fields[0] == "USE":
            pin["use"] = fields[1]
        elif fields[0] == "LAYER":
            layer = fields[1]
        elif fields[0] == "RECT":
            values = fields[1:5]
            if layer is None or len(fields) != 6 or fields[5] != ";" or \
                    not all(re.fullmatch(r"-?\d+(\.\d+)?", value) for value in values):
                raise DefError(f"line {number}: cannot parse {line.strip()}")
            x0, y0, x1, y1 = (round(float(value) * LEF_UNITS) for value in values)
            pin["lef_shapes"].append((layer, min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1)))
        elif fields[0] in ("POLYGON", "VIA"):
            raise DefError(f"line {number}: only RECT shapes are read in a supply pin: {line.strip()}")
    if pin is not None:
        raise DefError(f"{path}: the LEF ends inside pin {pin['name']}")
    return pins


# -----------------------------------------------------------------------------
# Grouping
# -----------------------------------------------------------------------------

SIDE_ORDER = ["west", "north", "east", "south"]
BIT = re.compile(r"^(.*)\[(\d+)\]$")


def edge_of(pin, die):
    die_x0, die_y0, die_x1, die_y1 = die
    sides = set()
    layers = set()
    box = None
    for layer, x0, y0, x1, y1 in absolute_shapes(pin):
        layers.add(layer)
        box = (x0, y0, x1, y1) if box is None else (
            min(box[0], x0), min(box[1], y0), max(box[2], x1), max(box[3], y1))
    x0, y0, x1, y1 = box
    if x0 == die_x0:
        sides.add("west")
    if x1 == die_x1:
        sides.add("east")
    if y0 == die_y0:
        sides.add("south")
    if y1 == die_y1:
        sides.add("north")
    if len(sides) != 1:
        raise DefError(f"pin {pin['name']} at ({x0} {y0}) ({x1} {y1}) does not lie on exactly one die edge")
    side = sides.pop()
    along = (x0 + x1) / 2 if side in ("north", "south") else (y0 + y1) / 2
    return side, ", ".join(sorted(layers)), along


def microns(value, units):
    return f"{value / units:.3f}"


def pitch_text(positions, units):
    if len(positions) < 2:
        return "--"
    steps = [later - earlier for earlier, later in zip(positions, positions[1:])]
    low, high = min(steps), max(steps)
    if high - low <= 1:
        return microns(low, units)
    return f"{microns(low, units)} to {microns(high, units)}"


def signal_rows(pins, die, units):
    groups = collections.OrderedDict()
    for pin in pins:
        if pin["special"] or pin["use"] in ("POWER", "GROUND"):
            continue
        side, layer, along = edge_of(pin, die)
        match = BIT.match(pin["name"])
        base, index = (match.group(1), int(match.group(2))) if match else (pin["name"], None)
        key = (base, side, layer)
        groups.setdefault(key, []).append((index, along, pin["direction"]))

    rows = []
    for (base, side, layer), members in groups.items():
        members.sort(key=lambda member: (member[0] is None, member[0]))
        indices = [index for index, _, _ in members if index is not None]
        if indices:
            label = f"{base}[{max(indices)}:{min(indices)}]" if len(indices) > 1 else f"{base}[{indices[0]}]"
        else:
            label = base
        positions = sorted(along for _, along, _ in members)
        in_index_order = [along for _, along, _ in members]
        bit_zero = "--"
        if len(members) > 1:
            if in_index_order == positions:
                bit_zero = "first"
            elif in_index_order == positions[::-1]:
                bit_zero = "last"
            else:
                bit_zero = "mixed"
        direction = {"INPUT": "in", "OUTPUT": "out", "INOUT": "inout"}.get(members[0][2], members[0][2].lower())
        rows.append({
            "port": f"``{label}``",
            "dir": direction,
            "pins": str(len(members)),
            "side": side,
            "layer": layer,
            "first": microns(positions[0], units),
            "last": microns(positions[-1], units),
            "pitch": pitch_text(positions, units),
            "bit_zero": bit_zero,
            "sort": (SIDE_ORDER.index(side), positions[0]),
        })
    rows.sort(key=lambda row: row["sort"])
    return rows


def supply_rows(pins, units):
    rows = []
    for pin in pins:
        if not (pin["special"] or pin["use"] in ("POWER", "GROUND")):
            continue
        straps = collections.defaultdict(list)
        for layer, x0, y0, x1, y1 in absolute_shapes(pin):
            vertical = (y1 - y0) >= (x1 - x0)
            centre = (x0 + x1) / 2 if vertical else (y0 + y1) / 2
            width = (x1 - x0) if vertical else (y1 - y0)
            straps[(layer, "vertical" if vertical else "horizontal")].append((centre, width))
        for (layer, orientation), members in sorted(straps.items()):
            positions = sorted(centre for centre, _ in members)
            widths = {width for _, width in members}
            rows.append({
                "port": f"``{pin['name']}``",
                "layer": layer,
                "orientation": orientation,
                "straps": str(len(members)),
                "width": " / ".join(microns(width, units) for width in sorted(widths)),
                "first": microns(positions[0], units),
                "last": microns(positions[-1], units),
                "pitch": pitch_text(positions, units),
            })
    return rows


# -----------------------------------------------------------------------------
# RST table
# -----------------------------------------------------------------------------

def rst_table(columns, rows):
    widths = [max(len(title), *(len(row[key]) for row in rows)) for key, title in columns]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(title.ljust(width) for (_, title), width in zip(columns, widths)).rstrip(), rule]
    for row in rows:
        lines.append("  ".join(row[key].ljust(width) for (key, _), width in zip(columns, widths)).rstrip())
    lines.append(rule)
    return "\n".join(lines)


source = "LEF of the views" if arguments.def_file.endswith(".lef") else "final DEF"
try:
    if source == "LEF of the views":
        if not arguments.supplies:
            raise DefError("a LEF is read for the supply straps only, with --supplies")
        units, pins = LEF_UNITS, read_lef_supplies(arguments.def_file)
    else:
        units, die, pins = read_header_and_pins(arguments.def_file)
    if arguments.supplies:
        columns = [("port", "Pin"), ("layer", "Layer"), ("orientation", "Straps run"), ("straps", "Straps"),
                   ("width", "Width (um)"), ("first", "First (um)"), ("last", "Last (um)"), ("pitch", "Pitch (um)")]
        rows = supply_rows(pins, units)
    else:
        columns = [("port", "Port"), ("dir", "Dir"), ("pins", "Pins"), ("side", "Edge"), ("layer", "Layer"),
                   ("first", "First (um)"), ("last", "Last (um)"), ("pitch", "Pitch (um)"), ("bit_zero", "Bit 0 at")]
        rows = signal_rows(pins, die, units)
    if not rows:
        raise DefError(f"{arguments.def_file}: no {'supply' if arguments.supplies else 'signal'} pin")
except DefError as error:
    print(f"pin_table.py: {error}", file=sys.stderr)
    sys.exit(1)

print(f".. Generated by scripts/pin_table.py from the {source} of run {arguments.run}, commit {arguments.commit}.")
print()
print(rst_table(columns, rows))
