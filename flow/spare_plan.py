#!/usr/bin/env python3
# =============================================================================
# spare_plan.py : spare cell groups and sites from a routed DEF
# =============================================================================

import argparse
import csv
import re
import sys
from pathlib import Path

import numpy

# -----------------------------------------------------------------------------
# Group mix
# -----------------------------------------------------------------------------

# Kind, master and the tie cell that holds each input. Logic spares are LVT,
# because a threshold swap is a base-layer change. Inputs of gates whose
# output should rest low-leakage take the tie-high cell.
MIX = [
    ("flop0",  "SDFHx1_ASAP7_75t_L",   "lo"),
    ("flop1",  "SDFHx1_ASAP7_75t_L",   "lo"),
    ("xor2",   "XOR2xp5_ASAP7_75t_L",  "lo"),
    ("and2",   "AND2x2_ASAP7_75t_L",   "hi"),
    ("or2",    "OR2x2_ASAP7_75t_L",    "lo"),
    ("buf",    "BUFx2_ASAP7_75t_L",    "lo"),
    ("aoi21",  "AOI21xp5_ASAP7_75t_L", "lo"),
    ("oai21",  "OAI21xp5_ASAP7_75t_L", "hi"),
    ("nand2",  "NAND2xp5_ASAP7_75t_L", "hi"),
    ("nor2",   "NOR2xp33_ASAP7_75t_L", "lo"),
    ("hold",   "HB1xp67_ASAP7_75t_R",  "lo"),
    ("inv",    "INVx1_ASAP7_75t_L",    "lo"),
    ("tiehi",  "TIEHIx1_ASAP7_75t_L",  ""),
    ("tielo",  "TIELOx1_ASAP7_75t_L",  ""),
]

# Reach (um, Manhattan) from a logic cell to a group's centre when the centres
# are chosen, and the limits from a logic cell to the nearest spare of each
# kind, which the placed cells are then held to
REACH       = 18.0
REACH_CLOSE = 14.0
LIMIT       = 20.0
LIMIT_CLOSE = 16.0

# Register file, bridge, stripe control and fill controllers, where late
# changes are most likely
CLOSE = re.compile(r"^(u_regs|u_bridge|u_line_buffer\.u_control|u_gather\.u_fill_(prev|next))\.")

FILL = re.compile(r"^(FILLER|DECAP)")
TAP  = re.compile(r"^TAPCELL")

# -----------------------------------------------------------------------------
# Reading
# -----------------------------------------------------------------------------


def read_sizes(lef_files):
    sizes = {}
    for path in lef_files:
        macro = None
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                macro = words[1]
            elif macro and len(words) >= 4 and words[0] == "SIZE":
                sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


def read_def(path):
    text = Path(path).read_text()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    rows = []
    for match in re.finditer(r"^ROW (\S+) \S+ (\d+) (\d+) (\S+) DO (\d+) BY 1 STEP (\d+) 0", text, re.M):
        name, x, y, orient, count, step = match.groups()
        rows.append((int(y), int(x), int(x) + int(count) * int(step), int(step), orient))
    section = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
    components = []
    for match in re.finditer(r"^\s*- (\S+) (\S+) .*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", section, re.M):
        name, master, x, y, orient = match.groups()
        components.append((name.replace("\\", ""), master, int(x), int(y), orient))
    return units, rows, components


