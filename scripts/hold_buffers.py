#!/usr/bin/env python3
# =============================================================================
# hold_buffers.py : hold-buffer trees by class, stage and corner
# =============================================================================
import argparse
import collections
import os
import re
import sys

# -----------------------------------------------------------------------------
# DEF reader
# -----------------------------------------------------------------------------

HEADERS = {"VERSION", "DIVIDERCHAR", "BUSBITCHARS", "DESIGN", "UNITS", "DIEAREA", "ROW",
           "TRACKS", "GCELLGRID", "TECHNOLOGY", "HISTORY"}
SKIPPED = {"PROPERTYDEFINITIONS", "VIAS", "STYLES", "NONDEFAULTRULES", "REGIONS",
           "BLOCKAGES", "SPECIALNETS", "SCANCHAINS", "GROUPS", "FILLS"}
CONNECTION = re.compile(r"\(\s+(\S+)\s+(\S+)\s+\)")


class ReportError(Exception):
    pass


class Layout:
    def __init__(self, path):
        self.path = path
        self.cells = {}
        self.ports = {}
        self.nets = {}
        try:
            source = open(path)
        except OSError as error:
            raise ReportError(f"cannot read {path}: {error.strerror}")
        with source:
            self.read(enumerate(source, 1))

    def fail(self, number, text):
        raise ReportError(f"{self.path}, line {number}: {text}")

    def read(self, lines):
        ended = False
        for number, line in lines:
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            if ended:
                self.fail(number, "text after END DESIGN")
            keyword = words[0]
            if words == ["END", "DESIGN"]:
                ended = True
            elif keyword in HEADERS:
                if words[-1] != ";":
                    self.fail(number, f"unterminated {keyword} statement")
            elif keyword in SKIPPED:
                self.skip(lines, keyword)
            elif keyword == "COMPONENTS":
                self.section(lines, number, words, self.component)
            elif keyword == "PINS":
                self.section(lines, number, words, self.port)
            elif keyword == "NETS":
                self.section(lines, number, words, self.net)
            else:
                self.fail(number, f"unparsed line: {line.strip()[:80]}")
        if not ended:
            raise ReportError(f"{self.path}: no END DESIGN, the file is cut short")

    def skip(self, lines, keyword):
        for number, line in lines:
            if line.split()[:2] == ["END", keyword]:
                return
        raise ReportError(f"{self.path}: no END {keyword}, the file is cut short")

    # Statements run from "- name" to the first line that ends in a semicolon
    def section(self, lines, first, words, handler):
        keyword = words[0]
        if len(words) != 3 or not words[1].isdigit() or words[2] != ";":
            self.fail(first, f"unparsed {keyword} header")
        count = 0
        statement = []
        for number, line in lines:
            text = line.strip()
            if not text or text.startswith("#"):
                continue
            if not statement:
                if text == f"END {keyword}":
                    if count != int(words[1]):
                        self.fail(number, f"{count} {keyword} read, the header gives {words[1]}")
                    return
                if not text.startswith("- "):
                    self.fail(number, f"unparsed {keyword} line: {text[:80]}")
            statement.append((number, text))
            if text.endswith(";"):
                handler(statement)
                count += 1
                statement = []
        raise ReportError(f"{self.path}: no END {keyword}, the file is cut short")

    def component(self, statement):
        number, text = statement[0]
        words = text.split()
        if len(words) < 4 or words[2] in ("+", ";") or words[3] not in ("+", ";"):
            self.fail(number, f"unparsed component: {text[:80]}")
        for number, text in statement[1:]:
            if not text.startswith("+"):
                self.fail(number, f"unparsed component line: {text[:80]}")
        self.cells[words[1]] = words[2]

    def port(self, statement):
        text = " ".join(text for _, text in statement)
        net = re.search(r"\+ NET (\S+)", text)
        direction = re.search(r"\+ DIRECTION (\S+)", text)
        if net is None or direction is None:
            self.fail(statement[0][0], f"pin without NET or DIRECTION: {statement[0][1][:80]}")
        self.ports[text.split()[1]] = (net.group(1), direction.group(1))

    # Connections come before the first "+" of a net, routing after it
    def net(self, statement):
        words = statement[0][1].split(None, 2)
        name = words[1]
        pins = []
        connecting = True
        for index, (number, text) in enumerate(statement):
            if index == 0:
                text = words[2] if len(words) > 2 else ""
            if connecting and not text.startswith(("+", "NEW")):
                part, *rest = re.split(r"(?:^|\s)[+;]", text, maxsplit=1)
                if CONNECTION.sub("", part).strip():
                    self.fail(number, f"unparsed connection of net {name}: {part.strip()[:80]}")
                pins.extend(CONNECTION.findall(part))
                connecting = not rest
            elif text.startswith(("+", "NEW")) or text == ";":
                connecting = False
            else:
                self.fail(number, f"unparsed line of net {name}: {text[:80]}")
        self.nets[name] = pins


