# WIRE ORDER
# Runs inside OpenROAD (openroad -python) between the ECO and final stages. The detailed router writes each net's
# wire as loose paths, and the extractor first orders them into trees that start at the driver. Where one path
# begins on the very point where another ends, the ordering can leave two trees: the extractor then finds the
# net in two parts (partial parasitics) while LVS, reading the layout, finds it joined. This step orders a copy of
# the database as the extractor does, finds the nets left with more than one tree, and writes each such net of
# the database again as one tree from its driver, joined at the points that its paths share (same place, same
# layer). No shape is added, moved or removed: the net's own segments, vias and patches are encoded in another
# order. Every other net keeps its wire as the router wrote it, since the ordering drops the router's patches
# (a first version that kept the ordered copy left 9,789 minimum-area markers at sign-off's routing check).
#
# Environment: WIRE_ORDER_IN (database in), WIRE_ORDER_OUT (database out), WIRE_ORDER_REPORT (text report).
import os
import re
import sys
from collections import defaultdict

import odb
from openroad import Design, Tech

D = odb.dbWireDecoder


class Unsupported(Exception):
    pass


def tree_count(wire):
    """Paths that start at no junction."""
    decoder = D()
    decoder.begin(wire)
    trees = 0
    while True:
        op = decoder.next()
        if op == D.END_DECODE:
            return trees
        if op == D.PATH:
            trees += 1


def decode(wire):
    """The wire as a graph: nodes (x, y, layer name), segment and via edges, pins and patches at nodes.
    Returns the graph and the number of trees (paths that start at no junction)."""
    decoder = D()
    decoder.begin(wire)
    layers = {}
    edges = []
    pins = defaultdict(list)
    patches = defaultdict(list)
    junction_node = {}
    trees = 0
    node = None
    layer = None
    while True:
        op = decoder.next()
        if op == D.END_DECODE:
            break
        if op == D.PATH:
            if decoder.getWireType() != "ROUTED":
                raise Unsupported(f"wire type {decoder.getWireType()}")
            layer = decoder.getLayer()
            node = None
            trees += 1
        elif op == D.JUNCTION:
            layer = decoder.getLayer()
            node = junction_node[decoder.getJunctionValue()]
            if node[2] != layer.getName():
                raise Unsupported("junction on another layer")
        elif op == D.POINT:
            point = decoder.getPoint()
            here = (point[0], point[1], layer.getName())
            layers[layer.getName()] = layer
            if node is not None and node != here:
                if node[0] != here[0] and node[1] != here[1]:
                    raise Unsupported("diagonal segment")
                edges.append(("segment", node, here, layer))
            node = here
            junction_node[decoder.getJunctionId()] = node
        elif op in (D.TECH_VIA, D.VIA):
            via = decoder.getTechVia() if op == D.TECH_VIA else decoder.getVia()
            bottom, top = via.getBottomLayer(), via.getTopLayer()
            if layer.getName() == bottom.getName():
                layer = top
            elif layer.getName() == top.getName():
                layer = bottom
            else:
                raise Unsupported("via off the path's layer")
            layers[layer.getName()] = layer
            here = (node[0], node[1], layer.getName())
            edges.append(("tech_via" if op == D.TECH_VIA else "via", node, here, via))
            node = here
            junction_node[decoder.getJunctionId()] = node
        elif op == D.ITERM:
            pins[node].append(("iterm", decoder.getITerm()))
        elif op == D.BTERM:
            pins[node].append(("bterm", decoder.getBTerm()))
        elif op == D.RECT:
            # The decoder's rectangle is not readable from Python: the place is kept here, the rectangle is read
            # from the DEF (def_patches).
            patches[node].append(None)
        else:
            raise Unsupported(f"opcode {op}")
    return layers, split_segments(edges, pins, patches), pins, patches, trees


