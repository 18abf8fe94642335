#!/usr/bin/env python3
"""Copy of a layout view with the block's top, and the cells and vias generated for it, under its hand-off name."""

import argparse
import re
import struct
import sys

GDS_STRNAME = 0x0606
GDS_SNAME = 0x1206
GDS_ENDLIB = 0x0400


class RenameError(Exception):
    pass


def gds_string(name):
    data = name.encode("ascii")
    if len(data) % 2:
        data += b"\0"
    return data


def stream_names(data):
    """Structure names of a stream, read from its STRNAME records alone."""
    names = []
    position = 0
    size = len(data)
    while position < size:
        if position + 4 > size:
            raise RenameError("stream ends inside a record header at byte %d" % position)
        length, kind = struct.unpack_from(">HH", data, position)
        if length < 4 or position + length > size:
            raise RenameError("record of %d bytes at byte %d runs past the end" % (length, position))
        if kind == GDS_STRNAME:
            names.append(bytes(data[position + 4:position + length]).rstrip(b"\0").decode("ascii"))
        position += length
        if kind == GDS_ENDLIB:
            break
    return names


def kit_cell_names(gds_paths, lef_paths):
    """Cell masters that the layout's GDS merge reads: the kit's cell layouts and the macros of its LEF files."""
    names = set()
    for path in gds_paths:
        with open(path, "rb") as handle:
            try:
                names.update(stream_names(memoryview(handle.read())))
            except RenameError as error:
                raise RenameError("%s: %s" % (path, error))
    for path in lef_paths:
        with open(path) as handle:
            names.update(re.findall(r"^\s*MACRO\s+(\S+)", handle.read(), re.M))
    return names


def gds_name_map(names, old, new, kit):
    """The top takes the hand-off name, kit cells keep theirs, and every cell that the merge generated is prefixed."""
    mapping = {}
    for name in names:
        if name == old:
            mapping[name] = new
        elif name in kit:
            mapping[name] = name
        else:
            mapping[name] = "%s_%s" % (new, name)
    return mapping


def rename_gds(data, old, new, kit):
    """The stream with its structures renamed by gds_name_map; every other record is kept byte for byte."""
    names = stream_names(data)
    if names.count(old) != 1:
        raise RenameError("%d structures named %s, one expected" % (names.count(old), old))
    if len(set(names)) != len(names):
        raise RenameError("a structure is defined twice")
    mapping = gds_name_map(names, old, new, kit)
    targets = list(mapping.values())
    if len(set(targets)) != len(targets):
        clashing = sorted(name for name in set(targets) if targets.count(name) > 1)
        raise RenameError("two structures would be named %s" % clashing[0])
    defined = {name.encode("ascii") for name in names}
    encoded = {name.encode("ascii"): target for name, target in mapping.items() if target != name}

    chunks = []
    start = 0
    position = 0
    size = len(data)
    while position < size:
        length, kind = struct.unpack_from(">HH", data, position)
        if kind in (GDS_STRNAME, GDS_SNAME):
            name = bytes(data[position + 4:position + length]).rstrip(b"\0")
            if kind == GDS_SNAME and name == old.encode("ascii"):
                raise RenameError("structure %s is placed in another structure" % old)
            if kind == GDS_SNAME and name not in defined and name.decode("ascii") not in kit:
                raise RenameError("structure %s is placed but not defined" % name.decode("ascii"))
            if name in encoded:
                body = gds_string(encoded[name])
                chunks.append(data[start:position])
                chunks.append(struct.pack(">HH", 4 + len(body), kind) + body)
                start = position + length
        position += length
        if kind == GDS_ENDLIB:
            break
    chunks.append(data[start:])
    generated = sum(1 for name in names if name != old and name not in kit)
    return b"".join(chunks), generated, len(names) - generated - 1


def rename_lines(text, patterns, old, new):
    """Text with each pattern's single line renamed; a file that names new already is refused."""
    if old != new and re.search(r"(?<![\w$\\])%s(?![\w$])" % re.escape(new), text):
        raise RenameError("the file already names %s" % new)
    for pattern in patterns:
        regex = re.compile(pattern % re.escape(old), re.M)
        found = regex.findall(text)
        if len(found) != 1:
            raise RenameError("%d lines match %s, one expected" % (len(found), regex.pattern))
        text = regex.sub(lambda match: match.group(1) + new + match.group(2), text)
    return text


def lef_via_map(text, old, new):
    """Every via that the abstract defines is the router's own and takes the hand-off name as its prefix.

    The router already prefixes them with the layout's top name, which is dropped first, so that the
    block's abstract keeps its names.
    """
    mapping = {}
    for via in re.findall(r"^VIA\s+(\S+)", text, re.M):
        base = via[len(old) + 1:] if via.startswith(old + "_") else via
        mapping[via] = "%s_%s" % (new, base)
    return mapping


def rename_lef_vias(text, old, new):
    mapping = {via: target for via, target in lef_via_map(text, old, new).items() if via != target}
    if not mapping:
        return text
    taken = set(re.findall(r"[\w$]+", text))
    for target in mapping.values():
        if target in taken:
            raise RenameError("the abstract already names %s" % target)
    names = "|".join(re.escape(via) for via in sorted(mapping, key=len, reverse=True))
    return re.sub(r"(?<![\w$])(%s)(?![\w$])" % names, lambda match: mapping[match.group(1)], text)


TEXT_PATTERNS = {
    "verilog": [r"^(\s*module\s+)%s(\s*[(;#])"],
    "lef": [r"^(MACRO\s+)%s(\s*)$", r"^(\s*FOREIGN\s+)%s(\s)", r"^(END\s+)%s(\s*)$"],
    "spef": [r"^(\*DESIGN\s+\")%s(\")"],
}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("kind", choices=["gds"] + sorted(TEXT_PATTERNS))
    parser.add_argument("source")
    parser.add_argument("target")
    parser.add_argument("--from", dest="old", required=True, help="the layout's top name")
    parser.add_argument("--to", dest="new", required=True, help="the hand-off name")
    parser.add_argument("--kit-gds", action="append", default=[], help="a GDS of the kit's cells, kept by name")
    parser.add_argument("--kit-lef", action="append", default=[], help="a LEF whose macros are kept by name")
    args = parser.parse_args()

    try:
        if args.kind == "gds":
            if not args.kit_gds and not args.kit_lef:
                raise RenameError("no kit cells given (--kit-gds, --kit-lef)")
            kit = kit_cell_names(args.kit_gds, args.kit_lef)
            with open(args.source, "rb") as handle:
                data = memoryview(handle.read())
            result, generated, kept = rename_gds(data, args.old, args.new, kit)
            with open(args.target, "wb") as handle:
                handle.write(result)
            print("handoff_rename: %d generated cells renamed, %d kit cells kept" % (generated, kept))
        else:
            with open(args.source, newline="") as handle:
                text = handle.read()
            result = rename_lines(text, TEXT_PATTERNS[args.kind], args.old, args.new)
            if args.kind == "lef":
                result = rename_lef_vias(result, args.old, args.new)
            with open(args.target, "w", newline="") as handle:
                handle.write(result)
    except (OSError, RenameError) as error:
        sys.exit("handoff_rename: %s: %s" % (args.source, error))
    print("handoff_rename: %s %s as %s in %s" % (args.kind, args.old, args.new, args.target))


if __name__ == "__main__":
    main()
