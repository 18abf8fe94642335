#!/usr/bin/env python3
"""Arc slacks of the hand-off's timing models at a top against the sign-off's own timing tables."""

import argparse
import collections
import fnmatch
import os
import re
import sys

import handoff_signoff_compare
from handoff_signoff_compare import CompareError, file_digest, number


# Liberty

TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[A-Za-z_0-9.+\-!\[\]$\']+|[(){}:;,]')


def liberty_groups(path):
    """The library as nested (name, arguments, attributes, subgroups) tuples."""
    text = open(path).read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S).replace("\\\n", " ")
    tokens = TOKEN.findall(text)
    position = 0

    def group():
        nonlocal position
        name = tokens[position]
        arguments = []
        position += 2
        while tokens[position] != ")":
            if tokens[position] != ",":
                arguments.append(tokens[position].strip('"'))
            position += 1
        position += 1
        if tokens[position] == ";":
            position += 1
            return name, arguments, None
        if tokens[position] != "{":
            raise CompareError("%s: unparsed group %s at token %d" % (path, name, position))
        position += 1
        attributes = {}
        groups = []
        while tokens[position] != "}":
            if tokens[position + 1] == ":":
                attributes[tokens[position]] = tokens[position + 2].strip('"')
                position += 3
                if tokens[position] == ";":
                    position += 1
            elif tokens[position + 1] == "(":
                child = group()
                if child[2] is None:
                    attributes.setdefault(child[0], []).append(child[1])
                else:
                    groups.append(child)
            else:
                raise CompareError("%s: unparsed token %s at %d" % (path, tokens[position], position))
        position += 1
        return name, arguments, attributes, groups

    library = group()
    return library


def floats(text):
    return [float(value) for value in text.split(",") if value.strip()]


def read_model(path):
    """Cell name, pins by name with their direction, timing groups (each with its tables) and capacitance."""
    library = liberty_groups(path)
    templates = {}
    cells = []
    for child in library[3]:
        if child[0] == "lu_table_template":
            attributes = child[2]
            axes = []
            for number_of in ("1", "2"):
                if "variable_" + number_of in attributes:
                    axes.append((attributes["variable_" + number_of],
                                 floats(attributes["index_" + number_of][0][0])))
            templates[child[1][0]] = axes
        elif child[0] == "cell":
            cells.append(child)
    if len(cells) != 1:
        raise CompareError("%s holds %d cells" % (path, len(cells)))
    cell = cells[0]
    pins = {}

    def add_pin(group, direction):
        timings = []
        for timing in group[3]:
            if timing[0] != "timing":
                continue
            tables = []
            for table in timing[3]:
                if table[0] not in ("cell_rise", "cell_fall", "rise_constraint", "fall_constraint"):
                    continue
                template = templates.get(table[1][0], [])
                axes = []
                for axis, (variable, index) in enumerate(template):
                    own = table[2].get("index_%d" % (axis + 1))
                    axes.append((variable, floats(own[0][0]) if own else index))
                values = [floats(row) for row in table[2]["values"][0]]
                tables.append((table[0], axes, values))
            timings.append((timing[2].get("related_pin"), timing[2].get("timing_type"), tables))
        pins[group[1][0]] = (group[2].get("direction", direction), timings, float(group[2].get("capacitance", 0)))

    for child in cell[3]:
        if child[0] == "pin":
            add_pin(child, None)
        elif child[0] == "bus":
            for bit in child[3]:
                if bit[0] == "pin":
                    add_pin(bit, child[2].get("direction"))
    return cell[1][0], pins


# Linear interpolation between two index points misses a table's curvature
# by at most h^2/8 of its second derivative, estimated from the neighbouring
# points. Only the intervals that hold the top's operating range count.

def brackets(index, low, high):
    """Intervals of an index that meet [low, high], the last one beyond its end."""
    found = [k for k in range(len(index) - 1) if index[k] <= high and index[k + 1] >= low]
    return found or [len(index) - 2]


def axis_bound(index, values, intervals):
    bound = 0.0
    for low in intervals:
        curvature = 0.0
        for start in (low - 1, low):
            if start < 0 or start + 2 >= len(index):
                continue
            x0, x1, x2 = index[start:start + 3]
            f0, f1, f2 = values[start:start + 3]
            if x2 > x1 > x0:
                curvature = max(curvature, abs(2 * ((f2 - f1) / (x2 - x1) - (f1 - f0) / (x1 - x0)) / (x2 - x0)))
        height = index[low + 1] - index[low]
        bound = max(bound, height * height * curvature / 8)
    return bound


