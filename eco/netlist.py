import random
import re

WIDTH = 4096
MASK = (1 << WIDTH) - 1


# LIBERTY
def read_liberty(path):
    """Return {cell: {"inputs": [...], "outputs": {pin: function or None}, "sequential": bool}}."""
    cells = {}
    text = open(path).read()
    for match in re.finditer(r'\n\s*cell\s*\(\s*"?([A-Za-z0-9_]+)"?\s*\)\s*\{', text):
        name = match.group(1)
        start = match.end()
        depth = 1
        position = start
        while depth:
            brace = text.find("{", position)
            close = text.find("}", position)
            if brace != -1 and brace < close:
                depth += 1
                position = brace + 1
            else:
                depth -= 1
                position = close + 1
        body = text[start:position]
        cell = {"inputs": [], "outputs": {}, "sequential": bool(
            re.search(r"\n\s*(ff|latch|statetable)\s*\(", body) or "clock_gating_integrated_cell" in body)}
        for pin in re.finditer(r'\n\s*pin\s*\(\s*"?([A-Za-z0-9_]+)"?\s*\)\s*\{', body):
            pin_body = body[pin.end():pin.end() + 4000]
            direction = re.search(r"direction\s*:\s*\"?(\w+)", pin_body).group(1)
            function = re.search(r'function\s*:\s*"([^"]*)"', pin_body.split("timing")[0])
            if direction == "input":
                cell["inputs"].append(pin.group(1))
            else:
                cell["outputs"][pin.group(1)] = function.group(1) if function else None
        cells[name] = cell
    return cells


def function_to_python(function):
    if function.strip() in ("0", "1"):
        return compile("MASK" if function.strip() == "1" else "0", function, "eval")
    expression = function.replace("!", " ~").replace("*", " & ").replace("+", " | ")
    expression = re.sub(r"\b([A-Za-z_][A-Za-z0-9_]*)\b", r'v["\1"]', expression)
    return compile(expression.strip(), function, "eval")


# VERILOG
IDENTIFIER = r"(?:\\\S+|[A-Za-z_][A-Za-z0-9_$]*(?:\[\d+\])?)"


def split_bits(value):
    value = value.strip()
    if value.startswith("{"):
        parts = [part.strip() for part in value[1:-1].split(",")]
        bits = []
        for part in parts:
            bits.extend(split_bits(part))
        return bits
    if re.fullmatch(r"\d+'[hbd][0-9a-fA-FxXzZ]+", value):
        size, digits = value.split("'")
        number = int(digits[1:], {"h": 16, "b": 2, "d": 10}[digits[0]])
        return ["1'b%d" % ((number >> i) & 1) for i in reversed(range(int(size)))]
    if value.startswith("\\"):
        return [value.rstrip()]
    return [value]


def canonical(net):
    return net[1:] if net.startswith("\\") else net


