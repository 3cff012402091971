#!/usr/bin/env python3
# =============================================================================
# scan_chains.py : scan flop counts and a broken-chain netlist copy
# =============================================================================

import argparse
import csv
import re
import sys
from pathlib import Path

OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "H", "L", "CON", "SN"}
CHAIN_CLOCKS = ("clk", "pclk")

# One cell instance with named pins, as the layout tool writes it
INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*)\)\s*$", re.S)
PIN = re.compile(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)")


def read_netlist(path):
    text = Path(path).read_text()
    body = text[text.index(";", text.index("module")) + 1:]
    instances = {}
    for statement in body.split(";"):
        match = INSTANCE.match(statement)
        if not match or match.group(1) in ("input", "output", "wire", "module"):
            continue
        cell, name, connections = match.groups()
        instances[name] = (cell, dict(PIN.findall(connections)))
    return text, instances


def net_maps(instances):
    drivers = {}
    loads = {}
    for name, (cell, pins) in instances.items():
        for pin, net in pins.items():
            if pin in OUTPUT_PINS:
                drivers[net] = name
            else:
                loads.setdefault(net, []).append((name, pin))
    return drivers, loads


def clock_of(instances, drivers, name):
    """Clock port and inversion count behind a flop's clock pin."""
    net = instances[name][1]["CLK"]
    inversions = 0
    while net not in CHAIN_CLOCKS:
        driver = drivers.get(net)
        if driver is None:
            return net, inversions
        cell, pins = instances[driver]
        if cell.startswith("ICG"):
            net = pins["CLK"]
        elif cell.startswith(("BUF", "HB")):
            net = pins["A"]
        elif cell.startswith("INV"):
            net = pins["A"]
            inversions += 1
        else:
            return net, inversions
    return net, inversions


def spare_flops(arguments):
    """Unused flops of the spare table, and used names that the table lacks."""
    lines = [line for line in Path(arguments.spares).read_text().splitlines() if not line.startswith("#")]
    table = {row["instance"]: row["kind"] for row in csv.DictReader(lines)}
    used = set()
    if arguments.used:
        used = {line.strip() for line in Path(arguments.used).read_text().splitlines()
                if line.strip() and not line.startswith("#")}
    unused = {name for name, kind in table.items() if kind == "flop" and name not in used}
    return unused, sorted(used - set(table))


def count(arguments):
    _, instances = read_netlist(arguments.netlist)
    drivers, _ = net_maps(instances)
    flops = {clock: 0 for clock in CHAIN_CLOCKS}
    problems = []
    spares = set()
    if arguments.spares:
        spares, unknown = spare_flops(arguments)
        problems += [f"{name}: named as used but not in the spare table" for name in unknown]
        problems += [f"{name}: spare flop missing from the netlist" for name in sorted(spares - set(instances))]
    left_out = []
    for name, (cell, _) in sorted(instances.items()):
        if re.match(r"(SDFL|DFFL|DLL|DHL)", cell):
            problems.append(f"{name}: {cell} is not a rising-edge flop")
        if not cell.startswith("SDF"):
            continue
        clock, inversions = clock_of(instances, drivers, name)
        if name in spares:
            if clock in CHAIN_CLOCKS:
                problems.append(f"{name}: unused spare clocked by {clock}")
            left_out.append(f"{name}: unused spare, clock pin on {clock}")
        elif clock not in CHAIN_CLOCKS or inversions % 2:
            problems.append(f"{name}: clocked by {clock} with {inversions} inversions")
        else:
            flops[clock] += 1
    for line in left_out + problems:
        print(line, file=sys.stderr)
    if arguments.spares:
        print(f"spare flops left out: {len(left_out)}", file=sys.stderr)
    print(f"scan flops: clk {flops['clk']}, pclk {flops['pclk']}", file=sys.stderr)
    print(f"+clk_flops={flops['clk']} +pclk_flops={flops['pclk']}")
    return 1 if problems else 0


def chain_flops(instances, loads, chain):
    """Flops of one chain in shift order, from its scan_in port."""
    flops = []
    nets = [f"scan_in[{chain}]"]
    while nets:
        net = nets.pop()
        for name, pin in loads.get(net, []):
            cell, pins = instances[name]
            if cell.startswith("SDF") and pin == "SI":
                flops.append(name)
                nets.append(pins["QN"])
            elif cell.startswith(("BUF", "HB", "INV")):
                nets.append(pins["Y"])
    return flops


def break_chain(arguments):
    text, instances = read_netlist(arguments.netlist)
    _, loads = net_maps(instances)
    flops = chain_flops(instances, loads, arguments.chain)
    if len(flops) < 3:
        print(f"chain {arguments.chain} has {len(flops)} flops", file=sys.stderr)
        return 1

    # The middle flop's scan input is held low, as an open would leave it
    victim = flops[len(flops) // 2]
    net = instances[victim][1]["SI"]
    head = re.escape(instances[victim][0]) + r"\s+" + re.escape(victim) + r"\s*\("
    start = re.search(head, text).start()
    end = text.index(";", start)
    statement = re.sub(r"\.SI\(\s*" + re.escape(net) + r"\s*\)", ".SI(1'b0)", text[start:end])
    Path(arguments.output).write_text(text[:start] + statement + text[end:])
    print(f"chain {arguments.chain}: {len(flops)} flops, SI of flop {len(flops) // 2} "
          f"({victim}) held low", file=sys.stderr)
    return 0


parser = argparse.ArgumentParser()
commands = parser.add_subparsers(dest="command", required=True)

count_parser = commands.add_parser("count", help="scan flops of each chain clock, as plusargs")
count_parser.add_argument("netlist")
count_parser.add_argument("--spares", help="spare table; its unused flops are left out")
count_parser.add_argument("--used", help="spares taken into use, one a line")
count_parser.set_defaults(run=count)

break_parser = commands.add_parser("break", help="copy of the netlist with one chain cut")
break_parser.add_argument("netlist")
break_parser.add_argument("output")
break_parser.add_argument("--chain", type=int, default=3)
break_parser.set_defaults(run=break_chain)

arguments = parser.parse_args()
if getattr(arguments, "used", None) and not arguments.spares:
    parser.error("--used needs --spares")
sys.exit(arguments.run(arguments))
