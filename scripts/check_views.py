#!/usr/bin/env python3
# =============================================================================
# check_views.py : hand-off views against their layout and sign-off
# =============================================================================

import argparse
import hashlib
import json
import re
import shlex
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor
from itertools import zip_longest
from pathlib import Path

from merge_models import Model

# -----------------------------------------------------------------------------
# Tolerances
# -----------------------------------------------------------------------------

# Pin shapes in database units (1 = 0.001 um), for the decimals of the LEF
PIN_TOLERANCE = 1

# A model arc is on the safe side when it is at or above the flat figure
# (setup, hold, latest clock-to-output, latest insertion) or at or below it
# (earliest clock-to-output, earliest insertion), to within SAFE_PS. Its
# pessimism is bounded by a floor in ps or a share of the flat figure, the
# larger: 5 ps or 3% at inputs and the clock, 8 ps or 5% at outputs.
SAFE_PS = 0.5
ARC_RULES = {
    # kind: (model, direction, floor, share)
    "setup": ("late", 1, 5.0, 0.03),
    "hold": ("early", 1, 5.0, 0.03),
    "clock_to_output": ("late", 1, 8.0, 0.05),
    "earliest_output": ("early", -1, 8.0, 0.05),
    "latest_insertion": ("late", 1, 5.0, 0.03),
    "earliest_insertion": ("early", -1, 5.0, 0.03),
}

# Liberty timing type of each kind of arc
TIMING_TYPES = {"setup": "setup_rising", "hold": "hold_rising", "clock_to_output": "rising_edge",
                "earliest_output": "rising_edge", "latest_insertion": "max_clock_tree_path",
                "earliest_insertion": "min_clock_tree_path"}

# Port slacks of the resolved constraints against the original ones (ps)
SLACK_TOLERANCE_PS = 1.0

CORNERS = ("ss", "ff")
MODES = ("func", "shift")

# Cell of every view, whatever the stem of the files
CELL = "avesta_edr"


class Unparsed(Exception):
    pass


class Report:
    def __init__(self):
        self.failures = 0

    def item(self, passed, group, text):
        print(f"{'ok  ' if passed else 'FAIL'}  {group} {text}", flush=True)
        if not passed:
            self.failures += 1
        return passed

    def note(self, group, text):
        print(f"note  {group} {text}", flush=True)


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def port_key(name):
    match = re.match(r"(.*)\[(\d+)\]$", name)
    return (match.group(1), int(match.group(2))) if match else (name, -1)


def port_groups(names):
    """Ports by bus, as {label: [names]}, in name and bit order."""
    groups = {}
    for name in sorted(names, key=port_key):
        groups.setdefault(port_key(name)[0], []).append(name)
    labelled = {}
    for base, members in groups.items():
        bits = [port_key(name)[1] for name in members]
        label = f"{base}[{min(bits)}:{max(bits)}]" if bits[0] >= 0 and len(bits) > 1 else members[0]
        labelled[label] = members
    return labelled


# -----------------------------------------------------------------------------
# Layout and abstract
# -----------------------------------------------------------------------------

def read_def_pins(path):
    """Die, database units and pins ({name: (direction, [(layer, box)])})."""
    units = die = None
    pins = {}
    inside = False
    name = None
    shapes = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            text = " ".join(line.split())
            if not inside:
                if match := re.fullmatch(r"UNITS DISTANCE MICRONS (\d+) ;", text):
                    units = int(match.group(1))
                elif text.startswith("DIEAREA"):
                    match = re.fullmatch(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text)
                    if not match:
                        raise Unparsed(f"{path}:{number}: {text}")
                    die = tuple(int(value) for value in match.groups())
                elif re.fullmatch(r"PINS \d+ ;", text):
                    inside = True
                continue

            if text == "END PINS":
                break
            if match := re.fullmatch(r"- (\S+) \+ NET \S+(?: \+ SPECIAL)? \+ DIRECTION (\w+) \+ USE \w+", text):
                name = match.group(1)
                pins[name] = (match.group(2), [])
                shapes = []
            elif text == "+ PORT" and name:
                shapes = []
            elif match := re.fullmatch(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text):
                shapes.append((match.group(1), tuple(int(value) for value in match.groups()[1:])))
            elif match := re.fullmatch(r"\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\w+) ;?", text):
                if match.group(3) != "N":
                    raise Unparsed(f"{path}:{number}: orientation {match.group(3)} is not handled: {text}")
                x, y = int(match.group(1)), int(match.group(2))
                for layer, (x1, y1, x2, y2) in shapes:
                    pins[name][1].append((layer, (x + min(x1, x2), y + min(y1, y2), x + max(x1, x2), y + max(y1, y2))))
                shapes = []
                if text.endswith(";"):
                    name = None
            else:
                raise Unparsed(f"{path}:{number}: {text}")
    if units is None or die is None or not pins:
        raise Unparsed(f"{path}: no units, die area or pins found")
    return units, die, pins


