#!/usr/bin/env python3
# =============================================================================
# check_spares.py : spare cell groups of a final layout
# =============================================================================

import argparse
import csv
import os
import re
import sys
from pathlib import Path

REPOSITORY = Path(__file__).resolve().parent.parent
FLOW_HOME  = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
LEF_FOLDER = FLOW_HOME / "platforms/asap7/lef"
LEF_FILES  = [LEF_FOLDER / f"asap7sc7p5t_28_{vt}_1x_220121a.lef" for vt in ("L", "R", "SL")] + \
             [LEF_FOLDER / "fakeram_256x64.lef", LEF_FOLDER / "fakeram_256x128.lef"]

# Cells of one group
GROUP_KINDS = {"flop": 2, "xor2": 1, "and2": 1, "or2": 1, "buf": 1, "aoi21": 1, "oai21": 1,
               "nand2": 1, "nor2": 1, "hold": 1, "inv": 1, "tiehi": 1, "tielo": 1}
TIE_KINDS   = ("tiehi", "tielo")
TIE_OUTPUTS = {"tiehi": "H", "tielo": "L"}

PHYSICAL = re.compile(r"^(FILLER|DECAP|TAPCELL|fakeram)")
CLOSE    = ("u_regs", "u_bridge", "u_line_buffer.u_control", "u_gather.u_fill_prev",
            "u_gather.u_fill_next")

COMPONENT = re.compile(r"^- (\S+) (\S+) (?:\+ SOURCE \w+ )?\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \) "
                       r"(N|S|E|W|FN|FS|FE|FW) ;$")

SHOWN = 10


class Report:

    def __init__(self):
        self.failed = 0

    def check(self, passed, message, details=()):
        print(f"{'ok   ' if passed else 'FAIL '} {message}")
        if not passed:
            self.failed += 1
            for line in list(details)[:SHOWN]:
                print(f"        {line}")
            if len(details) > SHOWN:
                print(f"        ... and {len(details) - SHOWN} more")


# =============================================================================
# Reading
# =============================================================================

def read_lef(paths):
    """Size (um) and signal pins of every macro, by direction."""
    macros = {}
    for path in paths:
        macro = pin = None
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO" and len(words) == 2:
                macro = {"size": None, "inputs": [], "outputs": []}
                macros[words[1]] = macro
                name = words[1]
            elif macro is None:
                continue
            elif words[0] == "SIZE" and pin is None:
                macro["size"] = (float(words[1]), float(words[3]))
            elif words[0] == "PIN":
                pin = {"name": words[1], "direction": None, "use": "SIGNAL"}
            elif pin and words[0] == "DIRECTION":
                pin["direction"] = words[1]
            elif pin and words[0] == "USE":
                pin["use"] = words[1]
            elif pin and words == ["END", pin["name"]]:
                if pin["use"] not in ("POWER", "GROUND"):
                    if pin["direction"] == "OUTPUT":
                        macro["outputs"].append(pin["name"])
                    else:
                        macro["inputs"].append(pin["name"])
                pin = None
            elif words == ["END", name]:
                macro = None
    return macros


def read_table(path, report):
    rows = []
    bad = []
    lines = [line for line in Path(path).read_text().splitlines() if not line.startswith("#")]
    reader = csv.DictReader(lines)
    expected = ["instance", "group", "kind", "master", "x", "y", "orient", "tie_net"]
    report.check(reader.fieldnames == expected, f"spare table columns {reader.fieldnames}")
    for row in reader:
        try:
            if None in row or None in row.values() or row["kind"] not in GROUP_KINDS:
                raise ValueError
            row["x"] = int(row["x"])
            row["y"] = int(row["y"])
            rows.append(row)
        except (KeyError, ValueError, TypeError):
            bad.append(",".join(str(value) for value in row.values()))
    report.check(not bad and rows, f"spare table {path}: {len(rows)} cells read", bad)
    return rows


