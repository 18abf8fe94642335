#!/usr/bin/env python3
"""Check that an ECO layout differs from its start layout in signal metal alone.

On M1 to M7 and V1 to V6 the power grid shares its layers with signal
metal, and the GDS names no net on its vias. We therefore draw the grid
alone from each DEF, by reading its VIAS and SPECIALNETS with the kit's LEFs
through KLayout's LEF/DEF reader, the reader that wrote the GDS. Each grid
polygon must then be found, exactly, among the start GDS's polygons (which
proves the method on the start) and among the ECO GDS's, and no other
polygon of the ECO GDS may touch the grid unless the start had it.
"""

import argparse
import collections
import hashlib
import os
import re
import shutil
import sys
import tempfile
import time

import klayout.db as db


class CannotRun(Exception):
    pass


SECTIONS = {
    "VIAS", "STYLES", "NONDEFAULTRULES", "REGIONS", "COMPONENTS", "PINS", "PINPROPERTIES", "BLOCKAGES",
    "SLOTS", "FILLS", "SPECIALNETS", "NETS", "SCANCHAINS", "GROUPS", "PROPERTYDEFINITIONS",
}
REQUIRED_SECTIONS = ("COMPONENTS", "PINS", "SPECIALNETS", "NETS")
REQUIRED_STATEMENTS = ("DESIGN", "UNITS", "DIEAREA", "ROW", "TRACKS")
GRID_STATEMENTS = ("VERSION", "DIVIDERCHAR", "BUSBITCHARS", "DESIGN", "UNITS")
PLACEMENTS = ("PLACED", "FIXED", "COVER")
WIRE_KEYWORDS = ("ROUTED", "FIXED", "COVER", "SHIELD", "NOSHIELD")
SHAPE_KEYWORDS = ("RECT", "POLYGON", "VIA")
DETAIL_LIMIT = 40


def normal(text):
    return " ".join(text.split())


def um(value, units):
    return "%.3f" % (value / units)


# LEF: macro names and via layers

def read_lefs(paths):
    macros = set()
    via_layers = {}
    for path in paths:
        try:
            handle = open(path)
        except OSError as error:
            raise CannotRun("cannot read LEF %s: %s" % (path, error))
        block = None
        name = None
        with handle:
            for line in handle:
                tokens = line.split()
                if not tokens:
                    continue
                if block is None:
                    if tokens[0] == "PROPERTYDEFINITIONS":
                        block, name = tokens[0], tokens[0]
                    elif tokens[0] in ("MACRO", "VIA") and len(tokens) > 1:
                        block, name = tokens[0], tokens[1]
                        if block == "MACRO":
                            macros.add(name)
                        elif block == "VIA":
                            via_layers[name] = set()
                    continue
                if tokens[0] == "END" and len(tokens) > 1 and tokens[1] == name:
                    block = None
                elif block == "VIA" and tokens[0] == "LAYER":
                    via_layers[name].add(tokens[1])
    if not macros or not via_layers:
        raise CannotRun("the LEFs define no macro or no via")
    return macros, via_layers


# DEF reader