class Netlist:
    def __init__(self, path, library):
        self.library = library
        self.cells = {}      # name -> (type, {pin: [nets]})
        self.ports = {}      # net -> direction
        text = open(path).read()
        body = text[text.index(");") + 2:]
        for match in re.finditer(r"^\s*(input|output)\s+(?:\[(\d+):(\d+)\]\s+)?(\S+);", body, re.M):
            direction, high, low, name = match.groups()
            if high is None:
                self.ports[canonical(name)] = direction
            else:
                for i in range(int(low), int(high) + 1):
                    self.ports["%s[%d]" % (canonical(name), i)] = direction
        pattern = re.compile(r"^\s*([A-Za-z0-9_]+)\s+(\\\S+|[A-Za-z0-9_]+)\s*\((.*?)\);", re.M | re.S)
        for match in pattern.finditer(body):
            cell_type, name, connections = match.groups()
            if cell_type in ("module", "input", "output", "wire", "assign"):
                continue
            pins = {}
            for pin in re.finditer(r"\.(\w+)\(((?:[^()]|\([^()]*\))*)\)", connections):
                value = pin.group(2).strip()
                pins[pin.group(1)] = [canonical(bit) for bit in split_bits(value)] if value else []
            self.cells[canonical(name)] = (cell_type, pins)
        self.index()

    def index(self):
        self.driver = {}
        self.loads = {}
        for name, (cell_type, pins) in self.cells.items():
            outputs = self.output_pins(cell_type, pins)
            for pin, nets in pins.items():
                for position, net in enumerate(nets):
                    if pin in outputs:
                        self.driver[net] = (name, pin, len(nets) - 1 - position)
                    else:
                        self.loads.setdefault(net, []).append((name, pin))
        for net, direction in self.ports.items():
            if direction == "output":
                self.loads.setdefault(net, []).append(("<port>", net))

    def output_pins(self, cell_type, pins):
        if cell_type in self.library:
            return set(self.library[cell_type]["outputs"])
        return {pin for pin in pins if pin.startswith(("Q", "Y", "X", "A_DOUT", "B_DOUT", "DOUT"))}

    def is_combinational(self, cell_type):
        cell = self.library.get(cell_type)
        return bool(cell) and not cell["sequential"] and all(f is not None for f in cell["outputs"].values())

    def leaf_name(self, net):
        """Names a value that the simulator takes as free: a port, or a sequential or macro output pin."""
        if net in self.ports and self.ports[net] == "input":
            return "port:" + net
        name, pin, bit = self.driver[net]
        return "%s/%s[%d]" % (name, pin, bit)

    def order(self):
        """Combinational cells in topological order."""
        done = set()
        order = []
        ready = []
        waiting = {}
        for name, (cell_type, pins) in self.cells.items():
            if not self.is_combinational(cell_type):
                continue
            inputs = [net for pin in self.library[cell_type]["inputs"] for net in pins.get(pin, [])]
            pending = {net for net in inputs if self.is_comb_net(net)}
            if not pending:
                ready.append(name)
            else:
                waiting[name] = pending
        users = {}
        for name, pending in waiting.items():
            for net in pending:
                users.setdefault(net, []).append(name)
        while ready:
            name = ready.pop()
            order.append(name)
            cell_type, pins = self.cells[name]
            for pin in self.library[cell_type]["outputs"]:
                for net in pins.get(pin, []):
                    for user in users.get(net, []):
                        waiting[user].discard(net)
                        if not waiting[user]:
                            ready.append(user)
                            del waiting[user]
        if waiting:
            raise RuntimeError("combinational loop through %d cells" % len(waiting))
        return order

    def is_comb_net(self, net):
        if net.startswith("1'b") or net not in self.driver:
            return False
        return self.is_combinational(self.cells[self.driver[net][0]][0])

    def simulate(self, leaf_values, seed=1, overrides=None):
        """Net values as WIDTH-bit integers. Leaves missing from leaf_values get fresh random values, and
        overridden nets take the given value in place of their driver's."""
        generator = random.Random(seed)
        compiled = {}
        values = {"1'b0": 0, "1'b1": MASK}
        values.update(overrides or {})
        self.leaves = {}

        def value_of(net):
            if net in values:
                return values[net]
            if self.is_comb_net(net):
                raise KeyError(net)
            leaf = self.leaf_name(net) if (net in self.driver or net in self.ports) else "undriven:" + net
            if leaf not in leaf_values:
                leaf_values[leaf] = generator.getrandbits(WIDTH)
            self.leaves[leaf] = net
            values[net] = leaf_values[leaf]
            return values[net]

        for name in self.order():
            cell_type, pins = self.cells[name]
            cell = self.library[cell_type]
            v = {pin: value_of(pins[pin][0]) for pin in cell["inputs"]}
            for pin, function in cell["outputs"].items():
                if pin not in pins or not pins[pin] or pins[pin][0] in (overrides or {}):
                    continue
                code = compiled.get(function)
                if code is None:
                    code = compiled[function] = function_to_python(function)
                values[pins[pin][0]] = eval(code, {"MASK": MASK}, {"v": v}) & MASK
        for net in list(self.loads):
            if net not in values and not net.startswith("1'b"):
                value_of(net)
        self.values = values
        return values

    def endpoints(self):
        """Inputs of sequential cells and macros, and output ports, as {name: net}."""
        points = {}
        for name, (cell_type, pins) in self.cells.items():
            if self.is_combinational(cell_type):
                continue
            outputs = self.output_pins(cell_type, pins)
            for pin, nets in pins.items():
                if pin in outputs:
                    continue
                for position, net in enumerate(nets):
                    points["%s/%s[%d]" % (name, pin, len(nets) - 1 - position)] = net
        for net, direction in self.ports.items():
            if direction == "output":
                points["port:" + net] = net
        return points

    def fanout_nets(self, nets):
        """Nets in the combinational fanout of the given nets, the nets included."""
        seen = set(nets)
        stack = list(nets)
        while stack:
            net = stack.pop()
            for name, pin in self.loads.get(net, []):
                if name == "<port>":
                    continue
                cell_type, pins = self.cells[name]
                if not self.is_combinational(cell_type):
                    continue
                for out in self.library[cell_type]["outputs"]:
                    for result in pins.get(out, []):
                        if result not in seen:
                            seen.add(result)
                            stack.append(result)
        return seen

    def carriers(self, values, net):
        """Nets that carry the function of net, as (same, inverted), less those that a buffer or an inverter
        makes from another of them."""
        value = values[net]
        members = {name: candidate == value for name, candidate in values.items()
                   if candidate in (value, ~value & MASK) and self.is_comb_net(name)}
        same = []
        inverted = []
        for name, polarity in sorted(members.items()):
            cell_type, pins = self.cells[self.driver[name][0]]
            inputs = [input_net for pin in self.library[cell_type]["inputs"] for input_net in pins.get(pin, [])]
            if len(inputs) == 1 and inputs[0] in members:
                continue
            (same if polarity else inverted).append(name)
        return same, inverted

    def fanin_cells(self, nets):
        """Combinational cells in the cones of the given nets."""
        seen = set()
        stack = list(nets)
        while stack:
            net = stack.pop()
            if not self.is_comb_net(net):
                continue
            name = self.driver[net][0]
            if name in seen:
                continue
            seen.add(name)
            cell_type, pins = self.cells[name]
            for pin in self.library[cell_type]["inputs"]:
                stack.extend(pins.get(pin, []))
        return seen


