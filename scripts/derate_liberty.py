#!/usr/bin/env python3
# =============================================================================
# derate_liberty.py : early and late library copies for timing views
# =============================================================================

import argparse
import gzip
import re
import sys
from pathlib import Path

DERATE = re.compile(r"^set_timing_derate\s+(.*?)\s*(?:\[get_lib_cells\s+\{([^}]*)\}\])?\s*$")
NUMBER = re.compile(r"-?\d+(?:\.\d*)?(?:[eE][-+]?\d+)?")
QUOTED = re.compile(r'"[^"]*"')


def read_derates(constraints):
    """Cell-delay derates by side, for all cells (None) and for lib cells."""
    derates = {"early": {}, "late": {}}
    for number, line in enumerate(constraints.read_text().splitlines(), 1):
        if not line.startswith("set_timing_derate"):
            continue
        match = DERATE.match(line)
        if not match:
            sys.exit(f"{constraints}:{number}: derate not understood: {line}")
        words = match.group(1).split()
        sides = [word[1:] for word in words if word in ("-early", "-late")]
        kinds = [word for word in words if word.startswith("-") and word not in ("-early", "-late")]
        values = [word for word in words if not word.startswith("-")]
        if len(sides) != 1 or len(values) != 1 or kinds not in ([], ["-cell_delay"], ["-net_delay"]):
            sys.exit(f"{constraints}:{number}: only early and late cell or net delay "
                     f"derates can go into a library: {line}")
        if kinds == ["-net_delay"]:
            continue
        cells = match.group(2).split() if match.group(2) else [None]
        for cell in cells:
            name = cell.split("/")[-1] if cell else None
            derates[sides[0]][name] = float(values[0])
    for side in derates:
        if None not in derates[side]:
            sys.exit(f"{constraints}: no {side} cell derate for all cells")
    return derates


def write_copy(source, target, library_suffix, factors):
    """Scales the cell_rise and cell_fall tables of each cell by its factor."""
    opener = gzip.open if source.suffix == ".gz" else open
    depth = 0
    table_depth = None
    cell_depth = None
    factor = None
    scaled = 0
    with opener(source, "rt") as reader, open(target, "w") as writer:
        for line in reader:
            code = QUOTED.sub("", line)

            if depth == 0 and re.match(r"\s*library\s*\(", line):
                line = re.sub(r"library\s*\(\s*([^)\s]+)\s*\)", rf"library (\1{library_suffix})", line, count=1)
            cell = re.match(r'\s*cell\s*\(\s*"?([^")\s]+)"?\s*\)', line)
            if cell and cell_depth is None:
                cell_depth = depth
                factor = factors.get(cell.group(1), factors[None])
            if table_depth is None and re.match(r"\s*cell_(rise|fall)\s*\(", line):
                if cell_depth is None:
                    sys.exit(f"{source}: delay table outside a cell")
                table_depth = depth
                scaled += 1

            if table_depth is not None and '"' in line and not re.match(r"\s*index_\d", line):
                line = QUOTED.sub(
                    lambda text: NUMBER.sub(lambda value: "%.6g" % (float(value.group()) * factor), text.group()),
                    line)

            depth += code.count("{") - code.count("}")
            if table_depth is not None and depth <= table_depth:
                table_depth = None
            if cell_depth is not None and depth <= cell_depth:
                cell_depth = None
            writer.write(line)
    if depth != 0:
        sys.exit(f"{source}: braces do not balance")
    return scaled


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--constraints", type=Path, required=True,
                        help="constraints as written back by the timer")
    parser.add_argument("--output", type=Path, required=True)
    parser.add_argument("libraries", type=Path, nargs="+")
    options = parser.parse_args()

    derates = read_derates(options.constraints)
    options.output.mkdir(parents=True, exist_ok=True)

    # One line a copy, "min FILE" or "max FILE", for the timing session
    listing = []
    for library in options.libraries:
        stem = library.name.removesuffix(".gz").removesuffix(".lib")
        for side, bound in (("early", "min"), ("late", "max")):
            target = options.output / f"{stem}_{side}.lib"
            tables = write_copy(library, target, f"_{side}", derates[side])
            if tables == 0:
                sys.exit(f"{library}: no delay table found")
            listing.append(f"{bound} {target}")
            print(f"{target.name}: {tables} delay tables")
    (options.output / "libraries.txt").write_text("\n".join(listing) + "\n")


if __name__ == "__main__":
    main()
