#!/usr/bin/env python3
"""Sign-off power of the routed block by kind, unit, register group and clock branch."""
import argparse
import collections
import functools
import itertools
import json
import operator
import os
import re
import sys
import tomllib

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import area_table  # noqa: E402

MACROS = ("fakeram",)
ENABLE_SUFFIXES = ("$_DFFE", "$_SDFFE", "$_SDFFCE")
PORT_GATES = ("u_ctrl.u_send.g_skid", "u_frame.u_requeue.u_port_gate")
TOLERANCE_MW = 0.1
MIN_BITS = 8
SHARE_BINS = ((0.1, "under 10%"), (0.3, "10% to 30%"), (1.01, "over 30%"))
TSV_COLUMNS = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
FIGURES = ["power_mw", "clock_power_mw", "sequential_power_mw", "combinational_power_mw", "macro_power_mw"]


def fail(message):
    print(f"FAIL {message}")
    sys.exit(1)


def need(path):
    if not os.path.isfile(path):
        fail(f"missing input {path}")
    return path


def is_buffer(master):
    return area_table.is_buffer(master) or master.startswith("CKINV")


def is_inverter(master):
    return master.startswith(("INV", "CKINV"))


def enable_loaded(name):
    return any(suffix in name for suffix in ENABLE_SUFFIXES)


def mw(watts):
    return f"{1000 * watts:,.1f}"


def share(part, whole):
    return f"{100 * part / whole:.1f}%" if whole else "n/a"


def percent(fraction):
    return "under 0.1%" if 0 < fraction < 0.0005 else f"{100 * fraction:.1f}%"


def list_table(title, header, rows, widths=None):
    lines = [f".. list-table:: {title}", "   :header-rows: 1"]
    if widths:
        lines.append(f"   :widths: {' '.join(str(width) for width in widths)}")
    lines.append("")
    for row in [header] + rows:
        lines.append(f"   * - {row[0]}")
        lines += [f"     - {cell}" if str(cell) else "     -" for cell in row[1:]]
    return lines + [""]


# INPUTS
def read_instances(path):
    power = {}
    with open(need(path)) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header != TSV_COLUMNS:
            fail(f"{path}: header is not {' '.join(TSV_COLUMNS)}")
        for number, line in enumerate(handle, 2):
            fields = line.rstrip("\n").split("\t")
            try:
                if len(fields) != len(TSV_COLUMNS):
                    raise ValueError
                *_, total = [float(field) for field in fields[2:]]
            except ValueError:
                fail(f"{path} line {number} does not parse: {line.strip()[:80]}")
            if fields[0] in power:
                fail(f"{path} line {number}: {fields[0]} is listed twice")
            power[fields[0]] = (fields[1], total)
    if not power:
        fail(f"{path} lists no instance")
    return power


def read_figures(path):
    try:
        with open(need(path)) as handle:
            report = json.load(handle)
    except json.JSONDecodeError as error:
        fail(f"{path} does not parse: {error}")
    figures = {}
    for source in (report.get("figures", {}), report.get("checks", {}).get("power", {}).get("figures", {})):
        for name, value in source.items():
            figures.setdefault(name, value.get("value") if isinstance(value, dict) else value)
    missing = [name for name in FIGURES if not isinstance(figures.get(name), (int, float))]
    if missing:
        fail(f"{path} has no figure {', '.join(missing)}")
    return {name: float(figures[name]) for name in FIGURES}


def read_adders(path):
    try:
        with open(need(path), "rb") as handle:
            limits = tomllib.load(handle)
    except tomllib.TOMLDecodeError as error:
        fail(f"{path} does not parse: {error}")
    adders = limits.get("power", {}).get("macro_mw")
    if not isinstance(adders, dict):
        fail(f"{path} has no [power.macro_mw] table")
    return {cell: float(value) for cell, value in adders.items()}


ACTIVITY_LINE = re.compile(r'set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$')


def read_activity(path):
    activity = {}
    trailer = False
    with open(need(path)) as handle:
        for number, line in enumerate(handle, 1):
            line = line.rstrip("\n")
            if trailer or not line.strip() or line.startswith("#"):
                continue
            # The file ends with the loop that applies the table in the timer.
            if line.startswith("foreach "):
                trailer = True
                continue
            match = ACTIVITY_LINE.match(line)
            try:
                toggles, duty = float(match.group(2)), float(match.group(3))
            except (AttributeError, ValueError):
                fail(f"{path} line {number} does not parse: {line[:80]}")
            activity[re.sub(r"\\(.)", r"\1", match.group(1))] = (toggles, duty)
    if not activity:
        fail(f"{path} holds no activity")
    return activity