def read_lef_macro(path):
    """Database units, size in um, pins ({name: (direction, [(layer, box)])}) and macro names."""
    units = size = None
    pins = {}
    macros = []
    state = ["top"]
    name = layer = None
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            text = " ".join(line.split())
            if not text or text.startswith("#"):
                continue
            where = state[-1]
            words = text.rstrip(";").split()
            if where == "top":
                if words[0] in ("VERSION", "BUSBITCHARS", "DIVIDERCHAR") and text.endswith(";"):
                    continue
                if text == "UNITS":
                    state.append("units")
                elif words[0] == "MACRO" and len(words) == 2:
                    macros.append(words[1])
                    state.append("macro")
                elif text == "END LIBRARY":
                    state.append("end")
                else:
                    raise Unparsed(f"{path}:{number}: {text}")
            elif where == "units":
                if match := re.fullmatch(r"DATABASE MICRONS (\d+) ;", text):
                    units = int(match.group(1))
                elif text == "END UNITS":
                    state.pop()
                else:
                    raise Unparsed(f"{path}:{number}: {text}")
            elif where == "macro":
                if words[0] in ("FOREIGN", "CLASS", "SYMMETRY") and text.endswith(";"):
                    continue
                if match := re.fullmatch(r"SIZE (\S+) BY (\S+) ;", text):
                    size = (float(match.group(1)), float(match.group(2)))
                elif words[0] == "PIN" and len(words) == 2:
                    name = words[1]
                    pins[name] = [None, []]
                    state.append("pin")
                elif text == "OBS":
                    state.append("obs")
                elif words[0] == "END" and len(words) == 2:
                    state.pop()
                else:
                    raise Unparsed(f"{path}:{number}: {text}")
            elif where == "pin":
                if match := re.fullmatch(r"DIRECTION (\w+) ;", text):
                    pins[name][0] = match.group(1)
                elif words[0] in ("USE", "SHAPE") and text.endswith(";"):
                    continue
                elif text == "PORT":
                    state.append("port")
                elif text == f"END {name}":
                    state.pop()
                else:
                    raise Unparsed(f"{path}:{number}: {text}")
            elif where in ("port", "obs"):
                if match := re.fullmatch(r"LAYER (\S+) ;", text):
                    layer = match.group(1)
                elif match := re.fullmatch(r"RECT (\S+) (\S+) (\S+) (\S+) ;", text):
                    if where == "port":
                        pins[name][1].append((layer, tuple(float(value) for value in match.groups())))
                elif text == "END":
                    state.pop()
                else:
                    raise Unparsed(f"{path}:{number}: {text}")
            else:
                raise Unparsed(f"{path}:{number}: text after END LIBRARY: {text}")
    if state != ["top", "end"] or units is None or size is None:
        raise Unparsed(f"{path}: the macro or library is not closed, or has no units or size")
    scaled = {}
    for pin, (direction, shapes) in pins.items():
        boxes = [(layer, tuple(round(value * units) for value in (min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2))))
                 for layer, (x1, y1, x2, y2) in shapes]
        scaled[pin] = (direction, boxes)
    return units, size, scaled, macros


def side_of(box, width, height):
    x1, y1, x2, y2 = box
    edges = {"west": x1, "east": width - x2, "south": y1, "north": height - y2}
    side = min(edges, key=edges.get)
    return side if edges[side] <= PIN_TOLERANCE else "inside"


def edge_name(side):
    return "no edge" if side == "inside" else f"the {side} edge"


