#!/usr/bin/env python3
# =============================================================================
# spare_case.py : small placed DEF and spare table for the spare check
# =============================================================================

import argparse
import csv
import sys
from pathlib import Path

# -----------------------------------------------------------------------------
# Floorplan
# -----------------------------------------------------------------------------

SITE       = 54
ROW_HEIGHT = 270
DIE        = (60048, 30240)
ROW_X      = 1080
ROW_SITES  = 1072
FIRST_ROW  = 52
ROW_COUNT  = 8

# Width (sites), inputs and outputs of the masters used
MASTERS = {
    "SDFHx1_ASAP7_75t_L":   (25, ("CLK", "D", "SE", "SI"), ("QN",)),
    "XOR2xp5_ASAP7_75t_L":  (9,  ("A", "B"),               ("Y",)),
    "AND2x2_ASAP7_75t_L":   (6,  ("A", "B"),               ("Y",)),
    "OR2x2_ASAP7_75t_L":    (6,  ("A", "B"),               ("Y",)),
    "BUFx2_ASAP7_75t_L":    (5,  ("A",),                   ("Y",)),
    "AOI21xp5_ASAP7_75t_L": (5,  ("A1", "A2", "B"),        ("Y",)),
    "OAI21xp5_ASAP7_75t_L": (5,  ("A1", "A2", "B"),        ("Y",)),
    "NAND2xp5_ASAP7_75t_L": (4,  ("A", "B"),               ("Y",)),
    "NOR2xp33_ASAP7_75t_L": (4,  ("A", "B"),               ("Y",)),
    "HB1xp67_ASAP7_75t_R":  (4,  ("A",),                   ("Y",)),
    "INVx1_ASAP7_75t_L":    (3,  ("A",),                   ("Y",)),
    "TIEHIx1_ASAP7_75t_L":  (3,  (),                       ("H",)),
    "TIELOx1_ASAP7_75t_L":  (3,  (),                       ("L",)),
}

# -----------------------------------------------------------------------------
# Spare groups
# -----------------------------------------------------------------------------

# Kinds, masters and ties must stay those of the design's spare table, or the
# case no longer tests the groups that the layout holds
MIX = [
    ("flop0",  "flop",  "SDFHx1_ASAP7_75t_L",   "lo"),
    ("flop1",  "flop",  "SDFHx1_ASAP7_75t_L",   "lo"),
    ("xor2",   "xor2",  "XOR2xp5_ASAP7_75t_L",  "lo"),
    ("and2",   "and2",  "AND2x2_ASAP7_75t_L",   "hi"),
    ("or2",    "or2",   "OR2x2_ASAP7_75t_L",    "lo"),
    ("buf",    "buf",   "BUFx2_ASAP7_75t_L",    "lo"),
    ("aoi21",  "aoi21", "AOI21xp5_ASAP7_75t_L", "lo"),
    ("oai21",  "oai21", "OAI21xp5_ASAP7_75t_L", "hi"),
    ("nand2",  "nand2", "NAND2xp5_ASAP7_75t_L", "hi"),
    ("nor2",   "nor2",  "NOR2xp33_ASAP7_75t_L", "lo"),
    ("hold",   "hold",  "HB1xp67_ASAP7_75t_R",  "lo"),
    ("inv",    "inv",   "INVx1_ASAP7_75t_L",    "lo"),
    ("tiehi",  "tiehi", "TIEHIx1_ASAP7_75t_L",  ""),
    ("tielo",  "tielo", "TIELOx1_ASAP7_75t_L",  ""),
]
TIE_PINS = {"tiehi": ("hi", "H"), "tielo": ("lo", "L")}

# Case rows of a group, each packed from the left and centred on the group
GROUP_ROWS = [
    (2, ("flop0",)),
    (3, ("flop1",)),
    (4, ("xor2", "and2", "or2", "buf")),
    (5, ("aoi21", "oai21", "nand2", "nor2", "hold", "inv", "tiehi", "tielo")),
]
GROUP_CENTRES = {"g00": 10.0, "g01": 30.0, "g02": 50.0}

# -----------------------------------------------------------------------------
# Logic
# -----------------------------------------------------------------------------

