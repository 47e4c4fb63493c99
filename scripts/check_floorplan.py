#!/usr/bin/env python3
import argparse
import fnmatch
import re
import subprocess
import sys

UTILIZATION = 52.0
UTILIZATION_TOLERANCE = 1.0  # points, taps included: the one rule of the specification, as in make measure-util
ASPECT = 1.3
ASPECT_TOLERANCE = 0.02
CHANNEL_TOLERANCE = 0.5  # um
CLK_CHAINS = 15
PCLK_CHAINS = 1
TOP_SIGNAL_LAYER = 7
POWER_ONLY_LAYERS = {"M8", "M9"}
PIN_EDGES = [
    ("west", r"^(loss_|ack_|apb_|test_mode|scan_|clk$|rst_n$|pclk$|presetn$)"),
    ("east", r"^(snd_|rq_)"),
    ("north", r"^dma_n_"),
    ("south", r"^dma_s_"),
]
NEVER_LAST = ["*.meta*"]


# LEF
def read_lefs(paths):
    masters = {}
    for path in paths:
        name = None
        pin = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    name = words[1]
                    masters[name] = {"size": (0.0, 0.0), "class": "", "pins": {}}
                elif name is None:
                    continue
                elif words[0] == "SIZE" and pin is None:
                    masters[name]["size"] = (float(words[1]), float(words[3]))
                elif words[0] == "CLASS" and pin is None:
                    masters[name]["class"] = " ".join(words[1:]).rstrip(" ;")
                elif words[0] == "PIN":
                    pin = words[1]
                elif words[0] == "DIRECTION" and pin is not None:
                    masters[name]["pins"][pin] = words[1]
                elif words[0] == "END" and len(words) > 1:
                    if words[1] == pin:
                        pin = None
                    elif words[1] == name:
                        name = None
    return masters


# DEF
def statements(lines):
    text = " ".join(lines)
    return [part.split() for part in text.split(";") if part.strip()]


def read_def(path):
    design = {"rows": [], "components": {}, "pins": {}, "nets": {}, "net_layers": {}, "special_layers": {}}
    sections = {}
    current = None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if current is None:
                if words[0] == "UNITS":
                    design["units"] = float(words[3])
                elif words[0] == "DIEAREA":
                    numbers = [float(w) for w in words if re.match(r"^-?\d+$", w)]
                    design["die"] = numbers[:4]
                elif words[0] == "ROW":
                    design["rows"].append(words)
                elif words[0] in ("COMPONENTS", "PINS", "NETS", "SPECIALNETS", "REGIONS", "GROUPS"):
                    current = words[0]
                    sections[current] = []
            elif words[0] == "END" and len(words) > 1 and words[1] == current:
                current = None
            else:
                sections[current].append(line)

    units = design["units"]
    for row in design["rows"]:
        x, y = float(row[3]) / units, float(row[4]) / units
        count, step = int(row[7]), float(row[11]) / units
        row[:] = [x, y, x + count * step]

    for words in statements(sections.get("COMPONENTS", [])):
        name, master = words[1], words[2]
        place = None
        for i, word in enumerate(words):
            if word in ("PLACED", "FIXED", "FIRM", "COVER"):
                place = (float(words[i + 2]) / units, float(words[i + 3]) / units, words[i + 5])
        design["components"][name] = (master, place)

    for words in statements(sections.get("PINS", [])):
        name = words[1]
        net = words[words.index("NET") + 1] if "NET" in words else name
        layers = [words[i + 1] for i, w in enumerate(words) if w == "LAYER"]
        place = None
        for i, word in enumerate(words):
            if word in ("PLACED", "FIXED", "FIRM", "COVER"):
                place = (float(words[i + 2]) / units, float(words[i + 3]) / units)
        special = "SPECIAL" in words
        direction = words[words.index("DIRECTION") + 1] if "DIRECTION" in words else ""
        design["pins"][name] = {"net": net, "layers": layers, "place": place, "special": special, "direction": direction}

    for words in statements(sections.get("NETS", [])):
        name = words[1]
        members = []
        layers = set()
        i = 2
        while i < len(words):
            if words[i] == "(" and i + 3 < len(words) and words[i + 3] == ")" and "+" not in words[2:i]:
                members.append((words[i + 1], words[i + 2]))
                i += 4
                continue
            if words[i] in ("ROUTED", "NEW", "FIXED", "COVER", "NOSHIELD") and i + 1 < len(words):
                layers.add(words[i + 1])
            i += 1
        design["nets"][name] = members
        design["net_layers"][name] = layers

    for words in statements(sections.get("SPECIALNETS", [])):
        name = words[1]
        layers = set()
        for i, word in enumerate(words):
            if word in ("ROUTED", "NEW", "FIXED", "COVER") and i + 1 < len(words):
                layers.add(words[i + 1])
        design["special_layers"][name] = layers
    return design


