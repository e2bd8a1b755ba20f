import fnmatch
import os
import re
import subprocess
import sys
import tomllib

try:
    import odb
except ImportError:
    command = ["openroad", "-python", "-no_init", "-no_splash", "-exit", os.path.abspath(__file__)] + sys.argv[1:]
    sys.exit(subprocess.run(command).returncode)

# PLAN
ASPECT_RATIO = 1.4
ASPECT_TOLERANCE = 0.01
UTILIZATION_PCT = 54.0
UTILIZATION_TOLERANCE_PCT = 0.25
# The core is fixed since RTL freeze, where the netlist started at 54%. A later netlist in it follows from its
# cells: A0's, with the register block's reset mend, stays at 54% to the precision of that figure (below 54.5%),
# and B0, a drop-in with new clock gates, may grow to 55% (Design plan, sections Floorplan and B0 stepping).
DROP_IN = os.environ.get("DESIGN_JSON", "design.json") == "design_b0.json"
DROP_IN_CORE_UM = (1998.24, 1428.84)
UTILIZATION_MAX_PCT = 55.0 if DROP_IN else 54.5
HALO_UM = 10.0
CHAINS = {"clk": 15, "pclk": 1}
TOP_SIGNAL_LAYER = "Metal5"
EDGES = [
    ("desc*", "west", "lower"),
    ("recon_*", "east", "upper"),
    ("axi_*", "north", None),
    ("apb_*", "south", None),
    ("clk", "south", None),
    ("rst_n", "south", None),
    ("pclk", "south", None),
    ("presetn", "south", None),
    ("scan_en", "south", None),
    ("test_mode", "south", None),
    ("scan_in*", "south", None),
    ("scan_out*", "south", None),
]
UNCOUNTED_CELLS = ("sg13g2_fill_*", "sg13g2_decap_*", "sg13g2_antennanp")

misses = []


def miss(text):
    misses.append(text)
    print("MISS " + text)


def flow_settings(path):
    settings = {}
    for line in open(path):
        match = re.match(r"^(?:export\s+)?([A-Z_][A-Z0-9_]*)\s*([:?]?)=\s*(.*?)\s*$", line)
        if match:
            name, kind, value = match.groups()
            # A default (?=) gives way to the environment, as in make, so that STAGE_DIR can name another stepping.
            settings[name] = os.environ.get(name, value) if kind == "?" else value
    for _ in range(5):
        for name, value in settings.items():
            settings[name] = re.sub(r"\$\((\w+)\)", lambda reference: settings.get(reference.group(1), reference.group(0)), value)
    return settings


def load(path):
    if not os.path.exists(path):
        miss("no database %s" % path)
        return None
    database = odb.dbDatabase.create()
    odb.read_db(database, path)
    return database


def union_area(boxes):
    xs = sorted({x for box in boxes for x in (box[0], box[2])})
    ys = sorted({y for box in boxes for y in (box[1], box[3])})
    area = 0
    for left, right in zip(xs, xs[1:]):
        for bottom, top in zip(ys, ys[1:]):
            if any(box[0] <= left and right <= box[2] and box[1] <= bottom and top <= box[3] for box in boxes):
                area += (right - left) * (top - bottom)
    return area


def grown_macros(block, halo):
    core = block.getCoreArea()
    boxes = []
    for inst in block.getInsts():
        if inst.getMaster().isBlock():
            box = inst.getBBox()
            boxes.append((max(box.xMin() - halo, core.xMin()), max(box.yMin() - halo, core.yMin()),
                          min(box.xMax() + halo, core.xMax()), min(box.yMax() + halo, core.yMax())))
    return boxes


def utilization(block):
    dbu = block.getDbUnitsPerMicron()
    halo = round(HALO_UM * dbu)
    cells = 0
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock() or any(fnmatch.fnmatchcase(master.getName(), pattern) for pattern in UNCOUNTED_CELLS):
            continue
        cells += master.getWidth() * master.getHeight()
    core = block.getCoreArea()
    placeable = core.dx() * core.dy() - union_area(grown_macros(block, halo))
    return 100.0 * cells / placeable, cells / dbu ** 2, placeable / dbu ** 2


def check_utilization(floorplan, placed):
    figure, cells, placeable = utilization(floorplan)
    print("utilization at floorplan: %.1f um2 of cells over %.1f um2 placeable = %.2f%%" % (cells, placeable, figure))
    if not UTILIZATION_PCT - UTILIZATION_TOLERANCE_PCT <= figure <= UTILIZATION_MAX_PCT:
        miss("utilization at floorplan %.2f%% in the frozen core, planned from %.2f%% to %.1f%%"
             % (figure, UTILIZATION_PCT - UTILIZATION_TOLERANCE_PCT, UTILIZATION_MAX_PCT))
    figure, cells, placeable = utilization(placed)
    print("utilization after placement: %.1f um2 of cells over %.1f um2 placeable = %.2f%%" % (cells, placeable, figure))


