"""The patch for the routed database, made at the nets that change rather than from whole cones.

Each changed endpoint is followed from the database and the new netlist together. Where both are
driven by gates of the same function, the database gate stays and only its differing inputs are
followed further. Where the functions differ, the new net is built from the new netlist, and that
copy stops at the first net whose simulated value an existing database net already carries. The
patched database is simulated again against the new netlist before the patch is written.
"""
import argparse
import itertools
import json
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from netlist import FLOP, GATE, MACRO, MASK, WIDTH, LoopError, Netlist, Simulator, compile_function, leaf_value, read_liberty, write_netlist

# A value set or cleared on almost every pattern (a wide compare, say) says little, so it is never
# taken as a match on its own.
RARE = 48


def informative(value):
    ones = bin(value).count("1")
    return RARE <= ones <= WIDTH - RARE


class Cells:
    def __init__(self, library):
        self.library = library
        self.permutations = {}

    def kind(self, cell):
        info = self.library[cell]
        if len(info["outputs"]) != 1 or len(info["inputs"]) != 1:
            return "logic"
        text = list(info["outputs"].values())[0] or ""
        text = text.replace(" ", "").strip("()")
        pin = info["inputs"][0]
        if text == pin:
            return "buffer"
        if text in ("!" + pin, "!(%s)" % pin):
            return "inverter"
        return "logic"

    def function(self, cell):
        info = self.library[cell]
        if len(info["outputs"]) != 1:
            return None
        text = list(info["outputs"].values())[0]
        return (text, tuple(info["inputs"])) if text else None

    def symmetries(self, cell):
        """Input orders that leave the cell function unchanged."""
        key = self.function(cell)
        if key in self.permutations:
            return self.permutations[key]
        text, inputs = key
        function = compile_function(text, inputs)
        probe = {pin: leaf_value("probe:" + pin) for pin in inputs}
        reference = function(probe)
        found = []
        if len(inputs) <= 5:
            orders = itertools.permutations(range(len(inputs)))
        else:
            # Wide cells: the identity and each swap of two pins, not every order.
            orders = [tuple(range(len(inputs)))]
            for i, j in itertools.combinations(range(len(inputs)), 2):
                order = list(range(len(inputs)))
                order[i], order[j] = j, i
                orders.append(tuple(order))
        for order in orders:
            values = {inputs[i]: probe[inputs[order[i]]] for i in range(len(inputs))}
            if function(values) == reference:
                found.append(order)
        self.permutations[key] = found
        return found


def differing_points(folder):
    ports = json.load(open(os.path.join(folder, "points.json")))["ports"]
    report = json.load(open(os.path.join(folder, "proof", "report.json")))
    found = set()
    for reason in report.get("reasons", []):
        for item in reason.get("objects", []):
            verdict, port = item.split()
            found.add(ports[port])
    return found


