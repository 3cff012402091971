#!/usr/bin/env python3
# =============================================================================
# vt_share.py : threshold-voltage shares of a layout's cells
# =============================================================================
import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("def_file")
parser.add_argument("--slvt-limit", type=float, default=32.0, help="largest SLVT share in percent")
arguments = parser.parse_args()

# Components section
counts = {"L": 0, "SL": 0, "R": 0}
physical = re.compile(r"^(TAPCELL|FILLER|DECAP)")
inside = False
with open(arguments.def_file) as layout:
    for line in layout:
        if line.startswith("COMPONENTS"):
            inside = True
            continue
        if line.startswith("END COMPONENTS"):
            break
        if not inside:
            continue
        fields = line.split()
        if len(fields) < 3 or fields[0] != "-":
            continue
        master = fields[2]
        flavour = re.search(r"_ASAP7_75t_(L|SL|R)$", master)
        if flavour is None or physical.match(master):
            continue
        counts[flavour.group(1)] += 1

total = sum(counts.values())
if total == 0:
    print("FAIL  no standard cell found in", arguments.def_file)
    sys.exit(1)

shares = {name: 100.0 * count / total for name, count in counts.items()}
print(f"cells {total}: LVT {shares['L']:.1f} %, SLVT {shares['SL']:.1f} %, RVT {shares['R']:.1f} %")
if shares["SL"] > arguments.slvt_limit:
    print(f"FAIL  SLVT share {shares['SL']:.1f} % over {arguments.slvt_limit:g} %")
    sys.exit(1)
print(f"ok    SLVT share {shares['SL']:.1f} % within {arguments.slvt_limit:g} %")
