import argparse
import os
import random
import re
import subprocess
import sys
import time

# PLAN
CHAINS = 16
REGISTER_CHAINS = {15}
SCAN_DATA_PIN = "SCD"
MARGIN = 16
TEST_PORTS = {"clk", "pclk", "rst_n", "presetn", "scan_en", "test_mode", "scan_in", "scan_out"}

KIT = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref")
LIBERTY = os.path.join(KIT, "sg13g2_stdcell", "lib", "sg13g2_stdcell_slow_1p08V_125C.lib")
SRAM_MODELS = [os.path.join(KIT, "sg13g2_sram", "verilog", name + ".v") for name in
               ["RM_IHPSG13_1P_core_behavioral_bm_bist", "RM_IHPSG13_1P_1024x32_c2_bm_bist",
                "RM_IHPSG13_1P_512x64_c2_bm_bist"]]
CLOCK_GATE_MODEL = "checks/sg13g2_slgcp_1.sv"
TESTBENCH = "checks/scan_shift_tb.sv"

failures = []


def fail(text):
    failures.append(text)
    print("FAIL " + text)


def plain(name):
    return name.lstrip("\\").replace("\\", "")


# LIBERTY
# Pin directions and functions of each cell, and whether it is a flop, a latch or a clock gate.
def read_liberty(path):
    cells = {}
    groups = []
    for line in open(path):
        opened = re.match(r"\s*(\w+)\s*\((.*)\)\s*\{", line)
        if opened:
            kind, name = opened.group(1), opened.group(2).strip().strip('"')
            groups.append((kind, name))
            if kind == "cell":
                cell = {"pins": {}, "functions": {}, "kind": "logic", "clock": None}
                cells[name] = cell
            elif kind in ("ff", "latch") and len(groups) == 3:
                cell["kind"] = kind
        attribute = re.match(r'\s*(\w+)\s*:\s*"?([^";]*?)"?\s*;', line)
        if attribute and len(groups) == 2 and attribute.group(1) == "clock_gating_integrated_cell":
            cell["kind"] = "clock_gate"
        if attribute and len(groups) == 3 and groups[-1][0] == "pin":
            key, value = attribute.groups()
            pin = groups[-1][1]
            if key == "direction":
                cell["pins"][pin] = value
            elif key == "function":
                cell["functions"][pin] = value.replace(" ", "")
            elif key in ("clock", "clock_gate_clock_pin") and value == "true":
                cell["clock"] = pin
        for _ in range(line.count("}")):
            groups.pop()
    return cells


# NETLIST
# A flat structural netlist as write_verilog gives it: ports, assigns and cell instances.
TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*(?:\s*\[\s*\d+\s*\])?|\d*'[bBdDhHoO][0-9a-fA-FxXzZ_]+|\d+|\S")


def read_netlist(path):
    text = re.sub(r"//[^\n]*", "", open(path).read())
    tokens = [re.sub(r"\s+", "", token) for token in TOKEN.findall(text)]
    netlist = {"module": None, "inputs": {}, "outputs": {}, "wires": set(), "assigns": {}, "instances": {}}
    position = 0

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def skip_statement():
        while take() != ";":
            pass

    while position < len(tokens):
        keyword = take()
        if keyword == "module":
            if netlist["module"] is not None:
                raise ValueError("more than one module")
            netlist["module"] = take()
            skip_statement()
        elif keyword in ("input", "output", "inout"):
            width = None
            if tokens[position] == "[":
                msb, lsb = int(tokens[position + 1]), int(tokens[position + 3])
                width = range(min(msb, lsb), max(msb, lsb) + 1)
                position += 5
            ports = netlist["inputs"] if keyword == "input" else netlist["outputs"]
            while True:
                name = take()
                ports[name] = [f"{name}[{bit}]" for bit in width] if width else [name]
                if take() == ";":
                    break
        elif keyword == "wire":
            while (token := take()) != ";":
                if token not in ("[", "]", ":", ",") and not token.isdigit():
                    netlist["wires"].add(token.lstrip("\\"))
        elif keyword == "assign":
            target = take()
            take()
            netlist["assigns"][target] = take()
            skip_statement()
        elif keyword == "endmodule":
            break
        else:
            name = take()
            pins = {}
            take()
            while take() == ".":
                pin = take()
                take()
                value = take()
                if value == "{":
                    value = []
                    while (token := take()) != "}":
                        if token != ",":
                            value.append(token)
                    take()
                elif value != ")":
                    take()
                if value != ")":
                    pins[pin] = value
                if tokens[position] == ",":
                    take()
            take()
            netlist["instances"][name] = (keyword, pins)
    return netlist


