import argparse
import collections
import json
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import netlist  # noqa: E402

# PATCH POINTS
# Each A1 change re-drives these A0 nets or pins. Everything else in the A1 cones must come from A0 nets
# whose function the patch leaves alone, or from the new flops.
PATCH_NETS = {
    "grant": ["u_xbar.granted[0]", "u_xbar.granted[1]", "u_xbar.granted[2]", "u_xbar.granted[3]"],
}
PATCH_PINS = {
    "status": ["apb_prdata[3]$_DFFE_PN0P_/D[0]"],
}

# LOCATIONS
# A new flop belongs to the first pattern that its name matches, and so does the logic of its D input.
LOCATIONS = [
    ("grant", "arbiter", r"^u_xbar\."),
    ("status", "axi", r"^axi_error\$"),
    ("status", "regs_clk", r"^u_regs\.axi_error_core\$"),
    ("status", "regs_pclk", r"^(u_regs\.u_axi_error_sync|u_regs\.axi_error_seen)"),
]
PIN_LOCATIONS = {"apb_prdata[3]$_DFFE_PN0P_/D[0]": ("status", "regs_pclk")}
NET_LOCATIONS = {net: ("grant", "arbiter") for net in PATCH_NETS["grant"]}

LOCATION_TITLES = {
    "arbiter": "beside the arbiter",
    "axi": "beside the AXI R port",
    "regs_clk": "in the register block, clk",
    "regs_pclk": "in the register block, pclk",
}


def cell_function(cell_type):
    match = re.fullmatch(r"sg13g2_(.+?)_(\d+)", cell_type)
    return (match.group(1), int(match.group(2))) if match else (cell_type, 0)


# SPARE GROUPS
# One of each gate and two flops a group. A gate may also take the slot of another type with inputs tied,
# as listed (a NAND2 in an AOI21 with B1 low, an inverter in any inverting gate).
GROUP_GATES = ["nand2", "nor2", "a21oi", "o21ai", "mux2", "xor2", "inv", "buf"]
SUBSTITUTES = {
    "nand2": ["nand2", "a21oi", "o21ai"],
    "nor2": ["nor2", "a21oi", "o21ai"],
    "inv": ["inv", "nand2", "nor2", "a21oi", "o21ai", "xor2"],
    "buf": ["buf", "mux2", "xor2"],
    "a21oi": ["a21oi"],
    "o21ai": ["o21ai"],
    "mux2": ["mux2"],
    "xor2": ["xor2"],
}
SPARE_MODULES = [("eco_grant", "arbiter"), ("eco_axi_error", "axi"), ("eco_error_core", "regs_clk"),
                 ("eco_status_read", "regs_pclk")]
LOCAL_GROUPS = {"arbiter": 3, "axi": 2, "regs_clk": 2, "regs_pclk": 2}


def fits(demand, groups, substitutes):
    """Whether the gates fit the slots of the given number of groups, by augmenting paths."""
    slots = [kind for kind in GROUP_GATES for _ in range(groups)]
    owner = [None] * len(slots)
    gates = [kind for kind, count in demand.items() for _ in range(count)]

    def place(gate, seen):
        for index, slot in enumerate(slots):
            if slot in substitutes[gates[gate]] and index not in seen:
                seen.add(index)
                if owner[index] is None or place(owner[index], seen):
                    owner[index] = gate
                    return True
        return False

    return all(place(gate, set()) for gate in range(len(gates)))


