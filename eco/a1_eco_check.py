import argparse
import json
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import netlist  # noqa: E402

M = netlist.MASK


def request(q, engine):
    return q("filing_active") & ((q("g_queue[%d].u_queue.head_request_current" % engine) & ~q("sweeping"))
                                 | q("g_queue[%d].u_queue.head_request_next" % engine))


def respond_read(q):
    return q("apb_psel") & ~(q("apb_penable") & q("apb_pready")) & ~q("apb_pwrite")


def status_selected(q):
    selected = M
    for bit in range(8):
        selected &= q("apb_paddr[%d]" % bit) if (0x14 >> bit) & 1 else ~q("apb_paddr[%d]" % bit)
    return selected


# BINDINGS
# Each port names an A0 net, an A0 function to find, or another patch module's output. An output takes over
# an A0 net from its driver, or moves an A0 input pin onto itself. A carrier output takes over the A0 net that
# carries the named net's function in its own polarity, wherever synthesis put it, and stays open if none does.
MODULES = {
    "eco_grant": {
        "location": "arbiter",
        "inputs": {
            "clk": ("net", "clk"),
            "core_rst_n": ("net", "core_rst_n"),
            "request_low[0]": ("function", lambda q: request(q, 0)),
            "request_low[1]": ("function", lambda q: request(q, 1)),
            "request_low[2]": ("function", lambda q: request(q, 2)),
            "filing_active": ("net", "filing_active"),
            "sweeping": ("net", "sweeping"),
            "head_request_current_3": ("net", "g_queue[3].u_queue.head_request_current"),
            "head_request_next_3": ("net", "g_queue[3].u_queue.head_request_next"),
            **{"head_bank_number[%d]" % (3 * engine + bit):
               ("net", "g_queue[%d].u_queue.g_head_gate[0].bits[%d]" % (engine, bit))
               for engine in range(4) for bit in range(3)},
        },
        "outputs": {"granted[%d]" % engine: ("carrier", "u_xbar.granted[%d]" % engine) for engine in range(4)}
        | {"granted_n[%d]" % engine: ("inverted_carrier", "u_xbar.granted[%d]" % engine) for engine in range(4)},
        "flops": {"refused[%d]$_DFF_PN0_" % engine: "u_xbar.refused[%d]$_DFF_PN0_" % engine for engine in range(4)}
        | {"rotation[%d]$_DFF_PN0_" % bit: "u_xbar.rotation[%d]$_DFF_PN0_" % bit for bit in range(2)},
    },
    "eco_axi_error": {
        "location": "axi",
        "inputs": {
            "clk": ("net", "clk"),
            "core_rst_n": ("net", "core_rst_n"),
            "beat_taken_n": ("function", lambda q: ~(q("axi_rvalid") & q("axi_rready"))),
            "axi_rresp[0]": ("port", "axi_rresp[0]"),
            "axi_rresp[1]": ("port", "axi_rresp[1]"),
        },
        "outputs": {"axi_error": ("patch", None)},
        "flops": {"axi_error$_DFFE_PN0P_": "axi_error$_DFFE_PN0P_"},
    },
    "eco_error_core": {
        "location": "regs_clk",
        "inputs": {
            "clk": ("net", "clk"),
            "core_rst_n": ("net", "core_rst_n"),
            "axi_error": ("patch", "eco_axi_error.axi_error"),
        },
        "outputs": {"axi_error_core": ("patch", None)},
        "flops": {"axi_error_core$_DFF_PN0_": "u_regs.axi_error_core$_DFF_PN0_"},
    },
    "eco_status_read": {
        "location": "regs_pclk",
        "inputs": {
            "pclk": ("net", "pclk"),
            "core_reset_seen_n": ("net", "core_reset_seen_n"),
            "axi_error_core": ("patch", "eco_error_core.axi_error_core"),
            "read_respond_n": ("function", lambda q: ~respond_read(q)),
            "status_selected": ("function", status_selected),
            "prdata_3_next": ("pin_net", "apb_prdata[3]$_DFFE_PN0P_/D"),
        },
        "outputs": {"prdata_3_next_a1": ("drive_pin", "apb_prdata[3]$_DFFE_PN0P_/D")},
        "flops": {"stage1$_DFF_PN0_": "u_regs.u_axi_error_sync.stage1$_DFF_PN0_",
                  "axi_error_seen$_DFF_PN0_": "u_regs.axi_error_seen$_DFF_PN0_"},
    },
}


