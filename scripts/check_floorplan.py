#!/usr/bin/env python3
"""Floorplan and scan targets of nahanni_adp, held against a placed or routed DEF."""

import argparse
import json
import re
import sys
from collections import defaultdict

DEF_UNITS = 1000

# Pin edges by port prefix
EDGES = [
    ("ain_", "west"), ("clk", "west"), ("rst_n", "west"),
    ("eq_", "east"), ("det_", "east"),
    ("m_axi_", "north"), ("s_axi_", "south"),
    ("apb_", "north"), ("scan_", "north"), ("test_mode", "north"),
    ("axi_clk", "north"), ("axi_rst_n", "north"),
]
SIGNAL_LAYERS = {"M1", "M2", "M3", "M4", "M5", "M6", "M7"}
SLVT_LIMIT = 28.0
REGION_DENSITY_LIMIT = 0.85
# Side by side, the west coefficient memory is mirrored and the east one is not
SIDE_ORIENTATIONS = {True: "FN", False: "N"}
ORIENTATIONS = {"fakeregfile_32x46": "FN", "fakeregfile_128x64": "FN",
                "fakeram7_64x256": "FN", "rx_adc": "N"}


class Failures:
    def __init__(self):
        self.items = []

    def check(self, ok, message):
        print("%s  %s" % ("pass" if ok else "FAIL", message))
        if not ok:
            self.items.append(message)


def unescape(name):
    return name.replace("\\", "")


def read_lef(paths):
    sizes = {}
    for path in paths:
        macro = None
        for line in open(path):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                macro = words[1]
            elif words and words[0] == "SIZE" and macro:
                sizes[macro] = (float(words[1]), float(words[3]))
            elif len(words) >= 2 and words[0] == "END" and words[1] == macro:
                macro = None
    return sizes


