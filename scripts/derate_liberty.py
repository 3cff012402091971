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


PIN_CAPACITANCE = re.compile(
    r"(?P<indent>[ \t]*)capacitance\s*:\s*\S+\s*;\s*"
    r"rise_capacitance\s*:\s*\S+\s*;\s*rise_capacitance_range\s*\(\s*(?P<rise>[^,\s]+)\s*,\s*[^)\s]+\s*\)\s*;\s*"
    r"fall_capacitance\s*:\s*\S+\s*;\s*fall_capacitance_range\s*\(\s*(?P<fall>[^,\s]+)\s*,\s*[^)\s]+\s*\)\s*;")


def lower_capacitances(target):
    """Pin capacitances at the low end of their ranges, as a minimum analysis takes them.

    A model writer builds clock-to-output from the maximum analysis of its
    session, which takes the high end of each pin's capacitance range, so the
    early session reads copies whose pins hold the low end on both sides."""
    def low(match):
        indent, rise, fall = match.group("indent"), match.group("rise"), match.group("fall")
        lines = [f"capacitance : {min(float(rise), float(fall)):.6g};",
                 f"rise_capacitance : {rise};", f"rise_capacitance_range ({rise}, {rise});",
                 f"fall_capacitance : {fall};", f"fall_capacitance_range ({fall}, {fall});"]
        return "\n".join(indent + line for line in lines)

    text, count = PIN_CAPACITANCE.subn(low, target.read_text())
    target.write_text(text)
    return count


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

    # One line a copy, "min FILE", "max FILE" or "both FILE", for each
    # session: the released session reads early copies as minimum and late
    # ones as maximum, the early session reads early copies for both
    copies = {}
    for library in options.libraries:
        stem = library.name.removesuffix(".gz").removesuffix(".lib")
        for side in ("early", "late"):
            target = options.output / f"{stem}_{side}.lib"
            tables = write_copy(library, target, f"_{side}", derates[side])
            if tables == 0:
                sys.exit(f"{library}: no delay table found")
            lowered = lower_capacitances(target) if side == "early" else 0
            copies.setdefault(side, []).append(target)
            print(f"{target.name}: {tables} delay tables" + (f", {lowered} pins at their lowest capacitance"
                                                             if lowered else ""))
    sessions = {"released": (("min", "early"), ("max", "late")), "early": (("both", "early"),)}
    for session, bounds in sessions.items():
        listing = []
        for early, late in zip(copies["early"], copies["late"]):
            chosen = {"early": early, "late": late}
            listing += [f"{bound} {chosen[side]}" for bound, side in bounds]
        (options.output / f"{session}.txt").write_text("\n".join(listing) + "\n")


if __name__ == "__main__":
    main()
