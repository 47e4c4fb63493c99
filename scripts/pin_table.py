import argparse
import re
import sys

from layout_files import read_def

BIT = re.compile(r"^(.*)\[(\d+)\]$")
EDGES = (
    ("west", "West edge, north to south", 1),
    ("east", "East edge, north to south", 1),
    ("north", "North edge, west to east", 0),
    ("south", "South edge, west to east", 0),
)


def edge_of(shape, die):
    layer, x0, y0, x1, y1 = shape
    if x0 <= die[0]:
        return "west"
    if x1 >= die[2]:
        return "east"
    if y0 <= die[1]:
        return "south"
    if y1 >= die[3]:
        return "north"
    return None


def split_bit(name):
    match = BIT.match(name)
    return (match.group(1), int(match.group(2))) if match else (name, None)


def runs(pins):
    """Consecutive pins of one bus on one layer with indices in steps of one."""
    result = []
    for pin in pins:
        bus, bit = split_bit(pin["name"])
        last = result[-1] if result else None
        if (last and bit is not None and last["bus"] == bus and last["layer"] == pin["layer"]
                and last["last"] is not None and abs(bit - last["last"]) == 1
                and (last["step"] is None or bit - last["last"] == last["step"])):
            last["step"] = bit - last["last"]
            last["last"] = bit
            last["pins"].append(pin)
        else:
            result.append({"bus": bus, "first": bit, "last": bit, "step": None, "layer": pin["layer"], "pins": [pin]})
    return result


def run_text(run):
    if run["first"] is None:
        return f"``{run['bus']}``"
    if run["first"] == run["last"]:
        return f"``{run['bus']}[{run['first']}]``"
    return f"``{run['bus']}[{run['first']}:{run['last']}]``"


def byte_lanes(edge_runs):
    """Joins an enable bit k followed by data bits 8k to 8k+7 into lanes, for as many k as follow."""
    rows = []
    index = 0
    while index < len(edge_runs):
        lanes = []
        while index + 1 < len(edge_runs):
            enable, data = edge_runs[index], edge_runs[index + 1]
            k = enable["first"]
            if not (enable["bus"].endswith("_be") and data["bus"].endswith("_data") and k is not None
                    and enable["first"] == enable["last"] and data["first"] == 8 * k and data["last"] == 8 * k + 7
                    and (not lanes or k == lanes[-1][0]["first"] + 1)):
                break
            lanes.append((enable, data))
            index += 2
        if len(lanes) > 1:
            enable_bus, data_bus = lanes[0][0]["bus"], lanes[0][1]["bus"]
            pins = [pin for enable, data in lanes for pin in enable["pins"] + data["pins"]]
            rows.append({
                "text": f"bytes {lanes[0][0]['first']} to {lanes[-1][0]['first']}: ``{enable_bus}[k]``, "
                        f"``{data_bus}[8k:8k+7]``",
                "layer": lanes[0][0]["layer"],
                "pins": pins,
            })
        else:
            rows.append({"text": run_text(edge_runs[index]), "layer": edge_runs[index]["layer"],
                         "pins": edge_runs[index]["pins"]})
            index += 1
    return rows


# Clock, reset and mode pins are counted with the interface they serve.
INTERFACE_OF = {"pclk": "apb", "presetn": "apb", "clk": "core", "rst": "core", "test": "scan"}


def interface(name):
    prefix = name.split("_")[0].split("[")[0]
    return INTERFACE_OF.get(prefix, prefix)


def single_pins_joined(rows):
    """Neighbouring single pins of one interface on one layer share a row."""
    joined = []
    for row in rows:
        last = joined[-1] if joined else None
        if (last and len(row["pins"]) == 1 and last["single"] and last["layer"] == row["layer"]
                and interface(row["pins"][0]["name"]) == interface(last["pins"][-1]["name"])):
            last["text"] += ", " + row["text"]
            last["pins"] += row["pins"]
        else:
            joined.append(dict(row, single=len(row["pins"]) == 1, pins=list(row["pins"])))
    return joined


def list_table(lines, widths, header, rows):
    lines += [".. list-table::", "   :header-rows: 1", f"   :widths: {' '.join(str(width) for width in widths)}", ""]
    for row in [header] + rows:
        lines.append(f"   * - {row[0]}")
        lines += [f"     - {cell}" for cell in row[1:]]
    lines.append("")


