#!/usr/bin/env python3
"""Port slacks of the stand-alone hand-off constraints against the project's own, mode by mode and corner by corner."""

import argparse
import math
import os
import re
import sys

TOLERANCE_PS = 0.1


def read_slacks(path):
    """Port -> (setup, hold) in ps, None where the port is unconstrained."""
    slacks = {}
    for line in open(path):
        fields = line.split()
        if len(fields) != 3:
            raise ValueError("%s: unparsed line: %s" % (path, line.strip()))
        values = []
        for text in fields[1:]:
            value = float(text)
            values.append(None if math.isnan(value) or math.isinf(value) or abs(value) > 1e20 else value)
        slacks[fields[0]] = tuple(values)
    if not slacks:
        raise ValueError("%s: no ports" % path)
    return slacks


def read_expected(path):
    """Expected warnings as (code, modes, reason)."""
    expected = []
    for line in open(path):
        line = line.strip()
        if not line or line.startswith("#"):
            continue
        code, modes, reason = line.split(None, 2)
        expected.append((code, modes.split(","), reason))
    return expected


def session_faults(log, mode, expected, done_marker):
    """Errors, unexpected warnings and a missing end of session in one timer log."""
    faults = []
    seen = {}
    text = open(log).read()
    for line in text.splitlines():
        # OpenROAD's messages carry the tool's prefix, OpenSTA's own a bare number.
        tagged = re.match(r"\[(WARNING|ERROR|CRITICAL) (\w+-\d+)\]", line)
        match = re.match(r"(Warning|Error)\s*(\d+)?", line)
        if tagged:
            kind = "Warning" if tagged.group(1) == "WARNING" else "Error"
            code = tagged.group(2)
        elif match:
            kind, code = match.groups()
        else:
            if re.match(r"(error|Error)\b", line):
                faults.append("error: " + line)
            continue
        if kind == "Error":
            faults.append("error: " + line)
            continue
        allowed = [entry for entry in expected if entry[0] == code and mode in entry[1]]
        if not allowed:
            faults.append("unexpected warning: " + line)
        else:
            seen[code] = seen.get(code, 0) + 1
    if done_marker not in text:
        faults.append("the session did not finish (no '%s')" % done_marker)
    return faults, seen


def foreign_files(sdc):
    """Commands in a hand-off SDC that reach for a file or the arrival helper."""
    faults = []
    for number, line in enumerate(open(sdc), 1):
        code = line.split("#", 1)[0]
        if re.search(r"\b(source|read_sdc|include|open|load|package)\b", code):
            faults.append("%s:%d reads another file: %s" % (sdc, number, line.strip()))
        elif re.search(r"(at_mean_arrival|mean_clock_arrival|/opt/|\.\./)", code):
            faults.append("%s:%d needs something outside the hand-off: %s" % (sdc, number, line.strip()))
    return faults


def count_scan_flops(netlist):
    """Scan flop instances in a netlist, by their cell names; spare flops stand on no chain and are left out."""
    count = 0
    for line in open(netlist):
        match = re.match(r"\s*SDF\w+\s+\\?(\S+)", line)
        if match and not match.group(1).startswith("spare_"):
            count += 1
    if not count:
        raise ValueError("%s: no scan flops" % netlist)
    return count


def read_unconstrained(path):
    """Endpoints that check_setup may find unconstrained: (modes, endpoint, startpoint, reason)."""
    entries = []
    for line in open(path):
        line = line.strip()
        if not line or line.startswith("#"):
            continue
        fields = line.split(None, 3)
        if len(fields) != 4:
            raise ValueError("%s: unparsed line: %s" % (path, line))
        entries.append((fields[0].split(","), fields[1], fields[2], fields[3]))
    return entries


def matches(pattern, name):
    """A name against a pattern whose only wildcard is *, since names hold brackets."""
    return re.fullmatch(".*".join(re.escape(part) for part in pattern.split("*")), name) is not None


def read_ends(path):
    """Unconstrained endpoint -> (setup slack or None, its startpoints)."""
    ends = {}
    for line in open(path):
        fields = line.split()
        if len(fields) < 2:
            raise ValueError("%s: unparsed line: %s" % (path, line.strip()))
        value = float(fields[1])
        bound = None if math.isnan(value) or math.isinf(value) or abs(value) > 1e20 else value
        ends[fields[0]] = (bound, fields[2:])
    return ends


def read_check(path):
    """check_setup's warnings: (kind, count, pins), one for each warning."""
    warnings = []
    for line in open(path):
        if not line.strip():
            continue
        match = re.match(r"Warning: There (?:is|are) (\d+) (unconstrained endpoint|unclocked register/latch pin)s?\.$",
                         line.strip())
        if match:
            warnings.append((match.group(2), int(match.group(1)), []))
        elif line.startswith("  ") and warnings:
            warnings[-1][2].append(line.strip())
        else:
            raise ValueError("%s: unparsed line: %s" % (path, line.strip()))
    return warnings