class Def:
    def __init__(self, path, grid_path):
        self.path = path
        self.statements = collections.defaultdict(list)
        self.sections = {}
        self.counts = {}
        self.components = {}
        self.pins = {}
        self.blockages = collections.Counter()
        self.vias = {}
        self.special = {}
        self.nets = {}
        self.routing = {}
        self.net_layers = collections.defaultdict(set)
        self.net_vias = collections.defaultdict(set)
        self.other = collections.defaultdict(list)
        self.read(grid_path)
        self.units = int(self.first("UNITS").split()[3])

    def first(self, keyword):
        return self.statements[keyword][0]

    def read(self, grid_path):
        handlers = {
            "COMPONENTS": self.add_component,
            "PINS": self.add_pin,
            "BLOCKAGES": self.add_blockage,
            "VIAS": self.add_via,
            "SPECIALNETS": self.add_special,
            "NETS": self.add_net,
        }
        try:
            handle = open(self.path, errors="replace")
        except OSError as error:
            raise CannotRun("cannot read DEF %s: %s" % (self.path, error))
        grid = open(grid_path, "w")
        section = None
        handler = None
        pending = []
        ended = False
        with handle, grid:
            for number, line in enumerate(handle, 1):
                stripped = line.strip()
                if not stripped or stripped.startswith("#"):
                    continue
                if section is None:
                    tokens = stripped.split()
                    keyword = tokens[0]
                    if pending:
                        pending.append(stripped)
                        if stripped.endswith(";"):
                            text = normal(" ".join(pending))
                            self.statements[text.split()[0]].append(text)
                            pending = []
                        continue
                    if keyword == "END":
                        if tokens[1:] == ["DESIGN"]:
                            grid.write(line)
                            ended = True
                            break
                        raise CannotRun("%s line %d: END outside a section" % (self.path, number))
                    if keyword in SECTIONS:
                        if keyword in self.sections:
                            raise CannotRun("%s line %d: second %s section" % (self.path, number, keyword))
                        section = keyword
                        self.sections[section] = number
                        self.counts[section] = int(tokens[1]) if len(tokens) > 1 and tokens[1].isdigit() else None
                        handler = handlers.get(section, lambda text, name=section: self.other[name].append(normal(text)))
                        statements = 0
                        if section in ("VIAS", "SPECIALNETS"):
                            grid.write(line)
                        continue
                    if not keyword.isupper():
                        raise CannotRun("%s line %d: cannot parse %r" % (self.path, number, stripped[:60]))
                    if keyword in GRID_STATEMENTS:
                        grid.write(line)
                    if stripped.endswith(";"):
                        self.statements[keyword].append(normal(stripped))
                    else:
                        pending = [stripped]
                    continue

                if stripped.startswith("END") and stripped.split() == ["END", section]:
                    if pending:
                        raise CannotRun("%s line %d: statement without ';' in %s" % (self.path, number, section))
                    if self.counts[section] is not None and statements != self.counts[section]:
                        raise CannotRun("%s: %s declares %d statements and holds %d"
                                        % (self.path, section, self.counts[section], statements))
                    if section in ("VIAS", "SPECIALNETS"):
                        grid.write(line)
                    section = None
                    continue
                if section in ("VIAS", "SPECIALNETS"):
                    grid.write(line)
                if not pending and not stripped.startswith("-") and section in handlers:
                    raise CannotRun("%s line %d: cannot parse %r in %s" % (self.path, number, stripped[:60], section))
                pending.append(stripped)
                if stripped.endswith(";"):
                    handler(" ".join(pending))
                    statements += 1
                    pending = []
        if section is not None:
            raise CannotRun("%s: ends inside %s" % (self.path, section))
        if not ended:
            raise CannotRun("%s: no END DESIGN, the file is cut short" % self.path)
        for name in REQUIRED_SECTIONS:
            if name not in self.sections:
                raise CannotRun("%s: no %s section" % (self.path, name))
        for name in REQUIRED_STATEMENTS:
            if not self.statements.get(name):
                raise CannotRun("%s: no %s statement" % (self.path, name))

    def add_component(self, text):
        tokens = text.split()
        name, master = tokens[1], tokens[2]
        status, x, y, orient = "UNPLACED", None, None, None
        rest = []
        index = 3
        while index < len(tokens):
            token = tokens[index]
            if token in PLACEMENTS and tokens[index - 1] == "+":
                if tokens[index + 1] != "(" or tokens[index + 4] != ")":
                    raise CannotRun("%s: cannot parse component %s" % (self.path, name))
                status, x, y, orient = token, int(tokens[index + 2]), int(tokens[index + 3]), tokens[index + 5]
                rest.pop()
                index += 6
                continue
            if token == "UNPLACED" and tokens[index - 1] == "+":
                rest.pop()
                index += 1
                continue
            if token != ";":
                rest.append(token)
            index += 1
        if name in self.components:
            raise CannotRun("%s: component %s twice" % (self.path, name))
        self.components[name] = (master, status, x, y, orient, " ".join(rest))

    def add_pin(self, text):
        text = normal(text)
        self.pins[text.split()[1]] = text

    def add_blockage(self, text):
        self.blockages[normal(text)] += 1

    def add_via(self, text):
        text = normal(text)
        self.vias[text.split()[1]] = text

    def add_special(self, text):
        tokens = text.split()
        name = tokens[1]
        head = []
        pieces = collections.Counter()
        piece = None
        status = None
        index = 2
        while index < len(tokens):
            token = tokens[index]
            follows_plus = tokens[index - 1] == "+"
            if token == "NEW" or (follows_plus and (token in WIRE_KEYWORDS or token in SHAPE_KEYWORDS)):
                if follows_plus:
                    (piece if piece is not None else head).pop()
                if piece is not None:
                    pieces[(status,) + tuple(piece)] += 1
                if token in WIRE_KEYWORDS:
                    status = token
                    piece = []
                elif token == "NEW":
                    piece = []
                else:
                    piece = [token]
            elif token != ";":
                (piece if piece is not None else head).append(token)
            index += 1
        if piece is not None:
            pieces[(status,) + tuple(piece)] += 1
        if name in self.special:
            raise CannotRun("%s: special net %s twice" % (self.path, name))
        self.special[name] = (" ".join(head), pieces)

    def add_net(self, text):
        head, _, rest = text.partition(" + ")
        tokens = head.split()
        name = tokens[1]
        pins = set()
        index = 2
        while index < len(tokens):
            if tokens[index] == "(":
                close = tokens.index(")", index)
                pins.add((tokens[index + 1], tokens[index + 2]))
                index = close + 1
            elif tokens[index] == ";":
                index += 1
            else:
                raise CannotRun("%s: cannot parse the connections of net %s" % (self.path, name))
        if name in self.nets:
            raise CannotRun("%s: net %s twice" % (self.path, name))
        self.nets[name] = frozenset(pins)
        routing = normal(rest)
        self.routing[name] = hashlib.blake2b(routing.encode(), digest_size=12).digest()
        for layer in re.findall(r"\b(?:ROUTED|FIXED|COVER|NOSHIELD|NEW) (\S+)", routing):
            self.net_layers[layer].add(name)
        for via in re.findall(r"\) ([A-Za-z_][^\s()]*)", routing):
            if via not in ("NEW", "RECT", "MASK", "VIRTUAL"):
                self.net_vias[via].add(name)


