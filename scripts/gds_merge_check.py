#!/usr/bin/env python3
"""Hand-off GDS files merged into one library: a cell name defined in more than one file must hold the same content."""

import argparse
import collections
import sys

import klayout.db as db


def properties(layout, prop_id):
    if not prop_id:
        return ()
    return tuple(sorted((str(key), str(value)) for key, value in layout.properties(prop_id)))


def shape_items(layout, cell):
    """Shapes by layer/datatype, each with its kind, exact geometry in database units and properties."""
    by_layer = {}
    for index in layout.layer_indexes():
        items = []
        for shape in cell.shapes(index).each():
            if shape.is_box():
                geometry = str(shape.box)
            elif shape.is_path():
                geometry = str(shape.path)
            elif shape.is_text():
                text = shape.text
                geometry = "%s size %d font %d align %s %s" % (text, text.size, text.font, text.halign, text.valign)
            elif shape.is_polygon() or shape.is_simple_polygon():
                geometry = str(shape.polygon)
            else:
                geometry = str(shape)
            items.append((shape.type(), geometry, properties(layout, shape.prop_id)))
        if items:
            info = layout.get_info(index)
            by_layer["%d/%d" % (info.layer, info.datatype)] = collections.Counter(items)
    return by_layer


def reference_items(layout, cell):
    """Placed cells by name, with transformation, array steps and properties."""
    items = collections.Counter()
    for instance in cell.each_inst():
        array = None
        if instance.is_regular_array():
            array = (str(instance.a), str(instance.b), instance.na, instance.nb)
        items[(layout.cell(instance.cell_index).name, str(instance.cplx_trans), array,
               properties(layout, instance.prop_id))] += 1
    return items


class Library:
    def __init__(self, path):
        self.path = path
        self.layout = db.Layout()
        self.layout.read(path)
        self.cells = {}
        self.undefined = set()
        for cell in self.layout.each_cell():
            if cell.is_ghost_cell():
                self.undefined.add(cell.name)
            else:
                self.cells[cell.name] = cell
        self.tops = sorted(cell.name for cell in self.layout.top_cells())
        self.contents = {}

    def content(self, name):
        if name not in self.contents:
            cell = self.cells[name]
            self.contents[name] = (shape_items(self.layout, cell), reference_items(self.layout, cell))
        return self.contents[name]


def first_difference(name, first, second):
    """What first differs between two definitions of a cell, as (what, count only in first, only in second, example)."""
    shapes_a, references_a = first.content(name)
    shapes_b, references_b = second.content(name)
    for layer in sorted(set(shapes_a) | set(shapes_b)):
        items_a = shapes_a.get(layer, collections.Counter())
        items_b = shapes_b.get(layer, collections.Counter())
        if items_a != items_b:
            example = next(iter(items_a - items_b or items_b - items_a))
            return ("shapes on layer/datatype %s" % layer, sum((items_a - items_b).values()),
                    sum((items_b - items_a).values()), example[1])
    if references_a != references_b:
        example = next(iter(references_a - references_b or references_b - references_a))
        return ("placed cells", sum((references_a - references_b).values()),
                sum((references_b - references_a).values()), "%s at %s" % (example[0], example[1]))
    return None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("gds", nargs="+")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    lines = []
    faults = []
    libraries = []
    if len(args.gds) < 2:
        faults.append("%d GDS file given, two or more needed" % len(args.gds))
    for path in args.gds:
        try:
            library = Library(path)
        except (RuntimeError, OSError) as error:
            faults.append("%s can't be read: %s" % (path, str(error).strip()))
            continue
        libraries.append(library)
        lines.append("GDS %s: %d cells, top %s, %g um a unit, placed but not defined: %s"
                     % (path, len(library.cells), " ".join(library.tops), library.layout.dbu,
                        " ".join(sorted(library.undefined)) or "none"))
        if libraries[0].layout.dbu != library.layout.dbu:
            faults.append("%s has %g um a unit, %s has %g um" % (path, library.layout.dbu, libraries[0].path,
                                                                 libraries[0].layout.dbu))

    # Cells defined in more than one file
    where = collections.defaultdict(list)
    for library in libraries:
        for name in library.cells:
            where[name].append(library)
    shared = 0
    clashes = 0
    for name in sorted(where):
        holders = where[name]
        if len(holders) < 2:
            continue
        shared += 1
        for other in holders[1:]:
            difference = first_difference(name, holders[0], other)
            if difference:
                what, only_first, only_other, example = difference
                clashes += 1
                faults.append("cell %s is defined differently in %s and %s: %s, %d only in the first and %d only "
                              "in the second (for example %s in database units)"
                              % (name, holders[0].path, other.path, what, only_first, only_other, example))
                break
    lines.append("merged library: %d cells from %d definitions, %d names defined in more than one file, %d of them "
                 "with different content" % (len(where), sum(len(holders) for holders in where.values()), shared,
                                             clashes))

    lines.extend("FAULT " + fault for fault in faults[:20])
    if len(faults) > 20:
        lines.append("FAULT and %d more" % (len(faults) - 20))
    lines.append("gds_merge_check: %s" % ("FAIL" if faults else "PASS"))
    with open(args.out, "w") as out:
        out.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
