#!/usr/bin/env python3
"""Count, for every flag in an enable dump, the clock cycles in which it is high."""

import argparse
import re
import sys

# Flags count the rising edges of their own domain's clock.
DOMAINS = (("axi_", "axi_clk"), ("apb_", "apb_clk"))
DEFAULT_CLOCK = "clk"
CLOCKS = [DEFAULT_CLOCK] + [clock for _, clock in DOMAINS]


class DumpError(Exception):
    pass


def clock_of(name):
    for prefix, clock in DOMAINS:
        if name.startswith(prefix):
            return clock
    return DEFAULT_CLOCK


def read_header(lines):
    signals = {}
    ignored = set()
    scope = []
    for number, line in lines:
        words = line.split()
        if not words:
            continue
        if words[0] == "$scope":
            if len(words) < 4:
                raise DumpError(f"line {number}: unreadable scope: {line.strip()}")
            scope.append(words[2])
        elif words[0] == "$upscope":
            scope.pop()
        elif words[0] == "$var":
            if len(words) < 6 or words[-1] != "$end":
                raise DumpError(f"line {number}: unreadable variable: {line.strip()}")
            width = int(words[2])
            code = words[3]
            name = words[4]
            # Only the probe's own level is read, as the probe dumps it, and
            # its parameters are no flags.
            if len(scope) == 1 and words[1] != "parameter":
                signals[code] = (name, width)
            else:
                ignored.add(code)
        elif words[0] == "$enddefinitions":
            return signals, ignored
    raise DumpError("the dump ends before $enddefinitions")


def count(path):
    with open(path) as dump:
        lines = enumerate(dump, start=1)
        signals, ignored = read_header(lines)

        names = {name: code for code, (name, _) in signals.items()}
        for clock in CLOCKS:
            if clock not in names:
                raise DumpError(f"no clock {clock} in the dump")

        values = {code: "x" * width for code, (name, width) in signals.items()}
        flags = [code for code, (name, _) in signals.items() if name not in CLOCKS]
        edges = {clock: 0 for clock in CLOCKS}
        high = {code: [0] * signals[code][1] for code in flags}
        unknown = {code: [0] * signals[code][1] for code in flags}
        clock_code = {clock: names[clock] for clock in edges}
        by_clock = {clock: [code for code in flags if clock_of(signals[code][0]) == clock] for clock in edges}

        time = None
        pending = {}
        last_time = 0

        def settle():
            rising = [clock for clock, code in clock_code.items()
                      if values[code] == "0" and pending.get(code, values[code]) == "1"]
            values.update(pending)
            pending.clear()
            for clock in rising:
                edges[clock] += 1
                for code in by_clock[clock]:
                    # Bit 0 is the rightmost character of a vector's value.
                    value = values[code]
                    for bit, char in enumerate(reversed(value)):
                        if char == "1":
                            high[code][bit] += 1
                        elif char != "0":
                            unknown[code][bit] += 1

        for number, line in lines:
            text = line.strip()
            if not text or text.startswith("$dumpvars") or text.startswith("$end") or text.startswith("$comment"):
                continue
            if text.startswith("#"):
                if time is not None:
                    settle()
                time = int(text[1:])
                last_time = time
                continue
            scalar = re.fullmatch(r"([01xzXZ])(\S+)", text)
            vector = re.fullmatch(r"[bB]([01xzXZ]+)\s+(\S+)", text)
            match = scalar or vector
            if match and match.group(2) in ignored:
                continue
            if scalar and scalar.group(2) in signals:
                pending[scalar.group(2)] = scalar.group(1).lower()
                continue
            if vector and vector.group(2) in signals:
                width = signals[vector.group(2)][1]
                value = vector.group(1).lower()
                # A vector's value is left-extended with 0, or with x or z when it starts so.
                fill = value[0] if value[0] in "xz" else "0"
                pending[vector.group(2)] = value.rjust(width, fill)
                continue
            raise DumpError(f"line {number}: unparsed: {text}")
        if time is None:
            raise DumpError("the dump holds no time step")
        settle()

    for clock, number in edges.items():
        if number == 0 and by_clock[clock]:
            raise DumpError(f"clock {clock} never rises")
    return signals, flags, edges, high, unknown, last_time


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("dump", help="VCD written by scripts/enable_probe.sv")
    arguments = parser.parse_args()

    try:
        signals, flags, edges, high, unknown, last_time = count(arguments.dump)
    except (DumpError, OSError, ValueError) as error:
        print(f"enable_shares: {error}", file=sys.stderr)
        return 1

    print(f"dump {arguments.dump}, {last_time} ps")
    for clock, number in edges.items():
        print(f"{clock}: {number} rising edges")
    print()
    print(f"{'flag':<26} {'clock':<8} {'cycles':>8} {'high':>8} {'share':>8} {'unknown':>8}")
    for code in sorted(flags, key=lambda code: signals[code][0]):
        name, width = signals[code]
        clock = clock_of(name)
        for bit in range(width):
            label = name if width == 1 else f"{name}[{bit}]"
            share = 100.0 * high[code][bit] / edges[clock]
            print(f"{label:<26} {clock:<8} {edges[clock]:>8} {high[code][bit]:>8} {share:>7.2f}% {unknown[code][bit]:>8}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