# Report

class Report:
    def __init__(self, path):
        self.path = path
        self.details = []
        self.results = []
        self.covers = []

    def result(self, passed, name, text, covers, details=()):
        line = "%-5s %s: %s" % ("PASS" if passed else "FAULT", name, text)
        print(line, flush=True)
        self.results.append((passed, line))
        self.covers.append((name, covers))
        if details:
            self.details.append((name, list(details)))

    def info(self, name, text, details=()):
        line = "INFO  %s: %s" % (name, text)
        print(line, flush=True)
        self.results.append((None, line))
        if details:
            self.details.append((name, list(details)))

    def write(self, head, tail):
        with open(self.path, "w") as out:
            out.write("\n".join(head) + "\n\nResults\n\n")
            out.write("\n".join(line for _, line in self.results) + "\n")
            out.write("\n".join([""] + tail) + "\n")
            if self.covers:
                out.write("\nWhat each comparison covers\n\n")
                for name, covers in self.covers:
                    out.write("%s: %s\n" % (name, covers))
            for name, details in self.details:
                out.write("\n%s\n" % name)
                for detail in details:
                    out.write("  %s\n" % detail)


def listed(items, limit=DETAIL_LIMIT):
    items = list(items)
    shown = items[:limit]
    if len(items) > limit:
        shown.append("... and %d more" % (len(items) - limit))
    return shown


def first_names(items, count=3):
    items = sorted(items)
    text = ", ".join(items[:count])
    if len(items) > count:
        text += " and %d more" % (len(items) - count)
    return text


# DEF comparisons

def compare_lines(report, name, start, eco, covers):
    start_count = collections.Counter(start)
    eco_count = collections.Counter(eco)
    missing = list((start_count - eco_count).elements())
    added = list((eco_count - start_count).elements())
    passed = not missing and not added
    text = "%d in the start, %d in the ECO" % (len(start), len(eco))
    if not passed:
        text += ", %d missing, %d new" % (len(missing), len(added))
    report.result(passed, name, text, covers,
                  ["missing: " + line for line in listed(missing)] + ["new: " + line for line in listed(added)])


def compare_components(report, start, eco):
    units = start.units
    added = sorted(set(eco.components) - set(start.components))
    removed = sorted(set(start.components) - set(eco.components))
    moved, turned, masters, states, others = [], [], [], [], []
    for name, (master, status, x, y, orient, rest) in start.components.items():
        other = eco.components.get(name)
        if other is None:
            continue
        if other[0] != master:
            masters.append("%s %s to %s" % (name, master, other[0]))
        if other[1] != status:
            states.append("%s %s to %s" % (name, status, other[1]))
        if (other[2], other[3]) != (x, y):
            place = lambda px, py: "unplaced" if px is None else "(%s %s)" % (um(px, units), um(py, units))
            moved.append("%s %s to %s um" % (name, place(x, y), place(other[2], other[3])))
        if other[4] != orient:
            turned.append("%s %s to %s" % (name, orient, other[4]))
        if other[5] != rest:
            others.append("%s '%s' to '%s'" % (name, rest, other[5]))
    details = []
    for label, items in (("added", added), ("removed", removed), ("moved", moved), ("re-oriented", turned),
                         ("other master", masters), ("other status", states), ("other attributes", others)):
        for item in listed(items):
            if label == "added":
                master, status, x, y, orient, _ = eco.components[item]
                item = "%s %s %s (%s %s) %s" % (item, master, status, um(x or 0, units), um(y or 0, units), orient)
            elif label == "removed":
                master, status, x, y, orient, _ = start.components[item]
                item = "%s %s %s (%s %s) %s" % (item, master, status, um(x or 0, units), um(y or 0, units), orient)
            details.append("%s: %s" % (label, item))
    counts = [len(added), len(removed), len(moved), len(turned), len(masters), len(states), len(others)]
    text = "%d in the start, %d in the ECO, %d added, %d removed, %d moved, %d re-oriented, " \
           "%d other master, %d other status, %d other attributes" % (len(start.components), len(eco.components), *counts)
    names = [item.split()[0] for item in added + removed + moved + turned + masters + states + others]
    if names:
        text += " (%s)" % first_names(set(names))
    report.result(not any(counts), "def instances", text,
                  "every COMPONENTS entry of either DEF by name: master, placement status, location, "
                  "orientation and any other attribute", details)


def compare_pins(report, start, eco):
    added = sorted(set(eco.pins) - set(start.pins))
    removed = sorted(set(start.pins) - set(eco.pins))
    changed = sorted(name for name in set(start.pins) & set(eco.pins) if start.pins[name] != eco.pins[name])
    details = ["added: " + eco.pins[name] for name in listed(added)]
    details += ["removed: " + start.pins[name] for name in listed(removed)]
    for name in listed(changed):
        details += ["start: " + start.pins[name], "ECO:   " + eco.pins.get(name, "")]
    text = "%d in the start, %d in the ECO, %d added, %d removed, %d changed" % (
        len(start.pins), len(eco.pins), len(added), len(removed), len(changed))
    if added or removed or changed:
        text += " (%s)" % first_names(set(added + removed + changed))
    report.result(not (added or removed or changed), "def pins", text,
                  "every PINS entry by name, with its net, direction, use, layers, shapes, placement and orientation",
                  details)


