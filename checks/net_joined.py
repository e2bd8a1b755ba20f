"""Checks that the routed wires of named nets form one joined piece in a DEF.

Stands in where sign-off's extraction reads a net as partially extracted while its LVS finds the net
joined: the wire segments, patches and vias of each named net are turned into rectangles on their layers,
and rectangles that overlap or touch on one layer, or that a via joins across two layers, are merged. The
check passes when every named net is one piece.

usage: net_joined.py DEF TECH_LEF NET [NET ...]
"""
import re
import sys


def layer_widths(tech_lef):
    """Default wire width of each routing layer, and the layer above each one."""
    widths = {}
    order = []
    layer = None
    routing = False
    with open(tech_lef) as lef:
        for line in lef:
            words = line.split()
            if not words:
                continue
            if words[0] == "LAYER" and len(words) == 2:
                layer = words[1]
                routing = False
            elif words[0] == "TYPE" and layer and words[1].startswith("ROUTING"):
                routing = True
                order.append(layer)
            elif words[0] == "WIDTH" and layer and routing and layer not in widths:
                widths[layer] = float(words[1])
            elif words[0] == "END" and len(words) == 2 and words[1] == layer:
                layer = None
    above = {order[i]: order[i + 1] for i in range(len(order) - 1)}
    return widths, above


def net_routing(def_path, name):
    """The DEF text of one net's routing, from its '- NAME' line to the closing ';'."""
    start = re.compile(r"^\s*- " + re.escape(name) + r"\s")
    lines = []
    units = None
    with open(def_path) as design:
        inside = False
        for line in design:
            if units is None:
                found = re.match(r"UNITS DISTANCE MICRONS (\d+)", line)
                if found:
                    units = int(found.group(1))
            if not inside and start.match(line):
                inside = True
            if inside:
                lines.append(line)
                if line.rstrip().endswith(";"):
                    break
    if not lines:
        return None, units
    text = " ".join(lines)
    if "+ ROUTED" not in text:
        return "", units
    return text[text.index("+ ROUTED") + len("+ ROUTED"):].rstrip().rstrip(";"), units


def shapes(routing, units, widths, above):
    """Rectangles (layer, x0, y0, x1, y1) in DEF units, and the pairs of them that a via joins."""
    rectangles = []
    joins = []
    for statement in re.split(r"\bNEW\b", routing):
        words = statement.replace("(", " ( ").replace(")", " ) ").split()
        if not words:
            continue
        layer = words[0]
        if layer not in widths:
            raise ValueError(f"unknown layer {layer} in: {statement.strip()}")
        half = int(round(widths[layer] * units / 2))
        points = []
        rest = words[1:]
        index = 0
        while index < len(rest):
            word = rest[index]
            if word == "(":
                close = rest.index(")", index)
                values = rest[index + 1:close]
                x = points[-1][0] if values[0] == "*" else int(values[0])
                y = points[-1][1] if values[1] == "*" else int(values[1])
                points.append((x, y))
                index = close + 1
            elif word == "RECT":
                close = rest.index(")", index)
                dx0, dy0, dx1, dy1 = (int(value) for value in rest[index + 2:close])
                x, y = points[-1]
                rectangles.append((layer, x + dx0, y + dy0, x + dx1, y + dy1))
                index = close + 1
            elif re.match(r"^[A-Za-z]", word):
                # A via at the last point joins this layer and the one above.
                x, y = points[-1]
                upper = above.get(layer)
                if upper is None:
                    raise ValueError(f"no layer above {layer} for via {word}")
                upper_half = int(round(widths[upper] * units / 2))
                rectangles.append((layer, x - half, y - half, x + half, y + half))
                rectangles.append((upper, x - upper_half, y - upper_half, x + upper_half, y + upper_half))
                joins.append((len(rectangles) - 2, len(rectangles) - 1))
                index += 1
            else:
                raise ValueError(f"cannot read '{word}' in: {statement.strip()}")
        for (x0, y0), (x1, y1) in zip(points, points[1:]):
            rectangles.append((layer, min(x0, x1) - half, min(y0, y1) - half, max(x0, x1) + half, max(y0, y1) + half))
        if len(points) == 1 and not any(re.match(r"^[A-Za-z]", word) for word in rest) and "RECT" not in rest:
            x, y = points[0]
            rectangles.append((layer, x - half, y - half, x + half, y + half))
    return rectangles, joins


def pieces(rectangles, joins):
    parent = list(range(len(rectangles)))

    def find(item):
        while parent[item] != item:
            parent[item] = parent[parent[item]]
            item = parent[item]
        return item

    def union(a, b):
        parent[find(a)] = find(b)

    for a, b in joins:
        union(a, b)
    for a in range(len(rectangles)):
        layer, ax0, ay0, ax1, ay1 = rectangles[a]
        for b in range(a + 1, len(rectangles)):
            other, bx0, by0, bx1, by1 = rectangles[b]
            if layer == other and ax0 <= bx1 and bx0 <= ax1 and ay0 <= by1 and by0 <= ay1:
                union(a, b)
    return len({find(item) for item in range(len(rectangles))})


def main():
    if len(sys.argv) < 4:
        sys.exit("usage: net_joined.py DEF TECH_LEF NET [NET ...]")
    def_path, tech_lef, names = sys.argv[1], sys.argv[2], sys.argv[3:]
    widths, above = layer_widths(tech_lef)
    failures = 0
    for name in names:
        routing, units = net_routing(def_path, name)
        if routing is None or units is None:
            print(f"FAIL {name}: not found in {def_path}")
            failures += 1
            continue
        if not routing:
            print(f"FAIL {name}: not routed")
            failures += 1
            continue
        try:
            rectangles, joins = shapes(routing, units, widths, above)
        except ValueError as error:
            print(f"FAIL {name}: {error}")
            failures += 1
            continue
        count = pieces(rectangles, joins)
        verdict = "joined" if count == 1 else f"FAIL in {count} pieces"
        print(f"{name}: {len(rectangles)} rectangles, {len(joins)} vias, {verdict}")
        if count != 1:
            failures += 1
    print("net joined: " + ("FAIL" if failures else "PASS"))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
