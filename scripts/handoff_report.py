#!/usr/bin/env python3
"""Main figures of the block's abstract and timing models, held to the routed layout they came from."""

import argparse
import csv
import re
import sys

import handoff_pin_list

# Arcs compared across corners, one of each kind in each domain: (pin, clock, kind)
ARCS = [("eq_x_valid", "clk", "rising_edge"), ("eq_coef_valid", "clk", "rising_edge"),
        ("m_axi_awvalid", "axi_clk", "rising_edge"), ("apb_pready", "apb_clk", "rising_edge"),
        ("det_valid", "clk", "setup_rising"), ("eq_y_valid", "clk", "setup_rising"),
        ("s_axi_awvalid", "axi_clk", "setup_rising"), ("apb_psel", "apb_clk", "setup_rising")]

# Edges that the specification gives each interface, by port prefix
EDGES = [("ain_", "west"), ("eq_", "east"), ("det_", "east"), ("m_axi_", "north"),
         ("s_axi_", "south"), ("apb_", "north")]


def def_pin_shapes(path):
    """Signal pins of the DEF as name -> (layer, x0, y0, x1, y1) in um."""
    text = open(path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    start = text.find("\nPINS ")
    end = text.find("\nEND PINS")
    if start < 0 or end < 0:
        sys.exit("handoff_report: no PINS section in %s" % path)
    shapes = {}
    for record in text[start:end].split(" ;")[:-1]:
        name = re.search(r"- (\S+)", record)
        if not name or re.search(r"\+ USE (POWER|GROUND)", record):
            continue
        match = re.search(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)"
                          r".*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) N", record, re.S)
        if not match:
            sys.exit("handoff_report: pin %s of %s has no single upright shape" % (name.group(1), path))
        x0, y0, x1, y1, x, y = (int(value) for value in match.groups()[1:])
        shapes[name.group(1).replace("\\", "")] = (match.group(1), (x + x0) / units, (y + y0) / units,
                                                    (x + x1) / units, (y + y1) / units)
    return shapes


def def_figures(path):
    pins = None
    die = None
    nets = None
    supplies = set()
    with open(path) as handle:
        for line in handle:
            if line.startswith("DIEAREA"):
                numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                die = numbers
            elif line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif line.startswith("PINS "):
                pins = int(line.split()[1])
            else:
                match = re.match(r"\s+- (\S+) \( \* \S+ \) \+ USE (POWER|GROUND)", line)
                if match:
                    supplies.add(match.group(1))
            if line.startswith("NETS "):
                nets = int(line.split()[1])
                break
    if pins is None or die is None or nets is None:
        sys.exit("handoff_report: no PINS, NETS or DIEAREA in %s" % path)
    return pins, nets, supplies, (die[2] / units, die[3] / units)


def lef_figures(path):
    text = open(path).read()
    size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text, re.M)
    if not size:
        sys.exit("handoff_report: no SIZE in %s" % path)
    width, height = float(size.group(1)), float(size.group(2))
    signal_pins = {}
    supply_pins = []
    beyond = []
    for match in re.finditer(r"^  PIN (\S+)\n(.*?)^  END \1", text, re.M | re.S):
        name, body = match.group(1), match.group(2)
        if re.search(r"USE (POWER|GROUND)", body):
            supply_pins.append(name)
            continue
        shape = re.search(r"LAYER (\S+) ;\s*RECT\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+)", body)
        signal_pins[name] = (shape.group(1),) + tuple(float(value) for value in shape.groups()[1:]) if shape else None
        for rect in re.findall(r"RECT\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+)", body):
            x1, y1, x2, y2 = (float(value) for value in rect)
            if x1 < -1e-6 or y1 < -1e-6 or x2 > width + 1e-6 or y2 > height + 1e-6:
                beyond.append(name)
                break
    obstructions = re.findall(r"^\s*LAYER (\S+) ;", text[text.rfind("  OBS"):], re.M) if "  OBS" in text else []
    return width, height, signal_pins, supply_pins, beyond, obstructions