def compare_special(report, start, eco):
    names = sorted(set(start.special) | set(eco.special))
    details = []
    shapes = 0
    faults = 0
    for name in names:
        if name not in start.special or name not in eco.special:
            details.append("%s only in the %s" % (name, "ECO" if name in eco.special else "start"))
            faults += 1
            continue
        start_head, start_pieces = start.special[name]
        eco_head, eco_pieces = eco.special[name]
        shapes += sum(start_pieces.values())
        if start_head != eco_head:
            details.append("%s: '%s' to '%s'" % (name, start_head, eco_head))
            faults += 1
        missing = start_pieces - eco_pieces
        added = eco_pieces - start_pieces
        if missing or added:
            faults += 1
            details.append("%s: %d shapes missing, %d new" % (name, sum(missing.values()), sum(added.values())))
            details += ["  missing: " + " ".join(piece) for piece in listed(missing.elements(), 10)]
            details += ["  new: " + " ".join(piece) for piece in listed(added.elements(), 10)]
    text = "%d nets (%s), %d shapes in the start" % (len(start.special), ", ".join(sorted(start.special)), shapes)
    if faults:
        text += ", %d nets differ" % faults
    report.result(not faults, "def power grid", text,
                  "every SPECIALNETS entry: its connections and attributes, and every wire, via and shape "
                  "with its routing status, in any order", details)

    used = set()
    for _, pieces in start.special.values():
        for piece in pieces:
            used.update(token for token in piece if token in start.vias)
    changed = sorted(via for via in used if start.vias[via] != eco.vias.get(via))
    added = sorted(set(eco.vias) - set(start.vias))
    removed = sorted(set(start.vias) - set(eco.vias))
    text = "%d via definitions used by the grid, %d changed or missing; %d in the start, %d in the ECO, " \
           "%d added, %d removed" % (len(used), len(changed), len(start.vias), len(eco.vias), len(added), len(removed))
    details = ["changed or missing: %s" % via for via in changed]
    details += ["added: %s" % eco.vias[via] for via in listed(added)]
    details += ["removed: %s" % start.vias[via] for via in listed(removed)]
    report.result(not changed, "def grid vias", text,
                  "the VIAS definitions that the start's SPECIALNETS use; the others may come and go with signal "
                  "routing and are only counted", details)


def compare_other_sections(report, start, eco):
    compared = {"ROW", "TRACKS", "DIEAREA", "DESIGN", "UNITS"}
    statements = (set(start.statements) | set(eco.statements)) - compared
    names = sorted(statements | set(start.other) | set(eco.other))
    differ = []
    for name in names:
        if name in statements:
            same = start.statements.get(name, []) == eco.statements.get(name, [])
        else:
            same = start.other.get(name, []) == eco.other.get(name, [])
        if not same:
            differ.append(name)
    report.result(not differ, "def other sections", "%s: %s" % (", ".join(names), "equal" if not differ else
                  "%s differ" % ", ".join(differ)),
                  "the remaining DEF statements and sections (such as VERSION, GCELLGRID and NONDEFAULTRULES), "
                  "entry for entry")


def compare_nets(report, start, eco, expected):
    added = sorted(set(eco.nets) - set(start.nets))
    removed = sorted(set(start.nets) - set(eco.nets))
    changed = sorted(name for name in set(start.nets) & set(eco.nets) if start.nets[name] != eco.nets[name])
    rerouted = sorted(name for name in set(start.nets) & set(eco.nets) if start.routing[name] != eco.routing[name])
    details = []
    for name in added:
        details.append("added %s: %s" % (name, " ".join("(%s %s)" % pin for pin in sorted(eco.nets[name]))))
    for name in removed:
        details.append("removed %s: %s" % (name, " ".join("(%s %s)" % pin for pin in sorted(start.nets[name]))))
    for name in changed:
        gained = sorted(eco.nets[name] - start.nets[name])
        lost = sorted(start.nets[name] - eco.nets[name])
        details.append("changed %s: +%s -%s" % (name, " ".join("(%s %s)" % pin for pin in gained) or "none",
                                                " ".join("(%s %s)" % pin for pin in lost) or "none"))
    for name in listed(rerouted):
        details.append("routing differs: %s" % name)
    text = "%d in the start, %d in the ECO; connections differ on %d (%d added, %d removed, %d changed)" % (
        len(start.nets), len(eco.nets), len(added) + len(removed) + len(changed), len(added), len(removed),
        len(changed))
    if added or removed or changed:
        text += " (%s)" % first_names(set(added + removed + changed))
    text += "; routing or attributes differ on %d" % len(rerouted)
    report.info("def nets", text, details)

    differing = set(added) | set(removed) | set(changed)
    if expected is None:
        report.info("def nets as stated", "not compared, no list of nets was given")
        return
    extra = sorted(differing - expected)
    missing = sorted(expected - differing)
    report.result(not extra and not missing, "def nets as stated",
                  "%d nets stated, %d differ, %d not stated, %d stated but unchanged" % (
                      len(expected), len(differing), len(extra), len(missing)),
                  "the nets whose connections differ against the list given with --expect-nets",
                  ["not stated: " + name for name in extra] + ["stated but unchanged: " + name for name in missing])


