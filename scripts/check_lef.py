import argparse
import sys

from layout_files import read_def, read_lef

SIGNAL_LAYERS = {f"M{level}" for level in range(1, 8)}
SUPPLY_LAYERS = {"M8", "M9"}


def rounded(shapes):
    return sorted((shape[0],) + tuple(round(value, 3) for value in shape[1:]) for shape in shapes)


def main():
    parser = argparse.ArgumentParser(description="Compare a block abstract with the routed DEF.")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", required=True)
    args = parser.parse_args()

    die, def_pins, straps = read_def(args.def_file)
    size, lef_pins, obstructions = read_lef(args.lef)
    faults = []

    # OUTLINE
    width, height = round(die[2] - die[0], 3), round(die[3] - die[1], 3)
    if (round(size[0], 3), round(size[1], 3)) != (width, height):
        faults.append(f"size {size[0]} x {size[1]} um, die {width} x {height} um")

    # SIGNAL PINS
    signal_layers = set()
    for name, pin in sorted(def_pins.items()):
        if pin["use"] in ("POWER", "GROUND"):
            continue
        if name not in lef_pins:
            faults.append(f"no pin {name}")
            continue
        lef_pin = lef_pins[name]
        if lef_pin["direction"] != pin["direction"]:
            faults.append(f"pin {name} is {lef_pin['direction']}, the layout has {pin['direction']}")
        if rounded(lef_pin["shapes"]) != rounded(pin["shapes"]):
            faults.append(f"pin {name} has shapes {rounded(lef_pin['shapes'])}, the layout has {rounded(pin['shapes'])}")
        layers = {shape[0] for shape in lef_pin["shapes"]}
        if not layers <= SIGNAL_LAYERS:
            faults.append(f"pin {name} on {' '.join(sorted(layers - SIGNAL_LAYERS))}")
        signal_layers |= layers
    for name in sorted(set(lef_pins) - set(def_pins)):
        faults.append(f"pin {name} is not in the layout")

    # SUPPLY PINS
    # Every M8 and M9 strap of a supply net must be a shape of its pin, and nothing else may be.
    for name, pin in sorted(def_pins.items()):
        if pin["use"] not in ("POWER", "GROUND"):
            continue
        grid = [strap for strap in straps.get(name, []) if strap[0] in SUPPLY_LAYERS]
        lef_shapes = lef_pins.get(name, {}).get("shapes", [])
        missing = set(rounded(grid)) - set(rounded(lef_shapes))
        extra = set(rounded(lef_shapes)) - set(rounded(grid))
        for layer in sorted(SUPPLY_LAYERS):
            count = sum(1 for shape in lef_shapes if shape[0] == layer)
            straps_on_layer = sum(1 for strap in grid if strap[0] == layer)
            if count == 0 or count != straps_on_layer:
                faults.append(f"supply pin {name} has {count} shapes on {layer}, the grid has {straps_on_layer} straps")
        if missing:
            faults.append(f"supply pin {name} lacks {len(missing)} straps, first {min(missing)}")
        if extra:
            faults.append(f"supply pin {name} has {len(extra)} shapes off the grid, first {min(extra)}")
        if lef_pins.get(name, {}).get("use") != pin["use"]:
            faults.append(f"supply pin {name} is not USE {pin['use']}")

    # OBSTRUCTIONS
    for layer in sorted(set(obstructions) | SIGNAL_LAYERS):
        boxes = obstructions.get(layer, [])
        if layer not in SIGNAL_LAYERS:
            faults.append(f"obstruction on {layer}")
        elif not any(box[0] <= die[0] and box[1] <= die[1] and box[2] >= die[2] and box[3] >= die[3] for box in boxes):
            faults.append(f"{layer} is not blocked over the whole die")

    supply_names = sorted(name for name, pin in lef_pins.items() if pin["use"] in ("POWER", "GROUND"))
    supply_layers = {shape[0] for name in supply_names for shape in lef_pins[name]["shapes"]}
    for fault in faults:
        print(f"FAIL: {fault}")
    print(
        f"LEF: {size[0]:.3f} x {size[1]:.3f} um, {len(lef_pins) - len(supply_names)} signal pins on "
        f"{' '.join(sorted(signal_layers))}, {' and '.join(supply_names)} on {' '.join(sorted(supply_layers))}, "
        f"blocked on {' '.join(sorted(obstructions))}: {'FAIL' if faults else 'PASS'}"
    )
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
