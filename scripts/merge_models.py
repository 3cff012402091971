#!/usr/bin/env python3
# =============================================================================
# merge_models.py : late and early models from two timing sessions
# =============================================================================

# The model writer builds every clock-to-output arc from the late side of its
# session. The released session (early library copies as minimum, late ones
# as maximum) therefore gives the late model whole, and the early model's
# setup and hold arcs. The early session (early copies on both sides) gives
# the early model's clock-to-output and clock-tree arcs. Timing groups are
# copied whole, and each is marked with the session that it came from.

import argparse
import re
import sys
from pathlib import Path

from scale_spef import port_loads

EARLY_SESSION_TYPES = {"rising_edge", "falling_edge", "min_clock_tree_path", "max_clock_tree_path"}


class Model:
    """A written model: its lines, its timing groups and its table templates."""

    def __init__(self, path):
        self.path = path
        self.lines = path.read_text().splitlines()
        self.groups = {}
        self.templates = {}
        self.capacitances = {}
        self.library = None
        self.parse()

    def parse(self):
        stack = []
        start = None
        for number, line in enumerate(self.lines):
            code = re.sub(r'"[^"]*"', '""', line)
            header = re.match(r'\s*(\w+)\s*\(\s*"?([^")]*?)"?\s*\)\s*\{', line)
            if header:
                kind, name = header.groups()
                stack.append((kind, name, number))
                if kind == "library":
                    self.library = name
                elif kind == "timing":
                    start = number
            capacitance = re.match(r"\s*capacitance\s*:\s*([-\d.eE+]+)\s*;", line)
            if capacitance and stack and stack[-1][0] == "pin":
                self.capacitances[stack[-1][1]] = (number, float(capacitance.group(1)))
            opened, closed = code.count("{"), code.count("}")
            if header:
                opened -= 1
            if opened:
                sys.exit(f"{self.path}:{number + 1}: more than one group opens on a line")
            for _ in range(closed):
                if not stack:
                    sys.exit(f"{self.path}:{number + 1}: braces do not balance")
                kind, name, first = stack.pop()
                if kind == "timing":
                    self.add_group(stack, start, number)
                elif kind == "lu_table_template":
                    self.templates[name] = "\n".join(self.lines[first:number + 1])
        if stack or self.library is None:
            sys.exit(f"{self.path}: the library is not closed, or has no name")

    def add_group(self, stack, first, last):
        pins = [name for kind, name, _ in stack if kind == "pin"]
        if not pins:
            sys.exit(f"{self.path}:{first + 1}: timing group outside a pin")
        body = "\n".join(self.lines[first:last + 1])
        attributes = dict(re.findall(r'^\s*(related_pin|timing_type|timing_sense)\s*:\s*"?([^";]*)"?\s*;',
                                     body, re.M))
        if "timing_type" not in attributes:
            sys.exit(f"{self.path}:{first + 1}: timing group without a timing type")
        key = (pins[-1], attributes.get("related_pin", ""), attributes["timing_type"],
               attributes.get("timing_sense", ""))
        if key in self.groups:
            sys.exit(f"{self.path}:{first + 1}: a second timing group for {key}")
        self.groups[key] = (first, last)

    def direction(self, pin):
        number = self.capacitances[pin][0]
        for line in reversed(self.lines[max(number - 4, 0):number]):
            if match := re.match(r"\s*direction\s*:\s*(\w+)\s*;", line):
                return match.group(1)
        return None

    def group_lines(self, key):
        first, last = self.groups[key]
        return self.lines[first:last + 1]

    def templates_of(self, key):
        return set(re.findall(r"\(\s*(template_\d+)\s*\)", "\n".join(self.group_lines(key))))


def marked(lines, session):
    """A timing group with the name of its session after its opening line."""
    indent = re.match(r"\s*", lines[0]).group() + "  "
    return [lines[0], f"{indent}/* session {session} */"] + lines[1:]


def write_model(base, library, replacements, sessions, loads, capacitances_from, target):
    """The base model with some timing groups replaced, every group marked, and
    the outputs' capacitance, from the session of their clock-to-output arcs,
    without the load that the sessions put at them."""
    starts = {first: key for key, (first, _) in base.groups.items()}
    capacitances = {}
    for port, load in loads.items():
        number = base.capacitances[port][0]
        value = capacitances_from.capacitances[port][1]
        if value - load < -1e-4:
            sys.exit(f"{base.path}: {port} has {value} fF, less than its load of {load} fF")
        capacitances[number] = (value, max(value - load, 0.0))
    output = []
    number = 0
    while number < len(base.lines):
        line = base.lines[number]
        if number in capacitances:
            line = re.sub(r"(capacitance\s*:\s*)[-\d.eE+]+", rf"\g<1>{capacitances[number][1]:.4f}", line, count=1)
        if number in starts:
            key = starts[number]
            source = replacements.get(key, base)
            output += marked(source.group_lines(key), sessions[source.path])
            number = base.groups[key][1] + 1
            continue
        if re.match(r"\s*library\s*\(", line):
            line = re.sub(r"library\s*\(\s*[^)]*\)", f"library ({library})", line, count=1)
        output.append(line)
        number += 1
    target.write_text("\n".join(output) + "\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--released", type=Path, required=True, help="model of the released session")
    parser.add_argument("--early-session", type=Path, required=True, help="model of the early session")
    parser.add_argument("--late", type=Path, required=True, help="late model to write")
    parser.add_argument("--early", type=Path, required=True, help="early model to write")
    parser.add_argument("--constraints", type=Path, required=True,
                        help="timer's constraints, whose output loads the sessions' parasitics hold")
    options = parser.parse_args()

    released, early_session = Model(options.released), Model(options.early_session)
    if set(released.groups) != set(early_session.groups):
        different = sorted(set(released.groups) ^ set(early_session.groups))
        sys.exit(f"the sessions wrote other timing groups: {different[:4]}")

    taken = {key: early_session for key in released.groups if key[2] in EARLY_SESSION_TYPES}
    for key in taken:
        for template in early_session.templates_of(key):
            if early_session.templates.get(template) != released.templates.get(template):
                sys.exit(f"template {template} differs between the sessions")

    loads = {port: load for port, load in port_loads(options.constraints).items()
             if port in released.capacitances and released.direction(port) == "output"}
    if not loads:
        sys.exit(f"{options.constraints}: no output load found")
    sessions = {released.path: released.library, early_session.path: early_session.library}
    write_model(released, options.late.stem, {}, sessions, loads, released, options.late)
    write_model(released, options.early.stem, taken, sessions, loads, early_session, options.early)
    print(f"{options.late.name}: {len(released.groups)} timing groups from {released.library}")
    print(f"{options.early.name}: {len(released.groups) - len(taken)} timing groups from {released.library}, "
          f"{len(taken)} from {early_session.library}")
    print(f"both: the loads of {len(loads)} outputs taken off their capacitance")


if __name__ == "__main__":
    main()