def check_signal_routing(report, start, eco, metals, via_layers, allowed):
    bad = []
    unknown = []
    for layer, nets in sorted(eco.net_layers.items()):
        if layer not in metals:
            bad.append("%s on %d nets (%s)" % (layer, len(nets), first_names(nets)))
    for via, nets in sorted(eco.net_vias.items()):
        layers = via_layers.get(via)
        if layers is None:
            unknown.append("%s on %d nets (%s)" % (via, len(nets), first_names(nets)))
        elif not layers <= allowed:
            bad.append("%s (%s) on %d nets (%s)" % (via, " ".join(sorted(layers)), len(nets), first_names(nets)))
    start_layers = sorted(start.net_layers)
    text = "wires on %s, %d via kinds in the ECO; %d off the signal layers, %d unknown vias" % (
        " ".join(sorted(eco.net_layers)), len(eco.net_vias), len(bad), len(unknown))
    report.result(not bad and not unknown, "def signal layers", text,
                  "every wire and via of the ECO's NETS lies on %s (the start's nets use %s)" % (
                      " ".join(sorted(allowed)), " ".join(start_layers)),
                  bad + unknown)


# GDS

def layer_names(technology_file):
    text = open(technology_file).read()
    names = {}
    for name, layer, datatype in re.findall(r"'([\w.]+) : (\d+)/(\d+)'", text):
        names.setdefault((int(layer), int(datatype)), name)
    if not names:
        raise CannotRun("no layer map in %s" % technology_file)
    return names


def read_gds(path):
    # KLayout reads by content, so a DEF given as the GDS would be taken
    try:
        with open(path, "rb") as handle:
            if handle.read(4) != b"\x00\x06\x00\x02":
                raise CannotRun("%s is not a GDS file" % path)
    except OSError as error:
        raise CannotRun("cannot read GDS %s: %s" % (path, error))
    layout = db.Layout()
    try:
        layout.read(path)
    except Exception as error:
        raise CannotRun("cannot read GDS %s: %s" % (path, error))
    tops = layout.top_cells()
    if len(tops) != 1:
        raise CannotRun("%s has %d top cells" % (path, len(tops)))
    return layout, tops[0]


def read_grid(path, technology_file, lefs):
    technology = db.Technology()
    technology.load(technology_file)
    options = technology.load_layout_options
    lefdef = options.lefdef_config
    lefdef.lef_files = [os.path.abspath(lef) for lef in lefs]
    lefdef.read_lef_with_def = False
    layout = db.Layout()
    try:
        layout.read(path, options)
    except Exception as error:
        raise CannotRun("cannot draw the grid of %s: %s" % (path, error))
    top = layout.top_cells()[0]
    grid = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        region = db.Region(top.begin_shapes_rec(index))
        region.merged_semantics = False
        if not region.is_empty():
            grid[(info.layer, info.datatype)] = region
    return layout, grid


def classify(layout, top, kit_names, via_names):
    kit, vias, unknown = [], [], []
    for cell in layout.each_cell():
        if cell.cell_index() == top.cell_index():
            continue
        if cell.name in via_names:
            vias.append(cell)
        elif cell.name in kit_names:
            kit.append(cell)
        else:
            unknown.append(cell.name)
    return kit, vias, unknown


def layer_map(layout):
    return {(layout.get_info(index).layer, layout.get_info(index).datatype): index for index in layout.layer_indexes()}


def cell_content(layout, cell, layers):
    content = {}
    for key, index in layers.items():
        shapes = cell.shapes(index)
        if shapes.is_empty():
            continue
        region = db.Region(shapes)
        region.merged_semantics = False
        texts = sorted(str(shape.text) for shape in shapes.each(db.Shapes.STexts))
        content[key] = (region, texts)
    instances = sorted("%s %s" % (layout.cell(inst.cell_index).name, inst.cplx_trans) for inst in cell.each_inst())
    return content, instances


def same_region(first, second):
    return first.count() == second.count() and first.not_in(second).is_empty() and second.not_in(first).is_empty()


