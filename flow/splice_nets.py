#!/usr/bin/env python3
# =============================================================================
# splice_nets.py : listed nets' wiring copied into a layout's DEF
# =============================================================================

import argparse
import re
import sys
from pathlib import Path


def net_entries(text):
    """Entries of the NETS section by net name, with their span in text."""
    start = re.search(r"^NETS \d+ ;\n", text, re.M)
    end = text.index("END NETS", start.end())
    entries = {}
    position = start.end()
    for match in re.finditer(r"^\s*- (\S+)(.*?;)\s*$", text[position:end], re.M | re.S):
        entries[match.group(1)] = (position + match.start(), position + match.end(), match.group(0))
    return entries


def main():
    parser = argparse.ArgumentParser(description="Splice routed nets into a DEF")
    parser.add_argument("layout", help="DEF of the layout, listed nets unrouted")
    parser.add_argument("routed", help="DEF of the held-route session")
    parser.add_argument("nets", help="file of net names, one a line")
    parser.add_argument("output")
    arguments = parser.parse_args()

    layout = Path(arguments.layout).read_text()
    routed = Path(arguments.routed).read_text()
    names = Path(arguments.nets).read_text().split()
    base = net_entries(layout)
    wired = net_entries(routed)

    edits = []
    for name in names:
        key = name.replace("[", "\\[").replace("]", "\\]") if name not in base else name
        if key not in base or key not in wired:
            sys.exit(f"splice_nets: {name} missing in {'layout' if key not in base else 'routed'} DEF")
        entry = wired[key][2]
        start, end, old = base[key]
        pins = len(re.findall(r"\(\s*\S+\s+\S+\s*\)", entry.split("+")[0]))
        if "ROUTED" not in entry and pins > 1:
            sys.exit(f"splice_nets: {name} has no wiring in the routed DEF")
        if sorted(old.split("+")[0].split()) != sorted(entry.split("+")[0].split()):
            sys.exit(f"splice_nets: {name} connects other pins in the routed DEF")
        edits.append((start, end, entry))

    for start, end, entry in sorted(edits, reverse=True):
        layout = layout[:start] + entry + layout[end:]
    Path(arguments.output).write_text(layout)
    print(f"splice_nets: {len(edits)} nets spliced into {arguments.output}")


if __name__ == "__main__":
    main()
