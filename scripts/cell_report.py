#!/usr/bin/env python3
import argparse
import re
import sys

MACROS = ("fakeram7_", "fakeregfile_")
ROW = re.compile(r"^\s*(\d+)\s+([0-9.]+)\s+(\S+)\s*$")


def read_usage(path):
    cells = {}
    with open(path) as handle:
        for line in handle:
            match = ROW.match(line)
            if match and match.group(3) != "cells":
                count, area, name = match.groups()
                cells[name] = (int(count), float(area))
    return cells


def threshold(name):
    for tag, label in (("_SL", "SLVT"), ("_L", "LVT"), ("_R", "RVT")):
        if name.endswith(tag):
            return label
    return None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("usage")
    parser.add_argument("--slvt-limit", type=float, default=32.0, help="largest SLVT share in percent")
    args = parser.parse_args()

    cells = read_usage(args.usage)
    if not cells:
        sys.exit(f"{args.usage}: no cell rows found")

    totals = {"macro": [0, 0.0], "SLVT": [0, 0.0], "LVT": [0, 0.0], "RVT": [0, 0.0]}
    registers = 0
    gates = 0
    for name, (count, area) in cells.items():
        if name.startswith(MACROS):
            kind = "macro"
        else:
            kind = threshold(name)
            if kind is None:
                sys.exit(f"{args.usage}: cell {name} has no known threshold suffix")
            if name.startswith(("DFF", "SDF", "DHL", "DLL")):
                registers += count
            if name.startswith("ICG"):
                gates += count
        totals[kind][0] += count
        totals[kind][1] += area

    standard = sum(totals[kind][0] for kind in ("SLVT", "LVT", "RVT"))
    standard_area = sum(totals[kind][1] for kind in ("SLVT", "LVT", "RVT"))
    print(f"{'group':8} {'cells':>8} {'area_um2':>10} {'share_pct':>9}")
    for kind in ("RVT", "LVT", "SLVT"):
        count, area = totals[kind]
        print(f"{kind:8} {count:8d} {area:10.1f} {100.0 * count / standard:9.1f}")
    print(f"{'macros':8} {totals['macro'][0]:8d} {totals['macro'][1]:10.1f}")
    print(f"standard cells {standard}, area {standard_area:.1f} um2, registers {registers}, clock gates {gates}")
    print(f"all cells {standard + totals['macro'][0]}, area {standard_area + totals['macro'][1]:.1f} um2")

    slvt = 100.0 * totals["SLVT"][0] / standard
    if slvt > args.slvt_limit:
        sys.exit(f"SLVT share {slvt:.1f}% is above {args.slvt_limit:.1f}%")
    print(f"SLVT share {slvt:.1f}% within {args.slvt_limit:.1f}%")


if __name__ == "__main__":
    main()