def read_netlist(path):
    cells, outputs, _ = area_table.read_netlist(need(path))
    if not cells:
        fail(f"{path}: no cells found")
    # Bus pins of the macros come as concatenations, which area_table keeps as one string.
    for name, (master, pins) in cells.items():
        for pin, net in list(pins.items()):
            if net.startswith("{"):
                bits = [bit.strip() for bit in net.strip("{}").split(",")]
                del pins[pin]
                for index, bit in enumerate(bits):
                    pins[f"{pin}[{len(bits) - 1 - index}]"] = bit
    return cells, outputs


# CELL LOGIC
LOGIC_CACHE = {}


def function_name(master):
    return re.sub(r"x(p?\d+)f?$", "", master.split("_ASAP7")[0])


def logic_of(master, pins):
    """The cell's function on truth tables held as integers, or None for a cell not known here."""
    base = function_name(master)
    key = (base, tuple(sorted(pins)))
    if key in LOGIC_CACHE:
        return LOGIC_CACHE[key]
    letters = collections.defaultdict(list)
    for pin in sorted(pins):
        letters[pin[0]].append(pin)

    def every(values):
        return functools.reduce(operator.and_, values)

    def either(values):
        return functools.reduce(operator.or_, values)

    logic = None
    if base in ("INV", "CKINVDC"):
        logic = lambda value, ones: ones ^ value["A"]
    elif base == "BUF" or re.fullmatch(r"HB\d", base):
        logic = lambda value, ones: value["A"]
    elif re.fullmatch(r"N?(AND|OR)\d", base):
        combine = every if "AND" in base else either
        invert = base.startswith("N")
        logic = lambda value, ones: combine([value[pin] for pin in pins]) ^ (ones if invert else 0)
    elif base in ("XOR2", "XNOR2"):
        invert = base == "XNOR2"
        logic = lambda value, ones: value["A"] ^ value["B"] ^ (ones if invert else 0)
    elif base in ("MAJ", "MAJI"):
        invert = base == "MAJI"
        logic = lambda value, ones: ((value["A"] & value["B"]) | (value["A"] & value["C"])
                                     | (value["B"] & value["C"])) ^ (ones if invert else 0)
    else:
        match = re.fullmatch(r"(AO|OA)(I?)(\d+)", base)
        if match:
            sizes = [int(digit) for digit in match.group(3)]
            order = "ABCDEFG"[:len(sizes)]
            if sorted(letters) == list(order) and [len(letters[letter]) for letter in order] == sizes:
                inner, outer = (every, either) if match.group(1) == "AO" else (either, every)
                invert = bool(match.group(2))
                logic = lambda value, ones: outer([inner([value[pin] for pin in letters[letter]])
                                                   for letter in order]) ^ (ones if invert else 0)
    LOGIC_CACHE[key] = logic
    return logic


def truth_table(expression, tables, ones):
    if expression[0] == "q":
        return tables[0] ^ (ones if expression[1] else 0)
    if expression[0] == "v":
        return tables[expression[1] + 1] ^ (ones if expression[2] else 0)
    _, master, inverted, inputs = expression
    values = {pin: truth_table(item, tables, ones) for pin, item in inputs}
    return logic_of(master, list(values))(values, ones) ^ (ones if inverted else 0)


SELECT_CACHE = {}
MAX_INPUTS = 12


def selects(expression, count, tied, d_inverted):
    """Single inputs that decide a register's next value: (input, level, sort) with sort one of
    'constant' (the input forces a constant), 'decide' (it makes the value independent of the
    register) and 'hold' (it keeps the register's value while no constant is forced)."""
    key = (expression, count, tied, d_inverted)
    if key in SELECT_CACHE:
        return SELECT_CACHE[key]

    # Truth tables over QN (variable 0) and the inputs, one bit a row.
    rows = 1 << (count + 1)
    ones = (1 << rows) - 1
    tables = []
    for variable in range(count + 1):
        width = 1 << variable
        table, span = ((1 << width) - 1) << width, 2 * width
        while span < rows:
            table |= table << span
            span *= 2
        tables.append(table)
    result = truth_table(expression, tables, ones) ^ (ones if d_inverted else 0)
    low_qn = ones ^ tables[0]
    differs = (result ^ (result >> 1)) & low_qn

    def where(index, level):
        return tables[index + 1] if level else ones ^ tables[index + 1]

    found = []
    for index, level in itertools.product(range(count), (False, True)):
        if index in tied:
            continue
        rows_here = where(index, level)
        if not differs & rows_here:
            constant = result & rows_here in (0, rows_here)
            found.append((index, level, "constant" if constant else "decide"))
    quiet = ones
    for index, level, sort in found:
        if sort == "constant":
            quiet &= ones ^ where(index, level)
    # A hold keeps the next value equal to Q, the inverse of QN.
    keeps = ones ^ (result ^ tables[0] ^ ones)
    forced = {index for index, _, sort in found if sort == "constant"}
    for index, level in itertools.product(range(count), (False, True)):
        if index in tied or index in forced:
            continue
        rows_here = where(index, level) & quiet
        if rows_here and keeps & rows_here == rows_here:
            found.append((index, level, "hold"))
    SELECT_CACHE[key] = found
    return found