def check_outline(block):
    core = block.getCoreArea()
    ratio = core.dx() / core.dy()
    print("core %.2f x %.2f um, %.3f:1" % (core.dx() / block.getDbUnitsPerMicron(), core.dy() / block.getDbUnitsPerMicron(), ratio))
    if abs(ratio / ASPECT_RATIO - 1) > ASPECT_TOLERANCE:
        miss("core outline %.3f:1, planned %.1f:1 within %g%%" % (ratio, ASPECT_RATIO, 100 * ASPECT_TOLERANCE))
    size = (round(core.dx() / block.getDbUnitsPerMicron(), 3), round(core.dy() / block.getDbUnitsPerMicron(), 3))
    if DROP_IN and size != DROP_IN_CORE_UM:
        miss("core %.2f x %.2f um, planned A0's %.2f x %.2f um" % (size + DROP_IN_CORE_UM))


def check_keepouts(block):
    dbu = block.getDbUnitsPerMicron()
    halo = round(HALO_UM * dbu)
    keepouts = []
    for inst in block.getInsts():
        if inst.getMaster().isBlock():
            box = inst.getBBox()
            keepouts.append((inst.getName(), box.xMin() - halo, box.yMin() - halo, box.xMax() + halo, box.yMax() + halo))
    intruders = {}
    for inst in block.getInsts():
        if inst.getMaster().isBlock():
            continue
        box = inst.getBBox()
        for name, left, bottom, right, top in keepouts:
            if box.xMin() < right and box.xMax() > left and box.yMin() < top and box.yMax() > bottom:
                intruders.setdefault(name, []).append(inst.getName())
    for name, cells in sorted(intruders.items()):
        miss("%d cells inside the %g um keep-out of %s, first %s" % (len(cells), HALO_UM, name, cells[0]))
    print("keep-outs: %d macros, %d with cells inside" % (len(keepouts), len(intruders)))


def planned_edge(name):
    for pattern, edge, part in EDGES:
        if fnmatch.fnmatchcase(name, pattern):
            return edge, part
    return None, None


def check_pins(block, tech):
    die = block.getDieArea()
    middle = (die.yMin() + die.yMax()) / 2
    top_level = tech.findLayer(TOP_SIGNAL_LAYER).getRoutingLevel()
    checked = 0
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        name = bterm.getName()
        edge, part = planned_edge(name)
        if edge is None:
            miss("port %s has no planned edge" % name)
            continue
        boxes = [box for pin in bterm.getBPins() for box in pin.getBoxes()]
        if not boxes:
            miss("port %s is not placed" % name)
            continue
        for box in boxes:
            sides = []
            if box.xMin() == die.xMin():
                sides.append("west")
            if box.xMax() == die.xMax():
                sides.append("east")
            if box.yMin() == die.yMin():
                sides.append("south")
            if box.yMax() == die.yMax():
                sides.append("north")
            centre = (box.yMin() + box.yMax()) / 2
            if edge not in sides:
                miss("port %s is on %s, planned %s" % (name, "/".join(sides) or "no edge", edge))
            elif part == "lower" and centre > middle:
                miss("port %s is on the upper %s edge, planned lower" % (name, edge))
            elif part == "upper" and centre < middle:
                miss("port %s is on the lower %s edge, planned upper" % (name, edge))
            layer = box.getTechLayer()
            if layer.getRoutingLevel() == 0 or layer.getRoutingLevel() > top_level:
                miss("port %s is on %s, above %s" % (name, layer.getName(), TOP_SIGNAL_LAYER))
        checked += 1
    print("ports: %d on their planned edges and layers unless listed" % checked)


def pin_side(inst):
    box = inst.getBBox()
    pins = [iterm.getBBox() for iterm in inst.getITerms()
            if iterm.getMTerm().getSigType() not in ("POWER", "GROUND")]
    left = min(pin.xMin() for pin in pins)
    right = max(pin.xMax() for pin in pins)
    bottom = min(pin.yMin() for pin in pins)
    top = max(pin.yMax() for pin in pins)
    distances = {
        "north": box.yMax() - top,
        "south": bottom - box.yMin(),
        "east": box.xMax() - right,
        "west": left - box.xMin(),
    }
    return min(distances, key=distances.get)