def split_segments(edges, pins, patches):
    """Segments cut at every node of the same layer that lies inside them, so that a path ending on the middle
    of another's segment shares a node with it. The union of the shapes stays the same."""
    nodes = set(pins) | set(patches)
    for _, a, b, _ in edges:
        nodes.update((a, b))
    by_layer = defaultdict(list)
    for node in nodes:
        by_layer[node[2]].append(node)
    result = []
    for kind, a, b, data in edges:
        if kind != "segment":
            result.append((kind, a, b, data))
            continue
        low, high = min(a, b), max(a, b)
        inside = [node for node in by_layer[a[2]]
                  if low[0] <= node[0] <= high[0] and low[1] <= node[1] <= high[1] and node not in (low, high)
                  and (node[0] == low[0] == high[0] or node[1] == low[1] == high[1])]
        points = [low] + sorted(inside) + [high]
        result.extend(("segment", points[i], points[i + 1], data) for i in range(len(points) - 1))
    return result


def driver_node(net, pins):
    for node, items in pins.items():
        for kind, item in items:
            if kind == "iterm" and item.isOutputSignal():
                return node
            if kind == "bterm" and item.getIoType() == "INPUT":
                return node
    return None


def encode(wire, layers, edges, pins, patches, root):
    """Writes the graph as one tree from root. Returns the number of nodes that the tree did not reach."""
    adjacent = defaultdict(list)
    seen_edges = set()
    for kind, a, b, data in edges:
        key = (kind, min(a, b), max(a, b))
        if key in seen_edges:
            continue
        seen_edges.add(key)
        adjacent[a].append((kind, b, data))
        adjacent[b].append((kind, a, data))
    nodes = set(adjacent) | set(pins) | {root}
    # Reachability first: a graph that stays in parts is left as it was.
    reached = {root}
    stack = [root]
    while stack:
        node = stack.pop()
        for _, other, _ in adjacent[node]:
            if other not in reached:
                reached.add(other)
                stack.append(other)
    if reached != nodes:
        return len(nodes - reached)

    encoder = odb.dbWireEncoder()
    encoder.begin(wire)
    junction = {}
    done_edges = set()

    def arrive(node, jid):
        junction[node] = jid
        for kind, item in pins.get(node, []):
            if kind == "iterm":
                encoder.addITerm(item)
            else:
                encoder.addBTerm(item)
        for rect in patches.get(node, []):
            encoder.addRect(*rect)

    encoder.newPath(layers[root[2]], "ROUTED")
    arrive(root, encoder.addPoint(root[0], root[1]))
    # Depth first: the first untaken edge of a node continues the path, the others start at the node's junction.
    pending = [root]
    visited = {root}
    current = root
    while True:
        step = None
        for kind, other, data in adjacent[current]:
            key = (kind, min(current, other), max(current, other))
            if key not in done_edges and other not in visited:
                step = (kind, other, data, key)
                break
        if step is None:
            # Back to the nearest node with an untaken edge, and a new path from its junction.
            while pending:
                candidate = pending[-1]
                if any((kind, min(candidate, other), max(candidate, other)) not in done_edges and other not in visited
                       for kind, other, _ in adjacent[candidate]):
                    break
                pending.pop()
            if not pending:
                break
            current = pending[-1]
            encoder.newPath(junction[current], "ROUTED")
            continue
        kind, other, data, key = step
        done_edges.add(key)
        if kind == "segment":
            jid = encoder.addPoint(other[0], other[1])
        elif kind == "tech_via":
            jid = encoder.addTechVia(data)
        else:
            jid = encoder.addVia(data)
        visited.add(other)
        arrive(other, jid)
        pending.append(other)
        current = other
    # Edges that close a loop, each as a path of its own from its first node's junction
    for kind, a, b, data in edges:
        key = (kind, min(a, b), max(a, b))
        if key in done_edges:
            continue
        done_edges.add(key)
        encoder.newPath(junction[a], "ROUTED")
        if kind == "segment":
            encoder.addPoint(b[0], b[1])
        elif kind == "tech_via":
            encoder.addTechVia(data)
        else:
            encoder.addVia(data)
    encoder.end()
    return 0