def main():
    parser = argparse.ArgumentParser(description="Pin order of every edge from a routed DEF.")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--run", required=True)
    args = parser.parse_args()

    die, pins, straps = read_def(args.def_file)
    faults = []
    by_edge = {edge: [] for edge, title, axis in EDGES}
    for name, pin in pins.items():
        if pin["use"] in ("POWER", "GROUND"):
            continue
        if len(pin["shapes"]) != 1:
            faults.append(f"{name} has {len(pin['shapes'])} shapes")
            continue
        shape = pin["shapes"][0]
        edge = edge_of(shape, die)
        if edge is None:
            faults.append(f"{name} is on no edge")
            continue
        by_edge[edge].append({"name": name, "layer": shape[0],
                              "x": round((shape[1] + shape[3]) / 2, 3), "y": round((shape[2] + shape[4]) / 2, 3)})

    lines = [f".. Generated by scripts/pin_table.py from the routed DEF of run {args.run} through "
             "'make integration-tables'; do not edit.", "",
             f"The die, which is also the abstract's ``SIZE``, is {die[2] - die[0]:.3f} x {die[3] - die[1]:.3f} um.",
             ""]

    # EDGES
    for edge, title, axis in EDGES:
        key = "y" if axis else "x"
        ordered = sorted(by_edge[edge], key=lambda pin: -pin[key] if axis else pin[key])
        if not ordered:
            faults.append(f"no pins on the {edge} edge")
            continue
        steps = [abs(b[key] - a[key]) for a, b in zip(ordered, ordered[1:])]
        layers = sorted({pin["layer"] for pin in ordered})
        lines += [f"{title}: {len(ordered)} pins on {' and '.join(layers)}, "
                  f"{min(steps):.3f} to {max(steps):.3f} um apart.", ""]
        rows = []
        for order, row in enumerate(single_pins_joined(byte_lanes(runs(ordered))), 1):
            positions = [pin[key] for pin in row["pins"]]
            rows.append([str(order), row["text"], row["layer"], str(len(row["pins"])),
                         f"{positions[0]:.3f}", f"{positions[-1]:.3f}"])
        list_table(lines, (8, 50, 8, 8, 13, 13), ["Order", "Pins", "Layer", "Count", f"First {key} (um)",
                                                   f"Last {key} (um)"], rows)

    # THROUGH BUS
    north = {pin["name"][len("dma_n_"):]: pin for pin in by_edge["north"] if pin["name"].startswith("dma_n_")}
    south = {pin["name"][len("dma_s_"):]: pin for pin in by_edge["south"] if pin["name"].startswith("dma_s_")}
    offsets = {}
    for suffix in sorted(set(north) | set(south)):
        if suffix not in north or suffix not in south:
            faults.append(f"dma_{'s' if suffix in north else 'n'}_{suffix} is not on its edge")
            continue
        offsets[suffix] = round(south[suffix]["x"] - north[suffix]["x"], 3)
        if abs(offsets[suffix]) > 0.0005 or south[suffix]["layer"] != north[suffix]["layer"]:
            faults.append(f"dma_s_{suffix} at x {south[suffix]['x']:.3f} on {south[suffix]['layer']}, "
                          f"dma_n_{suffix} at x {north[suffix]['x']:.3f} on {north[suffix]['layer']}")
    aligned = sum(1 for offset in offsets.values() if abs(offset) <= 0.0005)
    worst = max((abs(offset) for offset in offsets.values()), default=0.0)
    lines += [f"{aligned} of {len(offsets)} through-bus pins leave the south edge at the x where they enter "
              f"the north edge, the largest offset being {worst:.3f} um, so ``dma_n_data[i]`` lies above "
              "``dma_s_data[i]`` and the same holds for every enable. Each row below is one byte lane, "
              "at the x of its north pins.", ""]
    rows = []
    for k in range(64):
        names = [f"be[{k}]"] + [f"data[{8 * k + bit}]" for bit in range(8)]
        if not all(name in north and name in south for name in names):
            faults.append(f"byte lane {k} is incomplete")
            continue
        lane_offset = max(abs(offsets.get(name, float("inf"))) for name in names)
        rows.append([str(k), f"{north[names[0]]['x']:.3f}", f"{north[names[1]]['x']:.3f}",
                     f"{north[names[-1]]['x']:.3f}", f"{lane_offset:.3f}"])
    list_table(lines, (10, 20, 20, 20, 30),
               ["Byte k", "``be[k]`` x (um)", "``data[8k]`` x (um)", "``data[8k+7]`` x (um)",
                "Largest north-south offset (um)"], rows)
    if "valid" in north and "valid" in south:
        lines += [f"``dma_n_valid`` and ``dma_s_valid`` lie at x = {north['valid']['x']:.3f} and "
                  f"{south['valid']['x']:.3f} um.", ""]

    with open(args.out, "w") as handle:
        handle.write("\n".join(lines))
    for fault in faults:
        print(f"FAIL: {fault}")
    counts = ", ".join(f"{edge} {len(by_edge[edge])}" for edge, title, axis in EDGES)
    print(f"pins: {counts}; through bus {aligned} of {len(offsets)} aligned: {'FAIL' if faults else 'PASS'}")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
