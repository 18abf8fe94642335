#!/usr/bin/env python3
"""Hand-off GDS, abstract and netlist against the layout's own: only the names that the hand-off sets may differ."""

import argparse
import collections
import re
import struct
import sys

# Record types of the stream format
BGNSTR, STRNAME, ENDSTR, ENDLIB = 0x0502, 0x0606, 0x0700, 0x0400
BOUNDARY, PATH, SREF, AREF, TEXT, NODE, BOX = 0x0800, 0x0900, 0x0A00, 0x0B00, 0x0C00, 0x1500, 0x2D00
LAYER, DATATYPE, TEXTTYPE, NODETYPE, BOXTYPE = 0x0D02, 0x0E02, 0x1602, 0x2A02, 0x2E02
SNAME, XY, ENDEL = 0x1206, 0x1003, 0x1100
ELEMENTS = {BOUNDARY: "boundary", PATH: "path", SREF: "instance", AREF: "array", TEXT: "text", NODE: "node",
            BOX: "box"}
TYPES = (DATATYPE, TEXTTYPE, NODETYPE, BOXTYPE)


class CheckError(Exception):
    pass


def gds_string(name):
    data = name.encode("ascii")
    return data + b"\0" if len(data) % 2 else data


def gds_structures(path, rename=None):
    """Library records and, for each structure, its header and a count of its elements by layer or placed cell.

    With rename, every placed cell's name is read as rename gives it, so that a renamed stream's records
    can be compared with these byte for byte.
    """
    with open(path, "rb") as handle:
        data = memoryview(handle.read())
    library = []
    structures = {}
    name = None
    header = None
    element = None
    position = 0
    size = len(data)
    while position < size:
        if position + 4 > size:
            raise CheckError("%s: cut off at byte %d" % (path, position))
        length, kind = struct.unpack_from(">HH", data, position)
        if length < 4 or position + length > size:
            raise CheckError("%s: bad record at byte %d" % (path, position))
        record = bytes(data[position:position + length])
        body = record[4:]
        position += length
        if kind == SNAME and rename is not None:
            body = gds_string(rename(body.rstrip(b"\0").decode("ascii")))
            record = struct.pack(">HH", 4 + len(body), SNAME) + body
        if kind == ENDLIB:
            library.append(record)
            break
        if kind == BGNSTR:
            header = body
        elif kind == STRNAME:
            name = body.rstrip(b"\0").decode("ascii")
            if name in structures:
                raise CheckError("%s: structure %s twice" % (path, name))
            structures[name] = {"header": header, "elements": collections.Counter()}
        elif kind == ENDSTR:
            name = None
        elif name is None:
            library.append(record)
        elif kind in ELEMENTS:
            element = {"kind": ELEMENTS[kind], "records": [record], "layer": None, "type": None, "cell": None}
        elif element is not None:
            element["records"].append(record)
            if kind == LAYER:
                element["layer"] = struct.unpack(">h", body[:2])[0]
            elif kind in TYPES:
                element["type"] = struct.unpack(">h", body[:2])[0]
            elif kind == SNAME:
                element["cell"] = body.rstrip(b"\0").decode("ascii")
            elif kind == ENDEL:
                if element["cell"] is not None:
                    key = (element["kind"], element["cell"])
                else:
                    key = (element["kind"], "%s/%s" % (element["layer"], element["type"]))
                structures[name]["elements"][(key, b"".join(element["records"]))] += 1
                element = None
        else:
            raise CheckError("%s: record 0x%04x outside an element in %s" % (path, kind, name))
    if name is not None or element is not None:
        raise CheckError("%s: ends inside structure %s" % (path, name))
    return library, structures