def compare_structures(report, start, eco):
    start_layout, start_kit = start
    eco_layout, eco_kit = eco
    start_cells = {cell.name: cell for cell in start_kit}
    eco_cells = {cell.name: cell for cell in eco_kit}
    start_layers = layer_map(start_layout)
    eco_layers = layer_map(eco_layout)
    details = ["only in the start: %s" % name for name in sorted(set(start_cells) - set(eco_cells))]
    details += ["only in the ECO: %s" % name for name in sorted(set(eco_cells) - set(start_cells))]
    shapes = 0
    for name in sorted(set(start_cells) & set(eco_cells)):
        first, first_instances = cell_content(start_layout, start_cells[name], start_layers)
        second, second_instances = cell_content(eco_layout, eco_cells[name], eco_layers)
        differ = [key for key in set(first) | set(second)
                  if key not in first or key not in second or first[key][1] != second[key][1]
                  or not same_region(first[key][0], second[key][0])]
        shapes += sum(region.count() + len(texts) for region, texts in first.values())
        if differ:
            details.append("%s differs on %s" % (name, " ".join("%d/%d" % key for key in sorted(differ))))
        if first_instances != second_instances:
            details.append("%s has other subcells" % name)
    report.result(not details, "gds structures",
                  "%d kit structures in the start, %d in the ECO, %d shapes; %d differ" % (
                      len(start_cells), len(eco_cells), shapes, len(details)),
                  "every structure other than the top and the generated vias (the kit's standard cells, the "
                  "memories and the ADC), shape for shape on every layer, with its texts and subcells",
                  listed(details))


def references(layout, top, kit_cells):
    kit = {cell.cell_index() for cell in kit_cells}
    keys = collections.Counter()
    names = {}
    for inst in top.each_inst():
        if inst.cell_index not in kit:
            continue
        key = (layout.cell(inst.cell_index).name, str(inst.dcplx_trans))
        if inst.is_regular_array():
            key += ("array %s %s %d %d" % (inst.da, inst.db, inst.na, inst.nb),)
        keys[key] += 1
        name = inst.property(1)
        if name is not None:
            names.setdefault(str(name), []).append(key)
    return keys, names


def compare_references(report, start, eco):
    start_keys, start_names = references(*start)
    eco_keys, eco_names = references(*eco)
    missing = start_keys - eco_keys
    added = eco_keys - start_keys
    details = []
    named = set()
    for key in set(missing) | set(added):
        for names in (start_names, eco_names):
            named.update(name for name, keys in names.items() if key in keys)
    for name in sorted(named):
        before = start_names.get(name, [])
        after = eco_names.get(name, [])
        details.append("%s: %s to %s" % (name, " ".join(" ".join(key) for key in before) or "absent",
                                         " ".join(" ".join(key) for key in after) or "absent"))
    if not named:
        details += ["missing: " + " ".join(key) for key in listed(missing.elements())]
        details += ["new: " + " ".join(key) for key in listed(added.elements())]
    text = "%d references in the start, %d in the ECO, %d missing, %d new" % (
        sum(start_keys.values()), sum(eco_keys.values()), sum(missing.values()), sum(added.values()))
    if named:
        text += " (%s)" % first_names(named)
    report.result(not missing and not added, "gds references", text,
                  "every placement of a kit cell or macro in the top: cell name, position, orientation and "
                  "magnification; the instance names that the GDS carries as property 1 name the differences",
                  listed(details))


def flat_layer(layout, top, unselected, key):
    index = layout.find_layer(*key)
    if index is None:
        region = db.Region()
        region.merged_semantics = False
        return region, collections.Counter()
    iterator = top.begin_shapes_rec(index)
    iterator.unselect_cells(unselected)
    region = db.Region(iterator)
    region.merged_semantics = False
    iterator = top.begin_shapes_rec(index)
    iterator.unselect_cells(unselected)
    texts = collections.Counter(str(text) for text in db.Texts(iterator).each())
    return region, texts


def unselected_cells(layout, top, selected):
    return [cell.cell_index() for cell in layout.each_cell()
            if cell.cell_index() != top.cell_index() and cell.cell_index() not in selected]


def top_layers(layout, top, unselected):
    keys = set()
    for key, index in layer_map(layout).items():
        iterator = top.begin_shapes_rec(index)
        iterator.unselect_cells(unselected)
        if not iterator.at_end():
            keys.add(key)
    return keys


def where(region, dbu, count=3):
    boxes = [polygon.bbox() for polygon in region.each()][:count]
    return ", ".join("(%.3f %.3f)" % (box.center().x * dbu, box.center().y * dbu) for box in boxes)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--start-def", required=True)
    parser.add_argument("--start-gds", required=True)
    parser.add_argument("--def", dest="eco_def", required=True)
    parser.add_argument("--gds", dest="eco_gds", required=True)
    parser.add_argument("--lef", action="append", required=True, help="tech LEF first, then cell and macro LEFs")
    parser.add_argument("--tech", required=True, help="KLayout technology file with the LEF/DEF layer map")
    parser.add_argument("--signal-layers", default="M1 M2 M3 M4 M5 M6 M7 V1 V2 V3 V4 V5 V6")
    parser.add_argument("--expect-nets", help="nets whose connections the ECO changes, one a line")
    parser.add_argument("--out", required=True)
    parser.add_argument("--work", help="folder for the grid DEFs (default: beside --out)")
    args = parser.parse_args()

    report = Report(args.out)
    started = time.time()
    head = ["Metal-only check", ""]
    for label, path in (("start DEF", args.start_def), ("start GDS", args.start_gds),
                        ("ECO DEF", args.eco_def), ("ECO GDS", args.eco_gds)):
        head.append("%-10s %s" % (label, path))
    work = tempfile.mkdtemp(prefix="metal_only_", dir=args.work or os.path.dirname(os.path.abspath(args.out)))
    try:
        status = run(args, report, work)
    except CannotRun as error:
        print("CANNOT RUN %s" % error, flush=True)
        report.write(head, ["CANNOT RUN %s" % error])
        return 2
    except Exception as error:
        print("CANNOT RUN the check stopped: %s: %s" % (type(error).__name__, error), flush=True)
        report.write(head, ["CANNOT RUN the check stopped: %s: %s" % (type(error).__name__, error)])
        return 2
    finally:
        shutil.rmtree(work, ignore_errors=True)
    faults = sum(1 for passed, _ in report.results if passed is False)
    compared = sum(1 for passed, _ in report.results if passed is not None)
    closing = "metal-only: %s, %d of %d comparisons failed, %.0f s" % (
        "FAULT" if faults else "PASS", faults, compared, time.time() - started)
    print(closing, flush=True)
    report.write(head, [closing])
    return 1 if faults or status else 0