# CONNECTIVITY
def drivers_of(netlist, cells):
    drivers = {}
    for ports in netlist["inputs"].values():
        for bit in ports:
            drivers.setdefault(bit, []).append(("port", bit))
    for target, source in netlist["assigns"].items():
        drivers.setdefault(target, []).append(("assign", source))
    for name, (cell_name, pins) in netlist["instances"].items():
        cell = cells.get(cell_name)
        if cell is None:
            continue
        for pin, net in pins.items():
            if cell["pins"].get(pin) == "output" and isinstance(net, str):
                drivers.setdefault(net, []).append(("pin", name, pin))
    return drivers


class Tracer:
    def __init__(self, netlist, cells):
        self.instances = netlist["instances"]
        self.cells = cells
        self.drivers = drivers_of(netlist, cells)

    def cell(self, instance):
        return self.cells[self.instances[instance][0]]

    # The driver behind a net, through assigns, buffers and inverters, and whether it arrives inverted.
    def driver(self, net):
        inverted = False
        seen = set()
        while net not in seen:
            seen.add(net)
            drivers = self.drivers.get(net, [])
            if len(drivers) != 1:
                return (("multiple", net) if drivers else None), inverted
            driver = drivers[0]
            if driver[0] == "port":
                return driver, inverted
            if driver[0] == "assign":
                net = driver[1]
                continue
            cell = self.cell(driver[1])
            inputs = [pin for pin, direction in cell["pins"].items() if direction == "input"]
            function = re.sub(r"[()]", "", cell["functions"].get(driver[2], ""))
            transparent = len(inputs) == 1 and function in (inputs[0], "!" + inputs[0], inputs[0] + "'")
            if cell["kind"] != "logic" or not transparent:
                return driver, inverted
            inverted ^= function != inputs[0]
            net = self.instances[driver[1]][1].get(inputs[0])
        return ("loop", net), inverted

    # The clock port of a flop, through buffers and clock gates, marked when inverted.
    def clock(self, instance):
        net = self.instances[instance][1].get(self.cell(instance)["clock"])
        inverted = False
        while True:
            driver, flip = self.driver(net)
            inverted ^= flip
            if driver is None:
                return "undriven"
            if driver[0] == "port":
                return ("~" if inverted else "") + driver[1]
            if driver[0] != "pin":
                return driver[0]
            cell = self.cell(driver[1])
            if cell["kind"] != "clock_gate":
                return self.instances[driver[1]][0]
            net = self.instances[driver[1]][1].get(cell["clock"])

    # The flops from scan_in[index] to scan_out[index], or the reason why the chain is broken.
    def chain(self, index):
        flops = []
        visited = set()
        inverted = False
        net = f"scan_out[{index}]"
        while True:
            driver, flip = self.driver(net)
            inverted ^= flip
            if driver is None:
                return None, f"net {plain(net)} has no driver"
            if driver[0] == "loop":
                return None, f"net {plain(driver[1])} is in a loop of buffers"
            if driver[0] == "multiple":
                return None, f"net {plain(driver[1])} has several drivers"
            if driver[0] == "port":
                if driver[1] != f"scan_in[{index}]":
                    return None, f"starts at port {driver[1]}"
                if not flops:
                    return None, "has no flops"
                return (list(reversed(flops)), inverted), None
            instance, pin = driver[1], driver[2]
            cell = self.cell(instance)
            function = cell["functions"].get(pin)
            if cell["kind"] != "ff" or function not in ("IQ", "IQN"):
                return None, f"reaches pin {pin} of {plain(instance)} ({self.instances[instance][0]})"
            if SCAN_DATA_PIN not in cell["pins"]:
                return None, f"reaches {plain(instance)}, a flop without scan input"
            if instance in visited:
                return None, f"loops at {plain(instance)}"
            visited.add(instance)
            flops.append(instance)
            inverted ^= function == "IQN"
            net = self.instances[instance][1].get(SCAN_DATA_PIN)
            if net is None:
                return None, f"{SCAN_DATA_PIN} of {plain(instance)} is unconnected"