def unescape(name):
    return name.replace("\\", "")


def macro_box(design, masters, name):
    master, (x, y, orient) = design["components"][name]
    width, height = masters[master]["size"]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (x, y, x + width, y + height)


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


# SETTINGS
def read_settings(path):
    settings = {}
    with open(path) as handle:
        for line in handle:
            match = re.match(r"^set\s+(\w+)\s+(\S+)", line)
            if match:
                settings[match.group(1)] = match.group(2)
    return settings


def read_pin_order(path):
    script = "source {%s}\nforeach edge {west east north south} { puts \"$edge [join $pin_order($edge)]\" }\n" % path
    result = subprocess.run(["tclsh"], input=script, capture_output=True, text=True, check=True)
    order = {}
    for line in result.stdout.splitlines():
        words = line.split()
        order[words[0]] = words[1:]
    return order


def layer_number(name):
    match = re.match(r"^M(\d+)$", name)
    return int(match.group(1)) if match else 0


# CHECKS
class Report:
    def __init__(self):
        self.failures = 0

    def check(self, ok, label, detail=""):
        print(f"{'PASS' if ok else 'FAIL'} {label}{': ' + detail if detail else ''}")
        if not ok:
            self.failures += 1


def check_outline(report, design, masters, settings):
    rows = design["rows"]
    x0 = min(r[0] for r in rows)
    y0 = min(r[1] for r in rows)
    x1 = max(r[2] for r in rows)
    y1 = max(r[1] for r in rows) + 0.27
    width, height = x1 - x0, y1 - y0
    area = 0.0
    for master, _ in design["components"].values():
        w, h = masters[master]["size"]
        area += w * h
    utilization = 100.0 * area / (width * height)
    report.check(float(settings.get("core_utilization", 0)) == UTILIZATION / 100, "utilization setting",
                 settings.get("core_utilization", "missing"))
    report.check(abs(utilization - UTILIZATION) <= UTILIZATION_TOLERANCE, "utilization at floorplan",
                 f"{utilization:.1f}% of a {width:.2f} x {height:.2f} um core")
    report.check(abs(width / height - ASPECT) <= ASPECT_TOLERANCE, "aspect ratio", f"{width / height:.3f}")


def check_report(report, path):
    """The starting figure that the floorplan stage reports, held to the same rule."""
    text = open(path).read()
    match = re.search(r"core ([\d.]+) x ([\d.]+) um, cells (\d+) um2, macros (\d+) um2, utilization ([\d.]+)%", text)
    if match is None:
        report.check(False, "starting utilization in the floorplan report", f"no figure in {path}")
        return
    utilization = float(match.group(5))
    print(f"starting utilization {utilization:.1f}% ({match.group(3)} um2 of cells with taps, "
          f"{match.group(4)} um2 of macros, {match.group(1)} x {match.group(2)} um core), "
          f"rule {UTILIZATION:.0f}% +-{UTILIZATION_TOLERANCE:.0f}")
    report.check(abs(utilization - UTILIZATION) <= UTILIZATION_TOLERANCE,
                 "starting utilization in the floorplan report", f"{utilization:.1f}%")


def check_keepouts(report, design, masters, settings):
    halo = float(settings.get("macro_halo", 0))
    report.check(halo > 0, "macro halo setting", f"{halo} um")
    macros = [n for n, (m, p) in design["components"].items() if masters[m]["class"].startswith("BLOCK")]
    cells = [(n, m, p) for n, (m, p) in design["components"].items()
             if masters[m]["class"].startswith("CORE") and p is not None]
    bad_rows = 0
    bad_cells = 0
    for name in macros:
        box = macro_box(design, masters, name)
        keepout = (box[0] - halo + 0.01, box[1] - halo + 0.01, box[2] + halo - 0.01, box[3] + halo - 0.01)
        for row in design["rows"]:
            if overlaps(keepout, (row[0], row[1], row[2], row[1] + 0.27)):
                bad_rows += 1
        for cell, master, (x, y, _) in cells:
            w, h = masters[master]["size"]
            if overlaps(keepout, (x, y, x + w, y + h)):
                bad_cells += 1
    report.check(len(macros) == 22, "macros placed", str(len(macros)))
    report.check(bad_rows == 0, "rows clear of macro halos", f"{bad_rows} rows inside")
    report.check(bad_cells == 0, "cells clear of macro halos", f"{bad_cells} cells inside")