def read_def(path, report):
    """Units, placed components and the pins of every net."""
    units = None
    components = {}
    nets = {}
    declared = {}
    unparsed = []
    section = None
    header = False
    pins = None
    with open(path) as layout:
        for number, line in enumerate(layout, 1):
            text = line.strip()
            if section is None:
                words = text.split()
                if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                    units = int(words[3])
                elif words and words[0] in ("COMPONENTS", "NETS"):
                    section = words[0]
                    declared[section] = int(words[1])
                continue
            if text == f"END {section}":
                section = None
                continue

            # Components
            if section == "COMPONENTS":
                match = COMPONENT.match(text)
                if match:
                    name, master, status, x, y, orient = match.groups()
                    components[name] = (master, int(x), int(y), orient)
                else:
                    unparsed.append(f"line {number}: {text[:80]}")
                continue

            # Nets, pins up to the first option
            if text.startswith("- "):
                words = text.split()
                pins = []
                nets[words[1]] = pins
                words = words[2:]
                header = True
            elif header:
                words = text.split()
            elif text.startswith(("+", "NEW", "(", ";")):
                continue
            else:
                unparsed.append(f"line {number}: {text[:80]}")
                continue
            index = 0
            while index < len(words):
                if words[index] in ("+", ";"):
                    header = False
                    break
                if words[index] == "(" and index + 3 < len(words) and words[index + 3] == ")":
                    pins.append((words[index + 1], words[index + 2]))
                    index += 4
                else:
                    unparsed.append(f"line {number}: {text[:80]}")
                    header = False
                    break

    report.check(units is not None, f"DEF units {units} per um")
    for section, found in (("COMPONENTS", components), ("NETS", nets)):
        report.check(section in declared and declared[section] == len(found),
                     f"DEF {section.lower()}: {len(found)} read, {declared.get(section)} declared")
    report.check(not unparsed, f"DEF lines parsed ({len(unparsed)} not)", unparsed)
    return units or 1000, components, nets


def read_used(path, table, report):
    names = [line.strip() for line in Path(path).read_text().splitlines()
             if line.strip() and not line.startswith("#")]
    unknown = [name for name in names if name not in table]
    report.check(not unknown, f"used spares {path}: {len(names)} named, all in the table", unknown)
    return set(names)


def centre(component, macros, units):
    master, x, y, orient = component
    width, height = macros[master]["size"]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return x + width * units / 2, y + height * units / 2


def region_of(name):
    for region in CLOSE:
        if name.startswith(region + "."):
            return region
    if name.startswith("u_"):
        return name.split(".")[0]
    return "top"


# =============================================================================
# Damaged copy
# =============================================================================

def remove_group(def_path, table, group, output):
    """Copy of the DEF without one group's cells, their pins and nets left empty."""
    names = {row["instance"] for row in table if row["group"] == group}
    if not names:
        sys.exit(f"check_spares: no group {group} in the spare table")
    lines = Path(def_path).read_text().splitlines(keepends=True)
    kept = []
    section = None
    counts = {}
    net = []

    def flush_net():
        pins = re.findall(r"\(\s*(\S+)\s+\S+\s*\)", "".join(net).split("+")[0].split(";")[0])
        if pins:
            kept.extend(net)
        else:
            counts["NETS"][1] += 1
        net.clear()

    for line in lines:
        text = line.strip()
        words = text.split()
        if section is None and words and words[0] in ("COMPONENTS", "NETS"):
            section = words[0]
            counts[section] = [len(kept), 0]
            kept.append(line)
            continue
        if section and text == f"END {section}":
            if net:
                flush_net()
            section = None
            kept.append(line)
            continue
        if section == "COMPONENTS":
            if len(words) > 1 and words[1] in names:
                counts[section][1] += 1
                continue
            kept.append(line)
        elif section == "NETS":
            if text.startswith("- ") and net:
                flush_net()
            if "spare_" in line:
                for name in names:
                    line = re.sub(r"\(\s*" + re.escape(name) + r"\s+\S+\s*\)\s?", "", line)
            if line.strip():
                net.append(line)
        else:
            kept.append(line)

    for section, (index, removed) in counts.items():
        declared = int(kept[index].split()[1])
        kept[index] = f"{section} {declared - removed} ;\n"
    Path(output).write_text("".join(kept))
    print(f"check_spares: {output} written without group {group} "
          f"({counts['COMPONENTS'][1]} cells, {counts['NETS'][1]} nets)")


# =============================================================================
# Checks
# =============================================================================

def check_table(rows, report):
    groups = {}
    for row in rows:
        groups.setdefault(row["group"], []).append(row)
    odd = []
    for group, members in sorted(groups.items()):
        kinds = {kind: sum(row["kind"] == kind for row in members) for kind in GROUP_KINDS}
        names_ok = all(row["instance"].startswith(f"spare_{group}_") for row in members)
        if kinds != GROUP_KINDS or not names_ok:
            odd.append(group)
    report.check(not odd and groups, f"spare table: {len(groups)} groups of {sum(GROUP_KINDS.values())} "
                 f"cells each", odd)
    return groups