STAGES = 6
INPUTS = ("clk", "scan_enable", "scan_in", "enable", "data_in_0", "data_in_1")
OUTPUTS = ("data_out", "scan_out")


class Layout:

    def __init__(self):
        self.components = []
        self.taken = {row: [] for row in range(ROW_COUNT)}

    def place(self, name, master, row, site, status="PLACED"):
        width = MASTERS[master][0]
        if not 0 <= row < ROW_COUNT or site < 0 or site + width > ROW_SITES:
            sys.exit(f"spare_case: {name} off the rows")
        for start, end, other in self.taken[row]:
            if site < end and site + width > start:
                sys.exit(f"spare_case: {name} overlaps {other}")
        self.taken[row].append((site, site + width, name))
        index = FIRST_ROW + row
        orient = "N" if index % 2 == 0 else "FS"
        self.components.append((name, master, status, ROW_X + site * SITE, index * ROW_HEIGHT, orient))


def site_at(micrometres):
    return round((micrometres * 1000 - ROW_X) / SITE)


def build_logic(layout, nets):
    prefix = "u_case."

    def connect(net, instance, pin):
        nets.setdefault(net, []).append((instance, pin))

    def inverted(stage):
        return "scan_out" if stage == STAGES - 1 else f"{prefix}q_n_{stage}"

    for name in INPUTS + OUTPUTS:
        nets[name] = [("PIN", name)]

    # Scan flops with a NAND and an inverter per stage
    for stage in range(STAGES):
        x = 3.0 + 10.0 * stage
        flop = f"{prefix}data_reg_{stage}"
        inverter = f"{prefix}state_inv_{stage}"
        gate = f"{prefix}load_nand_{stage}"
        layout.place(flop, "SDFHx1_ASAP7_75t_L", 0 if stage % 2 == 0 else 7, site_at(x))
        layout.place(gate, "NAND2xp5_ASAP7_75t_L", 1 if stage % 2 == 0 else 6, site_at(x))
        layout.place(inverter, "INVx1_ASAP7_75t_L", 1 if stage % 2 == 0 else 6, site_at(x + 1.0))

        connect("clk", flop, "CLK")
        connect("scan_enable", flop, "SE")
        connect("enable", gate, "B")
        connect("scan_in" if stage == 0 else inverted(stage - 1), flop, "SI")
        connect("data_in_0" if stage == 0 else f"{prefix}q_{stage - 1}", gate, "A")
        connect(f"{prefix}d_{stage}", gate, "Y")
        connect(f"{prefix}d_{stage}", flop, "D")
        connect(inverted(stage), flop, "QN")
        connect(inverted(stage), inverter, "A")
        connect(f"{prefix}q_{stage}", inverter, "Y")

    # Output gate
    gate = f"{prefix}out_nor"
    buffer = f"{prefix}out_buf"
    layout.place(gate, "NOR2xp33_ASAP7_75t_L", 2, site_at(56.0))
    layout.place(buffer, "BUFx2_ASAP7_75t_L", 4, site_at(56.0))
    connect("data_in_1", gate, "A")
    connect(f"{prefix}q_{STAGES - 1}", gate, "B")
    connect(f"{prefix}nor_y", gate, "Y")
    connect(f"{prefix}nor_y", buffer, "A")
    connect("data_out", buffer, "Y")


def build_spares(layout, nets):
    rows = []
    kinds = {cell: (kind, master, tie) for cell, kind, master, tie in MIX}
    for group, centre in GROUP_CENTRES.items():
        placed = {}
        for row, cells in GROUP_ROWS:
            width = sum(MASTERS[kinds[cell][1]][0] for cell in cells)
            site = site_at(centre) - width // 2
            for cell in cells:
                placed[cell] = (row, site)
                site += MASTERS[kinds[cell][1]][0]

        # Table order, inputs on the tie net, outputs open
        for cell, kind, master, tie in MIX:
            name = f"spare_{group}_{cell}"
            row, site = placed[cell]
            layout.place(name, master, row, site, "FIXED")
            x, y, orient = layout.components[-1][3:]
            tie_net = f"spare_{group}_{tie}" if tie else ""
            rows.append([name, group, kind, master, x, y, orient, tie_net])
            for pin in MASTERS[master][1]:
                nets.setdefault(tie_net, []).append((name, pin))
        for kind in ("tiehi", "tielo"):
            level, pin = TIE_PINS[kind]
            nets[f"spare_{group}_{level}"].append((f"spare_{group}_{kind}", pin))
    return rows