def table_bound(axes, values, ranges):
    """Interpolation bound of one table where each axis is read within its (low, high) range."""
    if len(axes) == 1:
        if len(axes[0][1]) < 2:
            return 0.0
        return axis_bound(axes[0][1], values[0], brackets(axes[0][1], *ranges[0]))
    if len(axes) != 2 or len(axes[0][1]) < 2 or len(axes[1][1]) < 2:
        return 0.0
    first = brackets(axes[0][1], *ranges[0])
    second = brackets(axes[1][1], *ranges[1])
    rows = {k for low in first for k in (low, low + 1)}
    columns = {k for low in second for k in (low, low + 1)}
    along_second = max(axis_bound(axes[1][1], values[row], second) for row in rows)
    along_first = max(axis_bound(axes[0][1], [row[column] for row in values], first) for column in columns)
    return along_first + along_second


def arc_bound(pin, pins, slews, load):
    """The pin's largest interpolation bound over its delay and check tables at the top's slews and load."""
    bound = 0.0
    for related, timing_type, tables in pins[pin][1]:
        if not timing_type or not (timing_type.startswith(("setup", "hold")) or timing_type.endswith("_edge")):
            continue
        clock = slews.get(related)
        if clock is None:
            raise CompareError("no slew at the model's clock pin %s" % related)
        for _, axes, values in tables:
            ranges = []
            for variable, _ in axes:
                if variable == "related_pin_transition" or (variable == "input_net_transition"
                                                             and pins[pin][0] == "output"):
                    ranges.append(clock)
                elif "capacitance" in variable:
                    ranges.append((load, load))
                else:
                    ranges.append(slews[pin])
            if values and values[0]:
                bound = max(bound, table_bound(axes, values, ranges))
    return bound


def clock_tree_ranges(pins):
    """The model's own insertion of each clock pin, least to largest over its tables."""
    ranges = {}
    for name, (_, timings, _) in pins.items():
        values = [value for _, timing_type, tables in timings
                  if timing_type in ("min_clock_tree_path", "max_clock_tree_path")
                  for _, _, rows in tables for row in rows for value in row]
        if values:
            ranges[name] = (min(values), max(values))
    return ranges


# Parasitics

def port_wire_delays(path, ports):
    """Elmore delay in ps from each port's node to the farthest node of its net.

    At the top the port's driver sees the model pin's lumped capacitance, while
    the model's own arc already holds the wire from the pin, so the two readings
    can part by up to this wire delay.
    """
    names = {}
    delays = {}
    scale_c = scale_r = None
    section = None
    net = None
    with open(path) as spef:
        for line in spef:
            if line.startswith("*C_UNIT"):
                value, unit = line.split()[1:3]
                scale_c = float(value) * {"PF": 1e3, "FF": 1.0}[unit.upper()]
            elif line.startswith("*R_UNIT"):
                value, unit = line.split()[1:3]
                scale_r = float(value) * {"OHM": 1e-3, "KOHM": 1.0}[unit.upper()]
            elif line.startswith("*NAME_MAP"):
                section = "map"
            elif line.startswith("*PORTS"):
                section = None
            elif section == "map" and line.startswith("*"):
                fields = line.split()
                if len(fields) == 2:
                    names[fields[0]] = fields[1]
            elif line.startswith("*D_NET"):
                net = {"port": None, "cap": collections.defaultdict(float), "res": []}
                section = "net"
            elif net is None:
                continue
            elif line.startswith("*CONN"):
                section = "conn"
            elif line.startswith("*CAP"):
                section = "cap"
            elif line.startswith("*RES"):
                section = "res"
            elif line.startswith("*END"):
                if net["port"] in ports:
                    delays[net["port"]] = elmore(net, scale_r * scale_c)
                net = None
                section = None
            elif section == "conn" and line.startswith("*P "):
                node = line.split()[1]
                net["node"] = node
                net["port"] = names.get(node, node)
            elif section == "cap":
                fields = line.split()
                if len(fields) in (3, 4):
                    net["cap"][fields[1]] += float(fields[-1])
            elif section == "res":
                fields = line.split()
                if len(fields) == 4:
                    net["res"].append((fields[1], fields[2], float(fields[3])))
    if scale_c is None or scale_r is None:
        raise CompareError("%s gives no units" % path)
    return delays