def check_lef(report, views, stem, def_path):
    units, die, def_pins = read_def_pins(def_path)
    lef_units, size, lef_pins, macros = read_lef_macro(views / f"{stem}.lef")
    report.item(macros == [CELL], "LEF", f"{stem}.lef holds macro {' '.join(macros) or 'none'}"
                + ("" if macros == [CELL] else f", not the cell {CELL}"))
    report.item(lef_units == units, "LEF", f"database units {lef_units} a micron, as in the DEF ({units})")

    width, height = die[2] - die[0], die[3] - die[1]
    size_dbu = tuple(round(value * lef_units) for value in size)
    report.item(size_dbu == (width, height), "LEF",
                f"macro size {size[0]:.3f} x {size[1]:.3f} um, DEF die {width / units:.3f} x {height / units:.3f} um")

    missing = sorted(set(def_pins) - set(lef_pins), key=port_key)
    extra = sorted(set(lef_pins) - set(def_pins), key=port_key)
    report.item(not missing and not extra, "LEF",
                f"{len(lef_pins)} pins for the DEF's {len(def_pins)}"
                + (f", missing {' '.join(missing)}" if missing else "")
                + (f", not in the DEF {' '.join(extra)}" if extra else ""))

    for label, names in port_groups(set(def_pins) & set(lef_pins)).items():
        sides, layers, worst, problems = set(), set(), 0, []
        for name in names:
            direction, def_shapes = def_pins[name]
            lef_direction, lef_shapes = lef_pins[name]
            moved = [(layer, (x1 - die[0], y1 - die[1], x2 - die[0], y2 - die[1]))
                     for layer, (x1, y1, x2, y2) in def_shapes]
            expected, found = sorted(moved), sorted(lef_shapes)
            if lef_direction != direction:
                problems.append(f"{name} is {lef_direction}, the DEF gives {direction}")
            if len(expected) != len(found):
                problems.append(f"{name} has {len(found)} shapes, the DEF gives {len(expected)}")
                continue
            for (def_layer, def_box), (lef_layer, lef_box) in zip(expected, found):
                layers.add(lef_layer)
                offset = max(abs(a - b) for a, b in zip(def_box, lef_box))
                worst = max(worst, offset)
                if def_layer != lef_layer:
                    problems.append(f"{name} on {lef_layer}, the DEF gives {def_layer}")
                elif offset > PIN_TOLERANCE:
                    problems.append(f"{name} on {lef_layer} at ({', '.join(f'{v / units:.3f}' for v in lef_box)}) um, "
                                    f"the DEF gives ({', '.join(f'{v / units:.3f}' for v in def_box)})")
                if direction != "INOUT":
                    def_side, lef_side = side_of(def_box, width, height), side_of(lef_box, width, height)
                    sides.add(lef_side)
                    if def_side != lef_side:
                        problems.append(f"{name} on {edge_name(lef_side)}, the DEF gives {edge_name(def_side)}")
        for problem in problems:
            report.item(False, "LEF", problem)
        if not problems:
            where = f"{'/'.join(sorted(sides))} edge, " if sides else ""
            count = f"{len(names)} pins" if len(names) > 1 else "1 pin"
            report.item(True, "LEF", f"{label}: {count}, {where}{' '.join(sorted(layers))}, "
                                     f"within {worst / units:.3f} um of the DEF")


# -----------------------------------------------------------------------------
# Netlist, GDS and parasitics against sign-off
# -----------------------------------------------------------------------------

def check_signoff_files(report, views, stem, def_path, gds_path, signoff, def_given):
    record = json.loads((signoff / "report.json").read_text())
    inputs = record["inputs"]
    layout_sum = sha256(def_path)

    # A run with a frozen start records that DEF too, so the layout is looked
    # up first by the path that it was given by, from the project's root
    recorded = inputs.get(def_given)
    if recorded is None:
        recorded = next((value for key, value in inputs.items() if key.endswith("layout/final.def")), None)
    report.item(recorded == layout_sum, "signoff",
                f"run {signoff} was made on this layout (final.def sha256 {layout_sum[:16]}, "
                f"recorded {str(recorded)[:16]}), verdict {record.get('verdict')}")

    # Sign-off writes its own netlist from the DEF, and its equivalence
    # checks read that file
    command = (signoff / "netlist" / "final.log.cmd").read_text()
    match = re.search(r'read_verilog\s+"?([^";\s]+)"?', command)
    read = match.group(1) if match else None
    report.item(bool(read) and read.endswith("/layout/final.v"), "netlist",
                f"sign-off's equivalence netlist is {read}")
    proofs = {name: record["checks"].get(name, {}).get("status") for name in ("equiv", "rtl")}
    report.item(all(status == "pass" for status in proofs.values()), "netlist",
                "sign-off proved it against the synthesized netlist and the RTL "
                f"({', '.join(f'{name} {status}' for name, status in proofs.items())})")
    handed, proved = sha256(views / f"{stem}.v"), sha256(signoff / "layout" / "final.v")
    report.item(handed == proved, "netlist",
                f"{stem}.v sha256 {handed[:16]}, sign-off's layout/final.v {proved[:16]}")

    gds = sha256(views / f"{stem}.gds")
    recorded = next((value for key, value in inputs.items() if key.endswith("layout/final.gds")), None)
    report.item(gds == sha256(gds_path) == recorded, "GDS",
                f"{stem}.gds sha256 {gds[:16]}, the layout's and sign-off's {str(recorded)[:16]}")

    for corner in CORNERS:
        handed, extracted = views / f"{stem}_{corner}.spef", signoff / "parasitics" / f"{corner.upper()}.spef"
        differences = 0
        with open(handed) as first, open(extracted) as second:
            for line_a, line_b in zip_longest(first, second, fillvalue=""):
                if line_a != line_b and not (line_a.startswith("*DATE") and line_b.startswith("*DATE")):
                    differences += 1
        report.item(differences == 0, "SPEF",
                    f"{stem}_{corner}.spef against sign-off's {corner.upper()}.spef: "
                    f"{differences} lines differ beyond the date")