# TRACE
def trace(netlist, cells, output):
    for port, direction in (("scan_in", "inputs"), ("scan_out", "outputs")):
        if len(netlist[direction].get(port, [])) != CHAINS:
            fail(f"the netlist has no {CHAINS}-bit port {port}")
            return {}
    masters = {cell for cell, _ in netlist["instances"].values()}
    unknown = sorted(cell for cell in masters if cell not in cells and not cell.startswith("RM_IHPSG13_"))
    if unknown:
        fail("cells without a Liberty view: " + " ".join(unknown))

    # An instance that shares its name with a net is illegal Verilog, and the simulator rejects the netlist.
    nets = netlist["wires"] | set(netlist["inputs"]) | set(netlist["outputs"])
    clashes = sorted(plain(name) for name in netlist["instances"] if name.lstrip("\\") in nets)
    if clashes:
        fail(f"{len(clashes)} instances share their name with a net: {' '.join(clashes[:10])}")

    tracer = Tracer(netlist, cells)
    chains = {}
    chained = {}
    listing = open(os.path.join(output, "chains.txt"), "w")
    for index in range(CHAINS):
        result, problem = tracer.chain(index)
        if problem:
            fail(f"chain {index} is broken: {problem}")
            continue
        flops, inverted = result
        clocks = {flop: tracer.clock(flop) for flop in flops}
        counts = {}
        for flop in flops:
            counts[clocks[flop]] = counts.get(clocks[flop], 0) + 1
            if flop in chained:
                fail(f"{plain(flop)} is on chains {chained[flop]} and {index}")
            chained[flop] = index
            print(f"{index} {clocks[flop]} {plain(flop)}", file=listing)

        # A chain that mixes clocks is still shifted on the clock of most of its flops, and shows mismatches.
        clock = max(counts, key=counts.get)
        expected = "pclk" if index in REGISTER_CHAINS else "clk"
        if len(counts) > 1:
            fail(f"chain {index} mixes clocks: " + ", ".join(f"{name} {count}" for name, count in sorted(counts.items())))
        elif clock != expected:
            fail(f"chain {index} is clocked by {clock}, planned {expected}")
        if clock in ("clk", "pclk"):
            chains[index] = {"flops": flops, "inverted": inverted, "clock": clock}
    listing.close()

    # COVERAGE
    # Every flop and latch of the design must be on a chain, spares included.
    storage = [name for name, (cell, _) in netlist["instances"].items()
               if cells.get(cell, {}).get("kind") in ("ff", "latch")]
    unchained = sorted(plain(name) for name in storage if name not in chained)
    with open(os.path.join(output, "unchained.txt"), "w") as listing:
        listing.writelines(name + "\n" for name in unchained)
    for name in unchained[:50]:
        print(f"not on a complete chain: {name}")
    if unchained:
        fail(f"{len(unchained)} of {len(storage)} flops and latches are on no complete chain, see {output}/unchained.txt")
    spares = [name for name in storage if plain(name).startswith("g_spare")]
    spares_chained = sum(name in chained for name in spares)
    print(f"flops on chains: {len(chained)} of {len(storage)}, spare flops {spares_chained} of {len(spares)}")
    return chains


# REPORT
# An ECO that renames flops lists each as "Renamed: OLD -> NEW" among its other edits.
def read_renames(path):
    renames = {}
    if not os.path.isfile(path):
        fail(f"no ECO report {path}")
        return renames
    for line in open(path):
        if not line.startswith("Renamed:"):
            continue
        match = re.match(r"^Renamed: (\S+) -> (\S+)$", line.strip())
        if match is None:
            fail(f"unparsed rename in {path}: {line.strip()}")
            continue
        renames[match.group(1)] = match.group(2)
    return renames