def resolve_carriers(design, values):
    """Carrier outputs as drive_net on the A0 net they take over, or as open."""
    for module_name, module in MODULES.items():
        for port, spec in module["outputs"].items():
            if spec[0] not in ("carrier", "inverted_carrier"):
                continue
            if spec[1] not in design.driver:
                raise SystemExit("%s.%s: no A0 net %s" % (module_name, port, spec[1]))
            same, inverted = design.carriers(values, spec[1])
            nets = same if spec[0] == "carrier" else inverted
            if len(nets) > 1:
                raise SystemExit("%s.%s: A0 nets %s each carry the function of %s, and a port takes over one"
                                 % (module_name, port, " ".join(nets), spec[1]))
            module["outputs"][port] = ("drive_net", nets[0]) if nets else ("open", spec[1])


def driver_text(design, net):
    if net in design.ports:
        return "port %s" % net
    name, pin, bit = design.driver[net]
    return "%s/%s (%s)" % (name, pin, design.cells[name][0])


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--a0", required=True)
    parser.add_argument("--a1")
    parser.add_argument("--patches", help="folder of the spare-mapped modules, one NAME.v each")
    parser.add_argument("--out")
    parser.add_argument("--swap", default=None, help="bind two ports the wrong way round, PORT,PORT, for a failing run")
    parser.add_argument("--inverted-grants", action="store_true",
                        help="print the INVERTED_GRANTS parameter of eco_grant for this A0 netlist and stop")
    args = parser.parse_args()

    library = netlist.read_liberty(args.liberty)
    a0 = netlist.Netlist(args.a0, library)
    leaves = {}
    values0 = a0.simulate(leaves, seed=1)
    resolve_carriers(a0, values0)
    if args.inverted_grants:
        outputs = MODULES["eco_grant"]["outputs"]
        print("4'b" + "".join("1" if outputs["granted_n[%d]" % engine][0] == "drive_net" else "0"
                              for engine in reversed(range(4))))
        return
    if not (args.a1 and args.patches and args.out):
        parser.error("--a1, --patches and --out are needed for the check")
    os.makedirs(args.out, exist_ok=True)
    a1 = netlist.Netlist(args.a1, library)
    values1 = a1.simulate(leaves, seed=2)

    def q(net):
        return values0[net] if net in values0 else leaves["port:" + net]

    # A0 nets that the patch leaves alone
    patch_nets = [spec[1] for module in MODULES.values() for spec in module["outputs"].values()
                  if spec[0] == "drive_net"]
    changing = a0.fanout_nets(patch_nets)
    by_value = {}
    for net in sorted(values0, key=lambda name: (name.startswith("_"), name)):
        if net in changing or net.startswith("1'b") or (net not in a0.driver and net not in a0.ports):
            continue
        by_value.setdefault(values0[net], net)

    # BINDING
    binding = {}
    for module_name, module in MODULES.items():
        for port, spec in module["inputs"].items():
            kind = spec[0]
            if kind in ("net", "port"):
                if spec[1] not in a0.driver and spec[1] not in a0.ports:
                    raise SystemExit("%s.%s: no A0 net %s" % (module_name, port, spec[1]))
                binding[(module_name, port)] = spec[1]
            elif kind == "function":
                value = spec[1](q) & M
                if value not in by_value:
                    raise SystemExit("%s.%s: no A0 net has this function" % (module_name, port))
                binding[(module_name, port)] = by_value[value]
            elif kind == "pin_net":
                instance, pin = spec[1].split("/")
                binding[(module_name, port)] = a0.cells[instance][1][pin][0]
            elif kind == "patch":
                binding[(module_name, port)] = "a1_patch." + spec[1].replace(".", "_")
    if args.swap:
        first, second = [tuple(item.split(".", 1)) for item in args.swap.split(",")]
        binding[first], binding[second] = binding[second], binding[first]

    # MERGE
    merged = netlist.Netlist(args.a0, library)
    port_table = []
    for module_name, module in MODULES.items():
        patch = netlist.Netlist(os.path.join(args.patches, module_name + ".v"), library)
        rename = {}
        for port, direction in patch.ports.items():
            if direction == "input":
                rename[port] = binding[(module_name, port)]
        for port, spec in module["outputs"].items():
            if spec[0] == "drive_net":
                target = spec[1]
                instance, pin, _ = merged.driver[target]
                merged.cells[instance][1][pin] = [target + "_a0"]
                rename[port] = target
            elif spec[0] == "drive_pin":
                instance, pin = spec[1].split("/")
                rename[port] = "a1_patch.%s_%s" % (module_name, port)
                merged.cells[instance][1][pin] = [rename[port]]
            else:
                rename[port] = "a1_patch.%s_%s" % (module_name, port)
        for name, (cell_type, pins) in patch.cells.items():
            new_pins = {pin: [rename.get(net, net if net.startswith("1'b") else "a1_patch.%s.%s" % (module_name, net))
                              for net in nets] for pin, nets in pins.items()}
            new_name = module["flops"].get(name, "a1_patch.%s.%s" % (module_name, name))
            merged.cells[new_name] = (cell_type, new_pins)
        for port, direction in sorted(patch.ports.items()):
            if direction == "input":
                net = rename[port]
                spec = module["inputs"].get(port, ("", ""))
                source = "patch " + spec[1] if spec[0] == "patch" else driver_text(a0, net)
                port_table.append({"module": module_name, "port": port, "direction": "input", "a0_net": net,
                                   "driven_by": source, "bound_by": spec[0]})
            else:
                spec = module["outputs"][port]
                if spec[0] == "drive_net":
                    instance, pin, _ = a0.driver[spec[1]]
                    text = "takes over net %s from %s/%s, whose output is left open" % (spec[1], instance, pin)
                    a0_net = spec[1]
                elif spec[0] == "drive_pin":
                    instance, pin = spec[1].split("/")
                    text = "%s/%s moves from net %s to this output" % (instance, pin, a0.cells[instance][1][pin][0])
                    a0_net = "-"
                elif spec[0] == "open":
                    text = "left open, since no A0 net carries the function of %s in this polarity" % spec[1]
                    a0_net = "-"
                else:
                    text = "to the next patch module"
                    a0_net = "-"
                port_table.append({"module": module_name, "port": port, "direction": "output", "a0_net": a0_net,
                                   "driven_by": text, "bound_by": spec[0]})
    merged.index()
    netlist.write_verilog(merged, os.path.join(args.out, "a0_patched.v"), "mbr")

    # COMPARISON
    check_leaves = dict(leaves)
    merged_values = merged.simulate(check_leaves, seed=3)
    points1 = a1.endpoints()
    points_merged = merged.endpoints()
    missing = sorted(name for name in points1 if name not in points_merged)
    differing = sorted(name for name in points1 if name in points_merged
                       and merged_values[points_merged[name]] != values1[points1[name]])
    fresh = sorted(leaf for leaf in merged.leaves if leaf not in leaves)

    # Endpoints whose cones the patch reaches, for the formal check
    reached = merged.fanout_nets([net for net in merged.driver if net.startswith("a1_patch.")]
                                 + [spec[1] for module in MODULES.values() for spec in module["outputs"].values()
                                    if spec[0] == "drive_net"])
    points0 = a0.endpoints()
    formal_points = sorted(name for name in points1 if name in points_merged
                           and (points_merged[name] in reached or name not in points0))
    gold = formal_model(a1, points1, formal_points)
    gate = formal_model(merged, points_merged, formal_points)
    inputs = gold[0] | gate[0]
    write_formal(gold, inputs, formal_points, os.path.join(args.out, "formal_a1.v"), "gold")
    write_formal(gate, inputs, formal_points, os.path.join(args.out, "formal_patched.v"), "gate")

    write_ports(port_table, os.path.join(args.out, "ports.md"))

    result = {"endpoints": len(points1), "missing": missing, "differing": differing, "fresh_leaves": fresh,
              "formal_endpoints": len(formal_points), "ports": port_table}
    with open(os.path.join(args.out, "eco_check.json"), "w") as handle:
        json.dump(result, handle, indent=1)
    print("endpoints %d, missing %d, differing %d, unbound leaves %d, formal endpoints %d" % (
        len(points1), len(missing), len(differing), len(fresh), len(formal_points)))
    for name in (missing + differing)[:20]:
        print("  ", name)
    if missing or differing or fresh:
        sys.exit(1)


