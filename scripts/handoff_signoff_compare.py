#!/usr/bin/env python3
"""Port slacks of the stand-alone hand-off constraints against the sign-off's own timing tables."""

import argparse
import hashlib
import math
import os
import re
import sys

import handoff_sdc_check


class CompareError(Exception):
    pass


def file_digest(path):
    hashed = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            hashed.update(block)
    return hashed.hexdigest()


def number(text):
    value = float(text)
    return None if math.isnan(value) or math.isinf(value) or abs(value) > 1e20 else value


def read_table(path):
    """The sign-off's table of one mode and corner, in ps.

    Returns the worst slack of each (delay, endpoint, startpoint), the output
    rows by port, each port's clock, the reference registers, the clock
    periods and the input ports.
    """
    paths = {}
    outputs = {}
    inputs = set()
    clocks = {}
    references = {}
    periods = {}
    finished = False
    with open(path) as table:
        for line in table:
            fields = line.rstrip("\n").split("\t")
            kind = fields[0]
            if kind == "slack":
                if len(fields) != 7 or fields[1] not in ("max", "min"):
                    raise CompareError("%s: unparsed slack row: %s" % (path, line.strip()))
                slack = float(fields[4]) * 1000
                key = (fields[1], fields[5], fields[6])
                paths[key] = min(slack, paths.get(key, slack))
                if fields[2].startswith("output"):
                    key = (fields[1], fields[5])
                    outputs[key] = min(slack, outputs.get(key, slack))
            elif kind == "sdc" and fields[1] in ("set_input_delay", "set_output_delay"):
                clock = [field[len("clocks:"):] for field in fields if field.startswith("clocks:")]
                for field in fields:
                    if field.startswith("ports:") and clock:
                        clocks[field[len("ports:"):]] = clock[0]
            elif kind == "port" and len(fields) > 2 and fields[2] == "input":
                inputs.add(fields[1])
            elif kind == "reference":
                references[fields[1]] = fields[2]
            elif kind == "clock":
                periods[fields[1]] = float(fields[2]) * 1000
            elif kind == "end":
                finished = True
    if not finished:
        raise CompareError("%s is cut off (no end row)" % path)
    if not paths or not periods or not inputs:
        raise CompareError("%s holds no slack, clock or input port" % path)
    return paths, outputs, clocks, references, periods, inputs


def read_paths(path):
    """(delay, endpoint, startpoint) -> slack in ps, from a session's paths file."""
    paths = {}
    for line in open(path):
        fields = line.split()
        if len(fields) != 4 or fields[0] not in ("max", "min"):
            raise CompareError("%s: unparsed line: %s" % (path, line.strip()))
        slack = number(fields[3])
        if slack is not None:
            key = (fields[0], fields[2], fields[1])
            paths[key] = min(slack, paths.get(key, slack))
    return paths


def file_periods(sdc):
    periods = {}
    for line in open(sdc):
        match = re.match(r"\s*create_clock\s+-name\s+(\S+)\s+-period\s+(\S+)", line)
        if match:
            periods[match.group(1)] = float(match.group(2))
    return periods


