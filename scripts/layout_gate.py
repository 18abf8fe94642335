#!/usr/bin/env python3
"""Layout gate: the ECO stage's summary of the routed layout, held to zero faults, no endpoint under the hold margin and no negative slack."""

import argparse
import math
import sys

# Figure, pending item, kind
FIGURES = [
    ("router_markers", "layout-router-markers", "count"),
    ("unrouted_nets", "layout-unrouted-nets", "count"),
    ("wiring_faults", "layout-wiring-faults", "count"),
    ("hold_below_margin", "layout-hold-below-margin", "count"),
    ("setup_func_slow_ps", "layout-setup-func-slow", "slack"),
    ("hold_func_slow_ps", "layout-hold-func-slow", "slack"),
    ("setup_func_typical_ps", "layout-setup-func-typical", "slack"),
    ("hold_func_typical_ps", "layout-hold-func-typical", "slack"),
    ("setup_func_fast_ps", "layout-setup-func-fast", "slack"),
    ("hold_func_fast_ps", "layout-hold-func-fast", "slack"),
    ("setup_shift_slow_ps", "layout-setup-shift-slow", "slack"),
    ("hold_shift_slow_ps", "layout-hold-shift-slow", "slack"),
    ("setup_shift_typical_ps", "layout-setup-shift-typical", "slack"),
    ("hold_shift_typical_ps", "layout-hold-shift-typical", "slack"),
    ("setup_shift_fast_ps", "layout-setup-shift-fast", "slack"),
    ("hold_shift_fast_ps", "layout-hold-shift-fast", "slack"),
]
KINDS = {name: kind for name, _, kind in FIGURES}


def read_value(kind, text):
    """The figure's value and whether it passes, or None where the text is no such value."""
    if kind == "count":
        if not text.isdigit():
            return None
        return int(text), int(text) == 0
    try:
        value = float(text)
    except ValueError:
        return None
    if not math.isfinite(value):
        return None
    # A slack written as -0.000 was negative before rounding.
    return value, math.copysign(1.0, value) > 0


def read_summary(path, faults):
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        faults.append("no summary: %s" % error)
        return {}
    figures = {}
    for number, line in enumerate(lines, 1):
        words = line.split()
        if len(words) != 2 or words[0] not in KINDS or words[0] in figures:
            faults.append("line %d not understood: %r" % (number, line))
            continue
        name, text = words
        judged = read_value(KINDS[name], text)
        if judged is None:
            faults.append("line %d: %s is not a %s: %r" % (number, name, KINDS[name], text))
            continue
        figures[name] = (text, judged[1])
    return figures


def read_pending(path, faults):
    rows = {}
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        faults.append("no pending list: %s" % error)
        return rows
    for number, line in enumerate(lines, 1):
        if not line.strip():
            continue
        name, separator, reason = line.partition("  ")
        if not separator or not name or " " in name or not reason.strip():
            faults.append("%s line %d not understood: %r" % (path, number, line))
            continue
        rows[name] = reason.strip()
    return rows


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--summary", required=True, help="the ECO stage's summary")
    parser.add_argument("--pending", required=True, help="open items, one a line: name, two spaces, reason")
    parser.add_argument("--prefix", default="", help="put before each item's name, for another configuration")
    args = parser.parse_args()

    faults = []
    figures = read_summary(args.summary, faults)
    pending = read_pending(args.pending, faults)
    for fault in faults:
        print("FAIL  %s" % fault)

    failed = list(faults)
    passed = 0
    held_open = 0
    for name, item, _ in FIGURES:
        item = args.prefix + item
        if name not in figures:
            print("FAIL  %s missing" % name)
            failed.append(name)
            continue
        text, good = figures[name]
        if good and item in pending:
            print("FAIL  %s %s passes, but %s is still listed as pending" % (name, text, item))
            failed.append(item)
        elif good:
            print("pass  %s %s" % (name, text))
            passed += 1
        elif item in pending:
            print("open  %s %s, pending as %s: %s" % (name, text, item, pending[item]))
            held_open += 1
        else:
            print("FAIL  %s %s" % (name, text))
            failed.append(name)

    if failed:
        print("layout gate: FAIL, %d passed, %d pending, %d failed" % (passed, held_open, len(failed)))
        sys.exit(1)
    if held_open:
        print("layout gate: OPEN, %d passed, %d pending" % (passed, held_open))
    else:
        print("layout gate: PASS, %d of %d passed" % (passed, len(FIGURES)))


if __name__ == "__main__":
    main()