def def_patches(path, name):
    """Patches of one net in a DEF, as {node: [rect, ...]}, from the router's form 'NEW LAYER ( x y ) RECT ( ... )'."""
    escaped = re.escape(name)
    with open(path) as channel:
        text = channel.read()
    start = re.search(r"^\s*- " + escaped + r"\s", text, re.M)
    if not start:
        raise Unsupported("net not in the DEF")
    end = text.index(";", start.end())
    entry = text[start.end():end]
    found = re.findall(r"(?:NEW|ROUTED)\s+(\S+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+RECT\s+"
                       r"\(\s*(-?\d+)\s+(-?\d+)\s+(-?\d+)\s+(-?\d+)\s*\)", entry)
    if len(found) != entry.count("RECT"):
        raise Unsupported("a patch in another form than the router's")
    patches = defaultdict(list)
    for layer, x, y, *rect in found:
        patches[(int(x), int(y), layer)].append(tuple(int(value) for value in rect))
    return patches


def main():
    env = os.environ
    tech = Tech()
    design = Design(tech)
    design.readDb(env["WIRE_ORDER_IN"])
    block = design.getBlock()
    # The extractor's own ordering, on a copy of every wire
    copy = odb.dbDatabase.create()
    odb.read_db(copy, env["WIRE_ORDER_IN"])
    ordered = copy.getChip().getBlock()
    odb.orderWires(design.getLogger(), ordered)
    lines = []
    failed = []
    joined = 0
    def_path = env["WIRE_ORDER_OUT"] + ".def"
    for ordered_net in ordered.getNets():
        ordered_wire = ordered_net.getWire()
        if ordered_net.isSpecial() or ordered_wire is None or tree_count(ordered_wire) <= 1:
            continue
        name = ordered_net.getName()
        net = block.findNet(name)
        try:
            # Pins as the ordering found them on the wire; segments, vias and patches from the router's wire
            trees, pins = decode(ordered_wire)[4], decode(ordered_wire)[2]
            layers, edges, _, patch_places, _ = decode(net.getWire())
            patches = {}
            if patch_places:
                if not os.path.exists(def_path):
                    odb.write_def(block, def_path)
                patches = def_patches(def_path, name)
                if sorted((node, len(rects)) for node, rects in patches.items()) != \
                        sorted((node, len(rects)) for node, rects in patch_places.items()):
                    raise Unsupported("the DEF's patches are not where the wire has them")
        except Unsupported as reason:
            failed.append(f"{name}: not read ({reason})")
            continue
        root = driver_node(net, pins)
        if root is None:
            failed.append(f"{name}: {trees} trees and no driver pin on the wire")
            continue
        before = shape_summary(edges, patches)
        apart = encode(net.getWire(), layers, edges, pins, patches, root)
        if apart:
            failed.append(f"{name}: {trees} trees, {apart} points still apart after joining shared points")
            continue
        net.setWireOrdered(True)
        layers, edges, _, patch_places, after = decode(net.getWire())
        if after != 1:
            failed.append(f"{name}: {after} trees after writing it again")
            continue
        if shape_summary(edges, patch_places) != before:
            failed.append(f"{name}: its segments, vias or patches changed in writing it again")
            continue
        joined += 1
        lines.append(f"{name}: {trees} trees after ordering, written again as one tree from its driver with "
                     f"the same {len(before[0])} segments and vias and {len(before[1])} patches")
    with open(env["WIRE_ORDER_REPORT"], "w") as channel:
        channel.write(f"Nets whose ordered wire had more than one tree: {joined + len(failed)}\n")
        channel.writelines(f"joined: {line}\n" for line in lines)
        channel.writelines(f"FAILED: {line}\n" for line in failed)
    print(f"wire_order: {joined} nets joined into one tree, {len(failed)} failed")
    for line in failed:
        print(f"ERROR wire_order: {line}")
    if failed:
        sys.exit(1)
    design.writeDb(env["WIRE_ORDER_OUT"])
    if os.path.exists(def_path):
        os.remove(def_path)


def shape_summary(edges, patches):
    """The set of segments and vias (either direction) and the number of patches at each node."""
    shapes = set()
    for kind, a, b, data in edges:
        shapes.add((kind, min(a, b), max(a, b), data.getName()))
    placed = sorted((node, len(rects)) for node, rects in patches.items() if rects)
    return sorted(shapes), placed


main()
