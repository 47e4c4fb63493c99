"""Flat gate netlists, cell functions and bit-parallel simulation for the functional ECO."""
import gzip
import hashlib
import json
import os
import re

WIDTH = 4096
MASK = (1 << WIDTH) - 1

FLOP = re.compile(r"^(DFFHQN|SDFH)x\d+_ASAP7")
GATE = re.compile(r"^ICGx\d+_ASAP7")
MACRO = re.compile(r"^fakeram")
TIE = re.compile(r"^TIE(LO|HI)x\d+_ASAP7")
EMPTY = re.compile(r"^(TAPCELL|FILLER|DECAP)")


# CELL FUNCTIONS
def read_liberty(paths, cache):
    if cache and os.path.exists(cache):
        with open(cache) as handle:
            return json.load(handle)
    cells = {}
    cell = pin = None
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            for line in handle:
                text = line.strip()
                found = re.match(r"cell\s*\(\s*\"?([\w]+)\"?\s*\)", text)
                if found:
                    cell = found.group(1)
                    cells.setdefault(cell, {"inputs": [], "outputs": {}})
                    pin = None
                    continue
                found = re.match(r"(pin|bus)\s*\(\s*\"?([\w]+)\"?\s*\)", text)
                if found and cell:
                    pin = found.group(2)
                    continue
                found = re.match(r"direction\s*:\s*(\w+)", text)
                if found and cell and pin:
                    if found.group(1) == "input" and pin not in cells[cell]["inputs"]:
                        cells[cell]["inputs"].append(pin)
                    elif found.group(1) == "output":
                        cells[cell]["outputs"].setdefault(pin, None)
                    continue
                found = re.match(r"function\s*:\s*\"([^\"]*)\"", text)
                if found and cell and pin:
                    cells[cell]["outputs"][pin] = found.group(1)
    if cache:
        with open(cache, "w") as handle:
            json.dump(cells, handle)
    return cells


def compile_function(text, inputs):
    expression = text.replace("!", "~").replace("*", "&").replace("+", "|")
    for name in inputs:
        expression = re.sub(r"\b%s\b" % re.escape(name), "v['%s']" % name, expression)
    return eval("lambda v: (%s) & MASK" % expression, {"MASK": MASK})


# NETLIST
class Netlist:
    def __init__(self, path, library):
        self.library = library
        self.inputs = []
        self.outputs = []
        self.insts = {}
        self.read(path)
        self.index()

    def read(self, path):
        with open(path) as handle:
            text = handle.read()
        text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
        body = text[text.index(";") + 1:]
        for kind, width, names in re.findall(r"^\s*(input|output)\s+(\[\d+:\d+\])?\s*([^;]+);", body, re.M):
            for name in names.split(","):
                name = name.strip().lstrip("\\")
                bits = [name]
                if width:
                    high, low = map(int, width[1:-1].split(":"))
                    bits = ["%s[%d]" % (name, i) for i in range(low, high + 1)]
                (self.inputs if kind == "input" else self.outputs).extend(bits)
        for assign in re.findall(r"^\s*assign\s+([^;]+);", body, re.M):
            raise ValueError("netlist holds an assign: " + assign)
        pattern = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_]\w*)\s*\((.*?)\);", re.S | re.M)
        for cell, name, pins in pattern.findall(body):
            if cell in ("input", "output", "wire", "module", "assign"):
                continue
            connections = {}
            for pin, value in re.findall(r"\.(\w+)\(\s*(\{[^}]*\}|[^()]*?)\s*\)", pins):
                value = value.strip()
                if value.startswith("{"):
                    parts = [self.net_name(part) for part in value[1:-1].split(",")]
                    width = len(parts)
                    for offset, net in enumerate(parts):
                        if net:
                            connections["%s[%d]" % (pin, width - 1 - offset)] = net
                elif value:
                    connections[pin] = self.net_name(value)
            self.insts[name.lstrip("\\")] = (cell, connections)

    @staticmethod
    def net_name(text):
        text = text.strip()
        return text[1:].strip() if text.startswith("\\") else text

    def pin_is_output(self, cell, pin):
        if MACRO.match(cell):
            return pin.startswith("rd_out")
        info = self.library.get(cell)
        if info is None:
            raise KeyError("no library cell " + cell)
        return pin in info["outputs"]

    def index(self):
        self.driver = {}
        self.loads = {}
        for name, (cell, pins) in self.insts.items():
            for pin, net in pins.items():
                if self.pin_is_output(cell, pin):
                    if net in self.driver:
                        raise ValueError("net %s has two drivers" % net)
                    self.driver[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))
        self.flops = {n for n, (c, _) in self.insts.items() if FLOP.match(c)}
        self.gates = {n for n, (c, _) in self.insts.items() if GATE.match(c)}
        self.macros = {n for n, (c, _) in self.insts.items() if MACRO.match(c)}

    # A leaf is where a cone stops: a port, a register or clock gate output, a macro output or a tie.
    def leaf_key(self, net):
        if net in ("1'b0", "1'h0"):
            return "const0"
        if net in ("1'b1", "1'h1"):
            return "const1"
        source = self.driver.get(net)
        if source is None:
            if net in self.inputs:
                return "port:" + net
            return "undriven:" + net
        name, pin = source
        cell = self.insts[name][0]
        if FLOP.match(cell):
            return "reg:%s:%s" % (name, pin)
        if GATE.match(cell):
            return "gate:" + name
        if MACRO.match(cell):
            return "macro:%s:%s" % (name, pin)
        if TIE.match(cell):
            return "const1" if cell.startswith("TIEHI") else "const0"
        return None

    # Points compared between netlists: register data, clock gate enables, macro inputs, outputs.
    def endpoints(self):
        points = {}
        # Sorted, since the order of the changed points decides which gates a patch keeps.
        for name in sorted(self.flops):
            net = self.insts[name][1].get("D")
            points["reg:%s" % name] = net
        for name in sorted(self.gates):
            points["gate:%s" % name] = self.insts[name][1].get("ENA")
        for name in sorted(self.macros):
            for pin, net in self.insts[name][1].items():
                if not pin.startswith("rd_out") and pin != "clk":
                    points["macro:%s:%s" % (name, pin)] = net
        for port in self.outputs:
            if not port.startswith("scan_out"):
                points["port:" + port] = port
        return points

    def fanin(self, net):
        source = self.driver.get(net)
        if source is None or self.leaf_key(net) is not None:
            return None
        name, pin = source
        return name, pin