# -----------------------------------------------------------------------------
# Writing
# -----------------------------------------------------------------------------

def write_def(path, layout, nets):
    lines = ["VERSION 5.8 ;", 'DIVIDERCHAR "/" ;', 'BUSBITCHARS "[]" ;', "DESIGN spare_case ;",
             "UNITS DISTANCE MICRONS 1000 ;", f"DIEAREA ( 0 0 ) ( {DIE[0]} {DIE[1]} ) ;"]
    for row in range(ROW_COUNT):
        index = FIRST_ROW + row
        orient = "N" if index % 2 == 0 else "FS"
        lines.append(f"ROW ROW_{row} asap7sc7p5t {ROW_X} {index * ROW_HEIGHT} {orient} "
                     f"DO {ROW_SITES} BY 1 STEP {SITE} 0 ;")

    # Components
    lines.append(f"COMPONENTS {len(layout.components)} ;")
    for name, master, status, x, y, orient in sorted(layout.components):
        lines.append(f"    - {name} {master} + {status} ( {x} {y} ) {orient} ;")
    lines.append("END COMPONENTS")

    # Pins on M4 tracks, inputs on the west edge and outputs on the east
    pins = [(name, "INPUT", 42, 12 + 48 * (300 + 8 * index)) for index, name in enumerate(INPUTS)]
    pins += [(name, "OUTPUT", DIE[0] - 42, 12 + 48 * (300 + 8 * index)) for index, name in enumerate(OUTPUTS)]
    lines.append(f"PINS {len(pins)} ;")
    for name, direction, x, y in sorted(pins):
        lines.append(f"    - {name} + NET {name} + DIRECTION {direction} + USE SIGNAL")
        lines.append("      + PORT")
        lines.append("        + LAYER M4 ( -42 -12 ) ( 42 12 )")
        lines.append(f"        + PLACED ( {x} {y} ) N ;")
    lines.append("END PINS")

    # Nets, seven pins on the first line and eight on the next
    lines.append(f"NETS {len(nets)} ;")
    for name in sorted(nets):
        terms = [f"( {instance} {pin} )" for instance, pin in nets[name]]
        chunks = [" ".join(terms[:7])] + [" ".join(terms[start:start + 8]) for start in range(7, len(terms), 8)]
        use = "CLOCK" if name == "clk" else "SIGNAL"
        lines.append(f"    - {name} {chunks[0]}")
        lines += [f"      {chunk}" for chunk in chunks[1:]]
        lines[-1] += f" + USE {use} ;"
    lines.append("END NETS")
    lines.append("END DESIGN")
    Path(path).write_text("\n".join(lines) + "\n")


def write_table(path, rows):
    with open(path, "w", newline="") as file:
        file.write("# Generated by tests/cases/spare_case.py; do not edit\n")
        writer = csv.writer(file, lineterminator="\n")
        writer.writerow(["instance", "group", "kind", "master", "x", "y", "orient", "tie_net"])
        writer.writerows(rows)


def main():
    parser = argparse.ArgumentParser(description="Small placed DEF and spare table for check_spares.py")
    parser.add_argument("folder", help="output folder for case.def and case_spares.csv")
    arguments = parser.parse_args()

    layout = Layout()
    nets = {}
    build_logic(layout, nets)
    rows = build_spares(layout, nets)

    folder = Path(arguments.folder)
    folder.mkdir(parents=True, exist_ok=True)
    write_def(folder / "case.def", layout, nets)
    write_table(folder / "case_spares.csv", rows)
    logic = len(layout.components) - len(rows)
    print(f"spare_case: {folder / 'case.def'} with {logic} logic cells, {len(GROUP_CENTRES)} spare groups "
          f"and {len(nets)} nets")
    return 0


if __name__ == "__main__":
    sys.exit(main())
