import collections
import math
import os
import re
import subprocess
import sys

try:
    import odb
except ImportError:
    command = ["openroad", "-python", "-no_init", "-no_splash", "-exit", os.path.abspath(__file__)] + sys.argv[1:]
    sys.exit(subprocess.run(command).returncode)

from check_floorplan import flow_settings, scan_loads, single_path, utilization

# PLAN
SPARE_SHARE_PCT = 2.0
GROUPS = {"g_spare_core": 54, "g_spare_xbar": 9, "g_spare_axi": 2, "g_spare_regs": 2, "g_spare_pclk": 2}
# B0 has 65 core groups, and its spares are held to 2% of each database's own cell area as well, clock tree,
# hold and repair cells included (Design plan, section B0 stepping).
DESIGN = os.environ.get("DESIGN_JSON", "design.json")
SHARE_OF_DATABASE = DESIGN == "design_b0.json"
if SHARE_OF_DATABASE:
    GROUPS["g_spare_core"] = 65
GROUP_CLOCKS = {"g_spare_pclk": "pclk"}
# Regions of the arbiter, the AXI R register and the register block
NEIGHBOUR_REGIONS = {"g_spare_xbar": "west", "g_spare_axi": "north", "g_spare_regs": "south", "g_spare_pclk": "south"}
CORE_REGIONS = ("south", "west", "channel", "northwest", "north")
GROUP_CELLS = {
    "u_flop_0": "sg13g2_sdfrbp",
    "u_flop_1": "sg13g2_sdfrbp",
    "u_nand2": "sg13g2_nand2_",
    "u_nor2": "sg13g2_nor2_",
    "u_aoi21": "sg13g2_a21oi_",
    "u_oai21": "sg13g2_o21ai_",
    "u_mux2": "sg13g2_mux2_",
    "u_xor2": "sg13g2_xor2_",
    "u_inv": "sg13g2_inv_",
    "u_buf": "sg13g2_buf_",
}
# The arbiter's groups hold the mix of the A1 grant rule mapped onto spare functions (doc/plan.rst, Spares)
LOGIC_GROUP_CELLS = {"u_flop_0": "sg13g2_sdfrbp"}
for cell, count, master in (("u_nand2", 6, "sg13g2_nand2_"), ("u_nor2", 5, "sg13g2_nor2_"), ("u_aoi21", 2, "sg13g2_a21oi_"),
                            ("u_oai21", 1, "sg13g2_o21ai_"), ("u_xor2", 4, "sg13g2_xor2_"), ("u_inv", 3, "sg13g2_inv_")):
    for index in range(count):
        LOGIC_GROUP_CELLS["%s_%d" % (cell, index)] = master
KIND_CELLS = {"g_spare_xbar": LOGIC_GROUP_CELLS}
SCAN_PINS = ("CLK", "SCD", "SCE")
TIE_CELLS = ("sg13g2_tielo", "sg13g2_tiehi")
SPARE_NAME = re.compile(r"^(g_spare_[a-z]+)\[(\d+)\]\.u_spare\.(u_\w+)$")

# A1 takes spare cells for its patches, repeaters, hold delays and antenna loads, and each spare flop that it uses
# takes the name of its A1 register. The cells that it uses are not spares, and the rules hold for the rest.
A1_STEPPING = DESIGN == "design_a1.json"
RENAMED = re.compile(r"^Renamed: (\S+) -> (\S+)$")

misses = []


def miss(text):
    misses.append(text)
    print("MISS " + text)


def plain(name):
    return name.replace("\\", "")


def load(path):
    if not os.path.exists(path):
        miss("no database %s" % path)
        return None
    database = odb.dbDatabase.create()
    odb.read_db(database, path)
    if database.getChip() is None or database.getChip().getBlock() is None:
        miss("no block in %s" % path)
        return None
    return database.getChip().getBlock()


def read_table(path, columns):
    rows = []
    if not os.path.exists(path):
        miss("no file %s" % path)
        return rows
    for number, line in enumerate(open(path), 1):
        fields = line.rstrip("\n").split("\t")
        if len(fields) != columns:
            miss("%s line %d has %d fields, expected %d" % (path, number, len(fields), columns))
            continue
        rows.append(fields)
    return rows


