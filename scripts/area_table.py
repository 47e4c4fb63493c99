#!/usr/bin/env python3
"""Standard-cell area of a flat netlist by unit and by kind, and its register groups.

Reads a flat gate-level Verilog netlist (synthesis, floorplan or any later stage) and the
Liberty files that give its cells' areas, and prints reStructuredText tables:

* area and cell count by unit, with each unit's share of the standard-cell area;
* area by kind: registers, hold multiplexers, register output inverters, read
  multiplexers, clock gates, buffers and inverters, other logic, taps;
* the register groups of more than --min-bits bits that load on an enable, by width, with
  their enable nets and whether they sit behind a clock gate;
* with --compare, the same by unit and kind for a second netlist beside the first.

How cells are counted
  Registers carry the RTL's hierarchical names, so a register's unit is read off its name.
  Combinational cells have flat names: each is given to the unit of the nearest register,
  clock gate, macro or output port that it feeds, by a breadth-first walk backwards from
  every such sink at once (a cell that feeds several units goes to the one that reaches it
  first, in netlist order on a tie).

Kinds
  register       a flip-flop, plain or scan
  hold mux       the cell that drives the D pin of a register loaded on an enable and reads
                 that register's own output: the multiplexer that holds the value (it may also
                 hold a gate of the data logic that synthesis merged into it)
  output inv     an inverter that turns a register's QN into its true output (the kit's
                 flip-flops have QN only)
  read mux       a cell, not of the kinds above, that reads the outputs of registers of two
                 or more register groups: the first level of a read multiplexer
  clock gate     an integrated clock-gating cell
  buffer/inv     other buffers and inverters
  logic          all other standard cells
  tap            tap cells (counted by the floorplan report, not by synthesis)
"""
import argparse
import collections
import gzip
import re
import sys

UNITS = [
    # (name prefix of the register, unit)
    ("u_walk.g_walker", "walkers"),
    ("u_walk.u_xbar", "crossbar"),
    ("u_walk.g_bank", "banks (free lists, prefetch queues)"),
    ("u_walk.g_write", "bank write ports"),
    ("u_walk", "walk control"),
    ("u_ctrl.u_pmap", "packet map"),
    ("u_ctrl.u_reclaim", "reclaim"),
    ("u_ctrl.u_events", "decision stage (events)"),
    ("u_ctrl.u_send", "send"),
    ("u_ctrl.u_init", "initialisation"),
    ("u_ctrl", "control"),
    ("u_frame.u_stab", "stream table"),
    ("u_frame.u_dedup", "dedup"),
    ("u_frame.u_merge", "merge"),
    ("u_frame.u_requeue", "requeue"),
    ("u_frame", "frame control"),
    ("u_thru", "through-bus stations"),
    ("u_csr", "CSR"),
    ("u_core_reset", "reset synchronisers"),
    ("u_apb_reset", "reset synchronisers"),
]

PORT_UNITS = [
    ("snd_", "send"), ("rq_", "requeue"), ("loss_", "decision stage (events)"),
    ("ack_", "decision stage (events)"), ("dma_", "banks (free lists, prefetch queues)"),
    ("apb_", "CSR"), ("thru_", "through-bus stations"), ("scan_", "scan ports"),
]

OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "CON", "SN", "H", "L"}


def unit_of(name):
    name = name.lstrip("\\")
    for prefix, unit in UNITS:
        if name.startswith(prefix + ".") or name.startswith(prefix + "["):
            return unit
    return "top"


def port_unit(port):
    for prefix, unit in PORT_UNITS:
        if port.startswith(prefix):
            return unit
    return "top"


def read_areas(paths):
    areas = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            cell = None
            for line in handle:
                match = re.match(r"\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)", line)
                if match:
                    cell = match.group(1)
                    continue
                match = re.match(r"\s*area\s*:\s*([0-9.eE+-]+)", line)
                if match and cell and cell not in areas:
                    areas[cell] = float(match.group(1))
                    cell = None
    return areas


