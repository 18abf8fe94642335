#!/usr/bin/env python3
"""A top netlist that holds one instance of a timing model, each pin on a top port of its name."""

import argparse
import re
import sys


def read_pins(path):
    """The cell's name and its pins in file order, each with its direction."""
    cell = None
    pins = []
    with open(path) as lib:
        for line in lib:
            match = re.match(r'\s*cell\s*\(\s*"?([^")\s]+)"?\s*\)', line)
            if match:
                if cell is not None:
                    raise SystemExit("%s holds more than one cell" % path)
                cell = match.group(1)
                continue
            match = re.match(r'\s*pin\s*\(\s*"?([^")\s]+)"?\s*\)', line)
            if match and cell is not None:
                pins.append([match.group(1), None])
                continue
            match = re.match(r'\s*direction\s*:\s*(\w+)\s*;', line)
            if match and pins and pins[-1][1] is None:
                pins[-1][1] = match.group(1)
    if cell is None or not pins:
        raise SystemExit("%s: no cell or no pins" % path)
    for name, direction in pins:
        if direction not in ("input", "output", "inout"):
            raise SystemExit("%s: pin %s has no direction" % (path, name))
    return cell, pins


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lib", required=True)
    parser.add_argument("--top", required=True, help="module name of the top")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    cell, pins = read_pins(args.lib)

    # Bits of one bus become one vector port
    ports = {}
    order = []
    for name, direction in pins:
        match = re.match(r"^(\w+)\[(\d+)\]$", name)
        base, index = (match.group(1), int(match.group(2))) if match else (name, None)
        if base not in ports:
            ports[base] = [direction, []]
            order.append(base)
        if ports[base][0] != direction:
            raise SystemExit("%s: bus %s mixes directions" % (args.lib, base))
        if index is not None:
            ports[base][1].append(index)

    lines = ["module %s (%s);" % (args.top, ", ".join(order))]
    for base in order:
        direction, bits = ports[base]
        if bits:
            if sorted(bits) != list(range(len(bits))):
                raise SystemExit("%s: bus %s has bits %s" % (args.lib, base, sorted(bits)))
            lines.append("  %s [%d:0] %s;" % (direction, len(bits) - 1, base))
        else:
            lines.append("  %s %s;" % (direction, base))
    lines.append("  %s u_block (" % cell)
    lines.append(",\n".join("    .%s(%s)" % (base, base) for base in order))
    lines.append("  );")
    lines.append("endmodule")
    with open(args.out, "w") as out:
        out.write("\n".join(lines) + "\n")
    print("%s: %d pins of %s on %d ports" % (args.out, len(pins), cell, len(order)))
    return 0


if __name__ == "__main__":
    sys.exit(main())