# -----------------------------------------------------------------------------
# Timer sessions
# -----------------------------------------------------------------------------

class Sessions:
    def __init__(self, options):
        self.runs = {"sta": shlex.split(options.sta_run), "openroad": shlex.split(options.layout_run)}
        self.script = Path(__file__).with_name("check_views.tcl").resolve()
        self.work = options.work
        self.logs = options.logs

    def __call__(self, name, tool="sta", **settings):
        output = self.work / f"{name}.tsv"
        output.unlink(missing_ok=True)
        command = self.runs[tool] + [f"RUN_SCRIPT={self.script}", f"RUN_LOG_NAME_STEM=check_views_{name}",
                                     f"CHECK_OUTPUT={output}"]
        command += [f"CHECK_{key.upper()}={value}" for key, value in settings.items()]
        result = subprocess.run(command, capture_output=True, text=True)
        if result.returncode != 0:
            raise RuntimeError(f"session {name} failed, see {self.logs}/check_views_{name}.log")
        return read_results(output), result.stdout


def read_results(path):
    """Lines of a session's results by their first field; the last must be 'end'."""
    found = {}
    lines = path.read_text().splitlines()
    if not lines or lines[-1] != "end":
        raise Unparsed(f"{path}: the session's results end early")
    for number, line in enumerate(lines[:-1], 1):
        fields = line.split("\t")
        sizes = {"arc": 6, "clock": 4, "load": 3, "slack": 4, "helper": 2, "budget": 5, "launch": 3,
                 "derate": 4, "insertion": 6}
        if fields[0] not in sizes or len(fields) != sizes[fields[0]]:
            raise Unparsed(f"{path}:{number}: {line}")
        found.setdefault(fields[0], []).append(fields[1:])
    return found


def write_wrapper(netlist, path):
    """A module with the block's ports around one instance of it."""
    text = Path(netlist).read_text()
    header = re.search(rf"module {CELL} \(([^)]*)\);(.*?)\n\s*(?:wire|[A-Za-z]\w*\s+\\?\S+\s*\()", text, re.S)
    if not header:
        raise Unparsed(f"{netlist}: no module header found")
    ports = [port.strip() for port in header.group(1).split(",")]
    declarations = []
    for line in header.group(2).strip().splitlines():
        if not re.fullmatch(r"\s*(input|output|inout)\s+(\[\d+:\d+\]\s+)?\w+;\s*", line):
            raise Unparsed(f"{netlist}: declaration not understood: {line}")
        declarations.append(line.strip())
    if len(declarations) != len(ports):
        raise Unparsed(f"{netlist}: {len(ports)} ports and {len(declarations)} declarations")
    connections = ", ".join(f".{port}({port})" for port in ports)
    path.write_text(f"module {CELL}_wrapper ({', '.join(ports)});\n" + "\n".join(declarations)
                    + f"\n{CELL} u_block ({connections});\nendmodule\n")


def value(text):
    return None if text == "-" else float(text)


# -----------------------------------------------------------------------------
# Timing models against the layout
# -----------------------------------------------------------------------------

def model_file(views, stem, mode, corner, bound):
    return views / f"{stem}_{mode}_{corner}_{bound}.lib"