def check_pins(report, design, order):
    die = [v / design["units"] for v in design["die"]]
    sides = {}
    wrong = []
    for name, pin in design["pins"].items():
        if pin["special"]:
            continue
        x, y = pin["place"]
        near = min((abs(x - die[0]), "west"), (abs(x - die[2]), "east"),
                   (abs(y - die[1]), "south"), (abs(y - die[3]), "north"))[1]
        sides.setdefault(near, []).append((name, x, y))
        expected = next((edge for edge, pattern in PIN_EDGES if re.match(pattern, unescape(name))), None)
        if expected != near:
            wrong.append(f"{unescape(name)} on {near}")
    report.check(not wrong, "pins on their edges", ", ".join(wrong[:5]) + (" ..." if len(wrong) > 5 else ""))
    for edge in ("west", "east", "north", "south"):
        pins = sides.get(edge, [])
        if edge in ("west", "east"):
            placed = [unescape(n) for n, _, y in sorted(pins, key=lambda p: -p[2])]
        else:
            placed = [unescape(n) for n, x, _ in sorted(pins, key=lambda p: p[1])]
        report.check(placed == order.get(edge), f"{edge} pins in the committed order", f"{len(placed)} pins")
    north = sorted((x, unescape(n)[6:]) for n, x, _ in sides.get("north", []))
    south = sorted((x, unescape(n)[6:]) for n, x, _ in sides.get("south", []))
    same = len(north) == len(south) and all(abs(a[0] - b[0]) < 0.1 and a[1] == b[1] for a, b in zip(north, south))
    report.check(same, "north and south pins aligned bit for bit")
    high = [n for n, p in design["pins"].items() if not p["special"] and any(l in POWER_ONLY_LAYERS for l in p["layers"])]
    report.check(not high, "no signal pins on M8 or M9", f"{len(high)} found")


def check_macros(report, design, masters, settings):
    channel = float(settings.get("bank_channel", 0))
    names = {unescape(n): n for n in design["components"]}
    for bank in range(8):
        lo = names.get(f"u_walk.g_bank[{bank}].u_bank.u_lo.u_macro")
        hi = names.get(f"u_walk.g_bank[{bank}].u_bank.u_hi.u_macro")
        if lo is None or hi is None:
            report.check(False, f"bank {bank} pair", "macro missing")
            continue
        left, right = sorted((lo, hi), key=lambda n: design["components"][n][1][0])
        left_box = macro_box(design, masters, left)
        right_box = macro_box(design, masters, right)
        orients = (design["components"][left][1][2], design["components"][right][1][2])
        gap = right_box[0] - left_box[2]
        ok = orients == ("FN", "N") and abs(left_box[1] - right_box[1]) < 0.01 and abs(gap - channel) <= CHANNEL_TOLERANCE
        report.check(ok, f"bank {bank} pair faces its channel", f"{orients[0]}/{orients[1]}, channel {gap:.2f} um")
    die = [v / design["units"] for v in design["die"]]
    middle = (die[1] + die[3]) / 2
    north = [b for b in range(8) if macro_box(design, masters, names[f"u_walk.g_bank[{b}].u_bank.u_lo.u_macro"])[1] > middle] \
        if all(f"u_walk.g_bank[{b}].u_bank.u_lo.u_macro" in names for b in range(8)) else []
    report.check(north == [0, 1, 2, 3], "banks 0 to 3 north, 4 to 7 south", str(north))
    for label, pattern in (("packet map", "*g_pmap?*.u_sram.u_macro"), ("stream table", "*g_stab?*.u_sram.u_macro")):
        found = [n for u, n in names.items() if fnmatch.fnmatchcase(u, pattern)]
        orients = sorted(design["components"][n][1][2] for n in found)
        report.check(len(found) in (2, 4) and orients.count("FN") == orients.count("N"), f"{label} pairs face their channel",
                     ", ".join(orients))


def clock_of(design, masters, driver_of, inst, pin):
    for _ in range(64):
        net = design["pin_net"].get((inst, pin))
        if net is None:
            return None
        source = driver_of.get(net)
        if source is None:
            return None
        if source[0] == "PIN":
            return source[1]
        inst = source[0]
        cell = masters[design["components"][inst][0]]["pins"]
        pin = "CLK" if "CLK" in cell else "A"
    return None