def read_wiring(path, row_height):
    """Row spans (dbu) under signal wiring on M1 and M2 or a V1 or V2 via.
    The router reaches a new cell's pins on M1 from M2 and must not move
    these wires, so a spare is kept out from under them."""
    text = Path(path).read_text()
    section = text[text.index("\nNETS"):text.index("END NETS")]
    blocked = {}

    def block(x_min, x_max, y_min, y_max):
        row = (y_min // row_height) * row_height
        while row < y_max:
            blocked.setdefault(row, []).append((x_min, x_max))
            row += row_height

    for path_text in re.split(r"\+ ROUTED|\bNEW\b", section)[1:]:
        path_text = path_text.split(";")[0].split("+")[0]
        words = path_text.split()
        if not words:
            continue
        layer = words[0]
        x = y = None
        points = []
        for match in re.finditer(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)|(VIA\w+)", path_text):
            if match.group(3):
                if match.group(3).startswith(("VIA12", "VIA23")) and x is not None:
                    block(x - 60, x + 60, y - 60, y + 60)
                continue
            x = x if match.group(1) == "*" else int(match.group(1))
            y = y if match.group(2) == "*" else int(match.group(2))
            points.append((x, y))
        if layer in ("M1", "M2"):
            for (x0, y0), (x1, y1) in zip(points, points[1:]):
                block(min(x0, x1) - 30, max(x0, x1) + 30, min(y0, y1) - 30, max(y0, y1) + 30)
    return blocked


# -----------------------------------------------------------------------------
# Free sites
# -----------------------------------------------------------------------------


def free_intervals(rows, components, sizes, units, blocked):
    """Row intervals (dbu) on the site grid that hold only fill and decap
    cells or nothing, and lie clear of M1 and M2 wiring."""
    taken = {row: list(spans) for row, spans in blocked.items()}
    for name, master, x, y, orient in components:
        if FILL.match(master):
            continue
        width, height = sizes[master]
        for row_y in range(y, y + round(height * units), round(0.27 * units)):
            taken.setdefault(row_y, []).append((x, x + round(width * units)))
    free = {}
    for y, start, end, step, orient in rows:
        spans = sorted(taken.get(y, []))
        position = start
        for left, right in spans + [(end, end)]:
            low = start + -(-(position - start) // step) * step
            high = start + ((min(left, end) - start) // step) * step
            if high > low:
                free.setdefault(y, []).append([low, high, step, orient])
            position = max(position, right)
    return free


# -----------------------------------------------------------------------------
# Group centres
# -----------------------------------------------------------------------------


def named_centres(components, sizes, units, core):
    """North end of each band channel, line-buffer channel, gap over the
    gather, north-west corner."""
    band = sorted((x, y, master) for name, master, x, y, orient in components
                  if master == "fakeram_256x64")
    lines = sorted((x, y, master) for name, master, x, y, orient in components
                   if master == "fakeram_256x128")
    centres = []
    edges = [(x, x + sizes[m][0] * units, y, y + sizes[m][1] * units) for x, y, m in band]
    for (left, right) in zip(edges, edges[1:]):
        gap = left[1], right[0]
        if gap[1] - gap[0] > 2 * units:
            name = "gather_gap" if gap[1] - gap[0] > 8.15 * units and abs((gap[0] + gap[1]) / 2 - (core[0] + core[2]) / 2) < 20 * units else "band_channel"
            centres.append((name, (gap[0] + gap[1]) / 2, left[3] - 3 * units))
    centres.append(("north_west", (core[0] + edges[0][0]) / 2, edges[0][3] - 3 * units))
    line_edges = [(x, x + sizes[m][0] * units, y, y + sizes[m][1] * units) for x, y, m in lines]
    for (left, right) in zip(line_edges, line_edges[1:]):
        centres.append(("line_channel", (left[1] + right[0]) / 2, (left[2] + left[3]) / 2))
    return centres


def free_raster(free, core, units):
    """Free row length (um) in bins of 1 um by one row."""
    rows = sorted(free)
    width = int((core[2] - core[0]) / units) + 1
    raster = numpy.zeros((len(rows), width))
    for index, row_y in enumerate(rows):
        for left, right, step, orient in free[row_y]:
            position = left
            while position < right:
                column = int((position - core[0]) / units)
                edge = min(right, core[0] + (column + 1) * units)
                raster[index, column] += (edge - position) / units
                position = edge
    return rows, raster


def choose_centres(components, sizes, units, free, core, seeds):
    logic = []
    for name, master, x, y, orient in components:
        if FILL.match(master) or TAP.match(master) or master.startswith("fakeram"):
            continue
        width, height = sizes[master]
        reach = REACH_CLOSE if CLOSE.match(name) else REACH
        logic.append((x + width * units / 2, y + height * units / 2, reach * units))
    logic = numpy.array(logic)

    # Candidate centres on a 2 um lattice with at least 12 um of free row
    # length within 2 um, room for a whole group
    rows, raster = free_raster(free, core, units)
    row_y = numpy.array(rows)
    candidates = []
    for x in numpy.arange(core[0] + units, core[2], 2 * units):
        for y in numpy.arange(core[1] + units, core[3], 2 * units):
            near_rows = numpy.abs(row_y + 0.135 * units - y) <= 2 * units
            column = int((x - core[0]) / units)
            room = raster[near_rows, max(column - 2, 0):column + 3].sum()
            if room >= 12.0:
                candidates.append((x, y))
    candidates = numpy.array(candidates)

    def covered_by(centre):
        return numpy.abs(logic[:, 0] - centre[0]) + numpy.abs(logic[:, 1] - centre[1]) <= logic[:, 2]

    coverage = (numpy.abs(logic[None, :, 0] - candidates[:, None, 0])
                + numpy.abs(logic[None, :, 1] - candidates[:, None, 1])) <= logic[None, :, 2]

    # Named groups first, each snapped to the nearest candidate
    seeded = []
    for label, sx, sy in seeds:
        best = int(numpy.argmin(numpy.abs(candidates[:, 0] - sx) + numpy.abs(candidates[:, 1] - sy)))
        seeded.append((label, best))

    # Diamonds of one reach tile the plane on a square lattice turned by 45
    # degrees. Lattice points are snapped to candidates within 3 um, the rest
    # is covered greedily, and the lattice offset that needs fewest groups wins.
    pitch = REACH * units
    chosen = None
    for offset_x in numpy.arange(0, pitch, 2 * units):
        for offset_y in numpy.arange(0, pitch, 4 * units):
            picks = list(seeded)
            uncovered = numpy.ones(len(logic), dtype=bool)
            for label, index in picks:
                uncovered &= ~coverage[index]
            for a in range(-1, int((core[2] - core[0]) / pitch) + 2):
                for b in range(-1, int((core[3] - core[1]) / pitch) + 2):
                    if (a + b) % 2:
                        continue
                    x = core[0] + offset_x + a * pitch
                    y = core[1] + offset_y + b * pitch
                    distance = numpy.abs(candidates[:, 0] - x) + numpy.abs(candidates[:, 1] - y)
                    index = int(numpy.argmin(distance))
                    if distance[index] <= 3 * units and (coverage[index] & uncovered).any():
                        picks.append(("grid", index))
                        uncovered &= ~coverage[index]
            while uncovered.any():
                counts = coverage[:, uncovered].sum(axis=1)
                index = int(numpy.argmax(counts))
                if counts[index] == 0:
                    sys.exit(f"spare_plan: {int(uncovered.sum())} logic cells have no site within reach")
                picks.append(("grid", index))
                uncovered &= ~coverage[index]
            # A grid group whose cells all lie within reach of another goes
            for pick in [pick for pick in picks if pick[0] == "grid"]:
                others = [other for other in picks if other is not pick]
                if others and coverage[[index for _, index in others]].any(axis=0).all():
                    picks = others
            if chosen is None or len(picks) < len(chosen):
                chosen = picks
    chosen = [(label, tuple(candidates[index])) for label, index in chosen]
    return chosen, candidates, logic


# -----------------------------------------------------------------------------
# Cell sites
# -----------------------------------------------------------------------------


def place_group(free, centre, cells, sizes, units):
    """Nearest free sites to the centre, clear of M1 and M2 wiring, largest
    cells first."""
    placed = []
    order = sorted(range(len(cells)), key=lambda i: -sizes[cells[i][1]][0])
    for index in order:
        kind, master, tie = cells[index]
        width = round(sizes[master][0] * units)
        best = None
        for row_y, spans in free.items():
            if abs(row_y - centre[1]) > 8 * units:
                continue
            for span in spans:
                left, right, step, orient = span
                if right - left < width:
                    continue
                # Site-aligned position nearest the centre within the span
                first = max(left, left + (int(centre[0] - 10 * units - left) // step) * step)
                last = min(right - width, int(centre[0] + 10 * units))
                for x in range(first, last + 1, step):
                    cost = abs(x + width / 2 - centre[0]) + abs(row_y + 0.135 * units - centre[1])
                    if best is None or cost < best[0]:
                        best = (cost, row_y, span, x, orient)
        if best is None:
            sys.exit(f"spare_plan: no site for {kind} near {centre}")
        cost, row_y, span, x, orient = best
        spans = free[row_y]
        spans.remove(span)
        left, right, step, _ = span
        if x > left:
            spans.append([left, x, step, orient])
        if x + width < right:
            spans.append([x + width, right, step, orient])
        placed.append((index, x, row_y, orient))
    return sorted(placed)


# -----------------------------------------------------------------------------
# Main
# -----------------------------------------------------------------------------


def main():
    parser = argparse.ArgumentParser(description="Spare cell groups and sites")
    parser.add_argument("def_file")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--cells", required=True, help="spare cells, CSV")
    parser.add_argument("--table", required=True, help="group table, reStructuredText")
    parser.add_argument("--release", default="1.2", help="release of the DEF, for the header")
    arguments = parser.parse_args()

    sizes = read_sizes(arguments.lef)
    units, rows, components = read_def(arguments.def_file)
    core = (min(r[1] for r in rows), min(r[0] for r in rows),
            max(r[2] for r in rows), max(r[0] for r in rows) + round(0.27 * units))
    row_height = round(0.27 * units)
    if any((row[1] - core[0]) % row[3] for row in rows):
        sys.exit("spare_plan: rows that are off the common site grid")
    blocked = read_wiring(arguments.def_file, row_height)
    free = free_intervals(rows, components, sizes, units, blocked)
    seeds = named_centres(components, sizes, units, core)
    centres, candidates, logic = choose_centres(components, sizes, units, free, core, seeds)

    placed = [place_group(free, centre, MIX, sizes, units) for label, centre in centres]

    # The reach is checked on the cells' own sites. Where a group's cells
    # spread so far that a logic cell misses a kind, a group is added at the
    # candidate that serves most of those cells.
    limits = numpy.where(logic[:, 2] == REACH_CLOSE * units, LIMIT_CLOSE, LIMIT) * units
    kinds = sorted({re.sub(r"^flop\d$", "flop", kind) for kind, _, _ in MIX})
    for round_number in range(40):
        sites = {kind: [] for kind in kinds}
        for group in placed:
            for index, x, y, orient in group:
                kind, master, tie = MIX[index]
                sites[re.sub(r"^flop\d$", "flop", kind)].append(
                    (x + sizes[master][0] * units / 2, y + row_height / 2))
        missing = numpy.zeros(len(logic), dtype=bool)
        for kind in kinds:
            spots = numpy.array(sites[kind])
            nearest = (numpy.abs(logic[:, 0, None] - spots[None, :, 0])
                       + numpy.abs(logic[:, 1, None] - spots[None, :, 1])).min(axis=1)
            missing |= nearest > limits
        if not missing.any():
            break
        served = ((numpy.abs(candidates[:, 0, None] - logic[None, missing, 0])
                   + numpy.abs(candidates[:, 1, None] - logic[None, missing, 1]))
                  <= limits[None, missing] - 3 * units).sum(axis=1)
        best = int(numpy.argmax(served))
        centre = tuple(candidates[best])
        centres.append(("added", centre))
        placed.append(place_group(free, centre, MIX, sizes, units))
    else:
        sys.exit("spare_plan: logic cells still out of reach after 40 added groups")

    header = (f"# Generated by flow/spare_plan.py from the final DEF of release {arguments.release}; "
              "do not edit\n")
    cell_rows = []
    table_rows = []
    for number, ((label, centre), group_cells) in enumerate(zip(centres, placed)):
        group = f"g{number:02d}"
        for index, x, y, orient in group_cells:
            kind, master, tie = MIX[index]
            cell_rows.append([f"spare_{group}_{kind}", group, re.sub(r"^flop\d$", "flop", kind), master,
                              x, y, orient, f"spare_{group}_{tie}" if tie else ""])
        table_rows.append((group, label, centre[0] / units, centre[1] / units))

    with open(arguments.cells, "w", newline="") as file:
        file.write(header)
        writer = csv.writer(file, lineterminator="\n")
        writer.writerow(["instance", "group", "kind", "master", "x", "y", "orient", "tie_net"])
        writer.writerows(cell_rows)

    kinds = ", ".join(sorted({re.sub(r"^flop\d$", "flop", kind) for kind, _, _ in MIX}))
    with open(arguments.table, "w") as file:
        file.write(".. " + header[2:])
        file.write("\n.. list-table::\n   :header-rows: 1\n\n")
        file.write("   * - Group\n     - Place\n     - x (um)\n     - y (um)\n")
        for group, label, x, y in table_rows:
            file.write(f"   * - {group}\n     - {label.replace('_', ' ')}\n"
                       f"     - {x:.1f}\n     - {y:.1f}\n")
        file.write(f"\nEvery group holds {len(MIX)} cells: {kinds} "
                   f"(two flops).\n")
    print(f"spare_plan: {len(centres)} groups, {len(cell_rows)} cells")


if __name__ == "__main__":
    main()
