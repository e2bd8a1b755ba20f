import argparse
import multiprocessing
import os
import re
import sys
import time
import xml.etree.ElementTree as tree

import klayout.db as db

# Layers that a metal-only change may alter: every purpose of Metal1 and the layers above it
METAL_STACK = re.compile(r"^(Metal[1-5]|TopMetal[12]|Via[1-4]|TopVia[12])$")


def kit_layer_names():
    path = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.tech", "klayout", "tech", "sg13g2.lyp")
    names = {}
    for properties in tree.parse(path).getroot().iter("properties"):
        name = properties.findtext("name")
        source = properties.findtext("source")
        match = re.match(r"^(\d+)/(\d+)", source or "")
        if name and match:
            names[(int(match.group(1)), int(match.group(2)))] = name
    return names


def read(path):
    layout = db.Layout()
    layout.read(path)
    tops = layout.top_cells()
    if len(tops) != 1:
        sys.exit("%s has %d top cells" % (path, len(tops)))
    return layout, tops[0]


LAYOUTS = {}


def load(reference, changed):
    for side, path in (("a", reference), ("b", changed)):
        LAYOUTS[side] = read(path)


def layer_index(layout, key):
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if (info.layer, info.datatype) == key:
            return index
    return None


# Changed area in um2, its bounding box and the number of texts in one file only
def compare_layer(key):
    store = db.DeepShapeStore()
    regions = []
    found = []
    for side in ("a", "b"):
        layout, top = LAYOUTS[side]
        index = layer_index(layout, key)
        regions.append(db.Region() if index is None else db.Region(top.begin_shapes_rec(index), store))
        found.append(texts(layout, top, index))
    xor = regions[0] ^ regions[1]
    dbu = LAYOUTS["a"][0].dbu
    box = None
    if not xor.is_empty():
        bbox = xor.bbox()
        box = (bbox.left * dbu, bbox.bottom * dbu, bbox.right * dbu, bbox.top * dbu)
    return xor.area() * dbu * dbu, box, len(found[0] ^ found[1])


def texts(layout, top, index):
    found = set()
    if index is None:
        return found
    shapes = db.RecursiveShapeIterator(layout, top, index)
    shapes.shape_flags = db.Shapes.STexts
    while not shapes.at_end():
        text = shapes.shape().text.transformed(shapes.trans())
        found.add((text.string, text.x, text.y))
        shapes.next()
    return found


def main():
    parser = argparse.ArgumentParser(description="XOR of two GDS files, layer by layer")
    parser.add_argument("reference")
    parser.add_argument("changed")
    parser.add_argument("--report", help="table of every layer")
    parser.add_argument("--threads", type=int, default=4, help="layers compared at once")
    args = parser.parse_args()
    start = time.time()

    names = kit_layer_names()
    reference, reference_top = read(args.reference)
    changed, changed_top = read(args.changed)
    if reference.dbu != changed.dbu:
        sys.exit("database units differ: %g and %g" % (reference.dbu, changed.dbu))
    if reference_top.name != changed_top.name:
        sys.exit("top cells differ: %s and %s" % (reference_top.name, changed_top.name))

    # LAYERS OF EITHER FILE
    keys = sorted({(info.layer, info.datatype) for layout in (reference, changed)
                   for info in (layout.get_info(index) for index in layout.layer_indexes())})
    if not keys:
        sys.exit("no layers to compare")

    # XOR BY LAYER
    # Hierarchical XOR of each layer in a worker of its own, so that the layers run side by side.
    with multiprocessing.Pool(args.threads, initializer=load, initargs=(args.reference, args.changed)) as pool:
        results = dict(zip(keys, pool.map(compare_layer, keys, chunksize=1)))

    # TABLE
    rows = []
    failed = []
    for key in keys:
        name = names.get(key, "(not in the layer map)")
        metal = METAL_STACK.match(name.split(".")[0]) is not None
        changed_area, box, text_changes = results[key]
        differs = changed_area > 0 or text_changes > 0
        result = "changed" if differs else "equal"
        if differs and not metal:
            result = "FAIL"
            where = " at (%.2f, %.2f)-(%.2f, %.2f) um" % box if box else ""
            failed.append("%s %d/%d differs%s" % (name, key[0], key[1], where))
        rows.append((name, "%d/%d" % key, "metal" if metal else "base", "%.3f" % changed_area, str(text_changes),
                     result))

    header = ("Layer", "GDS", "Kind", "Changed (um2)", "Texts changed", "Result")
    widths = [max(len(row[column]) for row in rows + [header]) for column in range(len(header))]
    lines = ["A: %s" % args.reference, "B: %s" % args.changed, ""]
    for row in [header] + rows:
        lines.append("  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines.append("")
    lines.extend(failed)
    verdict = "FAIL: %d layers below Metal1 differ" % len(failed) if failed else "PASS: only Metal1 and above differ"
    lines.append("%s (%d layers, %.0f s)" % (verdict, len(keys), time.time() - start))
    text = "\n".join(lines) + "\n"
    print(text, end="")
    if args.report:
        with open(args.report, "w") as handle:
            handle.write(text)
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