# -----------------------------------------------------------------------------
# Netlist
# -----------------------------------------------------------------------------

# Output pins of the ASAP7 cells, besides the rd_out bus of the SRAM macros
OUTPUT_PINS = {"Y", "QN", "Q", "SN", "CON", "GCLK", "H", "L"}
HOLD_NAME = re.compile(r"hold(\d+)$")
REGISTER_CELLS = ("DFF", "SDF", "DHL", "DLL")
SINGLE_INPUT_CELLS = ("BUF", "INV", "HB")
BUFFER_CELLS = ("BUF", "HB")


def plain_name(name):
    return name.replace("\\", "")


class Netlist:
    def __init__(self, layout):
        self.layout = layout
        self.cells = layout.cells
        self.ports = layout.ports
        self.pin_net = {}
        self.driver = {}
        self.loads = {}
        for net, pins in layout.nets.items():
            drivers = []
            loads = []
            for pin in pins:
                (drivers if self.drives(*pin) else loads).append(pin)
                self.pin_net[pin] = net
            if len(drivers) > 1:
                raise ReportError(f"{layout.path}: net {net} has {len(drivers)} drivers")
            if drivers:
                self.driver[net] = drivers[0]
            self.loads[net] = loads
        self.hold = {name for name in self.cells if HOLD_NAME.match(name)}

    def drives(self, instance, pin):
        if instance == "PIN":
            if pin not in self.ports:
                raise ReportError(f"{self.layout.path}: net pin {pin} is not in PINS")
            return self.ports[pin][1] == "INPUT"
        if instance not in self.cells:
            raise ReportError(f"{self.layout.path}: net pin {instance}/{pin} is not in COMPONENTS")
        return pin in OUTPUT_PINS or pin.startswith("rd_out")

    def net_of(self, instance, pin):
        net = self.pin_net.get((instance, pin))
        if net is None:
            raise ReportError(f"{self.layout.path}: {plain_name(instance)}/{pin} is on no net")
        return net

    def driver_of(self, net):
        if net not in self.driver:
            raise ReportError(f"{self.layout.path}: net {net} has no driver")
        return self.driver[net]

    def kind(self, instance):
        master = self.cells[instance]
        if master.startswith(REGISTER_CELLS):
            return "register"
        if master.startswith("ICG"):
            return "clock gate"
        if master.startswith("fakeram"):
            return "sram"
        return "gate"

    # Back from a net through buffers and inverters, hold buffers included
    def start_of(self, net):
        for _ in range(100):
            instance, pin = self.driver_of(net)
            if instance == "PIN":
                return ("port", pin)
            if self.cells[instance].startswith(SINGLE_INPUT_CELLS):
                net = self.net_of(instance, "A")
                continue
            return (self.kind(instance), instance)
        raise ReportError(f"{self.layout.path}: no start found behind net {net}")

    def leaf(self, instance):
        return self.pin_net.get((instance, "CLK"))

    # The timer prints names without the escapes of the DEF
    def timing_names(self):
        names = {plain_name(name): name for name in self.cells}
        if len(names) != len(self.cells):
            raise ReportError(f"{self.layout.path}: two instances differ only in escapes")
        return names