def check_scan(report, design, masters):
    pin_net = {}
    driver_of = {}
    readers = {}
    port_net = {unescape(n): p["net"] for n, p in design["pins"].items()}
    net_port = {p["net"]: unescape(n) for n, p in design["pins"].items()}
    for net, members in design["nets"].items():
        for inst, pin in members:
            if inst == "PIN":
                continue
            pin_net[(inst, pin)] = net
            master = design["components"][inst][0]
            if masters[master]["pins"].get(pin) == "OUTPUT":
                driver_of[net] = (inst, pin)
            readers.setdefault(net, []).append((inst, pin))
    for name, port in design["pins"].items():
        if port["direction"] == "INPUT" and not port["special"]:
            driver_of[port["net"]] = ("PIN", unescape(name))
    design["pin_net"] = pin_net

    scan_flops = {n for n, (m, _) in design["components"].items() if m.startswith("SDF")}
    plain = [n for n, (m, _) in design["components"].items() if re.match(r"^DFF", m)]
    report.check(not plain, "every flop is a scan flop", f"{len(plain)} plain flops")

    # Port buffers and repair buffers may stand between links, so each link is searched through
    # cells that have one input A and one output Y.
    def reachable(net):
        flops, ports = [], []
        pending, visited = [net], set()
        while pending:
            current = pending.pop()
            if current in visited:
                continue
            visited.add(current)
            if net_port.get(current, "").startswith("scan_out["):
                ports.append(net_port[current])
            for inst, pin in readers.get(current, []):
                cell = masters[design["components"][inst][0]]["pins"]
                if pin == "SI":
                    flops.append(inst)
                elif pin == "A" and "Y" in cell and len(cell) <= 4 and (inst, "Y") in pin_net:
                    pending.append(pin_net[(inst, "Y")])
        return flops, ports

    chains = []
    seen = set()
    for index in range(CLK_CHAINS + PCLK_CHAINS):
        net = port_net.get(f"scan_in[{index}]")
        chain = []
        end = None
        while net is not None:
            flops, ports = reachable(net)
            if len(flops) + len(ports) != 1:
                break
            if ports:
                end = ports[0]
                break
            if flops[0] in seen:
                break
            seen.add(flops[0])
            chain.append(flops[0])
            net = pin_net.get((flops[0], "QN"))
        chains.append((index, chain, end))

    clocks = []
    for index, chain, end in chains:
        roots = {clock_of(design, masters, driver_of, inst, "CLK") for inst in chain}
        clocks.append(roots)
        last = unescape(chain[-1]) if chain else ""
        ok = bool(chain) and end == f"scan_out[{index}]" and len(roots) == 1 and None not in roots \
            and not any(fnmatch.fnmatchcase(last, p) for p in NEVER_LAST)
        report.check(ok, f"scan chain {index}", f"{len(chain)} flops on {'/'.join(sorted(str(r) for r in roots))}, ends at {end}")
    single = [next(iter(r)) for r in clocks if len(r) == 1]
    report.check(single.count("clk") == CLK_CHAINS and single.count("pclk") == PCLK_CHAINS,
                 "chains by clock", f"{single.count('clk')} on clk, {single.count('pclk')} on pclk")
    report.check(seen == scan_flops, "every scan flop on a chain", f"{len(seen)} of {len(scan_flops)}")
    enable = port_net.get("scan_en")
    direct = [i for i, p in readers.get(enable, []) if p == "SE" and i in scan_flops]
    report.check(len(direct) == 0, "scan enable reaches flops through buffers", f"{len(direct)} flops on the port net")


def check_layers(report, design, settings):
    signal = settings.get("signal_layers", "")
    clock = settings.get("clock_layers", "")
    tops = [layer_number(part.split("-")[-1]) for part in (signal, clock)]
    report.check(all(0 < t <= TOP_SIGNAL_LAYER for t in tops), "routing layer settings", f"signal {signal}, clock {clock}")
    high = [n for n, layers in design["net_layers"].items() if any(layer_number(l) > TOP_SIGNAL_LAYER for l in layers)]
    report.check(not high, "signal wires on M1 to M7 only", f"{len(high)} nets above")
    power = set().union(*design["special_layers"].values()) if design["special_layers"] else set()
    report.check(POWER_ONLY_LAYERS <= power and "M1" in power, "grid has M1 rails and the M8 and M9 mesh",
                 " ".join(sorted(power, key=layer_number)))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--floorplan", required=True)
    parser.add_argument("--placed", required=True)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--pins", required=True)
    parser.add_argument("--lefs", nargs="+", required=True)
    parser.add_argument("--report", required=True, help="the floorplan stage's report")
    args = parser.parse_args()

    masters = read_lefs(args.lefs)
    settings = read_settings(args.settings)
    order = read_pin_order(args.pins)
    report = Report()

    floorplan = read_def(args.floorplan)
    check_outline(report, floorplan, masters, settings)
    check_report(report, args.report)
    placed = read_def(args.placed)
    check_keepouts(report, placed, masters, settings)
    check_pins(report, placed, order)
    check_macros(report, placed, masters, settings)
    check_scan(report, placed, masters)
    check_layers(report, placed, settings)

    print(f"{report.failures} failed")
    return 1 if report.failures else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Exception as error:
        print(f"FAIL check could not run: {error!r}")
        sys.exit(1)