def element_points(blob):
    position = 0
    while position < len(blob):
        length, kind = struct.unpack_from(">HH", blob, position)
        if kind == XY:
            values = struct.unpack_from(">%di" % ((length - 4) // 4), blob, position + 4)
            return list(zip(values[0::2], values[1::2]))[:3]
        position += length
    return []


def kit_cells(gds_paths, lef_paths):
    names = set()
    for path in gds_paths:
        names.update(gds_structures(path)[1])
    for path in lef_paths:
        names.update(re.findall(r"^\s*MACRO\s+(\S+)", open(path).read(), re.M))
    return names


def compare_gds(signed, handed, old, new, kit):
    faults = []
    lines = []

    def hand_off_name(name):
        if name == old:
            return new
        return name if name in kit else "%s_%s" % (new, name)

    library_a, cells_a = gds_structures(signed, hand_off_name)
    library_b, cells_b = gds_structures(handed)
    if library_a != library_b:
        faults.append("GDS library records differ (header, library name, units)")
    if old not in cells_a:
        faults.append("GDS %s has no structure %s" % (signed, old))
    if new not in cells_b:
        faults.append("GDS %s has no structure %s" % (handed, new))
    mapped = {name: hand_off_name(name) for name in cells_a}
    renamed = sum(1 for name in cells_a if name != old and name not in kit)
    missing = sorted(name for name in cells_a if mapped[name] not in cells_b)
    extra = sorted(set(cells_b) - set(mapped.values()))
    if missing:
        faults.append("GDS structures of %s missing from %s: %s" % (signed, handed, " ".join(missing[:5])))
    if extra:
        faults.append("GDS structures in %s that %s lacks: %s" % (handed, signed, " ".join(extra[:5])))

    shapes = 0
    instances = 0
    for name, cell in sorted(cells_a.items()):
        other = cells_b.get(mapped[name])
        if other is None:
            continue
        if cell["header"] != other["header"]:
            faults.append("GDS structure %s: header differs" % name)
        for (key, _), count in cell["elements"].items():
            if key[0] in ("instance", "array"):
                instances += count
            else:
                shapes += count
        if cell["elements"] == other["elements"]:
            continue
        by_key = collections.defaultdict(lambda: [0, 0, None])
        for side, elements in ((0, cell["elements"] - other["elements"]), (1, other["elements"] - cell["elements"])):
            for (key, blob), count in elements.items():
                entry = by_key[key]
                entry[side] += count
                if entry[2] is None:
                    entry[2] = (side, element_points(blob))
        for (kind, where), (only_a, only_b, example) in sorted(by_key.items()):
            what = "placed cell" if kind in ("instance", "array") else "layer/datatype"
            faults.append("GDS structure %s, %s %s %s: %d only in the signed-off file, %d only in the hand-off's "
                          "(first at %s in the %s)" % (name, kind, what, where, only_a, only_b, example[1],
                                                      "signed-off file" if example[0] == 0 else "hand-off's"))
    lines.append("GDS %s against %s: %d structures (%d generated cells renamed, %d kit cells kept), %d shapes and %d "
                 "placements compared, top %s as %s" % (handed, signed, len(cells_a), renamed,
                                                        len(cells_a) - renamed - (old in cells_a), shapes, instances,
                                                        old, new))
    return lines, faults


TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d[\w']*|\S")


def verilog_tokens(path):
    """(token, line) of a netlist, comments taken out."""
    text = open(path).read()
    text = re.sub(r"/\*.*?\*/", lambda match: "\n" * match.group().count("\n"), text, flags=re.S)
    tokens = []
    for number, line in enumerate(text.split("\n"), 1):
        line = re.sub(r"//.*", "", line)
        tokens.extend((token, number) for token in TOKEN.findall(line))
    return tokens


def netlist_counts(tokens):
    """Modules, instances and declared wires, counted from the tokens."""
    modules = instances = wires = 0
    keywords = {"module", "endmodule", "input", "output", "inout", "wire", "assign", "supply0", "supply1", "tri"}
    statement = []
    for token, _ in tokens:
        if token == ";":
            if statement and statement[0] == "wire":
                wires += sum(1 for word in statement[1:] if word != "," and not word.startswith("["))
            elif len(statement) > 2 and statement[0] not in keywords and statement[2] == "(":
                instances += 1
            statement = []
            continue
        if token == "module":
            modules += 1
        if token == "endmodule":
            statement = []
            continue
        statement.append(token)
    return modules, instances, wires


def compare_netlists(signed, handed, old, new):
    faults = []
    tokens_a = verilog_tokens(signed)
    tokens_b = verilog_tokens(handed)
    renamed = 0
    differences = []
    for index in range(min(len(tokens_a), len(tokens_b))):
        (token_a, line_a), (token_b, line_b) = tokens_a[index], tokens_b[index]
        if token_a == token_b:
            continue
        if token_a == old and token_b == new and index > 0 and tokens_a[index - 1][0] == "module":
            renamed += 1
            continue
        differences.append("line %d '%s' against line %d '%s'" % (line_a, token_a, line_b, token_b))
    if len(tokens_a) != len(tokens_b):
        differences.append("%d tokens in the signed-off netlist, %d in the hand-off's" % (len(tokens_a), len(tokens_b)))
    if differences:
        faults.append("netlist %s differs from %s in %d places beyond the module name: %s"
                      % (handed, signed, len(differences), "; ".join(differences[:3])))
    if old != new and renamed != 1:
        faults.append("netlist %s: module %s renamed %d times, once expected" % (handed, old, renamed))
    if old != new and any(token == old for token, _ in tokens_b):
        faults.append("netlist %s still names %s" % (handed, old))
    modules, instances, wires = netlist_counts(tokens_a)
    if modules != 1:
        faults.append("netlist %s holds %d modules, one expected" % (signed, modules))
    lines = ["netlist %s against %s: %d tokens, %d instances, %d wires, module %s as %s"
             % (handed, signed, len(tokens_a), instances, wires, old, new)]
    return lines, faults


def compare_lefs(signed, handed, old, new):
    """The abstract against the hand-off's, with the macro and every via that the abstract defines renamed."""
    faults = []
    text_a = open(signed).read()
    text_b = open(handed).read()
    names = {old: new}
    for via in re.findall(r"^VIA\s+(\S+)", text_a, re.M):
        names[via] = "%s_%s" % (new, via[len(old) + 1:] if via.startswith(old + "_") else via)
    tokens_a = [(token, number) for number, line in enumerate(text_a.split("\n"), 1) for token in line.split()]
    tokens_b = [(token, number) for number, line in enumerate(text_b.split("\n"), 1) for token in line.split()]
    differences = []
    placed = 0
    for (token_a, line_a), (token_b, line_b) in zip(tokens_a, tokens_b):
        if names.get(token_a, token_a) != token_b:
            differences.append("line %d '%s' against line %d '%s', '%s' expected"
                               % (line_a, token_a, line_b, token_b, names.get(token_a, token_a)))
        elif token_a in names and token_a != old:
            placed += 1
    if len(tokens_a) != len(tokens_b):
        differences.append("%d tokens in the abstract, %d in the hand-off's" % (len(tokens_a), len(tokens_b)))
    if differences:
        faults.append("LEF %s differs from %s in %d places beyond the hand-off's names: %s"
                      % (handed, signed, len(differences), "; ".join(differences[:3])))
    vias = len(names) - 1
    if old != new and any(token == old for token, _ in tokens_b):
        faults.append("LEF %s still names %s" % (handed, old))
    lines = ["LEF %s against %s: %d tokens, %d vias defined and %d placed, macro %s as %s"
             % (handed, signed, len(tokens_a), vias, placed - 2 * vias, old, new)]
    return lines, faults


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--name", nargs=2, required=True, metavar=("LAYOUT", "HANDOFF"),
                        help="the layout's top name and the hand-off name")
    parser.add_argument("--gds", nargs=2, required=True, metavar=("SIGNED", "HANDED"))
    parser.add_argument("--netlist", nargs=2, required=True, metavar=("SIGNED", "HANDED"))
    parser.add_argument("--lef", nargs=2, metavar=("ABSTRACT", "HANDED"))
    parser.add_argument("--kit-gds", action="append", default=[], help="a GDS of the kit's cells, kept by name")
    parser.add_argument("--kit-lef", action="append", default=[], help="a LEF whose macros are kept by name")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    old, new = args.name

    lines = []
    faults = []
    try:
        kit = kit_cells(args.kit_gds, args.kit_lef)
    except (OSError, UnicodeDecodeError, struct.error, CheckError) as error:
        kit = set()
        faults.append("kit cells: %s" % error)
    if not kit:
        faults.append("no kit cells given (--kit-gds, --kit-lef)")
    compares = [(lambda a, b: compare_gds(a, b, old, new, kit), args.gds),
                (lambda a, b: compare_netlists(a, b, old, new), args.netlist)]
    if args.lef:
        compares.append((lambda a, b: compare_lefs(a, b, old, new), args.lef))
    for compare, (signed, handed) in compares:
        try:
            found_lines, found_faults = compare(signed, handed)
        except (OSError, UnicodeDecodeError, struct.error, CheckError) as error:
            faults.append("%s: %s" % (handed, error))
            continue
        lines.extend(found_lines)
        faults.extend(found_faults)
    lines.extend("FAULT " + fault for fault in faults[:20])
    if len(faults) > 20:
        lines.append("FAULT and %d more" % (len(faults) - 20))
    lines.append("handoff_rename_check: %s" % ("FAIL" if faults else "PASS"))
    with open(args.out, "w") as out:
        out.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