def read_def(path):
    design = {"components": {}, "pins": {}, "nets": {}, "wires": [], "blockages": [], "supply": []}
    supply_net = None
    section = None
    record = ""
    for line in open(path):
        stripped = line.strip()
        if not section:
            if stripped.startswith("DIEAREA"):
                numbers = list(map(int, re.findall(r"-?\d+", stripped)))
                design["die"] = numbers[:4]
            for name in ("COMPONENTS", "PINS", "NETS", "SPECIALNETS", "BLOCKAGES"):
                if stripped.startswith(name + " "):
                    section = name
            continue
        if stripped.startswith("END " + section):
            section = None
            continue
        if section == "SPECIALNETS":
            match = re.match(r"- (\S+)", stripped)
            if match:
                supply_net = match.group(1)
            for layer, width, points in re.findall(
                    r"(?:ROUTED|NEW) (M\d+) (\d+) \+ SHAPE \w+ ((?:\( [-\d*]+ [-\d*]+ \) ?){2})", stripped):
                ends = re.findall(r"\( ([-\d*]+) ([-\d*]+) \)", points)
                x0, y0 = int(ends[0][0]), int(ends[0][1])
                x1 = x0 if ends[1][0] == "*" else int(ends[1][0])
                y1 = y0 if ends[1][1] == "*" else int(ends[1][1])
                half = int(width) // 2
                design["supply"].append((supply_net, layer, min(x0, x1) - half, min(y0, y1) - half,
                                         max(x0, x1) + half, max(y0, y1) + half))
            continue
        record += " " + stripped
        if not stripped.endswith(";"):
            continue
        text, record = record.strip(), ""
        if section == "COMPONENTS":
            match = re.match(r"- (\S+) (\S+) .*\+ (?:PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", text)
            if match:
                name, master, x, y, orient = match.groups()
                design["components"][unescape(name)] = (master, int(x), int(y), orient)
        elif section == "PINS":
            match = re.match(r"- (\S+) .*?\+ DIRECTION (\S+).*?\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \).*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", text)
            if match:
                name, direction, layer = match.group(1), match.group(2), match.group(3)
                design["pins"][unescape(name)] = (direction, layer, int(match.group(8)), int(match.group(9)))
        elif section == "NETS":
            match = re.match(r"- (\S+)", text)
            if not match:
                continue
            net = unescape(match.group(1))
            connections = [(unescape(inst), pin) for inst, pin in re.findall(r"\( (\S+) (\S+) \)", text.split("+")[0])]
            design["nets"][net] = connections
            for routed in re.split(r"\+ ROUTED|NEW", text)[1:]:
                words = routed.split()
                if not words:
                    continue
                layer = words[0]
                points = re.findall(r"\( (-?\d+|\*) (-?\d+|\*)(?: -?\d+)? \)", routed)
                last = None
                coordinates = []
                for x, y in points:
                    x = last[0] if x == "*" else int(x)
                    y = last[1] if y == "*" else int(y)
                    coordinates.append((x, y))
                    last = (x, y)
                if coordinates:
                    xs = [p[0] for p in coordinates]
                    ys = [p[1] for p in coordinates]
                    design["wires"].append((net, layer, min(xs), min(ys), max(xs), max(ys)))
        elif section == "BLOCKAGES":
            match = re.search(r"PLACEMENT.*RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
            if match:
                design["blockages"].append(tuple(map(int, match.groups())))
    return design


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--routed", action="store_true", help="the DEF holds the signal wires")
    parser.add_argument("--floorplan", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--pdn", required=True)
    parser.add_argument("--route", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--utilization", type=float, required=True)
    parser.add_argument("--die", type=float, nargs=2, metavar=("WIDTH", "HEIGHT"),
                        help="the frozen outline; without it, the floorplan step's measured one")
    parser.add_argument("--taps", type=int, required=True)
    parser.add_argument("--aspect", type=float, required=True)
    parser.add_argument("--adc-halo", type=float, required=True)
    parser.add_argument("--chains-expected", type=int, required=True)
    parser.add_argument("--max-chain", type=int, required=True)
    args = parser.parse_args()

    sizes = read_lef(args.lef)
    plan = json.load(open(args.floorplan))
    design = read_def(args.def_file)
    result = Failures()
    components = design["components"]
    if not components or not design["pins"] or not design["nets"]:
        sys.exit("check_floorplan: %s has no components, pins or nets" % args.def_file)

    die = [v / DEF_UNITS for v in design["die"]]
    core = plan["core"]
    core_width = core[2] - core[0]
    core_height = core[3] - core[1]
    core_area = core_width * core_height

    # Outline
    # The outline is fixed, so the starting utilization of a new netlist is
    # reported against the 62% that set it.
    if args.die:
        result.check(abs(die[2] - die[0] - args.die[0]) < 1e-6 and abs(die[3] - die[1] - args.die[1]) < 1e-6,
                     "die %.3f x %.3f um (fixed %.3f x %.3f)" % (die[2] - die[0], die[3] - die[1], *args.die))
    else:
        measured = plan["die"][2:]
        result.check(abs(die[2] - die[0] - measured[0]) < 1e-6 and abs(die[3] - die[1] - measured[1]) < 1e-6,
                     "die %.3f x %.3f um (measured %.3f x %.3f, not yet frozen)"
                     % (die[2] - die[0], die[3] - die[1], *measured))
    column = plan.get("west_column", "stack")
    start = (plan["cell_area_scan_um2"] + plan["macro_area_um2"]) / core_area
    print("note  starting utilization %.1f%% (the outline was set at %.0f%%)" % (100 * start, 100 * args.utilization))
    result.check(abs(core_width / core_height - args.aspect) <= 0.02,
                 "core %.2f x %.2f um, aspect %.3f (target %.2f)"
                 % (core_width, core_height, core_width / core_height, args.aspect))

    # Cells, macros and Vt mix
    unknown = sorted({master for master, *_ in components.values() if master not in sizes})
    result.check(not unknown, "every master has a LEF view%s" % (": missing " + ", ".join(unknown) if unknown else ""))
    cells = []
    macros = []
    for name, (master, x, y, orient) in components.items():
        if master not in sizes:
            continue
        width, height = sizes[master]
        box = (x / DEF_UNITS, y / DEF_UNITS)
        if abs(height - 0.27) < 1e-6:
            cells.append((name, master, box[0], box[1], width, height))
        else:
            macros.append((name, master, box[0], box[1], width, height, orient))
    logic = [c for c in cells if not re.match(r"(TAPCELL|FILLER|DECAP)", c[1])]
    slvt = sum(1 for c in logic if c[1].endswith("_SL"))
    share = 100.0 * slvt / max(len(logic), 1)
    result.check(share <= SLVT_LIMIT, "SLVT share %.1f%% of %d cells (at most %.0f%%)" % (share, len(logic), SLVT_LIMIT))
    placed_area = sum(c[4] * c[5] for c in cells if not re.match(r"(FILLER|DECAP)", c[1]))
    macro_area = sum(m[4] * m[5] for m in macros)
    print("note  placed utilization %.1f%% (cells, taps and macros over the core)"
          % (100 * (placed_area + macro_area) / core_area))

    # Macros: inside the core, on the grid, apart, oriented
    for name, master, x, y, width, height, orient in macros:
        inside = core[0] - 1e-6 <= x and x + width <= core[2] + 1e-6 and core[1] - 1e-6 <= y and y + height <= core[3] + 1e-6
        result.check(inside, "%s inside the core" % name)
        expected = ORIENTATIONS.get(master)
        if master == "fakeram7_64x256" and column == "side":
            expected = SIDE_ORIENTATIONS[min(m[2] for m in macros if m[1] == master) == x]
        result.check(orient == expected, "%s orientation %s (expected %s)" % (name, orient, expected))
    clashes = []
    for i, a in enumerate(macros):
        for b in macros[i + 1:]:
            if overlaps((a[2], a[3], a[2] + a[4], a[3] + a[5]), (b[2], b[3], b[2] + b[4], b[3] + b[5])):
                clashes.append("%s/%s" % (a[0], b[0]))
    result.check(not clashes, "macros apart%s" % (": " + ", ".join(clashes[:3]) if clashes else ""))
    on_grid = all(abs(v * DEF_UNITS - round(v * DEF_UNITS)) < 1e-6 for m in macros for v in (m[2], m[3]))
    result.check(on_grid, "macros on the 1 nm manufacturing grid")

    # Floorplan positions
    adc = [m for m in macros if m[1] == "rx_adc"]
    result.check(len(adc) == 1, "one ADC")
    adc = adc[0]
    adc_box = (adc[2], adc[3], adc[2] + adc[4], adc[3] + adc[5])
    result.check(abs(adc_box[0] - core[0]) < 0.05, "ADC on the west edge (x %.3f um)" % adc_box[0])
    coefficient = sorted([m for m in macros if m[1] == "fakeram7_64x256"], key=lambda m: m[3])
    result.check(len(coefficient) == 2 and all(m[2] + m[4] <= plan["west_x1"] for m in coefficient),
                 "coefficient memories in the west column")
    halo_top = adc_box[3] + args.adc_halo
    if column == "side" and len(coefficient) == 2:
        west, east = sorted(coefficient, key=lambda m: m[2])
        result.check(adc_box[3] < (core[1] + core[3]) / 2, "ADC at the south end of the west column")
        result.check(west[3] == east[3] and west[3] >= halo_top - 1e-6,
                     "coefficient memories side by side north of the ADC's halo")
        result.check(east[2] - west[2] - west[4] >= 6.0 - 1e-6,
                     "channel of %.2f um between the coefficient memories" % (east[2] - west[2] - west[4]))
    delay = [m for m in macros if m[1] == "fakeregfile_128x64"]
    result.check(len(delay) == 1 and plan["band"][1] - 0.1 <= delay[0][2] <= plan["band"][1] + 10,
                 "delay line at the west end of the tap field")
    context = [m for m in macros if m[1] == "fakeregfile_32x46"]
    slices = defaultdict(list)
    for m in context:
        index = int(re.search(r"(\d+)", m[0]).group(1))
        slices[index].append(m)
    taps = len(slices)
    result.check(taps == args.taps, "%d tap slices (the configuration's %d)" % (taps, args.taps))
    middle = (core[1] + core[3]) / 2
    north = [i for i in sorted(slices) if i < (taps + 1) // 2]
    south = [i for i in sorted(slices) if i >= (taps + 1) // 2]
    result.check(all(len(slices[i]) == 2 for i in slices), "two context macros in each of %d slices" % taps)
    result.check(all(m[3] > middle for i in north for m in slices[i]), "slices 0 to %d in the north half" % (len(north) - 1))
    result.check(all(m[3] + m[5] < middle for i in south for m in slices[i]), "slices %d to %d in the south half" % (len(north), taps - 1))
    north_x = [min(m[2] for m in slices[i]) for i in north]
    south_x = [min(m[2] for m in slices[i]) for i in south]
    result.check(north_x == sorted(north_x) and south_x == sorted(south_x, reverse=True),
                 "slices in tap order, west to east in the north and back in the south")
    result.check(all(m[2] >= plan["band"][1] - 0.1 for m in context), "context macros east of the AXI band")

    # Keep-out: no cell within the ADC's halo
    halo = (adc_box[0] - args.adc_halo, adc_box[1] - args.adc_halo, adc_box[2] + args.adc_halo, adc_box[3] + args.adc_halo)
    intruders = [c[0] for c in cells if overlaps((c[2], c[3], c[2] + c[4], c[3] + c[5]), halo)]
    result.check(not intruders, "no cell within %.0f um of the ADC%s" % (args.adc_halo, (": " + ", ".join(intruders[:5])) if intruders else ""))
    blocked = any(overlaps(tuple(v / DEF_UNITS for v in b), halo) for b in design["blockages"])
    result.check(blocked, "placement blockage over the ADC's halo")

    # Region densities: cell area over the free area of each region
    regions = {
        "west column": (core[0], core[1], plan["west_x1"], core[3]),
        "AXI band": (plan["band"][0], core[1], plan["band"][1], core[3]),
        "tap field north": (plan["band"][1], middle, core[2], core[3]),
        "tap field south": (plan["band"][1], core[1], core[2], middle),
    }
    for region, box in regions.items():
        area = (box[2] - box[0]) * (box[3] - box[1])
        for m in macros:
            mbox = (m[2], m[3], m[2] + m[4], m[3] + m[5])
            if overlaps(mbox, box):
                area -= (min(mbox[2], box[2]) - max(mbox[0], box[0])) * (min(mbox[3], box[3]) - max(mbox[1], box[1]))
        if overlaps(halo, box):
            area -= (min(halo[2], box[2]) - max(halo[0], box[0], box[0])) * (min(halo[3], box[3]) - max(halo[1], box[1])) - \
                (min(adc_box[2], box[2]) - max(adc_box[0], box[0])) * (min(adc_box[3], box[3]) - max(adc_box[1], box[1]))
        used = sum(c[4] * c[5] for c in cells
                   if box[0] <= c[2] < box[2] and box[1] <= c[3] < box[3] and not re.match(r"(FILLER|DECAP)", c[1]))
        density = used / area if area > 0 else 1.0
        result.check(density <= REGION_DENSITY_LIMIT, "%s density %.1f%% (at most %.0f%%)" % (region, 100 * density, 100 * REGION_DENSITY_LIMIT))

    # Pins: sides, and the AXI crossing in one order at one x
    pins = design["pins"]
    for port, (direction, layer, x, y) in sorted(pins.items()):
        if port in ("VDD", "VSS", "VDDA"):
            continue
        x, y = x / DEF_UNITS, y / DEF_UNITS
        side = "west" if x <= 0.5 else "east" if x >= die[2] - 0.5 else "south" if y <= 0.5 else "north" if y >= die[3] - 0.5 else "inside"
        expected = next((edge for prefix, edge in EDGES if port == prefix or port.startswith(prefix)), None)
        if side != expected:
            result.check(False, "%s on the %s edge (expected %s)" % (port, side, expected))
    print("pass  every port checked against its edge" if not any("edge (expected" in f for f in result.items) else "note  see the edge failures above")
    order = plan["axi_order"]
    north_axi = sorted((pins[p][2], p[len("m_axi_"):]) for p in pins if p.startswith("m_axi_"))
    south_axi = sorted((pins[p][2], p[len("s_axi_"):]) for p in pins if p.startswith("s_axi_"))
    result.check([s for _, s in north_axi] == [s for _, s in south_axi] and
                 [x for x, _ in north_axi] == [x for x, _ in south_axi],
                 "m_axi_ and s_axi_ bits at the same x, %d a side" % len(north_axi))

    def axi_key(suffix):
        signal, _, bit = suffix.partition("[")
        return (order.index(signal), int(bit.rstrip("]") or 0))
    result.check([s for _, s in north_axi] == sorted((s for _, s in north_axi), key=axi_key),
                 "AXI bits west to east in channel and bit order")

    # Scan chains, traced through the nets
    driver_of = {}
    loads_of = defaultdict(list)
    net_of = {}
    for net, connections in design["nets"].items():
        for inst, pin in connections:
            net_of[(inst, pin)] = net
            if inst == "PIN":
                continue
            master = components.get(inst, ("",))[0]
            if pin in ("QN", "Q", "Y", "GCLK", "CON", "SN", "H", "L"):
                driver_of[net] = (inst, pin)
            else:
                loads_of[net].append((inst, pin))
    scan_flops = {name for name, (master, *_rest) in components.items() if master.startswith("SDF")}
    spare_flops = {name for name in scan_flops if name.startswith("spare_")}
    scan_flops -= spare_flops

    def clock_root(inst):
        net = net_of.get((inst, "CLK"))
        for _ in range(64):
            if net is None:
                return None
            if any(i == "PIN" for i, _ in design["nets"][net]):
                return net
            driver = driver_of.get(net)
            if not driver:
                return None
            master = components[driver[0]][0]
            if master.startswith("ICG"):
                net = net_of.get((driver[0], "CLK"))
            elif re.match(r"(BUF|INV|CKINV|HB)", master):
                net = net_of.get((driver[0], "A"))
            else:
                return driver[0]
        return None

    # Nets of the scan_en tree that carry it true, through its buffers and
    # pairs of inverters
    enable_nets = set()
    visited = set()
    pending = [(net_of[("PIN", "scan_en")], True)] if ("PIN", "scan_en") in net_of else []
    while pending:
        current, true = pending.pop()
        if current in visited:
            continue
        visited.add(current)
        if true:
            enable_nets.add(current)
        for inst, pin in loads_of[current]:
            master = components.get(inst, ("",))[0]
            if pin == "A" and re.match(r"(BUF|INV|CKINV|HB)", master) and (inst, "Y") in net_of:
                pending.append((net_of[(inst, "Y")], true != master.startswith(("INV", "CKINV"))))

    # Buffers that repair put into a chain are passed through, and so is the
    # AND with scan_en in front of each scan_out port
    def scan_successors(net, port):
        following = []
        ends = False
        pending = [net]
        visited = set()
        while pending:
            current = pending.pop()
            if current in visited:
                continue
            visited.add(current)
            if any(i == "PIN" and p == port for i, p in design["nets"][current]):
                ends = True
            for inst, pin in loads_of[current]:
                master = components.get(inst, ("",))[0]
                if pin == "SI" and inst in scan_flops:
                    following.append(inst)
                elif pin == "A" and re.match(r"(BUF|INV|CKINV|HB)", master) and (inst, "Y") in net_of:
                    pending.append(net_of[(inst, "Y")])
                elif pin == "A" and master.startswith("AND2") and net_of.get((inst, "B")) in enable_nets \
                        and (inst, "Y") in net_of:
                    pending.append(net_of[(inst, "Y")])
        return following, ends

    seen = set()
    chains = []
    for index in range(args.chains_expected):
        port = "scan_in[%d]" % index
        net = net_of.get(("PIN", port))
        flops = []
        while net is not None:
            following, ends = scan_successors(net, "scan_out[%d]" % index)
            if ends and flops:
                break
            if len(following) != 1:
                flops = None
                break
            flop = following[0]
            if flop in seen:
                flops = None
                break
            seen.add(flop)
            flops.append(flop)
            net = net_of.get((flop, "QN"))
        chains.append(flops)
        if flops is None:
            result.check(False, "chain %d runs from scan_in to scan_out" % index)
            continue
        domains = {clock_root(f) for f in flops}
        ok = len(flops) <= args.max_chain and len(domains) == 1 and None not in domains
        result.check(ok, "chain %d: %d flops, clock %s" % (index, len(flops), "/".join(sorted(str(d) for d in domains))))
        result.check(not re.search(r"\.stage1(\[|\$|$)", flops[-1]), "chain %d does not end on a synchronizer's first stage" % index)
    result.check(len(seen) == len(scan_flops), "every scan flop is on a chain (%d of %d)" % (len(seen), len(scan_flops)))

    # Spare flops stay off the chains, with every input on a tie cell
    def tied(inst, pin):
        driver = driver_of.get(net_of.get((inst, pin)))
        return driver is not None and components[driver[0]][0].startswith("TIE")
    loose = [name for name in sorted(spare_flops) if not all(tied(name, pin) for pin in ("D", "SI", "SE", "CLK"))]
    result.check(not loose, "%d spare flops off the chains, with their inputs, clock and scan enable tied%s"
                 % (len(spare_flops), ": " + ", ".join(loose[:5]) if loose else ""))
    plain = [name for name, (master, *_rest) in components.items() if re.match(r"(DFF|DHL|DLL)", master)]
    result.check(not plain, "no flop without scan%s" % (": " + ", ".join(plain[:5]) if plain else ""))
    stitched = open(args.chains).read().count("chain ")
    result.check(stitched == args.chains_expected, "the stitcher reported %d chains" % stitched)

    # Routing layers in the flow's settings, and in the wires when routed
    route_text = open(args.route).read()
    result.check(re.search(r"set_routing_layers -signal M2-M7", route_text) is not None and
                 "-top_routing_layer M7" in route_text, "signal routing set to M2-M7 in the routing stage")
    pdn_text = open(args.pdn).read()
    strap_layers = set(re.findall(r"add_pdn_stripe .*?-layer (M\d)", pdn_text))
    result.check(strap_layers <= {"M1", "M2", "M8", "M9"}, "supply straps only on %s" % ", ".join(sorted(strap_layers)))
    # Supply wires in the DEF: straps only on the rail and mesh layers, and
    # between them only the short pads of the via stacks
    straps = [w for w in design["supply"] if max(w[4] - w[2], w[5] - w[3]) > 2 * DEF_UNITS]
    supply_layers = sorted({w[1] for w in straps})
    result.check(bool(supply_layers) and set(supply_layers) <= {"M1", "M2", "M8", "M9"},
                 "supply straps in the DEF only on %s" % ", ".join(supply_layers or ["no layer"]))
    margin = DEF_UNITS
    adc_dbu = tuple(value * DEF_UNITS for value in adc_box)
    stray = [w for w in design["supply"] if w[0] == "VDDA" and not (
        adc_dbu[0] - margin <= w[2] and w[4] <= adc_dbu[2] + margin and
        adc_dbu[1] - margin <= w[3] and w[5] <= adc_dbu[3] + margin)]
    result.check(any(w[0] == "VDDA" for w in design["supply"]) and not stray,
                 "VDDA wires only over the ADC%s" % (": %d outside" % len(stray) if stray else ""))
    if args.routed:
        signal_wires = [w for w in design["wires"] if w[0] not in ("VDD", "VSS", "VDDA")]
        result.check(bool(signal_wires), "the DEF holds signal wires")
        high = [w for w in signal_wires if w[1] not in SIGNAL_LAYERS and not w[1].startswith("V")]
        result.check(not high, "no signal wire above M7%s" % (": " + high[0][0] if high else ""))
        inner = (adc_box[0] + 0.3, adc_box[1] + 0.3, adc_box[2] - 0.3, adc_box[3] - 0.3)
        over = [w for w in signal_wires
                if overlaps((w[2] / DEF_UNITS, w[3] / DEF_UNITS, w[4] / DEF_UNITS + 1e-3, w[5] / DEF_UNITS + 1e-3), inner)]
        result.check(not over, "no M1-M7 signal wire over the ADC%s" % (": " + ", ".join(sorted({w[0] for w in over})[:5]) if over else ""))
    else:
        print("note  no wires in this DEF: the layer and ADC wire checks ran on the settings only")

    if result.items:
        print("check_floorplan: %d failed" % len(result.items))
        sys.exit(1)
    print("check_floorplan: all passed")


if __name__ == "__main__":
    main()