def spare_cells(block):
    cells = {}
    for inst in block.getInsts():
        match = SPARE_NAME.match(plain(inst.getName()))
        if match:
            cells[plain(inst.getName())] = (match.group(1), int(match.group(2)), match.group(3), inst)
    return cells


def floating(iterm):
    net = iterm.getNet()
    if net is None:
        return True
    driven = [bterm for bterm in net.getBTerms() if bterm.getIoType() == "INPUT"]
    driven += [candidate for candidate in net.getITerms() if candidate.isOutputSignal()]
    return not driven


# Port or cell pin driving a pin through buffers and inverters, None if there is no single driver
def source(iterm):
    net = iterm.getNet()
    seen = set()
    while net is not None and net.getName() not in seen:
        seen.add(net.getName())
        ports = [bterm for bterm in net.getBTerms() if bterm.getIoType() == "INPUT"]
        pins = [candidate for candidate in net.getITerms() if candidate.isOutputSignal()]
        if len(ports) + len(pins) != 1:
            return None
        if ports:
            return ports[0]
        inst = pins[0].getInst()
        if single_path(inst) is None:
            return pins[0]
        net = [candidate for candidate in inst.getITerms() if candidate.isInputSignal() and candidate.getNet() is not None][0].getNet()
    return None


# Clock port behind a clock pin, through buffers, inverters and clock gates
def clock_port(iterm):
    for _ in range(64):
        driver = source(iterm)
        if isinstance(driver, odb.dbBTerm):
            return driver.getName()
        if driver is None or "lgcp" not in driver.getInst().getMaster().getName():
            return None
        iterm = driver.getInst().findITerm("CLK")
    return None


def describe(driver):
    if driver is None:
        return "no single driver"
    if isinstance(driver, odb.dbBTerm):
        return "port " + driver.getName()
    return "%s/%s (%s)" % (plain(driver.getInst().getName()), driver.getMTerm().getName(), driver.getInst().getMaster().getName())


def is_tie(driver):
    return isinstance(driver, odb.dbITerm) and driver.getInst().getMaster().getName() in TIE_CELLS


def is_scan_source(driver):
    if isinstance(driver, odb.dbBTerm):
        return driver.getName().startswith("scan_in[")
    return driver is not None and driver.getMTerm().getName() == "Q" and driver.getInst().getMaster().getName().startswith("sg13g2_sdf")


# Flops on chains that run from scan_in[i] to scan_out[i]
def chained_flops(block):
    on_chains = set()
    complete = 0
    index = 0
    while block.findBTerm("scan_in[%d]" % index) is not None:
        net = block.findBTerm("scan_in[%d]" % index).getNet()
        members = set()
        while True:
            flops, ports = scan_loads(net)
            if len(flops) != 1 or ports or flops[0].getName() in members:
                break
            members.add(flops[0].getName())
            net = flops[0].findITerm("Q").getNet()
        if ports == ["scan_out[%d]" % index] and not flops:
            on_chains |= members
            complete += 1
        index += 1
    return on_chains, complete, index


# A1 USE
# Loads of a net beyond the scan chain, through buffers and inverters other than spares. Antenna diodes are not
# loads.
def functional_loads(net):
    loads = []
    pending = [net]
    seen = set()
    while pending:
        current = pending.pop()
        if current is None or current.getName() in seen:
            continue
        seen.add(current.getName())
        loads += ["port " + bterm.getName() for bterm in current.getBTerms()
                  if bterm.getIoType() != "INPUT" and not bterm.getName().startswith("scan_out")]
        for iterm in current.getITerms():
            inst = iterm.getInst()
            if not iterm.isInputSignal() or iterm.getMTerm().getName() == "SCD" or inst.getMaster().getName() == "sg13g2_antennanp":
                continue
            through = single_path(inst)
            if through is not None and not SPARE_NAME.match(plain(inst.getName())):
                pending.append(through.getNet())
            else:
                loads.append("%s/%s" % (plain(inst.getName()), iterm.getMTerm().getName()))
    return loads