def groups_needed(demand, flops, substitutes):
    groups = max(1, (flops + 1) // 2)
    while not fits(demand, groups, substitutes):
        groups += 1
    return groups


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--a0", required=True)
    parser.add_argument("--a1", required=True)
    parser.add_argument("--spare", help="folder of the spare-mapped patch modules, one NAME.v each")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)

    library = netlist.read_liberty(args.liberty)
    a0 = netlist.Netlist(args.a0, library)
    a1 = netlist.Netlist(args.a1, library)

    # SIMULATION
    leaves = {}
    values0 = a0.simulate(leaves, seed=1)
    values1 = a1.simulate(leaves, seed=2)

    # A0 nets that keep their function after the patch. The patch drives each A0 net that carries a grant, in
    # either polarity, so the grant may reach a load without passing the named net.
    carried = {}
    for net in PATCH_NETS["grant"]:
        same, inverted = a0.carriers(values0, net)
        carried.update({carrier: (net, False) for carrier in same})
        carried.update({carrier: (net, True) for carrier in inverted})
    changing = a0.fanout_nets(carried)
    available = {}
    for net, value in values0.items():
        if net in changing or net.startswith("1'b"):
            continue
        if net not in a0.driver and net not in a0.ports:
            continue
        best = available.get(value)
        if best is None or (best.startswith("_") and not net.startswith("_")):
            available[value] = net

    # ENDPOINTS
    points0 = a0.endpoints()
    points1 = a1.endpoints()
    changed = sorted(name for name in points1 if name in points0 and values1[points1[name]] != values0[points0[name]])
    new_flops = sorted({name.split("/")[0] for name in points1 if name not in points0})

    def location_of_flop(name):
        for change, location, pattern in LOCATIONS:
            if re.search(pattern, name):
                return change, location
        raise SystemExit("no location for new flop " + name)

    # PATCH CONES
    # Walk back from each target through A1 cells until a net that A0 already has, with the same function.
    cells_of = collections.defaultdict(set)      # location -> A1 cells
    flops_of = collections.defaultdict(set)      # location -> new A1 flops
    inputs_of = collections.defaultdict(dict)    # location -> {A1 net: (A0 net, inverted)}
    outputs_of = collections.defaultdict(dict)   # location -> {A1 net: patch point}
    targets = []
    for change, nets in PATCH_NETS.items():
        for net in nets:
            targets.append((NET_LOCATIONS[net], net, "net " + net))
    for change, pins in PATCH_PINS.items():
        for pin in pins:
            targets.append((PIN_LOCATIONS[pin], points1[pin], "pin " + pin))
    for flop in new_flops:
        cell_type, pins = a1.cells[flop]
        targets.append((location_of_flop(flop), pins["D"][0], None))
        flops_of[location_of_flop(flop)].add(flop)

    new_flop_q = {a1.cells[flop][1]["Q"][0]: flop for flop in new_flops}
    owner = {}
    for (change, location), target, point in targets:
        key = (change, location)
        if point:
            outputs_of[key][target] = point
        stack = [(target, True)]
        while stack:
            net, is_target = stack.pop()
            if net.startswith("1'b"):
                continue
            if net in new_flop_q:
                source = location_of_flop(new_flop_q[net])
                if source != key:
                    inputs_of[key][net] = ("new flop " + new_flop_q[net], False)
                    outputs_of[source][net] = "new flop " + new_flop_q[net]
                continue
            value = values1[net]
            if a1.ports.get(net) == "input" and a0.ports.get(net) == "input":
                inputs_of[key][net] = (net, False)
                continue
            if not is_target:
                if value in available:
                    inputs_of[key][net] = (available[value], False)
                    continue
                if (~value & netlist.MASK) in available:
                    inputs_of[key][net] = (available[~value & netlist.MASK], True)
                    continue
            if not a1.is_comb_net(net):
                raise SystemExit("A1 net %s has no A0 counterpart and no driver in the patch" % net)
            name = a1.driver[net][0]
            if name in owner and owner[name] != key:
                sys.stderr.write("note: cell %s is shared by %s and %s\n" % (name, owner[name], key))
            owner.setdefault(name, key)
            if name in cells_of[key]:
                continue
            cells_of[key].add(name)
            cell_type, pins = a1.cells[name]
            for pin in library[cell_type]["inputs"]:
                stack.extend((input_net, False) for input_net in pins[pin])

    # new flop outputs used by the patch come from inside it
    report = {"changed_endpoints": changed, "new_flops": new_flops, "locations": {}}
    for key in sorted(set(cells_of) | set(flops_of)):
        change, location = key
        counts = collections.Counter()
        for name in cells_of[key]:
            counts[a1.cells[name][0]] += 1
        flop_clocks = collections.Counter()
        for flop in flops_of[key]:
            clock = a1.cells[flop][1]["CLK"][0]
            flop_clocks["%s on %s" % (a1.cells[flop][0], clock)] += 1
        report["locations"]["%s/%s" % key] = {
            "cells": dict(sorted(counts.items())),
            "flops": dict(flop_clocks),
            "flop_names": sorted(flops_of[key]),
            "inputs": {net: list(source) for net, source in sorted(inputs_of[key].items())},
            "outputs": outputs_of[key],
        }

    # VERIFICATION
    # A0 with every patch point taking its A1 value must match A1 at every endpoint that A0 has.
    overrides = {}
    for carrier, (net, inverted) in carried.items():
        overrides[carrier] = ~values1[net] & netlist.MASK if inverted else values1[net]
    patched_leaves = dict(leaves)
    check0 = a0.simulate(patched_leaves, seed=1, overrides=overrides)
    mismatches = []
    for name in points1:
        if name not in points0:
            continue
        expected = values1[points1[name]]
        if name in PATCH_PINS["status"]:
            continue
        if check0[points0[name]] != expected:
            mismatches.append(name)
    report["mismatches_after_patch"] = mismatches

    # A1 cells whose function A0 lacks, whatever cone they are in
    known = set(values0.values())
    known |= {~value & netlist.MASK for value in known}
    novel = [name for name, (cell_type, pins) in a1.cells.items() if a1.is_combinational(cell_type)
             and all(values1[net] not in known for pin, nets in pins.items()
                     if pin in library[cell_type]["outputs"] for net in nets)]
    report["a1_cells_new_function"] = len(novel)
    report["a1_cells"] = len(a1.cells)
    report["a0_cells"] = len(a0.cells)

    # SPARE-MAPPED MODULES
    spare_rows = []
    if args.spare:
        strict = {kind: [kind] for kind in GROUP_GATES}
        for module, location in SPARE_MODULES:
            mapped = netlist.Netlist(os.path.join(args.spare, module + ".v"), library)
            demand = collections.Counter()
            flops = collections.Counter()
            for name, (cell_type, pins) in mapped.cells.items():
                function, drive = cell_function(cell_type)
                if cell_type == "sg13g2_dfrbpq_1":
                    flops[pins["CLK"][0]] += 1
                else:
                    demand[function] += 1
            flop_count = sum(flops.values())
            spare_rows.append({
                "module": module, "location": location, "gates": dict(demand), "flops": dict(flops),
                "groups_same_type": groups_needed(demand, flop_count, strict),
                "groups_tied": groups_needed(demand, flop_count, SUBSTITUTES),
                "local_groups": LOCAL_GROUPS[location],
            })
        report["spare"] = spare_rows

    with open(os.path.join(args.out, "cones.json"), "w") as handle:
        json.dump(report, handle, indent=1)
    write_tables(report, os.path.join(args.out, "count_tables.md"))

    print("changed endpoints: %d, new flops: %d, mismatches after patch: %d" % (
        len(changed), len(new_flops), len(mismatches)))
    for key, entry in report["locations"].items():
        print(key, sum(entry["cells"].values()), "cells", entry["flops"])


