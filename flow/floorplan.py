#!/usr/bin/env python3
"""Outline and edge pins of nahanni_adp, measured from the synthesized netlist."""

import argparse
import json
import math
import re
import sys

ROW = 0.27
SITE = 0.054

# Pin tracks: M4 runs east-west, M5 north-south
M4_OFFSET, M4_PITCH = 0.012, 0.048
M5_OFFSET, M5_PITCH = 0.012, 0.048

# Narrowest channel between side-by-side coefficient memories, and the rows
# kept south of an ADC at the column's south end
MIN_CHANNEL = 6.0
SOUTH_ROWS = 10

# The router centres a pin on its location and makes it 0.084 um deep, so each
# location sits half that depth inside the die to keep the pin within the outline.
PIN_DEPTH = 0.084

# Scan flops replace plain ones after the floorplan, so the outline counts them
SCAN_TWIN = {
    "DFFHQNx1": "SDFHx1",
    "DFFHQNx2": "SDFHx2",
    "DFFHQNx3": "SDFHx3",
    "DFFLQNx1": "SDFLx1",
    "DFFLQNx2": "SDFLx2",
    "DFFLQNx3": "SDFLx3",
}

# AXI signals of one side in crossing order, as (name, width)
AXI_SIGNALS = [
    ("awid", 4), ("awaddr", 32), ("awlen", 8), ("awsize", 3), ("awburst", 2),
    ("awlock", 1), ("awcache", 4), ("awprot", 3), ("awqos", 4), ("awvalid", 1),
    ("awready", 1),
    ("wdata", 128), ("wstrb", 16), ("wlast", 1), ("wvalid", 1), ("wready", 1),
    ("bid", 4), ("bresp", 2), ("bvalid", 1), ("bready", 1),
    ("arid", 4), ("araddr", 32), ("arlen", 8), ("arsize", 3), ("arburst", 2),
    ("arlock", 1), ("arcache", 4), ("arprot", 3), ("arqos", 4), ("arvalid", 1),
    ("arready", 1),
    ("rid", 4), ("rdata", 128), ("rresp", 2), ("rlast", 1), ("rvalid", 1),
    ("rready", 1),
]


def snap(value, step):
    return round(round(value / step) * step, 4)


def snap_up(value, step):
    return round(math.ceil(value / step - 1e-9) * step, 4)


def read_lef_sizes(paths):
    sizes, pins = {}, {}
    for path in paths:
        macro = None
        pin = None
        layer = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
                pins[macro] = {}
            elif words[0] == "SIZE" and macro:
                sizes[macro] = (float(words[1]), float(words[3]))
            elif words[0] == "PIN" and macro:
                pin = words[1]
            elif words[0] == "LAYER" and pin:
                layer = words[1]
            elif words[0] == "RECT" and pin and pin not in pins[macro]:
                x0, y0, x1, y1 = map(float, words[1:5])
                pins[macro][pin] = (layer, (x0 + x1) / 2, (y0 + y1) / 2)
            elif words[0] == "END" and len(words) > 1:
                if words[1] == pin:
                    pin = None
                elif words[1] == macro:
                    macro = None
    return sizes, pins


