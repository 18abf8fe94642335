#!/usr/bin/env python3
"""Copy of a GDS with one boundary of one structure moved, as a damaged input for the hand-off checks."""

import argparse
import struct
import sys

STRNAME, ENDSTR, BOUNDARY, LAYER, XY, ENDEL = 0x0606, 0x0700, 0x0800, 0x0D02, 0x1003, 0x1100


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("source")
    parser.add_argument("target")
    parser.add_argument("--structure", required=True)
    parser.add_argument("--layer", type=int, required=True)
    parser.add_argument("--dx", type=int, required=True, help="in database units")
    args = parser.parse_args()

    data = bytearray(open(args.source, "rb").read())
    position = 0
    inside = in_boundary = False
    layer = None
    while position < len(data):
        length, kind = struct.unpack_from(">HH", data, position)
        if kind == STRNAME:
            inside = bytes(data[position + 4:position + length]).rstrip(b"\0").decode() == args.structure
        elif kind == ENDSTR:
            inside = False
        elif kind == BOUNDARY:
            in_boundary, layer = True, None
        elif kind == LAYER and in_boundary:
            layer = struct.unpack_from(">h", data, position + 4)[0]
        elif kind == XY and inside and in_boundary and layer == args.layer:
            count = (length - 4) // 4
            values = list(struct.unpack_from(">%di" % count, data, position + 4))
            values[0::2] = [x + args.dx for x in values[0::2]]
            struct.pack_into(">%di" % count, data, position + 4, *values)
            open(args.target, "wb").write(data)
            print("gds_move_shape: boundary on layer %d of %s moved by %d at (%d, %d)"
                  % (args.layer, args.structure, args.dx, values[0], values[1]))
            return 0
        elif kind == ENDEL:
            in_boundary = False
        position += length
    sys.exit("gds_move_shape: no boundary on layer %d in %s" % (args.layer, args.structure))


if __name__ == "__main__":
    sys.exit(main())