# The stitching report of the same chains must agree with the trace, under the names that an ECO gave its flops.
def compare_report(path, chains, renames):
    if not os.path.isfile(path):
        fail(f"no report {path}")
        return
    rows = {}
    for line in open(path).readlines()[1:]:
        fields = line.split()
        if len(fields) != 5 or not fields[0].isdigit():
            fail(f"unparsed report line: {line.strip()}")
            continue
        last = plain(fields[4])
        rows[int(fields[0])] = (fields[1], int(fields[2]), renames.get(last, last))
    if sorted(rows) != list(range(CHAINS)):
        fail(f"the report lists chains {sorted(rows)}")
    for index, chain in chains.items():
        if index not in rows:
            continue
        traced = (chain["clock"], len(chain["flops"]), plain(chain["flops"][-1]) if chain["flops"] else "-")
        if traced != rows[index]:
            fail(f"chain {index}: report gives {' '.join(map(str, rows[index]))}, netlist {' '.join(map(str, traced))}")


# PATTERNS
# Each chain shifts a random run, then all 0, all 1, alternating and random runs again, each run longer than the
# longest chain on its clock.
def patterns(chains):
    streams = {}
    cycles = {}
    for clock in ("clk", "pclk"):
        indexes = [index for index in range(CHAINS) if chains.get(index, {}).get("clock", "clk") == clock]
        run = max([len(chains[index]["flops"]) for index in indexes if index in chains], default=0) + MARGIN
        cycles[clock] = 5 * run
        for index in indexes:
            generator = random.Random(index)
            randoms = [generator.randint(0, 1) for _ in range(2 * run)]
            streams[index] = randoms[:run] + [0] * run + [1] * run + [cycle % 2 for cycle in range(run)] + randoms[run:]
    return streams, cycles


def write_inputs(output, netlist, chains, streams, cycles):
    register_mask = "".join("1" if chains.get(index, {}).get("clock") == "pclk" else "0"
                            for index in reversed(range(CHAINS)))
    with open(os.path.join(output, "scan_shift_setup.svh"), "w") as setup:
        setup.write(f"localparam int CLK_CYCLES = {cycles['clk']};\n")
        setup.write(f"localparam int PCLK_CYCLES = {cycles['pclk']};\n")
        setup.write(f"localparam logic [{CHAINS - 1}:0] PCLK_CHAINS = {CHAINS}'b{register_mask};\n")
    with open(os.path.join(output, "scan_shift_ties.svh"), "w") as ties:
        for port in sorted(set(netlist["inputs"]) - TEST_PORTS):
            ties.write(f"    .{port}('0),\n")
    for clock in ("clk", "pclk"):
        with open(os.path.join(output, f"{clock}_pattern.mem"), "w") as memory:
            for cycle in range(cycles[clock]):
                bits = [str(streams[index][cycle]) if chains.get(index, {}).get("clock", "clk") == clock else "0"
                        for index in reversed(range(CHAINS))]
                memory.write("".join(bits) + "\n")


# SIMULATION
# Verilator has two states, so the design runs twice from different random initial values, undriven nets
# included. A bit that differs between the runs depends on an unknown value.
SEEDS = (1, 2)


