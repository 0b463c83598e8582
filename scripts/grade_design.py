#!/usr/bin/env python3
"""Design description of a speed grade: the project's design.json with the
testbench derived for the grade's clock and that clock's period."""
import argparse
import json
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("design")
    parser.add_argument("--bench", required=True, help="locked bench file=derived bench file")
    parser.add_argument("--clock", required=True, help="clock port=period in ns")
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()

    design = json.load(open(args.design))
    locked, derived = args.bench.split("=")
    files = design["bench"]["files"]
    if files.count(locked) != 1:
        sys.exit(f"grade_design: {locked} is {files.count(locked)} times among the bench files, not once")
    files[files.index(locked)] = derived

    port, period = args.clock.split("=")
    clocks = [clock for clock in design["clocks"] if clock["port"] == port]
    if len(clocks) != 1:
        sys.exit(f"grade_design: {len(clocks)} clocks on port {port}, not one")
    clocks[0]["period_ns"] = float(period)
    clocks[0]["target_ns"] = float(period)

    with open(args.output, "w") as handle:
        json.dump(design, handle, indent=2)
        handle.write("\n")


if __name__ == "__main__":
    main()