# A cell is used once its output drives a load or an input leaves its tie cell, as the ECO itself tells a free
# spare (eco/a1_common.tcl). Gives the kind of use and a description, or None for a cell that is still spare.
def a1_use(inst):
    for iterm in inst.getITerms():
        if iterm.isOutputSignal() and iterm.getNet() is not None:
            loads = functional_loads(iterm.getNet())
            if len(loads) > 1:
                return "drives", "%s drives %s and %d more" % (iterm.getMTerm().getName(), loads[0], len(loads) - 1)
            if loads:
                return "drives", "%s drives %s" % (iterm.getMTerm().getName(), loads[0])
    for iterm in inst.getITerms():
        pin = iterm.getMTerm().getName()
        if iterm.isInputSignal() and pin not in SCAN_PINS + ("RESET_B",) and not floating(iterm) and not is_tie(source(iterm)):
            return "input", "%s comes from %s, output open" % (pin, describe(source(iterm)))
    return None


def read_renames(path):
    renames = {}
    if not os.path.exists(path):
        miss("no ECO report %s" % path)
        return renames
    for number, line in enumerate(open(path), 1):
        if not line.startswith("Renamed:"):
            continue
        match = RENAMED.match(line.strip())
        if match is None:
            miss("%s line %d is not a rename: %s" % (path, number, line.strip()))
            continue
        renames[match.group(1)] = match.group(2)
    return renames


# A1 register of each patch flop, from the spare map's table of flops
def read_registers(path):
    registers = []
    if not os.path.exists(path):
        miss("no file %s" % path)
        return registers
    column = None
    for number, line in enumerate(open(path), 1):
        if not line.startswith("|"):
            column = None
            continue
        fields = [field.strip() for field in line.strip().strip("|").split("|")]
        if "A1 register (synthesis name)" in fields:
            column = fields.index("A1 register (synthesis name)")
            width = len(fields)
        elif column is not None and not set(line.strip()) <= set("|-: "):
            if len(fields) != width:
                miss("%s line %d has %d fields, expected %d" % (path, number, len(fields), width))
                continue
            registers.append(fields[column])
    if not registers:
        miss("no A1 register names in %s" % path)
    return registers


def footprint(entries, dbu):
    return sum(inst.getMaster().getWidth() * inst.getMaster().getHeight() for group, index, cell, inst in entries) / dbu ** 2


def check_a1(block, cells, renames_path, spare_map_path):
    renames = read_renames(renames_path)
    registers = read_registers(spare_map_path)
    unnamed = sorted(set(registers) - set(renames.values()))
    if unnamed:
        miss("the ECO renamed no spare flop to %s (%s)" % (", ".join(unnamed), renames_path))
    unplanned = sorted(set(renames.values()) - set(registers))
    if unplanned:
        miss("the ECO renamed spare flops to %s, which %s does not name" % (", ".join(unplanned), spare_map_path))

    # Renamed flops
    instances = {plain(inst.getName()): inst for inst in block.getInsts()}
    renamed = {}
    for old, new in sorted(renames.items()):
        match = SPARE_NAME.match(old)
        if match is None or not match.group(3).startswith("u_flop_"):
            miss("%s, renamed %s by the ECO, is not a spare flop" % (old, new))
            continue
        if old in cells:
            miss("%s is still in the database, renamed %s by the ECO" % (old, new))
            continue
        if new not in instances:
            miss("%s, renamed from %s by the ECO, is not in the database" % (new, old))
            continue
        use = a1_use(instances[new])
        if use is None or use[0] != "drives":
            miss("%s, renamed from %s by the ECO, drives nothing beyond the scan chain" % (new, old))
        renamed[old] = (match.group(1), int(match.group(2)), match.group(3), instances[new])
        print("used by A1: %s, renamed %s, %s" % (old, new, use[1] if use else "no load"))

    # Cells that keep their spare names
    used = {}
    for name, (group, index, cell, inst) in sorted(cells.items()):
        use = a1_use(inst)
        if use is None:
            continue
        used[name] = use[0]
        print("used by A1: %s, %s" % (name, use[1]))
        if cell.startswith("u_flop_"):
            miss("%s is used by A1 but keeps its spare name" % name)

    dbu = block.getDbUnitsPerMicron()
    entries = [cells[name] for name in used] + list(renamed.values())
    flops = sum(1 for group, index, cell, inst in entries if cell.startswith("u_flop_"))
    inputs = sum(1 for name, kind in used.items() if kind == "input" and not cells[name][2].startswith("u_flop_"))
    print("A1 uses %d spare cells, %.1f um2: flops %d, renamed to A1 registers %d, gates that drive loads %d, "
          "gates with an input taken and the output open %d"
          % (len(entries), footprint(entries, dbu), flops, len(renamed), len(entries) - flops - inputs, inputs))
    return set(used), renamed