def levels(netlist_, sources=None):
    """Longest count of combinational cells from a leaf (or from one of the given nets) to each net."""
    level = {}
    for name in netlist_.order():
        cell_type, pins = netlist_.cells[name]
        cell = netlist_.library[cell_type]
        depth = None
        for pin in cell["inputs"]:
            for net in pins.get(pin, []):
                if netlist_.is_comb_net(net):
                    before = level.get(net)
                else:
                    before = 0 if sources is None or net in sources else None
                if before is not None:
                    depth = max(depth or 0, before)
        for pin in cell["outputs"]:
            for net in pins.get(pin, []):
                if depth is not None:
                    level[net] = depth + 1
    return level


def write_verilog(design, path, module_name):
    """Writes the netlist back as structural Verilog, every net escaped."""
    def escape(net):
        if net.startswith("1'b"):
            return net
        return "\\%s " % net

    buses = {}
    for port, direction in design.ports.items():
        match = re.fullmatch(r"(.*)\[(\d+)\]", port)
        base, index = (match.group(1), int(match.group(2))) if match else (port, None)
        buses.setdefault(base, [direction, set()])[1].add(index)
    nets = set()
    for name, (cell_type, pins) in design.cells.items():
        for pin_nets in pins.values():
            nets.update(net for net in pin_nets if not net.startswith("1'b"))
    with open(path, "w") as handle:
        handle.write("module %s (%s);\n" % (module_name, ", ".join(buses)))
        for base, (direction, indexes) in buses.items():
            if indexes == {None}:
                handle.write("  %s %s;\n" % (direction, base))
            else:
                handle.write("  %s [%d:%d] %s;\n" % (direction, max(indexes), min(indexes), base))
        for net in sorted(nets | {port for port in design.ports if "[" in port}):
            if net not in design.ports or "[" in net:
                handle.write("  wire %s;\n" % escape(net))
        for port in design.ports:
            match = re.fullmatch(r"(.*)\[(\d+)\]", port)
            if match:
                handle.write("  assign %s = %s[%s];\n" % (escape(port), match.group(1), match.group(2))
                             if design.ports[port] == "input" else
                             "  assign %s[%s] = %s;\n" % (match.group(1), match.group(2), escape(port)))
        for name, (cell_type, pins) in design.cells.items():
            connections = []
            for pin, pin_nets in pins.items():
                if len(pin_nets) == 1:
                    connections.append(".%s(%s)" % (pin, escape(pin_nets[0])))
                else:
                    connections.append(".%s({%s})" % (pin, ", ".join(escape(net) for net in pin_nets)))
            handle.write("  %s %s (%s);\n" % (cell_type, escape(name), ", ".join(connections)))
        handle.write("endmodule\n")