def elmore(net, scale):
    edges = collections.defaultdict(list)
    for first, second, resistance in net["res"]:
        edges[first].append((second, resistance))
        edges[second].append((first, resistance))
    root = net["node"]
    order = [root]
    parent = {root: (None, 0.0)}
    for node in order:
        for other, resistance in edges[node]:
            if other not in parent:
                parent[other] = (node, resistance)
                order.append(other)
    downstream = {node: net["cap"].get(node, 0.0) for node in order}
    for node in reversed(order[1:]):
        downstream[parent[node][0]] += downstream[node]
    delay = {root: 0.0}
    for node in order[1:]:
        above, resistance = parent[node]
        delay[node] = delay[above] + resistance * downstream[node] * scale
    return max(delay.values())


# Constraints and sessions

def read_constraints(sdc):
    """Port patterns whose only bound is a set_max_delay that ignores clock latency, the output load and the
    early and late cell derates of the stand-alone file."""
    patterns = []
    load = None
    derates = {}
    for line in open(sdc):
        match = re.match(r"\s*set_max_delay\s+-ignore_clock_latency\s+\S+\s+-from\s+\[get_ports\s+\{?([^\]}]+)\}?\]", line)
        if match:
            patterns.extend(match.group(1).split())
        match = re.match(r"\s*set_load\s+(\S+)\s+\[all_outputs\]\s*$", line)
        if match:
            load = float(match.group(1))
        match = re.match(r"\s*set_timing_derate\s+-(early|late)\s+(\S+)\s+-cell_delay\s*$", line)
        if match:
            derates[match.group(1)] = float(match.group(2))
    if load is None or set(derates) != {"early", "late"}:
        raise CompareError("%s gives no output load or no cell derates" % sdc)
    return patterns, load, derates


def read_slacks(path):
    """Port -> (setup, hold) slack, and the slew range at the model's pin."""
    slacks = {}
    slews = {}
    for line in open(path):
        fields = line.split()
        if len(fields) != 5:
            raise CompareError("%s: unparsed line: %s" % (path, line.strip()))
        slacks[fields[0]] = (number(fields[1]), number(fields[2]))
        slews[fields[0]] = (float(fields[3]), float(fields[4]))
    if not slacks:
        raise CompareError("%s holds no port" % path)
    return slacks, slews


def read_arrivals(path):
    arrivals = {}
    for line in open(path):
        fields = line.split()
        if len(fields) != 5:
            raise CompareError("%s: unparsed line: %s" % (path, line.strip()))
        arrivals[(fields[0], fields[1])] = (fields[2], number(fields[3]), number(fields[4]))
    return arrivals


def session_faults(log, clocks):
    text = open(log).read()
    faults = []
    if "slacks written" not in text:
        faults.append("%s has no end line" % log)
    for line in text.splitlines():
        if re.match(r"(Error|\[ERROR|Warning|\[WARNING)", line):
            faults.append("%s: %s" % (log, line.strip()))
    for clock in clocks:
        if not re.search(r"^reference %s " % re.escape(clock), text, re.M):
            faults.append("%s gives no reference arrival for %s" % (log, clock))
    return faults


def has_arc(pin, check):
    """Whether the model gives the pin an arc that the check reads: a setup or hold check on an input, a clock
    to output arc on an output."""
    direction, timings, _ = pin
    for _, timing_type, _ in timings:
        if not timing_type:
            continue
        if direction == "output" and timing_type.endswith("_edge"):
            return True
        if direction == "input" and timing_type.startswith(check):
            return True
    return False


