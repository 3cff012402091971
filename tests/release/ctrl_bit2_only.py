#!/usr/bin/env python3
# =============================================================================
# ctrl_bit2_only.py : release 1.0 bench log differs only in CTRL.LIMITED
# =============================================================================
"""Passes a failed run of the release 1.0 bench on the release 1.1 design when
every error is a CTRL read that returned bit 2 (LIMITED) set where release 1.0
reads 0, and the bench printed every error that it counted."""

import re
import sys

READ = re.compile(r"^ERROR edge \d+ \([0-9.]+ ns\): APB read of 0x004: "
                  r"0x([0-9a-f]{8}) pslverr 0, expected 0x([0-9a-f]{8}) pslverr 0$")

lines = open(sys.argv[1]).read().splitlines()
errors = [line for line in lines if line.startswith("ERROR")]
counted = [int(line.split()[0]) for line in lines if re.fullmatch(r"\d+ errors", line)]

if not errors or counted != [len(errors)]:
    sys.exit(f"{sys.argv[1]}: {len(errors)} errors printed, counted {counted}")
for line in errors:
    match = READ.match(line)
    if not match:
        sys.exit(f"not a CTRL bit 2 difference: {line}")
    read, expected = (int(value, 16) for value in match.groups())
    if expected & 4 or read != expected | 4:
        sys.exit(f"not a CTRL bit 2 difference: {line}")
print(f"{sys.argv[1]}: {len(errors)} errors, each a CTRL read with LIMITED set")