# CLASSIFICATION
class Block:
    def __init__(self, cells):
        self.cells = cells
        self.driver, self.kind, _ = area_table.classify(cells, {}, MACROS)
        self.readers = collections.defaultdict(list)
        self.output_pin = {}
        for name, (master, pins) in cells.items():
            for pin, net in pins.items():
                if pin in area_table.OUTPUT_PINS and not master.startswith(MACROS):
                    self.output_pin[net] = (name, pin)
                else:
                    self.readers[net].append((name, pin))
            if self.kind[name] == "logic" and master.startswith("CKINV"):
                self.kind[name] = "buffer/inv"
        self.trace_outputs()
        self.find_hold_muxes()
        self.find_read_muxes()
        self.trace_clocks()

    def trace_outputs(self):
        """Every net that carries a register's output through buffers and inverters."""
        self.own_output = {}
        for name, (master, pins) in self.cells.items():
            if self.kind[name] != "register":
                continue
            stack = [pins.get("QN")]
            while stack:
                net = stack.pop()
                if net is None or net in self.own_output:
                    continue
                self.own_output[net] = name
                for reader, pin in self.readers[net]:
                    if pin == "A" and self.is_plain_buffer(reader):
                        stack.append(self.cells[reader][1]["Y"])

    def is_plain_buffer(self, name):
        return is_buffer(self.cells[name][0]) and self.kind[name] in ("buffer/inv", "output inv")

    def root_of(self, net):
        """The net behind a chain of buffers and inverters, and whether the chain inverts."""
        inverted = False
        for _ in range(32):
            source = self.driver.get(net)
            if source is None or not self.is_plain_buffer(source):
                break
            inverted ^= is_inverter(self.cells[source][0])
            net = self.cells[source][1]["A"]
        return net, inverted

    def find_hold_muxes(self):
        self.hold_of = {}
        self.d_inverted = {}
        self.recovered = 0
        for name, (master, pins) in self.cells.items():
            if self.kind[name] != "register" or not enable_loaded(name):
                continue
            net, inverted = self.root_of(pins.get("D"))
            source = self.driver.get(net)
            if source is None or self.kind[source] not in ("hold mux", "logic", "read mux"):
                continue
            reads = [item for pin, item in self.cells[source][1].items() if pin not in area_table.OUTPUT_PINS]
            if any(self.own_output.get(item) == name for item in reads):
                if self.kind[source] != "hold mux":
                    self.kind[source] = "hold mux"
                    self.recovered += 1
                self.hold_of[name] = source
                self.d_inverted[name] = inverted

    def find_read_muxes(self):
        self.relabelled = 0
        for name, (master, pins) in self.cells.items():
            if self.kind[name] != "logic":
                continue
            groups = {area_table.group_of(self.own_output[net]) for pin, net in pins.items()
                      if pin not in area_table.OUTPUT_PINS and net in self.own_output}
            if len(groups) >= 2:
                self.kind[name] = "read mux"
                self.relabelled += 1

    def trace_clocks(self):
        self.clock_buffers, self.clock_gates, self.clocked, self.macro_clocks = {}, {}, {}, {}
        self.parent, self.strays = {}, []
        stack = [(port, port, None, None) for port in ("clk", "pclk")]
        seen = set()
        while stack:
            net, port, gate, parent = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            for reader, pin in self.readers[net]:
                master = self.cells[reader][0]
                if is_buffer(master) and pin == "A":
                    self.kind[reader] = "clock buffer"
                    self.clock_buffers[reader] = gate
                    stack.append((self.cells[reader][1]["Y"], port, gate, reader))
                elif area_table.is_gate(master) and pin == "CLK":
                    self.clock_gates[reader] = port
                    stack.append((self.cells[reader][1]["GCLK"], port, reader, reader))
                elif area_table.is_register(master) and pin == "CLK":
                    self.clocked[reader] = (port, gate)
                elif master.startswith(MACROS):
                    self.macro_clocks[reader] = gate
                else:
                    self.strays.append((reader, pin))
                    continue
                self.parent[reader] = parent

    # ENABLES
    def depends_on(self, net, register, depth=4):
        frontier = [net]
        for _ in range(depth + 1):
            if any(self.own_output.get(item) == register for item in frontier):
                return True
            following = []
            for item in frontier:
                source = self.driver.get(item)
                if source is not None and self.kind[source] not in ("register", "clock gate", "macro"):
                    following += [value for pin, value in self.cells[source][1].items()
                                  if pin not in area_table.OUTPUT_PINS]
            frontier = following
        return False

    def expandable(self, net):
        source = self.driver.get(net)
        if source is None or self.kind[source] in ("register", "clock gate", "macro", "clock buffer", "tap"):
            return None
        master, pins = self.cells[source]
        inputs = [pin for pin in pins if pin not in area_table.OUTPUT_PINS]
        return source if logic_of(master, inputs) is not None else None

    def hold_expression(self, register):
        """The hold mux as an expression of the register's QN and of free nets. An input is expanded
        into its driver when it depends on the register itself (counters and toggles) or shares a
        source with another input (an enable merged with the data), so that the inputs left are
        independent enough to be read one at a time."""
        qn = self.cells[register][1]["QN"]
        mux = self.hold_of[register]
        if self.expandable(self.cells[mux][1].get("Y")) != mux:
            return None, [], frozenset()
        expand = set()

        def build(net, depth):
            root, inverted = self.root_of(net)
            if root == qn:
                return ("q", inverted)
            dependent = self.depends_on(root, register)
            source = self.expandable(root)
            if (dependent or root in expand) and depth > 0 and source:
                master, pins = self.cells[source]
                inputs = tuple((pin, build(value, depth - 1)) for pin, value in sorted(pins.items())
                               if pin not in area_table.OUTPUT_PINS)
                return ("cell", function_name(master), inverted, inputs)
            if root not in leaves:
                leaves.append(root)
            if dependent:
                tied.add(leaves.index(root))
            return ("v", leaves.index(root), inverted)

        for _ in range(3):
            leaves, tied = [], set()
            master, pins = self.cells[mux]
            expression = ("cell", function_name(master), False,
                          tuple((pin, build(value, 3)) for pin, value in sorted(pins.items())
                                if pin not in area_table.OUTPUT_PINS))
            shared = set()
            for leaf in leaves:
                source = self.expandable(leaf)
                if source and leaf not in expand:
                    roots = {self.root_of(value)[0] for pin, value in self.cells[source][1].items()
                             if pin not in area_table.OUTPUT_PINS}
                    if roots & (set(leaves) - {leaf}):
                        shared.add(leaf)
            if not shared:
                break
            expand |= shared
        return expression, leaves, frozenset(tied)

    def enable_of(self, register, duty_of):
        """(net of the main select, load share or None) of an enable-loaded register, or None."""
        if register not in self.hold_of:
            return None
        expression, leaves, tied = self.hold_expression(register)
        if expression is None or len(leaves) > MAX_INPUTS:
            return None
        found = selects(expression, len(leaves), tied, self.d_inverted[register])

        def chance(index, level):
            duty = duty_of(leaves[index])
            return None if duty is None else (duty if level else 1 - duty)

        decides = [(index, level) for index, level, sort in found if sort == "decide"]
        holds = [(index, level) for index, level, sort in found if sort == "hold"]
        # Only the main select counts. A second one is mostly the data merged into the mux, and
        # rarely a set beside a clear, so the share is a lower bound.
        if decides:
            main = max(decides, key=lambda item: chance(*item) or 0.0)
            load = chance(*main)
        elif holds:
            main = min(holds, key=lambda item: 1 - (chance(*item) or 0.0))
            load = None if chance(*main) is None else 1 - chance(*main)
        else:
            return None
        return leaves[main[0]], load


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--instances", required=True, help="instances.tsv of the sign-off power run")
    parser.add_argument("--report", required=True, help="report.json of the sign-off run")
    parser.add_argument("--limits", required=True, help="limits file with [power.macro_mw]")
    parser.add_argument("--activity", required=True, help="activity.tcl of the workload run")
    parser.add_argument("--netlist", required=True, help="routed flat netlist")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    power = read_instances(args.instances)
    figures = read_figures(args.report)
    adders = read_adders(args.limits)
    activity = read_activity(args.activity)
    cells, outputs = read_netlist(args.netlist)

    # netlist against the power table
    absent = sorted(set(power) - set(cells))
    unpowered = sorted(set(cells) - set(power))
    if absent or unpowered:
        fail(f"the power table and the netlist differ: {len(absent)} instances of {args.instances} are not in "
             f"{args.netlist} {absent[:3]}, {len(unpowered)} cells of the netlist have no power {unpowered[:3]}")
    changed = [name for name, (master, _) in cells.items() if power[name][0] != master]
    if changed:
        fail(f"{len(changed)} instances have another cell in {args.instances} than in the netlist, "
             f"first {changed[0]}")

    # RECONCILIATION
    cells_w = sum(total for _, total in power.values())
    macros = sorted(name for name, (master, _) in cells.items() if master.startswith(MACROS))
    adder_of = {name: adders.get(cells[name][0], 0.0) / 1000 for name in macros}
    adder_w = sum(adder_of.values())
    total_w = cells_w + adder_w
    miss_mw = 1000 * total_w - figures["power_mw"]
    line = (f"instances {1000 * cells_w:.2f} mW + {len(macros)} macro adders {1000 * adder_w:.2f} mW "
            f"= {1000 * total_w:.2f} mW against sign-off power_mw {figures['power_mw']:.2f} mW "
            f"(difference {miss_mw:+.3f} mW, allowed {TOLERANCE_MW} mW)")
    if abs(miss_mw) > TOLERANCE_MW:
        fail(f"reconciliation misses: {line}")
    print(f"reconciled: {line}")

    block = Block(cells)
    kind = block.kind
    unit = area_table.attribute(cells, outputs, block.driver, kind, MACROS)
    watts = {name: power[name][1] + adder_of.get(name, 0.0) for name in cells}

    # Activity is keyed by pin and port, not by net.
    def duty_of(net):
        keys = [net]
        if net in block.output_pin:
            keys.insert(0, "{}.{}".format(*block.output_pin[net]))
        keys += [f"{reader}.{pin}" for reader, pin in block.readers.get(net, [])[:4]]
        for key in keys:
            if key in activity:
                return activity[key][1]
        return None

    lines = [f".. Generated by scripts/power_breakdown.py from {args.report}; do not edit.", "",
             f"Sign-off's {figures['power_mw']:.1f} mW is the power of every instance plus the fixed adder "
             f"of each macro: {line}.", ""]

    # BY KIND
    by_kind = collections.defaultdict(float)
    count_of_kind = collections.Counter()
    for name in cells:
        by_kind[kind[name]] += power[name][1]
        count_of_kind[kind[name]] += 1
    rows = []
    for label, kinds in [("flops", ["register"]), ("clock tree buffers", ["clock buffer"]),
                         ("clock gates", ["clock gate"]), ("hold multiplexers", ["hold mux"]),
                         ("read multiplexers", ["read mux"]), ("output inverters", ["output inv"]),
                         ("other logic (buffers and logic)", ["buffer/inv", "logic"])]:
        part = sum(by_kind[item] for item in kinds)
        rows.append([label, f"{sum(count_of_kind[item] for item in kinds):,}", mw(part), share(part, total_w)])
    rows.append(["macros, Liberty power", f"{len(macros)}", mw(by_kind["macro"]), share(by_kind["macro"], total_w)])
    rows.append(["macros, fixed adder", f"{len(macros)}", mw(adder_w), share(adder_w, total_w)])
    rows.append(["taps, fillers and decaps", f"{count_of_kind['tap']:,}", mw(by_kind["tap"]),
                 share(by_kind["tap"], total_w)])
    rows.append(["total", f"{len(cells):,}", mw(total_w), "100.0%"])
    lines += ["Power by kind of cell, from the workload test at the typical corner:", ""]
    lines += list_table("Power by kind", ["Kind", "Cells", "Power (mW)", "Share"], rows, (40, 15, 15, 15))

    rows = []
    for part, kinds, label in [
            ("clock", ["clock buffer", "clock gate"], "clock tree buffers and clock gates"),
            ("sequential", ["register"], "flops"),
            ("combinational", ["hold mux", "read mux", "output inv", "buffer/inv", "logic", "tap"],
             "all other standard cells"),
            ("macro", ["macro"], "macros and their adder")]:
        here = sum(by_kind[item] for item in kinds) + (adder_w if part == "macro" else 0.0)
        rows.append([part, f"{figures[part + '_power_mw']:.1f}", mw(here), label])
    rows.append(["total", f"{figures['power_mw']:.1f}", mw(total_w), ""])
    lines += ["Sign-off's own four parts, beside the same kinds summed from the table above:", ""]
    lines += list_table("Sign-off parts", ["Part", "Sign-off (mW)", "This breakdown (mW)", "Kinds"], rows,
                        (20, 20, 20, 40))

    # BY UNIT
    columns = [("Flops", ["register"]), ("Hold muxes", ["hold mux"]), ("Read muxes", ["read mux"]),
               ("Output inverters", ["output inv"]), ("Clock buffers", ["clock buffer"]),
               ("Clock gates", ["clock gate"]), ("Other logic", ["buffer/inv", "logic", "tap"]),
               ("Macros", ["macro"])]
    unit_kind = collections.defaultdict(float)
    for name in cells:
        unit_kind[(unit[name], kind[name])] += watts[name]
    used = {unit[name] for name in cells if kind[name] != "tap" or watts[name]}
    order = [label for label in dict.fromkeys(label for _, label in area_table.UNITS) if label in used]
    order += sorted(used - set(order))
    rows = []
    for label in order:
        values = [sum(unit_kind[(label, item)] for item in kinds) for _, kinds in columns]
        rows.append([label] + [mw(value) for value in values] + [mw(sum(values)), share(sum(values), total_w)])
    totals = [sum(unit_kind[(label, item)] for label in order for item in kinds) for _, kinds in columns]
    rows.append(["total"] + [mw(value) for value in totals] + [mw(total_w), "100.0%"])
    unread = sum(1 for name in cells if unit[name] == "unread")
    lines += ["Power by unit and kind in mW. Flops, gates and macros belong to the unit of their RTL name, and "
              "other cells to the unit of the nearest flop, gate, macro or output port that they feed, so a clock "
              "buffer that feeds several units is counted in one of them. Macros include their fixed adder."
              + (f" The {unread} cells that feed nothing with a unit are listed as unread." if unread else ""), ""]
    lines += list_table("Power by unit", ["Unit"] + [label for label, _ in columns] + ["Total", "Share"], rows)

    # FLOP CLASSES
    flops = [name for name in cells if kind[name] == "register"]
    gated = {name for name in flops if block.clocked.get(name, (None, None))[1]}
    hold_of = block.hold_of
    classes = [
        ("behind a clock gate", [name for name in flops if name in gated]),
        ("loaded on an enable through a hold mux", [name for name in flops if name not in gated and name in hold_of]),
        ("loaded on an enable, hold folded into other logic",
         [name for name in flops if name not in gated and enable_loaded(name) and name not in hold_of]),
        ("loaded in every cycle", [name for name in flops if name not in gated and not enable_loaded(name)]),
    ]
    flop_w = sum(watts[name] for name in flops)
    rows = []
    for label, members in classes:
        part = sum(watts[name] for name in members)
        holds = [hold_of[name] for name in members if name in hold_of]
        rows.append([label, f"{len(members):,}", mw(part), share(part, flop_w),
                     mw(sum(watts[mux] for mux in holds)) if holds else "n/a"])
    rows.append(["all flops", f"{len(flops):,}", mw(flop_w), "100.0%",
                 mw(sum(watts[hold_of[name]] for name in flops if name in hold_of))])
    both = sum(1 for name in gated if name in hold_of)
    lines += ["Flops by how they load. A flop whose clock pin is reached through a clock gate is counted as "
              f"gated even when it also loads on an enable ({both:,} flops do, and their hold muxes are "
              "counted with them). Synthesis names the flops that load on an enable, and for a few of them the "
              "hold function is folded into other logic (counters), with no separate hold mux.", ""]
    lines += list_table("Flops by loading", ["Flops", "Count", "Flop power (mW)", "Share of flop power",
                                             "Hold mux power (mW)"], rows, (40, 12, 16, 16, 16))

    # ENABLE GROUPS
    members_of = collections.defaultdict(list)
    for name in flops:
        if enable_loaded(name):
            members_of[area_table.group_of(name)].append(name)
    cycle_rate = {port: activity[port][0] / 2 for port in ("clk", "pclk") if activity.get(port, (0,))[0] > 0}

    def change_share(name):
        port = block.clocked.get(name, (None,))[0]
        changes = activity.get(f"{name}.QN", (None,))[0]
        return None if changes is None or port not in cycle_rate else changes / cycle_rate[port]

    groups = []
    for group, members in members_of.items():
        enables = {}
        for name in members:
            found = block.enable_of(name, duty_of)
            if found is None:
                continue
            net, load = found
            if net not in enables or (load is not None and (enables[net] is None or load > enables[net])):
                enables[net] = load
        loads = [load for load in enables.values() if load is not None]
        changes = [share for share in map(change_share, members) if share is not None]
        holds = [hold_of[name] for name in members if name in hold_of]
        groups.append({
            "group": group, "bits": len(members), "flops": sum(watts[name] for name in members),
            "holds": sum(watts[mux] for mux in holds), "hold_count": len(holds), "enables": enables,
            "load": max(loads) if loads else None, "gated": sum(1 for name in members if name in gated),
            "changes": max(changes) if changes else None,
        })
    groups.sort(key=lambda item: -item["flops"])
    shown = [item for item in groups if item["bits"] >= MIN_BITS]
    missing = collections.Counter()
    low = []
    rows = []
    for item in shown:
        if not item["hold_count"]:
            net_text, load_text = "no hold mux", "not known"
            missing["no hold mux"] += 1
        elif not item["enables"]:
            net_text, load_text = "not found", "not known"
            missing["not found"] += 1
        else:
            known = {net: load for net, load in item["enables"].items() if load is not None}
            best = max(known, key=known.get) if known else next(iter(item["enables"]))
            count = len(item["enables"])
            net_text = f"``{best}``" + (f" ({count} enables)" if count > 1 else "")
            if item["load"] is None:
                load_text = "no activity"
                missing["no activity"] += 1
            else:
                load_text = percent(item["load"])
                if item["changes"] is not None and item["changes"] > item["load"] + 0.005:
                    low.append(item["group"])
        rows.append([f"``{item['group']}``", area_table.unit_of(item["group"]), f"{item['bits']:,}",
                     f"{item['gated']:,}", mw(item["flops"]), mw(item["holds"]) if item["hold_count"] else "none",
                     net_text, load_text,
                     "no activity" if item["changes"] is None else percent(item["changes"])])
    lines += [f"Register groups of {MIN_BITS} or more bits that load on an enable, by flop power. The load share "
              "is the fraction of cycles in which a group loads, taken from the duty of the select input of its "
              "hold muxes in the workload test, or from its low time for a select that loads when low. Where a "
              "hold mux has more than one select (a set beside a clear), only the main one is counted, and a "
              "select that only forces a constant (a reset) is not taken for the enable. Buffered copies of one "
              "select count as one enable, and where a group's hold muxes read several enables the largest share "
              "is shown. The last column gives the share of cycles in which the group's busiest bit changes, "
              "which the load share cannot be below. Bits behind a clock gate load only in the cycles in which "
              "their clock also runs.", ""]
    if rows:
        lines += list_table("Enable-loaded register groups",
                            ["Group", "Unit", "Bits", "Bits behind a gate", "Flops (mW)", "Hold muxes (mW)",
                             "Enable net", "Load share", "Busiest bit changes"], rows, (28, 13, 6, 7, 8, 8, 14, 8, 8))
    notes = [f"{missing['no activity']} of the {len(shown)} groups have no activity entry for their enable net."]
    if missing["no hold mux"]:
        notes.append(f"{missing['no hold mux']} groups have no separate hold mux, so their share is not known.")
    if missing["not found"]:
        notes.append(f"{missing['not found']} groups have hold muxes whose enable was not found.")
    if low:
        notes.append(f"In {len(low)} groups a bit changes in more cycles than the load share shown, so that share "
                     f"is too low: {', '.join(f'``{name}``' for name in low)}.")
    lines += [" ".join(notes), ""]

    rows = []
    lower = 0.0
    for upper, label in SHARE_BINS:
        members = [item for item in shown if item["load"] is not None and lower <= item["load"] < upper]
        rows.append([label, f"{len(members)}", f"{sum(item['bits'] for item in members):,}",
                     mw(sum(item["flops"] for item in members)), mw(sum(item["holds"] for item in members))])
        lower = upper
    members = [item for item in shown if item["load"] is None]
    if members:
        rows.append(["not known", f"{len(members)}", f"{sum(item['bits'] for item in members):,}",
                     mw(sum(item["flops"] for item in members)), mw(sum(item["holds"] for item in members))])
    rows.append(["all listed", f"{len(shown)}", f"{sum(item['bits'] for item in shown):,}",
                 mw(sum(item["flops"] for item in shown)), mw(sum(item["holds"] for item in shown))])
    rest = [item for item in groups if item["bits"] < MIN_BITS]
    lines += ["The same groups by load share:", ""]
    lines += list_table("Enable-loaded groups by load share",
                        ["Load share", "Groups", "Bits", "Flops (mW)", "Hold muxes (mW)"], rows)
    lines += [f"The {len(rest):,} smaller groups ({sum(item['bits'] for item in rest):,} bits) hold "
              f"{mw(sum(item['flops'] for item in rest))} mW of flops and {mw(sum(item['holds'] for item in rest))} "
              "mW of hold muxes.", ""]

    # CLOCK TREE
    sinks = collections.defaultdict(set)
    for sink in list(block.clocked) + list(block.macro_clocks) + list(block.clock_gates):
        sort = "flop" if sink in block.clocked else "macro" if sink in block.macro_clocks else "gate"
        node = block.parent.get(sink)
        while node in block.clock_buffers and sort not in sinks[node]:
            sinks[node].add(sort)
            node = block.parent.get(node)
    root = set()
    for port in ("clk", "pclk"):
        net = port
        while len(block.readers[net]) == 1 and block.readers[net][0][0] in block.clock_buffers:
            root.add(block.readers[net][0][0])
            net = cells[block.readers[net][0][0]][1]["Y"]

    def gated_branch(gate):
        if gate.startswith(PORT_GATES):
            return "behind the port-facing gates"
        return "behind the RTL's clock gates" if gate.endswith("u_icg") else "behind other clock gates"

    branches = {label: {"buffers": [], "gates": [], "flops": 0, "macros": 0} for label in [
        "root (port to the first split)", "shared trunk", "macro channels", "behind the RTL's clock gates",
        "behind the port-facing gates", "behind other clock gates", "ungated branches to flops"]}
    for name, gate in block.clock_buffers.items():
        if name in root:
            label = "root (port to the first split)"
        elif gate:
            label = gated_branch(gate)
        elif sinks[name] == {"macro"}:
            label = "macro channels"
        elif sinks[name] == {"flop"}:
            label = "ungated branches to flops"
        else:
            label = "shared trunk"
        branches[label]["buffers"].append(name)
    for gate in block.clock_gates:
        branches[gated_branch(gate)]["gates"].append(gate)
    for name, (port, gate) in block.clocked.items():
        branches[gated_branch(gate) if gate else "ungated branches to flops"]["flops"] += 1
    for name, gate in block.macro_clocks.items():
        branches[gated_branch(gate) if gate else "macro channels"]["macros"] += 1
    buffer_w = sum(watts[name] for name in block.clock_buffers)
    gate_w = sum(watts[name] for name in block.clock_gates)
    rows = []
    for label, branch in branches.items():
        if not any(branch.values()):
            continue
        buffers = sum(watts[name] for name in branch["buffers"])
        gates = sum(watts[name] for name in branch["gates"])
        runs = [activity[f"{gate}.GCLK"][0] / (2 * cycle_rate[block.clock_gates[gate]])
                for gate in branch["gates"]
                if f"{gate}.GCLK" in activity and block.clock_gates[gate] in cycle_rate]
        rows.append([label, f"{len(branch['gates'])}", f"{len(branch['buffers']):,}", mw(buffers),
                     mw(gates) if branch["gates"] else "n/a", mw(buffers + gates),
                     share(buffers + gates, buffer_w + gate_w), f"{branch['flops']:,}", f"{branch['macros']}",
                     f"{100 * sum(runs) / len(runs):.1f}%" if runs else "n/a"])
    rows.append(["total", f"{len(block.clock_gates)}", f"{len(block.clock_buffers):,}", mw(buffer_w), mw(gate_w),
                 mw(buffer_w + gate_w), "100.0%", f"{len(block.clocked):,}", f"{len(block.macro_clocks)}", ""])
    lines += ["Clock tree power by branch, traced from the clk and pclk ports through buffers and clock gates. "
              "The root runs from a port to the first buffer with more than one load, and the shared trunk holds "
              "the buffers that feed more than one sort of sink (flops, gates or macro channels). A gated branch "
              "holds its gates and every buffer behind them, and its clock runs in the mean share of cycles of "
              "its gates' outputs. The flops' own clock-pin power is part of their internal power and cannot be "
              "separated from it, so it stays with the flops.", ""]
    lines += list_table("Clock tree by branch",
                        ["Branch", "Gates", "Buffers", "Buffers (mW)", "Gates (mW)", "Total (mW)", "Share",
                         "Flops", "Macros", "Clock runs"], rows, (24, 7, 8, 9, 9, 9, 8, 9, 7, 10))

    # UNPLACED CELLS
    notes = []
    if block.strays:
        notes.append(f"{len(block.strays)} cells read a clock net on a pin that is not a clock pin, "
                     f"first ``{block.strays[0][0]}`` pin {block.strays[0][1]}.")
    unclocked = [name for name in flops if name not in block.clocked]
    if unclocked:
        notes.append(f"{len(unclocked)} flops are not reached from a clock port, first ``{unclocked[0]}``.")
    homeless = [name for name in flops if unit[name] == "top"]
    if homeless:
        notes.append(f"{len(homeless)} flops have no unit, first ``{homeless[0]}``.")
    notes.append(f"Beyond scripts/area_table.py, {block.recovered} hold muxes were found behind buffers that the "
                 f"router inserted, and {block.relabelled:,} cells that read buffered outputs of two or more "
                 "register groups were counted as read muxes.")
    lines += [" ".join(notes), ""]

    with open(args.out, "w") as handle:
        handle.write("\n".join(lines))
    return 0


if __name__ == "__main__":
    sys.exit(main())