def write_netlist(netlist, path, top):
    """A plain copy of a netlist, every name escaped, for the comparison of a patched netlist."""
    def name(text):
        return text if text.startswith("1'") else "\\%s " % text

    with open(path, "w") as out:
        ports = netlist.inputs + netlist.outputs
        out.write("module %s (%s);\n" % (top, ", ".join(name(p) for p in ports)))
        for port in netlist.inputs:
            out.write("  input %s;\n" % name(port))
        for port in netlist.outputs:
            out.write("  output %s;\n" % name(port))
        nets = set()
        for cell, pins in netlist.insts.values():
            nets.update(pins.values())
        for net in sorted(nets - set(ports)):
            if not net.startswith("1'"):
                out.write("  wire %s;\n" % name(net))
        for inst, (cell, pins) in sorted(netlist.insts.items()):
            buses = {}
            plain = []
            for pin, net in sorted(pins.items()):
                found = re.match(r"(\w+)\[(\d+)\]$", pin)
                if found:
                    buses.setdefault(found.group(1), {})[int(found.group(2))] = net
                else:
                    plain.append(".%s(%s)" % (pin, name(net)))
            for pin, bits in sorted(buses.items()):
                parts = [name(bits[i]) if i in bits else "" for i in range(max(bits), -1, -1)]
                plain.append(".%s({%s})" % (pin, ", ".join(parts)))
            connections = ", ".join(plain)
            out.write("  %s %s (%s);\n" % (cell, name(inst), connections))
        out.write("endmodule\n")


def random_word(text):
    digest = b""
    counter = 0
    while len(digest) * 8 < WIDTH:
        digest += hashlib.sha256(("%s#%d" % (text, counter)).encode()).digest()
        counter += 1
    return int.from_bytes(digest[:WIDTH // 8], "little")


# Uniform patterns almost never make two wide fields equal, so a compare of offsets or handles would
# look constant. In a quarter of the patterns each register field is mostly zeros, and in another
# quarter mostly ones, the choice made per field, so that fields often meet.
def leaf_value(key):
    if key == "const0":
        return 0
    if key == "const1":
        return MASK
    field = re.sub(r"\[\d+\]", "", key)
    choice = random_word("field:" + field)
    other = random_word("field2:" + field)
    sparse_patterns = choice & other
    dense_patterns = choice & ~other & MASK
    uniform = random_word(key)
    sparse = uniform
    dense = uniform
    for round in range(5):
        word = random_word("%s/%d" % (key, round))
        sparse &= word
        dense |= word
    return (uniform & ~choice) | (sparse & sparse_patterns) | (dense & dense_patterns)


class LoopError(Exception):
    """A combinational loop: the net, and the gate whose input closes it."""

    def __init__(self, net, gate):
        super().__init__("combinational loop through net %s at gate %s" % (net, gate))
        self.net = net
        self.gate = gate


class Simulator:
    """Values of nets under the same random leaf values for every netlist, so equal functions get equal words."""

    def __init__(self, netlist, functions, leaf_map=None):
        self.netlist = netlist
        self.functions = functions
        self.leaf_map = leaf_map or (lambda key: key)
        self.values = {}

    def function(self, cell, pin):
        key = (cell, pin)
        if key not in self.functions:
            info = self.netlist.library[cell]
            text = info["outputs"].get(pin)
            if not text:
                raise KeyError("no function for %s/%s" % (cell, pin))
            self.functions[key] = compile_function(text, info["inputs"])
        return self.functions[key]

    def value(self, net):
        if net in self.values:
            return self.values[net]
        stack = [net]
        netlist = self.netlist
        expanded = set()
        while stack:
            current = stack[-1]
            if current in self.values:
                stack.pop()
                continue
            key = netlist.leaf_key(current)
            if key is not None:
                self.values[current] = leaf_value(self.leaf_map(key))
                stack.pop()
                continue
            name, pin = netlist.driver[current]
            cell, pins = netlist.insts[name]
            inputs = netlist.library[cell]["inputs"]
            missing = [pins[i] for i in inputs if i in pins and pins[i] not in self.values]
            if missing:
                # An input that was opened and has no value yet lies on the path here: a loop.
                looped = [m for m in missing if m in expanded]
                if looped:
                    raise LoopError(looped[0], name)
                expanded.add(current)
                stack.extend(missing)
                continue
            values = {i: self.values[pins[i]] if i in pins else 0 for i in inputs}
            self.values[current] = self.function(cell, pin)(values)
            stack.pop()
        return self.values[net]
