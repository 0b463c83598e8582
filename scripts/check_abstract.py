#!/usr/bin/env python3
import argparse
import re
import sys

SIGNAL_LAYERS = [f"M{index}" for index in range(1, 8)]
TRANSFORMS = {
    "N": lambda x, y: (x, y), "S": lambda x, y: (-x, -y),
    "W": lambda x, y: (-y, x), "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y), "FS": lambda x, y: (x, -y),
    "FW": lambda x, y: (y, x), "FE": lambda x, y: (-y, -x),
}


def rect(x1, y1, x2, y2):
    return (round(min(x1, x2), 3), round(min(y1, y2), 3), round(max(x1, x2), 3), round(max(y1, y2), 3))


def read_lef(path):
    text = open(path).read()
    size = re.search(r"^\s*SIZE ([0-9.]+) BY ([0-9.]+) ;", text, re.M)
    if not size:
        sys.exit(f"check_abstract: no SIZE in {path}")
    pins = {}
    for found in re.finditer(r"^  PIN (\S+)\n(.*?)^  END \1$", text, re.M | re.S):
        shapes = set()
        layer = None
        for line in found.group(2).splitlines():
            words = line.split()
            if words[:1] == ["LAYER"]:
                layer = words[1]
            elif words[:1] == ["RECT"]:
                shapes.add((layer,) + rect(*map(float, words[1:5])))
        pins[found.group(1)] = shapes
    obstructions = {}
    block = re.search(r"^  OBS\n(.*?)^  END$", text, re.M | re.S)
    if block:
        layer = None
        for line in block.group(1).splitlines():
            words = line.split()
            if words[:1] == ["LAYER"]:
                layer = words[1]
            elif words[:1] == ["RECT"]:
                obstructions.setdefault(layer, []).append(rect(*map(float, words[1:5])))
    return (float(size.group(1)), float(size.group(2))), pins, obstructions


def read_def(path):
    text = open(path).read()
    units = float(re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M).group(1))
    die = [float(value) / units for value in re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;",
                                                       text, re.M).groups()]
    section = re.search(r"^PINS \d+ ;\n(.*?)^END PINS", text, re.M | re.S).group(1)
    pins = {}
    for entry in re.split(r"^\s*- ", section, flags=re.M)[1:]:
        words = entry.replace("(", " ").replace(")", " ").split()
        name = words[0]
        shapes = set()
        pending = []
        index = 1
        while index < len(words):
            if words[index] == "LAYER":
                pending.append((words[index + 1], *map(float, words[index + 2:index + 6])))
                index += 6
            elif words[index] in ("PLACED", "FIXED", "COVER"):
                x, y = float(words[index + 1]), float(words[index + 2])
                turn = TRANSFORMS[words[index + 3]]
                for layer, x1, y1, x2, y2 in pending:
                    corner1 = turn(x1, y1)
                    corner2 = turn(x2, y2)
                    shapes.add((layer,) + rect((x + corner1[0]) / units - die[0], (y + corner1[1]) / units - die[1],
                                               (x + corner2[0]) / units - die[0], (y + corner2[1]) / units - die[1]))
                pending = []
                index += 4
            else:
                index += 1
        if pending:
            sys.exit(f"check_abstract: pin {name} in {path} has shapes without a place")
        pins[name] = shapes
    return (die[2] - die[0], die[3] - die[1]), pins


def side(shape, width, height):
    _, x1, y1, x2, y2 = shape
    sides = [name for name, touches in (("west", x1 <= 0), ("east", x2 >= width), ("south", y1 <= 0),
                                        ("north", y2 >= height)) if touches]
    return "/".join(sides) or "inside"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("lef")
    parser.add_argument("def_file")
    args = parser.parse_args()

    (lef_width, lef_height), lef_pins, obstructions = read_lef(args.lef)
    (def_width, def_height), def_pins = read_def(args.def_file)
    faults = []

    if abs(lef_width - def_width) > 1e-3 or abs(lef_height - def_height) > 1e-3:
        faults.append(f"outline: LEF {lef_width} x {lef_height}, DEF {def_width} x {def_height}")

    for name in sorted(set(lef_pins) | set(def_pins)):
        if name not in lef_pins or name not in def_pins:
            faults.append(f"pin {name}: only in the {'DEF' if name in def_pins else 'LEF'}")
            continue
        if lef_pins[name] != def_pins[name]:
            lef_only = sorted(lef_pins[name] - def_pins[name])[:2]
            def_only = sorted(def_pins[name] - lef_pins[name])[:2]
            faults.append(f"pin {name}: LEF shapes {lef_only} against DEF shapes {def_only}")
            continue
        lef_sides = {side(shape, lef_width, lef_height) for shape in lef_pins[name]}
        def_sides = {side(shape, def_width, def_height) for shape in def_pins[name]}
        if lef_sides != def_sides:
            faults.append(f"pin {name}: sides {lef_sides} in the LEF, {def_sides} in the DEF")

    # Every signal layer is blocked over the whole outline, so the top routes
    # no wire across the block.
    for layer in SIGNAL_LAYERS:
        shapes = obstructions.get(layer, [])
        if not any(x1 <= 0 and y1 <= 0 and x2 >= def_width and y2 >= def_height for x1, y1, x2, y2 in shapes):
            faults.append(f"blockage: {layer} is not blocked over the outline")

    signal = sum(1 for shapes in def_pins.values() if all(shape[0] in SIGNAL_LAYERS for shape in shapes))
    print(f"check_abstract: outline {def_width} x {def_height} um, {len(def_pins)} pins ({signal} on signal layers), "
          f"blockage checked on {', '.join(SIGNAL_LAYERS)}")
    if faults:
        print(f"check_abstract: {len(faults)} faults")
        print("\n".join(faults[:20]))
        sys.exit(1)
    print("check_abstract: the LEF abstract agrees with the routed DEF")


if __name__ == "__main__":
    main()