def read_clocking(stem, scan_flops, mode, entries):
    """The timer's clocking figures of one session, and their faults."""
    figures = {}
    for line in open(stem + ".clocking"):
        fields = line.split()
        if len(fields) != 2 or not fields[1].isdigit():
            raise ValueError("%s.clocking: unparsed line: %s" % (stem, line.strip()))
        figures[fields[0]] = int(fields[1])
    for name in ("scan_flops", "scan_flops_clocked", "scan_inputs_timed", "register_clock_pins",
                 "register_clock_pins_without_rise", "spare_flops", "spare_flops_clocked"):
        if name not in figures:
            raise ValueError("%s.clocking: no %s" % (stem, name))
    figures["unconstrained"] = 0
    figures["unconstrained_listed"] = 0
    figures["unconstrained_scan"] = 0
    figures["unclocked"] = 0
    unconstrained = []
    for kind, count, pins in read_check(stem + ".clocking.check"):
        if len(pins) != count:
            raise ValueError("%s.clocking.check: %d pins listed under a count of %d" % (stem, len(pins), count))
        if kind == "unconstrained endpoint":
            unconstrained += pins
        else:
            figures["unclocked"] += sum(1 for pin in pins if not pin.startswith("spare_"))
    figures["unconstrained"] = len(unconstrained)
    figures["unconstrained_scan"] = sum(1 for pin in unconstrained if pin.endswith("/SI") or pin.startswith("scan_out"))
    ends = read_ends(stem + ".clocking.ends")
    if set(unconstrained) != set(ends):
        raise ValueError("%s.clocking.ends: its endpoints differ from check_setup's" % stem)

    # A listed endpoint is reached from its one named port alone, and the
    # bound from that port is timed.
    seen = {}
    unlisted = []
    unbounded = []
    for pin in unconstrained:
        bound, starts = ends[pin]
        entry = next((index for index, (modes, endpoint, start, _) in enumerate(entries)
                      if mode in modes and matches(endpoint, pin) and len(starts) == 1 and matches(start, starts[0])),
                     None)
        if entry is None:
            unlisted.append("%s (from %s)" % (pin, " ".join(starts) or "nothing"))
        elif bound is None:
            unbounded.append("%s (from %s)" % (pin, starts[0]))
        else:
            seen[entry] = seen.get(entry, 0) + 1
            figures["unconstrained_listed"] += 1
    faults = []
    if unlisted:
        scan = sum(1 for text in unlisted if text.split()[0].endswith("/SI") or text.startswith("scan_out"))
        faults.append("%d unconstrained endpoints that the list does not give, %d of them scan inputs or outputs, "
                      "for example %s" % (len(unlisted), scan, ", ".join(unlisted[:3])))
    if unbounded:
        faults.append("%d listed unconstrained endpoints without a timed bound from their port, for example %s"
                      % (len(unbounded), ", ".join(unbounded[:3])))
    figures["seen"] = seen
    if figures["unclocked"]:
        faults.append("%d unclocked register pins" % figures["unclocked"])
    if figures["register_clock_pins_without_rise"]:
        faults.append("%d register clock pins without a rising clock edge" % figures["register_clock_pins_without_rise"])
    if figures["spare_flops_clocked"]:
        faults.append("%d of %d spare flops clocked" % (figures["spare_flops_clocked"], figures["spare_flops"]))
    if figures["scan_flops"] != scan_flops:
        faults.append("the timer finds %d scan flops, the netlist holds %d" % (figures["scan_flops"], scan_flops))
    for name, what in (("scan_flops_clocked", "clocked on a rising edge"), ("scan_inputs_timed", "timed at the scan input")):
        if figures[name] != scan_flops:
            faults.append("%d of %d scan flops %s" % (figures[name], scan_flops, what))
    return figures, faults


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--case", nargs=5, action="append", required=True,
                        metavar=("MODE", "CORNER", "HANDOFF_SDC", "HANDOFF_RUN", "PROJECT_RUN"),
                        help="one mode and corner; a run is the stem of its .slacks and .log files")
    parser.add_argument("--expected", required=True, help="expected warnings: code, modes, reason")
    parser.add_argument("--done", default="slacks written", help="last line of a finished session")
    parser.add_argument("--netlist", required=True, help="the hand-off netlist, for its scan flop count")
    parser.add_argument("--clocked", action="append", default=[], metavar="MODE",
                        help="a mode whose hand-off files must clock and time every scan flop")
    parser.add_argument("--unconstrained", required=True,
                        help="endpoints that check_setup may find unconstrained: modes, endpoint, startpoint, reason")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    expected = read_expected(args.expected)
    entries = read_unconstrained(args.unconstrained)
    faults = []
    rows = []
    clocking = []
    warnings = {}
    try:
        scan_flops = count_scan_flops(args.netlist)
    except (OSError, ValueError) as error:
        faults.append("netlist: %s" % error)
        scan_flops = None
    for mode, corner, sdc, handoff_run, project_run in args.case:
        case = "%s %s" % (mode, corner)
        if not os.path.isfile(sdc):
            faults.append("%s: no hand-off SDC %s" % (case, sdc))
            continue
        faults += ["%s: %s" % (case, fault) for fault in foreign_files(sdc)]
        for side, run in (("hand-off", handoff_run), ("project", project_run)):
            if not os.path.isfile(run + ".log"):
                faults.append("%s %s: no session log" % (case, side))
                continue
            found, seen = session_faults(run + ".log", mode, expected, args.done)
            faults += ["%s %s: %s" % (case, side, fault) for fault in found]
            for code, count in seen.items():
                warnings[(case, side, code)] = count
        if mode in args.clocked and scan_flops is not None:
            try:
                figures, found = read_clocking(handoff_run, scan_flops, mode, entries)
            except (OSError, ValueError) as error:
                faults.append("%s clocking: %s" % (case, error))
            else:
                faults += ["%s: %s" % (case, fault) for fault in found]
                clocking.append((mode, corner, scan_flops, figures))
        try:
            handoff = read_slacks(handoff_run + ".slacks")
            project = read_slacks(project_run + ".slacks")
        except (OSError, ValueError) as error:
            faults.append("%s: %s" % (case, error))
            continue
        if set(handoff) != set(project):
            faults.append("%s: the port lists differ" % case)
        worst = {"setup": 0.0, "hold": 0.0}
        where = {"setup": "-", "hold": "-"}
        constrained = 0
        for port in sorted(project):
            if port not in handoff:
                continue
            mine = handoff[port]
            theirs = project[port]
            if theirs != (None, None) or mine != (None, None):
                constrained += 1
            for index, check in enumerate(("setup", "hold")):
                if (mine[index] is None) != (theirs[index] is None):
                    faults.append("%s: %s %s constrained on one side only (hand-off %s, project %s)"
                                  % (case, port, check, mine[index], theirs[index]))
                    continue
                if mine[index] is None:
                    continue
                difference = abs(mine[index] - theirs[index])
                if difference > worst[check]:
                    worst[check] = difference
                    where[check] = port
                if difference > TOLERANCE_PS:
                    faults.append("%s: %s %s slack %.3f ps with the hand-off, %.3f ps with the project's"
                                  % (case, port, check, mine[index], theirs[index]))
        rows.append((mode, corner, constrained, worst["setup"], where["setup"], worst["hold"], where["hold"]))

    with open(args.out, "w") as report:
        report.write("mode   corner  ports  setup diff (ps)  at                    hold diff (ps)  at\n")
        for mode, corner, ports, setup, setup_at, hold, hold_at in rows:
            report.write("%-6s %-7s %5d  %15.4f  %-20s  %14.4f  %s\n" % (mode, corner, ports, setup, setup_at, hold, hold_at))
        if clocking:
            report.write("\nmode   corner  scan flops  clocked  inputs timed  unconstrained  listed  of them scan"
                         "  unclocked  no rising edge  spare flops\n")
            for mode, corner, count, figures in clocking:
                report.write("%-6s %-7s %10d  %7d  %12d  %13d  %6d  %12d  %9d  %14d  %11d\n"
                             % (mode, corner, count, figures["scan_flops_clocked"], figures["scan_inputs_timed"],
                                figures["unconstrained"], figures["unconstrained_listed"], figures["unconstrained_scan"],
                                figures["unclocked"], figures["register_clock_pins_without_rise"],
                                figures["spare_flops"]))
            report.write("\nlisted unconstrained endpoints seen\n")
            for mode, corner, count, figures in clocking:
                for index, seen in sorted(figures["seen"].items()):
                    _, endpoint, start, reason = entries[index]
                    report.write("%s %s: %d x %s from %s (%s)\n" % (mode, corner, seen, endpoint, start, reason))
        report.write("\nexpected warnings seen\n")
        for (case, side, code), count in sorted(warnings.items()):
            reason = next(entry[2] for entry in expected if entry[0] == code)
            report.write("%s %s: %d x %s (%s)\n" % (case, side, count, code, reason))
        for fault in faults:
            report.write("FAULT " + fault + "\n")
        failed = faults or not rows
        report.write("HANDOFF SDC %s\n" % ("FAIL" if failed else "PASS"))
    print(open(args.out).read(), end="")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