def read_netlist(path, top):
    text = open(path).read()
    start = text.find("module %s" % top)
    if start < 0:
        sys.exit("floorplan: module %s not found in %s" % (top, path))
    end = text.find("endmodule", start)
    body = text[start:end]
    ports = []
    for match in re.finditer(r"^\s*(input|output|inout)\s+(?:wire\s+)?(\[(\d+):(\d+)\]\s*)?([^;]+);",
                             body, re.M):
        direction = match.group(1)
        for name in match.group(5).split(","):
            name = name.strip()
            if match.group(2):
                high, low = int(match.group(3)), int(match.group(4))
                for bit in range(min(high, low), max(high, low) + 1):
                    ports.append(("%s[%d]" % (name, bit), direction))
            else:
                ports.append((name, direction))
    masters = {}
    for match in re.finditer(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$\[\]\.]*)\s*\(", body, re.M):
        master = match.group(1)
        if master in ("module", "input", "output", "inout", "wire", "assign"):
            continue
        masters[master] = masters.get(master, 0) + 1
    return ports, masters


def edge_of(port):
    name = port.split("[")[0]
    if name.startswith(("ain_",)) or name in ("clk", "rst_n"):
        return "west"
    if name.startswith(("eq_", "det_")):
        return "east"
    if name.startswith("m_axi_"):
        return "north_axi"
    if name.startswith("s_axi_"):
        return "south_axi"
    return "north"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", default="nahanni_adp")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--adc-master", default="rx_adc")
    parser.add_argument("--coefficient-master", default="fakeram7_64x256")
    parser.add_argument("--utilization", type=float, required=True)
    parser.add_argument("--die", type=float, nargs=2, metavar=("WIDTH", "HEIGHT"))
    parser.add_argument("--aspect", type=float, required=True)
    parser.add_argument("--margin", type=float, required=True)
    parser.add_argument("--west-share", type=float, required=True)
    parser.add_argument("--west-column", choices=("stack", "side"), default="stack")
    parser.add_argument("--taps", type=int, required=True)
    parser.add_argument("--context-master", default="fakeregfile_32x46")
    parser.add_argument("--adc-halo", type=float, required=True)
    parser.add_argument("--outline", required=True)
    parser.add_argument("--pins", required=True)
    parser.add_argument("--json", required=True)
    args = parser.parse_args()

    sizes, lef_pins = read_lef_sizes(args.lef)
    ports, masters = read_netlist(args.netlist, args.top)

    # Area with scan flops, and macros
    cell_area = 0.0
    macro_area = 0.0
    cells = 0
    unknown = []
    for master, count in masters.items():
        if master not in sizes:
            unknown.append(master)
            continue
        width, height = sizes[master]
        if abs(height - ROW) < 1e-6:
            base = master.split("_ASAP7")[0]
            if base in SCAN_TWIN:
                twin = master.replace(base, SCAN_TWIN[base], 1)
                width = sizes[twin][0]
            cell_area += count * width * height
            cells += count
        else:
            macro_area += count * width * height
    if unknown:
        sys.exit("floorplan: no LEF view for %s" % ", ".join(sorted(unknown)))

    # A netlist of another configuration must not pass for this one
    contexts = masters.get(args.context_master, 0)
    if contexts != 2 * args.taps:
        sys.exit("floorplan: %d %s in the netlist, where %d taps need %d"
                 % (contexts, args.context_master, args.taps, 2 * args.taps))

    core_area = (cell_area + macro_area) / args.utilization
    core_width = snap_up(math.sqrt(core_area * args.aspect), SITE)
    core_height = snap_up(core_width / args.aspect, 2 * ROW)

    # The stacked west column holds both coefficient memories, the ADC and its
    # two halos. A smaller netlist must not shrink the core below that stack,
    # so the outline then grows at the same aspect and the utilization drops.
    # Side by side, the memories sit north of the ADC and the core keeps its
    # measured size.
    coefficient_width, coefficient_height = sizes[args.coefficient_master]
    adc_width, adc_height = sizes[args.adc_master]
    if args.west_column == "stack":
        column = 2 * coefficient_height + adc_height + 2 * args.adc_halo + 2 * ROW
    else:
        column = coefficient_height + adc_height + 2 * args.adc_halo + (SOUTH_ROWS + 2) * ROW
    if core_height < column and args.west_column == "stack":
        core_height = snap_up(column, 2 * ROW)
        core_width = snap_up(core_height * args.aspect, SITE)
        print("floorplan: core raised to the west column's %.2f um, utilization %.1f%%"
              % (core_height, 100 * (cell_area + macro_area) / (core_width * core_height)))
    margin = snap(args.margin, 2 * ROW)
    die_width = snap_up(core_width + 2 * margin, SITE)
    die_height = round(core_height + 2 * margin, 4)

    # An outline given by the specification replaces the one from the
    # utilization, so that a new netlist keeps the pins and outline of the
    # releases before it.
    if args.die:
        die_width, die_height = args.die
        core_width = round(die_width - 2 * margin, 4)
        core_height = round(die_height - 2 * margin, 4)
        if abs(snap(core_width, SITE) - core_width) > 1e-6 or abs(snap(core_height, 2 * ROW) - core_height) > 1e-6:
            sys.exit("floorplan: die %.3f x %.3f um is off the site and row grid" % (die_width, die_height))
        if core_height < column:
            sys.exit("floorplan: die %.3f um is lower than the west column" % die_height)
        print("floorplan: die %.2f x %.2f um as given, utilization %.1f%%"
              % (die_width, die_height, 100 * (cell_area + macro_area) / (core_width * core_height)))
    core = (margin, margin, margin + core_width, margin + core_height)

    # Columns: update and ADC west, the AXI band, then the tap field
    axi_bits = sum(width for _, width in AXI_SIGNALS)
    band_width = snap_up(axi_bits * 2 * M5_PITCH + 2.0, SITE)
    west_x1 = snap(core[0] + args.west_share * core_width, SITE)
    band = (west_x1, snap_up(west_x1 + band_width, SITE))

    if args.west_column == "stack":
        adc_y = snap(core[1] + (core_height - adc_height) / 2, ROW)
    else:
        # Ten rows stay south of the halo, so that the M9 straps over the ADC
        # reach rails beyond both of its ends.
        adc_y = snap_up(core[1] + SOUTH_ROWS * ROW + args.adc_halo, ROW)
        if core_height < column:
            sys.exit("floorplan: core %.2f um is lower than the side-by-side column's %.2f um" % (core_height, column))
        channel = west_x1 - core[0] - 2 * coefficient_width
        if channel < MIN_CHANNEL:
            sys.exit("floorplan: the west column leaves %.2f um between the coefficient memories" % channel)
    adc = (core[0], adc_y, core[0] + adc_width, adc_y + adc_height)

    # West edge on M4
    pin_lines = []

    def m4_track(y):
        return round(M4_OFFSET + round((y - M4_OFFSET) / M4_PITCH) * M4_PITCH, 4)

    def m5_track(x):
        return round(M5_OFFSET + round((x - M5_OFFSET) / M5_PITCH) * M5_PITCH, 4)

    def place(port, layer, x, y):
        inset = PIN_DEPTH / 2
        if x <= 0.0:
            x = inset
        elif x >= die_width:
            x = die_width - inset
        elif y <= 0.0:
            y = inset
        elif y >= die_height:
            y = die_height - inset
        pin_lines.append("place_pin -pin_name {%s} -layer %s -location {%.4f %.4f}"
                         % (port, layer, x, y))

    port_names = {name for name, _ in ports}
    placed = set()
    for port in sorted(port_names):
        if port.startswith("ain_"):
            name, bit = re.match(r"ain_(p|n)\[(\d+)\]", port).groups()
            adc_pin = "AIN_%s[%s]" % (name.upper(), bit)
            layer, pin_x, pin_y = lef_pins[args.adc_master][adc_pin]
            place(port, "M4", 0.0, m4_track(adc[1] + pin_y))
            placed.add(port)
    # With the ADC at the south end, the clock enters at mid-height between
    # the ADC and the memories, and the reset beside the ADC.
    if args.west_column == "stack":
        clock_y = m4_track(adc[3] + args.adc_halo + 3.0)
        reset_y = m4_track(adc[1] - args.adc_halo - 3.0)
    else:
        clock_y = m4_track(die_height / 2)
        reset_y = m4_track(adc[3] + args.adc_halo + 3.0)
    place("clk", "M4", 0.0, clock_y)
    place("rst_n", "M4", 0.0, reset_y)
    placed.update(("clk", "rst_n"))

    # East edge on M4: detector and equalizer ports, spread over the middle half
    east = [name for name, _ in ports if edge_of(name) == "east"]
    east_span = core_height / 2
    step = max(4 * M4_PITCH, snap(east_span / max(len(east), 1), M4_PITCH))
    y = die_height / 2 + step * len(east) / 2
    for port in east:
        place(port, "M4", die_width, m4_track(y))
        y -= step
        placed.add(port)

    # AXI on M5: the same signal and bit at the same x on both edges
    x = band[0] + 1.0
    for signal, width in AXI_SIGNALS:
        for bit in range(width):
            suffix = "%s[%d]" % (signal, bit) if width > 1 else signal
            north = "m_axi_" + suffix
            south = "s_axi_" + suffix
            if north not in port_names or south not in port_names:
                sys.exit("floorplan: AXI port %s missing on one side" % suffix)
            track = m5_track(x)
            place(north, "M5", track, die_height)
            place(south, "M5", track, 0.0)
            placed.update((north, south))
            x += 2 * M5_PITCH

    # North edge on M5: the fabric clock beside the band, then APB and test west of it
    north = [name for name, _ in ports if edge_of(name) == "north" and name not in placed]
    fabric = [name for name in north if name.startswith("axi_")]
    others = [name for name in north if not name.startswith("axi_")]
    x = band[0] - 2.0
    for port in fabric + others:
        place(port, "M5", m5_track(x), die_height)
        x -= 4 * M5_PITCH
        placed.add(port)
    if x < core[0]:
        sys.exit("floorplan: north pins run past the west edge")

    missing = port_names - placed
    if missing:
        sys.exit("floorplan: no edge for %s" % ", ".join(sorted(missing)))

    with open(args.outline, "w") as out:
        out.write("# Written by flow/floorplan.py from the synthesized netlist\n")
        out.write("set die_box {0 0 %.4f %.4f}\n" % (die_width, die_height))
        out.write("set core_box {%.4f %.4f %.4f %.4f}\n" % core)
        out.write("set band_box {%.4f %.4f %.4f %.4f}\n" % (band[0], core[1], band[1], core[3]))
        out.write("set adc_origin {%.4f %.4f}\n" % adc[:2])
        out.write("set adc_halo %.4f\n" % args.adc_halo)
        out.write("set west_column %s\n" % args.west_column)
        out.write("set west_x1 %.4f\n" % west_x1)
    with open(args.pins, "w") as out:
        out.write("# Written by flow/floorplan.py: edge pins\n")
        out.write("\n".join(pin_lines) + "\n")
    summary = {
        "cells": cells,
        "cell_area_scan_um2": round(cell_area, 2),
        "macro_area_um2": round(macro_area, 2),
        "utilization": args.utilization,
        "die": [0, 0, die_width, die_height],
        "core": list(core),
        "west_x1": west_x1,
        "west_column": args.west_column,
        "taps": args.taps,
        "band": [band[0], band[1]],
        "adc": list(adc),
        "adc_halo": args.adc_halo,
        "axi_order": [s for s, _ in AXI_SIGNALS],
    }
    with open(args.json, "w") as out:
        json.dump(summary, out, indent=1)
    print("floorplan: %d cells, %.0f um2 with scan, %.0f um2 of macros, core %.2f x %.2f um"
          % (cells, cell_area, macro_area, core_width, core_height))


if __name__ == "__main__":
    main()