def group_values(lines):
    """The first value of each cell_rise and cell_fall table of a timing group."""
    found = {}
    table = None
    for line in lines:
        if match := re.match(r"\s*cell_(rise|fall)\s*\(", line):
            table = match.group(1)
        elif table and (match := re.match(r'\s*values\s*\(\s*"([^",]+)', line)):
            found[table] = float(match.group(1))
            table = None
    if set(found) != {"rise", "fall"}:
        raise Unparsed(f"timing group without a rise and a fall value: {lines[0].strip()}")
    return found


def check_libraries(report, group, late_path, early_path):
    """Names, arcs and sessions of one pair of models; returns (late, early, sessions)."""
    models = {"late": Model(late_path), "early": Model(early_path)}
    for bound, model in models.items():
        report.item(model.library == model.path.stem, group,
                    f"{model.path.name} holds library {model.library}, "
                    + ("its file's stem" if model.library == model.path.stem else f"not {model.path.stem}"))
        cells = re.findall(r'^\s*cell\s*\(\s*"?([^")\s]+)"?\s*\)', "\n".join(model.lines), re.M)
        report.item(cells == [CELL], group, f"{model.path.name} holds cell {' '.join(cells) or 'none'}"
                    + ("" if cells == [CELL] else f", not the cell {CELL}"))
    same = set(models["late"].groups) == set(models["early"].groups)
    different = sorted(set(models["late"].groups) ^ set(models["early"].groups))
    report.item(same, group, f"late and early models have the same {len(models['late'].groups)} timing groups"
                + (f", but differ in {len(different)}: "
                   + "; ".join(f"{pin} {timing_type} {related}" for pin, related, timing_type, _ in different[:4])
                   if different else ""))

    # Session of every timing group, from the mark that the merge wrote
    sessions = {}
    for bound, model in models.items():
        counts = {}
        for key, (first, last) in model.groups.items():
            match = re.match(r"\s*/\* session (\S+) \*/", model.lines[first + 1]) if first + 1 <= last else None
            session = match.group(1) if match else None
            sessions[bound, key] = session
            counts[session] = counts.get(session, 0) + 1
        unmarked = counts.pop(None, 0)
        report.item(unmarked == 0, group, f"{model.path.name}: "
                    + ", ".join(f"{count} timing groups from session {name}" for name, count in sorted(counts.items()))
                    + (f", {unmarked} without a session" if unmarked else ""))
    return models, sessions


def arc_session(sessions, bound, port, clock_port, kind):
    for (side, (pin, related, timing_type, _)), session in sessions.items():
        if side == bound and pin == port and related == clock_port and timing_type == TIMING_TYPES[kind]:
            return session
    return None


def offsets(kind, layout_value, model_value):
    _, direction, floor, share = ARC_RULES[kind]
    offset = direction * (model_value - layout_value)
    limit = max(floor, share * abs(layout_value))
    return offset, limit


