#!/usr/bin/env python3
"""Clock gates of a routed layout: the registers behind each and how far they stand from it."""

import argparse
import math
import re
import sys
from collections import defaultdict

DEF_UNITS = 1000.0


def read_netlist(path):
    """Instances as name -> (cell, {pin: net})."""
    text = open(path).read()
    instances = {}
    for cell, name, body in re.findall(r"\n\s*(\w+)\s+(\\?\S+)\s*\((.*?)\);", text, re.S):
        if cell in ("module", "input", "output", "wire", "inout"):
            continue
        pins = {pin: net.strip() for pin, net in re.findall(r"\.(\w+)\(([^()]*)\)", body)}
        instances[name.lstrip("\\")] = (cell, pins)
    return instances


def read_places(path):
    """Placed components as name -> (x, y) in um."""
    places = {}
    inside = False
    for line in open(path):
        if line.startswith("COMPONENTS"):
            inside = True
            continue
        if line.startswith("END COMPONENTS"):
            break
        if not inside:
            continue
        match = re.match(r"\s*-\s+(\S+)\s+(\S+).*?\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)
        if match:
            name = match.group(1).replace("\\", "")
            places[name] = (int(match.group(3)) / DEF_UNITS, int(match.group(4)) / DEF_UNITS)
    return places


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    instances = read_netlist(args.netlist)
    places = read_places(args.def_file)
    if not instances or not places:
        sys.exit("gate_report: no instances in %s or no components in %s" % (args.netlist, args.def_file))

    loads = defaultdict(list)
    driver_of = {}
    for name, (cell, pins) in instances.items():
        for pin, net in pins.items():
            if pin in ("Y", "GCLK", "QN", "Q"):
                driver_of[name] = net
            elif pin in ("A", "CLK"):
                loads[net].append((name, cell, pin))

    # Registers behind a gate, through the buffers of its tree
    def registers(net, seen):
        found = []
        for name, cell, pin in loads.get(net, []):
            if cell.startswith(("SDF", "DFF")) and pin == "CLK":
                found.append(name)
            elif cell.startswith("BUF") and pin == "A" and name not in seen:
                seen.add(name)
                found += registers(driver_of[name], seen)
        return found

    gates = sorted(name for name, (cell, _) in instances.items() if cell.startswith("ICG"))
    if not gates:
        sys.exit("gate_report: no clock gate in %s" % args.netlist)
    rows = []
    missing = []
    for gate in gates:
        behind = registers(driver_of[gate], set())
        if gate not in places or any(register not in places for register in behind):
            missing.append(gate)
            continue
        if not behind:
            missing.append(gate)
            continue
        gx, gy = places[gate]
        cx = sum(places[r][0] for r in behind) / len(behind)
        cy = sum(places[r][1] for r in behind) / len(behind)
        farthest = max(abs(places[r][0] - gx) + abs(places[r][1] - gy) for r in behind)
        rows.append((gate, instances[gate][0], len(behind), abs(cx - gx) + abs(cy - gy), farthest))
    if missing:
        sys.exit("gate_report: %d gates without placed registers, such as %s" % (len(missing), missing[0]))

    gated = sum(row[2] for row in rows)
    to_centre = sorted(row[3] for row in rows)
    median = to_centre[len(to_centre) // 2]
    with open(args.out, "w") as out:
        out.write("gate\tcell\tregisters\tto_centre_um\tfarthest_um\n")
        for row in rows:
            out.write("%s\t%s\t%d\t%.1f\t%.1f\n" % row)
    print("gates %d, registers behind them %d, registers per gate %d to %d" %
          (len(rows), gated, min(r[2] for r in rows), max(r[2] for r in rows)))
    print("gate to its registers' centre: median %.1f um, largest %.1f um; farthest register %.1f um" %
          (median, to_centre[-1], max(r[4] for r in rows)))


if __name__ == "__main__":
    main()
