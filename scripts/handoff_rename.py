#!/usr/bin/env python3
"""Copy of a layout view with the block's top renamed to its hand-off name."""

import argparse
import re
import struct
import sys

GDS_STRNAME = 0x0606
GDS_SNAME = 0x1206


class RenameError(Exception):
    pass


def gds_string(name):
    data = name.encode("ascii")
    if len(data) % 2:
        data += b"\0"
    return data


def rename_gds(data, old, new):
    """The stream with the structure named old renamed; every other record is kept byte for byte."""
    old_bytes = old.encode("ascii")
    new_bytes = new.encode("ascii")
    chunks = []
    start = 0
    position = 0
    renamed = 0
    size = len(data)
    while position < size:
        if position + 4 > size:
            raise RenameError("stream ends inside a record header at byte %d" % position)
        length, kind = struct.unpack_from(">HH", data, position)
        if length < 4 or position + length > size:
            raise RenameError("record of %d bytes at byte %d runs past the end" % (length, position))
        if kind in (GDS_STRNAME, GDS_SNAME):
            name = bytes(data[position + 4:position + length]).rstrip(b"\0")
            if kind == GDS_SNAME and name in (old_bytes, new_bytes):
                raise RenameError("structure %s is placed in another structure" % name.decode())
            if kind == GDS_STRNAME and name == new_bytes and old != new:
                raise RenameError("the stream already holds a structure %s" % new)
            if kind == GDS_STRNAME and name == old_bytes:
                renamed += 1
                body = gds_string(new)
                chunks.append(data[start:position])
                chunks.append(struct.pack(">HH", 4 + len(body), GDS_STRNAME) + body)
                start = position + length
        position += length
    chunks.append(data[start:])
    if renamed != 1:
        raise RenameError("%d structures named %s, one expected" % (renamed, old))
    return b"".join(chunks)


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


def rename_lef_vias(text, old, new):
    """The abstract's own via definitions carry the top's name as a prefix, and take the new one."""
    vias = set(re.findall(r"^VIA\s+%s(_\S+)" % re.escape(old), text, re.M))
    if old == new or not vias:
        return text

    def replace(match):
        return new + match.group(1) if match.group(1) in vias else match.group(0)

    return re.sub(r"(?<![\w$])%s(_[\w$]+)(?![\w$])" % re.escape(old), replace, text)


TEXT_PATTERNS = {
    "verilog": [r"^(\s*module\s+)%s(\s*[(;#])"],
    "lef": [r"^(MACRO\s+)%s(\s*)$", r"^(END\s+)%s(\s*)$"],
    "spef": [r"^(\*DESIGN\s+\")%s(\")"],
}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("kind", choices=["gds"] + sorted(TEXT_PATTERNS))
    parser.add_argument("source")
    parser.add_argument("target")
    parser.add_argument("--from", dest="old", required=True, help="the layout's top name")
    parser.add_argument("--to", dest="new", required=True, help="the hand-off name")
    args = parser.parse_args()

    try:
        if args.kind == "gds":
            with open(args.source, "rb") as handle:
                data = memoryview(handle.read())
            result = rename_gds(data, args.old, args.new)
            with open(args.target, "wb") as handle:
                handle.write(result)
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