def compare_models(report, mode, corner, layout, model, models, sessions):
    group = f"{corner.upper()} {mode}"
    clock_ports = {name: port for name, port, _ in layout.get("clock", [])}
    layout_arcs = {(port, kind, clock): (value(rise), value(fall)) for port, kind, clock, rise, fall in layout["arc"]}
    model_arcs = {(port, kind, clock): (value(rise), value(fall)) for port, kind, clock, rise, fall in model["arc"]}

    # Clock-tree arcs of the models against the flat insertion
    for clock, early_rise, early_fall, late_rise, late_fall in layout.get("insertion", []):
        port = clock_ports[clock]
        for kind, flat in (("earliest_insertion", (early_rise, early_fall)),
                           ("latest_insertion", (late_rise, late_fall))):
            bound = ARC_RULES[kind][0]
            key = (port, "", TIMING_TYPES[kind], "positive_unate")
            if key not in models[bound].groups:
                report.item(False, group, f"{bound} model has no {TIMING_TYPES[kind]} arc at {port}")
                continue
            values = group_values(models[bound].group_lines(key))
            layout_arcs[port, kind, clock] = tuple(float(text) for text in flat)
            model_arcs[port, kind, clock] = (values["rise"], values["fall"])

    for key in sorted(set(layout_arcs) ^ set(model_arcs)):
        side = "flat layout" if key in layout_arcs else "model"
        report.item(False, group, f"{key[1]} {key[0]} {key[2]}: only the {side} has this arc")

    for kind, (bound, *_) in ARC_RULES.items():
        keys = [key for key in layout_arcs if key[1] == kind and key in model_arcs]
        by_clock = {}
        for port, _, clock in keys:
            by_clock.setdefault(clock, []).append(port)
        low = high = None
        for clock, ports in sorted(by_clock.items()):
            for label, names in port_groups(ports).items():
                failed, count, least, most, names_seen = False, 0, None, None, set()
                for name in names:
                    session = arc_session(sessions, bound, name, clock_ports.get(clock, clock), kind)
                    names_seen.add(session)
                    for edge, layout_value, model_value in zip(("rise", "fall"), layout_arcs[name, kind, clock],
                                                                model_arcs[name, kind, clock]):
                        if layout_value is None and model_value is None:
                            continue
                        if layout_value is None or model_value is None:
                            failed = True
                            report.item(False, group, f"{bound} {kind} {name} {clock} {edge}: only the "
                                        f"{'model' if layout_value is None else 'flat layout'} has this arc")
                            continue
                        count += 1
                        offset, limit = offsets(kind, layout_value, model_value)
                        where = (offset, f"{name} {edge}, {model_value:.2f} against {layout_value:.2f}")
                        if offset < -SAFE_PS or offset > limit:
                            failed = True
                            side = "optimistic" if offset < -SAFE_PS else "pessimistic"
                            report.item(False, group, f"{bound} {kind} {name} {clock} {edge}: model "
                                        f"{model_value:.2f} ps, flat {layout_value:.2f} ps, {side} by "
                                        f"{abs(offset):.2f} (limits -{SAFE_PS} and +{limit:.2f})")
                        least = where if least is None or offset < least[0] else least
                        most = where if most is None or offset > most[0] else most
                        low = where if low is None or offset < low[0] else low
                        high = where if high is None or offset > high[0] else high
                if failed or count == 0:
                    continue
                session_text = ", ".join(sorted(str(name) for name in names_seen))
                report.item(True, group, f"{bound} {kind} {label} {clock}: {count} arcs, offsets "
                            f"{least[0]:+.2f} ({least[1]}) to {most[0]:+.2f} ({most[1]}), session {session_text}")
        if low is not None:
            report.note(group, f"{bound} {kind}: {len(keys)} port and clock pairs, offsets "
                        f"{low[0]:+.2f} ps ({low[1]}) to {high[0]:+.2f} ps ({high[1]})")


def compare_slews(report, mode, corner, single, double):
    """Change of the flat arcs at twice the planned input transition."""
    group = f"{corner.upper()} {mode}"
    first = {(port, kind, clock): (value(rise), value(fall)) for port, kind, clock, rise, fall in single["arc"]}
    second = {(port, kind, clock): (value(rise), value(fall)) for port, kind, clock, rise, fall in double["arc"]}
    for kind in ("setup", "hold", "clock_to_output", "earliest_output"):
        largest = None
        for key, values in first.items():
            if key[1] != kind or key not in second:
                continue
            for edge, before, after in zip(("rise", "fall"), values, second[key]):
                if before is None or after is None:
                    continue
                if largest is None or abs(after - before) > abs(largest[0]):
                    largest = (after - before, f"{key[0]} {edge}")
        if largest:
            report.note(group, f"at twice the input transition the flat {kind} arcs change by up to "
                        f"{largest[0]:+.2f} ps ({largest[1]})")


def derates_of(path):
    """The constraints' derates for every cell and net, by side, from the timer's reading."""
    found = {}
    for line in path.read_text().splitlines():
        if match := re.fullmatch(r"set_timing_derate -(early|late) (\S+)", line.strip()):
            found[match.group(1)] = match.group(2)
    if set(found) != {"early", "late"}:
        raise Unparsed(f"{path}: no derate for every cell and net on each side")
    return found