def run(args, report, work):
    signal = args.signal_layers.split()
    metals = {name for name in signal if name.startswith("M")}
    expected = None
    if args.expect_nets:
        try:
            with open(args.expect_nets) as handle:
                expected = {line.split("#")[0].strip() for line in handle} - {""}
        except OSError as error:
            raise CannotRun("cannot read %s: %s" % (args.expect_nets, error))
    kit_names, via_layers = read_lefs(args.lef)
    names = layer_names(args.tech)
    keys = {name: key for key, name in names.items()}
    missing_layers = [name for name in signal if name not in keys]
    if missing_layers:
        raise CannotRun("the layer map has no %s" % " ".join(missing_layers))
    signal_keys = {keys[name] for name in signal}

    # DEF
    clock = time.time()
    start = Def(args.start_def, os.path.join(work, "start_grid.def"))
    eco = Def(args.eco_def, os.path.join(work, "eco_grid.def"))
    for name in sorted(set(start.sections) ^ set(eco.sections)):
        raise CannotRun("section %s only in the %s DEF" % (name, "ECO" if name in eco.sections else "start"))
    for name in ("DESIGN", "UNITS"):
        if start.statements[name] != eco.statements[name]:
            raise CannotRun("%s differs: %s against %s" % (name, start.first(name), eco.first(name)))
    print("read both DEFs in %.0f s" % (time.time() - clock), flush=True)

    compare_lines(report, "def die area", start.statements["DIEAREA"], eco.statements["DIEAREA"],
                  "the DIEAREA statement")
    compare_lines(report, "def rows", start.statements["ROW"], eco.statements["ROW"],
                  "every ROW statement: name, site, origin, orientation, count and step")
    compare_lines(report, "def tracks", start.statements["TRACKS"], eco.statements["TRACKS"],
                  "every TRACKS statement, layer by layer")
    compare_components(report, start, eco)
    compare_pins(report, start, eco)
    compare_lines(report, "def blockages", list(start.blockages.elements()), list(eco.blockages.elements()),
                  "every BLOCKAGES entry, routing and placement")
    compare_special(report, start, eco)
    compare_other_sections(report, start, eco)
    via_layers = dict(via_layers)
    for source in (start, eco):
        for name, text in source.vias.items():
            tokens = text.split()
            layers = set()
            for index, token in enumerate(tokens):
                if token == "LAYERS":
                    layers.update(tokens[index + 1:index + 4])
                elif token in ("RECT", "POLYGON"):
                    layers.add(tokens[index + 1])
            via_layers[name] = layers
    check_signal_routing(report, start, eco, metals, via_layers, set(signal))
    compare_nets(report, start, eco, expected)

    # GDS
    clock = time.time()
    start_layout, start_top = read_gds(args.start_gds)
    eco_layout, eco_top = read_gds(args.eco_gds)
    print("read both GDS files in %.0f s" % (time.time() - clock), flush=True)
    report.result(start_top.name == eco_top.name and start_top.name == start.first("DESIGN").split()[1],
                  "gds top", "start %s, ECO %s, DEF design %s" % (
                      start_top.name, eco_top.name, start.first("DESIGN").split()[1]),
                  "the top cell's name against the other GDS and the DEF")
    via_names = {"VIA_" + name for name in via_layers}
    start_kit, start_vias, start_unknown = classify(start_layout, start_top, kit_names, via_names)
    eco_kit, eco_vias, eco_unknown = classify(eco_layout, eco_top, kit_names, via_names)
    report.result(not start_unknown and not eco_unknown, "gds cell kinds",
                  "start %d kit cells and %d generated vias, ECO %d and %d, %d unknown" % (
                      len(start_kit), len(start_vias), len(eco_kit), len(eco_vias),
                      len(start_unknown) + len(eco_unknown)),
                  "every structure below the top is a kit cell or macro named in the LEFs or a via cell "
                  "(VIA_ and a via of the LEFs or the DEFs' VIAS)",
                  ["start: " + name for name in start_unknown] + ["ECO: " + name for name in eco_unknown])
    compare_structures(report, (start_layout, start_kit), (eco_layout, eco_kit))
    compare_references(report, (start_layout, start_top, start_kit), (eco_layout, eco_top, eco_kit))

    clock = time.time()
    # The regions refer to their layouts, which must stay alive with them
    start_grid_layout, start_grid = read_grid(os.path.join(work, "start_grid.def"), args.tech, args.lef)
    eco_grid_layout, eco_grid = read_grid(os.path.join(work, "eco_grid.def"), args.tech, args.lef)
    print("drew both grids in %.0f s" % (time.time() - clock), flush=True)
    differ = [key for key in set(start_grid) | set(eco_grid)
              if key not in start_grid or key not in eco_grid or not same_region(start_grid[key], eco_grid[key])]
    report.result(not differ, "def grid drawn",
                  "%d shapes on %d layers from the start DEF; %s" % (
                      sum(region.count() for region in start_grid.values()), len(start_grid),
                      "equal to the ECO's" if not differ else "other on %s" % " ".join(
                          names.get(key, "%d/%d" % key) for key in sorted(differ))),
                  "the grid that KLayout's LEF/DEF reader draws from each DEF's VIAS and SPECIALNETS with the "
                  "LEFs, polygon for polygon on every layer")

    clock = time.time()
    start_unselected = unselected_cells(start_layout, start_top, {cell.cell_index() for cell in start_vias})
    eco_unselected = unselected_cells(eco_layout, eco_top, {cell.cell_index() for cell in eco_vias})
    layers = top_layers(start_layout, start_top, start_unselected) | top_layers(eco_layout, eco_top, eco_unselected)
    dbu = start_layout.dbu
    for key in sorted(layers | signal_keys):
        label = "%s %d/%d" % (names.get(key, "layer"), *key)
        first, first_texts = flat_layer(start_layout, start_top, start_unselected, key)
        second, second_texts = flat_layer(eco_layout, eco_top, eco_unselected, key)
        text_missing = first_texts - second_texts
        text_added = second_texts - first_texts
        texts_note = ", %d texts" % sum(first_texts.values()) if first_texts or second_texts else ""
        if text_missing or text_added:
            texts_note += " (%d missing, %d new)" % (sum(text_missing.values()), sum(text_added.values()))
        grid = start_grid.get(key, db.Region())
        grid.merged_semantics = False

        if key not in signal_keys:
            missing = first.not_in(second)
            added = second.not_in(first)
            passed = first.count() == second.count() and missing.is_empty() and added.is_empty() \
                and not text_missing and not text_added
            text = "%d shapes in the start, %d in the ECO, %d missing, %d new%s" % (
                first.count(), second.count(), missing.count(), added.count(), texts_note)
            if not grid.is_empty() and first.count() == grid.count() and grid.not_in(first).is_empty():
                text += "; every one a grid shape"
            details = []
            if not missing.is_empty():
                details.append("missing near %s um" % where(missing, dbu))
            if not added.is_empty():
                details.append("new near %s um" % where(added, dbu))
            details += ["missing text %s" % text for text in listed(text_missing.elements(), 10)]
            details += ["new text %s" % text for text in listed(text_added.elements(), 10)]
            report.result(passed, "gds " + label, text,
                          "every shape and text of this layer in the top with the via cells flattened into it, "
                          "shape for shape", details)
            continue

        own = grid.not_in(first)
        lost = grid.not_in(second)
        signal_first = first.not_in(grid)
        signal_second = second.not_in(grid)
        touching_start = signal_first.interacting(grid)
        touching = signal_second.interacting(grid)
        new_touching = touching.not_in(touching_start)
        passed = own.is_empty() and lost.is_empty() and new_touching.is_empty() \
            and not text_missing and not text_added
        text = "%d grid shapes, %d not in the start GDS, %d not in the ECO GDS; %d other shapes touch the grid " \
               "(%d in the start)%s; signal shapes %d in the start, %d in the ECO, %d new, %d gone" % (
                   grid.count(), own.count(), lost.count(), touching.count(), touching_start.count(), texts_note,
                   signal_first.count(), signal_second.count(), signal_second.not_in(signal_first).count(),
                   signal_first.not_in(signal_second).count())
        details = []
        if not own.is_empty():
            details.append("the start GDS lacks its own DEF's grid near %s um, so this method does not hold"
                           % where(own, dbu))
        if not lost.is_empty():
            details.append("grid shapes missing from the ECO GDS near %s um" % where(lost, dbu))
        if not new_touching.is_empty():
            details.append("new shapes on the grid near %s um" % where(new_touching, dbu))
        report.result(passed, "gds grid " + label, text,
                      "signal layer: each grid polygon drawn from the start DEF must be found exactly in the start "
                      "GDS and in the ECO GDS, and no ECO polygon other than the grid's may touch or overlap it "
                      "unless the start had it; signal shapes themselves may differ", details)
    print("compared the layers in %.0f s" % (time.time() - clock), flush=True)
    return 0


if __name__ == "__main__":
    sys.exit(main())