def write_tables(report, path):
    lines = []
    locations = report["locations"]
    functions = sorted({cell for entry in locations.values() for cell in entry["cells"]})
    keys = list(locations)
    lines.append("Changed cones in the A1 netlist, by cell (function and drive)")
    lines.append("")
    lines.append("| Cell | " + " | ".join(LOCATION_TITLES[key.split("/")[1]] for key in keys) + " |")
    lines.append("|---|" + "---|" * len(keys))
    for function in functions:
        lines.append("| %s | " % function + " | ".join(str(locations[key]["cells"].get(function, 0)) for key in keys) + " |")
    lines.append("| gates | " + " | ".join(str(sum(locations[key]["cells"].values())) for key in keys) + " |")
    lines.append("| flops | " + " | ".join(", ".join("%d %s" % (count, flop) for flop, count in locations[key]["flops"].items())
                                           for key in keys) + " |")
    lines.append("")
    if "spare" in report:
        rows = report["spare"]
        lines.append("Spare-mapped patch modules")
        lines.append("")
        lines.append("| Gate | " + " | ".join("%s (%s)" % (row["module"], LOCATION_TITLES[row["location"]]) for row in rows) + " |")
        lines.append("|---|" + "---|" * len(rows))
        for kind in GROUP_GATES:
            lines.append("| %s | " % kind + " | ".join(str(row["gates"].get(kind, 0)) for row in rows) + " |")
        lines.append("| gates | " + " | ".join(str(sum(row["gates"].values())) for row in rows) + " |")
        lines.append("| flops | " + " | ".join(", ".join("%d on %s" % (count, clock) for clock, count in row["flops"].items())
                                               for row in rows) + " |")
        lines.append("| groups, same type only | " + " | ".join(str(row["groups_same_type"]) for row in rows) + " |")
        lines.append("| groups, gates on tied inputs | " + " | ".join(str(row["groups_tied"]) for row in rows) + " |")
        lines.append("| groups placed there in A0 | " + " | ".join(str(row["local_groups"]) for row in rows) + " |")
        lines.append("")
    with open(path, "w") as handle:
        handle.write("\n".join(lines))


if __name__ == "__main__":
    main()