def check_timing_models(report, options, sessions):
    signoff = options.signoff
    wrapper = options.work / "wrapper.v"
    write_wrapper(options.views / f"{options.stem}.v", wrapper)
    script = Path(__file__).with_name("view_constraints.py")

    def flat_constraints(mode, corner, scale):
        target = options.work / f"flat_{mode}_{corner}_{scale:g}x.sdc"
        subprocess.run([sys.executable, script, "--source", options.constraints / f"{mode}.sdc",
                        "--transitions", options.resolved / f"transitions_{mode}_{corner}.sdc",
                        "--mode", mode, "--purpose", "flat", "--scale", str(scale), target],
                       check=True, capture_output=True, text=True)
        return target

    def job(mode, corner):
        derates = derates_of(options.resolved / f"{mode}_{corner}.effective.sdc")
        common = dict(side="layout", corner=corner, netlist=signoff / "layout" / "final.v",
                      spef=signoff / "parasitics" / f"{corner.upper()}.spef",
                      top_derate_early=derates["early"], top_derate_late=derates["late"])
        layout = sessions(f"layout_{mode}_{corner}", sdc=flat_constraints(mode, corner, 1), budgets=1, **common)
        with ThreadPoolExecutor(max_workers=2) as pair:
            double = pair.submit(sessions, f"layout_{mode}_{corner}_slew2x",
                                 sdc=flat_constraints(mode, corner, 2), budgets=0, **common)
            model = pair.submit(sessions, f"model_{mode}_{corner}", side="model", corner=corner,
                                late=model_file(options.views, options.stem, mode, corner, "late"),
                                early=model_file(options.views, options.stem, mode, corner, "early"),
                                wrapper=wrapper, layout_results=options.work / f"layout_{mode}_{corner}.tsv",
                                transitions=options.resolved / f"transitions_{mode}_{corner}.sdc",
                                model_derate=options.model_derate)
            return layout, double.result(), model.result()

    return {(mode, corner): (lambda mode=mode, corner=corner: job(mode, corner))
            for mode in MODES for corner in CORNERS}


def session_warnings(output):
    """Warnings and errors printed while a session read its constraints."""
    warnings = []
    reading = False
    for line in output.splitlines():
        if line.startswith("CHECK constraints"):
            reading = line.endswith("start")
        elif reading and re.match(r"(\[)?(Warning|Error|WARNING|ERROR)", line):
            warnings.append(line.strip())
    return warnings


# -----------------------------------------------------------------------------
# Resolved constraints against the original ones
# -----------------------------------------------------------------------------

def constraint_header(report, path, mode, layout_sum):
    lines = path.read_text().splitlines()
    head = "\n".join(lines[:8])
    marked = (f"Generated by scripts/sdc_resolve.tcl from {mode}.sdc" in head) and (layout_sum in head)
    report.item(marked, "SDC", f"{path.name} is marked as generated from {mode}.sdc on final.def {layout_sum[:16]}")
    helper = [line for line in lines if not line.lstrip().startswith("#")
              and re.search(r"sdc\.tcl|at_mean_arrival|mean_clock_arrival|/opt/", line)]
    report.item(not helper, "SDC", f"{path.name} needs no sign-off installation"
                + (f", but has: {helper[0]}" if helper else ""))


def compare_slacks(report, name, mode, corner, original, resolved):
    original_data, _ = original
    resolved_data, output = resolved
    warnings = session_warnings(output)
    report.item(not warnings, "SDC", f"{name} reads with only the handed views and the kit's libraries"
                + (f", but: {warnings[0]}" if warnings else ""))
    report.item(resolved_data["helper"] == [["0"]], "SDC", f"{name} is read without the sign-off helper")

    before = {port: (maximum, minimum) for port, maximum, minimum in original_data["slack"]}
    after = {port: (maximum, minimum) for port, maximum, minimum in resolved_data["slack"]}
    if set(before) != set(after):
        report.item(False, "SDC", f"{name}: the sessions list other ports "
                    f"({' '.join(sorted(set(before) ^ set(after), key=port_key)[:6])})")
        return
    worst, where, changed = 0.0, "", []
    for port in sorted(before, key=port_key):
        for side, old, new in zip(("setup", "hold"), before[port], after[port]):
            try:
                offset = abs(float(new) - float(old))
            except ValueError:
                offset = 0.0 if old == new else float("inf")
            if offset > SLACK_TOLERANCE_PS:
                changed.append(f"{port} {side} {old} -> {new}")
            if offset > worst:
                worst, where = offset, f"{port} {side}"
    report.item(not changed, "SDC", f"{name}: {len(before)} ports, slacks within {worst:.3f} ps of {mode}.sdc"
                + (f" ({where})" if where else "")
                + (f", but {len(changed)} ports moved: {'; '.join(changed[:5])}" if changed else ""))


# -----------------------------------------------------------------------------
# Main
# -----------------------------------------------------------------------------

def expected_views(stem):
    return ([f"{stem}.gds", f"{stem}.lef", f"{stem}.v"] + [f"{stem}_{corner}.spef" for corner in CORNERS]
            + [f"{stem}_{mode}_{corner}.sdc" for mode in MODES for corner in CORNERS]
            + [f"{stem}_{mode}_{corner}_{bound}.lib" for mode in MODES for corner in CORNERS
               for bound in ("late", "early")])