def simulate(netlist_path, output):
    # Each flop model keeps one register for Q and Q_N.
    models = os.path.join(output, "cells.v")
    script = f"read_liberty -ignore_miss_func {LIBERTY}; opt_clean; opt_merge; opt_clean; write_verilog -noattr {models}"
    result = subprocess.run(["yosys", "-q", "-p", script], capture_output=True, text=True, timeout=300)
    if result.returncode != 0:
        fail(f"yosys could not model the cells: {result.stderr.strip()[-200:]}")
        return False
    build = os.path.join(output, "obj")
    command = ["verilator", "--binary", "--timing", "-j", "4", "-Wno-fatal", "-Wno-lint", "-Wno-style", "-DFUNCTIONAL",
               "--x-assign", "unique", "--x-initial", "unique", "-Mdir", build, "--top-module", "scan_shift_tb",
               "-I" + output, models, CLOCK_GATE_MODEL, *SRAM_MODELS, netlist_path, TESTBENCH]
    log_path = os.path.join(output, "build.log")
    with open(log_path, "w") as log:
        result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, timeout=900)
    if result.returncode != 0:
        errors = [line.strip() for line in open(log_path) if line.startswith("%Error")]
        fail(f"the netlist did not build, see {log_path}: {errors[0] if errors else ''}")
        return False
    for seed in SEEDS:
        log_path = os.path.join(output, f"run_{seed}.log")
        with open(log_path, "w") as log:
            result = subprocess.run([os.path.abspath(os.path.join(build, "Vscan_shift_tb")), "+verilator+rand+reset+2",
                                     f"+verilator+seed+{seed}", f"+run=seed_{seed}"], cwd=output, stdout=log,
                                    stderr=subprocess.STDOUT, timeout=600)
        if result.returncode != 0 or "SCAN SHIFT DONE" not in open(log_path).read():
            fail(f"the simulation did not finish, see {log_path}")
            return False
    return True


# COMPARISON
# scan_out[i] is sampled before each shift edge of its clock, so it must show the bit that entered scan_in[i]
# exactly as many edges earlier as the chain has flops.
def compare(output, chains, streams, cycles):
    samples = {}
    for seed in SEEDS:
        for clock in ("clk", "pclk"):
            path = os.path.join(output, f"seed_{seed}_{clock}_samples.txt")
            lines = open(path).read().split()
            if len(lines) != cycles[clock] or any(len(line) != CHAINS for line in lines):
                fail(f"{path} holds {len(lines)} samples, expected {cycles[clock]}")
                return
            samples[seed, clock] = lines
    print(f"{'chain':>5} {'clock':5} {'length':>6} {'compared':>8} {'mismatches':>10} {'unknown':>7}")
    for index in range(CHAINS):
        if index not in chains:
            print(f"{index:5} {'-':5} {'-':>6} {'-':>8} {'-':>10} {'-':>7}")
            continue
        chain = chains[index]
        length = len(chain["flops"])
        seen = [[line[CHAINS - 1 - index] for line in samples[seed, chain["clock"]]] for seed in SEEDS]
        mismatches = 0
        unknown = 0
        first = None
        for cycle in range(length, cycles[chain["clock"]]):
            expected = str(streams[index][cycle - length] ^ chain["inverted"])
            values = {run[cycle] for run in seen}
            if len(values) > 1:
                unknown += 1
            if values != {expected}:
                mismatches += 1
                first = first or (cycle, expected, "/".join(run[cycle] for run in seen))
        print(f"{index:5} {chain['clock']:5} {length:6} {cycles[chain['clock']] - length:8} {mismatches:10} {unknown:7}")
        if mismatches:
            fail(f"chain {index}: first mismatch at shift {first[0]}, expected {first[1]}, seen {first[2]}")


def main():
    parser = argparse.ArgumentParser(description="Scan shift simulation of every chain of a mbr netlist")
    parser.add_argument("netlist")
    parser.add_argument("--report", help="scan_chains.txt of the same run, compared with the trace")
    parser.add_argument("--renamed", help="ECO report that renames flops of the stitching report")
    parser.add_argument("--out", default="build/scan_sim")
    arguments = parser.parse_args()
    start = time.time()
    os.makedirs(arguments.out, exist_ok=True)
    if not os.path.isfile(arguments.netlist):
        fail(f"no netlist {arguments.netlist}")
    else:
        cells = read_liberty(LIBERTY)
        netlist = read_netlist(arguments.netlist)
        chains = trace(netlist, cells, arguments.out)
        if arguments.report:
            renames = read_renames(arguments.renamed) if arguments.renamed else {}
            compare_report(arguments.report, chains, renames)
        if chains:
            streams, cycles = patterns(chains)
            write_inputs(arguments.out, netlist, chains, streams, cycles)
            if simulate(arguments.netlist, arguments.out):
                compare(arguments.out, chains, streams, cycles)
    print(f"scan shift: {'FAIL' if failures else 'PASS'} ({time.time() - start:.0f} s)")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
