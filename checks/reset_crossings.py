import argparse
import collections
import json
import re
import subprocess
import sys
import tempfile
import tomllib
import traceback
from pathlib import Path

TOP = "mbr"
RESULT = "RESET CROSSINGS"


class CheckError(Exception):
    pass


# LIBERTY
# Kind of each cell, its clock pins and the function of each output
def read_liberty(path, cells):
    text = re.sub(r"/\*.*?\*/", "", Path(path).read_text(), flags=re.S)
    pattern = r'(\w+)\s*\(([^)]*)\)\s*\{|\}|\b(clock|function|clock_gating_integrated_cell)\s*:\s*"?([^";]*)'
    stack = []
    cell = None
    for match in re.finditer(pattern, text):
        group, name, attribute, value = match.groups()
        if group:
            name = name.strip().strip('"')
            stack.append((group, name))
            if group == "cell":
                cell = cells[name] = {"features": set(), "clocks": set(), "functions": {}}
            elif group in ("ff", "latch", "statetable", "memory") and cell is not None:
                cell["features"].add(group)
        elif attribute:
            if cell is None:
                continue
            pin = next((name for group, name in reversed(stack) if group in ("pin", "bus")), None)
            if attribute == "clock_gating_integrated_cell":
                cell["features"].add("clock gate")
            elif attribute == "clock" and value.strip() == "true":
                cell["clocks"].add(pin)
            elif attribute == "function":
                cell["functions"][pin] = value.strip()
        else:
            if not stack:
                raise CheckError("unbalanced braces in " + path)
            if stack.pop()[0] == "cell":
                cell = None


def kind_of(cell):
    features = cell["features"]
    for kind in ("clock gate", "memory", "ff", "latch", "statetable"):
        if kind in features:
            return {"ff": "flop"}.get(kind, kind)
    return "logic"


# NETLIST
def read_netlist(netlist, libraries):
    with tempfile.TemporaryDirectory() as folder:
        json_path = Path(folder) / "netlist.json"
        commands = ["read_liberty -lib " + library for library in libraries]
        commands += ["read_verilog " + netlist, "hierarchy -check -top " + TOP, "write_json " + str(json_path)]
        run = subprocess.run(["yosys", "-q", "-p", "; ".join(commands)], capture_output=True, text=True, timeout=900)
        if run.returncode != 0:
            print((run.stderr or run.stdout)[-2000:].rstrip())
            raise CheckError("yosys could not read " + netlist)
        return json.loads(json_path.read_text())["modules"][TOP]


def bit_name(name):
    return re.sub(r"\$.*$", "", name)


def register_group(name):
    name = re.sub(r"(\[\d+\])+$", "", bit_name(name))
    return re.sub(r"\[\d+\]", "[*]", name)