# INVENTORY
def check_inventory(cells):
    found = collections.defaultdict(dict)
    for name, (group, index, cell, inst) in cells.items():
        planned = KIND_CELLS.get(group, GROUP_CELLS)
        if group not in GROUPS or index >= GROUPS[group] or cell not in planned:
            miss("%s is not a planned spare cell" % name)
            continue
        found[(group, index)][cell] = inst
        if not inst.getMaster().getName().startswith(planned[cell]):
            miss("%s is %s, planned %s*" % (name, inst.getMaster().getName(), planned[cell]))
    for group, count in GROUPS.items():
        for index in range(count):
            for cell in KIND_CELLS.get(group, GROUP_CELLS):
                if cell not in found[(group, index)]:
                    miss("%s[%d].u_spare.%s is missing" % (group, index, cell))


# FLOPS
def check_flops(block, cells):
    on_chains, complete, chains = chained_flops(block)
    clocked = 0
    chained = 0
    total = 0
    for name, (group, index, cell, inst) in sorted(cells.items()):
        if not cell.startswith("u_flop_"):
            continue
        total += 1
        planned = GROUP_CLOCKS.get(group, "clk")
        clock_pin = inst.findITerm("CLK")
        clock = clock_port(clock_pin) if clock_pin is not None else None
        if clock == planned:
            clocked += 1
        elif clock_pin is None or floating(clock_pin):
            miss("%s CLK is floating, planned on the %s tree" % (name, planned))
        elif is_tie(source(clock_pin)):
            miss("%s CLK is tied by %s, planned on the %s tree" % (name, describe(source(clock_pin)), planned))
        elif clock is not None:
            miss("%s CLK is on the %s tree, planned on the %s tree" % (name, clock, planned))
        else:
            miss("%s CLK comes from %s, planned on the %s tree" % (name, describe(source(clock_pin)), planned))

        scan_input = inst.findITerm("SCD")
        scan_enable = inst.findITerm("SCE")
        output = inst.findITerm("Q")
        if scan_input is None or scan_enable is None or output is None:
            miss("%s (%s) has no scan pins" % (name, inst.getMaster().getName()))
            continue
        local = True
        if floating(scan_input):
            miss("%s SI is floating" % name)
            local = False
        elif not is_scan_source(source(scan_input)):
            miss("%s SI comes from %s, not a scan flop or a scan_in port" % (name, describe(source(scan_input))))
            local = False
        flops, ports = scan_loads(output.getNet())
        if len(flops) + len(ports) != 1:
            miss("%s Q feeds %d scan inputs and %d scan_out ports, planned exactly one" % (name, len(flops), len(ports)))
            local = False
        enable = source(scan_enable)
        if not (isinstance(enable, odb.dbBTerm) and enable.getName() == "scan_en"):
            miss("%s SE comes from %s, not the scan_en tree" % (name, "nothing" if floating(scan_enable) else describe(enable)))
            local = False
        if inst.getName() not in on_chains:
            if local:
                miss("%s is on no chain that runs from a scan_in port to its scan_out port" % name)
        elif local:
            chained += 1
    return total, clocked, chained, complete, chains


# INPUTS
def check_inputs(cells):
    gates = 0
    tied = 0
    for name, (group, index, cell, inst) in sorted(cells.items()):
        good = True
        for iterm in inst.getITerms():
            if not iterm.isInputSignal() or (cell.startswith("u_flop_") and iterm.getMTerm().getName() in SCAN_PINS):
                continue
            pin = iterm.getMTerm().getName()
            if floating(iterm):
                miss("%s input %s is floating" % (name, pin))
                good = False
            elif not cell.startswith("u_flop_") and not is_tie(source(iterm)):
                miss("%s input %s comes from %s, not a tie cell" % (name, pin, describe(source(iterm))))
                good = False
        if not cell.startswith("u_flop_"):
            gates += 1
            tied += good
    return gates, tied