def arc_value(text, pin_name, clock, kind):
    """The middle entry of the first table of a pin's arc of one kind from the clock."""
    pin = re.search(r'pin\("?%s"?\)\s*\{' % re.escape(pin_name), text)
    if not pin:
        return None
    body = text[pin.end():]
    following = re.search(r'^\s*pin\(', body, re.M)
    if following:
        body = body[:following.start()]
    arc = re.search(r'related_pin\s*:\s*"%s"\s*;\s*timing_type\s*:\s*%s\s*;.*?'
                    r'(?:cell_rise|rise_constraint)\([^)]*\)\s*\{\s*values\(([^;]*)\);'
                    % (re.escape(clock), kind), body, re.S)
    if not arc:
        return None
    rows = [[float(value) for value in row.split(",")] for row in re.findall(r'"([^"]+)"', arc.group(1))]
    middle = rows[len(rows) // 2]
    return middle[len(middle) // 2]


def spef_figures(path):
    """Design name, corner-free net count and whether the file ends cleanly."""
    design = None
    nets = 0
    last = ""
    with open(path) as handle:
        for line in handle:
            if line.startswith("*DESIGN "):
                design = line.split('"')[1]
            elif line.startswith("*D_NET "):
                nets += 1
            if line.strip():
                last = line.strip()
    return design, nets, last == "*END"


def pin_map_faults(path, def_shapes):
    """Edges of the pin map against the specification's, and against the DEF."""
    faults = []
    rows = list(csv.DictReader(open(path)))
    if not rows:
        return ["pin map %s is empty" % path], {}
    edges = {}
    for row in rows:
        edges[row["port"]] = row["edge"]
    missing = sorted(set(def_shapes) - set(edges))
    if missing:
        faults.append("pin map lacks %d layout pins, for example %s" % (len(missing), " ".join(missing[:3])))
    extra = sorted(set(edges) - set(def_shapes))
    if extra:
        faults.append("pin map has %d pins the layout lacks, for example %s" % (len(extra), " ".join(extra[:3])))
    counts = {}
    for port, edge in edges.items():
        for prefix, wanted in EDGES:
            if port.startswith(prefix):
                counts[prefix] = counts.get(prefix, 0) + 1
                if edge != wanted:
                    faults.append("pin map puts %s on the %s edge, the specification %s" % (port, edge, wanted))
                break
    for prefix, wanted in EDGES:
        if not counts.get(prefix):
            faults.append("pin map has no %s* pin" % prefix)

    # Every south AXI pin lies under its north twin.
    positions = {row["port"]: float(row["position_um"]) for row in rows}
    for port, position in positions.items():
        if port.startswith("s_axi_"):
            twin = "m_axi_" + port[len("s_axi_"):]
            if twin not in positions:
                faults.append("%s has no north twin %s" % (port, twin))
            elif abs(positions[twin] - position) > 1e-3:
                faults.append("%s at x = %.3f, its twin %s at %.3f" % (port, position, twin, positions[twin]))
    return faults, counts


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--lib", action="append", required=True, help="one Liberty file a corner")
    parser.add_argument("--spef", action="append", required=True, help="one SPEF file a corner")
    parser.add_argument("--pins", required=True, help="edge pin map")
    parser.add_argument("--pin-list", required=True, help="the pins that a drop-in replacement must keep")
    parser.add_argument("--name", required=True, help="the hand-off name of the macro, cell, library and SPEF design")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    faults = []
    lines = []
    def_pins, def_nets, def_supplies, die = def_figures(args.def_file)
    width, height, signal_pins, supply_pins, beyond, obstructions = lef_figures(args.lef)

    # Abstract
    lines.append("abstract size %.3f x %.3f um (die %.3f x %.3f)" % (width, height, die[0], die[1]))
    lines.append("abstract pins %d signal, %d supply (%s); layout %d signal, %d supply"
                 % (len(signal_pins), len(supply_pins), " ".join(sorted(supply_pins)), def_pins, len(def_supplies)))
    lines.append("abstract obstructions on %s" % " ".join(obstructions))
    lines.append("abstract pins reaching beyond the outline: %d" % len(beyond))
    if abs(width - die[0]) > 1e-3 or abs(height - die[1]) > 1e-3:
        faults.append("abstract size differs from the die")
    if len(signal_pins) != def_pins:
        faults.append("abstract has %d signal pins, the layout %d" % (len(signal_pins), def_pins))
    if set(supply_pins) != def_supplies:
        faults.append("abstract supply pins %s, layout supply nets %s" % (sorted(supply_pins), sorted(def_supplies)))
    if beyond:
        faults.append("%d pins reach beyond the outline, for example %s" % (len(beyond), " ".join(beyond[:3])))
    if not obstructions:
        faults.append("abstract has no obstructions")

    # Hand-off name
    names = []
    macros = re.findall(r"^MACRO\s+(\S+)", open(args.lef).read(), re.M)
    names.append(("abstract %s macro" % args.lef, " ".join(macros), args.name))
    for path in args.lib:
        text = open(path).read()
        library = re.search(r"^\s*library\s*\(\s*\"?([^\")\s]+)", text, re.M)
        cells = re.findall(r"^\s*cell\s*\(\s*\"?([^\")\s]+)", text, re.M)
        corner = re.search(r"_([a-z]+)\.lib$", path)
        expected = "%s_%s" % (args.name, corner.group(1) if corner else "?")
        names.append(("timing model %s library" % path, library.group(1) if library else "none", expected))
        names.append(("timing model %s cell" % path, " ".join(cells), args.name))
    for kind, found, expected in names:
        if found != expected:
            faults.append("%s is %s, not %s" % (kind, found or "none", expected))
    lines.append("hand-off name %s: %d of %d names agree" % (args.name, sum(1 for _, found, expected in names
                                                                             if found == expected), len(names)))

    # Abstract pins against the layout's, name, layer and shape
    def_shapes = def_pin_shapes(args.def_file)
    moved = []
    for name, shape in def_shapes.items():
        lef_shape = signal_pins.get(name)
        if lef_shape is None:
            moved.append(name)
        elif lef_shape[0] != shape[0] or any(abs(a - b) > 1e-3 for a, b in zip(lef_shape[1:], shape[1:])):
            moved.append(name)
    lines.append("abstract pins whose name, layer or shape differs from the layout's: %d" % len(moved))
    if moved:
        faults.append("%d abstract pins differ from the layout, for example %s" % (len(moved), " ".join(moved[:3])))
    only_lef = sorted(set(signal_pins) - set(def_shapes))
    if only_lef:
        faults.append("%d abstract pins are not in the layout, for example %s" % (len(only_lef), " ".join(only_lef[:3])))

    # Abstract and timing models against the drop-in pin list
    try:
        listed_abstract, listed_liberty = handoff_pin_list.read_list(args.pin_list)
        checked = [("abstract", args.lef, listed_abstract, handoff_pin_list.lef_records(args.lef))]
        for path in args.lib:
            checked.append(("timing model", path, listed_liberty, handoff_pin_list.liberty_records(path)))
    except (OSError, handoff_pin_list.PinListError) as error:
        faults.append("drop-in pin list cannot be compared: %s" % error)
        checked = []
    for kind, path, listed, found in checked:
        changed = handoff_pin_list.differences(listed, found)
        lines.append("%s %s against the drop-in pin list %s: %d records, %d pins or groups differ"
                     % (kind, path, args.pin_list, len(found), len(changed)))
        for key, only_listed, only_found in changed[:3]:
            faults.append("%s %s differs from the drop-in pin list at %s: listed %s, found %s"
                          % (kind, path, key, " | ".join(only_listed) or "nothing", " | ".join(only_found) or "nothing"))
        if len(changed) > 3:
            faults.append("and %d more differences of %s %s from the drop-in pin list" % (len(changed) - 3, kind, path))

    # Timing models
    values = {}
    for path in args.lib:
        text = open(path).read()
        lib_pins = len(re.findall(r'^\s*pin\(', text, re.M))
        figures = {"rising_edge": [], "setup_rising": []}
        for pin_name, clock, kind in ARCS:
            value = arc_value(text, pin_name, clock, kind)
            if value is None:
                faults.append("%s has no %s arc from %s at %s" % (path, kind, clock, pin_name))
                continue
            values.setdefault((pin_name, clock, kind), []).append((path, value))
            figures[kind].append("%s %.1f" % (pin_name, value))
        lines.append("%s: %d pins; clock to output (ps): %s; setup (ps): %s"
                     % (path, lib_pins, ", ".join(figures["rising_edge"]), ", ".join(figures["setup_rising"])))
        if lib_pins < def_pins:
            faults.append("%s has %d pins, the layout %d" % (path, lib_pins, def_pins))

    # Corners taken from one session give equal arcs.
    for (pin_name, clock, kind), seen in values.items():
        numbers = [value for _, value in seen]
        if len(numbers) != len(set(numbers)):
            faults.append("%s arc from %s at %s is equal in two corners: %s" % (kind, clock, pin_name, seen))
        if len(numbers) == len(args.lib) and kind == "rising_edge" and not numbers[0] > numbers[-1]:
            faults.append("clock to %s is not slower in %s than in %s" % (pin_name, seen[0][0], seen[-1][0]))

    # Parasitics, one file a corner
    net_counts = []
    for path in args.spef:
        try:
            design, nets, complete = spef_figures(path)
        except OSError as error:
            faults.append("SPEF %s cannot be read: %s" % (path, error))
            continue
        lines.append("%s: design %s, %d nets, %s" % (path, design, nets, "complete" if complete else "cut off"))
        if design != args.name or not complete or nets < 0.99 * def_nets:
            faults.append("SPEF %s is not a whole extraction of the block" % path)
        net_counts.append(nets)
    if len(set(net_counts)) > 1:
        faults.append("the SPEF files hold different nets: %s" % net_counts)

    # Edge pin map
    map_faults, counts = pin_map_faults(args.pins, def_shapes)
    lines.append("pin map %s: %s" % (args.pins, ", ".join("%s* %d on the %s edge" % (prefix, counts.get(prefix, 0), edge)
                                                          for prefix, edge in EDGES)))
    lines.append("pin map faults: %d" % len(map_faults))
    faults.extend(map_faults[:20])
    if len(map_faults) > 20:
        faults.append("and %d more pin map faults" % (len(map_faults) - 20))

    lines.extend("FAULT " + fault for fault in faults)
    lines.append("handoff_report: %s" % ("FAIL" if faults else "PASS"))
    with open(args.out, "w") as out:
        out.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    sys.exit(1 if faults else 0)


if __name__ == "__main__":
    main()