def write_ports(port_table, path):
    lines = ["| Module | Port | Direction | A0 net | A0 driver, or the change at the output |",
             "|---|---|---|---|---|"]
    for row in port_table:
        lines.append("| %s | %s | %s | %s | %s |" % (row["module"], row["port"], row["direction"],
                                                   row["a0_net"].replace("a1_patch.", "(patch) "), row["driven_by"]))
    lines.append("")
    lines.append("| Module | Flop | A1 register (synthesis name) | Clock | Reset |")
    lines.append("|---|---|---|---|---|")
    for module_name, module in MODULES.items():
        for flop, register in module["flops"].items():
            clock = "pclk" if "pclk" in module["inputs"] else "clk"
            reset = "core_reset_seen_n" if clock == "pclk" else "core_rst_n"
            lines.append("| %s | %s | %s | %s | %s |" % (module_name, flop, register, clock, reset))
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def flat(text):
    return re.sub(r"[^A-Za-z0-9_]", "_", text)


def formal_model(design, points, names):
    """The cones of the given endpoints as assignments over the leaves."""
    nets = [points[name] for name in names]
    cells = design.fanin_cells(nets)
    leaves = set()
    lines = []

    def ident(net):
        if net in ("1'b0", "1'b1"):
            return net
        if design.is_comb_net(net):
            return "n_" + flat(net)
        leaf = design.leaf_name(net) if (net in design.driver or net in design.ports) else "undriven:" + net
        leaves.add("l_" + flat(leaf))
        return "l_" + flat(leaf)

    for name in [name for name in design.order() if name in cells]:
        cell_type, pins = design.cells[name]
        for pin, function in design.library[cell_type]["outputs"].items():
            if not pins.get(pin):
                continue
            expression = function.replace("!", "~").replace("*", "&").replace("+", "|").strip()
            if expression in ("0", "1"):
                expression = "1'b" + expression
            else:
                expression = re.sub(r"\b([A-Za-z_][A-Za-z0-9_]*)\b",
                                    lambda match: ident(pins[match.group(1)][0]), expression)
            lines.append("  assign %s = %s;" % (ident(pins[pin][0]), expression))
    for name, net in zip(names, nets):
        lines.append("  assign o_%s = %s;" % (flat(name), ident(net)))
    return leaves, lines


def write_formal(model, inputs, names, path, module_name):
    leaves, lines = model
    internal = sorted({line.split()[1] for line in lines if line.split()[1].startswith("n_")})
    ports = ["  input %s" % leaf for leaf in sorted(inputs)] + ["  output o_%s" % flat(name) for name in names]
    with open(path, "w") as handle:
        handle.write("module %s (\n%s\n);\n" % (module_name, ",\n".join(ports)))
        for net in internal:
            handle.write("  wire %s;\n" % net)
        handle.write("\n".join(lines) + "\nendmodule\n")


if __name__ == "__main__":
    main()
