import re

POINT = re.compile(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)")


def read_def(path):
    """Die, pins and supply straps of a DEF, in microns.

    Pins map a name to its direction, use and shapes (layer, x0, y0, x1, y1). Straps map a
    supply net to its special wires as rectangles.
    """
    units = 1000
    die = None
    pins = {}
    straps = {}
    section = None
    record = []
    net = None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS":
                units = int(words[3])
            elif words[0] == "DIEAREA":
                points = [tuple(int(value) / units for value in pair) for pair in POINT.findall(line)]
                die = (points[0][0], points[0][1], points[1][0], points[1][1])
            elif words[0] in ("PINS", "SPECIALNETS"):
                section = words[0]
            elif words[0] == "END" and len(words) > 1 and words[1] == section:
                if section == "SPECIALNETS":
                    break
                section = None
            elif section == "PINS":
                record.append(line)
                if line.rstrip().endswith(";"):
                    name, pin = _def_pin(" ".join(record), units)
                    pins[name] = pin
                    record = []
            elif section == "SPECIALNETS":
                if words[0] == "-":
                    net = words[1]
                    straps.setdefault(net, [])
                points = POINT.findall(line)
                if "STRIPE" in words and len(points) == 2:
                    at = words.index("SHAPE")
                    layer, width = words[at - 3], int(words[at - 2])
                    (x0, y0), (x1, y1) = [tuple(int(v) for v in pair) for pair in points]
                    half = width / 2
                    if y0 == y1:
                        box = (min(x0, x1), y0 - half, max(x0, x1), y0 + half)
                    else:
                        box = (x0 - half, min(y0, y1), x0 + half, max(y0, y1))
                    straps[net].append((layer,) + tuple(value / units for value in box))
    if die is None:
        raise ValueError(f"{path}: no DIEAREA")
    return die, pins, straps


def _def_pin(text, units):
    name = text.split()[1]
    direction = re.search(r"\+ DIRECTION (\w+)", text)
    use = re.search(r"\+ USE (\w+)", text)
    place = re.search(r"\+ (?:PLACED|FIXED|COVER) \(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)", text)
    if place is None:
        raise ValueError(f"pin {name} is not placed")
    x, y, orientation = int(place.group(1)), int(place.group(2)), place.group(3)
    if orientation != "N":
        raise ValueError(f"pin {name} has orientation {orientation}, only N is read")
    shapes = []
    for layer, body in re.findall(r"\+ LAYER (\S+)((?:\s*\(\s*-?\d+\s+-?\d+\s*\)){2})", text):
        (x0, y0), (x1, y1) = [tuple(int(v) for v in pair) for pair in POINT.findall(body)]
        shapes.append((layer, (x + x0) / units, (y + y0) / units, (x + x1) / units, (y + y1) / units))
    return name, {
        "direction": direction.group(1) if direction else "",
        "use": use.group(1) if use else "SIGNAL",
        "shapes": shapes,
    }


def read_lef(path):
    """Size, pins and obstructions of the one macro of a LEF abstract, in microns."""
    size = None
    pins = {}
    obstructions = {}
    pin = None
    layer = None
    in_obstruction = False
    with open(path) as handle:
        for line in handle:
            words = line.replace(";", " ").split()
            if not words:
                continue
            if words[0] == "SIZE":
                size = (float(words[1]), float(words[3]))
            elif words[0] == "PIN":
                pin = {"direction": "", "use": "SIGNAL", "shapes": []}
                pins[words[1]] = pin
            elif words[0] == "OBS":
                in_obstruction = True
            elif words[0] == "END" and len(words) == 1 and in_obstruction:
                in_obstruction = False
            elif words[0] == "END" and len(words) > 1 and pin is not None and words[1] in pins:
                pin = None
            elif words[0] == "DIRECTION" and pin is not None:
                pin["direction"] = words[1]
            elif words[0] == "USE" and pin is not None:
                pin["use"] = words[1]
            elif words[0] == "LAYER":
                layer = words[1]
            elif words[0] == "RECT":
                box = tuple(float(value) for value in words[1:5])
                if in_obstruction:
                    obstructions.setdefault(layer, []).append(box)
                elif pin is not None:
                    pin["shapes"].append((layer,) + box)
    if size is None:
        raise ValueError(f"{path}: no SIZE")
    return size, pins, obstructions
