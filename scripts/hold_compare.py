#!/usr/bin/env python3
"""Hold slack of the layout flow's timer against the sign-off's, at the sign-off's worst hold endpoints."""

import argparse
import hashlib
import math
import os
import sys

SCENES = {("func", "SS"): "slow", ("func", "TT"): "typical", ("func", "FF"): "fast",
          ("shift", "SS"): "shift_slow", ("shift", "TT"): "shift_typical", ("shift", "FF"): "shift_fast"}


def file_digest(path):
    hashed = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            hashed.update(block)
    return hashed.hexdigest()


def worst_holds(table, count, faults):
    """The sign-off's worst hold slack (ns) into each endpoint of one mode and corner."""
    ends = {}
    try:
        lines = open(table).read().splitlines()
    except OSError as error:
        faults.append("no timing table: %s" % error)
        return []
    for line in lines:
        fields = line.split("\t")
        if len(fields) < 7 or fields[0] != "slack" or fields[1] != "min" or fields[2] != "hold":
            continue
        try:
            slack = float(fields[4])
        except ValueError:
            faults.append("%s: slack not understood: %r" % (table, line))
            continue
        if not math.isfinite(slack):
            faults.append("%s: slack not finite: %r" % (table, line))
            continue
        pin = fields[5]
        if pin not in ends or slack < ends[pin]:
            ends[pin] = slack
    if not ends:
        faults.append("%s holds no hold slack" % table)
    return sorted(ends.items(), key=lambda item: item[1])[:count]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--signoff", required=True, help="a sign-off run's folder, with timing/MODE/CORNER/sta.tsv")
    parser.add_argument("--def", dest="def_file", required=True, help="the layout that the flow timed")
    parser.add_argument("--corners", nargs="+", default=["SS", "TT", "FF"])
    parser.add_argument("--count", type=int, default=20, help="worst endpoints a mode and corner")
    parser.add_argument("--ends", help="write the endpoints here, one 'scene pin' a line, and stop")
    parser.add_argument("--flow", help="the flow's slacks at those endpoints, one 'scene pin slack' a line")
    parser.add_argument("--allowance", type=float, help="ps by which the flow may read hold better")
    parser.add_argument("--out", help="report")
    args = parser.parse_args()

    faults = []
    layout = os.path.join(args.signoff, "layout", "final.def")
    try:
        if file_digest(layout) != file_digest(args.def_file):
            faults.append("the sign-off run timed another layout: %s differs from %s" % (layout, args.def_file))
    except OSError as error:
        faults.append("layout not compared: %s" % error)

    signoff = {}
    for mode in ("func", "shift"):
        for corner in args.corners:
            table = os.path.join(args.signoff, "timing", mode, corner, "sta.tsv")
            for pin, slack in worst_holds(table, args.count, faults):
                signoff[(SCENES[(mode, corner)], pin)] = slack

    if args.ends:
        with open(args.ends, "w") as out:
            for scene, pin in signoff:
                out.write("%s %s\n" % (scene, pin))
        for fault in faults:
            print("FAULT %s" % fault)
        sys.exit(1 if faults else 0)

    if args.flow is None or args.allowance is None:
        parser.error("--flow and --allowance are needed unless --ends is given")
    flow = {}
    try:
        lines = open(args.flow).read().splitlines()
    except OSError as error:
        faults.append("no flow slacks: %s" % error)
        lines = []
    for line in lines:
        words = line.split()
        if len(words) != 3:
            faults.append("flow line not understood: %r" % line)
            continue
        try:
            value = float(words[2])
        except ValueError:
            faults.append("%s %s: the flow's timer found no hold path" % (words[0], words[1]))
            continue
        flow[(words[0], words[1])] = value

    rows = []
    worst = {}
    for key, theirs in sorted(signoff.items(), key=lambda item: (item[0][0], item[1])):
        if key not in flow:
            faults.append("%s %s: no slack from the flow's timer" % key)
            continue
        difference = (flow[key] - theirs) * 1000.0
        rows.append("%-14s %-64s sign-off %8.2f ps  flow %8.2f ps  flow better by %6.2f ps" %
                    (key[0], key[1], theirs * 1000.0, flow[key] * 1000.0, difference))
        if key[0] not in worst or difference > worst[key[0]][0]:
            worst[key[0]] = (difference, key[1])
        if difference > args.allowance:
            faults.append("%s %s: the flow reads hold %.2f ps better than the sign-off, more than %.2f ps" %
                          (key[0], key[1], difference, args.allowance))

    lines = rows + [""]
    for scene, (difference, pin) in sorted(worst.items()):
        lines.append("largest %-14s %6.2f ps at %s" % (scene, difference, pin))
    lines += ["FAULT %s" % fault for fault in faults]
    lines.append("hold-compare: %s, %d endpoints, allowance %.2f ps" %
                 ("FAIL" if faults else "PASS", len(rows), args.allowance))
    text = "\n".join(lines) + "\n"
    if args.out:
        with open(args.out, "w") as out:
            out.write(text)
    sys.stdout.write(text)
    sys.exit(1 if faults else 0)


if __name__ == "__main__":
    main()