def signoff_rows(table):
    """(port, check) -> the worst slack of the sign-off's rows that start at the input or end at the output."""
    paths, outputs, _, _, _, inputs = table
    rows = {}
    for (delay, _, start), slack in paths.items():
        if start in inputs:
            key = (start, "setup" if delay == "max" else "hold")
            rows[key] = min(slack, rows.get(key, slack))
    for (delay, port), slack in outputs.items():
        key = (port, "setup" if delay == "max" else "hold")
        rows[key] = min(slack, rows.get(key, slack))
    return rows


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--signoff", required=True, help="a sign-off run's folder, with timing/ and layout/")
    parser.add_argument("--def", dest="def_file", required=True, help="the layout that the hand-off came from")
    parser.add_argument("--reading", nargs=7, action="append", required=True,
                        metavar=("MODE", "CORNER", "SDC", "LIB", "SPEF", "ARRIVALS", "RUN"),
                        help="one top session (the stem RUN, with .slacks and .log) on a model, with the stand-alone "
                             "file, the hand-off's SPEF and the flat session's reference arrivals")
    parser.add_argument("--tolerance", type=float, required=True,
                        help="ps that every arc may read above the sign-off besides its own interpolation, wire and "
                             "reference bounds")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    faults = []
    lines = ["Timing models at the top against the sign-off's tables in %s" % args.signoff]
    try:
        layout = os.path.join(args.signoff, "layout", "final.def")
        if file_digest(layout) != file_digest(args.def_file):
            faults.append("the sign-off run timed another layout: %s differs from %s" % (layout, args.def_file))
        else:
            lines.append("layout: %s equals the sign-off's %s" % (args.def_file, layout))
    except OSError as error:
        faults.append("layout: %s" % error)

    summary = []
    details = []
    for mode, corner, sdc, lib, spef, arrivals_file, run in args.reading:
        label = "%s %s" % (mode, corner)
        try:
            table = handoff_signoff_compare.read_table(os.path.join(args.signoff, "timing", mode, corner.upper(),
                                                                    "sta.tsv"))
            _, _, port_clocks, _, periods, inputs = table
            cell, pins = read_model(lib)
            trees = clock_tree_ranges(pins)
            arrivals = read_arrivals(arrivals_file)
            found = session_faults(run + ".log", sorted(periods))
            if found:
                raise CompareError(found[0])
            slacks, slews = read_slacks(run + ".slacks")
            patterns, load, derates = read_constraints(sdc)
            wires = port_wire_delays(spef, set(pins))
        except (OSError, ValueError, KeyError, IndexError, CompareError) as error:
            faults.append("%s: %s" % (label, error))
            continue

        if set(slacks) != set(pins):
            faults.append("%s: the top's ports and the model's pins differ (%d against %d)"
                          % (label, len(slacks), len(pins)))
            continue

        # Reference registers: the file's against the sign-off's, late and early
        offsets = {}
        for clock in sorted(periods):
            own = arrivals.get(("file", clock))
            theirs = arrivals.get(("sign-off", clock))
            if not own or not theirs or None in own[1:] + theirs[1:]:
                faults.append("%s: no reference arrival of %s in %s" % (label, clock, arrivals_file))
                continue
            offsets[clock] = max(abs(own[1] - theirs[1]), abs(own[2] - theirs[2]))

        rows = signoff_rows(table)
        clock_pins = set(periods)
        compared = []
        bounded = []
        unmatched = []
        for (port, check), theirs in sorted(rows.items()):
            mine = slacks.get(port, (None, None))[0 if check == "setup" else 1]
            if port not in pins or mine is None or not has_arc(pins[port], check):
                unmatched.append("%s %s" % (port, check))
                continue
            difference = mine - theirs
            if any(fnmatch.fnmatchcase(port, pattern) for pattern in patterns):
                related = {related for related, timing_type, _ in pins[port][1]
                           if timing_type and timing_type.startswith("setup")}
                if len(related) != 1 or next(iter(related)) not in trees:
                    faults.append("%s: bounded input %s has no single clock with an insertion in the model" % (label, port))
                    continue
                # The bound ignores the clock's latency, which the model's setup
                # arc holds: the capture register's early arrival, derated.
                clock = next(iter(related))
                low, high = trees[clock][0] * derates["early"], trees[clock][1] * derates["late"]
                bounded.append((port, check, clock, difference, low, high))
                if not low - args.tolerance <= difference <= high + args.tolerance:
                    faults.append("%s: %s %s of bounded input %s reads %+.3f ps against the sign-off, outside %s's "
                                  "insertion in the model (%.3f to %.3f ps)" % (label, check, port, port, difference,
                                                                               clock, low, high))
                continue
            clock = port_clocks.get(port)
            try:
                interpolation = arc_bound(port, pins, slews, load + pins[port][2])
            except CompareError as error:
                faults.append("%s: %s" % (label, error))
                continue
            allowance = (args.tolerance + interpolation + offsets.get(clock, 0.0) + wires.get(port, 0.0)
                         + wires.get(clock, 0.0))
            compared.append((difference, port, check, mine, theirs, allowance))

        over = sorted((row for row in compared if row[0] > row[5]), reverse=True)
        for difference, port, check, mine, theirs, allowance in over[:5]:
            faults.append("%s: %s at %s reads %+.3f ps more than the sign-off's (%.3f against %.3f ps, allowed %.3f)"
                          % (label, check, port, difference, mine, theirs, allowance))
        if len(over) > 5:
            faults.append("%s: and %d more arcs over their allowance" % (label, len(over) - 5))
        for row in unmatched[:5]:
            faults.append("%s: the sign-off's row %s has no arc in the model" % (label, row))
        if len(unmatched) > 5:
            faults.append("%s: and %d more rows without an arc" % (label, len(unmatched) - 5))
        if not compared:
            faults.append("%s: no arc compared" % label)
            continue

        # Arcs of the model that no row of the table gives: the table keeps the
        # worst path into each endpoint, and these ports reach only endpoints
        # whose worst path starts elsewhere.
        uncompared = sorted("%s %s" % (port, check) for port, (setup, hold) in slacks.items()
                            if port not in clock_pins
                            for check, slack in (("setup", setup), ("hold", hold))
                            if slack is not None and has_arc(pins[port], check) and (port, check) not in rows)

        most = max(compared)
        least = min(compared)
        counts = collections.Counter(check for _, _, check, _, _, _ in compared)
        summary.append((label, cell, counts["setup"], counts["hold"], len(over), most, least, len(bounded),
                        len(uncompared), len(unmatched)))
        details.append((label, compared, bounded, uncompared, offsets))

    lines.append("")
    lines.append("Arcs against the sign-off's rows, model slack at the top less the sign-off's (ps)")
    lines.append("%-12s %-18s %6s %6s %5s  %-44s %-30s %7s %11s" % ("mode corner", "model", "setup", "hold", "over",
                                                                    "most optimistic (allowed)", "most pessimistic",
                                                                    "bounded", "no row"))
    for label, cell, setup, hold, over, most, least, bounded, uncompared, unmatched in summary:
        lines.append("%-12s %-18s %6d %6d %5d  %-44s %-30s %7d %11d" % (
            label, cell, setup, hold, over,
            "%+.3f %s at %s (%.3f)" % (most[0], most[2], most[1], most[5]),
            "%+.3f %s at %s" % (least[0], least[2], least[1]), bounded, uncompared))

    for label, compared, bounded, uncompared, offsets in details:
        lines.append("")
        lines.append("%s: reference registers apart from the sign-off's by %s" % (
            label, ", ".join("%s %.3f ps" % item for item in sorted(offsets.items()))))
        worst = sorted(compared, reverse=True)[:5]
        lines.append("%s: the five most optimistic arcs" % label)
        for difference, port, check, mine, theirs, allowance in worst:
            lines.append("    %+8.3f  %-6s %-22s model %10.3f  sign-off %10.3f  allowed %.3f" % (
                difference, check, port, mine, theirs, allowance))
        if bounded:
            low = min(bounded, key=lambda row: row[3])
            high = max(bounded, key=lambda row: row[3])
            lines.append("%s: %d bounded inputs read %+.3f (%s) to %+.3f ps (%s), the model's insertion being %.3f to "
                         "%.3f ps for %s" % (label, len(bounded), low[3], low[0], high[3], high[0], high[4], high[5],
                                              high[2]))
        closest = min(compared, key=lambda row: row[5] - row[0])
        lines.append("%s: least margin to the allowance %.3f ps, %s at %s (%+.3f against %.3f)" % (
            label, closest[5] - closest[0], closest[2], closest[1], closest[0], closest[5]))
        if uncompared:
            lines.append("%s: %d arcs without a row, for example %s" % (label, len(uncompared),
                                                                        ", ".join(uncompared[:4])))

    lines.extend("FAULT " + fault for fault in faults)
    lines.append("HANDOFF MODEL COMPARE %s" % ("FAIL" if faults or not summary else "PASS"))
    with open(args.out, "w") as out:
        out.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 1 if faults or not summary else 0


if __name__ == "__main__":
    sys.exit(main())
