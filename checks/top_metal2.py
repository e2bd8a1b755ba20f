import os
import re
import sys

import klayout.db as db


def top_metal2_layers():
    """Every GDS layer and datatype that the kit's layer map gives TopMetal2, plus any other datatype on its layer."""
    path = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.tech", "klayout", "tech", "sg13g2.map")
    pairs = set()
    for line in open(path):
        fields = line.split()
        if len(fields) >= 4 and not line.startswith("#") and re.match(r"^TopMetal2(/|$)", fields[1] if fields[0] == "NAME" else fields[0]):
            pairs.add((int(fields[-2]), int(fields[-1])))
    if not pairs:
        sys.exit(f"FAIL no TopMetal2 entry in {path}")
    return pairs


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: top_metal2.py GDS")
    path = sys.argv[1]
    if not os.path.isfile(path):
        print(f"FAIL no GDS {path}")
        return 1
    pairs = top_metal2_layers()
    numbers = {layer for layer, _ in pairs}
    layout = db.Layout()
    layout.read(path)
    if len(layout.top_cells()) != 1:
        print(f"FAIL {len(layout.top_cells())} top cells in {path}")
        return 1
    top = layout.top_cell()
    found = 0
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if (info.layer, info.datatype) not in pairs and info.layer not in numbers:
            continue
        shapes = top.begin_shapes_rec(index)
        while not shapes.at_end():
            if found < 20:
                box = shapes.shape().bbox().transformed(shapes.trans())
                print(f"TopMetal2 {info.layer}/{info.datatype} in {shapes.cell().name}: {box.to_dtype(layout.dbu)}")
            found += 1
            shapes.next()
    print(f"layers checked: {', '.join(f'{layer}/{datatype}' for layer, datatype in sorted(pairs))} and any other datatype on {', '.join(map(str, sorted(numbers)))}")
    print(f"TopMetal2 shapes: {found}")
    print("top metal 2: " + ("FAIL" if found else "PASS"))
    return 1 if found else 0


if __name__ == "__main__":
    sys.exit(main())
