#!/usr/bin/env python3
"""Compare two DEF files of one block: cells added, removed, moved and
resized, nets whose connections or wiring differ, and the other sections.

Prints one line per difference (at most --show of each kind) and a count
line for each kind, and exits 1 when --expect is given and a count differs
from it, or when a file cannot be read.
"""

import argparse
import re
import sys

SECTIONS = ("COMPONENTS", "NETS", "SPECIALNETS", "PINS")


def read_def(path):
    """Return the header text and, for each section, {name: statement text}."""
    with open(path) as handle:
        text = handle.read()
    sections = {}
    header = []
    position = 0
    pattern = re.compile(r"^(%s) \d+ ;\n(.*?)^END \1\n" % "|".join(SECTIONS), re.M | re.S)
    for match in pattern.finditer(text):
        header.append(text[position:match.start()])
        position = match.end()
        entries = {}
        for statement in re.split(r"\n(?=\s*- )", match.group(2).strip("\n")):
            statement = statement.strip()
            if not statement:
                continue
            name = statement.split()[1]
            if name in entries:
                raise ValueError("%s: %s %s appears twice" % (path, match.group(1), name))
            entries[name] = statement
        sections[match.group(1)] = entries
    header.append(text[position:])
    missing = [name for name in SECTIONS if name not in sections]
    if missing:
        raise ValueError("%s: no %s section" % (path, ", ".join(missing)))
    return "".join(header), sections


def component(statement):
    """Master and placement of one COMPONENTS statement."""
    words = statement.replace(";", " ").split()
    master = words[2]
    place = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", statement)
    return master, place.groups() if place else None


def net_parts(statement):
    """Connections and the wiring of one NETS statement."""
    head, _, wiring = statement.partition("+ ROUTED")
    connections = sorted(re.findall(r"\( (\S+) (\S+) \)", head))
    return connections, wiring


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--start", required=True, help="DEF before the change")
    parser.add_argument("--final", required=True, help="DEF after the change")
    parser.add_argument("--show", type=int, default=20, help="lines shown of each kind")
    parser.add_argument("--expect", action="append", default=[], metavar="KIND=COUNT",
                        help="a count that must match, such as cells_added=1")
    args = parser.parse_args()
    try:
        start_header, start = read_def(args.start)
        final_header, final = read_def(args.final)
    except (OSError, ValueError, AttributeError) as error:
        print("def_diff: FAIL %s" % error)
        return 1

    kinds = {name: [] for name in ("cells_added", "cells_removed", "cells_moved", "cells_resized",
                                   "nets_added", "nets_removed", "nets_reconnected", "nets_rerouted",
                                   "special_nets_changed", "pins_changed")}
    before, after = start["COMPONENTS"], final["COMPONENTS"]
    for name in sorted(set(after) - set(before)):
        kinds["cells_added"].append("%s %s" % (name, component(after[name])[0]))
    for name in sorted(set(before) - set(after)):
        kinds["cells_removed"].append("%s %s" % (name, component(before[name])[0]))
    for name in sorted(set(before) & set(after)):
        master_a, place_a = component(before[name])
        master_b, place_b = component(after[name])
        if place_a != place_b:
            kinds["cells_moved"].append("%s %s -> %s" % (name, place_a, place_b))
        if master_a != master_b:
            kinds["cells_resized"].append("%s %s -> %s" % (name, master_a, master_b))
    before, after = start["NETS"], final["NETS"]
    kinds["nets_added"] = sorted(set(after) - set(before))
    kinds["nets_removed"] = sorted(set(before) - set(after))
    for name in sorted(set(before) & set(after)):
        connections_a, wiring_a = net_parts(before[name])
        connections_b, wiring_b = net_parts(after[name])
        if connections_a != connections_b:
            kinds["nets_reconnected"].append(name)
        if wiring_a != wiring_b:
            kinds["nets_rerouted"].append(name)
    for section, kind in (("SPECIALNETS", "special_nets_changed"), ("PINS", "pins_changed")):
        a, b = start[section], final[section]
        kinds[kind] = sorted(name for name in set(a) | set(b) if a.get(name) != b.get(name))
    header_a = re.sub(r"^COMPONENTS.*$", "", start_header, flags=re.M)
    header_b = re.sub(r"^COMPONENTS.*$", "", final_header, flags=re.M)

    for kind, items in kinds.items():
        for item in items[:args.show]:
            print("%s: %s" % (kind, item))
        if len(items) > args.show:
            print("%s: ... %d more" % (kind, len(items) - args.show))
    for kind, items in kinds.items():
        print("COUNT %s %d" % (kind, len(items)))
    print("COUNT header_changed %d" % (header_a != header_b))

    failed = False
    for item in args.expect:
        kind, _, count = item.partition("=")
        counts = {kind: len(items) for kind, items in kinds.items()}
        counts["header_changed"] = int(header_a != header_b)
        if kind not in counts or not count.isdigit():
            print("def_diff: FAIL unknown expectation %s" % item)
            failed = True
        elif counts[kind] != int(count):
            print("def_diff: FAIL %s is %d, expected %s" % (kind, counts[kind], count))
            failed = True
    if args.expect and not failed:
        print("def_diff: PASS, every count as expected")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
