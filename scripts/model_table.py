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


def compare(block, model, limit):
    """Model slack minus block slack, and whether the model is looser than the limit allows."""
    if block == "none" and model == "none":
        return "", False
    if model == "none":
        return "unchecked", True
    if block == "none":
        return "extra", False
    difference = float(model) - float(block)
    return f"{difference:+.1f}", difference > limit


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--block", nargs="+", required=True)
    parser.add_argument("--model", nargs="+", required=True)
    parser.add_argument("--limit", type=float, default=1.0, help="ps by which a model may be looser")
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
    rows = []
    looser = []
    for key in block:
        row = list(key)
        for side in ("setup", "hold"):
            difference, bad = compare(block[key][side], model[key][side], args.limit)
            row += [block[key][side], model[key][side], difference]
            if bad:
                looser.append(f"{' '.join(key)} {side}: block {block[key][side]}, model {model[key][side]}")
        rows.append(row)

    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = " ".join("=" * width for width in widths)
    lines = [rule, " ".join(cell.ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    lines += [" ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows]
    lines.append(rule)
    with open(args.output, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))

    if looser:
        print(f"model_table: {len(looser)} model slacks are looser than the block's by more than {args.limit} ps:")
        print("\n".join(looser))
        sys.exit(1)
    print(f"model_table: no model is looser than the block by more than {args.limit} ps")


if __name__ == "__main__":
    main()
