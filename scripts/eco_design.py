#!/usr/bin/env python3
import argparse
import json
import os
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("design")
    parser.add_argument("--source", required=True, help="patched copy of the project's sources")
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()

    with open(os.path.join(args.source, args.design)) as handle:
        design = json.load(handle)

    # RTL, bench, test data and model come from the patched copy; the plan,
    # flow and platform stay the project's own
    def moved(path):
        copied = os.path.join(args.source, path)
        if not os.path.exists(copied):
            sys.exit(f"eco_design: {copied} is missing")
        return copied

    design["files"] = [moved(path) for path in design["files"]]
    design["inc"] = [moved(path) for path in design["inc"]]
    bench = design["bench"]
    bench["files"] = [moved(path) for path in bench["files"]]
    bench["inc"] = [moved(path) for path in bench["inc"]]
    bench["data"] = [moved(path) for path in bench["data"]]
    if bench["data"] != [os.path.join(args.source, "tests/cases")]:
        sys.exit("eco_design: the bench reads its cases from tests/cases alone")
    bench["plusargs"] = [f"{entry} +cases={bench['data'][0]}" for entry in bench["plusargs"]]
    design["model"] = moved(design["model"])

    with open(args.output + ".tmp", "w") as handle:
        json.dump(design, handle, indent=2)
        handle.write("\n")
    os.replace(args.output + ".tmp", args.output)


if __name__ == "__main__":
    main()