def check_places(table, used, components, macros, report):
    wrong = []
    missing = []
    for name, row in table.items():
        if name not in components:
            missing.append(name)
            continue
        master, x, y, orient = components[name]
        if (master, x, y, orient) != (row["master"], row["x"], row["y"], row["orient"]):
            wrong.append(f"{name}: {master} ({x} {y}) {orient}, table {row['master']} "
                         f"({row['x']} {row['y']}) {row['orient']}")
    report.check(not missing, f"spares of the table in the DEF ({len(missing)} missing)", missing)
    report.check(not wrong, f"spare masters, places and orientations as in the table ({len(wrong)} differ)",
                 wrong)

    # Spares of the DEF by group and kind
    kind_of = {row["master"]: row["kind"] for row in table.values()}
    extra = [name for name in components if name.startswith("spare_") and name not in table]
    report.check(not extra, f"no spare in the DEF outside the table ({len(extra)})", extra)
    found = {}
    for name, (master, *_) in components.items():
        match = re.match(r"spare_(g\d+)_", name)
        if match and name not in used:
            key = (match.group(1), kind_of.get(master, master))
            found[key] = found.get(key, 0) + 1
    expected = {}
    for name, row in table.items():
        if name not in used:
            key = (row["group"], row["kind"])
            expected[key] = expected.get(key, 0) + 1
    differ = [f"{group} {kind}: {found.get((group, kind), 0)} in the DEF, {count} expected"
              for (group, kind), count in sorted(expected.items()) if found.get((group, kind), 0) != count]
    differ += [f"{group} {kind}: {count} in the DEF, none expected"
               for (group, kind), count in sorted(found.items()) if (group, kind) not in expected]
    report.check(not differ, f"unused spares by group and kind ({len(differ)} counts differ)", differ)

    unknown = sorted({components[name][0] for name in table if name in components
                      and components[name][0] not in macros})
    report.check(not unknown, "spare masters in the LEFs", unknown)


def check_wiring(table, used, components, nets, macros, report):
    pin_net = {}
    for net, pins in nets.items():
        for pin in pins:
            pin_net[pin] = net
    present = [name for name in table if name in components and components[name][0] in macros]
    unused = [name for name in present if name not in used]

    def outputs_of(instance):
        master = components.get(instance, ("",))[0]
        return macros[master]["outputs"] if master in macros else []

    # Ties
    tie_nets = {}
    for name in present:
        kind = table[name]["kind"]
        if kind in TIE_KINDS:
            net = pin_net.get((name, TIE_OUTPUTS[kind]))
            if net:
                tie_nets[net] = name
    loose = []
    for name in unused:
        if table[name]["kind"] in TIE_KINDS:
            continue
        for pin in macros[components[name][0]]["inputs"]:
            net = pin_net.get((name, pin))
            drivers = [] if net is None else \
                [(instance, other) for instance, other in nets[net]
                 if instance == "PIN" or other in outputs_of(instance)]
            if net not in tie_nets or len(drivers) != 1:
                loose.append(f"{name} {pin}: net {net}, driven by {drivers}")
    report.check(not loose, f"inputs of unused spares on a spare tie net ({len(loose)} not)", loose)

    # Open outputs
    loaded = []
    for name in unused:
        if table[name]["kind"] in TIE_KINDS:
            continue
        for pin in macros[components[name][0]]["outputs"]:
            net = pin_net.get((name, pin))
            if net is not None and len(nets[net]) > 1:
                loaded.append(f"{name} {pin}: net {net} with {len(nets[net]) - 1} other pins")
    report.check(not loaded, f"outputs of unused spares open ({len(loaded)} not)", loaded)

    # Tie loads
    strays = []
    for net, tie in tie_nets.items():
        if tie in used:
            continue
        for instance, pin in nets[net]:
            if instance == tie:
                continue
            if instance not in unused or pin not in macros[components[instance][0]]["inputs"]:
                strays.append(f"{net}: {instance} {pin}")
    report.check(not strays, f"unused tie cells reach only inputs of unused spares ({len(strays)} other pins)",
                 strays)


