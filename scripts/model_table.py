#!/usr/bin/env python3
import argparse
import csv
import sys

FIELDS = ["mode", "corner", "group", "setup", "hold"]


def read(path):
    try:
        with open(path) as handle:
            rows = list(csv.DictReader(handle, delimiter="\t"))
    except OSError as error:
        sys.exit(f"model_table: {error}")
    if not rows or list(rows[0].keys()) != FIELDS:
        sys.exit(f"model_table: {path} is no port slack table")
    table = {}
    for row in rows:
        for side in ("setup", "hold"):
            if row[side] != "none":
                try:
                    float(row[side])
                except ValueError:
                    sys.exit(f"model_table: unparsed slack {row[side]!r} in {path}")
        table[(row["mode"], row["corner"], row["group"])] = row
    return table


def compare(block, model, limit, tight_limit=None):
    """Model slack minus block slack, and whether it lies outside the limits.

    A model may be looser than the block by at most limit ps. Where a tight
    limit is given, as for groups that take the block's shared clock path
    credit, it may also be tighter by at most that many ps, and a check that
    the block has not fails too.
    """
    if block == "none" and model == "none":
        return "", False
    if model == "none":
        return "unchecked", True
    if block == "none":
        return "extra", tight_limit is not None
    difference = float(model) - float(block)
    bad = difference > limit or (tight_limit is not None and difference < -tight_limit)
    return f"{difference:+.1f}", bad


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--block", nargs="+", required=True)
    parser.add_argument("--model", nargs="+", required=True)
    parser.add_argument("--limit", type=float, default=1.0, help="ps by which a model may be looser")
    parser.add_argument("--credited-limit", type=float, help="ps by which a credited group may be tighter")
    parser.add_argument("--credited-modes", nargs="+", default=[])
    parser.add_argument("--credited-groups", nargs="+", default=[])
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()

    block = {}
    model = {}
    for path in args.block:
        block.update(read(path))
    for path in args.model:
        model.update(read(path))
    if set(block) != set(model):
        missing = sorted(set(block) ^ set(model))
        sys.exit(f"model_table: block and model tables cover different groups: {missing[:5]}")

    header = ["mode", "corner", "group", "setup block", "setup model", "setup diff",
              "hold block", "hold model", "hold diff"]
    credited = {(mode, group) for mode in args.credited_modes for group in args.credited_groups}
    if credited and args.credited_limit is None:
        sys.exit("model_table: credited groups without a credited limit")
    missing = credited - {(mode, group) for mode, _, group in block}
    if missing:
        sys.exit(f"model_table: credited groups not in the tables: {sorted(missing)}")

    rows = []
    outside = []
    for key in block:
        row = list(key)
        tight_limit = args.credited_limit if (key[0], key[2]) in credited else None
        for side in ("setup", "hold"):
            difference, bad = compare(block[key][side], model[key][side], args.limit, tight_limit)
            row += [block[key][side], model[key][side], difference]
            if bad:
                outside.append(f"{' '.join(key)} {side}: block {block[key][side]}, model {model[key][side]}")
        rows.append(row)

    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = " ".join("=" * width for width in widths)
    lines = [rule, " ".join(cell.ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    lines += [" ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows]
    lines.append(rule)
    with open(args.output, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))

    bounds = f"looser than the block by more than {args.limit} ps"
    if credited:
        bounds += f", or tighter by more than {args.credited_limit} ps in {' '.join(sorted(args.credited_groups))}" \
                  f" ({' '.join(args.credited_modes)})"
    if outside:
        print(f"model_table: {len(outside)} model slacks are {bounds}:")
        print("\n".join(outside))
        sys.exit(1)
    print(f"model_table: no model slack is {bounds}")


if __name__ == "__main__":
    main()