def read_netlist(path):
    text = open(path).read()
    body = text[text.find(");", text.find("module ")) + 2:]
    outputs = set()
    for match in re.finditer(r"\boutput\s+(?:\[\s*(\d+)\s*:\s*(\d+)\s*\]\s*)?([^;]+);", body):
        for name in match.group(3).split(","):
            name = name.strip()
            if match.group(1):
                high, low = int(match.group(1)), int(match.group(2))
                for bit in range(min(high, low), max(high, low) + 1):
                    outputs.add(f"{name}[{bit}]")
            else:
                outputs.add(name)
    cells = {}
    for match in re.finditer(r"\n\s*([A-Za-z]\w*)\s+(\\\S+|[\w$]+)\s*\((.*?)\);", body, re.S):
        master, name, pins = match.groups()
        if master in ("wire", "input", "output", "assign", "module", "endmodule", "inout"):
            continue
        cells[name.lstrip("\\")] = (master, dict(re.findall(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)", pins)))
    assigns = dict((a.strip(), b.strip()) for a, b in re.findall(r"\bassign\s+([^=]+?)\s*=\s*([^;]+);", body))
    return cells, outputs, assigns


def is_register(master):
    return master.startswith(("DFF", "SDF"))


def is_gate(master):
    return master.startswith("ICG")


def is_tap(master):
    return master.startswith(("TAPCELL", "FILLER", "DECAP"))


def is_buffer(master):
    return master.startswith(("BUF", "INV", "HB"))


def group_of(name):
    """The register group: the name without its last bit index and synthesis suffix."""
    name = name.lstrip("\\")
    name = re.sub(r"\$_\w+$", "", name)
    name = re.sub(r"\[\d+\]$", "", name)
    return name


def classify(cells, areas, macros):
    driver = {}
    for name, (master, pins) in cells.items():
        for pin, net in pins.items():
            if pin in OUTPUT_PINS and not master.startswith(tuple(macros)):
                driver[net] = name
    reg_of_q = {}      # net -> register group, for QN nets and their inverters
    for name, (master, pins) in cells.items():
        if is_register(master):
            reg_of_q[pins.get("QN")] = name
    inverter_of = {}
    for name, (master, pins) in cells.items():
        if master.startswith("INV") and pins.get("A") in reg_of_q:
            inverter_of[name] = reg_of_q[pins["A"]]
            reg_of_q[pins.get("Y")] = reg_of_q[pins["A"]]
    kind = {}
    enables = collections.defaultdict(collections.Counter)
    for name, (master, pins) in cells.items():
        if is_tap(master):
            kind[name] = "tap"
        elif is_register(master):
            kind[name] = "register"
        elif is_gate(master):
            kind[name] = "clock gate"
        elif master.startswith(tuple(macros)):
            kind[name] = "macro"
    for name, (master, pins) in cells.items():
        if kind.get(name) != "register" or "$_DFFE" not in name and "$_SDFFE" not in name and "$_SDFFCE" not in name:
            continue
        source = driver.get(pins.get("D"))
        if source and source not in kind:
            reads = [net for pin, net in cells[source][1].items() if pin not in OUTPUT_PINS]
            if any(reg_of_q.get(net) == name for net in reads):
                kind[source] = "hold mux"
                for net in reads:
                    if reg_of_q.get(net) != name:
                        enables[group_of(name)][net] += 1
    for name in inverter_of:
        kind.setdefault(name, "output inv")
    for name, (master, pins) in cells.items():
        if name in kind:
            continue
        groups = {group_of(reg_of_q[net]) for pin, net in pins.items()
                  if pin not in OUTPUT_PINS and net in reg_of_q}
        if is_buffer(master):
            kind[name] = "buffer/inv"
        elif len(groups) >= 2:
            kind[name] = "read mux"
        else:
            kind[name] = "logic"
    return driver, kind, enables


def attribute(cells, outputs, driver, kind, macros):
    """Unit of every cell: registers by name, the rest by the nearest sink that they feed."""
    unit = {}
    frontier = collections.deque()
    for name, (master, pins) in cells.items():
        if kind[name] in ("register", "clock gate", "macro", "tap"):
            unit[name] = unit_of(name) if kind[name] != "tap" else "taps"
            if kind[name] == "macro":
                unit[name] = unit_of(name)
            for pin, net in pins.items():
                if pin not in OUTPUT_PINS or kind[name] == "macro":
                    frontier.append((net, unit[name]))
    for port in sorted(outputs):
        frontier.append((port, port_unit(port)))
    while frontier:
        net, owner = frontier.popleft()
        source = driver.get(net)
        if source is None or source in unit:
            continue
        unit[source] = owner
        for pin, input_net in cells[source][1].items():
            if pin not in OUTPUT_PINS:
                frontier.append((input_net, owner))
    for name in cells:
        unit.setdefault(name, "unread")
    return unit


KINDS = ["register", "hold mux", "output inv", "read mux", "clock gate", "buffer/inv", "logic", "tap"]


def summarise(path, areas, macros):
    cells, outputs, _ = read_netlist(path)
    missing = sorted({m for m, _ in cells.values() if m not in areas})
    if missing:
        sys.exit(f"FAIL no area for {len(missing)} cells of {path}: {missing[:5]}")
    driver, kind, enables = classify(cells, areas, macros)
    unit = attribute(cells, outputs, driver, kind, macros)
    by_unit = collections.defaultdict(lambda: [0, 0.0, 0, 0.0])   # cells, area, registers, hold area
    by_kind = collections.defaultdict(lambda: [0, 0.0])
    unit_kind = collections.defaultdict(float)
    for name, (master, pins) in cells.items():
        if kind[name] == "macro":
            continue
        area = areas[master]
        entry = by_unit[unit[name]]
        entry[0] += 1
        entry[1] += area
        if kind[name] == "register":
            entry[2] += 1
        if kind[name] == "hold mux":
            entry[3] += area
        by_kind[kind[name]][0] += 1
        by_kind[kind[name]][1] += area
        unit_kind[(unit[name], kind[name])] += area
    return cells, kind, unit, enables, by_unit, by_kind, unit_kind


def table(headers, rows, widths=None):
    lines = [".. list-table::", "   :header-rows: 1", ""]
    for row in [headers] + rows:
        lines.append("   * - " + str(row[0]))
        for value in row[1:]:
            lines.append("     - " + str(value))
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("netlist")
    parser.add_argument("--libraries", required=True, help="file listing Liberty files, one a line")
    parser.add_argument("--lefs", nargs="*", default=[], help="LEF files, for cells without Liberty (taps)")
    parser.add_argument("--compare", help="a second netlist, shown beside the first")
    parser.add_argument("--min-bits", type=int, default=16)
    parser.add_argument("--groups", type=int, default=30, help="register groups to list")
    args = parser.parse_args()
    libraries = [line.strip() for line in open(args.libraries) if line.strip()]
    areas = read_areas(libraries)
    for path in args.lefs:
        macro = None
        for line in open(path):
            match = re.match(r"\s*MACRO\s+(\S+)", line)
            if match:
                macro = match.group(1)
            match = re.match(r"\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", line)
            if match and macro and macro not in areas:
                areas[macro] = float(match.group(1)) * float(match.group(2))
    macros = ("fakeram",)
    cells, kind, unit, enables, by_unit, by_kind, unit_kind = summarise(args.netlist, areas, macros)
    other = summarise(args.compare, areas, macros) if args.compare else None
    total = sum(v[1] for k, v in by_kind.items())
    print(f"Standard cells of {args.netlist}: {sum(v[0] for v in by_kind.values()):,} cells, {total:,.1f} um2"
          + (f" ({by_kind['tap'][1]:,.1f} um2 of taps)" if by_kind["tap"][0] else ""))
    print()
    headers = ["Unit", "Cells", "Area (um2)", "Share", "Registers", "Hold mux (um2)"]
    if other:
        headers += ["Area, second (um2)", "Change (um2)"]
    rows = []
    for name, (count, area, registers, hold) in sorted(by_unit.items(), key=lambda item: -item[1][1]):
        row = [name, f"{count:,}", f"{area:,.1f}", f"{100 * area / total:.1f}%", f"{registers:,}", f"{hold:,.1f}"]
        if other:
            second = other[4].get(name, [0, 0.0])[1]
            row += [f"{second:,.1f}", f"{second - area:+,.1f}"]
        rows.append(row)
    print(table(headers, rows))
    headers = ["Kind", "Cells", "Area (um2)", "Share"]
    if other:
        headers += ["Cells, second", "Area, second (um2)", "Change (um2)"]
    rows = []
    for name in KINDS:
        count, area = by_kind.get(name, [0, 0.0])
        row = [name, f"{count:,}", f"{area:,.1f}", f"{100 * area / total:.1f}%"]
        if other:
            count2, area2 = other[5].get(name, [0, 0.0])
            row += [f"{count2:,}", f"{area2:,.1f}", f"{area2 - area:+,.1f}"]
        rows.append(row)
    print(table(headers, rows))

    # register groups
    groups = collections.defaultdict(list)
    for name, (master, pins) in cells.items():
        if kind[name] == "register":
            groups[group_of(name)].append(name)
    gate_of = {}
    for name, (master, pins) in cells.items():
        if kind[name] == "clock gate":
            gate_of[pins.get("GCLK")] = name
    # a register is behind a gate if its clock net, through buffers, comes from a gate's output
    driver = {}
    for name, (master, pins) in cells.items():
        for pin, net in pins.items():
            if pin in OUTPUT_PINS:
                driver[net] = name

    def gated(reg):
        net = cells[reg][1].get("CLK")
        for _ in range(16):
            if net in gate_of:
                return True
            source = driver.get(net)
            if source is None or not is_buffer(cells[source][0]):
                return False
            net = cells[source][1].get("A")
        return False

    widths = collections.Counter()
    width_area = collections.Counter()
    listed = []
    enabled_bits = 0
    gated_bits = 0
    by_enable = collections.defaultdict(list)
    for group, members in groups.items():
        enabled = sum(1 for m in members if "$_DFFE" in m or "$_SDFFE" in m or "$_SDFFCE" in m)
        behind = sum(1 for m in members if gated(m))
        gated_bits += behind
        if not enabled:
            continue
        enabled_bits += enabled
        common = [net for net, count in enables[group].most_common() if count == enabled]
        key = common[0] if common else "-"
        by_enable[(unit_of(group), key)].append((group, enabled))
        listed.append((enabled, group, behind, key))
    per_unit = collections.defaultdict(lambda: [0, 0, 0, 0, 0, 0])
    for group, members in groups.items():
        entry = per_unit[unit_of(group)]
        enabled = sum(1 for m in members if "$_DFFE" in m or "$_SDFFE" in m or "$_SDFFCE" in m)
        behind = sum(1 for m in members if gated(m))
        entry[0] += len(members)
        entry[1] += enabled
        entry[2] += behind
        if enabled >= 16:
            entry[3] += 1
            entry[4] += enabled
        if enabled and behind:
            entry[5] += min(enabled, behind)
    rows = []
    for name, entry in sorted(per_unit.items(), key=lambda item: -item[1][0]):
        rows.append([name, f"{entry[0]:,}", f"{entry[1]:,}", f"{entry[2]:,}", f"{entry[5]:,}", entry[3], f"{entry[4]:,}"])
    print("Register bits by unit: all, loaded on an enable through a hold multiplexer, behind a clock gate, both, "
          "and the groups (one RTL register or array row) of 16 or more enable-loaded bits:")
    print()
    print(table(["Unit", "Bits", "On an enable", "Behind a gate", "Both", "Groups of 16+", "Their bits"], rows))
    print(f"Registers: {sum(len(m) for m in groups.values()):,} bits in {len(groups):,} groups; "
          f"{enabled_bits:,} bits load on an enable through a hold multiplexer; "
          f"{gated_bits:,} bits sit behind a clock gate.")
    print()
    shared = []
    for (owner, net), members in by_enable.items():
        bits = sum(width for _, width in members)
        if bits >= args.min_bits:
            shared.append((bits, owner, net, members))
    shared.sort(key=lambda item: -item[0])
    hold_area = collections.Counter()
    rows = []
    for bits, owner, net, members in shared[:args.groups]:
        names = ", ".join(sorted({re.sub(r"\[\d+\]", "[*]", g.split(".")[-1]) for g, _ in members}))
        rows.append([owner, net, f"{bits:,}", len(members), names[:90]])
    print(f"Enable nets shared by {args.min_bits} or more register bits of one unit "
          f"(the hold multiplexers' common select; '-' where their selects differ bit by bit), "
          f"{len(shared)} in all, the largest {min(len(shared), args.groups)}:")
    print()
    print(table(["Unit", "Enable net", "Bits", "Groups", "Registers"], rows))
    total_shared = sum(item[0] for item in shared)
    print(f"Bits on such shared enables: {total_shared:,}.")


if __name__ == "__main__":
    main()