def is_logic(cell):
    return not (FLOP.match(cell) or GATE.match(cell) or MACRO.match(cell))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--layout", required=True, help="netlist written from the routed database")
    parser.add_argument("--new", required=True, help="synthesized netlist of the new RTL")
    parser.add_argument("--points", required=True, help="points.json of the endpoint comparison")
    parser.add_argument("--libraries", required=True)
    parser.add_argument("--cache", default="")
    parser.add_argument("--out", required=True, help="Tcl file of the patch")
    parser.add_argument("--strict", action="append", default=[],
                        help="folder of an earlier comparison whose differing points are rebuilt from leaves")
    parser.add_argument("--netlist", default="", help="the patched netlist, for its comparison before layout")
    args = parser.parse_args()

    strict_points = set()
    for folder in args.strict:
        strict_points |= differing_points(folder)
    print("%d points rebuilt from leaves" % len(strict_points))
    paths = [line.strip() for line in open(args.libraries) if line.strip() and "fakeram" not in line]
    library = read_liberty(paths, args.cache)
    cells = Cells(library)
    layout = Netlist(args.layout, library)
    new = Netlist(args.new, library)
    points = json.load(open(args.points))
    functions = {}
    old_sim = Simulator(layout, functions)
    new_sim = Simulator(new, functions)

    added_regs = sorted(p[4:] for p in points["added"] if p.startswith("reg:"))
    removed_regs = sorted(p[4:] for p in points["removed"] if p.startswith("reg:"))
    others = [p for p in points["added"] + points["removed"] if not p.startswith("reg:")]
    if others:
        raise SystemExit("added or removed points other than registers: %s" % others)

    # DATABASE NETS BY VALUE
    # Port nets and clock trees are never tapped.
    held = set(layout.inputs) | set(layout.outputs)
    clock_nets = set()
    for name, (cell, pins) in layout.insts.items():
        if FLOP.match(cell) or GATE.match(cell) or MACRO.match(cell):
            clock_nets.add(pins.get("CLK"))
            clock_nets.add(pins.get("clk"))
        if GATE.match(cell):
            clock_nets.add(pins.get("GCLK"))
    by_value = {}
    for net in layout.driver:
        if net in held or net in clock_nets or net.startswith(("scan_in", "scan_out")):
            continue
        if GATE.match(layout.insts[layout.driver[net][0]][0]):
            continue
        by_value.setdefault(old_sim.value(net), []).append(net)
    for nets in by_value.values():
        nets.sort(key=lambda net: (len(layout.loads.get(net, [])), net))

    def new_net_name(net):
        return "eco1_" + re.sub(r"[^A-Za-z0-9_]", "_", net).strip("_")

    def attempt(banned, tainted):
        copies = {}
        new_nets = set()
        plain_map = {}
        strict_map = {}
        net_map = plain_map
        value_of = {}

        def make_net(name, value):
            new_nets.add(name)
            value_of[name] = value
            return name

        # NEW REGISTERS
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
                net_map[qn] = make_net(new_net_name(qn), new_sim.value(qn))
                added_leaves["reg:%s:QN" % name] = net_map[qn]
            flops.append([name, cell, clock_source(name), qn])

        # COPIES
        inverters = {}

        def existing(value):
            if not informative(value):
                return None
            found = [net for net in by_value.get(value, ()) if net not in tainted]
            if found:
                return found[0]
            found = [net for net in by_value.get(value ^ MASK, ()) if net not in tainted]
            if found:
                source = found[0]
                if source not in inverters:
                    output = make_net("eco1_not_%s" % re.sub(r"[^A-Za-z0-9_]", "_", source).strip("_"), value)
                    copies["eco1_inv_%d" % len(inverters)] = ("INVx1_ASAP7_75t_R", {"A": source, "Y": output})
                    inverters[source] = output
                return inverters[source]
            return None

        def build(net, strict=False):
            """A database net that carries a net of the new netlist, copying gates where none does.

            A strict build takes no database net by its simulated value, only leaves, since the proof
            found such a match wrong under conditions that the patterns miss."""
            net_map = strict_map if strict else plain_map
            stack = [net]
            while stack:
                current = stack[-1]
                if current in net_map:
                    stack.pop()
                    continue
                key = new.leaf_key(current)
                if key in ("const0", "const1"):
                    net_map[current] = key
                    stack.pop()
                    continue
                if key in added_leaves:
                    net_map[current] = added_leaves[key]
                    stack.pop()
                    continue
                value = new_sim.value(current)
                if key is not None:
                    match = by_value.get(value)
                    if not match:
                        raise SystemExit("leaf %s of the new netlist is not in the database" % key)
                    net_map[current] = match[0]
                    stack.pop()
                    continue
                match = None if strict else existing(value)
                if match:
                    net_map[current] = match
                    stack.pop()
                    continue
                name, pin = new.driver[current]
                cell, pins = new.insts[name]
                if cells.kind(cell) == "buffer":
                    source = pins["A"]
                    if source not in net_map:
                        stack.append(source)
                        continue
                    net_map[current] = net_map[source]
                    stack.pop()
                    continue
                missing = [n for p, n in pins.items() if not new.pin_is_output(cell, p) and n not in net_map]
                if missing:
                    stack.extend(missing)
                    continue
                connections = {}
                for other_pin, other_net in pins.items():
                    if new.pin_is_output(cell, other_pin):
                        if other_net not in net_map:
                            net_map[other_net] = make_net(new_net_name(("s_" if strict else "") + other_net),
                                                          new_sim.value(other_net))
                    connections[other_pin] = net_map[other_net]
                copies[("s_" if strict else "") + name] = (cell, connections)
                stack.pop()
            return net_map[net]

        # RECTIFICATION
        # A database gate that is kept but rewired is noted with the new net that its output must carry,
        # and is not taken again for another.
        target = {}
        reconnect = {}
        kept = 0

        def rectify(inst, pin, old_net, new_net, strict):
            nonlocal kept
            work = [(inst, pin, old_net, new_net)]
            while work:
                inst, pin, old_net, new_net = work.pop()
                new_value = new_sim.value(new_net)
                if strict and old_net is not None and layout.leaf_key(old_net) is not None \
                        and build(new_net, True) == old_net:
                    continue
                if not strict and old_net is not None and old_net not in tainted \
                        and old_sim.value(old_net) == new_value and informative(new_value):
                    continue
                match = existing(new_value) if new.leaf_key(new_net) is None and not strict else None
                if match:
                    reconnect[(inst, pin)] = match
                    continue
                old_source = layout.driver.get(old_net) if old_net is not None else None
                new_source = new.driver.get(new_net)
                if old_source is None or new_source is None or layout.leaf_key(old_net) is not None \
                        or new.leaf_key(new_net) is not None or old_net in held:
                    reconnect[(inst, pin)] = build(new_net, strict)
                    continue
                old_cell, old_pins = layout.insts[old_source[0]]
                new_cell, new_pins = new.insts[new_source[0]]
                if cells.kind(new_cell) == "buffer":
                    work.append((inst, pin, old_net, new_pins["A"]))
                    continue
                gate = old_source[0]
                if gate in banned or gate in target and target[gate] != new_net:
                    reconnect[(inst, pin)] = build(new_net, strict)
                    continue
                if gate in target:
                    continue
                if cells.kind(old_cell) == "buffer":
                    target[gate] = new_net
                    work.append((gate, "A", old_pins.get("A"), new_net))
                    continue
                if cells.function(old_cell) is None or cells.function(old_cell) != cells.function(new_cell):
                    reconnect[(inst, pin)] = build(new_net, strict)
                    continue
                inputs = library[old_cell]["inputs"]
                old_values = [old_sim.value(old_pins[p]) for p in inputs]
                new_values = [new_sim.value(new_pins[p]) for p in inputs]
                best = None
                for order in cells.symmetries(old_cell):
                    same = sum(old_values[i] == new_values[order[i]] for i in range(len(inputs)))
                    if best is None or same > best[0]:
                        best = (same, order)
                target[gate] = new_net
                kept += 1
                order = best[1]
                for i, old_pin in enumerate(inputs):
                    work.append((gate, old_pin, old_pins[old_pin], new_pins[inputs[order[i]]]))

        for point in points["changed"]:
            kind, rest = point.split(":", 1)
            strict = point in strict_points
            if kind == "reg":
                rectify(rest, "D", layout.insts[rest][1].get("D"), new.insts[rest][1]["D"], strict)
            elif kind == "gate":
                rectify(rest, "ENA", layout.insts[rest][1].get("ENA"), new.insts[rest][1]["ENA"], strict)
            elif kind == "macro":
                macro, pin = rest.rsplit(":", 1)
                rectify(macro, pin, layout.insts[macro][1].get(pin), new.insts[macro][1][pin], strict)
            elif kind == "port":
                reconnect[("port", rest)] = build(rest, strict)
        for flop in flops:
            flop.append(build(new.insts[flop[0]][1]["D"]))

        # TAINT
        # Every database net after a rewired gate may carry a new value, so it is no match by its old
        # value. Until the tainted nets stop growing, the attempt is repeated without them.
        work = [inst for (inst, pin) in reconnect
                if inst != "port" and inst in layout.insts and is_logic(layout.insts[inst][0])]
        grown = set()
        while work:
            gate = work.pop()
            for pin, net in layout.insts[gate][1].items():
                if not layout.pin_is_output(layout.insts[gate][0], pin) or net in tainted or net in grown:
                    continue
                grown.add(net)
                for load, load_pin in layout.loads.get(net, ()):
                    if is_logic(layout.insts[load][0]):
                        work.append(load)
        if grown:
            return copies, new_nets, net_map, flops, reconnect, kept, None, None, target, grown

        # CHECK BY SIMULATION
        # The patched database must give the new netlist's value at every endpoint.
        insts = {name: (cell, dict(pins)) for name, (cell, pins) in layout.insts.items()}
        for name in removed_regs:
            del insts[name]
        for name, (cell, connections) in copies.items():
            insts["copy:" + name] = (cell, {p: n for p, n in connections.items()})
        for name, cell, clock, qn, d in flops:
            insts[name] = ("SDFHx1_ASAP7_75t_R", {"D": d, "QN": net_map.get(qn, "")})
        for (inst, pin), net in reconnect.items():
            if inst != "port":
                insts[inst][1][pin] = net
        for cell, pins in insts.values():
            for pin, net in pins.items():
                if net in ("const0", "const1"):
                    pins[pin] = "1'b0" if net == "const0" else "1'b1"
        patched = Netlist.__new__(Netlist)
        patched.library = library
        patched.inputs = layout.inputs
        patched.outputs = layout.outputs
        patched.insts = insts
        patched.index()
        patched_sim = Simulator(patched, functions)
        wrong = []
        for point, new_net in new.endpoints().items():
            kind, rest = point.split(":", 1)
            if kind == "reg":
                old_net = insts[rest][1].get("D")
            elif kind == "gate":
                old_net = insts[rest][1].get("ENA")
            elif kind == "macro":
                macro, pin = rest.rsplit(":", 1)
                old_net = insts[macro][1].get(pin)
            else:
                old_net = reconnect.get(("port", rest), rest)
            if new_net is None or old_net is None:
                if new_net != old_net:
                    wrong.append(point)
                continue
            try:
                if patched_sim.value(old_net) != new_sim.value(new_net):
                    wrong.append(point)
            except LoopError as loop:
                print("  %s" % loop)
                return copies, new_nets, net_map, flops, reconnect, kept, [point], patched, target, set()
        return copies, new_nets, net_map, flops, reconnect, kept, wrong, patched, target, set()

    # A kept gate whose new output reaches an endpoint that must not change is copied instead.
    banned = set()
    tainted = set()
    for round in range(24):
        copies, new_nets, net_map, flops, reconnect, kept, wrong, patched, target, grown = attempt(banned, tainted)
        if grown:
            tainted |= grown
            print("round %d: %d gates copied, %d kept, %d more nets tainted (%d)" % (
                round, len(copies), kept, len(grown), len(tainted)), flush=True)
            continue
        print("round %d: %d gates copied, %d kept, %d points wrong" % (round, len(copies), kept, len(wrong)), flush=True)
        if not wrong:
            break
        seen = set()
        stack = []
        for point in wrong:
            kind, rest = point.split(":", 1)
            name = rest.rsplit(":", 1)[0] if kind == "macro" else rest
            if name in patched.insts:
                stack.extend(n for p, n in patched.insts[name][1].items() if not patched.pin_is_output(patched.insts[name][0], p))
        while stack:
            net = stack.pop()
            if net in seen or net not in patched.driver:
                continue
            seen.add(net)
            gate = patched.driver[net][0]
            if gate in target:
                banned.add(gate)
            cell, pins = patched.insts[gate]
            if FLOP.match(cell) or GATE.match(cell) or MACRO.match(cell):
                continue
            stack.extend(n for p, n in pins.items() if not patched.pin_is_output(cell, p))
    if wrong is None:
        raise SystemExit("the tainted nets did not settle in %d rounds" % (round + 1))
    if wrong:
        print("patched database differs from the new netlist at %d points:" % len(wrong))
        for point in wrong[:40]:
            print("  " + point)
        raise SystemExit(1)

    if args.netlist:
        write_netlist(patched, args.netlist, "violane_rfr")

    # TIE CELLS
    ties = {}

    def tie(value):
        if value not in ties:
            cell = "TIEHIx1_ASAP7_75t_L" if value == "const1" else "TIELOx1_ASAP7_75t_L"
            net = "eco1_%s" % value
            new_nets.add(net)
            copies["eco1_tie_" + value] = (cell, {"H" if value == "const1" else "L": net})
            ties[value] = net
        return ties[value]

    for name, (cell, connections) in list(copies.items()):
        for pin, net in connections.items():
            if net in ("const0", "const1"):
                connections[pin] = tie(net)
    for key, net in list(reconnect.items()):
        if net in ("const0", "const1"):
            reconnect[key] = tie(net)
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
        for (inst, pin), net in sorted(reconnect.items()):
            out.write("  {%s %s %s}\n" % (tcl(inst), tcl(pin), tcl(net)))
        out.write("}\n")

    print("patch: %d gates copied, %d database gates kept and rewired, %d pins reconnected, %d registers added, "
          "%d removed, %d nets new" % (len(copies), kept, len(reconnect), len(flops), len(removed_regs), len(new_nets)))


if __name__ == "__main__":
    main()