# REGIONS
def check_regions(block, cells, regions_path, units_path):
    dbu = block.getDbUnitsPerMicron()
    boxes = {}
    for fields in read_table(regions_path, 6):
        try:
            boxes[fields[0]] = [round(float(value) * dbu) for value in fields[1:5]]
        except ValueError:
            miss("%s: unreadable box for %s" % (regions_path, fields[0]))
    for region in block.getRegions():
        found = [[box.xMin(), box.yMin(), box.xMax(), box.yMax()] for box in region.getBoundaries()]
        if region.getName() in boxes and found != [boxes[region.getName()]]:
            miss("region %s in the database is %s, in %s %s" % (region.getName(), found, regions_path, boxes[region.getName()]))
    for region in CORE_REGIONS:
        if region not in boxes:
            miss("region %s not in %s" % (region, regions_path))
    planned = {fields[0]: fields[2] for fields in read_table(units_path, 3) if fields[0] in cells}

    def standing(inst):
        box = inst.getBBox()
        for region, (left, bottom, right, top) in boxes.items():
            if left <= box.xMin() and box.xMax() <= right and bottom <= box.yMin() and box.yMax() <= top:
                return region
        return None

    groups = collections.defaultdict(list)
    for name, (group, index, cell, inst) in sorted(cells.items()):
        groups[(group, index)].append((inst, planned.get(name)))
    for (group, index), members in sorted(groups.items()):
        label = "%s[%d]" % (group, index)
        unplanned = [inst for inst, region in members if region is None]
        if unplanned:
            miss("%s: %d cells have no planned region in %s" % (label, len(unplanned), units_path))
        regions = sorted({region for inst, region in members if region is not None})
        if group in NEIGHBOUR_REGIONS and regions and regions != [NEIGHBOUR_REGIONS[group]]:
            miss("%s is planned in %s by the floorplan, in %s beside its logic by the plan" % (label, "/".join(regions), NEIGHBOUR_REGIONS[group]))
        unplaced = [inst for inst, region in members if inst.getPlacementStatus() in ("NONE", "UNPLACED")]
        if unplaced:
            miss("%s: %d cells are not placed" % (label, len(unplaced)))
        outside = [(inst, region) for inst, region in members
                   if region in boxes and inst not in unplaced and standing(inst) != region]
        if outside:
            inst, region = outside[0]
            x, y = inst.getLocation()
            miss("%s: %d of %d cells stand outside their planned region, first %s at (%.1f, %.1f) in %s, planned %s"
                 % (label, len(outside), len(members), plain(inst.getName()).split(".")[-1], x / dbu, y / dbu,
                    standing(inst) or "no region", region))
    return groups, standing


# SUMMARY
def report(cells, groups, standing, block):
    dbu = block.getDbUnitsPerMicron()
    core_regions = collections.Counter()
    for (group, index), members in sorted(groups.items()):
        area = sum(inst.getMaster().getWidth() * inst.getMaster().getHeight() for inst, region in members) / dbu ** 2
        stands = sorted({standing(inst) or "no region" for inst, region in members})
        plans = sorted({str(region) for inst, region in members})
        if group == "g_spare_core":
            for region in plans:
                core_regions[region] += 1
            continue
        flops = sum(1 for inst, region in members if SPARE_NAME.match(plain(inst.getName())).group(3).startswith("u_flop_"))
        x = sum(inst.getBBox().xMin() + inst.getBBox().xMax() for inst, region in members) / 2 / len(members) / dbu
        y = sum(inst.getBBox().yMin() + inst.getBBox().yMax() for inst, region in members) / 2 / len(members) / dbu
        spread = max(math.hypot((inst.getBBox().xMin() + inst.getBBox().xMax()) / 2 / dbu - x,
                                (inst.getBBox().yMin() + inst.getBBox().yMax()) / 2 / dbu - y) for inst, region in members)
        print("%s[%d]: %d cells (%d flops, %d gates), %.1f um2, centre (%.0f, %.0f) um, cells within %.0f um, in %s, planned %s"
              % (group, index, len(members), flops, len(members) - flops, area, x, y, spread, "/".join(stands), "/".join(plans)))
    core_area = sum(inst.getMaster().getWidth() * inst.getMaster().getHeight()
                    for group, index, cell, inst in cells.values() if group == "g_spare_core") / dbu ** 2
    print("g_spare_core: %d groups, %.1f um2, planned by region %s"
          % (sum(core_regions.values()), core_area, ", ".join("%s %d" % (region, core_regions[region]) for region in CORE_REGIONS)))
    for region in CORE_REGIONS:
        if core_regions[region] == 0:
            miss("no g_spare_core group is planned in %s" % region)


