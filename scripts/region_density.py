#!/usr/bin/env python3
# =============================================================================
# region_density.py : cell density by floorplan region of release 2.0
# =============================================================================

import argparse
import os
import re
import sys
from collections import defaultdict
from pathlib import Path

FLOW_HOME  = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
LEF_FOLDER = FLOW_HOME / "platforms/asap7/lef"
LEF_FILES  = [LEF_FOLDER / f"asap7sc7p5t_28_{vt}_1x_220121a.lef" for vt in ("L", "R", "SL")] + \
             [LEF_FOLDER / "fakeram_256x64.lef", LEF_FOLDER / "fakeram_256x128.lef"]

PHYSICAL = re.compile(r"^(FILLER|DECAP|TAPCELL)")
HALO     = 1.08


def read_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if len(words) == 2 and words[0] == "MACRO":
                macro = words[1]
            elif macro and len(words) >= 4 and words[0] == "SIZE" and macro not in sizes:
                sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


def read_def(path):
    text = Path(path).read_text()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    core = None
    rows = []
    for match in re.finditer(r"^ROW \S+ \S+ (\d+) (\d+) (\S+) DO (\d+) BY 1 STEP (\d+) 0", text, re.M):
        x, y, orient, count, step = match.groups()
        rows.append((int(x) / units, int(y) / units, (int(x) + int(count) * int(step)) / units))
    section = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
    components = []
    for match in re.finditer(r"^\s*- (\S+) (\S+) .*?\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)",
                             section, re.M):
        name, master, x, y, orient = match.groups()
        components.append((name.replace("\\", ""), master, int(x) / units, int(y) / units, orient))
    return rows, components


def regions(components, sizes, rows):
    """Rectangles (x0, y0, x1, y1) of the planned regions, from the macros."""
    boxes = {}
    for name, master, x, y, orient in components:
        if master.startswith("fakeram"):
            width, height = sizes[master]
            boxes[name] = (x, y, x + width, y + height)
    line = [box for name, box in boxes.items() if "u_line_buffer" in name]
    prev = [box for name, box in boxes.items() if "u_prev" in name]
    following = [box for name, box in boxes.items() if "u_next" in name]
    if len(line) != 2 or len(prev) != 4 or len(following) != 4:
        sys.exit("region_density: the ten macros were not found")
    core_x0 = min(row[0] for row in rows)
    core_y0 = min(row[1] for row in rows) - HALO
    core_x1 = max(row[2] for row in rows)
    core_y1 = max(row[1] for row in rows) + 0.27
    line_x1 = max(box[2] for box in line)
    line_y1 = max(box[3] for box in line)
    line_gap = (min(box[2] for box in line), max(box[0] for box in line))
    bank_y0 = min(box[1] for box in prev + following)

    def span(group):
        x0 = min(box[0] for box in group)
        x1 = max(box[2] for box in group)
        inner0 = min(box[2] for box in group if box[0] == x0)
        inner1 = max(box[0] for box in group if box[2] == x1)
        return x0, x1, inner0, inner1

    prev_x0, prev_x1, prev_c0, prev_c1 = span(prev)
    next_x0, next_x1, next_c0, next_c1 = span(following)
    south_y1 = bank_y0 - HALO
    return [
        ("south strip",          (line_x1, core_y0, core_x1, south_y1)),
        ("north-west corner",    (core_x0, line_y1, prev_x0, core_y1)),
        ("strip beside buffers", (line_x1, south_y1, prev_x0, line_y1)),
        ("line-buffer channel",  (line_gap[0], core_y0, line_gap[1], line_y1)),
        ("previous channel",     (prev_c0, south_y1, prev_c1, core_y1)),
        ("gather gap",           (prev_x1, south_y1, next_x0, core_y1)),
        ("next channel",         (next_c0, south_y1, next_c1, core_y1)),
    ]


def inside(box, x, y):
    return box[0] <= x < box[2] and box[1] <= y < box[3]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("--lef", nargs="+", default=LEF_FILES)
    arguments = parser.parse_args()

    sizes = read_sizes(arguments.lef)
    rows, components = read_def(arguments.def_file)
    planned = regions(components, sizes, rows)

    row_area = defaultdict(float)
    for x0, y, x1 in rows:
        for name, box in planned:
            left, right = max(x0, box[0]), min(x1, box[2])
            if right > left and box[1] <= y < box[3]:
                row_area[name] += (right - left) * 0.27

    cell_area = defaultdict(float)
    unit_area = defaultdict(lambda: defaultdict(float))
    unplanned = 0.0
    for name, master, x, y, orient in components:
        if master.startswith("fakeram") or PHYSICAL.match(master):
            continue
        width, height = sizes[master]
        centre_x, centre_y = x + width / 2, y + height / 2
        unit = name.split(".")[0].split("/")[0] if name.startswith("u_") else \
            ("spares" if name.startswith("spare_") else "top and tree")
        for region, box in planned:
            if inside(box, centre_x, centre_y):
                cell_area[region] += width * height
                unit_area[region][unit] += width * height
                break
        else:
            unplanned += width * height

    print(f"{'Region':22s} {'rows um2':>9s} {'cells um2':>10s} {'density':>8s}  main units")
    for region, box in planned:
        units = sorted(unit_area[region].items(), key=lambda item: -item[1])[:3]
        listed = ", ".join(f"{unit} {area:.0f}" for unit, area in units)
        density = cell_area[region] / row_area[region] if row_area[region] else 0.0
        print(f"{region:22s} {row_area[region]:9.0f} {cell_area[region]:10.0f} {100 * density:7.1f}%  {listed}")
    print(f"{'outside the regions':22s} {'':9s} {unplanned:10.0f}")


if __name__ == "__main__":
    main()
