#!/usr/bin/env python3
import argparse
import re
import sys

DERATE = re.compile(r"^set_timing_derate -(early|late) ([0-9.]+)\s*$", re.M)
GROUP = re.compile(r"timing\(\) \{.*?\n      \}\n", re.S)
DELAY = re.compile(r"(cell_(?:rise|fall)\(\w+\) \{\s*values\()([^)]*)")
CONSTRAINT = re.compile(r"((?:rise|fall)_constraint\(\w+\) \{\s*values\()([^)]*)")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("model")
    parser.add_argument("block_sdc")
    parser.add_argument("-o", "--output", required=True)
    parser.add_argument("--header", required=True)
    parser.add_argument("--hold-guard", type=float, default=0.0,
                        help="ps added to every hold constraint of the model")
    args = parser.parse_args()

    derates = dict(DERATE.findall(open(args.block_sdc).read()))
    if set(derates) != {"early", "late"}:
        sys.exit(f"model_derate: no early and late derate in {args.block_sdc}")
    early = float(derates["early"])
    late = float(derates["late"])

    text = open(args.model).read()
    if not text.startswith("/*"):
        sys.exit(f"model_derate: {args.model} does not begin with a comment line")

    # The writer leaves the derates out of the clock-to-output arcs, though it
    # keeps them in the setup and hold checks: their early groups (those with
    # an sdf_cond) get the early derate and the others the late one.
    scaled = 0

    def derate(group):
        nonlocal scaled
        body = group.group(0)
        kind = re.search(r"timing_type : (\w+)", body)
        if not kind or kind.group(1) not in ("rising_edge", "falling_edge", "combinational"):
            return body
        factor = early if "sdf_cond" in body else late
        scaled += 1
        return DELAY.sub(lambda table: table.group(1) + re.sub(
            r"-?[0-9.]+", lambda value: f"{float(value.group(0)) * factor:.2f}", table.group(2)), body)

    text = GROUP.sub(derate, text)
    if not scaled:
        sys.exit(f"model_derate: no clock-to-output arc in {args.model}")

    # The models read the hold of the input ports up to 0.22 ps looser than
    # the block does (wb_in at FF, +0.218 ps on run R2-F and +0.222 ps on
    # R2-J; m_axi_in +0.13 ps), against the model check's 0.2 ps. The cause
    # was not separated; the size matches the early net derate of the wire
    # from a pin to its input buffer, which the check arcs may leave out.
    # Each hold constraint therefore carries a guard, which makes the model
    # tighter than the block, never looser.
    guarded = 0

    def guard(group):
        nonlocal guarded
        body = group.group(0)
        kind = re.search(r"timing_type : (\w+)", body)
        if not kind or kind.group(1) not in ("hold_rising", "hold_falling"):
            return body
        guarded += 1
        return CONSTRAINT.sub(lambda table: table.group(1) + re.sub(
            r"-?[0-9.]+", lambda value: f"{float(value.group(0)) + args.hold_guard:.2f}", table.group(2)), body)

    if args.hold_guard:
        # the scan_shift models hold no hold constraint (shift times none
        # at the ports)
        text = GROUP.sub(guard, text)
        print(f"model_derate: {guarded} hold constraint groups of {args.model} guarded by {args.hold_guard} ps")
    first_line_end = text.index("\n")
    with open(args.output, "w") as handle:
        handle.write(f"/* {args.header} */" + text[first_line_end:])


if __name__ == "__main__":
    main()