def check_reach(table, used, components, macros, units, limit, close_limit, report, judged=True):
    kinds = list(GROUP_KINDS)
    spares = {kind: [] for kind in kinds}
    for name, row in table.items():
        if name not in used and name in components and components[name][0] in macros:
            spares[row["kind"]].append(centre(components[name], macros, units))
    empty = [kind for kind in kinds if not spares[kind]]
    report.check(not empty, "an unused spare of every kind", empty)
    if empty:
        return

    # Worst distance of each region, by kind
    sizeless = sorted({master for master, *_ in components.values() if master not in macros})
    report.check(not sizeless, "every master of the DEF in the LEFs", sizeless)
    worst = {}
    cells = {}
    for name, component in components.items():
        if PHYSICAL.match(component[0]) or name in table or component[0] not in macros:
            continue
        x, y = centre(component, macros, units)
        region = region_of(name)
        cells[region] = cells.get(region, 0) + 1
        figures = worst.setdefault(region, [0.0] * len(kinds))
        for index, kind in enumerate(kinds):
            distance = min(abs(x - spare_x) + abs(y - spare_y) for spare_x, spare_y in spares[kind])
            if distance > figures[index]:
                figures[index] = distance
    report.check(bool(cells), f"{sum(cells.values())} logic cells measured")

    # Table
    order = [region for region in CLOSE if region in cells] + \
            sorted(region for region in cells if region not in CLOSE and region != "top") + \
            (["top"] if "top" in cells else [])
    labels = [kind[:5] for kind in kinds]
    print()
    print(f"Reach (um, Manhattan) from logic cells to the nearest unused spare, "
          f"limit {limit:g} um, {close_limit:g} um in close regions (*)")
    print(f"{'region':<30}{'cells':>6}" + "".join(f"{label:>6}" for label in labels) + f"{'worst':>7}")
    over = []
    for region in order:
        bound = close_limit if region in CLOSE else limit
        figures = [distance / units for distance in worst[region]]
        marks = "".join(f"{figure:5.1f}{'!' if figure > bound else ' '}" for figure in figures)
        label = region + (" (*)" if region in CLOSE else "")
        print(f"{label:<30}{cells[region]:>6}{marks}{max(figures):6.1f}")
        over += [f"{region} {kind}: {figure:.1f} um over {bound:g} um"
                 for kind, figure in zip(kinds, figures) if figure > bound]
    print()
    if judged:
        report.check(not over, f"reach within limits ({len(over)} figures over)", over)
    else:
        # After a metal change the groups that gave up cells are incomplete,
        # so the reach is reported and left unjudged
        print(f"note  reach not judged: {len(over)} figures over the limits")
        for line in over:
            print(f"        {line}")


# =============================================================================
# Main
# =============================================================================

def main():
    parser = argparse.ArgumentParser(description="Spare cell groups of a final DEF against the spare table")
    parser.add_argument("def_file")
    parser.add_argument("--table", default=REPOSITORY / "flow/spare_cells.csv", help="spare cells, CSV")
    parser.add_argument("--used", help="instance names of spares taken into use, one a line")
    parser.add_argument("--lef", nargs="+", default=LEF_FILES, help="LEFs with the cell sizes")
    parser.add_argument("--limit", type=float, default=20.0, help="reach limit (um)")
    parser.add_argument("--close-limit", type=float, default=16.0, help="reach limit in close regions (um)")
    parser.add_argument("--reach-report", action="store_true",
                        help="print the reach without judging it, for a layout whose spares are in use")
    parser.add_argument("--remove-group", nargs=2, metavar=("GROUP", "OUTPUT"),
                        help="write a copy of the DEF without one spare group and stop")
    arguments = parser.parse_args()

    report = Report()
    try:
        rows = read_table(arguments.table, report)
        if arguments.remove_group:
            remove_group(arguments.def_file, rows, *arguments.remove_group)
            return 0
        table = {row["instance"]: row for row in rows}
        report.check(len(table) == len(rows), "spare instance names unique")
        check_table(rows, report)
        used = read_used(arguments.used, table, report) if arguments.used else set()
        macros = read_lef(arguments.lef)
        units, components, nets = read_def(arguments.def_file, report)
    except OSError as error:
        report.check(False, f"cannot read {error.filename}: {error.strerror}")
        print("SPARE CHECK FAIL")
        return 1

    check_places(table, used, components, macros, report)
    check_wiring(table, used, components, nets, macros, report)
    check_reach(table, used, components, macros, units, arguments.limit, arguments.close_limit, report,
                not arguments.reach_report)

    if report.failed:
        print(f"SPARE CHECK FAIL: {report.failed} checks failed")
        return 1
    print("SPARE CHECK PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