def main():
    settings = flow_settings("flow/flow.mk")
    for name in ("PLACE_DB", "FLOORPLAN_DB", "FLOORPLAN_REGIONS", "FLOORPLAN_UNITS"):
        if name not in settings:
            miss("flow setting %s not found in flow/flow.mk" % name)
    if misses:
        return 1
    block = load(sys.argv[1] if len(sys.argv) > 1 else settings["PLACE_DB"])
    floorplan = load(settings["FLOORPLAN_DB"])
    if block is None or floorplan is None:
        return 1
    dbu = block.getDbUnitsPerMicron()
    cells = spare_cells(block)
    if not cells:
        miss("no spare cells in the database")
        return 1

    planned = dict(cells)
    if A1_STEPPING:
        a1_settings = flow_settings("eco/a1.mk")
        for name in ("A1_REPORTS_DIR", "A1_SPARE_MAP"):
            if name not in a1_settings:
                miss("ECO setting %s not found in eco/a1.mk" % name)
                return 1
        used, renamed = check_a1(block, cells, os.path.join(a1_settings["A1_REPORTS_DIR"], "a1_edits.txt"),
                                 os.path.join(a1_settings["A1_SPARE_MAP"], "ports.md"))
        planned.update(renamed)
        cells = {name: entry for name, entry in cells.items() if name not in used}
        print("A1 leaves %d spare cells, %.1f um2" % (len(cells), footprint(cells.values(), dbu)))

    # Cell area as the plan measures it, on the netlist after scan replacement, so buffers that placement and
    # later stages add do not count. The floorplan database holds that netlist.
    cores = [(area.xMin(), area.yMin(), area.xMax(), area.yMax()) for area in (floorplan.getCoreArea(), block.getCoreArea())]
    if cores[0] != cores[1]:
        miss("%s does not hold the floorplan of this database" % settings["FLOORPLAN_DB"])
    spare_area = footprint(cells.values(), dbu)
    cell_area = utilization(floorplan)[1]
    share = 100.0 * spare_area / cell_area
    if share < SPARE_SHARE_PCT:
        miss("spare cells are %.2f%% of the cell area, planned at least %g%%" % (share, SPARE_SHARE_PCT))

    check_inventory(planned)
    flops, clocked, chained, complete, chains = check_flops(block, cells)
    gates, tied = check_inputs(cells)
    groups, standing = check_regions(block, cells, settings["FLOORPLAN_REGIONS"], settings["FLOORPLAN_UNITS"])

    report(cells, groups, standing, block)
    print("spare cells: %d in %d groups, %.1f um2" % (len(cells), len(groups), spare_area))
    print("cell area after scan replacement: %.1f um2, spares %.2f%% (at least %g%%)" % (cell_area, share, SPARE_SHARE_PCT))
    placed_area = utilization(block)[1]
    placed_share = 100.0 * spare_area / placed_area
    if SHARE_OF_DATABASE and placed_share < SPARE_SHARE_PCT:
        miss("spare cells are %.2f%% of this database's cell area, planned at least %g%%" % (placed_share, SPARE_SHARE_PCT))
    print("cell area in this database: %.1f um2, spares %.2f%%" % (placed_area, placed_share))
    print("spare flops: %d, %d clocked, %d on chains (%d of %d chains complete)" % (flops, clocked, chained, complete, chains))
    print("spare gates: %d, %d with every input tied" % (gates, tied))
    print("%d misses" % len(misses))
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
