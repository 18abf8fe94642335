#!/usr/bin/env python3
"""Bad and good inputs for the metal-only check, made from a start DEF."""

import argparse
import re
import sys

FILLER_MASTER = "DECAPx2_ASAP7_75t_R"
ADDED_MASTER = "NAND2x1_ASAP7_75t_R"
ADDED_NAME = "spare_extra_nand2"
COMPONENT = re.compile(r"^(\s*- )(\S+) (\S+)(.*\+ (?:PLACED|FIXED) \( )(-?\d+) (-?\d+)( \) \S+.*)$")
M2_SEGMENT = re.compile(r"^(\s*NEW M2 \( )(\d+) (\d+)( \) \( )(\d+)( \* \)\s*)$")


def site_step(lines, y):
    for line in lines:
        tokens = line.split()
        if tokens and tokens[0] == "ROW" and int(tokens[4]) == y:
            return int(tokens[tokens.index("STEP") + 1])
    sys.exit("metal_only_faults: no row at y %d" % y)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--fault", required=True, choices=("move", "add", "reroute", "rewire"))
    parser.add_argument("--out", required=True)
    parser.add_argument("--name-out", required=True, help="file that receives the changed instances or nets")
    args = parser.parse_args()

    with open(args.def_file) as handle:
        lines = handle.readlines()
    section = None
    target = None
    spares = []
    nets_header = None
    tie_net = None
    for number, line in enumerate(lines):
        tokens = line.split()
        if not tokens:
            continue
        if tokens[0] in ("COMPONENTS", "NETS") and section is None:
            section = tokens[0]
            if section == "NETS":
                nets_header = number
        elif tokens[0] == "END" and tokens[1:] == [section]:
            section = None
        elif section == "COMPONENTS":
            match = COMPONENT.match(line)
            if not match:
                continue
            name, master = match.group(2), match.group(3)
            group = re.fullmatch(r"spare_(\d+)_nand2", name)
            if args.fault == "move" and group:
                spares.append((int(group.group(1)), number))
            if args.fault == "add" and master == FILLER_MASTER and name.startswith("FILLER_") and target is None:
                target = number
            if name == ADDED_NAME:
                sys.exit("metal_only_faults: %s is already placed" % ADDED_NAME)
        elif section == "NETS" and tokens[:2] == ["-", "spare_0_low"]:
            tie_net = number
        elif section == "NETS" and args.fault == "reroute" and target is None:
            if M2_SEGMENT.match(line) and not line.rstrip().endswith(";"):
                target = number

    # One spare moved by one site in x, the lowest group's NAND2
    if args.fault == "move":
        if not spares:
            sys.exit("metal_only_faults: no spare NAND2 in %s" % args.def_file)
        target = min(spares)[1]
        match = COMPONENT.match(lines[target])
        step = site_step(lines, int(match.group(6)))
        x = int(match.group(5)) + step
        lines[target] = "%s%s %s%s%d %s%s\n" % (match.group(1), match.group(2), match.group(3), match.group(4), x,
                                              match.group(6), match.group(7))
        changed = match.group(2)
        note = "%s moved by %d DEF units in x" % (changed, step)

    # A NAND2 in place of a decap of the same width, so the count stays
    elif args.fault == "add":
        if target is None:
            sys.exit("metal_only_faults: no %s filler in %s" % (FILLER_MASTER, args.def_file))
        match = COMPONENT.match(lines[target])
        lines[target] = "%s%s %s + PLACED ( %s %s%s\n" % (match.group(1), ADDED_NAME, ADDED_MASTER, match.group(5),
                                                         match.group(6), match.group(7))
        changed = ADDED_NAME
        note = "%s %s placed where %s %s stood, which is removed" % (ADDED_NAME, ADDED_MASTER, match.group(2),
                                                                      FILLER_MASTER)

    # Group 0's NAND2 input A taken off its tie net onto a net of its own,
    # with no routing, as an ECO's connection change is seen in the DEF
    elif args.fault == "rewire":
        pin = "( spare_0_nand2 A ) "
        if tie_net is None or pin not in lines[tie_net]:
            sys.exit("metal_only_faults: no %sin spare_0_low" % pin)
        lines[tie_net] = lines[tie_net].replace(pin, "", 1)
        count = int(lines[nets_header].split()[1])
        lines[nets_header] = "NETS %d ;\n" % (count + 1)
        lines.insert(nets_header + 1, "    - spare_0_eco ( spare_0_nand2 A ) + USE SIGNAL ;\n")
        changed = "spare_0_eco\nspare_0_low"
        note = "spare_0_nand2 A moved from spare_0_low to the new net spare_0_eco"

    # One M2 wire of a signal net one M2 pitch longer, the connections kept
    else:
        if target is None:
            sys.exit("metal_only_faults: no M2 segment to change in %s" % args.def_file)
        match = M2_SEGMENT.match(lines[target])
        start_x, end_x = int(match.group(2)), int(match.group(5))
        end_x = end_x + 36 if end_x > start_x else end_x - 36
        lines[target] = "%s%s %s%s%d%s" % (match.group(1), match.group(2), match.group(3), match.group(4), end_x,
                                           match.group(6))
        net = target
        while not lines[net].lstrip().startswith("- "):
            net -= 1
        changed = lines[net].split()[1]
        note = "net %s: one M2 wire ends 36 DEF units further" % changed

    with open(args.out, "w") as handle:
        handle.writelines(lines)
    with open(args.name_out, "w") as handle:
        handle.write(changed + "\n")
    print("metal_only_faults: %s: %s" % (args.fault, note))


if __name__ == "__main__":
    main()
