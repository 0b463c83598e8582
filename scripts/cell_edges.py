#!/usr/bin/env python3
"""Rise and fall delay of a chain of cells from the kit's Liberty tables.

Each stage is driven through its pin A; its load is the next stage's pin A
capacitance, and the last stage drives the given load. Prints the output
edge that follows a rising and a falling input, and their difference.
"""
import argparse
import bisect
import glob
import gzip
import os
import re
import sys

GROUPS = ["AO", "INVBUF", "OA", "SIMPLE"]
CLASSES = {"R": "RVT", "L": "LVT", "SL": "SLVT"}


def library_text(kit, cell, tag):
    vt = CLASSES[cell.rsplit("_", 1)[1]]
    for group in GROUPS:
        for path in glob.glob(os.path.join(kit, f"asap7sc7p5t_{group}_{vt}_{tag}_nldm_*.lib.gz")):
            with gzip.open(path, "rt") as handle:
                text = handle.read()
            if f"cell ({cell})" in text:
                return text
    sys.exit(f"cell_edges: {cell} not found at {tag} in {kit}")


def block(text, start):
    depth = 0
    for index in range(text.index("{", start), len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return text[start:index + 1]
    sys.exit("cell_edges: unbalanced Liberty group")


def numbers(field):
    return [[float(value) for value in row.split(",")] for row in re.findall(r'"([^"]*)"', field)]


def table(arc, name):
    match = re.search(name + r"\s*\([^)]*\)\s*\{(.*?)\}", arc, re.S)
    if not match:
        sys.exit(f"cell_edges: no {name} table")
    body = match.group(1)
    index_1 = numbers(re.search(r"index_1\s*\(([^;]*)\);", body).group(1))[0]
    index_2 = numbers(re.search(r"index_2\s*\(([^;]*)\);", body).group(1))[0]
    values = numbers(re.search(r"values\s*\((.*?)\);", body, re.S).group(1))
    return index_1, index_2, values


def lookup(entry, slew, load):
    index_1, index_2, values = entry

    def bracket(axis, point):
        position = min(max(bisect.bisect_left(axis, point), 1), len(axis) - 1)
        return position - 1, position

    low_1, high_1 = bracket(index_1, slew)
    low_2, high_2 = bracket(index_2, load)
    x = (slew - index_1[low_1]) / (index_1[high_1] - index_1[low_1])
    y = (load - index_2[low_2]) / (index_2[high_2] - index_2[low_2])
    return ((1 - x) * (1 - y) * values[low_1][low_2] + x * (1 - y) * values[high_1][low_2]
            + (1 - x) * y * values[low_1][high_2] + x * y * values[high_1][high_2])


class Cell:
    def __init__(self, kit, name, tag):
        text = library_text(kit, name, tag)
        body = block(text, text.index(f"cell ({name})"))
        pin_a = block(body, body.index("pin (A)"))
        self.input_cap = float(re.search(r"\bcapacitance\s*:\s*([0-9.]+)", pin_a).group(1))
        output = None
        for match in re.finditer(r"pin \((\w+)\)", body):
            pin = block(body, match.start())
            if re.search(r"direction\s*:\s*output", pin):
                output = pin
        arcs = [block(output, match.start()) for match in re.finditer(r"timing \(\)", output)]
        arc = [arc for arc in arcs if re.search(r'related_pin\s*:\s*"A"', arc)]
        if len(arc) != 1:
            sys.exit(f"cell_edges: {name} has {len(arc)} arcs from A")
        self.inverting = "negative_unate" in arc[0]
        self.tables = {name: table(arc[0], name) for name in
                       ("cell_rise", "cell_fall", "rise_transition", "fall_transition")}

    def stage(self, edge, slew, load):
        out_edge = edge if not self.inverting else ("fall" if edge == "rise" else "rise")
        delay = lookup(self.tables[f"cell_{out_edge}"], slew, load)
        out_slew = lookup(self.tables[f"{out_edge}_transition"], slew, load)
        return out_edge, delay, out_slew


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("cells", nargs="+", help="chain of Liberty cell names, input first")
    parser.add_argument("--corner", action="append", required=True, help="SS, TT or FF")
    parser.add_argument("--slew", type=float, default=30.0, help="input slew in ps")
    parser.add_argument("--load", type=float, default=10.0, help="load of the last stage in fF")
    parser.add_argument("--kit", default=os.path.join(os.environ.get("FLOW_HOME", ""), "platforms/asap7/lib/NLDM"))
    args = parser.parse_args()

    for tag in args.corner:
        chain = [Cell(args.kit, name, tag) for name in args.cells]
        results = {}
        for edge in ("rise", "fall"):
            slew = args.slew
            total = 0.0
            for index, cell in enumerate(chain):
                load = chain[index + 1].input_cap if index + 1 < len(chain) else args.load
                edge, delay, slew = cell.stage(edge, slew, load)
                total += delay
            results[edge] = total
        print(f"{tag} {' '.join(args.cells)}: output rise {results['rise']:.1f} ps, "
              f"fall {results['fall']:.1f} ps, fall minus rise {results['fall'] - results['rise']:+.1f} ps "
              f"(input slew {args.slew:g} ps, load {args.load:g} fF)")


if __name__ == "__main__":
    main()