def compare(table, slacks, paths):
    """Port -> check -> (stand-alone, sign-off) at the port's worst row, every compared row as
    (check, port, endpoint, stand-alone, sign-off), and the table's port rows that the session lacks."""
    table_paths, table_outputs, _, _, _, inputs = table
    ports = {}
    rows = []
    unmatched = []
    for (delay, port), theirs in table_outputs.items():
        if port not in slacks:
            raise CompareError("output %s of the sign-off's table is not a port of the session" % port)
        mine = slacks[port][0 if delay == "max" else 1]
        check = "setup" if delay == "max" else "hold"
        if mine is None:
            unmatched.append("%s %s (no slack in the session)" % (port, check))
            continue
        ports.setdefault(port, {})[check] = (mine, theirs)
        rows.append((check, port, port, mine, theirs))

    # An input takes the worst of the table's paths that start there, each
    # set beside the session's path between the same two points.
    for (delay, end, start), theirs in table_paths.items():
        if start not in inputs:
            continue
        check = "setup" if delay == "max" else "hold"
        mine = paths.get((delay, end, start))
        if mine is None:
            unmatched.append("%s to %s %s" % (start, end, check))
            continue
        rows.append((check, start, end, mine, theirs))
        best = ports.setdefault(start, {}).get(check)
        if best is None or theirs < best[1]:
            ports[start][check] = (mine, theirs)
    return ports, rows, unmatched


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--signoff", required=True, help="a sign-off run's folder, with timing/ and layout/")
    parser.add_argument("--def", dest="def_file", required=True, help="the layout that the hand-off came from")
    parser.add_argument("--expected", required=True, help="expected warnings of the timer sessions")
    parser.add_argument("--reading", nargs=5, action="append", required=True,
                        metavar=("PARASITICS", "MODE", "CORNER", "SDC", "RUN"),
                        help="one session's slacks, paths and log (the stem RUN), on the hand-off's or the "
                             "sign-off's parasitics")
    parser.add_argument("--tolerance", type=float, required=True,
                        help="ps by which a row may read more slack than the sign-off's")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    faults = []
    lines = ["Stand-alone constraints against the sign-off's tables in %s" % args.signoff]
    try:
        layout = os.path.join(args.signoff, "layout", "final.def")
        if file_digest(layout) != file_digest(args.def_file):
            faults.append("the sign-off run timed another layout: %s differs from %s" % (layout, args.def_file))
        else:
            lines.append("layout: %s equals the sign-off's %s" % (args.def_file, layout))
    except OSError as error:
        faults.append("layout: %s" % error)

    expected = handoff_sdc_check.read_expected(args.expected)
    rows = []
    by_clock = []
    references = []
    largest = None
    tables = {}
    judged = []
    for parasitics, mode, corner, sdc, run in args.reading:
        label = "%s %s %s" % (parasitics, mode, corner)
        try:
            key = (mode, corner)
            if key not in tables:
                tables[key] = read_table(os.path.join(args.signoff, "timing", mode, corner.upper(), "sta.tsv"))
            table = tables[key]
            for clock, period in file_periods(sdc).items():
                if clock not in table[4] or abs(table[4][clock] - period) > 1e-3:
                    raise CompareError("clock %s has %s ps in %s and %s ps in the sign-off's table"
                                       % (clock, period, sdc, table[4].get(clock)))
            found, _ = handoff_sdc_check.session_faults(run + ".log", mode, expected, "slacks written")
            if found:
                raise CompareError("session %s.log: %s" % (run, found[0]))
            slacks = handoff_sdc_check.read_slacks(run + ".slacks")
            ports, compared, unmatched = compare(table, slacks, read_paths(run + ".paths"))
        except (OSError, ValueError, CompareError) as error:
            faults.append("%s: %s" % (label, error))
            continue
        if not ports:
            faults.append("%s: no port compared" % label)
            continue

        # Every row that reads more slack than the sign-off's by more than the
        # tolerance is a fault, and so is a row that the session lacks.
        optimistic = sorted((mine - theirs, check, port, end, mine, theirs)
                            for check, port, end, mine, theirs in compared if mine - theirs > args.tolerance)
        optimistic.reverse()
        for difference, check, port, end, mine, theirs in optimistic[:5]:
            faults.append("%s: %s from %s to %s reads %+.3f ps more than the sign-off's (%.3f against %.3f ps)"
                          % (label, check, port, end, difference, mine, theirs))
        if len(optimistic) > 5:
            faults.append("%s: and %d more rows over the tolerance" % (label, len(optimistic) - 5))
        for row in unmatched[:5]:
            faults.append("%s: the sign-off's row %s has no path in the session" % (label, row))
        if len(unmatched) > 5:
            faults.append("%s: and %d more rows without a path in the session" % (label, len(unmatched) - 5))
        most = max(compared, key=lambda row: row[3] - row[4])
        judged.append((label, len(compared), len(optimistic), most[3] - most[4], most[0], most[1], most[2]))

        worst = {}
        clocks = {}
        for port, checks in ports.items():
            for check, (mine, theirs) in checks.items():
                difference = mine - theirs
                if check not in worst or abs(difference) > abs(worst[check][0]):
                    worst[check] = (difference, port, mine, theirs)
                clock = table[2].get(port, "none")
                low, high, count = clocks.get((clock, check), (difference, difference, 0))
                clocks[(clock, check)] = (min(low, difference), max(high, difference), count + 1)
                if largest is None or abs(difference) > abs(largest[0]):
                    largest = (difference, label, port, check, mine, theirs)
        counts = {check: sum(1 for checks in ports.values() if check in checks) for check in ("setup", "hold")}
        rows.append((parasitics, mode, corner, counts, worst, len(unmatched), unmatched[:2]))
        for (clock, check), (low, high, count) in sorted(clocks.items()):
            by_clock.append((parasitics, mode, corner, clock, check, count, low, high))

        if os.path.isfile(run + ".arrivals"):
            arrivals = {}
            for line in open(run + ".arrivals"):
                fields = line.split()
                if len(fields) != 5:
                    faults.append("%s: unparsed line in %s.arrivals: %s" % (label, run, line.strip()))
                    continue
                arrivals[(fields[0], fields[1])] = (fields[2], number(fields[3]), number(fields[4]))
            for clock in sorted({clock for _, clock in arrivals}):
                own = arrivals.get(("file", clock))
                theirs = arrivals.get(("sign-off", clock))
                if own and theirs and None not in own[1:] + theirs[1:]:
                    references.append((parasitics, mode, corner, clock, own[0], theirs[0],
                                       own[1] - theirs[1], own[2] - theirs[2]))

    lines.append("")
    lines.append("%-9s %-6s %-6s %6s %6s %9s  %-30s %-30s" % ("parasitics", "mode", "corner", "setup", "hold",
                                                             "unmatched", "largest setup difference (ps)",
                                                             "largest hold difference (ps)"))
    for parasitics, mode, corner, counts, worst, unmatched, examples in rows:
        cells = []
        for check in ("setup", "hold"):
            if check in worst:
                difference, port, _, _ = worst[check]
                cells.append("%+.3f at %s" % (difference, port))
            else:
                cells.append("-")
        lines.append("%-10s %-6s %-6s %6d %6d %9d  %-30s %-30s" % (parasitics, mode, corner, counts["setup"],
                                                                  counts["hold"], unmatched, cells[0], cells[1]))
        if examples:
            lines.append("    not in the session: %s" % ", ".join(examples))

    lines.append("")
    lines.append("Differences by the clock of each port's budget, stand-alone less sign-off (ps)")
    for parasitics, mode, corner, clock, check, count, low, high in by_clock:
        lines.append("%-10s %-6s %-6s %-8s %-6s %5d ports  %+9.3f to %+9.3f" % (parasitics, mode, corner, clock,
                                                                              check, count, low, high))
    if references:
        lines.append("")
        lines.append("Reference registers, the file's and the sign-off's: arrival of the file's less the "
                     "sign-off's, late and early (ps)")
        for parasitics, mode, corner, clock, own, theirs, late, early in references:
            lines.append("%-10s %-6s %-6s %-8s %s, %s: %+.3f, %+.3f" % (parasitics, mode, corner, clock, own, theirs,
                                                                        late, early))
    lines.append("")
    lines.append("Rows judged against the tolerance of %.3f ps: the most optimistic row, stand-alone less sign-off"
                 % args.tolerance)
    for label, count, over, difference, check, port, end in judged:
        lines.append("%-28s %6d rows, %4d over  %+9.3f ps %s from %s to %s" % (label, count, over, difference, check,
                                                                            port, end))
    if largest:
        difference, label, port, check, mine, theirs = largest
        lines.append("")
        lines.append("LARGEST %+.3f ps at %s %s (%s): %.3f ps stand-alone, %.3f ps in the sign-off's table"
                     % (difference, port, check, label, mine, theirs))
    lines.extend("FAULT " + fault for fault in faults)
    lines.append("HANDOFF SIGNOFF COMPARE %s" % ("FAIL" if faults or not rows else "PASS"))
    with open(args.out, "w") as out:
        out.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 1 if faults or not rows else 0


if __name__ == "__main__":
    sys.exit(main())
