import collections
import csv
import os
import re
import subprocess
import sys

try:
    import odb
except ImportError:
    command = ["openroad", "-python", "-no_init", "-no_splash", "-exit", os.path.abspath(__file__)] + sys.argv[1:]
    sys.exit(subprocess.run(command).returncode)

# UNITS
# Top-level instance names of rtl/mbr.sv; cells that the flow adds carry no unit.
UNITS = [
    (r"g_queue\[\d\]\.", "descriptor queues"),
    (r"u_xbar\.", "write crossbar"),
    (r"u_map\.", "index map"),
    (r"u_reader\.", "raster reader"),
    (r"u_avail\.", "availability"),
    (r"u_fetch\.", "fetch scheduler"),
    (r"u_buffer\.", "reassembly buffer"),
    (r"u_out\.", "output stage"),
    (r"u_regs\.|u_apb_reset\.|u_core_reset", "registers and resets"),
    (r"g_spare_", "spares"),
    # registers that synthesis names after their top-level nets
    (r"desc\d_ready", "descriptor queues"),
    (r"(issue_|filing_active)", "write crossbar"),
    (r"(reader_|drain_row|result_data|cap_width|cfg_)", "raster reader"),
    (r"(entry_|tagged_|slice_write_)", "availability"),
    (r"(axi_|fill_|cap_base|skip_picture|drop_)", "fetch scheduler"),
    (r"(land_|recon_)", "output stage"),
    (r"apb_", "registers and resets"),
]
CLOCK_PINS = {"CLK", "A_CLK"}
FLOP = re.compile(r"sg13g2_(s?dfr|sdf)")
GATE = re.compile(r"sg13g2_s?lgcp")
BUFFER = re.compile(r"sg13g2_(buf|inv|dlygate)")


def unit_of(name):
    for pattern, unit in UNITS:
        if re.match(pattern, name):
            return unit
    return "unnamed logic, tree and repair"


def clock_source(block, instance, cache):
    """Walk a clock pin back through buffers and inverters to the port or to a clock gate."""
    net = next(term.getNet() for term in instance.getITerms() if term.getMTerm().getName() in CLOCK_PINS)
    seen = 0
    while net is not None and seen < 64:
        if net.getName() in cache:
            return cache[net.getName()]
        if net.getBTerms():
            result = "port " + net.getBTerms()[0].getName()
            break
        drivers = [term for term in net.getITerms() if term.isOutputSignal()]
        if not drivers:
            result = "undriven"
            break
        driver = drivers[0].getInst()
        master = driver.getMaster().getName()
        if GATE.match(master):
            result = "gate"
            break
        if not BUFFER.match(master):
            result = "logic " + master
            break
        net = next(term.getNet() for term in driver.getITerms() if term.isInputSignal())
        seen += 1
    else:
        result = "deep"
    return result


def classify(block):
    """Class of each instance: macro, register clocked every cycle or behind a gate, clock gate, clock buffer, logic."""
    clock_nets = set()
    for net in block.getNets():
        if net.getSigType() == "CLOCK":
            clock_nets.add(net.getName())
    classes = {}
    cache = {}
    for instance in block.getInsts():
        master = instance.getMaster()
        name = instance.getName().replace("\\", "")
        cell = master.getName()
        if master.isBlock():
            kind = "macro"
        elif GATE.match(cell):
            kind = "clock gate"
        elif FLOP.match(cell):
            source = clock_source(block, instance, cache)
            kind = "register, gated" if source == "gate" else "register, every cycle"
        elif BUFFER.match(cell) and any(term.getNet() is not None and term.getNet().getName() in clock_nets
                                        for term in instance.getITerms() if term.isOutputSignal()):
            kind = "clock buffer"
        elif master.isFiller() or master.getType() in ("CORE_SPACER", "CORE_WELLTAP", "CORE_ANTENNACELL"):
            kind = "fill, taps, diodes"
        else:
            kind = "logic and repeaters"
        classes[name] = (unit_of(name), kind, cell)
    return classes


def read_power(path):
    rows = {}
    with open(path) as table:
        reader = csv.reader(table, delimiter="\t")
        header = [field.lower() for field in next(reader)]
        name_column = next(index for index, field in enumerate(header) if field.startswith("instance") or field == "name")
        total_column = next(index for index, field in enumerate(header) if field.startswith("total"))
        for fields in reader:
            if len(fields) > total_column:
                rows[fields[name_column].replace("\\", "")] = float(fields[total_column])
    if not rows:
        sys.exit("FAIL no instance rows in " + path)
    return rows


def table(title, totals, counts, scale):
    print(f"\n{title:36} {'cells':>7} {'mW':>8}")
    for key in sorted(totals, key=lambda key: -totals[key]):
        print(f"{key:36} {counts[key]:7d} {totals[key] * scale:8.3f}")
    print(f"{'total':36} {sum(counts.values()):7d} {sum(totals.values()) * scale:8.3f}")


def main():
    if len(sys.argv) < 3:
        sys.exit("usage: power_units.py DATABASE INSTANCES_TSV [WATTS_PER_UNIT]")
    database, instances = sys.argv[1], sys.argv[2]
    scale = float(sys.argv[3]) if len(sys.argv) > 3 else 1e3
    db = odb.dbDatabase.create()
    odb.read_db(db, database)
    block = db.getChip().getBlock()
    classes = classify(block)
    power = read_power(instances)
    missing = [name for name in power if name.replace("\\", "") not in classes]
    if len(missing) > len(power) // 100:
        sys.exit(f"FAIL {len(missing)} of {len(power)} instances of {instances} are not in {database}")
    by_unit = collections.Counter()
    by_class = collections.Counter()
    by_both = collections.Counter()
    unit_count = collections.Counter()
    class_count = collections.Counter()
    both_count = collections.Counter()
    for name, watts in power.items():
        unit, kind, _ = classes.get(name, ("unknown", "unknown", ""))
        by_unit[unit] += watts
        by_class[kind] += watts
        by_both[f"{unit}: {kind}"] += watts
        unit_count[unit] += 1
        class_count[kind] += 1
        both_count[f"{unit}: {kind}"] += 1
    table("class", by_class, class_count, scale)
    table("unit", by_unit, unit_count, scale)
    table("unit and class", by_both, both_count, scale)


if __name__ == "__main__":
    main()
