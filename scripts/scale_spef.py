#!/usr/bin/env python3
# =============================================================================
# scale_spef.py : parasitics of a timing-model session
# =============================================================================

# A model writer sets the constraints' derates and port loads aside, so both
# go in through the parasitics:
#   - every resistance and every capacitance is scaled by the square root of
#     the net-delay derate of one side, which scales each RC wire delay by the
#     derate. Scaling the resistances alone left the late setup arcs of two
#     large nets 0.56 ps short at FF, because the higher resistance shields
#     part of the load from the driver; with the capacitances scaled as well,
#     each driver sees a little more load on the late side and a little less
#     on the early side, which errs toward the safe side of every arc;
#   - each output's load from the constraints stands at its port node, so that
#     the writer's arrival at the port holds the port net's own wire delay
#     into that load. The writer gives the port that capacitance too, and the
#     merge of the models takes it off again.

import argparse
import math
import re
import sys
from pathlib import Path

RESISTOR = re.compile(r"^(\d+)\s+(\S+)\s+(\S+)\s+(\S+)\s*$")
CAPACITOR = re.compile(r"^(\d+\s+\S+(?:\s+\S+)?)\s+(\S+)\s*$")
PORT_LOAD = re.compile(r"^set_load\s+-pin_load\s+(\S+)\s+\[get_ports\s+\{([^}]+)\}\]\s*$")
UNITS = {"FF": 1e-15, "PF": 1e-12, "NF": 1e-9}


def net_derate(constraints, side):
    """The net-delay derate of one side, for every net, from the timer's constraints."""
    found = []
    for line in constraints.read_text().splitlines():
        words = line.split()
        if not words or words[0] != "set_timing_derate" or f"-{side}" not in words:
            continue
        kinds = [word for word in words[1:] if word.startswith("-") and word not in ("-early", "-late")]
        values = [word for word in words[1:] if not word.startswith("-")]
        if kinds in ([], ["-net_delay"]) and len(values) == 1:
            found.append(float(values[0]))
        elif "-net_delay" in kinds or ("[" in line and "-cell_delay" not in kinds):
            sys.exit(f"{constraints}: net derate not understood: {line}")
    if len(found) != 1:
        sys.exit(f"{constraints}: {len(found)} {side} net derates for every net, one expected")
    return found[0]


def port_loads(constraints):
    """Pin loads of the constraints by port, in fF, the unit of the kit's libraries."""
    loads = {}
    for line in constraints.read_text().splitlines():
        if match := PORT_LOAD.match(line.strip()):
            loads[match.group(2)] = float(match.group(1))
    return loads


def write_net(writer, lines, output_ports, loads, unit):
    """One net, with the load of its output port at the port node."""
    ports = [words[1] for words in (line.split() for line in lines)
             if len(words) >= 3 and words[0] == "*P" and words[2] == "O" and words[1] in output_ports]
    if not ports:
        writer.writelines(lines)
        return 0
    if len(ports) != 1 or ports[0] not in loads:
        sys.exit(f"net {lines[0].split()[1]}: output ports {ports}, or no load for it in the constraints")
    added = loads[ports[0]] * 1e-15 / unit
    header = lines[0].split()
    lines[0] = f"*D_NET {header[1]} {float(header[2]) + added:.6g}\n"
    start = next(number for number, line in enumerate(lines) if line.startswith("*CAP"))
    end = next(number for number in range(start + 1, len(lines)) if lines[number].startswith("*"))
    index = max([int(line.split()[0]) for line in lines[start + 1:end] if line.strip()] or [0]) + 1
    lines.insert(end, f"{index} {ports[0]} {added:.6g}\n")
    writer.writelines(lines)
    return 1


def scale(source, target, factor, loads):
    section = None
    scaled = nets = loaded = 0
    unit = None
    output_ports = set()
    net = None
    with open(source) as reader, open(target, "w") as writer:
        for number, line in enumerate(reader, 1):
            words = line.split()
            word = words[0] if words else ""
            if word.startswith("*"):
                section = word
            if word == "*C_UNIT":
                unit = float(words[1]) * UNITS[words[2].upper()]
            elif section == "*PORTS" and not word.startswith("*") and len(words) == 2 and words[1] == "O":
                output_ports.add(words[0])
            elif section == "*RES" and word and not word.startswith("*"):
                match = RESISTOR.match(line)
                if not match:
                    sys.exit(f"{source}:{number}: resistor not understood: {line.rstrip()}")
                index, first, second, value = match.groups()
                line = f"{index} {first} {second} {float(value) * factor:.6g}\n"
                scaled += 1
            elif section == "*CAP" and word and not word.startswith("*"):
                match = CAPACITOR.match(line)
                if not match:
                    sys.exit(f"{source}:{number}: capacitor not understood: {line.rstrip()}")
                line = f"{match.group(1)} {float(match.group(2)) * factor:.6g}\n"

            if word == "*D_NET":
                if len(words) != 3:
                    sys.exit(f"{source}:{number}: net header not understood: {line.rstrip()}")
                line = f"*D_NET {words[1]} {float(words[2]) * factor:.6g}\n"
                net = []
                nets += 1
            if net is None:
                writer.write(line)
                continue
            net.append(line)
            if word == "*END":
                if unit is None:
                    sys.exit(f"{source}: no *C_UNIT before the first net")
                loaded += write_net(writer, net, output_ports, loads, unit)
                net = None
        if net is not None:
            sys.exit(f"{source}: the last net has no *END")
    return nets, scaled, loaded, len(output_ports)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--constraints", type=Path, required=True,
                        help="constraints as written back by the timer")
    parser.add_argument("--side", choices=("early", "late"), required=True)
    parser.add_argument("source", type=Path)
    parser.add_argument("target", type=Path)
    options = parser.parse_args()

    derate = net_derate(options.constraints, options.side)
    loads = port_loads(options.constraints)
    nets, scaled, loaded, outputs = scale(options.source, options.target, math.sqrt(derate), loads)
    if nets == 0 or scaled == 0:
        sys.exit(f"{options.source}: no nets or no resistors found")
    if loaded != outputs:
        sys.exit(f"{options.source}: a load went to {loaded} of {outputs} output ports")
    print(f"{options.target.name}: resistors and capacitors of {nets} nets scaled by the root of {derate}, "
          f"loads of the constraints at {loaded} output ports")


if __name__ == "__main__":
    main()
