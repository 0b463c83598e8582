#!/usr/bin/env python3
"""Shift-mode hold between scan_clk branches, from sign-off's endpoint list.

Every hold path whose launch and capture registers sit on different
branches of scan_clk (fab root, pix root, core mux), and every path from or
into a lockup latch, with the branches taken from the clock check's sink
table of the same layout.
"""
import argparse
import sys


def read_sinks(path):
    branch = {}
    kind = {}
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header[:3] != ["pin", "branch", "kind"]:
            sys.exit(f"cross_branch_hold: {path} has no sink table header")
        for number, line in enumerate(handle, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(header):
                sys.exit(f"cross_branch_hold: {path}:{number} not understood")
            cell = fields[0].rsplit("/", 1)[0]
            branch[cell] = fields[1]
            kind[cell] = fields[2]
    if not branch:
        sys.exit(f"cross_branch_hold: no sinks in {path}")
    return branch, kind


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--tsv", required=True, help="sign-off's sta.tsv of scan_shift at FF")
    parser.add_argument("--sinks", required=True, help="the clock check's scan_shift sink table at FF")
    parser.add_argument("--limit", type=float, default=12.0, help="ps")
    parser.add_argument("--count", type=int, default=15)
    parser.add_argument("-o", "--output")
    args = parser.parse_args()

    branch, kind = read_sinks(args.sinks)
    paths = []
    rows = 0
    with open(args.tsv) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.rstrip("\n").split("\t")
            if fields[0] != "slack" or fields[1:3] != ["min", "hold"]:
                continue
            if len(fields) < 7:
                sys.exit(f"cross_branch_hold: {args.tsv}:{number} not understood")
            rows += 1
            slack = float(fields[4]) * 1000.0
            end_cell = fields[5].rsplit("/", 1)[0]
            start_cell = fields[6].rsplit("/", 1)[0]
            if start_cell not in branch or end_cell not in branch:
                continue
            latch = "latch" in (kind[start_cell], kind[end_cell])
            if branch[start_cell] == branch[end_cell] and not latch:
                continue
            label = f"{branch[start_cell]} to {branch[end_cell]}" + (", lockup latch" if latch else "")
            paths.append((slack, fields[6], fields[5], label))
    if rows == 0:
        sys.exit(f"cross_branch_hold: no hold slack in {args.tsv}")

    paths.sort()
    under = [path for path in paths if path[0] < args.limit]
    lines = [f"{len(paths)} hold paths between branches or through a lockup latch, "
             f"{len(under)} under {args.limit:.1f} ps (of {rows} endpoint rows)"]
    for slack, start, end, label in paths[:args.count]:
        lines.append(f"{slack:8.1f}  {start} -> {end}  ({label})")
    text = "\n".join(lines)
    print(text)
    if args.output:
        with open(args.output, "w") as handle:
            handle.write(text + "\n")
    if not paths:
        sys.exit("cross_branch_hold: no path between branches found")
    sys.exit(1 if under else 0)


if __name__ == "__main__":
    main()