def check_macros(block, settings):
    grid = block.getDb().getTech().getManufacturingGrid()
    site = block.getRows()[0].getSite()
    core = block.getCoreArea()
    banks = [inst for inst in block.getInsts() if inst.getMaster().getName() == settings["BANK_MACRO"]]
    buffers = [inst for inst in block.getInsts() if inst.getMaster().getName() == settings["BUFFER_MACRO"]]
    if len(banks) != 8 or len(buffers) != 2:
        miss("found %d banks and %d buffers, planned 8 and 2" % (len(banks), len(buffers)))
        return
    for inst in banks + buffers:
        x, y = inst.getLocation()
        if x % grid or y % grid:
            miss("%s is off the manufacturing grid at (%d, %d)" % (inst.getName(), x, y))
        if (x - core.xMin()) % site.getWidth():
            miss("%s is off the site grid at x %d" % (inst.getName(), x))
        if inst.getPlacementStatus() not in ("FIRM", "LOCKED", "COVER"):
            miss("%s is %s, not fixed" % (inst.getName(), inst.getPlacementStatus()))
    rows = sorted(banks, key=lambda inst: inst.getBBox().yMin())
    south_row = rows[:4]
    north_row = rows[4:]
    if len({inst.getBBox().yMin() for inst in south_row}) != 1 or len({inst.getBBox().yMin() for inst in north_row}) != 1:
        miss("banks do not stand in two rows of four")
    channel_bottom = max(inst.getBBox().yMax() for inst in south_row)
    channel_top = min(inst.getBBox().yMin() for inst in north_row)
    dbu = block.getDbUnitsPerMicron()
    print("channel between the bank rows: %.1f um" % ((channel_top - channel_bottom) / dbu))
    if channel_top <= channel_bottom:
        miss("the bank rows leave no channel")
    for inst in south_row:
        if pin_side(inst) != "north":
            miss("south-row bank %s (%s) has its pins %s, planned north into the channel" % (inst.getName(), inst.getOrient(), pin_side(inst)))
    for inst in north_row:
        if pin_side(inst) != "south":
            miss("north-row bank %s (%s) has its pins %s, planned south into the channel" % (inst.getName(), inst.getOrient(), pin_side(inst)))
    for inst in buffers:
        if pin_side(inst) != "north":
            miss("buffer %s (%s) has its pins %s, planned north" % (inst.getName(), inst.getOrient(), pin_side(inst)))
        if inst.getBBox().yMin() < max(bank.getBBox().yMax() for bank in banks):
            miss("buffer %s is not above the banks" % inst.getName())
    print("macros: %d banks and %d buffers checked for rows, orientation and grid" % (len(banks), len(buffers)))


def single_path(inst):
    inputs = [iterm for iterm in inst.getITerms() if iterm.isInputSignal() and iterm.getNet() is not None]
    outputs = [iterm for iterm in inst.getITerms() if iterm.isOutputSignal()]
    master = inst.getMaster().getName()
    if len(inputs) == 1 and len(outputs) == 1 and re.match(r"sg13g2_(buf|inv|dlygate)", master):
        return outputs[0]
    return None


def scan_loads(net):
    flops = []
    ports = []
    pending = [net]
    seen = set()
    while pending:
        current = pending.pop()
        if current is None or current.getName() in seen:
            continue
        seen.add(current.getName())
        ports += [bterm.getName() for bterm in current.getBTerms() if bterm.getName().startswith("scan_out")]
        for iterm in current.getITerms():
            if not iterm.isInputSignal():
                continue
            inst = iterm.getInst()
            if iterm.getMTerm().getName() == "SCD":
                flops.append(inst)
            else:
                through = single_path(inst)
                if through is not None:
                    pending.append(through.getNet())
    return flops, ports


clock_cache = {}


def clock_of(iterm):
    net = iterm.getNet()
    trail = []
    while net is not None:
        if net.getName() in clock_cache:
            found = clock_cache[net.getName()]
            break
        trail.append(net.getName())
        ports = [bterm.getName() for bterm in net.getBTerms()]
        if ports:
            found = ports[0]
            break
        drivers = [candidate for candidate in net.getITerms() if candidate.isOutputSignal()]
        if not drivers:
            found = None
            break
        inst = drivers[0].getInst()
        clock_pin = inst.findITerm("CLK")
        if clock_pin is None:
            through = single_path(inst)
            clock_pin = [candidate for candidate in inst.getITerms() if candidate.isInputSignal()][0] if through else None
        if clock_pin is None:
            found = None
            break
        net = clock_pin.getNet()
    else:
        found = None
    for name in trail:
        clock_cache[name] = found
    return found