def matches(pattern, name):
    return re.fullmatch(".*".join(re.escape(part) for part in pattern.split("*")), name) is not None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("reasons")
    parser.add_argument("liberty", nargs="+")
    parser.add_argument("--paths", help="file that lists every path, one a line")
    parser.add_argument("--more", action="append", default=[], help="crossings of a later stepping, with reasons")
    arguments = parser.parse_args()
    with open(arguments.reasons, "rb") as handle:
        reasons = tomllib.load(handle)
    for path in arguments.more:
        with open(path, "rb") as handle:
            reasons.setdefault("crossing", []).extend(tomllib.load(handle).get("crossing", []))

    cells = {}
    for library in arguments.liberty:
        read_liberty(library, cells)
    module = read_netlist(arguments.netlist, arguments.liberty)

    # CONNECTIVITY
    instances = module["cells"]
    drivers = {}
    loads = collections.defaultdict(list)
    outputs = collections.defaultdict(list)
    for name, port in module["ports"].items():
        for bit in port["bits"]:
            if port["direction"] == "input":
                drivers[bit] = (None, name)
            else:
                loads[bit].append((None, name))
    for name, instance in instances.items():
        if instance["type"] not in cells:
            raise CheckError("cell %s has type %s, which no Liberty file defines" % (name, instance["type"]))
        kind = kind_of(cells[instance["type"]])
        if kind not in ("logic", "flop", "clock gate", "memory"):
            raise CheckError("cell %s is a %s (%s), which this check does not trace" % (name, kind, instance["type"]))
        instance["kind"] = kind
        for pin, bits in instance["connections"].items():
            for bit in bits:
                if isinstance(bit, str):
                    continue
                if instance["port_directions"][pin] == "output":
                    if bit in drivers:
                        raise CheckError("net bit %d has two drivers" % bit)
                    drivers[bit] = (name, pin)
                    outputs[name].append(bit)
                else:
                    loads[bit].append((name, pin))

    def pin_bit(name, pin):
        bits = instances[name]["connections"].get(pin)
        if not bits or len(bits) != 1:
            raise CheckError("cell %s has no single bit on pin %s" % (name, pin))
        return bits[0]

    # A buffer or inverter gives its input and whether it inverts, a tie cell its value.
    def stage_of(name):
        instance = instances[name]
        if instance["kind"] != "logic":
            return None
        inputs = [pin for pin, direction in instance["port_directions"].items() if direction == "input"]
        output = [pin for pin, direction in instance["port_directions"].items() if direction == "output"]
        if len(output) != 1 or len(inputs) > 1:
            return None
        function = re.sub(r"[()\s]", "", cells[instance["type"]]["functions"].get(output[0], ""))
        if not inputs and function in ("0", "1"):
            return "constant", function
        if inputs and function in (inputs[0], "!" + inputs[0]):
            return inputs[0], function.startswith("!")
        return None

    # Back through buffers and inverters, clock gates for a clock, and the reset synchronizers' bypass muxes with
    # test_mode at 0 for a reset. Gives the root and whether it is inverted.
    bypass = reasons["bypass"]

    def trace(bit, signal, passed):
        inverted = False
        while True:
            if isinstance(bit, str):
                if bit not in ("0", "1"):
                    raise CheckError("a %s is undriven (%s)" % (signal, bit))
                return ("constant", str(int(bit) ^ inverted)), False
            if bit not in drivers:
                raise CheckError("a %s net bit %d has no driver" % (signal, bit))
            name, pin = drivers[bit]
            if name is None:
                return ("port", pin), inverted
            stage = stage_of(name)
            if stage and stage[0] == "constant":
                return ("constant", str(int(stage[1]) ^ inverted)), False
            if stage:
                bit = pin_bit(name, stage[0])
                inverted ^= stage[1]
            elif signal == "clock" and instances[name]["kind"] == "clock gate":
                passed.append(name)
                bit = pin_bit(name, "CLK")
            elif signal == "reset" and matches(bypass["cells"], name):
                bit = pin_bit(name, bypass["input"])
            else:
                return ("cell", name), inverted ^ (pin == "Q_N")

    # CLOCKS
    registers = {}
    gated = collections.defaultdict(list)
    for name, instance in instances.items():
        if instance["kind"] == "flop":
            pins = set(instance["connections"])
            if not {"CLK", "D", "RESET_B"} <= pins <= {"CLK", "D", "RESET_B", "Q", "Q_N"}:
                raise CheckError("flop %s (%s) has pins this check does not know" % (name, instance["type"]))
            clock_pins = ["CLK"]
        elif instance["kind"] == "memory":
            clock_pins = sorted(cells[instance["type"]]["clocks"])
        else:
            continue
        clocks = set()
        for pin in clock_pins:
            passed = []
            (root, port), inverted = trace(pin_bit(name, pin), "clock", passed)
            if root == "constant" and instance["kind"] == "memory":
                continue
            if root != "port" or inverted:
                raise CheckError("the clock of %s does not trace to a port (%s %s)" % (name, root, port))
            clocks.add(port)
            for gate in passed:
                gated[gate].append(name)
        if len(clocks) != 1:
            raise CheckError("%s has %d clocks" % (name, len(clocks)))
        registers[name] = {"clock": clocks.pop(), "reset": None}

    # RESETS
    # A reset is asynchronous when a port's fall clears the register at once, directly or through a synchronizer
    # whose flops the port clears. A reset from a flop that no port clears asserts just after an edge of its clock.
    resolved = {}

    def reset_of(name):
        if name in resolved:
            return resolved[name]
        (root, value), inverted = trace(pin_bit(name, "RESET_B"), "reset", [])
        if inverted:
            raise CheckError("the reset of %s is inverted on its way from %s" % (name, value))
        if root == "constant":
            if value != "1":
                raise CheckError("%s is held in reset" % name)
            reset = None
        elif root == "port":
            reset = (value, True)
        elif instances[value]["kind"] == "flop":
            upstream = reset_of(value)
            if upstream and upstream[1]:
                reset = upstream
            else:
                reset = ("%s (%s)" % (register_group(value), registers[value]["clock"]), False)
        else:
            raise CheckError("the reset of %s comes from %s (%s)" % (name, value, instances[value]["type"]))
        resolved[name] = reset
        return reset

    for name, register in registers.items():
        if instances[name]["kind"] == "flop":
            register["reset"] = reset_of(name)

    summary = collections.Counter()
    for register in registers.values():
        reset = register["reset"]
        if reset is None:
            label = "no reset"
        elif reset[1]:
            label = "%s, asynchronous" % reset[0]
        else:
            label = "%s, synchronous" % reset[0]
        summary[(label, register["clock"])] += 1
    print("Registers by reset and clock")
    for (label, clock), count in sorted(summary.items()):
        print("  %-48s %-5s %6d" % (label, clock, count))
    print()

    # SOURCES
    # Registers that each asynchronous reset clears, the reset port itself, and the inputs that change with it
    inputs = reasons.get("inputs", {})
    asynchronous = sorted({register["reset"][0] for register in registers.values()
                           if register["reset"] and register["reset"][1]})
    for reset, ports in inputs.items():
        if reset not in asynchronous:
            raise CheckError("inputs are listed for %s, which clears no register asynchronously" % reset)
        for port in ports:
            if module["ports"].get(port, {}).get("direction") != "input":
                raise CheckError("%s is not an input port" % port)

    def destinations(name, pin):
        instance = instances[name]
        if instance["kind"] == "flop":
            return [name] if pin == "D" else []
        if instance["kind"] == "clock gate":
            return gated[name] if pin != "CLK" else []
        if instance["kind"] == "memory":
            return [name] if pin not in cells[instance["type"]]["clocks"] else []
        raise CheckError("no destination at %s" % name)

    # PATHS
    # Forward through logic from each source bit to the registers that the same reset does not clear
    sys.setrecursionlimit(20000)

    def reach(bit, reached, cleared):
        if bit in reached:
            if reached[bit] is None:
                raise CheckError("combinational loop through net bit %d" % bit)
            return reached[bit]
        reached[bit] = None
        found = set()
        for name, pin in loads[bit]:
            if name is None:
                continue
            if instances[name]["kind"] == "logic":
                for output in outputs[name]:
                    found |= reach(output, reached, cleared)
            else:
                found.update(register for register in destinations(name, pin) if register not in cleared)
        reached[bit] = frozenset(found)
        return reached[bit]

    crossings = collections.defaultdict(set)
    for reset in asynchronous:
        cleared = {name for name, register in registers.items() if register["reset"] == (reset, True)}
        sources = [(name, bit, bit_name(name)) for name in sorted(cleared) for bit in outputs[name]]
        for port in [reset] + inputs.get(reset, []):
            bits = module["ports"][port]["bits"]
            for index, bit in enumerate(bits):
                sources.append((port, bit, port if len(bits) == 1 else "%s[%d]" % (port, index)))
        reached = {}
        for source, bit, name in sources:
            for destination in reach(bit, reached, cleared):
                key = (reset, register_group(source), register_group(destination))
                crossings[key].add((name, bit_name(destination)))

    # REASONS
    # Each crossing takes the first entry whose reset, source and destination match it. The table has one row for
    # each entry, and one for each crossing without a reason.
    entries = reasons.get("crossing", [])
    for entry in entries:
        if sorted(entry) != ["from", "reason", "reset", "to"]:
            raise CheckError("a reason entry needs exactly reset, from, to and reason: %s" % entry)
        for field in ("from", "to"):
            if isinstance(entry[field], str):
                entry[field] = [entry[field]]
    used = [False] * len(entries)
    rows = collections.defaultdict(lambda: (set(), set(), set()))
    for (reset, source, destination), paths in sorted(crossings.items()):
        found = None
        for index, entry in enumerate(entries):
            if (entry["reset"] == reset and any(matches(pattern, source) for pattern in entry["from"])
                    and any(matches(pattern, destination) for pattern in entry["to"])):
                used[index] = True
                found = index if found is None else found
        key = (found, "", "", "") if found is not None else (len(entries), reset, source, destination)
        rows[key][0].add(source)
        rows[key][1].add(destination)
        rows[key][2].update(paths)

    def names(groups):
        groups = sorted(groups)
        return groups[0] if len(groups) == 1 else "%s and %d more" % (groups[0], len(groups) - 1)

    table = []
    for key, (sources, targets, paths) in sorted(rows.items()):
        if key[0] < len(entries):
            entry = entries[key[0]]
            table.append((entry["reset"], names(sources), names(targets), str(len(paths)), entry["reason"]))
        else:
            table.append((key[1], key[2], key[3], str(len(paths)), "NO REASON"))
    widths = [max([len(row[column]) for row in table] + [5]) for column in range(4)]
    print("  ".join(title.ljust(width) for title, width in zip(("Reset", "From", "To", "Paths"), widths)))
    for row in table:
        print("  ".join(text.ljust(width) for text, width in zip(row[:4], widths)).rstrip())
        print("    " + row[4])
    stale = [entry for entry, hit in zip(entries, used) if not hit]
    for entry in stale:
        print("No crossing matches the reason for %s, %s to %s" % (entry["reset"], ", ".join(entry["from"]),
                                                                    ", ".join(entry["to"])))
    print()

    if arguments.paths:
        with open(arguments.paths, "w") as listing:
            for (reset, _, _), paths in sorted(crossings.items()):
                for source, destination in sorted(paths):
                    listing.write("%s %s %s\n" % (reset, source, destination))

    unexplained = sum(1 for key in rows if key[0] == len(entries))
    if unexplained or stale:
        print("%s FAIL: %d of %d crossings without a reason, %d reasons that match no crossing"
              % (RESULT, unexplained, len(crossings), len(stale)))
        return 1
    print("%s PASS: %d crossings, each with a reason" % (RESULT, len(crossings)))
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (CheckError, OSError, subprocess.TimeoutExpired, tomllib.TOMLDecodeError) as error:
        print("%s FAIL: %s" % (RESULT, error))
    except Exception as error:
        traceback.print_exc()
        print("%s FAIL: %s: %s" % (RESULT, type(error).__name__, error))
    sys.exit(1)