# -----------------------------------------------------------------------------
# Trees
# -----------------------------------------------------------------------------

class Tree:
    def __init__(self, netlist, root):
        self.root = root
        self.buffers = []
        self.ends = []
        self.below = {}
        self.walk(netlist, root)

    def walk(self, netlist, buffer):
        self.buffers.append(buffer)
        buffers = []
        ends = []
        for instance, pin in netlist.loads[netlist.net_of(buffer, "Y")]:
            if instance in netlist.hold and pin == "A":
                self.walk(netlist, instance)
                buffers.append(instance)
            else:
                self.ends.append((instance, pin))
                ends.append((instance, pin))
        self.below[buffer] = (buffers, ends)

    # Classes of the ends below each buffer
    def classes(self, end_classes):
        found = {}

        def collect(buffer):
            buffers, ends = self.below[buffer]
            classes = {end_classes[end] for end in ends}
            for child in buffers:
                classes |= collect(child)
            found[buffer] = classes
            return classes

        collect(self.root)
        return found


def hold_number(name):
    return int(HOLD_NAME.match(name).group(1))


def trees_of(netlist):
    roots = []
    for buffer in sorted(netlist.hold, key=hold_number):
        if not netlist.cells[buffer].startswith(BUFFER_CELLS):
            raise ReportError(f"hold buffer {buffer} is a {netlist.cells[buffer]}, not a buffer")
        instance, _ = netlist.driver_of(netlist.net_of(buffer, "A"))
        if instance not in netlist.hold:
            roots.append(buffer)
    trees = [Tree(netlist, root) for root in roots]
    covered = sum(len(tree.buffers) for tree in trees)
    if covered != len(netlist.hold):
        raise ReportError(f"only {covered} of {len(netlist.hold)} hold buffers lie on trees")
    return trees


# Gate inputs are timed through to the register ends behind them
def end_key(netlist, instance, pin):
    if instance == "PIN":
        return f"port {pin}"
    if netlist.kind(instance) == "gate":
        return f"gate {instance}/{pin}"
    return f"pin {instance}/{pin}"


# -----------------------------------------------------------------------------
# Stages
# -----------------------------------------------------------------------------

STAGES = [("cts", "Clock tree"), ("routed", "Global route"), ("final", "ECO")]


def hold_buffers_of(path):
    netlist = Netlist(Layout(path))
    return {name: netlist.cells[name] for name in netlist.hold}


def stages_of(layout_dir, final):
    stage = {}
    masters = {}
    notes = []
    highest = 0
    for file, title in STAGES:
        buffers = final if file == "final" else hold_buffers_of(os.path.join(layout_dir, f"{file}.def"))
        gone = [name for name in stage if name not in buffers]
        if gone:
            notes.append(f"{len(gone)} hold buffers of earlier stages are gone at the "
                         f"{title.lower()} stage.")
        new = [name for name in buffers if name not in stage]
        if new and min(map(hold_number, new)) <= highest:
            notes.append(f"Some buffers new at the {title.lower()} stage are numbered below "
                         f"those of the stage before, so a name may have been used twice.")
        for name in new:
            stage[name] = title
            masters[name] = buffers[name]
        highest = max([highest] + [hold_number(name) for name in new])
    resized = collections.Counter((masters[name], final[name]) for name in final if masters[name] != final[name])
    if resized:
        changes = ", ".join(f"{count} from {short(before)} to {short(after)}"
                            for (before, after), count in sorted(resized.items()))
        notes.append(f"{sum(resized.values())} hold buffers were resized after the stage that "
                     f"inserted them ({changes}). Cell types are those of the final layout.")
    return stage, notes


def short(master):
    name, _, flavour = master.partition("_ASAP7_75t_")
    return {"R": name, "L": f"{name} (LVT)", "SL": f"{name} (SLVT)"}.get(flavour, master)


# -----------------------------------------------------------------------------
# Slack
# -----------------------------------------------------------------------------

