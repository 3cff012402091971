#!/usr/bin/env python3
# =============================================================================
# alter_model.py : one arc of a timing model changed, for the check's test
# =============================================================================

import argparse
import re
import sys
from pathlib import Path

from merge_models import Model

TABLES = ("cell_rise", "cell_fall", "rise_constraint", "fall_constraint")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--pin", required=True)
    parser.add_argument("--type", required=True, help="timing type of the arc")
    parser.add_argument("--add", type=float, help="ps added to every delay or constraint value")
    parser.add_argument("--remove", action="store_true", help="take the arc out")
    parser.add_argument("source", type=Path)
    parser.add_argument("target", type=Path)
    options = parser.parse_args()
    if (options.add is None) == (not options.remove):
        sys.exit("give either --add or --remove")

    model = Model(options.source)
    keys = [key for key in model.groups if key[0] == options.pin and key[2] == options.type]
    if len(keys) != 1:
        sys.exit(f"{options.source}: {len(keys)} arcs of type {options.type} at {options.pin}, one expected")
    first, last = model.groups[keys[0]]

    lines = model.lines[:first]
    if not options.remove:
        table = None
        changed = 0
        for line in model.lines[first:last + 1]:
            if match := re.match(r"\s*(\w+)\s*\([^)]*\)\s*\{", line):
                table = match.group(1) if match.group(1) in TABLES else None
            if table and re.match(r"\s*values\s*\(", line):
                line = re.sub(r'"([^"]*)"', lambda text: '"' + ",".join(
                    f"{float(number) + options.add:.5f}" for number in text.group(1).split(",")) + '"', line)
                changed += 1
            lines.append(line)
        if changed == 0:
            sys.exit(f"{options.source}: no delay or constraint table in the arc")
    lines += model.lines[last + 1:]
    options.target.write_text("\n".join(lines) + "\n")
    action = "removed" if options.remove else f"{options.add:+g} ps"
    print(f"{options.target.name}: {options.type} arc at {options.pin} {action}")


if __name__ == "__main__":
    main()
