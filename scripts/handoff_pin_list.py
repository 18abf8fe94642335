#!/usr/bin/env python3
"""Pin list of the block's abstract and timing models, which a drop-in replacement must keep."""

import argparse
import hashlib
import os
import re
import sys

# Supply shapes on this layer are listed one by one, since the SoC's bumps
# feed the block there. Shapes on other layers are listed as a count and a
# digest, one a layer and one a via, which keeps the list small.
FULL_SUPPLY_LAYER = "M9"


class PinListError(Exception):
    pass


def digest(items):
    text = "\n".join(sorted(" ".join(str(value) for value in item) for item in items))
    return hashlib.sha256(text.encode()).hexdigest()[:16]


def file_digest(path):
    hashed = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            hashed.update(block)
    return hashed.hexdigest()[:16]


def lef_records(path):
    """Outline, signal pins and supply pins of the abstract, one record a line."""
    text = open(path).read()
    units = re.search(r"^\s*DATABASE MICRONS (\d+) ;", text, re.M)
    if not units:
        raise PinListError("%s: no DATABASE MICRONS" % path)
    dbu = int(units.group(1))
    places = max(0, len(str(dbu)) - 1)

    def number(token):
        return int(round(float(token) * dbu))

    def microns(value):
        return "%.*f" % (places, value / dbu)

    via_defs = {}
    for match in re.finditer(r"^VIA (\S+)\s*(?:DEFAULT\s*)?\n(.*?)^END \1", text, re.M | re.S):
        via_defs[match.group(1)] = " ".join(match.group(2).split())

    macro = re.search(r"^MACRO (\S+)\n(.*?)^END \1", text, re.M | re.S)
    if not macro:
        raise PinListError("%s: no MACRO" % path)
    name, body = macro.group(1), macro.group(2)
    records = []
    size = re.search(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", body, re.M)
    block_class = re.search(r"^\s*CLASS\s+(\S+)\s*;", body, re.M)
    if not size or not block_class:
        raise PinListError("%s: macro %s has no SIZE or CLASS" % (path, name))
    records.append("macro %s %s" % (name, block_class.group(1)))
    records.append("size %s %s" % (microns(number(size.group(1))), microns(number(size.group(2)))))

    pins = 0
    for match in re.finditer(r"^  PIN (\S+)\n(.*?)^  END \1\n", body, re.M | re.S):
        pin, pin_body = match.group(1), match.group(2)
        pins += 1
        direction = re.search(r"^\s*DIRECTION\s+(\S+)\s*;", pin_body, re.M)
        use = re.search(r"^\s*USE\s+(\S+)\s*;", pin_body, re.M)
        direction = direction.group(1) if direction else "-"
        use = use.group(1) if use else "SIGNAL"
        shapes = []
        vias = []
        layer = None
        in_port = False
        for line in pin_body.splitlines():
            words = line.replace(";", " ").split()
            if not words or words[0] in ("DIRECTION", "USE"):
                continue
            if words[0] == "PORT":
                in_port = True
            elif words[0] == "END" and in_port:
                in_port = False
            elif not in_port:
                raise PinListError("%s: pin %s: unparsed line: %s" % (path, pin, line.strip()))
            elif words[0] == "CLASS":
                continue
            elif words[0] == "LAYER":
                layer = words[1]
            elif words[0] == "RECT" and len(words) == 5 and layer:
                shapes.append((layer, "rect") + tuple(number(value) for value in words[1:]))
            elif words[0] == "POLYGON" and layer:
                shapes.append((layer, "polygon") + tuple(number(value) for value in words[1:]))
            elif words[0] == "VIA" and len(words) == 4:
                vias.append((words[3], number(words[1]), number(words[2])))
            else:
                raise PinListError("%s: pin %s: unparsed line: %s" % (path, pin, line.strip()))
        if not shapes and not vias:
            raise PinListError("%s: pin %s has no shape" % (path, pin))

        if use == "SIGNAL":
            if vias:
                raise PinListError("%s: signal pin %s has vias" % (path, pin))
            for shape in sorted(shapes):
                records.append("pin %s %s %s %s %s" % (pin, direction, shape[0], shape[1],
                                                       " ".join(microns(value) for value in shape[2:])))
            continue

        records.append("supply %s %s %s" % (pin, direction, use))
        by_layer = {}
        for shape in shapes:
            if shape[0] == FULL_SUPPLY_LAYER:
                records.append("supply %s %s %s %s" % (pin, shape[0], shape[1],
                                                       " ".join(microns(value) for value in shape[2:])))
            else:
                by_layer.setdefault(shape[0], []).append(shape[1:])
        for layer, items in sorted(by_layer.items()):
            records.append("supply %s %s shapes %d %s" % (pin, layer, len(items), digest(items)))
        by_via = {}
        for via, x, y in vias:
            by_via.setdefault(via, []).append((x, y))
        for via, places_of_via in sorted(by_via.items()):
            definition = via_defs.get(via, "")
            records.append("supply %s via %s %d %s" % (pin, via, len(places_of_via),
                                                       digest(places_of_via + [(definition,)])))
    if not pins:
        raise PinListError("%s: macro %s has no pins" % (path, name))
    return records


def liberty_records(path):
    """Every pin of the timing model with its direction, one record a line."""
    text = open(path).read()
    cells = re.findall(r"^\s*cell\s*\(\s*\"?([^\")]+)\"?\s*\)", text, re.M)
    if len(cells) != 1:
        raise PinListError("%s: %d cells, one expected" % (path, len(cells)))
    records = []
    for match in re.finditer(r"\bpin\s*\(\s*\"?([^\")]+)\"?\s*\)\s*\{", text):
        depth = 1
        position = match.end()
        own = []
        while depth and position < len(text):
            brace = re.compile(r"[{}]").search(text, position)
            if not brace:
                break
            if depth == 1:
                own.append(text[position:brace.start()])
            depth += 1 if brace.group() == "{" else -1
            position = brace.end()
        if depth:
            raise PinListError("%s: pin %s is not closed" % (path, match.group(1)))
        direction = re.search(r"\bdirection\s*:\s*(\w+)\s*;", "".join(own))
        if not direction:
            raise PinListError("%s: pin %s has no direction" % (path, match.group(1)))
        records.append("liberty %s %s" % (match.group(1), direction.group(1)))
    if not records:
        raise PinListError("%s: no pins" % path)
    return records


def read_list(path):
    """The committed list as (abstract records, Liberty records)."""
    abstract, liberty = [], []
    for line in open(path):
        line = line.strip()
        if not line or line.startswith("#"):
            continue
        kind = line.split()[0]
        if kind in ("macro", "size", "pin", "supply"):
            abstract.append(line)
        elif kind == "liberty":
            liberty.append(line)
        else:
            raise PinListError("%s: unparsed line: %s" % (path, line))
    if not abstract or not liberty:
        raise PinListError("%s: no abstract or no Liberty records" % path)
    return abstract, liberty


def differences(expected, found):
    """Records that only one side has, grouped by their kind and name, as (key, expected, found)."""
    missing = set(expected) - set(found)
    extra = set(found) - set(expected)
    keys = {}
    for side, records in ((0, missing), (1, extra)):
        for record in records:
            words = record.split()
            key = words[0] if words[0] in ("macro", "size") else " ".join(words[:2])
            keys.setdefault(key, ([], []))[side].append(record)
    return [(key, sorted(keys[key][0]), sorted(keys[key][1])) for key in sorted(keys)]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--lib", action="append", required=True, help="one Liberty file a corner")
    parser.add_argument("--release", required=True, help="the release whose views these are")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    try:
        abstract = lef_records(args.lef)
        liberty = liberty_records(args.lib[0])
        for path in args.lib[1:]:
            if differences(liberty, liberty_records(path)):
                raise PinListError("%s and %s have different pins" % (args.lib[0], path))
    except (OSError, PinListError) as error:
        sys.exit("handoff_pin_list: %s" % error)

    with open(args.out, "w") as out:
        out.write("# Pins of release %s's hand-off views, written by scripts/handoff_pin_list.py from its "
                  "abstract and timing models; do not edit\n" % args.release)
        out.write("# from %s\n" % ", ".join("%s (sha256 %s)" % (os.path.basename(path), file_digest(path))
                                           for path in [args.lef] + args.lib))
        out.write("\n".join(abstract + sorted(liberty)) + "\n")
    print("handoff_pin_list: %d abstract and %d Liberty records in %s" % (len(abstract), len(liberty), args.out))


if __name__ == "__main__":
    main()