CORNERS = ("SS", "FF")


def read_slack(argument):
    corner, _, path = argument.partition("=")
    if corner not in CORNERS or not path:
        raise ReportError(f"--slack takes SS=FILE or FF=FILE, not {argument}")
    try:
        source = open(path)
    except OSError as error:
        raise ReportError(f"cannot read {path}: {error.strerror}")
    paths = {}
    with source:
        header = source.readline().split()
        if len(header) != 7 or header[:3] != ["#", "corner", corner] or header[3::2] != ["constraints", "wires"]:
            raise ReportError(f"{path} is not a hold-slack table of corner {corner}")
        setting = (header[4], header[6])
        for number, line in enumerate(source, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 4:
                raise ReportError(f"{path}, line {number}: unparsed line")
            end, slack, start, endpoint = fields
            if slack == "none":
                paths[end] = None
                continue
            try:
                paths[end] = (float(slack), start, endpoint)
            except ValueError:
                raise ReportError(f"{path}, line {number}: slack {slack} is not a number")
    return corner, (setting, paths)


# -----------------------------------------------------------------------------
# Classes
# -----------------------------------------------------------------------------

SHIFT, FUNCTIONAL, NEITHER = "shift", "functional", "neither"

CLASSES = [
    ("Scan shift, same clock leaf", SHIFT),
    ("Scan shift, different leaf", SHIFT),
    ("Scan shift, from scan input", SHIFT),
    ("Scan shift, other start", SHIFT),
    ("Scan enable", SHIFT),
    ("Scan output port", SHIFT),
    ("Register to register", FUNCTIONAL),
    ("SRAM address", FUNCTIONAL),
    ("SRAM data", FUNCTIONAL),
    ("SRAM write enable", FUNCTIONAL),
    ("SRAM chip enable", FUNCTIONAL),
    ("SRAM other pin", FUNCTIONAL),
    ("Clock gate enable", FUNCTIONAL),
    ("Reset synchronizer", FUNCTIONAL),
    ("Input port", FUNCTIONAL),
    ("Output port", FUNCTIONAL),
    ("Crossing", NEITHER),
    ("Test mode", NEITHER),
    ("Reset port", NEITHER),
    ("No hold check", NEITHER),
]
CLASS_ORDER = {name: index for index, (name, _) in enumerate(CLASSES)}
ALWAYS_LISTED = {"Scan shift, same clock leaf", "Scan shift, different leaf", "Register to register",
                 "SRAM address", "SRAM data", "SRAM write enable", "SRAM chip enable", "Crossing",
                 "Reset synchronizer", "Output port"}
MODES = dict(CLASSES)
SRAM_GROUPS = {"addr_in": "address", "wd_in": "data", "we_in": "write enable", "ce_in": "chip enable"}
RESET_PORTS = {"rst_n", "presetn"}
FIRST_SYNC_STAGE = re.compile(r"(^|\.)meta\b")


class Classifier:
    def __init__(self, netlist):
        self.netlist = netlist
        self.names = netlist.timing_names()
        self.reset_sources = {name for name in netlist.cells
                              if re.search(r"\.release_n\b", name) and netlist.kind(name) == "register"}

    # Timer pin or port name to an instance and pin of the DEF
    def locate(self, name):
        if "/" not in name:
            if name not in self.netlist.ports:
                raise ReportError(f"the slack table names {name}, which the layout lacks")
            return "PIN", name
        instance, pin = name.rsplit("/", 1)
        if instance not in self.names:
            raise ReportError(f"the slack table names {name}, which the layout lacks")
        return self.names[instance], pin

    def start(self, name):
        instance, pin = self.locate(name)
        if instance == "PIN":
            return "port", pin
        return self.netlist.kind(instance), instance

    # The start of the worst path decides first, then its end
    def classify(self, start, instance, pin):
        netlist = self.netlist
        kind, source = start
        if instance != "PIN" and pin == "SI":
            if kind == "port":
                return "Scan shift, from scan input"
            if kind != "register":
                return "Scan shift, other start"
            if netlist.leaf(source) == netlist.leaf(instance):
                return "Scan shift, same clock leaf"
            return "Scan shift, different leaf"
        if kind == "port" and source == "scan_en":
            return "Scan enable"
        if kind == "port" and source == "test_mode":
            return "Test mode"
        if kind == "port" and source in RESET_PORTS:
            return "Reset port"
        if instance != "PIN" and pin == "D" and FIRST_SYNC_STAGE.search(instance):
            return "Crossing"
        if source in self.reset_sources:
            return "Reset synchronizer"
        if kind == "port" and not source.startswith("scan_in"):
            return "Input port"
        if instance == "PIN":
            return "Scan output port" if pin.startswith("scan_out") else "Output port"
        if netlist.kind(instance) == "sram":
            group = SRAM_GROUPS.get(re.sub(r"\\?\[.*", "", pin))
            return f"SRAM {group}" if group else "SRAM other pin"
        if pin == "SE":
            return "Scan enable"
        if netlist.kind(instance) == "clock gate":
            return "Clock gate enable"
        return "Register to register"


def wires_text(wires):
    return "extracted wires" if wires == "extracted" else f"wires from {wires}"


def shared_name(classes):
    names = sorted(classes, key=CLASS_ORDER.get)
    return "Shared: " + " + ".join(name if name[:2].isupper() else name.lower() for name in names)


def shared_mode(classes):
    modes = {MODES[name] for name in classes}
    if len(modes) == 1:
        return modes.pop()
    return "both" if modes == {SHIFT, FUNCTIONAL} else "mixed"


# -----------------------------------------------------------------------------
# Tables
# -----------------------------------------------------------------------------

def figure(value):
    return f"{value:,}" if isinstance(value, int) else value


def slack_text(value):
    return "--" if value is None else f"{value:.1f}"


def widths_of(cells):
    return [max(len(str(row[column])) for row in cells) for column in range(len(cells[0]))]


def text_table(header, rows):
    cells = [header] + [[figure(cell) for cell in row] for row in rows]
    widths = widths_of(cells)
    lines = []
    for index, row in enumerate(cells):
        parts = [str(cell).ljust(width) if column == 0 else str(cell).rjust(width)
                 for column, (cell, width) in enumerate(zip(row, widths))]
        lines.append("  ".join(parts).rstrip())
        if index == 0:
            lines.append("  ".join("-" * width for width in widths))
    return lines


def rst_table(header, rows):
    cells = [header] + [[figure(cell) for cell in row] for row in rows]
    widths = widths_of(cells)
    rule = "  ".join("=" * width for width in widths)
    lines = [rule]
    for index, row in enumerate(cells):
        lines.append("  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
        if index == 0:
            lines.append(rule)
    lines.append(rule)
    return lines


def heading(number, title):
    text = f"{number} {title}"
    return ["", text, "=" * len(text), ""]


def wrap(text, width=78):
    lines = []
    line = ""
    for word in text.split():
        if line and len(line) + 1 + len(word) > width:
            lines.append(line)
            line = word
        else:
            line = f"{line} {word}" if line else word
    return lines + [line] if line else lines


def write(path, lines):
    try:
        with open(path, "w") as output:
            output.write("\n".join(lines) + "\n")
    except OSError as error:
        raise ReportError(f"cannot write {path}: {error.strerror}")


# -----------------------------------------------------------------------------
# Report
# -----------------------------------------------------------------------------

def read_tables(arguments):
    tables = dict(read_slack(argument) for argument in arguments.slack)
    if sorted(tables) != sorted(CORNERS) or len(arguments.slack) != 2:
        raise ReportError("--slack must be given once for SS and once for FF")
    constraints = {setting[0] for setting, _ in tables.values()}
    if len(constraints) != 1:
        raise ReportError("the SS and FF tables were timed with different constraints")
    wires = {corner: setting[1] for corner, (setting, _) in tables.items()}
    paths = {corner: table for corner, (_, table) in tables.items()}
    return constraints.pop(), wires, paths


# Each end is classed by its worst path at the corner with less slack
def classify_ends(netlist, trees, tables):
    classifier = Classifier(netlist)
    ends = {}
    for tree in trees:
        for end in tree.ends:
            key = end_key(netlist, *end)
            paths = {}
            for corner in CORNERS:
                if key not in tables[corner]:
                    raise ReportError(f"the {corner} table lacks {plain_name(key)}, "
                                      f"so it was made from another layout")
                paths[corner] = tables[corner][key]
            slack = {corner: path[0] for corner, path in paths.items() if path}
            behind = key.startswith("gate ")
            if not slack:
                ends[end] = ("No hold check", behind, None, slack)
                continue
            corner = min(slack, key=slack.get)
            _, start, endpoint = paths[corner]
            target = classifier.locate(endpoint) if behind else end
            ends[end] = (classifier.classify(classifier.start(start), *target), behind, corner, slack)
    return ends


def count_classes(trees, ends, stage, final):
    rows = collections.defaultdict(collections.Counter)
    modes = dict(MODES)
    worst = collections.defaultdict(dict)

    def name_of(classes):
        name = next(iter(classes)) if len(classes) == 1 else shared_name(classes)
        modes[name] = shared_mode(classes)
        return name

    end_classes = {end: values[0] for end, values in ends.items()}
    for tree in trees:
        below = tree.classes(end_classes)
        rows[name_of(below[tree.root])]["trees"] += 1
        for buffer in tree.buffers:
            counts = rows[name_of(below[buffer])]
            counts["buffers"] += 1
            counts[stage[buffer]] += 1
            counts[final[buffer]] += 1
        for end in tree.ends:
            name, behind, corner, slack = ends[end]
            rows[name]["ends"] += 1
            rows[name]["behind"] += behind
            rows[name][corner or "unchecked"] += 1
            for each, value in slack.items():
                worst[name][each] = min(worst[name].get(each, value), value)

    order = [name for name, _ in CLASSES if name in rows or name in ALWAYS_LISTED]
    order += sorted((name for name in rows if name not in CLASS_ORDER), key=lambda name: -rows[name]["buffers"])
    return order, rows, modes, worst


# Back from every SI pin through hold buffers to the flop or port before
def scan_leaves(netlist):
    leaves = {name: collections.Counter() for name in
              ("Same clock leaf", "Different leaf", "Scan input port", "Other start")}
    for instance in netlist.cells:
        if (instance, "SI") not in netlist.pin_net or netlist.kind(instance) != "register":
            continue
        net = netlist.net_of(instance, "SI")
        buffers = 0
        while netlist.driver_of(net)[0] in netlist.hold:
            buffers += 1
            net = netlist.net_of(netlist.driver_of(net)[0], "A")
        kind, source = netlist.start_of(net)
        if kind == "port":
            group = "Scan input port"
        elif kind != "register":
            group = "Other start"
        elif netlist.leaf(source) == netlist.leaf(instance):
            group = "Same clock leaf"
        else:
            group = "Different leaf"
        leaves[group]["paths"] += 1
        leaves[group]["buffered"] += buffers > 0
        leaves[group]["buffers"] += buffers
    return leaves


def report(arguments):
    final_path = os.path.join(arguments.layout, "final.def")
    netlist = Netlist(Layout(final_path))
    if not netlist.hold:
        raise ReportError(f"{final_path} holds no hold buffers")
    trees = trees_of(netlist)
    final = {name: netlist.cells[name] for name in netlist.hold}
    stage, notes = stages_of(arguments.layout, final)
    constraints, wires, tables = read_tables(arguments)
    ends = classify_ends(netlist, trees, tables)
    order, rows, modes, worst = count_classes(trees, ends, stage, final)
    leaves = scan_leaves(netlist)

    # Notes and mode shares
    for corner in CORNERS:
        failing = sum(1 for values in ends.values() if values[3].get(corner, 0) < 0)
        if failing:
            notes.append(f"{failing} buffered ends miss hold at {corner} with {wires_text(wires[corner])}.")
    by_mode = collections.Counter()
    for name in order:
        by_mode[modes[name]] += rows[name]["buffers"]
    shares = (f"{by_mode[SHIFT]:,} serve only the shift mode, {by_mode[FUNCTIONAL]:,} only the "
              f"functional mode and {by_mode['both']:,} both. {by_mode[NEITHER]:,} serve paths that "
              f"neither mode times")
    if by_mode["mixed"]:
        shares += f", and {by_mode['mixed']:,} serve such paths among others"
    if wires["SS"] == wires["FF"]:
        timing = f"{wires_text(wires['SS'])}"
    else:
        timing = f"{wires_text(wires['SS'])} at SS and {wires_text(wires['FF'])} at FF"

    # Tables
    stage_titles = [title for _, title in STAGES]
    class_header = ["Class", "Mode", "Trees", "Buffers"] + stage_titles
    class_rows = [[name, modes[name], rows[name]["trees"], rows[name]["buffers"]]
                  + [rows[name][title] for title in stage_titles] for name in order]
    class_rows.append(["Total", "", len(trees), len(final)]
                      + [sum(1 for name in final if stage[name] == title) for title in stage_titles])

    corner_header = ["Class", "Ends", "Behind a gate", "Bound at SS", "Bound at FF",
                     "Worst at SS (ps)", "Worst at FF (ps)"]
    corner_rows = [[name, rows[name]["ends"], rows[name]["behind"], rows[name]["SS"], rows[name]["FF"],
                    slack_text(worst[name].get("SS")), slack_text(worst[name].get("FF"))]
                   for name in order if rows[name]["ends"]]
    corner_rows.append(["Total", len(ends), sum(rows[name]["behind"] for name in order)]
                       + [sum(rows[name][corner] for name in order) for corner in CORNERS]
                       + [slack_text(min((worst[name][corner] for name in order if corner in worst[name]),
                                         default=None)) for corner in CORNERS])

    cells = collections.Counter(final.values())
    types = sorted(cells, key=lambda master: (-cells[master], master))
    type_header = ["Class"] + [short(master) for master in types]
    type_rows = [[name] + [rows[name][master] for master in types] for name in order if rows[name]["buffers"]]
    type_rows.append(["Total"] + [cells[master] for master in types])

    leaf_header = ["Scan path", "Paths", "Buffered", "Hold buffers"]
    leaf_rows = [[name, counts["paths"], counts["buffered"], counts["buffers"]]
                 for name, counts in leaves.items() if counts["paths"]]

    # Plain text
    source = f"run {arguments.run}, commit {arguments.commit}" if arguments.run else f"commit {arguments.commit}"
    text = [f"Hold buffers of avesta_edr, {source}", ""]
    text += wrap(f"{len(final):,} hold buffers on {len(trees):,} trees serve {len(ends):,} ends. "
                 f"{shares}. Hold is timed with {constraints} and {timing}.")
    for title, header, body in (("Trees and buffers by class and stage", class_header, class_rows),
                                ("Buffered ends by binding corner", corner_header, corner_rows),
                                ("Buffer cells by class", type_header, type_rows),
                                ("Scan paths by clock leaf", leaf_header, leaf_rows)):
        text += ["", title, ""] + text_table(header, body)
    for note in notes:
        text += [""] + wrap(note)

    # reStructuredText
    title = "AVESTA-EDR Hold Buffers"
    rst = [f".. Generated by scripts/hold_buffers.py from the layout of {source}.", "",
           "=" * len(title), title, "=" * len(title)]
    rst += heading(1, "Method")
    rst += wrap("A hold-buffer tree is a hold buffer driven by any other cell, together with the hold "
                "buffers behind it. Its ends are the pins that it drives other than hold buffers. "
                f"Every end is timed for hold at SS and at FF with {constraints}, propagated clocks "
                f"and {timing}, and its binding corner is the one with less slack. The end is "
                "classed by its worst path at that corner, first by the start of the path and then "
                "by its end. An end at a gate is thereby classed by the register, macro or port "
                "that the path reaches behind the gate.")
    rst.append("")
    rst += wrap("The mode of a class is the one whose constraints time its paths. Scan paths, the "
                "scan ports and scan_en belong to the shift mode, and data, SRAM and the other port "
                "paths to the functional mode. Neither mode times paths from test_mode, which is "
                "held constant in both, nor from the reset ports or into the first flop of a "
                "synchronizer, which both exclude from hold.")
    rst.append("")
    rst += wrap("A buffer whose ends fall into more than one class is counted as shared, and so is "
                "its tree. Each buffer belongs to the first of the clock-tree, routed and final "
                "layouts that holds its name. Buffers of the global route thus first appear in the "
                "routed layout, and those of the ECO in the final one.")
    rst += heading(2, "Classes and Stages")
    rst += wrap(f"The {len(final):,} hold buffers are listed below by class and by the stage that "
                f"inserted them. Of these, {shares}.")
    rst += [""] + rst_table(class_header, class_rows)
    rst += heading(3, "Binding Corner")
    rst += wrap("The buffered ends of each class are counted below by the corner with less hold "
                "slack, with the worst slack of the class at each corner.")
    rst += [""] + rst_table(corner_header, corner_rows)
    rst += heading(4, "Cell Types")
    rst += wrap("The buffers of each class are listed below by their cell in the final layout.")
    rst += [""] + rst_table(type_header, type_rows)
    rst += heading(5, "Scan Paths by Clock Leaf")
    rst += wrap("Every scan path of the layout is listed below by whether its two flops share the "
                "net at their clock pins, with the hold buffers that it passes.")
    rst += [""] + rst_table(leaf_header, leaf_rows)
    if notes:
        rst += heading(6, "Notes")
        for note in notes:
            rst += wrap(note) + [""]
        rst.pop()

    write(arguments.text, text)
    write(arguments.rst, rst)
    print("\n".join(text))


# -----------------------------------------------------------------------------
# End list
# -----------------------------------------------------------------------------

def end_list(arguments):
    netlist = Netlist(Layout(os.path.join(arguments.layout, "final.def")))
    if not netlist.hold:
        raise ReportError(f"{arguments.layout}/final.def holds no hold buffers")
    trees = trees_of(netlist)
    keys = [end_key(netlist, instance, pin) for tree in trees for instance, pin in tree.ends]
    write(arguments.output, keys)
    print(f"{len(keys):,} buffered ends of {len(trees):,} trees written to {arguments.output}")


# -----------------------------------------------------------------------------
# Command line
# -----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)

    ends = commands.add_parser("ends", help="list the buffered ends for hold_slack.tcl")
    ends.add_argument("--layout", required=True, help="folder of final.def")
    ends.add_argument("--output", required=True)

    table = commands.add_parser("table", help="write the hold-buffer table")
    table.add_argument("--layout", required=True, help="folder of cts.def, routed.def and final.def")
    table.add_argument("--slack", action="append", default=[], metavar="CORNER=TSV",
                       help="output of hold_slack.tcl, once for SS and once for FF")
    table.add_argument("--run", default="", help="run number, such as 006; none for an unnumbered run")
    table.add_argument("--commit", required=True)
    table.add_argument("--rst", required=True)
    table.add_argument("--text", required=True)

    arguments = parser.parse_args()
    if arguments.command == "table":
        if arguments.run and not re.fullmatch(r"\d{3}", arguments.run):
            parser.error(f"--run takes a run number such as 006, not {arguments.run}")
        if not re.fullmatch(r"[0-9a-f]{7,40}", arguments.commit):
            parser.error(f"--commit takes a commit hash, not {arguments.commit}")

    try:
        if arguments.command == "ends":
            end_list(arguments)
        else:
            report(arguments)
    except ReportError as error:
        print(f"FAIL  {error}", file=sys.stderr)
        sys.exit(1)


if __name__ == "__main__":
    main()