def guarded(report, group, work):
    try:
        return work()
    except (OSError, Unparsed, RuntimeError, KeyError, ValueError, json.JSONDecodeError) as problem:
        report.item(False, group, f"cannot run: {problem}")
        return None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--views", type=Path, required=True)
    parser.add_argument("--stem", default=CELL, help="name of the view files before their corner and mode")
    parser.add_argument("--def", dest="def_path", type=Path, required=True)
    parser.add_argument("--gds", type=Path, required=True)
    parser.add_argument("--signoff", type=Path, required=True)
    parser.add_argument("--constraints", type=Path, required=True)
    parser.add_argument("--work", type=Path, required=True)
    parser.add_argument("--sta-run", required=True, help="command that runs an OpenSTA script in the flow's settings")
    parser.add_argument("--layout-run", required=True, help="the same for OpenROAD")
    parser.add_argument("--logs", type=Path, required=True)
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--resolved", type=Path, required=True,
                        help="folder of the timer's constraints and the port transitions of each mode and corner")
    parser.add_argument("--model-derate", default="1.0 1.0",
                        help="early and late cell derate that the wrapper gives the model")
    options = parser.parse_args()
    def_given = options.def_path.as_posix()
    for name in ("views", "def_path", "gds", "signoff", "constraints", "work", "resolved"):
        setattr(options, name, getattr(options, name).resolve())
    options.work.mkdir(parents=True, exist_ok=True)
    report = Report()

    expected = expected_views(options.stem)
    missing = [name for name in expected if not (options.views / name).is_file()
               or (options.views / name).stat().st_size == 0]
    report.item(not missing, "files", f"{len(expected) - len(missing)} of {len(expected)} views in {options.views}"
                + (f", missing {' '.join(missing)}" if missing else ""))
    if missing:
        sys.exit(1)

    guarded(report, "LEF", lambda: check_lef(report, options.views, options.stem, options.def_path))
    guarded(report, "netlist", lambda: check_signoff_files(report, options.views, options.stem, options.def_path,
                                                           options.gds, options.signoff, def_given))

    # Timer sessions, a few at a time
    sessions = Sessions(options)
    layout_sum = sha256(options.def_path)
    with ThreadPoolExecutor(max_workers=options.jobs) as pool:
        models = guarded(report, "Liberty", lambda: check_timing_models(report, options, sessions)) or {}
        model_jobs = {corner: pool.submit(job) for corner, job in models.items()}
        slack_jobs = {}
        for mode in MODES:
            for corner in CORNERS:
                common = dict(side="slacks", corner=corner, spef=options.views / f"{options.stem}_{corner}.spef")
                slack_jobs[mode, corner] = (
                    pool.submit(sessions, f"{mode}_{corner}_original", tool="openroad",
                                sdc=options.constraints / f"{mode}.sdc", **{"def": options.def_path}, **common),
                    pool.submit(sessions, f"{mode}_{corner}_resolved", netlist=options.views / f"{options.stem}.v",
                                sdc=options.views / f"{options.stem}_{mode}_{corner}.sdc", **common))

        for (mode, corner), job in model_jobs.items():
            group = f"{corner.upper()} {mode}"
            pair = guarded(report, group, lambda: check_libraries(
                report, group, model_file(options.views, options.stem, mode, corner, "late"),
                model_file(options.views, options.stem, mode, corner, "early")))
            result = guarded(report, group, job.result)
            if not result or not pair:
                continue
            (layout, layout_output), (double, _), (model, model_output) = result
            for side, output in (("flat", layout_output), ("model", model_output)):
                warnings = session_warnings(output)
                report.item(not warnings, group, f"the {side} session reads its constraints without a warning"
                            + (f", but: {warnings[0]} ({len(warnings)} in all)" if warnings else ""))
            guarded(report, group, lambda: compare_models(report, mode, corner, layout, model, *pair))
            guarded(report, group, lambda: compare_slews(report, mode, corner, layout, double))
        for (mode, corner), (original, resolved) in slack_jobs.items():
            path = options.views / f"{options.stem}_{mode}_{corner}.sdc"
            guarded(report, "SDC", lambda: constraint_header(report, path, mode, layout_sum))
            guarded(report, "SDC", lambda: compare_slacks(report, path.name, mode, corner, original.result(),
                                                          resolved.result()))

    if report.failures:
        print(f"Views check: {report.failures} failed")
        sys.exit(1)
    print("Views check: passed")


if __name__ == "__main__":
    main()