def check_chains(block):
    scan_flops = {inst.getName() for inst in block.getInsts() if inst.getMaster().getName().startswith("sg13g2_sdf")}
    on_chains = set()
    per_clock = {}
    index = 0
    while block.findBTerm("scan_in[%d]" % index) is not None:
        start = block.findBTerm("scan_in[%d]" % index)
        net = start.getNet()
        clocks = set()
        length = 0
        end = None
        while True:
            flops, ports = scan_loads(net)
            if ports:
                end = ports
            if len(flops) != 1 or ports:
                break
            flop = flops[0]
            if flop.getName() in on_chains:
                miss("chain %d meets flop %s a second time" % (index, flop.getName()))
                break
            on_chains.add(flop.getName())
            clocks.add(clock_of(flop.findITerm("CLK")))
            length += 1
            net = flop.findITerm("Q").getNet()
        if end != ["scan_out[%d]" % index] or flops:
            miss("chain %d from scan_in[%d] ends at %s after %d flops, with %d scan loads left"
                 % (index, index, end or "no port", length, len(flops)))
        if len(clocks) != 1:
            miss("chain %d mixes clocks %s" % (index, sorted(str(clock) for clock in clocks)))
        clock = ",".join(sorted(str(clock) for clock in clocks))
        per_clock[clock] = per_clock.get(clock, 0) + 1
        print("chain %2d: %5d flops on %s" % (index, length, clock))
        index += 1
    if per_clock != CHAINS:
        miss("chains by clock %s, planned %s" % (per_clock, CHAINS))
    if scan_flops - on_chains:
        miss("%d scan flops on no chain, first %s" % (len(scan_flops - on_chains), sorted(scan_flops - on_chains)[0]))


def check_layers(block, tech, settings, limits):
    top_level = tech.findLayer(TOP_SIGNAL_LAYER).getRoutingLevel()
    if settings.get("MAX_ROUTING_LAYER") != TOP_SIGNAL_LAYER:
        miss("flow setting MAX_ROUTING_LAYER is %s, planned %s" % (settings.get("MAX_ROUTING_LAYER"), TOP_SIGNAL_LAYER))
    if limits.get("routing", {}).get("top_layer") != TOP_SIGNAL_LAYER:
        miss("the specification's top signal layer is %s, the plan's %s" % (limits.get("routing", {}).get("top_layer"), TOP_SIGNAL_LAYER))
    if block.getMaxRoutingLayer() > top_level or block.getMaxLayerForClock() > top_level:
        miss("the database allows signals up to routing level %d and clocks up to %d, above %s"
             % (block.getMaxRoutingLayer(), block.getMaxLayerForClock(), TOP_SIGNAL_LAYER))
    wired = 0
    for net in block.getNets():
        if net.getSigType() in ("POWER", "GROUND") or net.getWire() is None:
            continue
        wired += 1
        decoder = odb.dbWireDecoder()
        decoder.begin(net.getWire())
        while True:
            opcode = decoder.next()
            if opcode == odb.dbWireDecoder.END_DECODE:
                break
            if opcode in (odb.dbWireDecoder.PATH, odb.dbWireDecoder.JUNCTION, odb.dbWireDecoder.SHORT, odb.dbWireDecoder.VWIRE):
                layer = decoder.getLayer()
                if layer.getRoutingLevel() > top_level:
                    miss("net %s is routed on %s" % (net.getName(), layer.getName()))
                    break
    print("layers: signals up to %s, %d routed signal nets read" % (TOP_SIGNAL_LAYER, wired))


def main():
    settings = flow_settings("flow/flow.mk")
    for name in ("FLOORPLAN_DB", "BANK_MACRO", "BUFFER_MACRO", "MAX_ROUTING_LAYER", "UTILIZATION_PCT", "MACRO_HALO_UM", "SCAN_CHAINS", "SCAN_CHAINS_PCLK"):
        if name not in settings:
            miss("flow setting %s not found in flow/flow.mk" % name)
    if misses:
        return 1
    expected = {"UTILIZATION_PCT": UTILIZATION_PCT, "MACRO_HALO_UM": HALO_UM, "SCAN_CHAINS": sum(CHAINS.values()), "SCAN_CHAINS_PCLK": CHAINS["pclk"]}
    for name, value in expected.items():
        if float(settings[name]) != value:
            miss("flow setting %s is %s, planned %g" % (name, settings[name], value))
    with open("signoff/mbr.limits.toml", "rb") as channel:
        limits = tomllib.load(channel)

    placed_path = sys.argv[1] if len(sys.argv) > 1 else settings.get("PLACE_DB", "build/mbr/place.odb")
    placed = load(placed_path)
    floorplan = load(settings["FLOORPLAN_DB"])
    if placed is None or floorplan is None:
        return 1
    block = placed.getChip().getBlock()
    tech = placed.getTech()
    check_outline(block)
    check_utilization(floorplan.getChip().getBlock(), block)
    check_keepouts(block)
    check_pins(block, tech)
    check_macros(block, settings)
    check_chains(block)
    check_layers(block, tech, settings, limits)
    print("%d misses" % len(misses))
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
