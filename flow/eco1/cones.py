"""The patch for the routed database: fan-in cones of the changed endpoints, copied from the new netlist.

A gate of the new netlist is copied only where the database holds no net of the same structure, so
the cones stop at the first logic that both share. Nodes are matched by cell function and input
nodes, with buffers passed through and inverter pairs folded, which proves a match by construction.
"""
import argparse
import json
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from netlist import FLOP, GATE, MACRO, Netlist, read_liberty  # noqa: E402


class Structure:
    def __init__(self, netlist):
        self.netlist = netlist
        self.nodes = {}
        self.table = {}

    def kind(self, cell):
        info = self.netlist.library[cell]
        outputs = info["outputs"]
        if len(outputs) == 1 and len(info["inputs"]) == 1:
            text = list(outputs.values())[0].replace(" ", "")
            pin = info["inputs"][0]
            if text in (pin, "(%s)" % pin):
                return "buffer"
            if text in ("!" + pin, "(!%s)" % pin, "!(%s)" % pin):
                return "inverter"
        return "logic"

    def node(self, net):
        if net in self.nodes:
            return self.nodes[net]
        netlist = self.netlist
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.nodes:
                stack.pop()
                continue
            key = netlist.leaf_key(current)
            if key is not None:
                self.nodes[current] = ("leaf", key)
                stack.pop()
                continue
            if current not in netlist.driver:
                self.nodes[current] = ("undriven", current)
                stack.pop()
                continue
            name, pin = netlist.driver[current]
            cell, pins = netlist.insts[name]
            inputs = netlist.library[cell]["inputs"]
            missing = [pins[i] for i in inputs if i in pins and pins[i] not in self.nodes]
            if missing:
                stack.extend(missing)
                continue
            children = tuple(self.nodes.get(pins.get(i), ("open",)) for i in inputs)
            kind = self.kind(cell)
            if kind == "buffer":
                result = children[0]
            elif kind == "inverter":
                child = children[0]
                result = child[1] if child[0] == "not" else ("not", child)
            else:
                function = netlist.library[cell]["outputs"][pin]
                result = ("fn", function, tuple(inputs), children)
            self.nodes[current] = self.table.setdefault(result, result)
            stack.pop()
        return self.nodes[net]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--layout", required=True, help="netlist written from the routed database")
    parser.add_argument("--new", required=True, help="synthesized netlist of the new RTL")
    parser.add_argument("--points", required=True, help="points.json of the endpoint comparison")
    parser.add_argument("--libraries", required=True)
    parser.add_argument("--cache", default="")
    parser.add_argument("--out", required=True, help="Tcl file of the patch")
    args = parser.parse_args()

    paths = [line.strip() for line in open(args.libraries) if line.strip() and "fakeram" not in line]
    library = read_liberty(paths, args.cache)
    layout = Netlist(args.layout, library)
    new = Netlist(args.new, library)
    points = json.load(open(args.points))

    # NETS OF THE DATABASE BY STRUCTURE
    # A port's own net is never tapped: its buffer must stay the only load.
    held = set(layout.inputs) | set(layout.outputs)
    old = Structure(layout)
    shared = {}
    for net in list(layout.driver) + list(layout.inputs):
        if net in held and net in layout.driver:
            continue
        node = old.node(net)
        if net in held:
            shared.setdefault(node, [])
            continue
        shared.setdefault(node, []).append(net)
    for node in list(shared):
        shared[node].sort(key=lambda net: (len(layout.loads.get(net, [])), net))

    fresh = Structure(new)

    # NEW REGISTERS
    added_regs = sorted(p[4:] for p in points["added"] if p.startswith("reg:"))
    removed_regs = sorted(p[4:] for p in points["removed"] if p.startswith("reg:"))
    added_other = [p for p in points["added"] if not p.startswith("reg:")]
    removed_other = [p for p in points["removed"] if not p.startswith("reg:")]
    if added_other or removed_other:
        raise SystemExit("added or removed points other than registers: %s %s" % (added_other, removed_other))

    def new_net_name(net):
        return "eco1_" + re.sub(r"[^A-Za-z0-9_]", "_", net).strip("_")

    copies = {}
    net_map = {}
    new_nets = set()

    def clock_source(name):
        net = new.insts[name][1]["CLK"]
        if net in new.inputs:
            return "port:" + net
        driver = new.driver.get(net)
        if driver and GATE.match(new.insts[driver[0]][0]):
            return "gate:" + driver[0]
        raise SystemExit("clock of %s comes from neither a port nor a clock gate" % name)

    flops = []
    added_leaves = {}
    for name in added_regs:
        cell, pins = new.insts[name]
        qn = pins.get("QN")
        if qn is not None:
            net_map[qn] = new_net_name(qn)
            new_nets.add(net_map[qn])
            added_leaves[("leaf", "reg:%s:QN" % name)] = net_map[qn]
        flops.append([name, cell, clock_source(name), qn])

    # CONES
    def resolve(net):
        """The database net that carries a net of the new netlist, copying gates where none does."""
        stack = [net]
        while stack:
            current = stack[-1]
            if current in net_map:
                stack.pop()
                continue
            node = fresh.node(current)
            if node[0] == "leaf" and node[1] in ("const0", "const1"):
                net_map[current] = node[1]
                stack.pop()
                continue
            reuse = shared.get(node)
            if node in added_leaves:
                net_map[current] = added_leaves[node]
                stack.pop()
                continue
            if reuse:
                net_map[current] = reuse[0]
                stack.pop()
                continue
            if node[0] == "leaf":
                key = node[1]
                if key.startswith("port:") and node in shared:
                    raise SystemExit("input %s has no buffered net in the database" % key)
                raise SystemExit("leaf %s of the new netlist is not in the database" % key)
            name, pin = new.driver[current]
            cell, pins = new.insts[name]
            missing = [n for p, n in pins.items() if not new.pin_is_output(cell, p) and n not in net_map]
            if missing:
                stack.extend(missing)
                continue
            connections = {}
            for other_pin, other_net in pins.items():
                if new.pin_is_output(cell, other_pin):
                    if other_net not in net_map:
                        net_map[other_net] = new_net_name(other_net)
                        new_nets.add(net_map[other_net])
                    connections[other_pin] = net_map[other_net]
                else:
                    connections[other_pin] = net_map[other_net]
            copies[name] = (cell, connections)
            stack.pop()
        return net_map[net]

    reconnect = []
    for point in points["changed"]:
        kind, rest = point.split(":", 1)
        if kind == "reg":
            reconnect.append([rest, "D", resolve(new.insts[rest][1]["D"])])
        elif kind == "gate":
            reconnect.append([rest, "ENA", resolve(new.insts[rest][1]["ENA"])])
        elif kind == "macro":
            macro, pin = rest.split(":")
            reconnect.append([macro, pin, resolve(new.insts[macro][1][pin])])
        elif kind == "port":
            reconnect.append(["port", rest, resolve(rest)])
    for flop in flops:
        flop.append(resolve(new.insts[flop[0]][1]["D"]))

    # TIE CELLS
    # A constant input of a copied gate or endpoint gets a tie cell of its own.
    ties = {}

    def tie(value):
        if value not in ties:
            cell = "TIEHIx1_ASAP7_75t_L" if value == "const1" else "TIELOx1_ASAP7_75t_L"
            net = "eco1_%s" % value
            copies["eco1_tie_" + value] = (cell, {"H" if value == "const1" else "L": net})
            new_nets.add(net)
            ties[value] = net
        return ties[value]

    for name, (cell, connections) in list(copies.items()):
        for pin, net in connections.items():
            if net in ("const0", "const1"):
                connections[pin] = tie(net)
    for item in reconnect:
        if item[2] in ("const0", "const1"):
            item[2] = tie(item[2])
    for flop in flops:
        if flop[4] in ("const0", "const1"):
            flop[4] = tie(flop[4])

    # PATCH
    def tcl(text):
        return "{%s}" % text

    with open(args.out, "w") as out:
        out.write("set eco_nets {\n")
        for net in sorted(new_nets):
            out.write("  %s\n" % tcl(net))
        out.write("}\n\nset eco_cells {\n")
        for name in sorted(copies):
            cell, connections = copies[name]
            inst = name if name.startswith("eco1_") else new_net_name(name)
            pairs = " ".join("%s %s" % (pin, tcl(net)) for pin, net in sorted(connections.items()))
            out.write("  {%s %s {%s}}\n" % (tcl(inst), cell, pairs))
        out.write("}\n\nset eco_flops {\n")
        for name, cell, clock, qn, d in flops:
            out.write("  {%s %s %s %s %s}\n" % (tcl(name), cell, tcl(clock), tcl(net_map.get(qn, "")), tcl(d)))
        out.write("}\n\nset eco_removed {\n")
        for name in removed_regs:
            out.write("  %s\n" % tcl(name))
        out.write("}\n\nset eco_reconnect {\n")
        for inst, pin, net in reconnect:
            out.write("  {%s %s %s}\n" % (tcl(inst), tcl(pin), tcl(net)))
        out.write("}\n")

    print("patch: %d gates copied, %d registers added, %d removed, %d endpoints reconnected, %d nets new"
          % (len(copies), len(flops), len(removed_regs), len(reconnect), len(new_nets)))


if __name__ == "__main__":
    main()
